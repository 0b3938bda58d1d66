signoff_freeze: whole sign-off under the limits of the RTL freeze
=================================================================

At RTL freeze the locked limits changed: ``cells`` became a ceiling on synthesis (32,000
for frame_builder, 28,000 for frame_builder_sky130), and two goals hold the outline of
the freeze (die area 5,034,000 to 5,137,000 um2, aspect 1.386 to 1.414). Commit bd5daf9
takes those limits, and the floorplan now takes the die and core as fixed numbers.

With the fixed ``DIE_AREA`` and ``CORE_AREA``, the floorplan stage wrote a database
byte-identical to the one that the outline script had computed before (sha256
89be6512...), so no later stage changed. Sign-off ran on the ECO database of run
make_signoff:

::

    signoff run signoff/frame_builder.toml --record -j 8      (commit bd5daf9, 25 min 44 s)

    PASS  drc          3 of 3 items passed, 1540 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.62347 hold_slack_ns=0.058633 ... die_aspect=1.4011
    SIGNOFF PASS frame_builder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` again, now with ``die_aspect``, so the record check
was not compared in this run. The own clock tree check ran on the same database. The
other own checks did not run here. They last ran on this layout in run make_signoff.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slow (1.08 V, 125 C)
     - typical (1.2 V, 25 C)
     - fast (1.32 V, -40 C)
   * - Setup WNS, func
     - +0.623 ns
     - +2.689 ns
     - +3.257 ns
   * - Setup WNS, shift (recovery included)
     - +4.870 ns
     - +6.919 ns
     - +8.062 ns
   * - Hold WNS, func
     - +0.185 ns
     - +0.119 ns
     - +0.059 ns
   * - Hold WNS, shift
     - +0.185 ns
     - +0.119 ns
     - +0.059 ns
   * - TNS, setup and hold
     - 0
     - 0
     - 0
   * - Mean clock arrival at the registers, clk / axi_aclk (sign-off)
     - 1.969 / 1.948 ns
     - 1.259 / 1.240 ns
     - 0.856 / 0.840 ns
   * - Insertion delay, clk (own check, SRAMs and gates included)
     - 1.773 to 2.093 ns, mean 2.014 ns
     - not measured
     - 0.800 to 0.975 ns, mean 0.923 ns
   * - Skew over 5,294 sinks, both clocks and the SRAMs (own check)
     - 0.320 ns
     - not measured
     - 0.175 ns

Router violations, KLayout DRC (862 rules) and antenna faults are all 0. The deck's
density rules were not run. LVS is clean over 178,726 instances, 25,688 nets and 527
ports, with the SRAMs as the kit's black boxes. Static IR drop is 0.13% (1.60 mV) on VDD
and 0.08% (0.92 mV) on VSS. The block has 15,957 cells at synthesis (14,950 logic
cells), 5,276 registers and 24,815 placed cells, 570,280 um2 of standard cells (56.6% of
the core with the SRAMs). The die is 2,669.28 x 1,905.12 um (5.085 mm2, 1.4011:1).
Power on the workload at the typical corner is 10.46 mW.

Worst paths
-----------

Setup, func, slow. The ten worst endpoints are all in the frame arithmetic unit's
iterative divider, from the register that selects the PLP to a bit of the partial
remainder:

::

    Startpoint: u_frame_calc.plp[0]$_DFFE_PN0P_ (clocked by clk)
    Endpoint:   u_frame_calc.remainder[12]$_DFF_PN0_ (clocked by clk)
        2.1097 ^ u_frame_calc.plp[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        2.8294 ^ u_frame_calc.plp[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        3.5800 ^ fanout9542/X (sg13g2_buf_1)
        4.7813 ^ place7922/X (sg13g2_buf_2)
        5.1993 ^ place7921/X (sg13g2_buf_1)
        5.6278 ^ place7920/X (sg13g2_buf_1)
        6.6128 v _13603_/Y (sg13g2_nand2_1)
        ...      (20 cells of the subtract and compare)
       10.5688 ^ u_frame_calc.remainder[12]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       11.7758 ^ u_frame_calc.remainder[12]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                 -0.3000 clock uncertainty, +0.0682 reconvergence, -0.3517 setup
        0.6235   slack (MET)

The PLP select fans out to the divider's operand multiplexers. Under IHP's fanout limit
of 8 that takes four buffers, a NAND and an inverter, 2.8 ns from the flop's output,
ahead of 4.9 ns for one subtract and compare step, whose carry fans out through two more
buffers. The worst AXI path (+3.692 ns, ``s_axi_araddr[10]`` to the read
data register) and the worst recovery path (+4.114 ns, the core reset synchronizer to
the mapper) are far from limiting.

Hold, fast, both modes. The shift mode gives the same worst paths as func:

::

    Startpoint: u_frame_calc.g_entry[0].group_cells_q[14]$_DFF_PN0_ (clocked by clk)
    Endpoint:   u_layout.next_layout[544]$_DFF_PN0_ (clocked by clk)
        0.7712 ^ u_frame_calc.g_entry[0].group_cells_q[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        0.9075 v u_frame_calc.g_entry[0].group_cells_q[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        0.9080 v u_layout.next_layout[544]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
        0.9322 ^ u_layout.next_layout[544]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                 +0.0500 clock uncertainty, -0.0344 reconvergence, -0.0985 hold
        0.0586   slack (MET)

    0.0667  u_frame_calc.g_entry[0].group_cells_q[11] -> u_layout.next_layout[541]
    0.0718  u_l1_builder.write_data[24] -> u_l1_ram.u_macro
    0.0727  g_lane[3].u_lane.write_pointer[2] -> g_lane[3].u_lane.u_ram.u_macro

The two worst are direct register-to-register transfers with no cell between, from the
frame arithmetic unit's gated result registers into the layout's gated next-frame
registers. The capture clock arrives 0.161 ns later (0.932 against 0.771 ns), and the
flop's own clock-to-output of 0.136 ns covers that and the 50 ps uncertainty, with the
reconvergence credit (0.034 ns) and the flop's negative hold time (-0.099 ns) to help. The next two are data inputs of SRAM write ports.

Neither thin margin calls for a change. The hold slack of +0.059 ns is left after the
specification's 50 ps hold uncertainty and the 5% early derate on every cell and net,
at the fast corner with minimum RC, and sign-off passes every mode and corner. The SRAM
read clock, which the own clock tree check finds 0.055 ns ahead of the earliest capture
register at fast, gives the read data more setup time and takes from the capture
registers' hold time. Those hold paths are timed by sign-off and none is below the
+0.059 ns above. A change to either would move the clock tree that is signed off, for
no failing check, so we leave both as they are.

sky130 reference scope
----------------------

The sky130 level is a netlist without a layout. Its database is now the synthesized
netlist linked to the kit (``1_synth.odb``), which the netlist checks read. We ran every
group on it (commit bd5daf9 with the working tree's sky130 configuration):

::

    signoff run signoff/frame_builder_sky130.toml --only lock,function,logic    (first try)
    ERROR structure ... the configuration has no files.odb
    FAIL  structure  18 constant outputs, 20 unread inputs not listed (scan_out, scan_in, ...)
    FAIL  crossings  4 crossings with no [[crossing]] entry (rst_n, axi_aresetn)
    signoff run signoff/frame_builder_sky130.toml --only timing,project         (no layout)
    ERROR parasitics ... [ERROR RCX-0081] Die Area for the block has 0 size, or is undefined!
    signoff run signoff/frame_builder_sky130.toml --only lock,design,bench,coverage,mutants,
        gatesim,size,rtl,structure,crossings --record
    SIGNOFF PARTIAL frame_builder_sky130 (not signed off): 10 passed; not applicable: record; ...

The reference netlist has no scan chains, since the IHP flow stitches them after
placement, so its scan inputs are unread and its scan outputs tied off. The sky130
configuration lists them with that reason, and takes the IHP level's reset crossings.
The mutant check there left one survivor, the aux cell register without its reset. The
README lists the checks that need a layout.
