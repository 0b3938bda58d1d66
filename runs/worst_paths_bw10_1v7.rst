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
     - ``_21734_/CLK``, ``u_layout.next_layout[731]$_DFF_PN0_/CLK``
   * - sign-off, func
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21859_/CLK``, ``u_frame_calc.g_entry[7].group_cells_q[5]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - fast_1p32V_m40C
     - 0.88 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21734_/CLK``, ``u_layout.next_layout[731]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21859_/CLK``, ``u_frame_calc.g_entry[7].group_cells_q[5]$_DFF_PN0_/CLK``
   * - flow, func
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21905_/CLK``, ``u_l1_rx.early_cell[3]$_DFF_PN0_/CLK``
   * - flow, func
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21905_/CLK``, ``u_l1_rx.early_cell[3]$_DFF_PN0_/CLK``
   * - flow, shift
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21905_/CLK``, ``u_l1_rx.early_cell[3]$_DFF_PN0_/CLK``
   * - flow, shift
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21905_/CLK``, ``u_l1_rx.early_cell[3]$_DFF_PN0_/CLK``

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
     - 0.1010
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[10]$_DFF_PN0_/D``
     - reg to reg
   * - setup 2
     - 0.1256
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[5]$_DFF_PN0_/D``
     - reg to reg
   * - setup 3
     - 0.1573
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[0]$_DFF_PN0_/D``
     - reg to reg
   * - setup 4
     - 0.1710
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[4]$_DFF_PN0_/D``
     - reg to reg
   * - setup 5
     - 0.1871
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.quotient[0]$_DFF_PN0_/D``
     - reg to reg
   * - hold 1
     - 0.2610
     - ``g_lane[5].u_lane.input_cell[6]$_DFF_PN0_/Q``
     - ``g_lane[5].u_lane.u_ram.g_bank[0].u_macro/A_DIN[6]``
     - reg to SRAM
   * - hold 2
     - 0.2681
     - ``g_lane[5].u_lane.input_cell[6]$_DFF_PN0_/Q``
     - ``g_lane[5].u_lane.u_ram.g_bank[1].u_macro/A_DIN[6]``
     - reg to SRAM
   * - hold 3
     - 0.2803
     - ``g_lane[7].u_lane.input_cell[14]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.g_bank[0].u_macro/A_DIN[14]``
     - reg to SRAM
   * - hold 4
     - 0.2835
     - ``g_lane[7].u_lane.input_cell[3]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.g_bank[0].u_macro/A_DIN[3]``
     - reg to SRAM
   * - hold 5
     - 0.2957
     - ``g_lane[5].u_lane.input_cell[5]$_DFF_PN0_/Q``
     - ``g_lane[5].u_lane.u_ram.g_bank[0].u_macro/A_DIN[5]``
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
     - 2.4183
     - ``l1_tx_ready``
     - ``u_l1_tx.u_sequence_gate.u_cell/GATE``
     - input to clock gate
   * - setup 2
     - 2.6279
     - ``l1_rx_cell[10]``
     - ``u_l1_rx.input_cell[10]$_DFF_PN0_/D``
     - input to reg
   * - setup 3
     - 2.6328
     - ``l1_rx_cell[2]``
     - ``u_l1_rx.input_cell[2]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 2.6423
     - ``l1_tx_ready``
     - ``u_l1_tx.read_pointer[0]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 5
     - 2.6476
     - ``l1_tx_ready``
     - ``u_l1_tx.u_data_gate.u_cell/GATE``
     - input to clock gate
   * - hold 1
     - 0.0980
     - ``u_frame_calc.g_entry[3].seq_cells_q[9]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[809]$_DFF_PN0_/D``
     - reg to reg
   * - hold 2
     - 0.0983
     - ``u_frame_calc.g_entry[3].seq_cells_q[1]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[801]$_DFF_PN0_/D``
     - reg to reg
   * - hold 3
     - 0.0987
     - ``u_frame_calc.g_entry[1].seq_cells_q[13]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[769]$_DFF_PN0_/D``
     - reg to reg
   * - hold 4
     - 0.0994
     - ``u_frame_calc.g_entry[3].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[596]$_DFF_PN0_/D``
     - reg to reg
   * - hold 5
     - 0.0995
     - ``l1_rx_cell[21]``
     - ``u_l1_rx.input_cell[21]$_DFF_PN0_/D``
     - input to reg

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
     - 5.3617
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 5.4325
     - ``rst_n``
     - ``ANTENNA_109/A``
     - input to internal pin
   * - setup 3
     - 5.4340
     - ``rst_n``
     - ``ANTENNA_108/A``
     - input to internal pin
   * - setup 4
     - 6.4640
     - ``rst_n``
     - ``u_config.commit_acknowledge$_SDFFE_PN0P_/D``
     - input to reg
   * - setup 5
     - 23.7268
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[11]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.2610
     - ``g_lane[5].u_lane.input_cell[6]$_DFF_PN0_/Q``
     - ``g_lane[5].u_lane.u_ram.g_bank[0].u_macro/A_DIN[6]``
     - reg to SRAM
   * - hold 2
     - 0.2681
     - ``g_lane[5].u_lane.input_cell[6]$_DFF_PN0_/Q``
     - ``g_lane[5].u_lane.u_ram.g_bank[1].u_macro/A_DIN[6]``
     - reg to SRAM
   * - hold 3
     - 0.2803
     - ``g_lane[7].u_lane.input_cell[14]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.g_bank[0].u_macro/A_DIN[14]``
     - reg to SRAM
   * - hold 4
     - 0.2835
     - ``g_lane[7].u_lane.input_cell[3]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.g_bank[0].u_macro/A_DIN[3]``
     - reg to SRAM
   * - hold 5
     - 0.2957
     - ``g_lane[5].u_lane.input_cell[5]$_DFF_PN0_/Q``
     - ``g_lane[5].u_lane.u_ram.g_bank[0].u_macro/A_DIN[5]``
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
     - 6.9817
     - ``rst_n``
     - ``ANTENNA_109/A``
     - input to internal pin
   * - setup 2
     - 6.9829
     - ``rst_n``
     - ``ANTENNA_108/A``
     - input to internal pin
   * - setup 3
     - 7.0339
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 4
     - 7.4177
     - ``rst_n``
     - ``u_config.commit_acknowledge$_SDFFE_PN0P_/D``
     - input to reg
   * - setup 5
     - 27.3891
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[11]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0980
     - ``u_frame_calc.g_entry[3].seq_cells_q[9]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[809]$_DFF_PN0_/D``
     - reg to reg
   * - hold 2
     - 0.0984
     - ``u_frame_calc.g_entry[3].seq_cells_q[1]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[801]$_DFF_PN0_/D``
     - reg to reg
   * - hold 3
     - 0.0987
     - ``u_frame_calc.g_entry[1].seq_cells_q[13]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[769]$_DFF_PN0_/D``
     - reg to reg
   * - hold 4
     - 0.0994
     - ``u_frame_calc.g_entry[3].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[596]$_DFF_PN0_/D``
     - reg to reg
   * - hold 5
     - 0.0995
     - ``l1_rx_cell[21]``
     - ``u_l1_rx.input_cell[21]$_DFF_PN0_/D``
     - input to reg

