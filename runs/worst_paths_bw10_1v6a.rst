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
     - ``_21605_/CLK``, ``u_config.candidate[211]$_DFF_PN0_/CLK``
   * - sign-off, func
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/CLK``, ``u_layout.active_layout[978]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - fast_1p32V_m40C
     - 0.88 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``_21605_/CLK``, ``u_config.candidate[211]$_DFF_PN0_/CLK``
   * - sign-off, shift
     - slow_1p08V_125C
     - 1.12 PF
     - -early 0.950000, -late 1.050000
     - on_chip_variation
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/CLK``, ``u_layout.active_layout[978]$_DFF_PN0_/CLK``
   * - flow, func
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21550_/CLK``, ``u_frame_calc.g_entry[7].plp_start_q[4]$_DFF_PN0_/CLK``
   * - flow, func
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21550_/CLK``, ``u_frame_calc.g_entry[7].plp_start_q[4]$_DFF_PN0_/CLK``
   * - flow, shift
     - slow
     - 1.12 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21550_/CLK``, ``u_frame_calc.g_entry[7].plp_start_q[4]$_DFF_PN0_/CLK``
   * - flow, shift
     - fast
     - 0.88 PF
     - -early 0.9500, -late 1.0500
     - on_chip_variation
     - ``_21550_/CLK``, ``u_frame_calc.g_entry[7].plp_start_q[4]$_DFF_PN0_/CLK``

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
     - 0.2616
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[6]$_DFF_PN0_/D``
     - reg to reg
   * - setup 2
     - 0.2644
     - ``u_mapper.select_i[2]$_DFF_PN0_/Q``
     - ``g_lane[2].u_lane.holds_cell$_DFF_PN0_/D``
     - reg to reg
   * - setup 3
     - 0.2794
     - ``u_mapper.select_i[2]$_DFF_PN0_/Q``
     - ``g_lane[2].u_lane.holds_two$_DFF_PN0_/D``
     - reg to reg
   * - setup 4
     - 0.2846
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[8]$_DFF_PN0_/D``
     - reg to reg
   * - setup 5
     - 0.2934
     - ``u_frame_calc.plp[0]$_DFFE_PN0P_/Q``
     - ``u_frame_calc.remainder[9]$_DFF_PN0_/D``
     - reg to reg
   * - hold 1
     - 0.2941
     - ``u_frame_calc.g_entry[4].group_cells_q[12]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[696]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 2
     - 0.2942
     - ``u_frame_calc.g_entry[2].seq_cells_q[17]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[6].seq_cells_q[17]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.2946
     - ``u_frame_calc.g_entry[4].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[618]$_DFF_PN0_/D``
     - reg to reg
   * - hold 4
     - 0.2950
     - ``u_frame_calc.g_entry[2].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[574]$_DFF_PN0_/D``
     - reg to reg
   * - hold 5
     - 0.2954
     - ``u_frame_calc.g_entry[7].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[684]$_DFF_PN0_/D``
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
     - 2.4889
     - ``l1_tx_ready``
     - ``u_l1_tx.u_sequence_gate.u_cell/GATE``
     - input to clock gate
   * - setup 2
     - 2.5882
     - ``l1_rx_valid``
     - ``u_l1_rx.u_input_gate.u_cell/GATE``
     - input to clock gate
   * - setup 3
     - 2.6687
     - ``l1_tx_ready``
     - ``u_l1_tx.read_pointer[0]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 4
     - 2.6764
     - ``l1_tx_ready``
     - ``u_l1_tx.entry_valid[0]$_DFFE_PN0P_/D``
     - input to reg
   * - setup 5
     - 2.6844
     - ``l1_rx_cell[1]``
     - ``u_l1_rx.input_cell[1]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0945
     - ``lane_cell[39]``
     - ``g_lane[1].u_lane.input_cell[7]$_DFF_PN0_/D``
     - input to reg
   * - hold 2
     - 0.0997
     - ``u_frame_calc.g_entry[4].group_cells_q[12]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[696]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.1001
     - ``u_frame_calc.g_entry[5].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[816]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.1005
     - ``u_frame_calc.g_entry[7].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[684]$_DFF_PN0_/D``
     - reg to reg
   * - hold 5
     - 0.1007
     - ``u_frame_calc.g_entry[4].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[618]$_DFF_PN0_/D``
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
     - 5.4485
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 5.8474
     - ``axi_aresetn``
     - ``ANTENNA_106/A``
     - input to internal pin
   * - setup 3
     - 6.8472
     - ``axi_aresetn``
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 23.7706
     - ``s_axi_araddr[9]``
     - ``u_axi_regs.s_axi_rdata[6]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 23.9152
     - ``s_axi_araddr[10]``
     - ``u_axi_regs.s_axi_rdata[5]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.2941
     - ``u_frame_calc.g_entry[4].group_cells_q[12]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[696]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 2
     - 0.2943
     - ``u_frame_calc.g_entry[2].seq_cells_q[17]$_DFF_PN0_/Q``
     - ``u_frame_calc.g_entry[6].seq_cells_q[17]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.2946
     - ``u_frame_calc.g_entry[4].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[618]$_DFF_PN0_/D``
     - reg to reg
   * - hold 4
     - 0.2949
     - ``u_frame_calc.g_entry[2].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[574]$_DFF_PN0_/D``
     - reg to reg
   * - hold 5
     - 0.2954
     - ``u_frame_calc.g_entry[7].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[684]$_DFF_PN0_/D``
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
     - 7.0023
     - ``rst_n``
     - ``u_axi_regs.u_sync.first_stage[0]$_DFF_PN1_/D``
     - input to reg
   * - setup 2
     - 7.1788
     - ``axi_aresetn``
     - ``ANTENNA_106/A``
     - input to internal pin
   * - setup 3
     - 7.5472
     - ``axi_aresetn``
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
   * - setup 4
     - 27.6085
     - ``s_axi_araddr[7]``
     - ``u_axi_regs.s_axi_rdata[6]$_DFF_PN0_/D``
     - input to reg
   * - setup 5
     - 27.6266
     - ``s_axi_araddr[8]``
     - ``u_axi_regs.s_axi_rdata[1]$_DFF_PN0_/D``
     - input to reg
   * - hold 1
     - 0.0945
     - ``lane_cell[39]``
     - ``g_lane[1].u_lane.input_cell[7]$_DFF_PN0_/D``
     - input to reg
   * - hold 2
     - 0.0997
     - ``u_frame_calc.g_entry[4].group_cells_q[12]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[696]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 3
     - 0.1001
     - ``u_frame_calc.g_entry[5].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[816]$_DFF_PN0_/SCD``
     - reg to reg
   * - hold 4
     - 0.1005
     - ``u_frame_calc.g_entry[7].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[684]$_DFF_PN0_/D``
     - reg to reg
   * - hold 5
     - 0.1007
     - ``u_frame_calc.g_entry[4].group_cells_q[0]$_DFF_PN0_/Q``
     - ``u_layout.next_layout[618]$_DFF_PN0_/D``
     - reg to reg

