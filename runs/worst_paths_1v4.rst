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
     - ``_21395_/CLK``, ``u_layout.next_layout[13]$_DFF_PN0_/CLK``
   * - sign-off, func
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21449_/CLK``, ``u_frame_calc.g_entry[7].group_cells_q[4]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - fast_1p32V_m40C
     - 0.88 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21395_/CLK``, ``u_layout.next_layout[13]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21449_/CLK``, ``u_frame_calc.g_entry[7].group_cells_q[4]$_DFF_PN0_/CLK``
   * - flow, func
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21481_/CLK``, ``u_config.candidate[217]$_DFF_PN0_/CLK``
   * - flow, func
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21481_/CLK``, ``u_config.candidate[217]$_DFF_PN0_/CLK``
   * - flow, shift
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21481_/CLK``, ``u_config.candidate[217]$_DFF_PN0_/CLK``
   * - flow, shift
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21481_/CLK``, ``u_config.candidate[217]$_DFF_PN0_/CLK``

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
     - 0.9106
     - ``u_mapper.next_index[0]$_DFF_PN0_/Q``
     - ``u_mapper.next_size[4]$_DFF_PN0_/D``
     - reg to reg
   * - setup 2
     - 1.1079
     - ``g_lane[1].u_lane.u_ram.u_macro/B_DOUT[6]``
     - ``g_lane[1].u_lane.read_cell[6]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 3
     - 1.1118
     - ``g_lane[5].u_lane.u_ram.u_macro/B_DOUT[9]``
     - ``g_lane[5].u_lane.read_cell[9]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 4
     - 1.1424
     - ``g_lane[5].u_lane.u_ram.u_macro/B_DOUT[12]``
     - ``g_lane[5].u_lane.read_cell[12]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 5
     - 1.1680
     - ``u_mapper.next_index[0]$_DFF_PN0_/Q``
     - ``u_mapper.next_size[10]$_DFF_PN0_/D``
     - reg to reg
   * - hold 1
     - 0.2181
     - ``g_lane[7].u_lane.input_cell[23]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[23]``
     - reg to SRAM
   * - hold 2
     - 0.2301
     - ``g_lane[2].u_lane.input_cell[22]$_DFF_PN0_/Q``
     - ``g_lane[2].u_lane.u_ram.u_macro/A_DIN[22]``
     - reg to SRAM
   * - hold 3
     - 0.2458
     - ``g_lane[3].u_lane.input_cell[31]$_DFF_PN0_/Q``
     - ``g_lane[3].u_lane.u_ram.u_macro/A_DIN[31]``
     - reg to SRAM
   * - hold 4
     - 0.2561
     - ``g_lane[7].u_lane.input_cell[10]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[10]``
     - reg to SRAM
   * - hold 5
     - 0.2593
     - ``g_lane[7].u_lane.input_cell[26]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[26]``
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
     - 3.3430
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[18]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 2
     - 3.3491
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[25]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 3
     - 3.3572
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[20]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 4
     - 3.3590
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[28]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 5
     - 3.4517
     - ``l1_rx_valid``
     - ``u_l1_rx.u_input_gate.u_cell/GATE``
     - input to clock gate
   * - hold 1
     - 0.0953
     - ``g_lane[7].u_lane.input_cell[10]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[10]``
     - reg to SRAM
   * - hold 2
     - 0.0962
     - ``u_frame_calc.multiplicand[14]$_DFF_PN0_/Q``
     - ``u_config.candidate[365]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.0985
     - ``u_frame_calc.g_entry[3].seq_cells_q[8]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[874]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.0988
     - ``scan_in[7]``
     - ``u_frame_calc.g_entry[2].seq_cells_q[20]$_DFF_PN0_/SCD``
     - input to reg
   * - hold 5
     - 0.0989
     - ``u_layout.next_layout[1033]$_DFF_PN0_/Q``
     - ``u_config.candidate[392]$_DFF_PN0_/SCD``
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
     - 7.9385
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 8.4088
     - ``rst_n``
     - ``ANTENNA_81/A``
     - input to internal pin
   * - setup 3
     - 8.7665
     - ``axi_aresetn``
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 23.7700
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 23.8041
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[5]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.2181
     - ``g_lane[7].u_lane.input_cell[23]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[23]``
     - reg to SRAM
   * - hold 2
     - 0.2301
     - ``g_lane[2].u_lane.input_cell[22]$_DFF_PN0_/Q``
     - ``g_lane[2].u_lane.u_ram.u_macro/A_DIN[22]``
     - reg to SRAM
   * - hold 3
     - 0.2458
     - ``g_lane[3].u_lane.input_cell[31]$_DFF_PN0_/Q``
     - ``g_lane[3].u_lane.u_ram.u_macro/A_DIN[31]``
     - reg to SRAM
   * - hold 4
     - 0.2561
     - ``g_lane[7].u_lane.input_cell[10]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[10]``
     - reg to SRAM
   * - hold 5
     - 0.2593
     - ``g_lane[7].u_lane.input_cell[26]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[26]``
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
     - 9.1441
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 9.2904
     - ``rst_n``
     - ``ANTENNA_81/A``
     - input to internal pin
   * - setup 3
     - 9.5143
     - ``axi_aresetn``
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 27.5744
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 27.6114
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[0]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0953
     - ``g_lane[7].u_lane.input_cell[10]$_DFF_PN0_/Q``
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[10]``
     - reg to SRAM
   * - hold 2
     - 0.0962
     - ``u_frame_calc.multiplicand[14]$_DFF_PN0_/Q``
     - ``u_config.candidate[365]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.0985
     - ``u_frame_calc.g_entry[3].seq_cells_q[8]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[874]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.0988
     - ``scan_in[7]``
     - ``u_frame_calc.g_entry[2].seq_cells_q[20]$_DFF_PN0_/SCD``
     - input to reg
   * - hold 5
     - 0.0989
     - ``u_layout.next_layout[1033]$_DFF_PN0_/Q``
     - ``u_config.candidate[392]$_DFF_PN0_/SCD``
     - reg to reg

