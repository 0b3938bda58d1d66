Worst paths of frame_builder_bw10
=================================

Made by ``make worst-paths`` (scripts/worst_paths.py, scripts/worst_paths.tcl) from the sign-off run
in ``build/signoff/frame_builder_bw10`` (signoff 1.6d, PASS) and the flow's ECO database in
``build/bw10/results/ihp-sg13g2/frame_builder/eco``.

Sign-off's slack and start point of each endpoint are its own, from the timing facts that it
writes for each mode and corner (``timing/MODE/CORNER/sta.tsv``), which list every endpoint.
Its path reports (``setup.rpt``, ``hold.rpt``) hold 5 paths of each path group only. Every
one of those paths was found in the facts with the same slack. Setup includes output setup
and hold includes output hold. Recovery and removal are left out. Slacks are in ns.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 16 10 44

   * - Timing
     - Corner
     - SPEF capacitance unit
     - Derates
     - Analysis
     - Port delays from
   * - sign-off, func
     - fast_1p32V_m40C
     - 0.88 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21463_/CLK``, ``u_frame_calc.quotient[8]$_DFF_PN0_/CLK``
   * - sign-off, func
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21362_/CLK``, ``u_l1_rx.g_slot[7].slot_entry[19]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - fast_1p32V_m40C
     - 0.88 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21463_/CLK``, ``u_frame_calc.quotient[8]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21362_/CLK``, ``u_l1_rx.g_slot[7].slot_entry[19]$_DFF_PN0_/CLK``
   * - flow, func
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21164_/CLK``, ``g_lane[6].u_lane.input_cell[8]$_DFF_PN0_/CLK``
   * - flow, func
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21164_/CLK``, ``g_lane[6].u_lane.input_cell[8]$_DFF_PN0_/CLK``
   * - flow, shift
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21164_/CLK``, ``g_lane[6].u_lane.input_cell[8]$_DFF_PN0_/CLK``
   * - flow, shift
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21164_/CLK``, ``g_lane[6].u_lane.input_cell[8]$_DFF_PN0_/CLK``

func, slow_1p08V_125C
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 34 16

   * - Check
     - Slack
     - Start point
     - End point
     - Class
   * - setup 1
     - 0.1605
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[9]$_DFF_PN0_/D``
     - reg to reg
   * - setup 2
     - 0.2140
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[7]$_DFF_PN0_/D``
     - reg to reg
   * - setup 3
     - 0.2305
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[6]$_DFF_PN0_/D``
     - reg to reg
   * - setup 4
     - 0.2346
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[5]$_DFF_PN0_/D``
     - reg to reg
   * - setup 5
     - 0.2471
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[4]$_DFF_PN0_/D``
     - reg to reg
   * - hold 1
     - 0.2917
     - ``u_layout.active_layout[624]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[6].group_cells_q[8]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 2
     - 0.2951
     - ``u_frame_calc.g_entry[6].plp_start_q[10]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[200]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.3036
     - ``u_frame_calc.g_entry[1].seq_cells_q[15]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[749]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.3041
     - ``u_layout.next_layout[908]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[908]$_DFF_PN0_/D``
     - reg to reg
   * - hold 5
     - 0.3043
     - ``u_layout.next_layout[963]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[962]$_DFF_PN0_/SCD``
     - reg to reg

func, fast_1p32V_m40C
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 34 16

   * - Check
     - Slack
     - Start point
     - End point
     - Class
   * - setup 1
     - 2.3804
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[25]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 2
     - 2.3817
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[9]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 3
     - 2.3823
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[13]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 4
     - 2.3830
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[24]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 5
     - 2.3836
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[12]$_DFFE_PN0P_/D``
     - input to reg
   * - hold 1
     - 0.0979
     - ``u_l1_builder.write_data[23]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.g_entry[2].group_cells_q[0]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 2
     - 0.0983
     - ``u_layout.next_layout[596]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[596]$_DFF_PN0_/D``
     - reg to reg
   * - hold 3
     - 0.0992
     - ``u_frame_calc.g_entry[5].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[1].group_cells_q[0]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.0995
     - ``lane_cell[37]``
     - ``g_lane[1].u_lane.input_cell[5]$_DFF_PN0_/D``
     - input to reg
   * - hold 5
     - 0.1000
     - ``u_layout.next_layout[918]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[918]$_DFF_PN0_/D``
     - reg to reg

shift, slow_1p08V_125C
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 34 16

   * - Check
     - Slack
     - Start point
     - End point
     - Class
   * - setup 1
     - 6.3244
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 6.7542
     - ``axi_aresetn``
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
   * - setup 3
     - 23.4490
     - ``s_axi_araddr[9]``
     - ``u_axi_regs.s_axi_rdata[5]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 23.7168
     - ``s_axi_araddr[9]``
     - ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 23.7599
     - ``s_axi_araddr[9]``
     - ``u_axi_regs.s_axi_rdata[2]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.2917
     - ``u_layout.active_layout[624]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[6].group_cells_q[8]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 2
     - 0.2951
     - ``u_frame_calc.g_entry[6].plp_start_q[10]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[200]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.3035
     - ``u_frame_calc.g_entry[1].seq_cells_q[15]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[749]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.3042
     - ``u_layout.next_layout[908]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[908]$_DFF_PN0_/D``
     - reg to reg
   * - hold 5
     - 0.3043
     - ``u_layout.next_layout[963]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[962]$_DFF_PN0_/SCD``
     - reg to reg

