Memory edge
===========

The first complete placement failed one item of the placed-design check::

   FAIL memory edge: 9 memories not flush with the north core edge
   19 passed, 1 failed

Cause
-----

The floorplan script snapped each memory's y origin down to the M4 track pitch (48 nm), so that
its M4 pins sit on tracks. The core top was at 81.000 um, and 81.000 - 42.000 um is not a
multiple of 48 nm, so every memory moved 24 nm down and left a sliver of core above it.

Fix
---

The script now keeps the memories flush with the north edge and grows the core height by
whole row pairs (0.54 um) until that edge lies on the M4 pitch. The core went from 79.92 to
81.00 um high, and the check passed all 20 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Die
     - 168.048 x 82.080 um
     - 168.048 x 83.160 um
   * - Memory top below the core edge
     - 24 nm
     - 0
   * - Utilization
     - 53.7%
     - 53.0%
   * - Worst setup slack (SS)
     - +121.3 ps
     - +120.4 ps
   * - Worst hold slack (FF)
     - +19.9 ps
     - +20.0 ps
