Runs
====

One row for each run that decided something. A placed run's timing is read with ideal
clocks before the clock tree; a routed run's is sign-off's, on the extracted layout with
its clock tree. Setup is read at the slow corner and hold at the fast corner, both with
5% derates and the SDC's uncertainty. Area is the standard-cell area at the stage
reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk / axi_aclk (ns)
     - TNS (ns)
     - Hold clk / axi_aclk (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `place_base <place_base.rst>`_
     - 3d8761e
     - Detailed placement
     - +1.143 / +3.920
     - 0 / 0
     - -0.280 / +0.122
     - not routed
     - not routed
     - 19,968
     - 441,347
   * - `route_wellgap <route_wellgap.rst>`_
     - d0c9fda
     - GDS, full sign-off run
     - +0.622 / +4.863 (func / shift, slow)
     - 0 / 0
     - +0.066 (fast) / +0.186 (slow)
     - 0
     - 0 (router), 0 (KLayout)
     - 24,815
     - 570,268
   * - `eco_base <eco_base.rst>`_
     - 2bb9785
     - ECO on the routed database, GDS, full sign-off run
     - +0.623 / +4.870 (func / shift, slow)
     - 0 / 0
     - +0.059 (fast) / +0.185 (slow)
     - 0
     - 0 (router), 0 (KLayout)
     - 24,815
     - 570,280
   * - `make_signoff <make_signoff.rst>`_
     - 61df03c, then 8a6f1e9
     - Clean checkout to GDS and ECO; SIGNOFF PASS, own checks pass (second run)
     - +0.623 / +4.870 (func / shift, slow)
     - 0 / 0
     - +0.059 (fast) / +0.185 (slow)
     - 0
     - 0 (router), 0 (KLayout)
     - 24,815
     - 570,280
   * - `signoff_freeze <signoff_freeze.rst>`_
     - bd5daf9
     - Whole sign-off under the freeze limits, on the make_signoff database; SIGNOFF PASS
     - +0.623 / +4.870 (func / shift, slow)
     - 0 / 0
     - +0.059 (fast) / +0.185 (slow)
     - 0
     - 0 (router), 0 (KLayout)
     - 24,815
     - 570,280
   * - `make_release <make_release.rst>`_
     - 22d6113
     - Release 1.0: clean checkout to GDS, ECO and views; SIGNOFF PASS with --release, own
       checks and views check pass
     - +0.623 / +4.870 (func / shift, slow)
     - 0 / 0
     - +0.059 (fast) / +0.185 (slow)
     - 0
     - 0 (router), 0 (KLayout)
     - 24,815
     - 570,280
   * - `eco1 <eco1.rst>`_ (first run)
     - uncommitted stage, before 7011e58
     - Release 1.1 ECO on the make_release database, GDS; sign-off without DRC: fanout
       over the limit on 28 pins
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - not read
     - not read
   * - `eco1 <eco1.rst>`_ (second run)
     - 7011e58
     - Release 1.1 ECO, GDS, full sign-off run with --record; SIGNOFF PASS
     - +0.532 / +4.784 (func / shift, slow)
     - 0 / 0
     - +0.064 (fast) / +0.185 (slow)
     - 0
     - 0 (router), 0 (KLayout)
     - 24,935
     - 572,102
   * - `make_release_1v1 <make_release_1v1.rst>`_
     - fcd4ade
     - Release 1.1: clean checkout to GDS, both ECOs and views; SIGNOFF PASS with --release
       on frame_builder and frame_builder_eco1, own checks and views check pass
     - +0.532 / +4.784 (func / shift, slow)
     - 0 / 0
     - +0.064 (fast) / +0.185 (slow)
     - 0
     - 0 (router), 0 (KLayout)
     - 24,935
     - 572,102
   * - `lp_base <lp_base.rst>`_
     - 984c493
     - Release 1.1's function through release 1.1's flow to GDS and sign-off; SIGNOFF FAIL
       on the power goal (10.67 mW) and the record only
     - +1.099 / +5.151 (func / shift, slow)
     - 0 / 0
     - +0.062 (fast) / +0.213 (slow)
     - 0
     - 0 (router), 0 (KLayout)
     - 24,880
     - 570,977
   * - `lp1 <lp1.rst>`_
     - c4447c8
     - Both clock tree levers of the power plan, to GDS and sign-off; SIGNOFF FAIL on the
       record only, power 7.497 mW, skew 0.528 ns at slow
     - +1.209 / +5.056 (func / shift, slow)
     - 0 / 0
     - +0.056 (fast) / +0.229 (slow)
     - 0
     - 0 (router), 0 (KLayout)
     - 23,808
     - 511,546
   * - `lp2 <lp2.rst>`_
     - e082790
     - The power plan with the review's fixes, to GDS and sign-off with --record; SIGNOFF
       PASS, power 7.688 mW, skew 0.388 ns at slow
     - +1.090 / +5.126 (func / shift, slow)
     - 0 / 0
     - +0.053 (fast) / +0.231 (slow)
     - 0
     - 0 (router), 0 (KLayout)
     - 23,808
     - 511,579
   * - lp3 (in `make_release_1v2 <make_release_1v2.rst>`_)
     - ed5a2b6
     - The power plan with the pins at release 1.1's shapes, to GDS and sign-off with
       --record; SIGNOFF PASS, power 7.725 mW; its database is byte for byte the release's
     - +1.095 / +5.284 (func / shift, slow)
     - 0 / 0
     - +0.037 (fast) / +0.245 (slow)
     - 0
     - 0 (router), 0 (KLayout, all rules)
     - 23,934
     - 513,341
   * - `make_release_1v2 <make_release_1v2.rst>`_
     - 633799b
     - Release 1.2: clean checkout to GDS and views; SIGNOFF PASS with --release on
       frame_builder, power 7.725 mW, own checks and views check pass
     - +1.095 / +5.284 (func / shift, slow)
     - 0 / 0
     - +0.037 (fast) / +0.245 (slow)
     - 0
     - 0 (router), 0 (KLayout)
     - 23,934
     - 513,341
   * - `bw10_place <bw10_place.rst>`_
     - 007abef
     - frame_builder_bw10 (125.714 MHz), first synthesis and detailed placement; placed
       timing at slow within the 0.40 ns target with room to spare
     - +0.448 / +2.517 (clk / axi_aclk, slow, ideal clocks)
     - 0 / 0
     - -0.230 / (fast, before hold repair)
     - 0 (global route of the placement)
     - not routed
     - 23,722
     - 499,063
   * - `bw10_first <bw10_first.rst>`_
     - 94c0017
     - frame_builder_bw10, first full pass to GDS and sign-off; 28 checks pass, slack and
       record fail (setup -0.398 ns on 7 endpoints, no recorded row)
     - -0.398 / +3.890 (func / shift, slow)
     - -0.956 / 0
     - +0.027 (fast) / +0.086 (slow)
     - 0
     - 0 (router), 0 (KLayout, all rules)
     - 26,825
     - 547,013
   * - `bw10_eco <bw10_eco.rst>`_
     - 5774fc8
     - frame_builder_bw10: the ECO stage's setup sizing (0.6 ns margin) on bw10_first's
       routed database, sign-off with --record; SIGNOFF PASS, power 10.042 mW
     - +0.249 / +3.890 (func / shift, slow)
     - 0 / 0
     - +0.027 (fast) / +0.086 (slow)
     - 0
     - 0 (router), 0 (KLayout, all rules)
     - 26,825
     - 547,060
   * - `make_signoff_1v3a <make_signoff_1v3a.rst>`_
     - ef539e6, 5b4d786
     - Both IHP levels from clean checkouts: SIGNOFF PASS for frame_builder at release
       1.2's figures and for frame_builder_bw10 at bw10_eco's; one derivative broken-input
       run fixed in 387a501 and run again
     - +1.095 / +0.249 (frame_builder / bw10, func slow)
     - 0 / 0
     - +0.037 / +0.027 (fast)
     - 0
     - 0 (router), 0 (KLayout)
     - 23,934 / 26,825
     - 513,341 / 547,060
   * - `make_release_1v3 <make_release_1v3.rst>`_
     - 3acb121
     - Release 1.3 from a clean checkout: both IHP levels side by side, SIGNOFF PASS under
       --release for each with every own check and the views check; frame_builder's
       databases and views equal release 1.2's
     - +1.095 / +0.249 (frame_builder / bw10, func slow)
     - 0 / 0
     - +0.037 / +0.027 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules)
     - 23,934 / 26,825
     - 513,341 / 547,060
   * - dev1 (recorded in `make_release_1v4 <make_release_1v4.rst>`_)
     - 5f222f1 (its flow, with the ECO setup margin at 0.1 ns)
     - Both IHP levels with spares and the flow timed on sign-off's corner RC, to GDS and a
       full sign-off run each: SIGNOFF PASS; figures written to runs/signoff.csv
     - +0.911 / +0.161 (frame_builder / bw10, func slow)
     - 0 / 0
     - +0.095 / +0.098 (fast)
     - 0
     - 0 (router), 0 (KLayout)
     - 25,215 / 28,557
     - 532,189 / 573,118
   * - `make_release_1v4 <make_release_1v4.rst>`_
     - 1abea60
     - Release 1.4 from a clean checkout: both IHP levels with spares, SIGNOFF PASS under
       --release with the hold goal, every own check, the spare check and the views check;
       databases equal run dev1's
     - +0.911 / +0.161 (frame_builder / bw10, func slow)
     - 0 / 0
     - +0.095 / +0.098 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules)
     - 25,215 / 28,557
     - 532,189 / 573,118
   * - eco2_dev1 (recorded in `make_release_1v5 <make_release_1v5.rst>`_)
     - 70fccde (its ECO stage and sign-off configurations)
     - Release 1.5's metal-only ECO on both levels' release 1.4 databases (11 spares each,
       nets routed again), to GDS and a full sign-off run each with --record: SIGNOFF PASS;
       cells added, removed, resized and moved 0; 441 / 454 nets rerouted
     - +0.909 / +0.109 (frame_builder_eco2 / bw10_eco2, func slow)
     - 0 / 0
     - +0.095 / +0.078 (fast)
     - 0
     - 0 (router), 0 (KLayout)
     - 25,215 / 28,557
     - 532,189 / 573,118
   * - `make_release_1v5 <make_release_1v5.rst>`_
     - 611f2c4
     - Release 1.5 from a clean checkout: both base levels (release 1.4's databases byte for
       byte) and both ECO levels SIGNOFF PASS under --release, every own check and the views
       check on each; ECO databases equal run eco2_dev1's
     - +0.909 / +0.109 (frame_builder_eco2 / bw10_eco2, func slow)
     - 0 / 0
     - +0.095 / +0.078 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules)
     - 25,215 / 28,557
     - 532,189 / 573,118
   * - dev16
     - 773e688
     - Clock tree stage of both levels with the gated RTL, five trials of the tree settings;
       power at this stage 6.02 / 7.58 mW (``make power-cts``)
     - latest branch 2.230 / 2.263 ns before padding
     - not timed
     - not timed
     - not routed
     - not routed
     - 
     - 
   * - `make_release_1v6a <make_release_1v6a.rst>`_
     - 788cdd7
     - Release 1.6 attempt from a clean checkout: both IHP levels routed and signed off under
       --release, every check but ``record`` passing, every own check passing; the
       derivative's pins had moved
     - +1.210 / +0.262 (frame_builder / bw10, func slow)
     - 0 / 0
     - +0.098 / +0.094 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules)
     - 24,839 / 28,058
     - 528,413 / 563,589
   * - `make_release_1v6b <make_release_1v6a.rst>`_
     - f6d9aff
     - Release 1.6 attempt with the derivative's pins at release 1.5's place: the derivative
       stopped in its clock tree stage (GRT-0116 in a balance round's trial route)
     - not reached
     - 
     - 
     - 
     - 
     - 
     - 
   * - `dev16b <bw10_pins_1v6.rst>`_
     - 3163e3d
     - The derivative with release 1.5's pins, routed and signed off without --release: every
       check but the record passing, every own check passing, LEF equal to release 1.5's
     - +0.126 (func slow)
     - 0
     - +0.098 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules)
     - 28,084
     - 563,892
   * - `make_release_1v6c <make_release_1v6.rst>`_
     - 89d5870
     - Release 1.6 attempt from a clean checkout with the mended commit handshake and the pin
       offset timed: every check of both levels but ``record``, and ``goals`` in
       ``frame_builder`` (hold 0.030 ns at an L1 SRAM input that the ECO took as repaired)
     - +0.901 / +0.109 (frame_builder / bw10, func slow)
     - 0 / 0
     - +0.030 / +0.055 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules)
     - 26,408 / 29,607
     - 551,846 / 588,109
   * - `dev16c <make_release_1v6.rst>`_
     - a2d2438, 566e9d7
     - The ECO stage and everything after it rerun in that clone with hold pads at endpoints
       that the repair left without a new cell: every check but ``record`` on both levels, every
       own check passing; the record renewed from it
     - +0.912 / +0.089 (func slow)
     - 0 / 0
     - +0.098 / +0.056 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules)
     - 26,410 / 29,637
     - 551,868 / 588,457
   * - `make_release_1v6 <make_release_1v6.rst>`_
     - 03a189b
     - Release 1.6 from a clean checkout: SIGNOFF PASS under --release on both IHP levels, every
       own check and the views check passing; databases equal to run dev16c's
     - +0.912 / +0.089 (func slow)
     - 0 / 0
     - +0.098 / +0.056 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules)
     - 26,410 / 29,637
     - 551,868 / 588,457
   * - `dev17 <make_release_1v7.rst>`_
     - df36e39
     - ``make release`` on a clean clone with the mended commit handshake: every check of
       ``frame_builder`` but ``record``; the derivative also failed ``antenna`` (one net at
       ratio 257.85 after the ECO's single repair round)
     - +0.999 / +0.101 (frame_builder / bw10, func slow)
     - 0 / 0
     - +0.096 / +0.098 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules)
     - 26,473 / 29,528
     - 551,570 / 586,336
   * - `dev17b <make_release_1v7.rst>`_
     - d9e47f4
     - The ECO stage and everything after it rerun in that clone with repeated antenna
       repair: every check but ``record`` on both levels, every own check passing; the record
       renewed from it
     - +0.999 / +0.101 (func slow)
     - 0 / 0
     - +0.096 / +0.098 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules)
     - 26,473 / 29,536
     - 551,570 / 586,380
   * - `make_release_1v7 <make_release_1v7.rst>`_
     - 44317ff
     - Release 1.7 from a clean checkout: SIGNOFF PASS under --release on both IHP levels, every
       own check and the views check passing; databases equal to run dev17b's
     - +0.999 / +0.101 (func slow)
     - 0 / 0
     - +0.096 / +0.098 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules)
     - 26,473 / 29,536
     - 551,570 / 586,380
   * - `dev18 <make_release_1v8.rst>`_
     - fcc6453
     - ``make release`` on a clean clone with a 2 um seam between the lane SRAM rows that stand
       back to back: SIGNOFF PASS on both levels (record renewed in the clone); the first macro
       area check failed on its own cut's stubs, and was stopped in ``frame_builder``'s own checks
     - +1.041 / +0.087 (frame_builder / bw10, func slow)
     - 0 / 0
     - +0.096 / +0.099 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules); macros' area 0 with main and extra rules
     - 26,430 / 29,476
     - 551,276 / 585,478
   * - `make_release_1v8 <make_release_1v8.rst>`_
     - 1c68719
     - Release 1.8 from a clean checkout: SIGNOFF PASS under --release on both IHP levels,
       every own check and the views check passing but the macro check's broken copy (its
       moved SRAMs lost their wiring); databases equal to run dev18's
     - +1.041 / +0.087 (func slow)
     - 0 / 0
     - +0.096 / +0.099 (fast)
     - 0
     - 0 (router), 0 (KLayout, main rules); macros' area 0 with main and extra rules
     - 26,430 / 29,476
     - 551,276 / 585,478
