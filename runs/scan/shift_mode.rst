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

Block run 35's database was lost with an earlier build folder, so the block's before figures
come from block run 36, the block rebuilt on partition run 13 (runs/clean_build.rst). The before
column is ``signoff run signoff/fib_lookup.toml --only timing`` from a checkout of the
constraints before the change (commit 95edc0f), and the after column the full sign-off with
``--record`` on the current ones, both on the database of run 36's third ECO round. The final
database adds only the threshold swaps of 19 cells on two functional paths and one slew
violator (runs/fib_lookup/threshold_swaps.rst), and its ``shift`` figures are the same.

.. list-table:: Block ``shift`` mode at sign-off, run 36
   :header-rows: 1

   * - Figure
     - Old constraints
     - New constraints
   * - Timed endpoints (sign-off figure, both modes)
     - 16,856
     - 20,450
   * - Setup, SS (ns)
     - +4.585 (``rst_n`` to ``u_request_port.slot_valid``)
     - +3.886 (``scan_en`` to a scan enable in ``u_key_ring``)
   * - Setup, FF (ns)
     - +4.707
     - +4.247
   * - Hold, SS (ps)
     - +26.1
     - +26.1
   * - Hold, FF (ps)
     - +10.1
     - +10.1

The worst hold is the same key ring chain link in both modes and in both columns
(``u_key_ring.g_row[1].stored[6]`` to ``stored[13]``). The
``shift`` mode's port skew now counts all 3,510 registers, since both test controls reach every
one of them, and reads 91.8 ps at SS against the mode's 0.5 ns.

On the routed netlists of run 36 (``final_logic.v`` with the partition's ``final.v`` in four
places), ``make constraint-test`` with ``BLOCK_NETLIST`` and ``PARTITION_NETLIST`` gives these
counts of data pins with a setup and a hold path in the ``shift`` mode:

.. list-table:: Routed run 36, ``shift`` mode
   :header-rows: 1

   * - Netlist
     - Data pins
     - Old constraints
     - New constraints
   * - Block's own pins
     - 11,210
     - 984 (3,510 scan enables held constant)
     - 11,210
   * - Partition pins in the block
     - 14,400
     - 3,818 (3,946 held constant)
     - 14,366 (34 tied in the hi instances)
   * - Partition alone
     - 3,600
     - 1,053 (978 held constant)
     - 3,600

Flat timing (``make flat-timing``) already left both controls free in its ``shift`` run. On run
36 it passes in both modes, and the specification (section Partition timing budget) gives its
port group table.
