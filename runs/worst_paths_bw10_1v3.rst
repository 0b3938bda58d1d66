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
     - ``_21433_/CLK``, ``u_config.candidate[111]$_DFF_PN0_/CLK``
   * - sign-off, func
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21433_/CLK``, ``g_lane[2].u_lane.stored[5]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - fast_1p32V_m40C
     - 0.88 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21433_/CLK``, ``u_config.candidate[111]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21433_/CLK``, ``g_lane[2].u_lane.stored[5]$_DFF_PN0_/CLK``
   * - flow
     - slow
     - 1 PF
     - -early 0.9500, -late 1.0500
     - not set (OpenSTA default)
     - ``_21151_/CLK``, ``u_dummy_gen.prbs[13]$_DFF_PN0_/CLK``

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
     - 0.2489
     - ``u_mapper.select_i[6]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.holds_cell$_DFF_PN0_/D``
     - reg to reg
   * - setup 2
     - 0.2505
     - ``u_mapper.l1_left[0]$_DFF_PN0_/Q``
     - ``u_mapper.u_walk_gate.u_cell/GATE``
     - reg to clock gate
   * - setup 3
     - 0.4229
     - ``u_mapper.select_i[4]$_DFF_PN0_/Q``
     - ``g_lane[4].u_lane.holds_cell$_DFF_PN0_/D``
     - reg to reg
   * - setup 4
     - 0.4297
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[6]$_DFF_PN0_/D``
     - reg to reg
   * - setup 5
     - 0.4318
     - ``lane_valid[2]``
     - ``g_lane[2].u_lane.holds_cell$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0858
     - ``u_l1_builder.write_data[31]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[31]``
     - reg to SRAM
   * - hold 2
     - 0.2515
     - ``g_lane[6].u_lane.input_cell[1]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.g_bank[0].u_macro/A_DIN[1]``
     - reg to SRAM
   * - hold 3
     - 0.2575
     - ``g_lane[6].u_lane.input_cell[14]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.g_bank[0].u_macro/A_DIN[14]``
     - reg to SRAM
   * - hold 4
     - 0.2581
     - ``g_lane[6].u_lane.input_cell[3]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.g_bank[0].u_macro/A_DIN[3]``
     - reg to SRAM
   * - hold 5
     - 0.2605
     - ``g_lane[6].u_lane.input_cell[4]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.g_bank[0].u_macro/A_DIN[4]``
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
     - 2.3915
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[31]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 2
     - 2.3948
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[25]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 3
     - 2.3948
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[28]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 4
     - 2.3950
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[13]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 5
     - 2.3950
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[29]$_DFFE_PN0P_/D``
     - input to reg
   * - hold 1
     - 0.0272
     - ``u_l1_builder.write_data[31]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[31]``
     - reg to SRAM
   * - hold 2
     - 0.0487
     - ``g_lane[7].u_lane.read_pointer[7]$_DFFE_PN0P_/Q``
     - ``g_lane[7].u_lane.u_ram.g_bank[1].u_macro/B_ADDR[6]``
     - reg to SRAM
   * - hold 3
     - 0.0503
     - ``lane_cell[58]``
     - ``g_lane[1].u_lane.input_cell[26]$_DFF_PN0_/D``
     - input to reg
   * - hold 4
     - 0.0508
     - ``g_lane[7].u_lane.read_pointer[7]$_DFFE_PN0P_/Q``
     - ``g_lane[7].u_lane.u_ram.g_bank[0].u_macro/B_ADDR[6]``
     - reg to SRAM
   * - hold 5
     - 0.0558
     - ``lane_cell[26]``
     - ``g_lane[0].u_lane.input_cell[26]$_DFF_PN0_/D``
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
     - 4.9790
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 6.7857
     - ``axi_aresetn``
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
   * - setup 3
     - 23.8025
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[5]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 23.8105
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 23.8541
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[4]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0859
     - ``u_l1_builder.write_data[31]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[31]``
     - reg to SRAM
   * - hold 2
     - 0.2515
     - ``g_lane[6].u_lane.input_cell[1]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.g_bank[0].u_macro/A_DIN[1]``
     - reg to SRAM
   * - hold 3
     - 0.2575
     - ``g_lane[6].u_lane.input_cell[14]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.g_bank[0].u_macro/A_DIN[14]``
     - reg to SRAM
   * - hold 4
     - 0.2581
     - ``g_lane[6].u_lane.input_cell[3]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.g_bank[0].u_macro/A_DIN[3]``
     - reg to SRAM
   * - hold 5
     - 0.2605
     - ``g_lane[6].u_lane.input_cell[4]$_DFF_PN0_/Q``
     - ``g_lane[6].u_lane.u_ram.g_bank[0].u_macro/A_DIN[4]``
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
     - 6.8159
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 7.5281
     - ``axi_aresetn``
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
   * - setup 3
     - 27.6196
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[9]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 27.6290
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[5]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 27.6307
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[4]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0273
     - ``u_l1_builder.write_data[31]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[31]``
     - reg to SRAM
   * - hold 2
     - 0.0487
     - ``g_lane[7].u_lane.read_pointer[7]$_DFFE_PN0P_/Q``
     - ``g_lane[7].u_lane.u_ram.g_bank[1].u_macro/B_ADDR[6]``
     - reg to SRAM
   * - hold 3
     - 0.0503
     - ``lane_cell[58]``
     - ``g_lane[1].u_lane.input_cell[26]$_DFF_PN0_/D``
     - input to reg
   * - hold 4
     - 0.0508
     - ``g_lane[7].u_lane.read_pointer[7]$_DFFE_PN0P_/Q``
     - ``g_lane[7].u_lane.u_ram.g_bank[0].u_macro/B_ADDR[6]``
     - reg to SRAM
   * - hold 5
     - 0.0558
     - ``lane_cell[26]``
     - ``g_lane[0].u_lane.input_cell[26]$_DFF_PN0_/D``
     - input to reg

