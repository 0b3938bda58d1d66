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
     - ``_21535_/CLK``, ``u_l1_tx.g_entry[2].data_q[7]$_DFF_PN0_/CLK``
   * - sign-off, func
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21476_/CLK``, ``u_layout.next_layout[99]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - fast_1p32V_m40C
     - 0.88 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21535_/CLK``, ``u_l1_tx.g_entry[2].data_q[7]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21476_/CLK``, ``u_layout.next_layout[99]$_DFF_PN0_/CLK``
   * - flow, func
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21479_/CLK``, ``u_l1_rx.g_slot[0].slot_entry[20]$_DFF_PN0_/CLK``
   * - flow, func
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21479_/CLK``, ``u_l1_rx.g_slot[0].slot_entry[20]$_DFF_PN0_/CLK``
   * - flow, shift
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21479_/CLK``, ``u_l1_rx.g_slot[0].slot_entry[20]$_DFF_PN0_/CLK``
   * - flow, shift
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21479_/CLK``, ``u_l1_rx.g_slot[0].slot_entry[20]$_DFF_PN0_/CLK``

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
     - 0.9125
     - ``u_frame_calc.plp[1]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[6]$_DFF_PN0_/D``
     - reg to reg
   * - setup 2
     - 0.9160
     - ``u_frame_calc.plp[1]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[7]$_DFF_PN0_/D``
     - reg to reg
   * - setup 3
     - 0.9507
     - ``u_frame_calc.plp[1]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[4]$_DFF_PN0_/D``
     - reg to reg
   * - setup 4
     - 0.9756
     - ``u_frame_calc.plp[1]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[2]$_DFF_PN0_/D``
     - reg to reg
   * - setup 5
     - 0.9931
     - ``u_frame_calc.plp[1]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[5]$_DFF_PN0_/D``
     - reg to reg
   * - hold 1
     - 0.2607
     - ``g_lane[7].u_lane.input_cell[10]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[10]``
     - reg to SRAM
   * - hold 2
     - 0.2687
     - ``g_lane[0].u_lane.write_pointer[5]$_DFF_PN0_/Q``
     - ``g_lane[0].u_lane.u_ram.u_macro/A_ADDR[5]``
     - reg to SRAM
   * - hold 3
     - 0.2802
     - ``g_lane[3].u_lane.write_pointer[5]$_DFF_PN0_/Q``
     - ``g_lane[3].u_lane.u_ram.u_macro/A_ADDR[5]``
     - reg to SRAM
   * - hold 4
     - 0.2826
     - ``g_lane[7].u_lane.input_cell[19]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[19]``
     - reg to SRAM
   * - hold 5
     - 0.2864
     - ``g_lane[6].u_lane.input_cell[2]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.u_macro/A_DIN[2]``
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
     - 3.3289
     - ``l1_tx_ready``
     - ``u_l1_tx.u_sequence_gate.u_cell/GATE``
     - input to clock gate
   * - setup 2
     - 3.5462
     - ``l1_rx_cell[12]``
     - ``u_l1_rx.input_cell[12]$_DFF_PN0_/D``
     - input to reg
   * - setup 3
     - 3.5631
     - ``l1_rx_cell[21]``
     - ``u_l1_rx.input_cell[21]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 3.5712
     - ``l1_tx_ready``
     - ``u_l1_tx.read_pointer[0]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 5
     - 3.5801
     - ``l1_tx_ready``
     - ``u_l1_tx.entry_valid[0]$_DFFE_PN0P_/D``
     - input to reg
   * - hold 1
     - 0.0984
     - ``_21111_/Q``
     - ``u_config.candidate[252]$_DFF_PN0_/D``
     - reg to reg
   * - hold 2
     - 0.1002
     - ``u_frame_calc.g_entry[4].seq_cells_q[6]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[7].seq_cells_q[6]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.1003
     - ``g_lane[4].u_lane.input_cell[19]$_DFF_PN0_/Q``
     - ``g_lane[4].u_lane.read_cell[14]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.1004
     - ``g_lane[3].u_lane.write_pointer[5]$_DFF_PN0_/Q``
     - ``g_lane[3].u_lane.u_ram.u_macro/A_ADDR[5]``
     - reg to SRAM
   * - hold 5
     - 0.1004
     - ``g_lane[6].u_lane.input_cell[5]$_DFF_PN0_/Q``
     - ``g_lane[4].u_lane.read_cell[18]$_DFF_PN0_/SCD``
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
     - 8.3501
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 22.5123
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[12]$_DFF_PN0_/D``
     - input to reg
   * - setup 3
     - 22.6462
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[11]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 22.9054
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 22.9590
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[7]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.2607
     - ``g_lane[7].u_lane.input_cell[10]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[10]``
     - reg to SRAM
   * - hold 2
     - 0.2687
     - ``g_lane[0].u_lane.write_pointer[5]$_DFF_PN0_/Q``
     - ``g_lane[0].u_lane.u_ram.u_macro/A_ADDR[5]``
     - reg to SRAM
   * - hold 3
     - 0.2802
     - ``g_lane[3].u_lane.write_pointer[5]$_DFF_PN0_/Q``
     - ``g_lane[3].u_lane.u_ram.u_macro/A_ADDR[5]``
     - reg to SRAM
   * - hold 4
     - 0.2827
     - ``g_lane[7].u_lane.input_cell[19]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[19]``
     - reg to SRAM
   * - hold 5
     - 0.2865
     - ``g_lane[6].u_lane.input_cell[2]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.u_macro/A_DIN[2]``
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
     - 9.3539
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 27.0668
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[12]$_DFF_PN0_/D``
     - input to reg
   * - setup 3
     - 27.0824
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[11]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 27.2070
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 27.2784
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[14]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0984
     - ``_21111_/Q``
     - ``u_config.candidate[252]$_DFF_PN0_/D``
     - reg to reg
   * - hold 2
     - 0.1003
     - ``u_frame_calc.g_entry[4].seq_cells_q[6]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[7].seq_cells_q[6]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.1003
     - ``g_lane[4].u_lane.input_cell[19]$_DFF_PN0_/Q``
     - ``g_lane[4].u_lane.read_cell[14]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.1004
     - ``g_lane[3].u_lane.write_pointer[5]$_DFF_PN0_/Q``
     - ``g_lane[3].u_lane.u_ram.u_macro/A_ADDR[5]``
     - reg to SRAM
   * - hold 5
     - 0.1005
     - ``g_lane[6].u_lane.input_cell[5]$_DFF_PN0_/Q``
     - ``g_lane[4].u_lane.read_cell[18]$_DFF_PN0_/SCD``
     - reg to reg

