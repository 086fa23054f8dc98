Runs
====

Each level keeps its own table and records: ``trie_segment/runs.rst`` and
``fib_lookup/runs.rst``. The table below gathers the runs that decided something at both
levels. Timing is setup WNS at SS and hold WNS at FF, in ps. Routed partition figures are
sign-off's, with extracted parasitics. Placed figures use ideal clocks and estimated
parasitics, and every memory arc rests on the kit's typical-only memory views, so those are
estimates. Area is standard-cell area without taps, fill and memories, where the run recorded it.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2) or cells
   * - trie_segment 1
     - Synthesis
     -
     -
     -
     -
     -
     - 682 (4,942 cells)
   * - trie_segment 4
     - Detailed placement, no scan
     - +120.4
     - 0
     - +20.0
     - 0 (trial global route)
     -
     - 806
   * - trie_segment 5
     - Detailed placement with two scan chains
     - +16.0
     - 0
     - +19.9
     -
     -
     - 915
   * - trie_segment 7
     - Routed, GDS, full sign-off (fails IR drop only)
     - +78.8
     - 0
     - +0.2
     - 0
     - 0
     - 1,101
   * - trie_segment 8
     - Routed, GDS, sign-off layout and timing groups pass
     - +50.1
     - 0
     - +27.1
     - 0
     - 0
     - 1,213
   * - trie_segment 9
     - Full sign-off of run 8's layout, SIGNOFF PASS
     - +50.1
     - 0
     - +27.1
     - 0
     - 0
     - 1,213
   * - fib_lookup 3
     - Global route, spine under a soft blockage
     - -242.6
     -
     - +7.6
     - 0
     -
     - 11,479 cells
   * - fib_lookup 7
     - Global route, partitions obstructed on M1 to M6
     - -485.6
     - -485.6
     - +9.5
     - 0
     -
     - 11,724 cells
   * - fib_lookup 8
     - Global route, station RTL
     - -778.2
     -
     -
     - 1,305
     -
     - 12,593 cells
   * - fib_lookup 9
     - Detailed placement, station RTL, flow-mode test inputs at 10%
     - -30.1
     - -30.1
     - +9.1
     -
     -
     - 12,667 cells
   * - fib_lookup 12
     - Global route, port registers below their pins, M8 as a zero-capacity guard
     - -155.3 (-48.5 functional)
     - -137.4 (functional)
     - +8.6
     - 0
     -
     - 12,082 cells
   * - fib_lookup 13
     - Detailed placement, chain inputs at 10% at the functional clock (reverted)
     - +2.9 (+26.8 functional)
     - 0
     - +9.5
     -
     -
     - 12,071 cells
   * - fib_lookup 15
     - Clock tree, hold repair stopped at its cap
     - -121.8 (-53.4 functional)
     - -127,423
     - -79.5
     -
     -
     - 20,153 cells
   * - fib_lookup 18
     - Global route, chains kept by clock gate, design repair
     - -318.0 (-195.5 functional)
     - -337,831
     - -27.2
     - 0
     -
     - 16,032 cells
   * - fib_lookup 19
     - Routed, GDS, full sign-off (open: timing, clocks, slew, IR drop, DRC, n-well taps)
     - -44.6 functional (sign-off)
     - -99.6 functional
     - -18.6 (sign-off), -37.2 (flat)
     - 0
     - 0 (router); deck: see fib_lookup/routed.rst
     - 16,286 cells
   * - trie_segment 12
     - Routed on the one rebudget, SIGNOFF PASS, views frozen, release run SIGNOFF PASS
     - +18.3 (sign-off)
     - 0
     - +26.8 (sign-off)
     - 0
     - 0 (router); deck passed
     - 10,751 cells
   * - trie_segment 13
     - Routed with buffers at the test control pins, SIGNOFF PASS on the constraints whose
       ``shift`` mode leaves ``scan_en`` and ``test_mode`` free, views frozen
     - +13.7 (sign-off)
     - 0
     - +19.5 (sign-off)
     - 0
     - 0 (router); deck passed
     - 10,729 cells
   * - fib_lookup 29
     - Routed on the frozen partition, first ECO round, full sign-off (open: timing, port
       skew, slew, n-well taps)
     - -32.8 functional (sign-off)
     -
     - -3.9 (sign-off), -2.0 (flat, port groups)
     - 0
     - 0 (router); deck passed
     -
   * - fib_lookup 31
     - Run 29's layout after the second and third ECO rounds, full sign-off (open: setup, clock
       slew of three pins, n-well taps)
     - -2.6 functional (sign-off)
     - -2.6 functional
     - +0.4 (sign-off), -1.0 (flat, block's own paths)
     - 0
     - 0 (router); deck passed
     - 16,143 cells
   * - fib_lookup 32
     - Run 31 after the fourth ECO round, full sign-off SIGNOFF OPEN (open: the n-well taps
       item's tool row only)
     - +5.5 functional (sign-off)
     - 0
     - +10.1 (sign-off), -1.0 (flat, block's own paths)
     - 0
     - 0 (router); deck passed
     - 16,184 cells
   * - fib_lookup 33
     - Run 32 after the fifth ECO round, full sign-off SIGNOFF OPEN (open: the n-well taps
       item's tool row only), flat timing passes
     - +9.3 functional (sign-off)
     - 0
     - +10.1 (sign-off), +2.9 (flat, block's own paths)
     - 0
     - 0 (router); deck passed
     - 16,208 cells
   * - fib_lookup 34
     - The current flow from an empty build folder (clock tree without mirroring, three ECO
       rounds), full sign-off SIGNOFF FAIL (failed: slew on two pins; open: the n-well taps
       item's tool row); flat timing misses hold (runs/clean_build.rst)
     - +9.7 functional (sign-off)
     - 0
     - +8.8 (sign-off), -1.8 (flat, block's own paths)
     - 0
     - 0 (router); deck passed
     - 16,425 cells
   * - fib_lookup 35
     - Run 34's second-round database through the third ECO round with its two fixes (a
       repeater on a long load's wire, input hold guard 30 ps), full sign-off SIGNOFF OPEN
       (open: the n-well taps item's tool row only), flat timing passes (runs/clean_build.rst)
     - +14.2 functional (sign-off)
     - 0
     - +9.8 (sign-off), +0.3 (flat, block's own paths)
     - 0
     - 0 (router); deck passed
     - 16,618 cells
   * - fib_lookup 36
     - The current flow from an empty build folder on partition run 13 (three ECO rounds and a
       threshold swap step), full sign-off on the constraints whose ``shift`` mode leaves both
       test controls free SIGNOFF OPEN (open: the n-well taps item's tool row only), flat
       timing passes (runs/clean_build.rst)
     - +12.6 functional (sign-off)
     - 0
     - +10.1 (sign-off), +10.1 (flat, block's own paths)
     - 0
     - 0 (router); deck passed
     - 16,383 cells

Block run 10 (stations moved into boxes in the band after global placement) placed at
-72.6 ps and its global route was stopped unfinished after 29 minutes; the change was
reverted (``fib_lookup/station_fences.rst``).

Other records: ``function/bench_and_mutants.rst`` (bench, coverage and mutants at both
levels), ``flat_timing/first_flat.rst`` and ``flat_timing/placed_block.rst`` (flat timing of the
block with four partition instances), ``scan/final_shift.rst`` (scan shift on final netlists), ``scan/shift_mode.rst`` (shift mode
timing through the clock gates),
``targets/targets.rst`` (targets outside sign-off), and for the block
``fib_lookup/threshold_swaps.rst``, ``fib_lookup/global_route.rst``, ``fib_lookup/clock_tree.rst``, ``fib_lookup/scan_order.rst``
and ``fib_lookup/routed.rst``.
