Worst paths of frame_builder
============================

Made by ``make worst-paths`` (scripts/worst_paths.py, scripts/worst_paths.tcl) from the sign-off run
in ``build/signoff/frame_builder`` (signoff 1.6d, PASS) and the flow's ECO database in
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
     - ``_21374_/CLK``, ``u_layout.next_layout[449]$_DFF_PN0_/CLK``
   * - sign-off, func
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21214_/CLK``, ``u_layout.active_layout[920]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - fast_1p32V_m40C
     - 0.88 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21374_/CLK``, ``u_layout.next_layout[449]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21214_/CLK``, ``u_layout.active_layout[920]$_DFF_PN0_/CLK``
   * - flow, func
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21237_/CLK``, ``u_layout.active_layout[920]$_DFF_PN0_/CLK``
   * - flow, func
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21237_/CLK``, ``u_layout.active_layout[920]$_DFF_PN0_/CLK``
   * - flow, shift
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21237_/CLK``, ``u_layout.active_layout[920]$_DFF_PN0_/CLK``
   * - flow, shift
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21237_/CLK``, ``u_layout.active_layout[920]$_DFF_PN0_/CLK``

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
     - 0.9988
     - ``g_lane[4].u_lane.u_ram.u_macro/B_DOUT[1]``
     - ``g_lane[4].u_lane.read_cell[1]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 2
     - 1.1278
     - ``g_lane[1].u_lane.u_ram.u_macro/B_DOUT[2]``
     - ``g_lane[1].u_lane.read_cell[2]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 3
     - 1.1389
     - ``g_lane[5].u_lane.u_ram.u_macro/B_DOUT[1]``
     - ``g_lane[5].u_lane.read_cell[1]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 4
     - 1.1519
     - ``g_lane[1].u_lane.u_ram.u_macro/B_DOUT[1]``
     - ``g_lane[1].u_lane.read_cell[1]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 5
     - 1.1678
     - ``g_lane[1].u_lane.u_ram.u_macro/B_DOUT[0]``
     - ``g_lane[1].u_lane.read_cell[0]$_DFF_PN0_/D``
     - SRAM to reg
   * - hold 1
     - 0.2467
     - ``g_lane[2].u_lane.input_cell[29]$_DFF_PN0_/Q``
     - ``g_lane[2].u_lane.u_ram.u_macro/A_DIN[29]``
     - reg to SRAM
   * - hold 2
     - 0.2661
     - ``g_lane[6].u_lane.write_pointer[0]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.u_macro/A_ADDR[0]``
     - reg to SRAM
   * - hold 3
     - 0.2726
     - ``g_lane[6].u_lane.write_pointer[3]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.u_macro/A_ADDR[3]``
     - reg to SRAM
   * - hold 4
     - 0.2737
     - ``g_lane[5].u_lane.input_cell[15]$_DFF_PN0_/Q``
     - ``g_lane[5].u_lane.u_ram.u_macro/A_DIN[15]``
     - reg to SRAM
   * - hold 5
     - 0.2866
     - ``g_lane[7].u_lane.write_pointer[0]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_ADDR[0]``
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
     - 3.3153
     - ``l1_tx_ready``
     - ``u_l1_tx.u_sequence_gate.u_cell/GATE``
     - input to clock gate
   * - setup 2
     - 3.4321
     - ``l1_rx_valid``
     - ``u_l1_rx.u_input_gate.u_cell/GATE``
     - input to clock gate
   * - setup 3
     - 3.5406
     - ``l1_tx_ready``
     - ``u_l1_tx.read_pointer[0]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 4
     - 3.5503
     - ``l1_tx_ready``
     - ``u_l1_tx.entry_valid[0]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 5
     - 3.5505
     - ``l1_tx_ready``
     - ``u_l1_tx.u_data_gate.u_cell/GATE``
     - input to clock gate
   * - hold 1
     - 0.0963
     - ``u_l1_rx.g_slot[4].slot_entry[28]$_DFF_PN0_/Q``
     - ``u_l1_rx.g_slot[5].slot_entry[28]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 2
     - 0.0981
     - ``u_l1_rx.g_slot[4].slot_entry[0]$_DFF_PN0_/Q``
     - ``u_l1_rx.g_slot[5].slot_entry[0]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.1006
     - ``u_l1_rx.g_slot[4].slot_entry[31]$_DFF_PN0_/Q``
     - ``u_l1_rx.g_slot[7].slot_entry[23]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.1013
     - ``u_frame_calc.g_entry[7].group_cells_q[19]$_DFF_PN0_/Q``
     - ``u_mapper.segment_last[12]$_DFF_PN1_/SCD``
     - reg to reg
   * - hold 5
     - 0.1019
     - ``g_lane[7].u_lane.write_pointer[0]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_ADDR[0]``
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
     - 7.0900
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 8.0533
     - ``rst_n``
     - ``u_config.commit_acknowledge$_SDFFE_PN0P_/D``
     - input to reg
   * - setup 3
     - 23.3786
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 23.4398
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[8]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 23.4513
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[11]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.2468
     - ``g_lane[2].u_lane.input_cell[29]$_DFF_PN0_/Q``
     - ``g_lane[2].u_lane.u_ram.u_macro/A_DIN[29]``
     - reg to SRAM
   * - hold 2
     - 0.2661
     - ``g_lane[6].u_lane.write_pointer[0]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.u_macro/A_ADDR[0]``
     - reg to SRAM
   * - hold 3
     - 0.2726
     - ``g_lane[6].u_lane.write_pointer[3]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.u_macro/A_ADDR[3]``
     - reg to SRAM
   * - hold 4
     - 0.2737
     - ``g_lane[5].u_lane.input_cell[15]$_DFF_PN0_/Q``
     - ``g_lane[5].u_lane.u_ram.u_macro/A_DIN[15]``
     - reg to SRAM
   * - hold 5
     - 0.2866
     - ``g_lane[7].u_lane.write_pointer[0]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_ADDR[0]``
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
     - 8.9342
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 9.2846
     - ``rst_n``
     - ``u_config.commit_acknowledge$_SDFFE_PN0P_/D``
     - input to reg
   * - setup 3
     - 27.2835
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 27.3070
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[11]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 27.3376
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[12]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0963
     - ``u_l1_rx.g_slot[4].slot_entry[28]$_DFF_PN0_/Q``
     - ``u_l1_rx.g_slot[5].slot_entry[28]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 2
     - 0.0981
     - ``u_l1_rx.g_slot[4].slot_entry[0]$_DFF_PN0_/Q``
     - ``u_l1_rx.g_slot[5].slot_entry[0]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.1006
     - ``u_l1_rx.g_slot[4].slot_entry[31]$_DFF_PN0_/Q``
     - ``u_l1_rx.g_slot[7].slot_entry[23]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.1013
     - ``u_frame_calc.g_entry[7].group_cells_q[19]$_DFF_PN0_/Q``
     - ``u_mapper.segment_last[12]$_DFF_PN1_/SCD``
     - reg to reg
   * - hold 5
     - 0.1019
     - ``g_lane[7].u_lane.write_pointer[0]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_ADDR[0]``
     - reg to SRAM