Flow and sign-off
-----------------

The flow's slack is from OpenROAD on its ``6_final.odb`` and ``6_final.spef``, loaded as the flow's
corner timing loads them: the SPEF copied for each corner with its capacitance unit scaled and read
for that corner, the mode's SDC from the level's constraints folder
(``/var/cache/arcosolium/rel20/main/constraints``) with the clock tree built, propagated clocks, then the corner SPEFs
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
     - ``u_frame_calc.remainder[6]$_DFF_PN0_/D``
     - reg to reg
     - 0.9125
     - 0.9125
     - 0.0000
     -  
   * - 2
     - ``u_frame_calc.remainder[7]$_DFF_PN0_/D``
     - reg to reg
     - 0.9160
     - 0.9160
     - 0.0000
     -  
   * - 3
     - ``u_frame_calc.remainder[4]$_DFF_PN0_/D``
     - reg to reg
     - 0.9507
     - 0.9507
     - 0.0000
     -  
   * - 4
     - ``u_frame_calc.remainder[2]$_DFF_PN0_/D``
     - reg to reg
     - 0.9756
     - 0.9756
     - 0.0000
     -  
   * - 5
     - ``u_frame_calc.remainder[5]$_DFF_PN0_/D``
     - reg to reg
     - 0.9931
     - 0.9931
     - 0.0000
     -  
   * - 6
     - ``g_lane[0].u_lane.read_cell[15]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2466
     - 1.2466
     - 0.0000
     -  
   * - 7
     - ``u_frame_calc.remainder[8]$_DFF_PN0_/D``
     - reg to reg
     - 1.2541
     - 1.2541
     - 0.0000
     -  
   * - 8
     - ``u_frame_calc.remainder[9]$_DFF_PN0_/D``
     - reg to reg
     - 1.2894
     - 1.2894
     - 0.0000
     -  
   * - 9
     - ``u_frame_calc.remainder[10]$_DFF_PN0_/D``
     - reg to reg
     - 1.2905
     - 1.2905
     - 0.0000
     -  
   * - 10
     - ``u_frame_calc.remainder[1]$_DFF_PN0_/D``
     - reg to reg
     - 1.3093
     - 1.3093
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 0.9125 ns
(``u_frame_calc.remainder[6]$_DFF_PN0_/D``) and sign-off's 0.9125 ns.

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
     - ``u_config.candidate[252]$_DFF_PN0_/D``
     - reg to reg
     - 0.0984
     - 0.0984
     - 0.0000
     -  
   * - 2
     - ``u_frame_calc.g_entry[7].seq_cells_q[6]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1002
     - 0.1002
     - 0.0000
     -  
   * - 3
     - ``g_lane[4].u_lane.read_cell[14]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1003
     - 0.1003
     - 0.0000
     -  
   * - 4
     - ``g_lane[3].u_lane.u_ram.u_macro/A_ADDR[5]``
     - reg to SRAM
     - 0.1004
     - 0.1004
     - 0.0000
     -  
   * - 5
     - ``g_lane[4].u_lane.read_cell[18]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1004
     - 0.1004
     - 0.0000
     -  
   * - 6
     - ``g_lane[6].u_lane.u_ram.u_macro/A_DIN[2]``
     - reg to SRAM
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 7
     - ``u_layout.active_layout[822]$_DFF_PN0_/D``
     - reg to reg
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 8
     - ``g_lane[0].u_lane.u_ram.u_macro/A_ADDR[8]``
     - reg to SRAM
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 9
     - ``u_frame_calc.g_entry[7].seq_cells_q[9]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 10
     - ``g_lane[4].u_lane.read_cell[0]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1013
     - 0.1013
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0984 ns
(``u_config.candidate[252]$_DFF_PN0_/D``) and sign-off's 0.0984 ns.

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
     - 8.3501
     - 8.3501
     - 0.0000
     -  
   * - 2
     - ``u_axi_regs.s_axi_rdata[12]$_DFF_PN0_/D``
     - input to reg
     - 22.5123
     - 22.5124
     - +0.0001
     -  
   * - 3
     - ``u_axi_regs.s_axi_rdata[11]$_DFF_PN0_/D``
     - input to reg
     - 22.6462
     - 22.6463
     - +0.0001
     -  
   * - 4
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
     - 22.9054
     - 22.9055
     - +0.0001
     -  
   * - 5
     - ``u_axi_regs.s_axi_rdata[7]$_DFF_PN0_/D``
     - input to reg
     - 22.9590
     - 22.9591
     - +0.0001
     -  
   * - 6
     - ``u_axi_regs.s_axi_rdata[14]$_DFF_PN0_/D``
     - input to reg
     - 22.9875
     - 22.9876
     - +0.0001
     -  
   * - 7
     - ``u_axi_regs.s_axi_rdata[5]$_DFF_PN0_/D``
     - input to reg
     - 23.0537
     - 23.0537
     - +0.0001
     -  
   * - 8
     - ``u_axi_regs.s_axi_rdata[20]$_DFF_PN0_/D``
     - input to reg
     - 23.0831
     - 23.0832
     - +0.0001
     -  
   * - 9
     - ``u_axi_regs.s_axi_rdata[8]$_DFF_PN0_/D``
     - input to reg
     - 23.1078
     - 23.1079
     - +0.0001
     -  
   * - 10
     - ``u_axi_regs.s_axi_rdata[15]$_DFF_PN0_/D``
     - input to reg
     - 23.1106
     - 23.1107
     - +0.0001
     -  