Flow and sign-off, func, slow
-----------------------------

The flow's slack is from OpenROAD on ``6_final.odb`` with the flow's ``6_final.spef`` and
``6_1_fill.sdc`` and the libraries of the level's flow at its corners (slow and fast),
as the flow's final report times it, and is read at the slow corner. The gap is the flow's slack
less sign-off's. The last two columns time the flow's session again on sign-off's slow SPEF.

.. list-table::
   :header-rows: 1
   :widths: 3 40 12 8 8 8 10 8

   * -  
     - End point
     - Class
     - Sign-off
     - Flow
     - Gap
     - Flow on sign-off's SPEF
     - Left over
   * - 1
     - ``g_lane[6].u_lane.holds_cell$_DFF_PN0_/D``
     - reg to reg
     - 0.2489
     - 0.6594
     - +0.4105
     - 0.2489
     - 0.0000
   * - 2
     - ``u_mapper.u_walk_gate.u_cell/GATE``
     - reg to clock gate
     - 0.2505
     - 0.6038
     - +0.3533
     - 0.2505
     - 0.0000
   * - 3
     - ``g_lane[4].u_lane.holds_cell$_DFF_PN0_/D``
     - reg to reg
     - 0.4229
     - 0.7813
     - +0.3584
     - 0.4229
     - 0.0000
   * - 4
     - ``u_frame_calc.remainder[6]$_DFF_PN0_/D``
     - reg to reg
     - 0.4297
     - 0.6676
     - +0.2379
     - 0.4297
     - 0.0000
   * - 5
     - ``g_lane[2].u_lane.holds_cell$_DFF_PN0_/D``
     - input to reg
     - 0.4318
     - 0.7793
     - +0.3475
     - 0.4631
     - +0.0313
   * - 6
     - ``g_lane[2].u_lane.holds_two$_DFF_PN0_/D``
     - reg to reg
     - 0.4370
     - 0.8036
     - +0.3666
     - 0.4370
     - 0.0000
   * - 7
     - ``g_lane[6].u_lane.holds_two$_DFF_PN0_/D``
     - reg to reg
     - 0.4376
     - 0.8373
     - +0.3997
     - 0.4376
     - 0.0000
   * - 8
     - ``u_layout.next_frame_idx[1]$_DFF_PN0_/D``
     - reg to reg
     - 0.4725
     - 0.7468
     - +0.2744
     - 0.4724
     - -0.0001
   * - 9
     - ``u_frame_calc.remainder[4]$_DFF_PN0_/D``
     - reg to reg
     - 0.4880
     - 0.7207
     - +0.2327
     - 0.4880
     - 0.0000
   * - 10
     - ``u_frame_calc.remainder[7]$_DFF_PN0_/D``
     - reg to reg
     - 0.4883
     - 0.7196
     - +0.2313
     - 0.4883
     - 0.0000

Over these 10 endpoints the gap is +0.3212 ns on average,
from +0.2313 ns (``u_frame_calc.remainder[7]$_DFF_PN0_/D``) to +0.4105 ns
(``g_lane[6].u_lane.holds_cell$_DFF_PN0_/D``). At sign-off's worst endpoint it is +0.4105 ns. The flow's
worst setup slack at slow is 0.6038 ns (``u_mapper.u_walk_gate.u_cell/GATE``), sign-off's
0.2489 ns. On sign-off's SPEF the flow's session is within
-0.0001 to +0.0313 ns of sign-off.

The worst path on both extractions
----------------------------------

