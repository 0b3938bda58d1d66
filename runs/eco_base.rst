eco_base: ECO stage on the routed database
==========================================

Two runs of ``flow/eco.tcl`` on the routed base variant of the flow of commit d0c9fda
(the database of route_wellgap's flow, rebuilt unchanged), each followed by ORFS's final
report and GDS and a full ``signoff run`` with its own ``--out``.

The miss it was written for
---------------------------

route_wellgap's sign-off run failed ``electrical`` at the slow corner:

::

    slew/func/slow_1p08V_125C: 4 pins over; worst _15919_/C1 2.7 ns (at most 2.507), place7825/X 2.627 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C: 1 pins over; worst place7825/X 415.7 fF (at most 300)

Two of the four pins over were not named there: a timing session with sign-off's slow
extraction read them as ``g_lane[2].u_lane.u_ram.u_macro/A_DIN[6]`` at 0.640 ns and
``g_lane[5].u_lane.u_ram.u_macro/A_DIN[25]`` at 0.604 ns, against the SRAM's
0.595 ns. The flow's own extraction of the same layout gives 0.575 and 0.543 ns, and its
global-route estimate 0.354 and 0.303 ns: the flow repaired against the estimate, and
the routed nets are longer. On the nets over their limit, sign-off's slow extraction reads
11 to 12% above the flow's (415.7 against 371.4 fF on place7825's net).

First run: repair_design, then routing (commit 5b2f467)
-------------------------------------------------------

``repair_design -slew_margin 20 -cap_margin 20`` on the flow's extraction resized
``place7825`` to sg13g2_buf_2 and added four buffers for fanout (OpenROAD counts the
antenna diodes as fanout; sign-off does not). It left both SRAM pins as they were: on an
extracted layout it warns ``EST-0027 no estimated parasitics. Using wire load models``
and judged its fixes on those. Global routing was started in incremental mode only after
the repair, so the four new nets were never routed:

::

    fail opens: 4 of 25006 signal nets open: net12400 (place8060/A on Metal1 at 2003.523 825.725 um does not reach scan_out_buffer_9/A), ...
    fail slew/func/slow_1p08V_125C: 2 pins over; worst g_lane[2].u_lane.u_ram.u_macro/A_DIN[6] 0.6401 ns (at most 0.5952), ...

The sign-off run was stopped after these two results.

Second run: sizing drivers, incremental routing from the start (commit 2bb9785)
-------------------------------------------------------------------------------

The stage now starts incremental global routing before any edit, and sizes up the driver
of every pin above 85% of its slew or capacitance limit in the flow's extraction, one
drive step a round, while the parasitics of the unchanged wires stand:

::

    ECO: round 1: max_slew at g_lane[2].u_lane.u_ram.u_macro/A_DIN[6], 0.5755 against 0.5952; place8189 from sg13g2_buf_2 to sg13g2_buf_4
    ECO: round 1: max_slew at g_lane[5].u_lane.u_ram.u_macro/A_DIN[25], 0.5431 against 0.5952; place8139 from sg13g2_buf_2 to sg13g2_buf_4
    ECO: round 1: max_capacitance at place7825/X, 0.3714 against 0.3000; place7825 from sg13g2_buf_1 to sg13g2_buf_2
    ECO: 3 cells added, resized or moved; 8 nets to route again

Round 2 found nothing more. The detailed router ended with 0 violations, and no antenna
repair was needed. The stage took 5 minutes 34 seconds at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - base, before the ECO
     - eco_base (second run)
   * - ``electrical``, slow corner
     - 4 slew and 1 capacitance pins over
     - 0 over; worst slew A_DIN[9] 0.522 ns (at most 0.595), worst load 52.3 fF on an SRAM output (at most 64)
   * - Setup slack, func, slow / typical / fast
     - +0.622 / +2.690 / +3.258 ns
     - +0.623 / +2.689 / +3.257 ns
   * - Setup slack, shift, slow / typical / fast
     - +4.863 / +6.915 / +8.059 ns
     - +4.870 / +6.919 / +8.062 ns
   * - Hold slack, func and shift, fast / slow
     - +0.066 / +0.186 ns
     - +0.059 / +0.185 ns
   * - Cell area, placed cells
     - 570,268 um2, 24,815
     - 570,280 um2, 24,815 (sign-off's count)
   * - Router violations, DRC deck, LVS, antenna
     - 0, 0, clean, 0
     - 0, 0, clean (178,726 instances, 25,688 nets, 527 ports), 0
   * - Static IR drop
     - 0.13% (1.60 mV)
     - 0.13% (1.60 mV)

The column before the ECO is a full sign-off run on the base variant itself (SIGNOFF
OPEN, 29 passed, open: electrical). Shift slack is sign-off's ``setup_slack_shift_*``
figure, which takes the recovery checks from ``axi_aresetn`` in; the setup checks alone
have +6.69 ns at the slow corner.

The verdict on the ECO database was SIGNOFF FAIL with 29 checks passed: the only failed
item was the pending row for ``electrical``, under which nothing failed any more. Commit
61df03c removed the row.

What was not run
----------------

The project's own checks (clock tree, scan shift, TopMetal2, port comparison) were not
run on this database; they run in ``make signoff`` on the clean checkout.