Flow and sign-off
-----------------

The flow's slack is from OpenROAD on its ``6_final.odb`` and ``6_final.spef``, loaded as the flow's
corner timing loads them: the SPEF copied for each corner with its capacitance unit scaled and read
for that corner, the mode's SDC from the level's constraints folder
(``/var/cache/arcosolium/rel23/main/constraints/bw10``) with the clock tree built, propagated clocks, then the corner SPEFs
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
     - ``u_frame_calc.remainder[10]$_DFF_PN0_/D``
     - reg to reg
     - 0.1010
     - 0.1010
     - 0.0000
     -  
   * - 2
     - ``u_frame_calc.remainder[5]$_DFF_PN0_/D``
     - reg to reg
     - 0.1256
     - 0.1256
     - 0.0000
     -  
   * - 3
     - ``u_frame_calc.remainder[0]$_DFF_PN0_/D``
     - reg to reg
     - 0.1573
     - 0.1573
     - 0.0000
     -  
   * - 4
     - ``u_frame_calc.remainder[4]$_DFF_PN0_/D``
     - reg to reg
     - 0.1710
     - 0.1710
     - 0.0000
     -  
   * - 5
     - ``u_frame_calc.quotient[0]$_DFF_PN0_/D``
     - reg to reg
     - 0.1871
     - 0.1871
     - 0.0000
     -  
   * - 6
     - ``u_frame_calc.remainder[3]$_DFF_PN0_/D``
     - reg to reg
     - 0.1989
     - 0.1989
     - 0.0000
     -  
   * - 7
     - ``u_frame_calc.remainder[7]$_DFF_PN0_/D``
     - reg to reg
     - 0.2212
     - 0.2212
     - 0.0000
     -  
   * - 8
     - ``u_frame_calc.remainder[8]$_DFF_PN0_/D``
     - reg to reg
     - 0.2340
     - 0.2340
     - 0.0000
     -  
   * - 9
     - ``g_lane[0].u_lane.holds_cell$_DFF_PN0_/D``
     - reg to reg
     - 0.2417
     - 0.2417
     - 0.0000
     -  
   * - 10
     - ``g_lane[6].u_lane.lane_ready$_DFF_PN0_/D``
     - input to reg
     - 0.2455
     - 0.2443
     - -0.0011
     -  

