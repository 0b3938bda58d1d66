Worst paths of frame_builder
============================

Made by ``make worst-paths`` (scripts/worst_paths.py, scripts/worst_paths.tcl) from the sign-off run
in ``build/signoff/frame_builder`` (signoff 1.6d, FAIL) and the flow's ECO database in
``build/flow/results/ihp-sg13g2/frame_builder/eco``.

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
     - ``_20820_/CLK``, ``u_config.candidate[305]$_DFF_PN0_/CLK``
   * - sign-off, func
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_20774_/CLK``, ``g_lane[1].u_lane.write_pointer[2]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - fast_1p32V_m40C
     - 0.88 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_20820_/CLK``, ``u_config.candidate[305]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_20774_/CLK``, ``g_lane[1].u_lane.write_pointer[2]$_DFF_PN0_/CLK``
   * - flow, func
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_20803_/CLK``, ``u_layout.next_layout[147]$_DFF_PN0_/CLK``
   * - flow, func
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_20803_/CLK``, ``u_layout.next_layout[147]$_DFF_PN0_/CLK``
   * - flow, shift
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_20803_/CLK``, ``u_layout.next_layout[147]$_DFF_PN0_/CLK``
   * - flow, shift
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_20803_/CLK``, ``u_layout.next_layout[147]$_DFF_PN0_/CLK``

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
     - 1.2100
     - ``g_lane[4].u_lane.u_ram.u_macro/B_DOUT[6]``
     - ``g_lane[4].u_lane.read_cell[6]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 2
     - 1.2909
     - ``g_lane[0].u_lane.u_ram.u_macro/B_DOUT[7]``
     - ``g_lane[0].u_lane.read_cell[7]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 3
     - 1.3956
     - ``g_lane[1].u_lane.u_ram.u_macro/B_DOUT[13]``
     - ``g_lane[1].u_lane.read_cell[13]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 4
     - 1.4063
     - ``g_lane[4].u_lane.u_ram.u_macro/B_DOUT[9]``
     - ``g_lane[4].u_lane.read_cell[9]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 5
     - 1.4277
     - ``g_lane[1].u_lane.u_ram.u_macro/B_DOUT[14]``
     - ``g_lane[1].u_lane.read_cell[14]$_DFF_PN0_/D``
     - SRAM to reg
   * - hold 1
     - 0.2656
     - ``g_lane[4].u_lane.input_cell[13]$_DFF_PN0_/Q``
     - ``g_lane[4].u_lane.u_ram.u_macro/A_DIN[13]``
     - reg to SRAM
   * - hold 2
     - 0.2690
     - ``g_lane[7].u_lane.settled$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.read_cell[3]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.2700
     - ``u_layout.next_layout[915]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[3].seq_lane_q[1]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.2743
     - ``u_layout.next_layout[921]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[3].seq_lane_q[2]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 5
     - 0.2765
     - ``g_lane[2].u_lane.input_cell[12]$_DFF_PN0_/Q``
     - ``g_lane[2].u_lane.u_ram.u_macro/A_DIN[12]``
     - reg to SRAM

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
     - 3.3979
     - ``l1_tx_ready``
     - ``u_l1_tx.u_sequence_gate.u_cell/GATE``
     - input to clock gate
   * - setup 2
     - 3.4496
     - ``l1_rx_valid``
     - ``u_l1_rx.u_input_gate.u_cell/GATE``
     - input to clock gate
   * - setup 3
     - 3.5668
     - ``l1_tx_ready``
     - ``u_l1_tx.u_data_gate.u_cell/GATE``
     - input to clock gate
   * - setup 4
     - 3.5835
     - ``l1_tx_ready``
     - ``u_l1_tx.read_pointer[0]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 5
     - 3.5862
     - ``l1_tx_ready``
     - ``u_l1_tx.entry_valid[0]$_DFFE_PN0P_/D``
     - input to reg
   * - hold 1
     - 0.0982
     - ``u_layout.active_layout[1003]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[978]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 2
     - 0.0996
     - ``u_layout.next_layout[658]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[658]$_DFF_PN0_/D``
     - reg to reg
   * - hold 3
     - 0.1000
     - ``u_layout.active_layout[1005]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[1005]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.1007
     - ``u_frame_calc.g_entry[1].group_cells_q[17]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[3].seq_cells_q[17]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 5
     - 0.1009
     - ``u_layout.next_layout[756]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[756]$_DFF_PN0_/SCD``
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
     - 7.5534
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 8.7590
     - ``axi_aresetn``
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
   * - setup 3
     - 23.6862
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 23.9594
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[22]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 24.0079
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[7]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.2656
     - ``g_lane[4].u_lane.input_cell[13]$_DFF_PN0_/Q``
     - ``g_lane[4].u_lane.u_ram.u_macro/A_DIN[13]``
     - reg to SRAM
   * - hold 2
     - 0.2690
     - ``g_lane[7].u_lane.settled$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.read_cell[3]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.2700
     - ``u_layout.next_layout[915]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[3].seq_lane_q[1]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.2743
     - ``u_layout.next_layout[921]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[3].seq_lane_q[2]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 5
     - 0.2765
     - ``g_lane[2].u_lane.input_cell[12]$_DFF_PN0_/Q``
     - ``g_lane[2].u_lane.u_ram.u_macro/A_DIN[12]``
     - reg to SRAM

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
     - 9.0392
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 9.5111
     - ``axi_aresetn``
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
   * - setup 3
     - 27.5507
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 27.6506
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[22]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 27.6737
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[7]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0982
     - ``u_layout.active_layout[1003]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[978]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 2
     - 0.0996
     - ``u_layout.next_layout[658]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[658]$_DFF_PN0_/D``
     - reg to reg
   * - hold 3
     - 0.1000
     - ``u_layout.active_layout[1005]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[1005]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.1007
     - ``u_frame_calc.g_entry[1].group_cells_q[17]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[3].seq_cells_q[17]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 5
     - 0.1009
     - ``u_layout.next_layout[756]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[756]$_DFF_PN0_/SCD``
     - reg to reg

