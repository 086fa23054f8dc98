Flat timing of the placed block
===============================

This run times the whole block flat with ``tests/flat_timing/run.sh`` at SS and FF in both
modes. The block is the placement stage's database (``4_place_detail.odb``, SHA-256
``dd51655ecfb6be1c...``), whose wires the script estimates from placement as the block flow
does. The partition is the routed netlist and SPEF of partition run 8 (``final.v``
``e13b379da3e34394...``, ``final.spef`` ``9dff67221c4748db...``), read into all four
instances. No figure here is routed at the block level, and the block has no clock tree yet.

.. code-block:: text

   BLOCK_DB=build/flow/fib_lookup/4_place_detail.odb \
     PARTITION_NETLIST=build/flow/trie_segment/final.v \
     PARTITION_SPEF=build/flow/trie_segment/final.spef bash tests/flat_timing/run.sh

Parasitic annotation
--------------------

The first run reported 1,245 partition drivers without parasitics. That count was the number of
lines of ``report_parasitic_annotation -report_unannotated`` that named a partition pin, loads
included, and it had two causes. 320 were the outputs of the tree's dummy loads
(``clkload*/Y``, 80 in each instance), which drive nothing and so have no wire. The other 925
came from the missing block SPEF. ``read_spef -path`` files each partition port net under the
block net above the port, so without the block's part every net that crosses a partition edge
was only partly annotated. 337 partition drivers lost their loads in the block or in the partner
segment, and 588 partition load pins were listed under partly annotated drivers, 532 of them
under block drivers whose networks held no driver and 56 under the partner segment's drivers.
No name failed to match, and no partition net with a wire was missing from the SPEF.

The script now reads parasitics for both levels. With ``BLOCK_DB`` it writes the block netlist
and a placement estimate of its wires (``estimate_parasitics -placement -spef_file``, platform
layer values, clock wires on M5), and a routed block gives its netlist and SPEF instead. The
block SPEF is read first, because a block SPEF read after the partitions would replace the
merged boundary networks. Physical-only cells (the LEF's spacer, well-tap and end-cap classes)
are taken out of both netlists by the script. A driver counts as unannotated only if it has a
load, and each level may leave 0.1% of its drivers unannotated or partly annotated before the run
stops.

.. list-table:: Annotation, every corner and mode
   :header-rows: 1

   * - Level
     - Drivers
     - Annotated
     - Without load
     - Unannotated
     - Partly annotated
   * - Each partition instance
     - 10,921
     - 10,841
     - 80
     - 0
     - 0
   * - Block
     - 12,951
     - 12,945
     - 6
     - 0
     - 0

The six block drivers without load are unused ``reg_addr`` inputs.

Clock model
-----------

Until the block has a tree, its clock is ideal, and each partition's tree is propagated from
its own clock pin. The script starts a generated copy of ``clk`` at the two cells behind each
partition's clock pin, with zero latency and transition there, and copies the clock
uncertainty to it. The block's registers get an ideal latency equal to the mean arrival at the
partitions' registers, memories left out, since the block's tree is to be balanced to the
partitions' own insertion delay. That latency was 206.1 ps at SS and 122.0 ps at FF.

Port registers are the registers that capture a partition's data inputs or launch its data
outputs, in the four port groups. The registers across are those at the other end of the same
paths, block registers, memories or the partner segment's port registers. Skew is the capture
register's arrival minus the launch register's, over every such pair.

.. list-table:: Clock arrival at the port registers (ps)
   :header-rows: 1

   * - Instance
     - Port registers
     - SS min / mean / max
     - FF min / mean / max
     - Skew SS
     - Skew FF
   * - ``u_dst_hi``
     - 214
     - 194.5 / 216.6 / 234.9
     - 113.3 / 130.0 / 145.8
     - -16.5 to +39.8
     - -12.7 to +31.9
   * - ``u_dst_lo``
     - 216
     - 194.5 / 219.0 / 234.9
     - 113.3 / 131.9 / 145.8
     - -20.4 to +39.8
     - -14.9 to +31.9
   * - ``u_src_hi``
     - 214
     - 194.5 / 216.6 / 234.9
     - 113.3 / 130.0 / 145.8
     - -16.5 to +39.8
     - -12.7 to +31.9
   * - ``u_src_lo``
     - 211
     - 194.5 / 219.3 / 234.9
     - 113.3 / 132.1 / 145.8
     - -20.0 to +39.8
     - -14.4 to +31.9

The arrivals are the same in every instance because each tree starts from an ideal edge at its
pin. They lie below the partition's own sign-off figures for its port registers (238.1 to
273.7 ps at SS, 134.4 to 161.8 ps at FF), which count the clock port's driving cell and the
slew it gives the root.