The largest gap is -0.0011 ns, at ``g_lane[6].u_lane.lane_ready$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 0.1010 ns
(``u_frame_calc.remainder[10]$_DFF_PN0_/D``) and sign-off's 0.1010 ns.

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
     - ``u_layout.next_layout[809]$_DFF_PN0_/D``
     - reg to reg
     - 0.0980
     - 0.0980
     - 0.0000
     -  
   * - 2
     - ``u_layout.next_layout[801]$_DFF_PN0_/D``
     - reg to reg
     - 0.0983
     - 0.0983
     - 0.0000
     -  
   * - 3
     - ``u_layout.next_layout[769]$_DFF_PN0_/D``
     - reg to reg
     - 0.0987
     - 0.0987
     - 0.0000
     -  
   * - 4
     - ``u_layout.next_layout[596]$_DFF_PN0_/D``
     - reg to reg
     - 0.0994
     - 0.0994
     - 0.0000
     -  
   * - 5
     - ``u_l1_rx.input_cell[21]$_DFF_PN0_/D``
     - input to reg
     - 0.0995
     - 0.0985
     - -0.0010
     -  
   * - 6
     - ``u_layout.next_layout[799]$_DFF_PN0_/D``
     - reg to reg
     - 0.1004
     - 0.1004
     - 0.0000
     -  
   * - 7
     - ``g_lane[1].u_lane.input_cell[23]$_DFF_PN0_/D``
     - input to reg
     - 0.1005
     - 0.0995
     - -0.0010
     -  
   * - 8
     - ``u_layout.active_layout[709]$_DFF_PN0_/D``
     - reg to reg
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 9
     - ``u_layout.next_layout[532]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1007
     - 0.1007
     - 0.0000
     -  
   * - 10
     - ``u_l1_tx.page_started$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1009
     - 0.1009
     - 0.0000
     -  