Flow and sign-off
-----------------

The flow's slack is from OpenROAD on its ``6_final.odb`` and ``6_final.spef``, loaded as the flow's
corner timing loads them: the SPEF copied for each corner with its capacitance unit scaled and read
for that corner, the mode's SDC from the level's constraints folder
(``/var/cache/arcosolium/rel16/main/constraints``) with the clock tree built, propagated clocks, then the corner SPEFs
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
     - ``g_lane[4].u_lane.read_cell[6]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2100
     - 1.2100
     - 0.0000
     -  
   * - 2
     - ``g_lane[0].u_lane.read_cell[7]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2909
     - 1.2909
     - 0.0000
     -  
   * - 3
     - ``g_lane[1].u_lane.read_cell[13]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.3956
     - 1.3956
     - 0.0000
     -  
   * - 4
     - ``g_lane[4].u_lane.read_cell[9]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.4063
     - 1.4063
     - 0.0000
     -  
   * - 5
     - ``g_lane[1].u_lane.read_cell[14]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.4277
     - 1.4277
     - 0.0000
     -  
   * - 6
     - ``g_lane[1].u_lane.read_cell[11]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.4489
     - 1.4489
     - 0.0000
     -  
   * - 7
     - ``u_frame_calc.remainder[5]$_DFF_PN0_/D``
     - reg to reg
     - 1.4610
     - 1.4610
     - 0.0000
     -  
   * - 8
     - ``u_frame_calc.remainder[4]$_DFF_PN0_/D``
     - reg to reg
     - 1.4803
     - 1.4803
     - 0.0000
     -  
   * - 9
     - ``u_frame_calc.remainder[3]$_DFF_PN0_/D``
     - reg to reg
     - 1.4844
     - 1.4844
     - 0.0000
     -  
   * - 10
     - ``u_frame_calc.remainder[8]$_DFF_PN0_/D``
     - reg to reg
     - 1.4931
     - 1.4931
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 1.2100 ns
(``g_lane[4].u_lane.read_cell[6]$_DFF_PN0_/D``) and sign-off's 1.2100 ns.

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
     - ``u_layout.next_layout[978]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0982
     - 0.0982
     - 0.0000
     -  
   * - 2
     - ``u_layout.active_layout[658]$_DFF_PN0_/D``
     - reg to reg
     - 0.0996
     - 0.0996
     - 0.0000
     -  
   * - 3
     - ``u_layout.next_layout[1005]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1000
     - 0.1000
     - 0.0000
     -  
   * - 4
     - ``u_frame_calc.g_entry[3].seq_cells_q[17]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1007
     - 0.1007
     - 0.0000
     -  
   * - 5
     - ``u_layout.active_layout[756]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1009
     - 0.1009
     - 0.0000
     -  
   * - 6
     - ``u_layout.active_layout[632]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1009
     - 0.1009
     - 0.0000
     -  
   * - 7
     - ``u_l1_builder.u_crc.crc[19]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1012
     - 0.1012
     - 0.0000
     -  
   * - 8
     - ``u_layout.active_layout[680]$_DFF_PN0_/D``
     - reg to reg
     - 0.1013
     - 0.1013
     - 0.0000
     -  
   * - 9
     - ``u_layout.next_layout[420]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1016
     - 0.1016
     - 0.0000
     -  
   * - 10
     - ``u_cell_out.cell_data[2]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1019
     - 0.1019
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0982 ns
(``u_layout.next_layout[978]$_DFF_PN0_/SCD``) and sign-off's 0.0982 ns.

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
     - 7.5534
     - 7.5534
     - 0.0000
     -  
   * - 2
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
     - 8.7590
     - 8.7590
     - 0.0000
     -  
   * - 3
     - ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``
     - input to reg
     - 23.6862
     - 23.6866
     - +0.0004
     -  
   * - 4
     - ``u_axi_regs.s_axi_rdata[22]$_DFF_PN0_/D``
     - input to reg
     - 23.9594
     - 23.9598
     - +0.0004
     -  
   * - 5
     - ``u_axi_regs.s_axi_rdata[7]$_DFF_PN0_/D``
     - input to reg
     - 24.0079
     - 24.0083
     - +0.0004
     -  
   * - 6
     - ``u_axi_regs.s_axi_rdata[5]$_DFF_PN0_/D``
     - input to reg
     - 24.0377
     - 24.0381
     - +0.0004
     -  
   * - 7
     - ``u_axi_regs.s_axi_rdata[3]$_DFF_PN0_/D``
     - input to reg
     - 24.0955
     - 24.0959
     - +0.0004
     -  
   * - 8
     - ``u_axi_regs.s_axi_rdata[0]$_DFF_PN0_/D``
     - input to reg
     - 24.1271
     - 24.1275
     - +0.0004
     -  
   * - 9
     - ``u_axi_regs.s_axi_rdata[11]$_DFF_PN0_/D``
     - input to reg
     - 24.1418
     - 24.1422
     - +0.0004
     -  
   * - 10
     - ``u_axi_regs.s_axi_rdata[2]$_DFF_PN0_/D``
     - input to reg
     - 24.1434
     - 24.1438
     - +0.0004
     -  

