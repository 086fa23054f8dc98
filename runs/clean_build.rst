Build from an empty build folder
================================

``make signoff THREADS=4`` ran on a clean clone of commit 8d21d3a with an empty build folder,
beside the block's ECO rounds. It was stopped 3 hours in, during the block's detailed route,
because the rest (detailed route, three ECO rounds, sign-off) would not have ended within the
working session and its router competed with the ECO's for memory. Nothing of it is in the
README's figures.

Stages that ran
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result against the main build folder
   * - Partition, synthesis to views and GDS
     - 57
     - LEF, Liberty at three corners and netlist identical; GDS and SPEF identical but for their
       write dates (runs/trie_segment/rebudget.rst, section Frozen views)
   * - Block synthesis, floorplan, global placement, scan, detailed placement
     - 3.5
     - ``1_synth.v``, ``2_floorplan.odb``, ``3_place_global.odb``, ``3_scan.odb``,
       ``4_place_detail.odb`` and the chain file identical
   * - Block clock tree
     - 11.4
     - Log identical but for paths. The database differs in 9 bytes: the trunk delay buffers
       ``clk_delay_3`` and ``clk_delay_4`` carry each other's master and placement flags.
   * - Block global route
     - 40.5
     - Differs: -203.9 ps of setup at SS after repair (run 29: -326.3 ps), hold -38.9 ps at FF
       (run 29: -24.9 ps), 16,127 cells (15,790)

The partition and the block up to detailed placement repeat exactly at 4 threads. The clock
tree stage does not: two of its trunk buffers came out swapped, and global route then went
its own way. The cause is not found. Its log prints the same figures in both runs, so the
swap happens after the last figure the stage prints, in the legalization or the dont_touch
pass at its end. Until it is found, a block run from an empty folder gives figures of its own,
and the README's figures come from the main build folder's runs.
