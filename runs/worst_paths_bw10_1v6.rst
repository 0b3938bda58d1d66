Worst paths of frame_builder_bw10
=================================

Made by ``make worst-paths`` (scripts/worst_paths.py, scripts/worst_paths.tcl) from the sign-off run
in ``build/signoff/frame_builder_bw10`` (signoff 1.6d, FAIL) and the flow's ECO database in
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
     - ``_21631_/CLK``, ``u_frame_calc.g_entry[3].group_cells_q[5]$_DFF_PN0_/CLK``
   * - sign-off, func
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21710_/CLK``, ``u_layout.next_layout[1016]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - fast_1p32V_m40C
     - 0.88 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21631_/CLK``, ``u_frame_calc.g_entry[3].group_cells_q[5]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21710_/CLK``, ``u_layout.next_layout[1016]$_DFF_PN0_/CLK``
   * - flow, func
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21710_/CLK``, ``u_frame_calc.g_entry[1].plp_start_q[9]$_DFF_PN0_/CLK``
   * - flow, func
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21710_/CLK``, ``u_frame_calc.g_entry[1].plp_start_q[9]$_DFF_PN0_/CLK``
   * - flow, shift
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21710_/CLK``, ``u_frame_calc.g_entry[1].plp_start_q[9]$_DFF_PN0_/CLK``
   * - flow, shift
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21710_/CLK``, ``u_frame_calc.g_entry[1].plp_start_q[9]$_DFF_PN0_/CLK``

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
     - 0.0891
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[5]$_DFF_PN0_/D``
     - reg to reg
   * - setup 2
     - 0.1204
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[9]$_DFF_PN0_/D``
     - reg to reg
   * - setup 3
     - 0.1278
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[3]$_DFF_PN0_/D``
     - reg to reg
   * - setup 4
     - 0.1287
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[2]$_DFF_PN0_/D``
     - reg to reg
   * - setup 5
     - 0.1469
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[4]$_DFF_PN0_/D``
     - reg to reg
   * - hold 1
     - 0.3033
     - ``u_layout.next_layout[698]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[698]$_DFF_PN0_/D``
     - reg to reg
   * - hold 2
     - 0.3047
     - ``g_lane[4].u_lane.input_cell[24]$_DFF_PN0_/Q``
     - ``g_lane[4].u_lane.u_ram.g_bank[0].u_macro/A_DIN[24]``
     - reg to SRAM
   * - hold 3
     - 0.3052
     - ``u_config.candidate[270]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[408]$_DFF_PN0_/D``
     - reg to reg
   * - hold 4
     - 0.3063
     - ``g_lane[4].u_lane.input_cell[24]$_DFF_PN0_/Q``
     - ``g_lane[4].u_lane.u_ram.g_bank[1].u_macro/A_DIN[24]``
     - reg to SRAM
   * - hold 5
     - 0.3069
     - ``u_l1_rx.g_slot[0].slot_entry[22]$_DFF_PN0_/Q``
     - ``u_l1_rx.g_slot[1].slot_entry[22]$_DFF_PN0_/SCD``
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
     - 2.4506
     - ``l1_tx_ready``
     - ``u_l1_tx.u_sequence_gate.u_cell/GATE``
     - input to clock gate
   * - setup 2
     - 2.4958
     - ``l1_rx_valid``
     - ``u_l1_rx.u_input_gate.u_cell/GATE``
     - input to clock gate
   * - setup 3
     - 2.5960
     - ``l1_rx_cell[6]``
     - ``u_l1_rx.input_cell[6]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 2.6343
     - ``l1_rx_cell[14]``
     - ``u_l1_rx.input_cell[14]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 2.6386
     - ``l1_rx_cell[11]``
     - ``u_l1_rx.input_cell[11]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0560
     - ``lane_cell[82]``
     - ``g_lane[2].u_lane.input_cell[18]$_DFF_PN0_/D``
     - input to reg
   * - hold 2
     - 0.0762
     - ``lane_cell[88]``
     - ``g_lane[2].u_lane.input_cell[24]$_DFF_PN0_/D``
     - input to reg
   * - hold 3
     - 0.0786
     - ``g_lane[3].u_lane.write_pointer[9]$_DFF_PN0_/Q``
     - ``g_lane[3].u_lane.u_ram.g_bank[1].u_macro/A_ADDR[8]``
     - reg to SRAM
   * - hold 4
     - 0.0968
     - ``s_axi_wdata[24]``
     - ``_21506_/D``
     - input to reg
   * - hold 5
     - 0.0970
     - ``g_lane[3].u_lane.write_pointer[8]$_DFF_PN0_/Q``
     - ``g_lane[3].u_lane.u_ram.g_bank[1].u_macro/A_ADDR[7]``
     - reg to SRAM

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
     - 5.8089
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 23.1538
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[8]$_DFF_PN0_/D``
     - input to reg
   * - setup 3
     - 23.3316
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 23.4091
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[12]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 23.4578
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.3033
     - ``u_layout.next_layout[698]$_DFF_PN0_/Q``
     - ``u_layout.active_layout[698]$_DFF_PN0_/D``
     - reg to reg
   * - hold 2
     - 0.3047
     - ``g_lane[4].u_lane.input_cell[24]$_DFF_PN0_/Q``
     - ``g_lane[4].u_lane.u_ram.g_bank[0].u_macro/A_DIN[24]``
     - reg to SRAM
   * - hold 3
     - 0.3052
     - ``u_config.candidate[270]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[408]$_DFF_PN0_/D``
     - reg to reg
   * - hold 4
     - 0.3063
     - ``g_lane[4].u_lane.input_cell[24]$_DFF_PN0_/Q``
     - ``g_lane[4].u_lane.u_ram.g_bank[1].u_macro/A_DIN[24]``
     - reg to SRAM
   * - hold 5
     - 0.3069
     - ``u_l1_rx.g_slot[0].slot_entry[22]$_DFF_PN0_/Q``
     - ``u_l1_rx.g_slot[1].slot_entry[22]$_DFF_PN0_/SCD``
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
     - 7.1584
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 27.2104
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[8]$_DFF_PN0_/D``
     - input to reg
   * - setup 3
     - 27.2814
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 27.2968
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[12]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 27.3739
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0560
     - ``lane_cell[82]``
     - ``g_lane[2].u_lane.input_cell[18]$_DFF_PN0_/D``
     - input to reg
   * - hold 2
     - 0.0762
     - ``lane_cell[88]``
     - ``g_lane[2].u_lane.input_cell[24]$_DFF_PN0_/D``
     - input to reg
   * - hold 3
     - 0.0787
     - ``g_lane[3].u_lane.write_pointer[9]$_DFF_PN0_/Q``
     - ``g_lane[3].u_lane.u_ram.g_bank[1].u_macro/A_ADDR[8]``
     - reg to SRAM
   * - hold 4
     - 0.0968
     - ``s_axi_wdata[24]``
     - ``_21506_/D``
     - input to reg
   * - hold 5
     - 0.0971
     - ``g_lane[3].u_lane.write_pointer[8]$_DFF_PN0_/Q``
     - ``g_lane[3].u_lane.u_ram.g_bank[1].u_macro/A_ADDR[7]``
     - reg to SRAM