The largest gap is +0.0004 ns, at ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 5.4288 ns
(``_20657_/RESET_B``) and sign-off's 5.4288 ns.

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
     - ``u_layout.next_layout[978]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0982
     - 0.0982
     - 0.0000
     -  
   * - 2
     - ``u_layout.active_layout[658]$_DFF_PN0_/D``
     - reg to reg
     - 0.0996
     - 0.0996
     - 0.0000
     -  
   * - 3
     - ``u_layout.next_layout[1005]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1000
     - 0.1000
     - 0.0000
     -  
   * - 4
     - ``u_frame_calc.g_entry[3].seq_cells_q[17]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1007
     - 0.1007
     - 0.0000
     -  
   * - 5
     - ``u_layout.active_layout[756]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1009
     - 0.1009
     - 0.0000
     -  
   * - 6
     - ``u_layout.active_layout[632]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1009
     - 0.1009
     - 0.0000
     -  
   * - 7
     - ``u_l1_builder.u_crc.crc[19]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1012
     - 0.1012
     - 0.0000
     -  
   * - 8
     - ``u_layout.active_layout[680]$_DFF_PN0_/D``
     - reg to reg
     - 0.1013
     - 0.1013
     - 0.0000
     -  
   * - 9
     - ``u_layout.next_layout[420]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1016
     - 0.1016
     - 0.0000
     -  
   * - 10
     - ``u_cell_out.cell_data[2]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1019
     - 0.1019
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0982 ns
(``u_layout.next_layout[978]$_DFF_PN0_/SCD``) and sign-off's 0.0982 ns.