The flow's worst path to ``g_lane[6].u_lane.holds_cell$_DFF_PN0_/D``, timed on each SPEF. Loads are wire and pin
capacitance in fF, arrivals in ns at the driver's output.

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 12 7 8 8 7

   * - Driver
     - Cell
     - Load, flow
     - Load, sign-off
     - Wire ratio
     - Arrival, flow
     - Arrival, sign-off SPEF
     - Change
   * - ``u_mapper.select_i[6]$_DFF_PN0_/Q``
     - sg13g2_sdfrbpq_1
     - 92.34 + 7.64
     - 103.42 + 7.64
     - 1.120
     - 3.0761
     - 3.1895
     - +0.1135
   * - ``_12504_/Y``
     - sg13g2_inv_1
     - 53.59 + 8.23
     - 60.03 + 8.23
     - 1.120
     - 3.6867
     - 3.8653
     - +0.1786
   * - ``_12505_/Y``
     - sg13g2_nor2_2
     - 41.94 + 9.73
     - 46.98 + 9.73
     - 1.120
     - 4.0377
     - 4.2456
     - +0.2079
   * - ``_12509_/Y``
     - sg13g2_inv_1
     - 38.43 + 23.13
     - 43.04 + 23.13
     - 1.120
     - 4.5156
     - 4.7641
     - +0.2485
   * - ``_12518_/Y``
     - sg13g2_nor2_1
     - 0.68 + 2.78
     - 0.76 + 2.78
     - 1.120
     - 4.6575
     - 4.9105
     - +0.2530
   * - ``_12519_/Y``
     - sg13g2_a21oi_1
     - 6.99 + 7.75
     - 7.82 + 7.75
     - 1.120
     - 4.8947
     - 5.1578
     - +0.2631
   * - ``_12520_/Y``
     - sg13g2_nor2_1
     - 0.84 + 2.83
     - 0.95 + 2.83
     - 1.120
     - 5.0040
     - 5.2703
     - +0.2663
   * - ``_12521_/Y``
     - sg13g2_nor2_1
     - 4.23 + 8.56
     - 4.74 + 8.56
     - 1.120
     - 5.1956
     - 5.4678
     - +0.2722
   * - ``_12525_/X``
     - sg13g2_a21o_1
     - 3.74 + 8.99
     - 4.19 + 8.99
     - 1.120
     - 5.4714
     - 5.7484
     - +0.2770
   * - ``_12527_/Y``
     - sg13g2_nor2_1
     - 0.35 + 2.78
     - 0.39 + 2.78
     - 1.120
     - 5.5457
     - 5.8237
     - +0.2780
   * - ``_12528_/Y``
     - sg13g2_a21oi_1
     - 35.59 + 11.67
     - 39.86 + 11.67
     - 1.120
     - 6.0721
     - 6.3909
     - +0.3188
   * - ``_17288_/Y``
     - sg13g2_a21oi_1
     - 1.09 + 4.98
     - 1.22 + 4.98
     - 1.120
     - 6.3615
     - 6.6915
     - +0.3300
   * - ``_17291_/Y``
     - sg13g2_nor2b_1
     - 8.86 + 6.40
     - 9.92 + 6.40
     - 1.120
     - 6.5874
     - 6.9244
     - +0.3370
   * - ``_17298_/Y``
     - sg13g2_o21ai_1
     - 1.11 + 5.71
     - 1.24 + 5.71
     - 1.120
     - 6.6938
     - 7.0337
     - +0.3399
   * - ``_17300_/Y``
     - sg13g2_nand2_1
     - 7.07 + 8.91
     - 7.92 + 8.91
     - 1.120
     - 6.9174
     - 7.2661
     - +0.3487
   * - ``_17301_/Y``
     - sg13g2_a22oi_1
     - 3.54 + 4.93
     - 3.96 + 4.93
     - 1.120
     - 7.1347
     - 7.4907
     - +0.3560
   * - ``_17302_/X``
     - sg13g2_xor2_1
     - 7.48 + 8.38
     - 8.38 + 8.38
     - 1.120
     - 7.4015
     - 7.7705
     - +0.3691
   * - ``_17313_/Y``
     - sg13g2_nor3_1
     - 15.63 + 5.65
     - 17.50 + 5.65
     - 1.120
     - 7.8846
     - 8.2863
     - +0.4017
   * - ``_17318_/Y``
     - sg13g2_nand3_1
     - 41.18 + 2.63
     - 46.12 + 2.63
     - 1.120
     - 8.6082
     - 9.0743
     - +0.4661
   * - ``g_lane[6].u_lane.holds_cell$_DFF_PN0_/D``
     - sg13g2_sdfrbpq_1
     -  
     -  
     -  
     - 8.6141
     - 9.0809
     - +0.4668
   * - required
     -  
     -  
     -  
     -  
     - 9.2735
     - 9.3297
     - +0.0563
   * - slack
     -  
     -  
     -  
     -  
     - 0.6594
     - 0.2489
     - -0.4105

Wire capacitance on sign-off's SPEF is 1.120 to 1.120 times the flow's on
the 19 nets of this path. Apart from the date and the capacitance unit, the two SPEF
files differ in 0 lines.
