Sign-off's lvs wells item on the block
======================================

Sign-off's lvs ``wells`` item fails on the block with the same figure on runs 29 to 31, again
with signoff 1.6d on run 31's stream, and on runs 32 and 33::

   fail wells: 884 n-wells reach no tap (fill every row): 266.136,167.94 um, 266.136,164.16 um, 266.136,159.84 um, 266.136,167.4 um, 266.136,149.04 um and 879 more

The partition passes the same item on its own stream. The tool writes no list of the points
and no script for the item, so the count was read against the stream with
``tests/wells/wells_by_instance.py --transistors`` (KLayout), which splits each location's
n-wells by whether they hold a transistor (gate 7/0 over active 11/0, outside the tap cells)
and by the taps that they touch.

What the item counts
--------------------

Each partition instance holds 470 n-wells, and 221 of them hold a transistor. 4 x 221 = 884,
the item's figure. The item judges those n-wells against the block's own taps only, because
it does not see the taps inside the partition. Every one of them touches the partition's taps.

.. list-table:: N-wells of run 31's stream
   :header-rows: 1

   * - Location
     - N-wells
     - No transistor
     - With a transistor
     - On a block tap
     - On partition taps only
     - On no tap
   * - each partition instance
     - 470
     - 249
     - 221 (70 full-width rows, 151 stubs beside the memories)
     - 0
     - 221
     - 0
   * - block's own cells
     - 826
     - 237
     - 589
     - 589
     - 0
     - 0

The five points that the item lists are full-width rows of ``u_dst_lo`` that hold transistors,
each with 10 partition taps. On the partition's own stream the split is the same (221 and 249),
and there the partition's taps are cells of the top, so the item passes.

A probe confirmed the rule on a copy of run 31's stream. One n-well box drawn in the top cell
(182.6,138.4 to 183.3,179.4 um) joins the 70 full-width rows of ``u_dst_lo`` to a tapped block
n-well in the channel below it. The item then read 814 (884 - 70), and the first points that it
listed were stubs of ``u_dst_lo`` that hold transistors. The same run failed ``devices`` on the
drawn box, as it should, so the box is no fix and the stream is not changed.

Properties that were ruled out: the orientation of the taps (each n-well has taps of all four
orientations), taps missing at the ends of an n-well, n-wells made of pieces or split by gaps
(all 470 merged n-wells are plain boxes), row parity and the distance to the nearest block tap
(10.4 to 29.3 um for the listed rows). Run 26's figure (852 = 4 x 213) was not checked, because
no stream of that partition is kept.

Outcome
-------

The layout is not the cause: every row is filled, and every n-well that holds a transistor
touches a tap of its own level. The item stays open on its 'tool:' row in signoff/pending with
this explanation. ``make wells`` stands in and now also runs the count by level on the block's
stream, which fails (status 1) on a copy of the stream with the block's taps left of x = 100 um
removed.

The item was tried again with signoff 1.6d on the clean build's block, a layout of its own (the
fixed flow's detailed route taken straight to its final stage and stream, ``FL_ECO=0``, in a
folder of its own; not a sign-off layout). ``signoff run signoff/fib_lookup.toml --only lvs``
read the same count in 244 s, 6 of the 7 lvs items passing::

   OPEN  lvs          6 of 7 items passed, 244 s
           fail wells: 884 n-wells reach no tap (fill every row): 266.136,167.94 um, ...

The count does not follow the block's layout, which is new from the clock tree on, and stays
4 x 221, the partition's n-wells that hold a transistor.
