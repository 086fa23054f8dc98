Legalization reach
==================

The first run of ``trie_segment-place`` stopped at the first legalization, right after
``repair_design``::

   [INFO RSZ-0038] Inserted 77 buffers in 47 nets.
   Total Placement Failures:         35
   [INFO DPL-0034] Detailed placement failed on the following 35 instances:
   [INFO DPL-0035]  wire981
   [INFO DPL-0035]  load_slew1000
   [ERROR DPL-0036] Detailed placement failed.

Cause
-----

Every failed cell was a buffer that ``repair_design`` had put on the write bus
(``g_level[0].u_level.u_memory.write_data[45]`` and its neighbours), which runs from the port
registers at the south edge to all nine memories. The buffers sat at the Steiner points of
those nets, between 64 and 75 um from the die's south edge, on top of the memories. The rows
end 1 um below the memories, at about 39 um, and the detailed placer searches only 100 rows
(27 um) up and down by default.

Fix
---

``place_detail.tcl`` gives every ``detailed_placement`` a reach of 500 sites and 200 rows
(54 um), which covers the full memory height of 42 um. The buffers then land below the
memories.

.. list-table::
   :header-rows: 1

   * - Figure
     - Default reach
     - 200 rows
   * - Legalization failures
     - 35
     - 0
   * - Largest displacement at that legalization
     -
     - 37.6 um