Flow and sign-off
-----------------

The flow's slack is from OpenROAD on its ``6_final.odb`` and ``6_final.spef``, loaded as the flow's
corner timing loads them: the SPEF copied for each corner with its capacitance unit scaled and read
for that corner, the mode's SDC from the level's constraints folder
(``/var/cache/arcosolium/rel14/main/constraints``) with the clock tree built, propagated clocks, then the corner SPEFs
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
     - ``u_mapper.next_size[4]$_DFF_PN0_/D``
     - reg to reg
     - 0.9106
     - 0.9106
     - 0.0000
     -  
   * - 2
     - ``g_lane[1].u_lane.read_cell[6]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.1079
     - 1.1079
     - 0.0000
     -  
   * - 3
     - ``g_lane[5].u_lane.read_cell[9]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.1118
     - 1.1118
     - 0.0000
     -  
   * - 4
     - ``g_lane[5].u_lane.read_cell[12]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.1424
     - 1.1424
     - 0.0000
     -  
   * - 5
     - ``u_mapper.next_size[10]$_DFF_PN0_/D``
     - reg to reg
     - 1.1680
     - 1.1680
     - 0.0000
     -  
   * - 6
     - ``g_lane[1].u_lane.read_cell[0]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2478
     - 1.2478
     - 0.0000
     -  
   * - 7
     - ``g_lane[1].u_lane.read_cell[8]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2628
     - 1.2628
     - 0.0000
     -  
   * - 8
     - ``u_mapper.next_size[6]$_DFF_PN0_/D``
     - reg to reg
     - 1.2717
     - 1.2717
     - 0.0000
     -  
   * - 9
     - ``g_lane[4].u_lane.read_cell[7]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2754
     - 1.2754
     - 0.0000
     -  
   * - 10
     - ``g_lane[1].u_lane.read_cell[3]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2830
     - 1.2830
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 0.9106 ns
(``u_mapper.next_size[4]$_DFF_PN0_/D``) and sign-off's 0.9106 ns.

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
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[10]``
     - reg to SRAM
     - 0.0953
     - 0.0953
     - 0.0000
     -  
   * - 2
     - ``u_config.candidate[365]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0962
     - 0.0962
     - 0.0000
     -  
   * - 3
     - ``u_layout.next_layout[874]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0985
     - 0.0985
     - 0.0000
     -  
   * - 4
     - ``u_frame_calc.g_entry[2].seq_cells_q[20]$_DFF_PN0_/SCD``
     - input to reg
     - 0.0988
     - 0.0983
     - -0.0005
     -  
   * - 5
     - ``u_config.candidate[392]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0989
     - 0.0989
     - 0.0000
     -  
   * - 6
     - ``g_lane[1].u_lane.read_cell[18]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0989
     - 0.0989
     - 0.0000
     -  
   * - 7
     - ``u_layout.next_layout[808]$_DFF_PN0_/D``
     - reg to reg
     - 0.0990
     - 0.0990
     - 0.0000
     -  
   * - 8
     - ``g_lane[0].u_lane.u_ram.u_macro/A_ADDR[6]``
     - reg to SRAM
     - 0.0999
     - 0.0999
     - 0.0000
     -  
   * - 9
     - ``g_lane[1].u_lane.u_ram.u_macro/B_ADDR[4]``
     - reg to SRAM
     - 0.1002
     - 0.1002
     - 0.0000
     -  
   * - 10
     - ``u_cell_out.read_slot[1]$_DFFE_PN0P_/SCD``
     - reg to reg
     - 0.1004
     - 0.1004
     - 0.0000
     -  

