Routed partition
================

This run takes ``trie_segment`` from placement through the clock tree, global and detailed
route, fill and stream-out, with the port budgets at 565 ps. It ran with
``make -C flow trie_segment-gds`` at 4 threads. Sign-off
(``signoff run signoff/trie_segment.toml -j 4``) passed every check but the static IR drop
and the figure record.

.. image:: routed.png
   :width: 100%

Memories are grey, LVT cells green, fill and RVT cells blue, M5 and M6 wires lilac and pink,
and the south-edge pins red.

.. list-table:: Stage run times
   :header-rows: 1

   * - Stage
     - Minutes
   * - ``trie_segment-floorplan`` (with the scan swap)
     - 0.6
   * - ``trie_segment-place-global``
     - 0.9
   * - ``trie_segment-scan``
     - 0.0
   * - ``trie_segment-place``
     - 0.8
   * - ``trie_segment-cts``
     - 1.1
   * - ``trie_segment-route-global``
     - 1.3
   * - ``trie_segment-route``
     - 26.1
   * - ``trie_segment-final``
     - 0.7
   * - ``trie_segment-gds``
     - 0.1

Detailed routing is nearly the whole run. Its first iteration found 2,537 violations and the
fourth 11, mostly at the memory pins in the pin channels. It ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:35:07, elapsed time = 00:26:08, memory = 4661.85 (MB), peak = 5914.04 (MB)

Timing through the flow
-----------------------

The flow times scan shift at the functional period, with ``scan_en`` free, so from placement
on its worst setup paths run from ``scan_en`` to SE pins. Sign-off holds ``scan_en`` in both
modes.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Overflow
     - Router violations
   * - Placement
     - +27.0
     - +19.3
     -
     -
   * - After the tree and repair
     - +5.5
     - +17.4
     -
     -
   * - Global route, after repair
     - +1.3
     - +20.0
     - 0
     -
   * - Final, extracted, flow constraints
     - +24.8
     - -2.1
     - 0
     - 0
   * - Sign-off, mode ``func``
     - +78.8
     - +0.2
     - 0
     - 0

The flow's final report misses hold by 2.1 ps at FF on one endpoint, and sign-off, with
``scan_en`` and ``test_mode`` held, passes with 0.2 ps to spare. Hold has no margin left for the
block's flat timing.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - pass
     - setup +78.8 ps (SS), hold +0.2 ps (FF), hold +7.1 ps (TT), shift setup +4.72 ns
   * - clocks
     - pass
     - latency 250.7 ps, skew 38.6 ps, port registers 24.0 ps from the mean, clock slew 22.7 ps
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     -
   * - routing
     - pass
     - 88,455 um of wire, 80,839 vias, 0 violations
   * - drc
     - pass
     - 0 judged markers on 36 of 153 windows, 8,934 markers in rules that stock blocks break too
   * - lvs
     - pass
     - memories taken as their LEF pins
   * - placement, macros, grid
     - pass
     - utilization 55.7%, cell area 1,101 um2
   * - power
     - pass
     - 28.2 mW, of which 26.9 mW in the memories
   * - ir
     - fail
     - VDD 0.585%, VSS 0.597%, limit 0.5%
   * - record
     - error
     - no row for ``trie_segment`` in ``runs/signoff.csv``
   * - equiv, rtl, gatesim, structure, crossings, size, bench, coverage, mutants
     - pass
     -
   * - antenna, frozen, rebuilt, levels, goals, faults
     - not applicable
     -

Both IR misses are listed in ``signoff/pending``. The worst drop sits at clock leaf buffers on
the north edge (``clkbuf_leaf_1_clk`` at 55.8, 81.8 um), above the memory row and far from the
south half of the grid, where most of the M6 crossings lie. Curing it needs wider or denser
M5 and M6 straps over the memory row in ``pdn.tcl``, and then a new route.

GDS
---

``trie_segment-gds`` writes ``klayout.lyt`` next to the final DEF from the platform's template
at run time, so that the LEF paths count from the DEF's folder, and streams the DEF with the
platform's ``def2stream.py`` and the LVT, RVT and SLVT cell GDS. The platform has no layout for
``fakeram_256x64``, so it stays an empty cell, which ``GDS_ALLOW_EMPTY`` allows::

   [WARNING] LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

Sign-off's drc and lvs then treat the memories as black boxes, checked by their LEF pins.

Views for the block
-------------------

``build/flow/trie_segment/views/`` holds the routed views:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``trie_segment.lef``
     - Abstract of the routed block, M1 to M6 blocked
   * - ``trie_segment_slow.lib``, ``trie_segment_fast.lib``, ``trie_segment_typical.lib``
     - Timing models, each written in a session with one corner and the extracted SPEF
   * - ``trie_segment.v``
     - Final netlist
   * - ``trie_segment.spef``
     - Extracted parasitics, one file for every corner
   * - ``trie_segment.sdc``
     - Constraints as read for the views, without driving cells
   * - ``trie_segment_scan_chains.txt``
     - Chain order

The kit has one set of extraction rules, so one SPEF serves the slow and the fast corner. The
clock pin is on M5 at (84.012, 0.200) um, the middle of the south edge, and every signal pin
is on the south edge in the order of the interface table. The mean clock arrival at the
registers, which the block's tree must match at the partition's port registers, is 250.7 ps at
SS (sign-off) and 143.4 ps at FF (flow).

Scan
----

``trie_segment-scan-check`` shifts a pattern through both chains of the final netlist
(``tests/scan/shift_check.py``)::

   shift_check: PASS chain 0 scan_in[0] -> scan_out[0]: 489 flops (inverted), first known bit after 489 cycles, 65/65 output bits right, 489/489 flops in place
   shift_check: PASS chain 1 scan_in[1] -> scan_out[1]: 489 flops (inverted), first known bit after 489 cycles, 65/65 output bits right, 489/489 flops in place

The chain check on the final database passed all five items. The placed-design check fails one
item there, because hold buffers and the tree raised the utilization above the floorplan's
target::

   FAIL utilization: 55.2% (cells 1101 um2, macros 6320 um2, core 13437 um2), target 53% +/- 2

Not checked
-----------

* The views were written by running ``abstract.tcl`` for each corner by hand on this final
  database, not through ``trie_segment-views``, to avoid another full run (see below).
* Every stage stamp records the thread count, so a run with another ``THREADS`` repeats every
  stage from synthesis, including the 26 minute detailed route.
* The memories have typical views only, so every memory arc and the memory power are estimates.
* Hold in the views' own sessions, without driving cells, reads -5.8 to -7.1 ps, so flat timing
  at the block must confirm hold at the partition's inputs.
