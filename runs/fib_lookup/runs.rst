Block runs
==========

Every run below is ``make -C flow fib_lookup-route`` or a stage of it, with ideal clocks,
5% derates and 28 ps setup uncertainty. Setup is at the slow corner and hold at the fast
corner. The flow's constraints leave ``scan_en`` and ``test_mode`` free, so the setup
figures count the test inputs at the functional clock. The functional column holds both
low, as the ``func`` mode does. Partition timing comes from the planning abstract in runs
1 to 3 and from the partition's placed abstract after that, and memory timing from the
kit's typical views, so every figure here is an estimate. From run 14 on the clocks are
propagated through the built tree, and from run 18 on the setup figures at global route
count the scan enable's tree into the flops' ``SE`` pins at the functional clock (-318 ps),
which sign-off times in the shift mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Setup WNS (ps)
     - Functional WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cells
     - Record
   * - 1
     - First floorplan, 5.4 um gaps
     - Detailed placement
     - Not reached
     -
     -
     -
     -
     -
     - Block floorplan
   * - 2
     - Gaps below two row halos, partition synthesized as a black box
     - Placement
     - +2.1
     - +3.1
     - 0
     - +9.9
     -
     - 10,720
     - Block synthesis
   * - 2
     -
     - Global route
     - -2,693
     -
     -
     - +7.1
     - 594
     -
     - Spine congestion
   * - 3
     - Soft blockage over the spine
     - Placement
     - -119.0
     - -113.1
     - -2,996
     - +9.5
     -
     - 11,479
     - Spine congestion
   * - 3
     -
     - Global route
     - -242.6
     -
     -
     - +7.6
     - 0
     -
     - Spine congestion
   * - 4
     - Partition abstract, pins packed south with ``clk`` at the spine, SLVT in timing repair
     - Placement
     - -58.6
     - +13.8
     - -214.5
     - +9.3
     -
     - 11,362
     - Block placement
   * - 4
     -
     - Global route
     - -155.9
     -
     -
     - +9.1
     - 0
     -
     - Block placement
   * - 5
     - M1 to M6 obstructions over the partitions
     - Global route
     - -702.3
     - -702.3
     -
     - +9.1
     - 0
     -
     - Block placement
   * - 6
     - Design and setup repair on the routed parasitics
     - Global route
     - Stopped (GRT-0232)
     -
     -
     -
     -
     -
     - Block placement
   * - 7
     - Design repair only on the routed parasitics
     - Global route
     - -485.6
     - -485.6
     -
     - +9.5
     - 0
     - 11,724
     - Block placement
   * - 8
     - RTL with write bus and read-back stations
     - Placement
     - -66.5
     - -21.8
     - -281.2
     - +9.8
     -
     - 12,593
     - Block placement
   * - 8
     -
     - Global route
     - -778.2
     -
     -
     -
     - 1,305
     -
     - Block placement
   * - 9
     - Flow-mode input delay of ``scan_en`` and ``test_mode`` at 10% of the period
     - Placement
     - -30.1
     - -30.1
     - -30.1
     - +9.1
     -
     - 12,667
     - Test input delay
   * - 10
     - Stations moved into fences in the band
     - Placement
     - -72.6
     - -72.6
     - -240.4
     - +9.1
     -
     - 15,202
     - Station fences
   * - 10
     -
     - Global route
     - Stopped after 29 min
     -
     -
     -
     -
     -
     - Station fences
   * - 11
     - Scan flops swapped in at the floorplan, 550 port registers fixed below their partition pins
     - Placement
     - -5.3
     - +9.9
     - -96.8
     - +9.5
     -
     - 12,082
     - Global route
   * - 11
     -
     - Global route, 2 iterations (probe)
     -
     -
     -
     -
     - 71,211
     -
     - Global route
   * - 12
     - M8 given to the router with no capacity
     - Global route
     - -155.3
     - -48.5
     - -137.4 (functional)
     - +8.6
     - 0
     -
     - Global route
   * - 13
     - Chain inputs at 10% of the period in the flow and func modes (reverted, see Clock tree)
     - Placement
     - +2.9
     - +26.8
     - 0
     - +9.5
     -
     - 12,071
     - Clock tree
   * - 14
     - Register tree, trunk to the partitions, hold repair capped
     - Clock tree
     - -123.9
     - -44.1
     - -92,483
     - -53.4
     -
     - 20,135
     - Clock tree
   * - 15
     - Run 14 with the chain inputs back at half the period
     - Clock tree
     - -121.8
     - -53.4
     - -127,423
     - -79.5
     -
     - 20,153
     - Clock tree
   * - 16
     - Global route of run 15, no repair
     - Global route
     - -331.7
     - -210.8
     - -364,844
     - -80.1
     - 0
     - 20,153
     - Clock tree
   * - 17
     - Detailed route of run 16's flow, rerun at commit d065b8c (stopped in its first pass for run 18)
     - Detailed route
     -
     -
     -
     -
     - 0
     - 20,153
     - Block chain order and hold repair
   * - 18
     - Chains kept by clock gate, partition chains between block flops, hold margin 10 ps,
       design repair at global route
     - Global route
     - -318.0
     - -195.5
     - -337,831
     - -27.2
     - 0
     - 16,032
     - Block chain order and hold repair; Global route
   * - 19
     - Run 18 with setup (test controls low) and hold repair at global route
     - Global route
     - -318.0
     - -70.0
     - -326,293
     - -2.2
     - 0
     - 16,286
     - Global route
   * - 19
     - Detailed route, fill, extraction and stream of run 19, full sign-off
     - Routed
     - -294.8
     - -44.6
     - -218,417
     - -18.6
     - 0
     - 16,286
     - Block routed, streamed and signed off
   * - 20
     - Timing ECO on run 19's routed database (draft, stopped: setup repair crashed, the
       ECO's detailed route reached 220,295 violations at 20%)
     - Detailed route
     -
     -
     -
     -
     -
     -
     - Block routed, streamed and signed off
   * - 21
     - New grid (M8 and M9 2 um at 7.2 um), memories tapped on the register tree, long clock
       leaves split, slew repair after hold repair at global route
     - Global route
     - -353.4
     - -32.3
     - -359,053
     - -11.4
     - 0
     - 16,384
     - Global route
   * - 21
     - Detailed route (0 violations, 148 min at 12 threads beside other jobs), fill,
       extraction and stream of run 21, full sign-off
     - Routed
     - -339.3
     - -28.0
     - -296,666
     - -44.4
     - 0
     - 16,384
     - Block routed, streamed and signed off
   * - 22
     - Timing ECO on run 19's routed database, second attempt (repair and global route
       worked, detailed route stopped at 8 shorts and hung)
     - Detailed route
     -
     -
     -
     -
     -
     -
     - Block routed, streamed and signed off
   * - 23
     - Rebuild from synthesis on partition run 11's views with run 21's tree, the reference for the port branches
     - Clock tree
     - -82.7
     - -31.7
     - -38,314
     - +8.4
     -
     -
     - `Block clock tree, port branches <clock_tree.rst>`_
   * - 24
     - Port registers on leaves of their own, each tapped on estimated stage delays
     - Clock tree
     -
     -
     -
     -
     -
     -
     - `Block clock tree, port branches <clock_tree.rst>`_
   * - 25
     - Port leaf taps measured and corrected, one stage at the tap, two leaves a tree net
     - Clock tree
     -
     -
     -
     -
     -
     -
     - `Block clock tree, port branches <clock_tree.rst>`_
   * - 26
     - As run 25 with the read-back gate tapped as a leaf, leaves split with their driver, double spacing on non-leaf clock nets
     - Clock tree
     - -116.8
     - -21.2
     - -57,541
     - +7.9
     -
     -
     - `Block clock tree, port branches <clock_tree.rst>`_
   * - 26
     - Global route of run 26, then detailed route (20 shorts to the supply nets on M3 left after the fifth pass, still running)
     - Global route
     - -239.8
     - -131.6
     - -214,385
     - -9.3
     - 0
     -
     - `Block clock tree, port branches <clock_tree.rst>`_
   * - 27
     - Port taps kept off delay chains and single-sink nets, every leaf tapped on its own
     - Clock tree
     -
     -
     -
     -
     -
     -
     - `Block clock tree, port branches <clock_tree.rst>`_
   * - 28
     - A branch for each interface with one tap on the tree, stage corrections at branch and leaf
     - Clock tree
     - -104.3
     - +1.7
     - -41,513
     - +6.9
     -
     -
     - `Block clock tree, port branches <clock_tree.rst>`_
   * - 28
     - Global route of run 28 (stopped with ``GRT-0232`` in the incremental route after design repair)
     - Global route
     - -239.0
     -
     -
     - -49.5
     - 0 before repair
     -
     - `Block clock tree, port branches <clock_tree.rst>`_
   * - 26
     - Final stage and stream of run 26 by the stages' own commands, full sign-off
     - Routed
     - -226.8
     - -40.1
     - -152,646
     - -15.0
     - 0
     -
     - `Block routed, streamed and signed off <routed.rst>`_
   * - 29
     - The frozen partition (run 12), run 28's interface branches, insertion read from the views
     - Clock tree
     - -60.3
     - +1.7
     - -23,593
     - +8.4
     -
     - 15,043
     - `Block run 29 <run29.rst>`_
   * - 29
     - Repairs with overflow allowed and every net routed again after each, port branches on
       the default rule
     - Global route
     - -326.3
     - -326.3
     - -84,877
     - -24.9
     - 0
     - 15,790
     - `Block run 29 <run29.rst>`_
   * - 29
     - Detailed route (0 violations, 79.2 min), final stage from the detailed route, sign-off
       stopped for memory before ir and drc
     - Routed
     - -143.5
     - -112.6
     - -50,702
     - -16.7
     - 0
     -
     - `Block run 29 <run29.rst>`_
   * - 29
     - Post-route ECO (291 buffers, 105 resized, 777 nets rerouted, 0 violations), full sign-off
     - Routed
     -
     - -32.8
     -
     - -3.9
     - 0
     -
     - `Block run 29 <run29.rst>`_
   * - 30
     - Second ECO round on run 29: late launches moved up their branch, late request leaves
       sized up, hold repair keeping setup (41 buffers, 101 nets rerouted, 0 violations)
     - Routed
     -
     - -11.5
     -
     - -9.3
     - 0
     -
     - `ECO rounds <eco_rounds.rst>`_
   * - 31
     - Third ECO round on run 30: moves again, drivers of moved pins sized up, repeaters on two
       detoured read-back words (21 buffers, 68 nets rerouted, 0 violations), full sign-off
     - Routed
     -
     - -2.6
     -
     - +0.4
     - 0
     - 16,143
     - `ECO rounds <eco_rounds.rst>`_
   * - 32
     - Fourth ECO round on run 31: a leaf buffer for the three far select clock pins, buffers
       beside four slow read station launches (41 buffers, 91 nets rerouted, 0 violations),
       full sign-off SIGNOFF OPEN on the n-well taps item only
     - Routed
     -
     - +5.5
     -
     - +10.1
     - 0
     - 16,184
     - `ECO rounds <eco_rounds.rst>`_
   * - 33
     - Fifth ECO round on run 32: hold buffers at the 24 endpoints of input port paths under
       20 ps at FF (59 nets rerouted, 0 violations), full sign-off SIGNOFF OPEN on the n-well
       taps item only, flat timing passes
     - Routed
     -
     - +9.3
     -
     - +10.1
     - 0
     - 16,208
     - `ECO rounds <eco_rounds.rst>`_
   * - 34
     - The current flow from an empty build folder: clock tree without the mirroring step,
       detailed route (0 violations) and three ECO rounds (656, 127 and 466 nets changed, each
       routed with 0 violations), full sign-off SIGNOFF FAIL on slew at one read-back register
       (335.3 ps), flat timing misses hold by 1.8 ps at FF
     - Routed
     -
     - +9.7
     -
     - +8.8
     - 0
     - 16,425
     - `Clean build <../clean_build.rst>`_
   * - 35
     - Run 34's third ECO round again, with a repeater on the 168 um read-back wire and a 30 ps
       input hold guard (167 endpoints; 843 nets changed, 0 violations), full sign-off SIGNOFF
       OPEN on the n-well taps item only, flat timing passes
     - Routed
     -
     - +14.2
     -
     - +9.8
     - 0
     - 16,618
     - `Clean build <../clean_build.rst>`_
   * - 36
     - The current flow from an empty build folder on partition run 13: detailed route and
       three ECO rounds (739, 468 and 469 nets changed, each routed with 0 violations), then
       threshold swaps of 19 cells without rerouting; full sign-off in both modes on the current
       constraints SIGNOFF OPEN on the n-well taps item only, flat timing passes
     - Routed
     -
     - +12.6
     -
     - +10.1
     - 0
     - 16,383
     - `Threshold swaps <threshold_swaps.rst>`_
