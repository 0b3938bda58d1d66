Run dev16b: the derivative of release 1.6 with release 1.5's pins
=================================================================

``make signoff-frame_builder_bw10 LEVEL=frame_builder_bw10 NUM_CORES=8 BW10_CORES=6`` in the
development build at commit 3163e3d (96 min): the derivative's flow from placement to the ECO
stage with every pin where release 1.5's LEF has it, ``signoff run`` without ``--release``
beside its own checks, then its hand-off views.

::

    SIGNOFF FAIL frame_builder_bw10 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
            fail excepted_endpoints: 11300, recorded as 11302 (within 0.02)
            fail power_mw: 7.6968, recorded as 7.5152 (within 0.15)
    own checks: pass (build/bw10_own_checks.log)
    FLOORPLAN CHECK: 130 checked, 0 missed
    CLOCK TREE CHECK: 4 modes and corners, all within 2.7 ns and 0.6 ns
    SCAN SHIFT: 16 chains of 256 to 349 flops, all passed
    SPARE CHECK: 8 checked, 0 missed
    LEF COMPARE: PASS                      (scripts/lef_compare.py against release 1.5's LEF)

The recorded figures were those of run make_release_1v6a, whose pins had moved, so the record
was renewed from this run (``signoff run --record --only
power,slack,exceptions,size,placement,routing,constrained,sdc``). The trial route of the clock
tree stage, which stopped run make_release_1v6b on GRT-0116, now keeps its congestion, and the
global route stage cleared it. The final database's SHA-1 is 06bbff83a789.

.. list-table:: Run dev16b against make_release_1v6a (pins moved) and release 1.5
   :header-rows: 1

   * - Figure
     - dev16b
     - make_release_1v6a
     - Release 1.5
   * - Workload power (goal 9.4 mW), clock
     - 7.697, 4.626 mW
     - 7.515, 4.438 mW
     - 10.445, 5.605 mW
   * - Setup func at slow, fast
     - +0.126, +2.510 ns
     - +0.262, +2.489 ns
     - +0.109, +2.381 ns
   * - Setup shift at slow, fast
     - +3.555, +6.190 ns
     - +4.062, +6.442 ns
     - +3.547, +6.267 ns
   * - Hold at fast, slow, typical
     - +0.098, +0.293, +0.173 ns
     - +0.094, +0.294, +0.173 ns
     - +0.078, +0.290, +0.167 ns
   * - Insertion at slow (target 2.5 ns), skew at slow, fast
     - 2.448 ns, 0.549, 0.233 ns
     - 2.341 ns, 0.506, 0.218 ns
     - 2.615 ns, 0.473, 0.187 ns
   * - Mean clk, axi_aclk arrival at slow
     - 2.118, 2.145 ns
     - 2.033, 2.097 ns
     - 2.295 ns (clk)
   * - IR drop, DRC, LVS
     - 0.157%, 0, clean
     - 0.147%, 0, clean
     - 0.147%, 0, clean
   * - Spares, scan
     - 64 sets, worst register 182.0 um; 256 to 349 flops
     - 64 sets, 182.3 um; 256 to 349
     - 64 sets; 256 to 350
   * - LEF against release 1.5
     - equal
     - 444 pins moved
     - 

With release 1.5's pins the east region's logic reaches further for the AXI and L1 pins, and
the clock tree spreads more: skew at slow is 0.549 ns against the limit of 0.6 ns, and the
insertion 2.448 ns, inside the plan's 2.5 ns by 0.052 ns. Both are within their limits but
thin, and they are the first figures to watch in the release run. This run is not a release:
``make release`` must still pass from a clean checkout.