Flow and sign-off
-----------------

The flow's slack is from OpenROAD on its ``6_final.odb`` and ``6_final.spef``, loaded as the flow's
corner timing loads them: the SPEF copied for each corner with its capacitance unit scaled and read
for that corner, the mode's SDC from the level's constraints folder
(``/var/cache/arcosolium/rel20/main/constraints/bw10``) with the clock tree built, propagated clocks, then the corner SPEFs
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
     - ``u_frame_calc.remainder[5]$_DFF_PN0_/D``
     - reg to reg
     - 0.0891
     - 0.0891
     - 0.0000
     -  
   * - 2
     - ``u_frame_calc.remainder[9]$_DFF_PN0_/D``
     - reg to reg
     - 0.1204
     - 0.1204
     - 0.0000
     -  
   * - 3
     - ``u_frame_calc.remainder[3]$_DFF_PN0_/D``
     - reg to reg
     - 0.1278
     - 0.1278
     - 0.0000
     -  
   * - 4
     - ``u_frame_calc.remainder[2]$_DFF_PN0_/D``
     - reg to reg
     - 0.1287
     - 0.1287
     - 0.0000
     -  
   * - 5
     - ``u_frame_calc.remainder[4]$_DFF_PN0_/D``
     - reg to reg
     - 0.1469
     - 0.1469
     - 0.0000
     -  
   * - 6
     - ``g_lane[1].u_lane.lane_ready$_DFF_PN0_/D``
     - input to reg
     - 0.2530
     - 0.2524
     - -0.0006
     -  
   * - 7
     - ``u_frame_calc.remainder[10]$_DFF_PN0_/D``
     - reg to reg
     - 0.2664
     - 0.2664
     - 0.0000
     -  
   * - 8
     - ``u_frame_calc.remainder[7]$_DFF_PN0_/D``
     - reg to reg
     - 0.2867
     - 0.2867
     - 0.0000
     -  
   * - 9
     - ``u_frame_calc.remainder[8]$_DFF_PN0_/D``
     - reg to reg
     - 0.2880
     - 0.2880
     - 0.0000
     -  
   * - 10
     - ``u_mapper.next_size[5]$_DFF_PN0_/D``
     - reg to reg
     - 0.3484
     - 0.3484
     - 0.0000
     -  