Flow and sign-off
-----------------

The flow's slack is from OpenROAD on its ``6_final.odb`` and ``6_final.spef``, loaded as the flow's
corner timing loads them: the SPEF copied for each corner with its capacitance unit scaled and read
for that corner, the mode's SDC from the level's constraints folder
(``/var/cache/arcosolium/rel23/main/constraints``) with the clock tree built, propagated clocks, then the corner SPEFs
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
     - ``g_lane[4].u_lane.read_cell[1]$_DFF_PN0_/D``
     - SRAM to reg
     - 0.9988
     - 0.9988
     - 0.0000
     -  
   * - 2
     - ``g_lane[1].u_lane.read_cell[2]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.1278
     - 1.1278
     - 0.0000
     -  
   * - 3
     - ``g_lane[5].u_lane.read_cell[1]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.1389
     - 1.1389
     - 0.0000
     -  
   * - 4
     - ``g_lane[1].u_lane.read_cell[1]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.1519
     - 1.1519
     - 0.0000
     -  
   * - 5
     - ``g_lane[1].u_lane.read_cell[0]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.1678
     - 1.1678
     - 0.0000
     -  
   * - 6
     - ``g_lane[4].u_lane.read_cell[6]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2144
     - 1.2144
     - 0.0000
     -  
   * - 7
     - ``g_lane[4].u_lane.read_cell[10]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2460
     - 1.2460
     - 0.0000
     -  
   * - 8
     - ``g_lane[4].u_lane.read_cell[0]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2901
     - 1.2901
     - 0.0000
     -  
   * - 9
     - ``g_lane[0].u_lane.read_cell[17]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.3062
     - 1.3062
     - 0.0000
     -  
   * - 10
     - ``g_lane[0].u_lane.read_cell[14]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.3473
     - 1.3473
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 0.9988 ns
(``g_lane[4].u_lane.read_cell[1]$_DFF_PN0_/D``) and sign-off's 0.9988 ns.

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
     - ``u_l1_rx.g_slot[5].slot_entry[28]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0963
     - 0.0963
     - 0.0000
     -  
   * - 2
     - ``u_l1_rx.g_slot[5].slot_entry[0]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0981
     - 0.0981
     - 0.0000
     -  
   * - 3
     - ``u_l1_rx.g_slot[7].slot_entry[23]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 4
     - ``u_mapper.segment_last[12]$_DFF_PN1_/SCD``
     - reg to reg
     - 0.1013
     - 0.1013
     - 0.0000
     -  
   * - 5
     - ``g_lane[7].u_lane.u_ram.u_macro/A_ADDR[0]``
     - reg to SRAM
     - 0.1019
     - 0.1019
     - 0.0000
     -  
   * - 6
     - ``g_lane[0].u_lane.u_ram.u_macro/B_ADDR[1]``
     - reg to SRAM
     - 0.1021
     - 0.1021
     - 0.0000
     -  
   * - 7
     - ``u_layout.active_layout[917]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1022
     - 0.1022
     - 0.0000
     -  
   * - 8
     - ``u_layout.next_layout[257]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1026
     - 0.1026
     - 0.0000
     -  
   * - 9
     - ``g_lane[1].u_lane.u_ram.u_macro/B_ADDR[1]``
     - reg to SRAM
     - 0.1031
     - 0.1031
     - 0.0000
     -  
   * - 10
     - ``u_layout.next_layout[3]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1032
     - 0.1032
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0963 ns
(``u_l1_rx.g_slot[5].slot_entry[28]$_DFF_PN0_/SCD``) and sign-off's 0.0963 ns.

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
     - 7.0900
     - 7.0900
     - 0.0000
     -  
   * - 2
     - ``u_config.commit_acknowledge$_SDFFE_PN0P_/D``
     - input to reg
     - 8.0533
     - 8.0533
     - 0.0000
     -  
   * - 3
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
     - 23.3786
     - 23.3803
     - +0.0017
     -  
   * - 4
     - ``u_axi_regs.s_axi_rdata[8]$_DFF_PN0_/D``
     - input to reg
     - 23.4398
     - 23.4415
     - +0.0017
     -  
   * - 5
     - ``u_axi_regs.s_axi_rdata[11]$_DFF_PN0_/D``
     - input to reg
     - 23.4513
     - 23.4530
     - +0.0017
     -  
   * - 6
     - ``u_axi_regs.s_axi_rdata[12]$_DFF_PN0_/D``
     - input to reg
     - 23.5698
     - 23.5715
     - +0.0017
     -  
   * - 7
     - ``u_axi_regs.s_axi_rdata[15]$_DFF_PN0_/D``
     - input to reg
     - 23.6379
     - 23.6396
     - +0.0017
     -  
   * - 8
     - ``u_axi_regs.s_axi_rdata[14]$_DFF_PN0_/D``
     - input to reg
     - 23.7278
     - 23.7295
     - +0.0017
     -  
   * - 9
     - ``u_axi_regs.s_axi_rdata[13]$_DFF_PN0_/D``
     - input to reg
     - 23.7378
     - 23.7395
     - +0.0017
     -  
   * - 10
     - ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``
     - input to reg
     - 23.9195
     - 23.9212
     - +0.0017
     -  