Flow and sign-off
-----------------

The flow's slack is from OpenROAD on its ``6_final.odb`` and ``6_final.spef``, loaded as the flow's
corner timing loads them: the SPEF copied for each corner with its capacitance unit scaled and read
for that corner, the mode's SDC from the level's constraints folder
(``/var/cache/arcosolium/rel16/main/constraints/bw10``) with the clock tree built, propagated clocks, then the corner SPEFs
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
     - 0.2616
     - 0.2616
     - 0.0000
     -  
   * - 2
     - ``g_lane[2].u_lane.holds_cell$_DFF_PN0_/D``
     - reg to reg
     - 0.2644
     - 0.2644
     - 0.0000
     -  
   * - 3
     - ``g_lane[2].u_lane.holds_two$_DFF_PN0_/D``
     - reg to reg
     - 0.2794
     - 0.2794
     - 0.0000
     -  
   * - 4
     - ``u_frame_calc.remainder[8]$_DFF_PN0_/D``
     - reg to reg
     - 0.2846
     - 0.2846
     - 0.0000
     -  
   * - 5
     - ``u_frame_calc.remainder[9]$_DFF_PN0_/D``
     - reg to reg
     - 0.2934
     - 0.2934
     - 0.0000
     -  
   * - 6
     - ``u_frame_calc.remainder[7]$_DFF_PN0_/D``
     - reg to reg
     - 0.3084
     - 0.3084
     - 0.0000
     -  
   * - 7
     - ``u_frame_calc.quotient[0]$_DFF_PN0_/D``
     - reg to reg
     - 0.3772
     - 0.3772
     - 0.0000
     -  
   * - 8
     - ``u_frame_calc.remainder[12]$_DFF_PN0_/D``
     - reg to reg
     - 0.3958
     - 0.3958
     - 0.0000
     -  
   * - 9
     - ``u_frame_calc.remainder[5]$_DFF_PN0_/D``
     - reg to reg
     - 0.4075
     - 0.4075
     - 0.0000
     -  
   * - 10
     - ``g_lane[0].u_lane.holds_cell$_DFF_PN0_/D``
     - reg to reg
     - 0.4252
     - 0.4252
     - 0.0000
     -  

Every gap rounds to 0.0000 ns. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 0.2616 ns
(``u_frame_calc.remainder[6]$_DFF_PN0_/D``) and sign-off's 0.2616 ns.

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
     - ``g_lane[1].u_lane.input_cell[7]$_DFF_PN0_/D``
     - input to reg
     - 0.0945
     - 0.0947
     - +0.0002
     -  
   * - 2
     - ``u_layout.next_layout[696]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0997
     - 0.0997
     - 0.0000
     -  
   * - 3
     - ``u_layout.next_layout[816]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1001
     - 0.1001
     - 0.0000
     -  
   * - 4
     - ``u_layout.next_layout[684]$_DFF_PN0_/D``
     - reg to reg
     - 0.1005
     - 0.1005
     - 0.0000
     -  
   * - 5
     - ``u_layout.next_layout[618]$_DFF_PN0_/D``
     - reg to reg
     - 0.1007
     - 0.1007
     - 0.0000
     -  
   * - 6
     - ``u_l1_ram.u_macro/A_DIN[3]``
     - reg to SRAM
     - 0.1008
     - 0.1008
     - 0.0000
     -  
   * - 7
     - ``_21685_/D``
     - input to reg
     - 0.1009
     - 0.1009
     - 0.0000
     -  
   * - 8
     - ``u_layout.active_layout[864]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1011
     - 0.1011
     - 0.0000
     -  
   * - 9
     - ``u_layout.next_layout[697]$_DFF_PN0_/D``
     - reg to reg
     - 0.1011
     - 0.1011
     - 0.0000
     -  
   * - 10
     - ``g_lane[6].u_lane.input_cell[17]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1017
     - 0.1017
     - 0.0000
     -  