The largest gap is -0.0006 ns, at ``g_lane[1].u_lane.lane_ready$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 0.0891 ns
(``u_frame_calc.remainder[5]$_DFF_PN0_/D``) and sign-off's 0.0891 ns.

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
     - ``g_lane[2].u_lane.input_cell[18]$_DFF_PN0_/D``
     - input to reg
     - 0.0560
     - 0.0562
     - +0.0002
     -  
   * - 2
     - ``g_lane[2].u_lane.input_cell[24]$_DFF_PN0_/D``
     - input to reg
     - 0.0762
     - 0.0764
     - +0.0002
     -  
   * - 3
     - ``g_lane[3].u_lane.u_ram.g_bank[1].u_macro/A_ADDR[8]``
     - reg to SRAM
     - 0.0786
     - 0.0786
     - 0.0000
     -  
   * - 4
     - ``_21506_/D``
     - input to reg
     - 0.0968
     - 0.0983
     - +0.0016
     -  
   * - 5
     - ``g_lane[3].u_lane.u_ram.g_bank[1].u_macro/A_ADDR[7]``
     - reg to SRAM
     - 0.0970
     - 0.0970
     - 0.0000
     -  
   * - 6
     - ``u_frame_calc.g_entry[5].group_cells_q[6]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0991
     - 0.0991
     - 0.0000
     -  
   * - 7
     - ``u_layout.active_layout[698]$_DFF_PN0_/D``
     - reg to reg
     - 0.0992
     - 0.0992
     - 0.0000
     -  
   * - 8
     - ``u_layout.next_layout[80]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0993
     - 0.0993
     - 0.0000
     -  
   * - 9
     - ``u_layout.next_layout[1005]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0994
     - 0.0994
     - 0.0000
     -  
   * - 10
     - ``g_lane[3].u_lane.u_ram.capture_bank$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0997
     - 0.0997
     - 0.0000
     -  

The largest gap is +0.0016 ns, at ``_21506_/D``. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0562 ns
(``g_lane[2].u_lane.input_cell[18]$_DFF_PN0_/D``) and sign-off's 0.0560 ns.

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
     - 5.8089
     - 5.8089
     - 0.0000
     -  
   * - 2
     - ``u_axi_regs.s_axi_rdata[8]$_DFF_PN0_/D``
     - input to reg
     - 23.1538
     - 23.1538
     - 0.0000
     -  
   * - 3
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
     - 23.3316
     - 23.3316
     - 0.0000
     -  
   * - 4
     - ``u_axi_regs.s_axi_rdata[12]$_DFF_PN0_/D``
     - input to reg
     - 23.4091
     - 23.4091
     - 0.0000
     -  
   * - 5
     - ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``
     - input to reg
     - 23.4578
     - 23.4578
     - 0.0000
     -  
   * - 6
     - ``u_axi_regs.s_axi_rdata[2]$_DFF_PN0_/D``
     - input to reg
     - 23.6160
     - 23.6160
     - 0.0000
     -  
   * - 7
     - ``u_axi_regs.s_axi_rdata[11]$_DFF_PN0_/D``
     - input to reg
     - 23.6756
     - 23.6756
     - 0.0000
     -  
   * - 8
     - ``u_axi_regs.s_axi_rdata[0]$_DFF_PN0_/D``
     - input to reg
     - 23.8076
     - 23.8076
     - 0.0000
     -  
   * - 9
     - ``u_axi_regs.s_axi_rdata[13]$_DFF_PN0_/D``
     - input to reg
     - 24.0517
     - 24.0517
     - 0.0000
     -  
   * - 10
     - ``u_axi_regs.s_axi_rdata[14]$_DFF_PN0_/D``
     - input to reg
     - 24.0579
     - 24.0579
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 3.9548 ns
(``g_lane[0].u_lane.input_cell[0]$_DFF_PN0_/RESET_B``) and sign-off's 3.9548 ns.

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
     - ``g_lane[2].u_lane.input_cell[18]$_DFF_PN0_/D``
     - input to reg
     - 0.0560
     - 0.0562
     - +0.0002
     -  
   * - 2
     - ``g_lane[2].u_lane.input_cell[24]$_DFF_PN0_/D``
     - input to reg
     - 0.0762
     - 0.0764
     - +0.0002
     -  
   * - 3
     - ``g_lane[3].u_lane.u_ram.g_bank[1].u_macro/A_ADDR[8]``
     - reg to SRAM
     - 0.0787
     - 0.0787
     - 0.0000
     -  
   * - 4
     - ``_21506_/D``
     - input to reg
     - 0.0968
     - 0.0983
     - +0.0016
     -  
   * - 5
     - ``g_lane[3].u_lane.u_ram.g_bank[1].u_macro/A_ADDR[7]``
     - reg to SRAM
     - 0.0971
     - 0.0971
     - 0.0000
     -  
   * - 6
     - ``u_frame_calc.g_entry[5].group_cells_q[6]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0992
     - 0.0992
     - 0.0000
     -  
   * - 7
     - ``u_layout.active_layout[698]$_DFF_PN0_/D``
     - reg to reg
     - 0.0992
     - 0.0992
     - 0.0000
     -  
   * - 8
     - ``u_layout.next_layout[80]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0993
     - 0.0993
     - 0.0000
     -  
   * - 9
     - ``u_layout.next_layout[1005]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0994
     - 0.0994
     - 0.0000
     -  
   * - 10
     - ``g_lane[3].u_lane.u_ram.capture_bank$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0996
     - 0.0996
     - 0.0000
     -  

The largest gap is +0.0016 ns, at ``_21506_/D``. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0562 ns
(``g_lane[2].u_lane.input_cell[18]$_DFF_PN0_/D``) and sign-off's 0.0560 ns.