The largest gap is +0.0017 ns, at ``u_axi_regs.s_axi_rdata[15]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 4.8011 ns
(``u_l1_rx.g_slot[0].slot_entry[14]$_DFF_PN0_/RESET_B``) and sign-off's 4.8011 ns.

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
     - ``u_l1_rx.g_slot[5].slot_entry[28]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0963
     - 0.0963
     - 0.0000
     -  
   * - 2
     - ``u_l1_rx.g_slot[5].slot_entry[0]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0981
     - 0.0981
     - 0.0000
     -  
   * - 3
     - ``u_l1_rx.g_slot[7].slot_entry[23]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 4
     - ``u_mapper.segment_last[12]$_DFF_PN1_/SCD``
     - reg to reg
     - 0.1013
     - 0.1013
     - 0.0000
     -  
   * - 5
     - ``g_lane[7].u_lane.u_ram.u_macro/A_ADDR[0]``
     - reg to SRAM
     - 0.1019
     - 0.1019
     - 0.0000
     -  
   * - 6
     - ``g_lane[0].u_lane.u_ram.u_macro/B_ADDR[1]``
     - reg to SRAM
     - 0.1021
     - 0.1021
     - 0.0000
     -  
   * - 7
     - ``u_layout.active_layout[917]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1022
     - 0.1022
     - 0.0000
     -  
   * - 8
     - ``u_layout.next_layout[257]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1026
     - 0.1026
     - 0.0000
     -  
   * - 9
     - ``g_lane[1].u_lane.u_ram.u_macro/B_ADDR[1]``
     - reg to SRAM
     - 0.1032
     - 0.1032
     - 0.0000
     -  
   * - 10
     - ``u_layout.next_layout[3]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1032
     - 0.1032
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0963 ns
(``u_l1_rx.g_slot[5].slot_entry[28]$_DFF_PN0_/SCD``) and sign-off's 0.0963 ns.
