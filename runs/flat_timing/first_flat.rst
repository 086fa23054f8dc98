First flat timing
=================

This run times the whole block flat with ``tests/flat_timing/run.sh``: the placed block of
block run 9 (commit 2904df4), written from its database, and the routed partition netlist of
partition run 7 with its SPEF in all four instances, at SS and FF in both modes. The block had
no parasitics and the clock was ideal, so every figure is an estimate. Physical-only cells
(taps and fill) were taken out of both netlists first, since the script stops on any cell that
does not link.

.. code-block:: text

   BLOCK_NETLIST=fib_lookup_logic.v PARTITION_NETLIST=trie_segment_logic.v \
     PARTITION_SPEF=trie_segment.spef CLOCK_TREE_BUILT=0 bash tests/flat_timing/run.sh

The script's summary for SS in ``func`` (setup / hold, ps)::

   == SS func: SPEF in the partition level only, 1245 of its drivers unannotated, pin loads elsewhere, ideal clock, 0 unconstrained endpoints
     u_dst_hi lookup_in      602.3 /     168.5
     u_dst_lo lookup_out     563.2 /      68.1
     u_src_lo read_back      688.2 /      44.4
     block                   107.4 /       9.6  (setup TNS 0.0)

and for FF::

     u_dst_lo lookup_out     714.6 /       6.1
     block                   333.3 /     -22.2  (setup TNS 0.0)
   flat_timing: VIOLATED

Every partition port group has positive setup and hold slack in every instance. The one miss
is inside the block: hold at FF from ``u_update_unit.bus_data`` into the next-hop map's data
pins (-22.2 ps), which the flow's placement-stage hold repair, timed with the block's own
constraints, did not see. The per-group table is in the specification's partition timing
budget. Not checked: parasitics of the block, the clock trees, and the 1,245 partition drivers
that the SPEF left unannotated.