shift, fast_1p32V_m40C
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 34 16

   * - Check
     - Slack
     - Start point
     - End point
     - Class
   * - setup 1
     - 7.2930
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 7.5174
     - ``axi_aresetn``
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
   * - setup 3
     - 27.5156
     - ``s_axi_araddr[9]``
     - ``u_axi_regs.s_axi_rdata[5]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 27.6077
     - ``s_axi_araddr[9]``
     - ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 27.6195
     - ``s_axi_araddr[3]``
     - ``u_axi_regs.s_axi_rdata[2]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0979
     - ``u_l1_builder.write_data[23]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.g_entry[2].group_cells_q[0]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 2
     - 0.0983
     - ``u_layout.next_layout[596]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[596]$_DFF_PN0_/D``
     - reg to reg
   * - hold 3
     - 0.0992
     - ``u_frame_calc.g_entry[5].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[1].group_cells_q[0]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.0995
     - ``lane_cell[37]``
     - ``g_lane[1].u_lane.input_cell[5]$_DFF_PN0_/D``
     - input to reg
   * - hold 5
     - 0.1000
     - ``u_layout.next_layout[918]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[918]$_DFF_PN0_/D``
     - reg to reg

Flow and sign-off
-----------------

The flow's slack is from OpenROAD on its ``6_final.odb`` and ``6_final.spef``, loaded as the flow's
corner timing loads them: the SPEF copied for each corner with its capacitance unit scaled and read
for that corner, the mode's SDC from the level's constraints folder
(``/var/cache/arcosolium/rel14/main/constraints/bw10``) with the clock tree built, propagated clocks, then the corner SPEFs
again. Setup is read at the slow corner and hold at the fast corner, at sign-off's
10 worst endpoints of each. The gap is the flow's slack less sign-off's, and a gap
of more than 0.05 ns either way is marked in the note. The corner SPEFs differ from sign-off's
``slow_1p08V_125C.spef`` in 0 lines and ``fast_1p32V_m40C.spef`` in 0 lines, the date line aside.
In every mode and corner, sign-off read a constraints file identical to the one timed here.

func, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 3 38 12 8 8 8 23

   * -  
     - End point
     - Class
     - Sign-off
     - Flow
     - Gap
     - Note
   * - 1
     - ``u_frame_calc.remainder[9]$_DFF_PN0_/D``
     - reg to reg
     - 0.1605
     - 0.1605
     - 0.0000
     -  
   * - 2
     - ``u_frame_calc.remainder[7]$_DFF_PN0_/D``
     - reg to reg
     - 0.2140
     - 0.2140
     - 0.0000
     -  
   * - 3
     - ``u_frame_calc.remainder[6]$_DFF_PN0_/D``
     - reg to reg
     - 0.2305
     - 0.2305
     - 0.0000
     -  
   * - 4
     - ``u_frame_calc.remainder[5]$_DFF_PN0_/D``
     - reg to reg
     - 0.2346
     - 0.2346
     - 0.0000
     -  
   * - 5
     - ``u_frame_calc.remainder[4]$_DFF_PN0_/D``
     - reg to reg
     - 0.2471
     - 0.2471
     - 0.0000
     -  
   * - 6
     - ``u_frame_calc.remainder[10]$_DFF_PN0_/D``
     - reg to reg
     - 0.2485
     - 0.2485
     - 0.0000
     -  
   * - 7
     - ``u_frame_calc.remainder[0]$_DFF_PN0_/D``
     - reg to reg
     - 0.2506
     - 0.2506
     - 0.0000
     -  
   * - 8
     - ``u_frame_calc.remainder[8]$_DFF_PN0_/D``
     - reg to reg
     - 0.2886
     - 0.2886
     - 0.0000
     -  
   * - 9
     - ``u_frame_calc.remainder[12]$_DFF_PN0_/D``
     - reg to reg
     - 0.3098
     - 0.3098
     - 0.0000
     -  
   * - 10
     - ``u_frame_calc.remainder[11]$_DFF_PN0_/D``
     - reg to reg
     - 0.3221
     - 0.3221
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 0.1605 ns
(``u_frame_calc.remainder[9]$_DFF_PN0_/D``) and sign-off's 0.1605 ns.

func, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 3 38 12 8 8 8 23

   * -  
     - End point
     - Class
     - Sign-off
     - Flow
     - Gap
     - Note
   * - 1
     - ``u_frame_calc.g_entry[2].group_cells_q[0]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0979
     - 0.0979
     - 0.0000
     -  
   * - 2
     - ``u_layout.active_layout[596]$_DFF_PN0_/D``
     - reg to reg
     - 0.0983
     - 0.0983
     - 0.0000
     -  
   * - 3
     - ``u_frame_calc.g_entry[1].group_cells_q[0]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0992
     - 0.0992
     - 0.0000
     -  
   * - 4
     - ``g_lane[1].u_lane.input_cell[5]$_DFF_PN0_/D``
     - input to reg
     - 0.0995
     - 0.0990
     - -0.0005
     -  
   * - 5
     - ``u_layout.active_layout[918]$_DFF_PN0_/D``
     - reg to reg
     - 0.1000
     - 0.1000
     - 0.0000
     -  
   * - 6
     - ``u_layout.active_layout[621]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1003
     - 0.1003
     - 0.0000
     -  
   * - 7
     - ``u_mapper.next_source[8]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 8
     - ``g_lane[6].u_lane.input_cell[23]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 9
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/SCD``
     - reg to reg
     - 0.1007
     - 0.1007
     - 0.0000
     -  
   * - 10
     - ``u_frame_calc.g_entry[4].group_cells_q[7]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1008
     - 0.1008
     - 0.0000
     -  

The largest gap is -0.0005 ns, at ``g_lane[1].u_lane.input_cell[5]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0979 ns
(``u_frame_calc.g_entry[2].group_cells_q[0]$_DFF_PN0_/SCD``) and sign-off's 0.0979 ns.

shift, setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 3 38 12 8 8 8 23

   * -  
     - End point
     - Class
     - Sign-off
     - Flow
     - Gap
     - Note
   * - 1
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
     - 6.3244
     - 6.3244
     - 0.0000
     -  
   * - 2
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
     - 6.7542
     - 6.7542
     - 0.0000
     -  
   * - 3
     - ``u_axi_regs.s_axi_rdata[5]$_DFF_PN0_/D``
     - input to reg
     - 23.4490
     - 23.4480
     - -0.0011
     -  
   * - 4
     - ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``
     - input to reg
     - 23.7168
     - 23.7157
     - -0.0011
     -  
   * - 5
     - ``u_axi_regs.s_axi_rdata[2]$_DFF_PN0_/D``
     - input to reg
     - 23.7599
     - 23.7588
     - -0.0011
     -  
   * - 6
     - ``u_axi_regs.s_axi_rdata[0]$_DFF_PN0_/D``
     - input to reg
     - 23.9580
     - 23.9570
     - -0.0011
     -  
   * - 7
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
     - 23.9663
     - 23.9652
     - -0.0011
     -  
   * - 8
     - ``u_axi_regs.s_axi_rdata[6]$_DFF_PN0_/D``
     - input to reg
     - 23.9869
     - 23.9858
     - -0.0011
     -  
   * - 9
     - ``u_axi_regs.s_axi_rdata[17]$_DFF_PN0_/D``
     - input to reg
     - 24.0406
     - 24.0395
     - -0.0011
     -  
   * - 10
     - ``u_axi_regs.s_axi_rdata[4]$_DFF_PN0_/D``
     - input to reg
     - 24.0606
     - 24.0596
     - -0.0011
     -  

The largest gap is -0.0011 ns, at ``u_axi_regs.s_axi_rdata[2]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 3.5531 ns
(``g_lane[3].u_lane.input_cell[31]$_DFF_PN0_/RESET_B``) and sign-off's 3.5531 ns.

shift, hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 3 38 12 8 8 8 23

   * -  
     - End point
     - Class
     - Sign-off
     - Flow
     - Gap
     - Note
   * - 1
     - ``u_frame_calc.g_entry[2].group_cells_q[0]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0979
     - 0.0979
     - 0.0000
     -  
   * - 2
     - ``u_layout.active_layout[596]$_DFF_PN0_/D``
     - reg to reg
     - 0.0983
     - 0.0983
     - 0.0000
     -  
   * - 3
     - ``u_frame_calc.g_entry[1].group_cells_q[0]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0992
     - 0.0992
     - 0.0000
     -  
   * - 4
     - ``g_lane[1].u_lane.input_cell[5]$_DFF_PN0_/D``
     - input to reg
     - 0.0995
     - 0.0990
     - -0.0005
     -  
   * - 5
     - ``u_layout.active_layout[918]$_DFF_PN0_/D``
     - reg to reg
     - 0.1000
     - 0.1000
     - 0.0000
     -  
   * - 6
     - ``u_layout.active_layout[621]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1003
     - 0.1003
     - 0.0000
     -  
   * - 7
     - ``u_mapper.next_source[8]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 8
     - ``g_lane[6].u_lane.input_cell[23]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 9
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/SCD``
     - reg to reg
     - 0.1007
     - 0.1007
     - 0.0000
     -  
   * - 10
     - ``u_frame_calc.g_entry[4].group_cells_q[7]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1009
     - 0.1009
     - 0.0000
     -  

The largest gap is -0.0005 ns, at ``g_lane[1].u_lane.input_cell[5]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0979 ns
(``u_frame_calc.g_entry[2].group_cells_q[0]$_DFF_PN0_/SCD``) and sign-off's 0.0979 ns.
