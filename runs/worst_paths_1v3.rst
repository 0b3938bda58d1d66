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
     - ``_21488_/CLK``, ``u_layout.next_layout[538]$_DFF_PN0_/CLK``
   * - sign-off, func
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21201_/CLK``, ``u_layout.next_layout[494]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - fast_1p32V_m40C
     - 0.88 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21488_/CLK``, ``u_layout.next_layout[538]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21201_/CLK``, ``u_layout.next_layout[494]$_DFF_PN0_/CLK``
   * - flow
     - slow
     - 1 PF
     - -early 0.9500, -late 1.0500
     - not set (OpenSTA default)
     - ``_21088_/CLK``, ``u_mapper.cells_left[0]$_DFF_PN0_/CLK``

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
     - 1.0948
     - ``g_lane[1].u_lane.u_ram.u_macro/B_DOUT[0]``
     - ``g_lane[1].u_lane.read_cell[0]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 2
     - 1.1047
     - ``g_lane[1].u_lane.u_ram.u_macro/B_DOUT[6]``
     - ``g_lane[1].u_lane.read_cell[6]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 3
     - 1.1571
     - ``g_lane[4].u_lane.u_ram.u_macro/B_DOUT[1]``
     - ``g_lane[4].u_lane.read_cell[1]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 4
     - 1.2453
     - ``g_lane[0].u_lane.u_ram.u_macro/B_DOUT[14]``
     - ``g_lane[0].u_lane.read_cell[14]$_DFF_PN0_/D``
     - SRAM to reg
   * - setup 5
     - 1.2655
     - ``g_lane[1].u_lane.u_ram.u_macro/B_DOUT[3]``
     - ``g_lane[1].u_lane.read_cell[3]$_DFF_PN0_/D``
     - SRAM to reg
   * - hold 1
     - 0.2453
     - ``g_lane[5].u_lane.write_pointer[8]$_DFFE_PN0P_/Q``
     - ``g_lane[5].u_lane.u_ram.u_macro/A_ADDR[8]``
     - reg to SRAM
   * - hold 2
     - 0.2536
     - ``g_lane[1].u_lane.input_cell[11]$_DFF_PN0_/Q``
     - ``g_lane[1].u_lane.u_ram.u_macro/A_DIN[11]``
     - reg to SRAM
   * - hold 3
     - 0.2540
     - ``g_lane[2].u_lane.write_pointer[6]$_DFFE_PN0P_/Q``
     - ``g_lane[2].u_lane.u_ram.u_macro/A_ADDR[6]``
     - reg to SRAM
   * - hold 4
     - 0.2558
     - ``g_lane[2].u_lane.write_pointer[8]$_DFFE_PN0P_/Q``
     - ``g_lane[2].u_lane.u_ram.u_macro/A_ADDR[8]``
     - reg to SRAM
   * - hold 5
     - 0.2559
     - ``g_lane[2].u_lane.read_pointer[5]$_DFFE_PN0P_/Q``
     - ``g_lane[2].u_lane.u_ram.u_macro/B_ADDR[5]``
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
     - 3.3437
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[3]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 2
     - 3.3439
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_last$_DFFE_PN0P_/D``
     - input to reg
   * - setup 3
     - 3.3488
     - ``l1_tx_ready``
     - ``u_l1_tx.l1_tx_data[5]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 4
     - 3.3974
     - ``l1_tx_ready``
     - ``u_l1_tx.entry_valid[2]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 5
     - 3.3997
     - ``l1_rx_valid``
     - ``u_l1_rx.u_input_gate.u_cell/GATE``
     - input to clock gate
   * - hold 1
     - 0.0371
     - ``u_l1_builder.write_data[30]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[30]``
     - reg to SRAM
   * - hold 2
     - 0.0397
     - ``u_l1_builder.write_data[29]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[29]``
     - reg to SRAM
   * - hold 3
     - 0.0473
     - ``u_l1_builder.write_data[17]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[17]``
     - reg to SRAM
   * - hold 4
     - 0.0487
     - ``u_l1_builder.write_data[19]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[19]``
     - reg to SRAM
   * - hold 5
     - 0.0533
     - ``u_l1_builder.write_data[23]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[23]``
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
     - 7.6675
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 8.0610
     - ``rst_n``
     - ``ANTENNA_111/A``
     - input to internal pin
   * - setup 3
     - 8.0620
     - ``rst_n``
     - ``ANTENNA_110/A``
     - input to internal pin
   * - setup 4
     - 8.0681
     - ``rst_n``
     - ``ANTENNA_109/A``
     - input to internal pin
   * - setup 5
     - 8.0700
     - ``rst_n``
     - ``ANTENNA_107/A``
     - input to internal pin
   * - hold 1
     - 0.2454
     - ``g_lane[5].u_lane.write_pointer[8]$_DFFE_PN0P_/Q``
     - ``g_lane[5].u_lane.u_ram.u_macro/A_ADDR[8]``
     - reg to SRAM
   * - hold 2
     - 0.2536
     - ``g_lane[1].u_lane.input_cell[11]$_DFF_PN0_/Q``
     - ``g_lane[1].u_lane.u_ram.u_macro/A_DIN[11]``
     - reg to SRAM
   * - hold 3
     - 0.2540
     - ``g_lane[2].u_lane.write_pointer[6]$_DFFE_PN0P_/Q``
     - ``g_lane[2].u_lane.u_ram.u_macro/A_ADDR[6]``
     - reg to SRAM
   * - hold 4
     - 0.2558
     - ``g_lane[2].u_lane.write_pointer[8]$_DFFE_PN0P_/Q``
     - ``g_lane[2].u_lane.u_ram.u_macro/A_ADDR[8]``
     - reg to SRAM
   * - hold 5
     - 0.2559
     - ``g_lane[2].u_lane.read_pointer[5]$_DFFE_PN0P_/Q``
     - ``g_lane[2].u_lane.u_ram.u_macro/B_ADDR[5]``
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
     - 9.0842
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 9.2009
     - ``rst_n``
     - ``ANTENNA_111/A``
     - input to internal pin
   * - setup 3
     - 9.2017
     - ``rst_n``
     - ``ANTENNA_110/A``
     - input to internal pin
   * - setup 4
     - 9.2064
     - ``rst_n``
     - ``ANTENNA_109/A``
     - input to internal pin
   * - setup 5
     - 9.2078
     - ``rst_n``
     - ``ANTENNA_107/A``
     - input to internal pin
   * - hold 1
     - 0.0371
     - ``u_l1_builder.write_data[30]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[30]``
     - reg to SRAM
   * - hold 2
     - 0.0397
     - ``u_l1_builder.write_data[29]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[29]``
     - reg to SRAM
   * - hold 3
     - 0.0473
     - ``u_l1_builder.write_data[17]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[17]``
     - reg to SRAM
   * - hold 4
     - 0.0487
     - ``u_l1_builder.write_data[19]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[19]``
     - reg to SRAM
   * - hold 5
     - 0.0533
     - ``u_l1_builder.write_data[23]$_DFFE_PN0P_/Q``
     - ``u_l1_ram.u_macro/A_DIN[23]``
     - reg to SRAM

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
     - ``g_lane[1].u_lane.read_cell[0]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.0948
     - 1.1164
     - +0.0216
     - 1.0948
     - 0.0000
   * - 2
     - ``g_lane[1].u_lane.read_cell[6]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.1047
     - 1.1254
     - +0.0207
     - 1.1047
     - 0.0000
   * - 3
     - ``g_lane[4].u_lane.read_cell[1]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.1571
     - 1.1744
     - +0.0173
     - 1.1571
     - 0.0000
   * - 4
     - ``g_lane[0].u_lane.read_cell[14]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2453
     - 1.2636
     - +0.0183
     - 1.2453
     - 0.0000
   * - 5
     - ``g_lane[1].u_lane.read_cell[3]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2655
     - 1.2828
     - +0.0173
     - 1.2655
     - 0.0000
   * - 6
     - ``g_lane[4].u_lane.read_cell[7]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2695
     - 1.2851
     - +0.0156
     - 1.2695
     - 0.0000
   * - 7
     - ``g_lane[5].u_lane.read_cell[14]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.2725
     - 1.2874
     - +0.0148
     - 1.2725
     - 0.0000
   * - 8
     - ``g_lane[1].u_lane.read_cell[8]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.3011
     - 1.3133
     - +0.0122
     - 1.3011
     - 0.0000
   * - 9
     - ``g_lane[1].u_lane.read_cell[10]$_DFF_PN0_/D``
     - SRAM to reg
     - 1.3025
     - 1.3137
     - +0.0111
     - 1.3025
     - 0.0000
   * - 10
     - ``u_layout.next_frame_idx[0]$_DFF_PN0_/D``
     - reg to reg
     - 1.3190
     - 1.7347
     - +0.4157
     - 1.3190
     - 0.0000

