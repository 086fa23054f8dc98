Shift mode timing through the clock gates
=========================================

Cause
-----

The ``shift`` mode of both constraint files held ``scan_en`` and ``test_mode`` at 1 by case
analysis. Both reach the test enable of every clock gate (``scan_en | test_mode`` into the
``SE`` pin of each ``ICGx1_ASAP7_75t_R``), and OpenSTA 3.1.0 passes no clock edge through a
clock gate whose test enable is a constant 1. Every register behind a clock gate was therefore
unclocked in the ``shift`` mode: its scan input had no setup or hold check, and the chain links
that leave it had no launch. No warning is printed, and ``check_setup`` does not list those pins.
Sign-off's ``shift`` mode passed at both levels on that basis, and the hand-off copied the same
constraints.

Fix
---

The ``shift`` mode now leaves both controls free, as the layout flow's own mode does. It times
every chain link and every data path at the 10 ns shift clock. The ``func`` mode still holds
both low.

``make constraint-test`` (``tests/constraints/run.sh``, run in CI) synthesizes both levels
from the RTL and asks, in each sign-off mode, whether every register and memory data pin has a
setup path and a hold path. A pin held at a constant is counted apart. It fails on the old
constraints and passes on the new ones, and it catches three bad sets on every run: both
controls high in ``shift``, ``test_mode`` alone high at the block, and one clock gate's enable
held high in ``func``.

.. list-table:: Data pins with a setup and a hold path, old and new constraints
   :header-rows: 1

   * - Netlist and mode
     - Data pins
     - Old constraints
     - New constraints
   * - Partition, quick netlist, ``func``
     - 1,644
     - 1,644
     - 1,644
   * - Partition, quick netlist, ``shift``
     - 1,644
     - 894
     - 1,644
   * - Block's own, quick netlist, ``func``
     - 4,190
     - 4,190
     - 4,190
   * - Block's own, quick netlist, ``shift``
     - 4,190
     - 518
     - 4,190
   * - Partition run 12 routed netlist, ``shift``
     - 3,600
     - 1,053 (978 scan enables held constant)
     - 3,600
   * - Partition run 13 routed netlist, ``shift``
     - 3,600
     -
     - 3,600

In the block's quick netlist with the four partitions linked in, 34 data pins of the two hi
instances have no path in either mode. The block ties their inputs, so they hold a constant, and
the check counts them apart. In a routed netlist the ``func`` mode holds all 978 scan enables
of the partition constant, and the other 2,622 pins are timed.

Partition sign-off
------------------

The before column is ``signoff run signoff/trie_segment.toml --only timing`` on a checkout of
the constraints before the change, and the after columns are the full sign-off on the new ones.

.. list-table:: Partition ``shift`` mode at sign-off
   :header-rows: 1

   * - Figure
     - Run 12, old constraints
     - Run 12, new constraints
     - Run 13, new constraints
   * - Timed endpoints (sign-off figure)
     - 5,472
     - 6,469
     - 6,469
   * - Setup, SS (ns)
     - +4.677
     - +4.558 (``scan_en`` to a scan enable)
     - +4.542
   * - Setup, FF (ns)
     - +4.835
     - +4.695
     - +4.696
   * - Hold, SS (ps)
     - +56.4
     - +56.4
     - +39.7
   * - Hold, FF (ps)
     - +26.8
     - +26.8
     - +19.5
   * - Verdict
     - timing passed (only the timing groups ran)
     - SIGNOFF FAIL on the electrical item's port buffers
     - SIGNOFF PASS, 28 checks

The worst shift hold is the same chain link as in ``func`` (``_8425_/QN`` to ``_8183_/SI``),
since hold does not depend on the period. Freed, the two test controls switch in the ``shift``
mode, so sign-off asked for a buffer at each pin, which run 13 adds
(runs/trie_segment/port_buffers.rst).

Block
-----

Block run 35 was signed off on the old constraints. Its report was kept only in a build folder
that this machine no longer has, so the block's own before figures for the ``shift`` mode are
not recorded. On the quick netlist the old ``shift`` mode timed 518 of the block's 4,190 data
pins (table above).

The block is being rebuilt on partition run 13 (block run 36, runs/clean_build.rst). It has
been routed through two of its three ECO rounds. Its sign-off in both modes, flat timing and the
hand-off on the new constraints have not run.