The largest gap is +0.0001 ns, at ``u_axi_regs.s_axi_rdata[5]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 5.2936 ns
(``g_lane[6].u_lane.write_pointer[2]$_DFF_PN0_/RESET_B``) and sign-off's 5.2936 ns.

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
     - ``u_config.candidate[252]$_DFF_PN0_/D``
     - reg to reg
     - 0.0984
     - 0.0984
     - 0.0000
     -  
   * - 2
     - ``u_frame_calc.g_entry[7].seq_cells_q[6]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1003
     - 0.1003
     - 0.0000
     -  
   * - 3
     - ``g_lane[4].u_lane.read_cell[14]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1003
     - 0.1003
     - 0.0000
     -  
   * - 4
     - ``g_lane[3].u_lane.u_ram.u_macro/A_ADDR[5]``
     - reg to SRAM
     - 0.1004
     - 0.1004
     - 0.0000
     -  
   * - 5
     - ``g_lane[4].u_lane.read_cell[18]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1005
     - 0.1005
     - 0.0000
     -  
   * - 6
     - ``u_layout.active_layout[822]$_DFF_PN0_/D``
     - reg to reg
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 7
     - ``g_lane[6].u_lane.u_ram.u_macro/A_DIN[2]``
     - reg to SRAM
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 8
     - ``g_lane[0].u_lane.u_ram.u_macro/A_ADDR[8]``
     - reg to SRAM
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 9
     - ``u_frame_calc.g_entry[7].seq_cells_q[9]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 10
     - ``g_lane[4].u_lane.read_cell[0]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1013
     - 0.1013
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0984 ns
(``u_config.candidate[252]$_DFF_PN0_/D``) and sign-off's 0.0984 ns.
