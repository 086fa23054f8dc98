Block floorplan
===============

The block is built around the 2x2 grid of ``trie_segment`` instances. The destination
segments sit above the spine at R0 and the source segments below it at MX, so that all four
port edges face the spine. A band along the south edge holds the request, result and
register logic with the next-hop map at its west end. The east column holds the two
256x256 block pointer memories, a logic channel, and the two 2048x39 unique block memories.
Every size below is derived in ``flow/fib_lookup/floorplan.tcl`` from the masters in the
database, so the floorplan follows the partition abstract when its size changes.

.. image:: fib_lookup_placed.png

The picture, made by ``flow/fib_lookup/picture.tcl``, shows run 7 of the runs table after
global routing, with the soft blockage over
the spine hatched. Standard cells are too small to show at this scale.

Sizes
-----

The figures are those of the run on the partition's placed abstract (168.048 x 83.16 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - Core margin
     - 1.08
     - Four rows, twenty sites
   * - Pin column
     - 10.80
     - Port buffers and port registers west of the grid
   * - Partition grid
     - 338.26 x 177.12
     - Two abstracts wide with the column gap, two high with the spine
   * - Column gap
     - 2.16
     - Narrower than the 2 um row halo on each side, so it holds no rows
   * - Spine
     - 10.80
     - Forty rows, at most 12 um
   * - East gap
     - 2.16
     - Back of the block pointer memories, no rows
   * - Block pointer memories
     - 33.25
     - Stacked, pins east (R180 below, MY above)
   * - Logic channel
     - 18.90
     - Sixteen-way select, staging register and error correction
   * - Unique block memories
     - 2 x 20.33 + 3.78
     - R0, pins west, the gap again too narrow for rows
   * - Band
     - 45.63
     - The 42 um next-hop map plus 3.5 um, on the row grid
   * - Die
     - 450.036 x 224.910
     - Aspect ratio 2.001

The block pointer memories are turned so that their read ports meet at the middle of the
column. The lower one (rows 0 to 255) is at R180 with its outputs at its top edge, and the
upper one is at MY with its outputs at its bottom edge. Both then lie beside the address
pins of the unique block memories (140.6 to 158.4 um above their origin), which shortens
the pointer chase.

Pins are packed from the south end of the west edge at 0.384 um (eight M4 tracks). This
pitch brings ``clk`` level with the spine (136.14 um), where the trunk to the four
partition clock pins starts. The request, result and register ports then lie beside the
band, which holds their logic. Spreading the pins over the whole edge put the register
port next to the destination row, 100 um from the band, and the read-back path failed by
113 ps (see the record Block placement on the partition abstract).

Every bus is placed most significant bit first, as ``req_dst`` and ``req_src`` are. The
interface specification gives the bit order only for those two.

Rows and taps
-------------

The first floorplan left 5.4 um between the partitions, behind the block pointer memories
and between the unique block memories. After ``tapcell`` cut the rows with its 2 um halo,
1.4 um slivers remained, and every endcap placed in them failed the row check on a
development netlist with the block's ports and macros::

    [WARNING DPL-0004] Placed in rows check failed (1236).
    [ERROR DPL-0033] detailed placement checks failed.

The three gaps were narrowed to 2.16, 2.16 and 3.78 um, below two halos, so that they
receive no rows. The row count fell from 3,567 to 1,678 and the endcaps from 6,472 to
3,356, and ``check_placement`` passed.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch (um)
   * - M1, M2
     - Cell rails
     - 0.018 at 0.54
   * - M5, M6
     - Memory grids only, over each memory and its 2 um halo
     - 0.12 at 2.16, 0.288 at 4.32
   * - M7
     - Block straps, joined to the partitions' M6 pins
     - 0.544 at 10.8
   * - M8
     - Mesh, 7.2 um pitch over the partitions' memory rows
     - 1.6 at 10.8, 2.0 at 7.2
   * - M9
     - Mesh, 14.4 um pitch over the east memory column
     - 1.6 at 21.6, 2.0 at 14.4

M8 and M9 straps cannot be wider than 2 um in this kit, so a widened region takes a finer
pitch as well. The M6 to M7 connections use a cut pitch of 0.078 um and the M8 to M9
connections 0.114 um. ``check_power_grid`` finds every shape of VDD and VSS connected.
Static IR drop has not been run.

Routing layers
--------------

Signals route on M2 to M7, recorded in the database for every later stage. The partition
abstract obstructs M1 to M6 only over its core, which leaves 1.08 um open along three edges.
The floorplan therefore adds M1 to M6 obstructions over each partition outline, except a
0.5 um strip along the pin edge, so that the block reaches the partitions only on M7.

Checks
------

``flow/fib_lookup/check_block.py`` holds the placed block to this floorplan (``make -C flow
fib_lookup-check``). Each check was run once on a copy of the placed database spoiled for
it, and failed as shown.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Spoiled input
     - Message
   * - Aspect ratio
     - Die 1.8 to 2.2
     - Square die
     - ``aspect 1.000 is outside 1.8 to 2.2``
   * - Partition gaps
     - Every gap between neighbours at most 12 um, no overlap
     - East partitions moved 15 um east
     - ``gap u_dst_hi to u_dst_lo is 17.160 um, over 12.0 um``
   * - Partition grid
     - Names, R0 R0 MX MX, rows and columns aligned, band 40 to 50 um, grid at the north edge
     - ``u_src_hi`` at R0
     - ``u_src_hi is at R0, planned MX``
   * - Pin order
     - Every port on the west edge, on M4, south to north in the parser's order
     - ``req_dst[63]`` and ``req_src[63]`` swapped
     - ``pin 17 from the south is req_src[63], planned req_dst[63]``
   * - Macros
     - Fixed, inside the core, on grid, pins on tracks, no overlap, east column facing the
       channel, next-hop map at the band's west end
     - Lower block pointer memory at R0, 10 nm off its track
     - ``... has 523 pins off their tracks``, ``... at R0 does not face east``
   * - Routing layers
     - Signals M2 to M7, VDD and VSS on M7 to M9, no signal above M7, M1 to M6 closed over
       each partition outside its pin strip
     - Top signal layer M8, and a floorplan without the partition obstructions
     - ``signal routing is M2 to M8``, ``u_dst_hi leaves M1 open at (11.90, 141.67)``
