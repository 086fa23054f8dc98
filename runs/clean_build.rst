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
       ``clk_delay_3`` and ``clk_delay_4`` and the hold buffer ``hold8519`` have other
       orientations (section Cause).
   * - Block global route
     - 40.5
     - Differs: -203.9 ps of setup at SS after repair (run 29: -326.3 ps), hold -38.9 ps at FF
       (run 29: -24.9 ps), 16,127 cells (15,790)

The partition and the block up to detailed placement repeat exactly at 4 threads. The clock
tree stage did not: three of its buffers came out in other orientations, and global route then
went its own way.

Cause
-----

Two runs of the clock tree stage on the same input at 4 threads, with a database written after
each step, were identical up to the last ``detailed_placement`` and differed first after
``optimize_mirroring``, in orientation only (9 instances between those two runs, among them
``clk_delay_1``, ``clk_delay_3``, ``clk_delay_4``, ``clk_delay_6``, ``clk_port_delay_46`` and
``clk_port_delay_47``; 6,503 to 6,506 mirrored cells a run). The stage stacks its trunk delay
buffers in one column a row apart, so each link between two of them is a two-pin net of the
same length (517 database units), and mirroring either buffer of a pair shortens it. The
command visits nets of equal length in an order that follows memory addresses, so whichever
buffer comes first is mirrored. The hold buffer chains have the same kind of tie.

The stage now leaves ``optimize_mirroring`` out. Three runs of it gave the same database byte
for byte (sha256 e33b0dfe...), for 0.8% more half-perimeter wirelength than the main build's
stage (325,395.9 against 322,737.4 um) and -61.5 ps of setup at SS before global route
(-60.3 ps). The main build's runs 29 to 33 were made with the command in place, so the fixed
stage does not reproduce them, and the block after the clock tree has to be built again to
give figures of its own. The block's placement stage and the partition's still run
``optimize_mirroring``. They repeated in the clean build, but the same kind of tie can occur
there.

The fixed stage from the main build's placement
-----------------------------------------------

The flow of commit b06f9e9 ran in a build folder of its own, on copies of the partition's
build and of the block's stages up to detailed placement, which the clean build had shown to
repeat byte for byte (``make -C flow THREADS=4 fib_lookup-gds``). It was stopped in the first
ECO round to free the cores for the main build's fifth round, so none of its figures are
sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fixed flow
     - Main build (run 29)
   * - Clock tree, database
     - sha256 e33b0dfe..., the same as the three test runs of the fixed script
     - b5392189...
   * - Clock tree, functional setup and fast hold before global route (ps)
     - 0.0 and +9.8
     - +1.7 and +8.4
   * - Global route after repair, functional setup at SS (ps)
     - -144.1
     - -326.3
   * - Global route after repair, hold at FF (ps)
     - -26.4
     - -24.9
   * - Cells after global route
     - 15,869
     - 15,790
   * - Detailed route
     - 0 violations, 80.1 min at 12 threads beside other jobs
     - 0 violations, 79.2 min

The fixed flow's global route reads 182 ps better setup than run 29's. Whether it keeps that
lead after the ECO rounds is not known, since no round ran to its end in that folder.

Its first ECO round was started again from the stored detailed route with the flow of commit
45b1370. It read -106.6 ps of functional setup on the extracted parasitics (run 29: -143.5 ps
after its detailed route, before its first round), repaired to +2.9 ps on estimates with 289
buffers and 43 resized cells, and rerouted 655 nets. Its detailed route stopped twice with
``DRT-1231`` on pins of cells that the round had not touched::

   [ERROR DRT-1231] Pin u_key_ring.g_row\[8\].stored\[35\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_table_stage.column_39\[2\]$_DFF_P_/SI does not have access point

The stage unrouted each named net and routed again, as it is written to do, and its third and
last attempt was running when the work stopped (11 and 33 minutes for the first two). The
one-site padding of new cells, which the ECO records name as the suspected cure for this
error, did not prevent it here.