The largest gap is -0.0010 ns, at ``g_lane[1].u_lane.input_cell[23]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0980 ns
(``u_layout.next_layout[809]$_DFF_PN0_/D``) and sign-off's 0.0980 ns.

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
     - 5.3617
     - 5.3617
     - 0.0000
     -  
   * - 2
     - ``ANTENNA_109/A``
     - input to internal pin
     - 5.4325
     - 5.4325
     - 0.0000
     -  
   * - 3
     - ``ANTENNA_108/A``
     - input to internal pin
     - 5.4340
     - 5.4340
     - 0.0000
     -  
   * - 4
     - ``u_config.commit_acknowledge$_SDFFE_PN0P_/D``
     - input to reg
     - 6.4640
     - 6.4640
     - 0.0000
     -  
   * - 5
     - ``u_axi_regs.s_axi_rdata[11]$_DFF_PN0_/D``
     - input to reg
     - 23.7268
     - 23.7276
     - +0.0009
     -  
   * - 6
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
     - 23.7295
     - 23.7304
     - +0.0009
     -  
   * - 7
     - ``u_axi_regs.s_axi_rdata[14]$_DFF_PN0_/D``
     - input to reg
     - 23.7440
     - 23.7448
     - +0.0009
     -  
   * - 8
     - ``u_axi_regs.s_axi_rdata[13]$_DFF_PN0_/D``
     - input to reg
     - 23.7844
     - 23.7853
     - +0.0009
     -  
   * - 9
     - ``u_axi_regs.s_axi_rdata[4]$_DFF_PN0_/D``
     - input to reg
     - 23.7874
     - 23.7883
     - +0.0009
     -  
   * - 10
     - ``u_axi_regs.s_axi_rdata[3]$_DFF_PN0_/D``
     - input to reg
     - 23.9369
     - 23.9378
     - +0.0009
     -  

The largest gap is +0.0009 ns, at ``u_axi_regs.s_axi_rdata[11]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 3.3309 ns
(``g_lane[1].u_lane.read_pointer[8]$_DFF_PN0_/RESET_B``) and sign-off's 3.3309 ns.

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
     - ``u_layout.next_layout[809]$_DFF_PN0_/D``
     - reg to reg
     - 0.0980
     - 0.0980
     - 0.0000
     -  
   * - 2
     - ``u_layout.next_layout[801]$_DFF_PN0_/D``
     - reg to reg
     - 0.0984
     - 0.0984
     - 0.0000
     -  
   * - 3
     - ``u_layout.next_layout[769]$_DFF_PN0_/D``
     - reg to reg
     - 0.0987
     - 0.0987
     - 0.0000
     -  
   * - 4
     - ``u_layout.next_layout[596]$_DFF_PN0_/D``
     - reg to reg
     - 0.0994
     - 0.0994
     - 0.0000
     -  
   * - 5
     - ``u_l1_rx.input_cell[21]$_DFF_PN0_/D``
     - input to reg
     - 0.0995
     - 0.0985
     - -0.0010
     -  
   * - 6
     - ``u_layout.next_layout[799]$_DFF_PN0_/D``
     - reg to reg
     - 0.1004
     - 0.1004
     - 0.0000
     -  
   * - 7
     - ``g_lane[1].u_lane.input_cell[23]$_DFF_PN0_/D``
     - input to reg
     - 0.1005
     - 0.0995
     - -0.0010
     -  
   * - 8
     - ``u_layout.active_layout[709]$_DFF_PN0_/D``
     - reg to reg
     - 0.1006
     - 0.1006
     - 0.0000
     -  
   * - 9
     - ``u_layout.next_layout[532]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1007
     - 0.1007
     - 0.0000
     -  
   * - 10
     - ``u_l1_tx.page_started$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1009
     - 0.1009
     - 0.0000
     -  

The largest gap is -0.0010 ns, at ``g_lane[1].u_lane.input_cell[23]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0980 ns
(``u_layout.next_layout[809]$_DFF_PN0_/D``) and sign-off's 0.0980 ns.
