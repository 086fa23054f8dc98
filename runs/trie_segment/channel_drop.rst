Channel drop and hold margin
============================

The partition grid has M1 and M2 rails on every row, vertical M5 straps and horizontal M6
straps, each at 5.4 um per rail. The M6 straps are the supply pins, and the block feeds them
from its M7 straps. Sign-off places the sources only where the M7 straps cross the M6 straps,
which is 225 points on VDD and 240 on VSS as ``u_src_hi`` is placed.

Cause
-----

Run 7 missed the specification's 0.5% share for the partition on both rails. From the sign-off ``ir`` logs::

   Net              : VDD
   Worstcase IR drop: 4.10e-03 V
   Percentage drop  : 0.59 %
   Net              : VSS
   Worstcase IR drop: 4.18e-03 V
   Percentage drop  : 0.60 %

Everywhere else the drop stayed under 1.9 mV. The two worst points are clock leaf buffers
(``clkbuf_leaf_1_clk`` at x = 55.8 um and ``clkbuf_leaf_2_clk`` at x = 128.8 um) in the top row
of two pin channels between the memories. The memory halo cuts the rails of a channel row to
1.08 um, so such a row reaches the grid through a single M2 to M5 via stack on each rail. The
M6 straps started at the south edge, and 15 pitches left the top 4.5 um of the core without
one, so the channel's M5 strap carried the buffer's current from the top row down to the last
M6 strap. The VDD current and voltage files of the sign-off run give this split for
``clkbuf_leaf_1_clk``:

.. list-table::
   :header-rows: 1

   * - Section of the path
     - Drop (mV)
   * - Sources to the last M6 strap (y = 77.58 um)
     - 0.43
   * - M5 strap, 0.12 um wide, from y = 77.58 um up to the top row (y = 81.81 um)
     - 1.23
   * - M2 to M5 via stack (3, 2 and 2 cuts) carrying 84.8 uA
     - 2.44
   * - Total
     - 4.10

Fix
---

Two settings of ``flow/trie_segment/pdn.tcl`` were changed:

* The M5 straps are 0.312 um wide instead of 0.12 um. The wider strap gives every M2 to M5
  stack more cuts at each level, and cuts the strap's own resistance by more than half.
* The M6 straps start half a pitch further north (offset 3.213 um instead of 0.513 um). The top
  VDD strap now lies 1.8 um under the top row instead of 4.2 um.

The M6 pitch stays at 5.4 um per rail, so the block still joins the partition from M7 on the
same scheme. The M6 straps of the new grid are centred at y = 4.677 + 5.4k um (VDD) and
y = 4.293 + 5.4k um (VSS), k = 0 to 14. The ``[power]`` source points in the partition's
sign-off configuration were generated again from the new floorplan database and the block's
floorplan, whose M7 straps did not move (8.076 um and 2.676 um from the partition's west edge).

A quick static analysis with the same sources and instance powers, on run 7's routed database
with only its grid rebuilt, ranked the options before the new route. It reads somewhat
differently from sign-off on the same layout (0.567% and 0.641% against 0.585% and 0.597%).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VSS (%)
   * - Run 7 grid
     - 0.567
     - 0.641
   * - M5 straps every 2.7 um
     - 0.631
     - 0.646
   * - M6 straps half a pitch north
     - 0.441
     - 0.510
   * - M5 straps 0.312 um wide
     - 0.287
     - 0.475
   * - Both of the last two
     - 0.238
     - 0.427

Denser M5 straps do not help, because the channel windows are only 1.08 um wide and a strap
lands in one by chance.

Result
------

The grid change and the hold margin below went into run 8, which ran from the floorplan on
with ``make -C flow THREADS=4 trie_segment-final trie_segment-gds``. Sign-off was run for the
``layout`` and ``timing`` groups only. From the new ``ir`` logs::

   Net              : VDD
   Worstcase IR drop: 1.79e-03 V
   Percentage drop  : 0.26 %
   Net              : VSS
   Worstcase IR drop: 2.83e-03 V
   Percentage drop  : 0.40 %

The worst points are still in the top row of the channel at x = 55.8 um, now within the
share on both rails.

Hold margin
-----------

Run 7 left hold at FF with 0.2 ps in sign-off, while flat timing at the block takes 4 to 6 ps
inside a partition. The flow repaired hold to +20.0 ps at global route, and extraction then
took about 22 ps (-2.1 ps in the flow's final report). Hold repair after the tree and at global
route now keeps ``POST_CTS_HOLD_MARGIN`` of 35 ps, while repair at placement, with ideal
clocks, keeps ``HOLD_MARGIN`` at 20 ps. With 35 ps at placement, repair found 1,650 endpoints
to fix and stopped at the buffer cap (RSZ-0060) after 1,573 buffers. After the tree it also reached the default cap of
20% of the instances at 1,836 buffers with +16.3 ps, because nearly every scan link needs a
buffer at that margin. Both post-tree repairs therefore allow 40% (``-max_buffer_percent``).
The tree stage inserted 1,965 hold buffers (558 in run 7) and global route 143 (411).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Static drop, VDD
     - 0.585% (4.10 mV)
     - 0.256% (1.79 mV)
   * - Static drop, VSS
     - 0.597% (4.18 mV)
     - 0.404% (2.83 mV)
   * - Setup at SS, ``func`` (ps)
     - +78.8
     - +50.1
   * - Setup at SS, ``shift`` (ns)
     - +4.72
     - +4.67
   * - Hold at FF, ``func`` and ``shift`` (ps)
     - +0.2
     - +27.1
   * - Hold at TT, both modes (ps)
     - +7.1
     - +39.6
   * - Hold at FF, flow's final report (ps)
     - -2.1
     - +24.4
   * - Placed cells
     - 8,809
     - 10,345
   * - Cell area (um2), utilization
     - 1,101, 55.7%
     - 1,213, 56.6%
   * - Wire length (um)
     - 88,455
     - 94,611
   * - Power (mW)
     - 28.2
     - 28.3
   * - Clock latency and skew at SS (ps)
     - 250.7, 38.6
     - 248.6, 42.6
   * - Detailed route (minutes)
     - 26.1
     - 49.4

The hold buffers cost 28.7 ps of setup at SS in ``func``, which still leaves +50.1 ps. They
also nearly doubled the detailed route. Its first iteration found 3,031 violations, and it
ended clean after 47.5 minutes::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:58:37, elapsed time = 00:47:28, memory = 6583.24 (MB), peak = 7559.60 (MB)

Not checked
-----------

* The full sign-off with ``--record`` was not run, so ``runs/signoff.csv`` still has no row for
  ``trie_segment``. The ``drc``, ``lvs`` and the logic and bench groups were not run on this
  layout. The wider M5 straps in particular have not been through the DRC deck.
* ``trie_segment-check-final`` and ``trie_segment-scan-check`` were not run on the new
  database.
* The M6 pins moved, so the block must read the new ``views/trie_segment.lef``. The views were
  written by ``trie_segment-views`` and were not read back at the block.
* The quick analysis that ranked the grid options is a scratch estimate, not part of the flow.