The largest gap is -0.0005 ns, at ``u_frame_calc.g_entry[2].seq_cells_q[20]$_DFF_PN0_/SCD``. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0953 ns
(``g_lane[7].u_lane.u_ram.u_macro/A_DIN[10]``) and sign-off's 0.0953 ns.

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
     - 7.9385
     - 7.9385
     - 0.0000
     -  
   * - 2
     - ``ANTENNA_81/A``
     - input to internal pin
     - 8.4088
     - 8.4088
     - 0.0000
     -  
   * - 3
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
     - 8.7665
     - 8.7665
     - 0.0000
     -  
   * - 4
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
     - 23.7700
     - 23.7700
     - -0.0001
     -  
   * - 5
     - ``u_axi_regs.s_axi_rdata[5]$_DFF_PN0_/D``
     - input to reg
     - 23.8041
     - 23.8040
     - 0.0000
     -  
   * - 6
     - ``u_axi_regs.s_axi_rdata[0]$_DFF_PN0_/D``
     - input to reg
     - 23.9260
     - 23.9260
     - -0.0001
     -  
   * - 7
     - ``u_axi_regs.s_axi_rdata[8]$_DFF_PN0_/D``
     - input to reg
     - 23.9959
     - 23.9958
     - 0.0000
     -  
   * - 8
     - ``u_axi_regs.s_axi_rdata[6]$_DFF_PN0_/D``
     - input to reg
     - 24.0074
     - 24.0074
     - -0.0001
     -  
   * - 9
     - ``u_axi_regs.s_axi_rdata[4]$_DFF_PN0_/D``
     - input to reg
     - 24.0174
     - 24.0174
     - -0.0001
     -  
   * - 10
     - ``u_axi_regs.s_axi_rdata[7]$_DFF_PN0_/D``
     - input to reg
     - 24.0500
     - 24.0500
     - 0.0000
     -  

The largest gap is -0.0001 ns, at ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 5.1477 ns
(``u_layout.next_layout[193]$_DFF_PN0_/RESET_B``) and sign-off's 5.1477 ns.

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
     - ``g_lane[7].u_lane.u_ram.u_macro/A_DIN[10]``
     - reg to SRAM
     - 0.0953
     - 0.0953
     - 0.0000
     -  
   * - 2
     - ``u_config.candidate[365]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0962
     - 0.0962
     - 0.0000
     -  
   * - 3
     - ``u_layout.next_layout[874]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0985
     - 0.0985
     - 0.0000
     -  
   * - 4
     - ``u_frame_calc.g_entry[2].seq_cells_q[20]$_DFF_PN0_/SCD``
     - input to reg
     - 0.0988
     - 0.0983
     - -0.0005
     -  
   * - 5
     - ``u_config.candidate[392]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0989
     - 0.0989
     - 0.0000
     -  
   * - 6
     - ``g_lane[1].u_lane.read_cell[18]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0989
     - 0.0989
     - 0.0000
     -  
   * - 7
     - ``u_layout.next_layout[808]$_DFF_PN0_/D``
     - reg to reg
     - 0.0990
     - 0.0990
     - 0.0000
     -  
   * - 8
     - ``g_lane[0].u_lane.u_ram.u_macro/A_ADDR[6]``
     - reg to SRAM
     - 0.0999
     - 0.0999
     - 0.0000
     -  
   * - 9
     - ``g_lane[1].u_lane.u_ram.u_macro/B_ADDR[4]``
     - reg to SRAM
     - 0.1002
     - 0.1002
     - 0.0000
     -  
   * - 10
     - ``u_cell_out.read_slot[1]$_DFFE_PN0P_/SCD``
     - reg to reg
     - 0.1004
     - 0.1004
     - 0.0000
     -  

The largest gap is -0.0005 ns, at ``u_frame_calc.g_entry[2].seq_cells_q[20]$_DFF_PN0_/SCD``. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0953 ns
(``g_lane[7].u_lane.u_ram.u_macro/A_DIN[10]``) and sign-off's 0.0953 ns.