Over these 10 endpoints the gap is +0.0565 ns on average,
from +0.0111 ns (``g_lane[1].u_lane.read_cell[10]$_DFF_PN0_/D``) to +0.4157 ns
(``u_layout.next_frame_idx[0]$_DFF_PN0_/D``). At sign-off's worst endpoint it is +0.0216 ns. The flow's
worst setup slack at slow is 1.1164 ns (``g_lane[1].u_lane.read_cell[0]$_DFF_PN0_/D``), sign-off's
1.0948 ns. On sign-off's SPEF the flow's session is within
0.0000 to 0.0000 ns of sign-off.

The worst path on both extractions
----------------------------------

The flow's worst path to ``g_lane[1].u_lane.read_cell[0]$_DFF_PN0_/D``, timed on each SPEF. Loads are wire and pin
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
   * - ``g_lane[1].u_lane.u_ram.u_macro/B_DOUT[0]``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 7.93 + 2.50
     - 8.89 + 2.50
     - 1.120
     - 9.7650
     - 9.8253
     - +0.0602
   * - ``wire10434/X``
     - sg13g2_buf_2
     - 30.60 + 2.50
     - 34.27 + 2.50
     - 1.120
     - 9.9563
     - 10.0257
     - +0.0694
   * - ``wire10433/X``
     - sg13g2_buf_2
     - 31.44 + 2.63
     - 35.21 + 2.63
     - 1.120
     - 10.1868
     - 10.2711
     - +0.0843
   * - ``g_lane[1].u_lane.read_cell[0]$_DFF_PN0_/D``
     - sg13g2_sdfrbpq_1
     -  
     -  
     -  
     - 10.1919
     - 10.2768
     - +0.0848
   * - required
     -  
     -  
     -  
     -  
     - 11.3084
     - 11.3716
     - +0.0632
   * - slack
     -  
     -  
     -  
     -  
     - 1.1164
     - 1.0948
     - -0.0216

Wire capacitance on sign-off's SPEF is 1.120 to 1.120 times the flow's on
the 3 nets of this path. Apart from the date and the capacitance unit, the two SPEF
files differ in 0 lines.