Slack by port group
-------------------

Worst setup slack at SS and hold slack at FF in ``func`` (ps). ``shift`` gives the same hold
figures, and setup slack above 9.2 ns in every group.

.. list-table::
   :header-rows: 1

   * - Port group
     - ``u_dst_hi``
     - ``u_dst_lo``
     - ``u_src_hi``
     - ``u_src_lo``
   * - Lookup in
     - 342.2 / 154.6
     - 364.2 / 107.0
     - 343.1 / 144.7
     - 364.2 / 107.0
   * - Write bus
     - 416.0 / 148.8
     - 422.5 / 149.4
     - 416.8 / 143.7
     - 423.2 / 143.2
   * - Read-back
     - 599.1 / 62.2
     - 626.2 / 61.8
     - 597.4 / 57.9
     - 617.4 / 58.3
   * - Lookup out
     - 364.2 / 107.0
     - 215.5 / 50.7
     - 364.2 / 107.0
     - 616.1 / 63.4

Against the first flat run, setup slack fell and hold slack rose in every group. Three things
changed at once: the block's wires are in, the partitions' trees are propagated, and the block
database is a later placement than the first run's (block run 9).

.. list-table:: Worst over the four instances, SS setup / FF hold (ps)
   :header-rows: 1

   * - Port group
     - First run
     - This run
   * - Lookup in
     - 559.0 / 79.1
     - 342.2 / 107.0
   * - Write bus
     - 602.1 / 81.4
     - 416.0 / 143.2
   * - Read-back
     - 688.2 / 15.6
     - 597.4 / 57.9
   * - Lookup out
     - 559.0 / 6.1
     - 215.5 / 50.7
   * - Block, all paths
     - 107.4 / -22.2
     - -97.2 / 9.5

Block misses
------------

Every partition port group meets timing. The run exits with 2 for ten setup misses at SS in
``func`` (TNS -433.2 ps), none of them in a port group. Eight are the scan inputs into the
partitions' ``scan_in`` pins, which the block constraints time at the functional clock with
half the period outside::

   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_src_lo/_8250_
        1   29.2   42.6   45.0  928.3 v place6672/Y (BUFx6f_ASAP7_75t_R)
        1    1.5   23.0  138.0 1066.3 v u_src_lo/hold5458/Y (BUFx2_ASAP7_75t_R)
                   23.6    1.2 1189.6 v u_src_lo/_8250_/SI (SDFHx1_ASAP7_75t_L)
                         197.4 1138.4   clock network delay (propagated)
                               1092.5   data required time
                                -97.2   slack (VIOLATED)

The placement stage's own report on the same database shows +9.9 ps on this path, timed with
the partition's timing view. Both reach the last block buffer at the same time (722.2 ps after
the ideal edge here, once the 206.1 ps latency is taken off), so the 107 ps between them lies
in the wire into the partition and the partition's side of ``scan_in``, as the view and the
flat netlist time them. The other two misses run from the block's reset register into the
register behind the ``rst_n`` pin of ``u_dst_lo`` and ``u_src_lo`` (-6.9 and -6.2 ps). The
first run's FF hold miss into the next-hop map (-22.2 ps) reads +10.0 ps here.

Runtime
-------

Each session took 58 to 69 s on 3 threads, and the whole run 4 min 37 s, of which about 20 s
went to the block netlist, its placement estimate and the netlist filtering.

Not checked
-----------

The block's wires are a placement estimate, and its clock is ideal, so the block side of every
boundary path and the skew against the block's registers will change with the tree and the
routes. The partition trees start from a zero transition at their pins. The routed block
(``final_logic.v`` and ``final.spef``) has not been timed.