The largest gap is +0.0002 ns, at ``g_lane[1].u_lane.input_cell[7]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0947 ns
(``g_lane[1].u_lane.input_cell[7]$_DFF_PN0_/D``) and sign-off's 0.0945 ns.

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
     - 5.4485
     - 5.4485
     - 0.0000
     -  
   * - 2
     - ``ANTENNA_106/A``
     - input to internal pin
     - 5.8474
     - 5.8474
     - 0.0000
     -  
   * - 3
     - ``u_config.u_sync.first_stage[0]$_DFF_PN0_/D``
     - input to reg
     - 6.8472
     - 6.8472
     - 0.0000
     -  
   * - 4
     - ``u_axi_regs.s_axi_rdata[6]$_DFF_PN0_/D``
     - input to reg
     - 23.7706
     - 23.7694
     - -0.0012
     -  
   * - 5
     - ``u_axi_regs.s_axi_rdata[5]$_DFF_PN0_/D``
     - input to reg
     - 23.9152
     - 23.9140
     - -0.0012
     -  
   * - 6
     - ``u_axi_regs.s_axi_rdata[1]$_DFF_PN0_/D``
     - input to reg
     - 23.9893
     - 23.9881
     - -0.0012
     -  
   * - 7
     - ``u_axi_regs.s_axi_rdata[7]$_DFF_PN0_/D``
     - input to reg
     - 24.1108
     - 24.1097
     - -0.0012
     -  
   * - 8
     - ``u_axi_regs.s_axi_rdata[0]$_DFF_PN0_/D``
     - input to reg
     - 24.1142
     - 24.1130
     - -0.0012
     -  
   * - 9
     - ``u_axi_regs.s_axi_rdata[4]$_DFF_PN0_/D``
     - input to reg
     - 24.1809
     - 24.1797
     - -0.0012
     -  
   * - 10
     - ``u_axi_regs.s_axi_rdata[10]$_DFF_PN0_/D``
     - input to reg
     - 24.1858
     - 24.1846
     - -0.0012
     -  

The largest gap is -0.0012 ns, at ``u_axi_regs.s_axi_rdata[0]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every setup and recovery check at slow, the flow's worst slack is 4.0621 ns
(``_21694_/RESET_B``) and sign-off's 4.0621 ns.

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
     - ``g_lane[1].u_lane.input_cell[7]$_DFF_PN0_/D``
     - input to reg
     - 0.0945
     - 0.0947
     - +0.0002
     -  
   * - 2
     - ``u_layout.next_layout[696]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.0997
     - 0.0997
     - 0.0000
     -  
   * - 3
     - ``u_layout.next_layout[816]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1001
     - 0.1001
     - 0.0000
     -  
   * - 4
     - ``u_layout.next_layout[684]$_DFF_PN0_/D``
     - reg to reg
     - 0.1005
     - 0.1005
     - 0.0000
     -  
   * - 5
     - ``u_layout.next_layout[618]$_DFF_PN0_/D``
     - reg to reg
     - 0.1007
     - 0.1007
     - 0.0000
     -  
   * - 6
     - ``u_l1_ram.u_macro/A_DIN[3]``
     - reg to SRAM
     - 0.1009
     - 0.1009
     - 0.0000
     -  
   * - 7
     - ``_21685_/D``
     - input to reg
     - 0.1009
     - 0.1009
     - 0.0000
     -  
   * - 8
     - ``u_layout.active_layout[864]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1011
     - 0.1011
     - 0.0000
     -  
   * - 9
     - ``u_layout.next_layout[697]$_DFF_PN0_/D``
     - reg to reg
     - 0.1011
     - 0.1011
     - 0.0000
     -  
   * - 10
     - ``g_lane[6].u_lane.input_cell[17]$_DFF_PN0_/SCD``
     - reg to reg
     - 0.1017
     - 0.1017
     - 0.0000
     -  

The largest gap is +0.0002 ns, at ``g_lane[1].u_lane.input_cell[7]$_DFF_PN0_/D``. No gap is over 0.05 ns.
Over every hold and removal check at fast, the flow's worst slack is 0.0947 ns
(``g_lane[1].u_lane.input_cell[7]$_DFF_PN0_/D``) and sign-off's 0.0945 ns.
