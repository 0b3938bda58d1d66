route_wellgap: first routed layout and full sign-off run
=======================================================

The whole flow from synthesis to GDS at 7 threads (35 minutes), with the scan chains,
the planned clock trunk and the lane SRAM columns ten sites apart, on the flow of
commit d0c9fda (RTL unchanged since 3d8761e). The run used the functional SDC from
before that commit, with a zero outside delay on the scan ports. ``signoff run`` then ran
every check on it at 10 threads (about 25 minutes, most of it the KLayout deck).

.. image:: route_wellgap.png
   :width: 600

Why the columns moved
---------------------

The run before it (route_base3, same flow with the columns abutted) passed every layout
check except the KLayout deck, which found 42 markers on the seam between the two
columns of lane SRAMs:

::

    fail rule/NBL.c: 16 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (705.87, 1541.91) ...
    fail rule/NBL.d: 16 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (705.87, 363.21) ...
    fail rule/NW.b1: 10 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (705.87, 1720.22) ...

The macros carry n-buried layer up to their west and east edges, and the columns stood
0.43 um apart. The floorplan now leaves ten sites (4.8 um, 5.23 um after rounding to the
site grid) between them, and the floorplan check holds that gap. The rows of the middle
pair stand back to back without a marker, so they were left as they are.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.622 / +2.690 / +3.258 ns
   * - Setup slack, shift, slow
     - +4.863 ns
   * - Hold slack, func, fast / slow
     - +0.066 / +0.186 ns
   * - Global-route overflow
     - 0 on every layer (Metal2 24.8%, Metal3 23.3%, Metal4 7.2%, Metal5 7.0%)
   * - Router and KLayout DRC
     - 0 and 0
   * - Antenna violations
     - 0
   * - Placed cells, cell area
     - 24,815 cells, 570,268 um2, utilization 56.6%
   * - Insertion delay, skew (own script, slow)
     - clk 1.773 to 2.094 ns (mean 2.013), axi_aclk mean 2.020 ns, skew 0.321 ns
   * - Insertion delay, skew (own script, fast)
     - clk mean 0.922 ns, axi_aclk mean 0.890 ns, skew 0.174 ns
   * - Power (workload, typical)
     - 10.46 mW, of which clock 5.94 mW
   * - Static IR drop
     - 1.60 mV (0.13%) with the chip's TopMetal2 straps at 200 um
   * - Scan shift
     - 16 chains of 256 to 341 flops, all flushed
   * - TopMetal2
     - no shape

The verdict was SIGNOFF FAIL with 27 checks passed and three failed:

- ``electrical``: one repair buffer, ``place7825`` (sg13g2_buf_1 at 747.8, 544.3 um),
  drives an 813 um net up the east region's west strip to ``_15919_``. Its load is
  415.7 fF against 300 fF, and the slew at ``_15919_/C1`` 2.7 ns against 2.507 ns.
  Why the flow's repairs left it was read later, in run eco_base, whose ECO stage
  fixed it. It stood in the pending list until then.
- ``sdc``: the scan ports had a zero outside delay in functional mode, and the check
  wants a positive one on every timed port. Commit d0c9fda gives them a nominal 1 ns,
  and ``signoff run --only sdc`` passes with it on the same layout.
- ``record``: no ``runs/signoff.csv`` existed yet.

What was not checked
--------------------

``make check-ports`` on this run's final netlist against the sky130 reference gave equal
traces over 891,762 cycles and 764,872 cells in 8 runs, with no memory access sampled
after its edge (review finding R17). ``runs/signoff.csv`` was written from this run with
``--record`` on the checks that give the main figures. The deck's density rules were not run (the default). The SRAMs are black
boxes to DRC and LVS.
