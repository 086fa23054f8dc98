Block back end, first pass
==========================

This record covers the first pass of the block's back end, from the clock tree to the
stream. It ran on a placement older than run 11 of the runs table (12,674 cells, -14.1 ps of
setup after placement), at four threads and with the partition's 35 ps hold margin. The
stages are ``fib_lookup-cts``, ``fib_lookup-route-global``, ``fib_lookup-route-detail``,
``fib_lookup-final`` and ``fib_lookup-gds``. The record Block clock tree covers the same
tree on the later placement. Setup is read at the slow corner and hold at the fast one.

Clock network
-------------

One root buffer beside the ``clk`` port drives four parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Sinks
     - Structure
   * - Register tree
     - 469 registers and 76 clock gates on ``clk``, 3,041 registers behind the gates
     - Built by the tree builder, then balanced by delay buffers at each gate and leaf
   * - Trunk
     - Clock pins of the four partitions
     - Along the spine to a buffer at its middle, then to a buffer between each pair
   * - East memory branch
     - The two 256x256 and the two 2048x39 memories
     - Repeaters along the spine to a collector in the east column, one buffer a memory
   * - West memory branch
     - The next-hop map
     - One repeater down the pin column, one buffer at the memory

A partition's flops see its clock pin's arrival plus its own insertion, so the trunk is
balanced to the register tree's mean arrival less that insertion. The insertion is the mean
arrival at the partition's 978 registers from its clock pin, measured on its extracted final
database with the pin driven ideally, as its timing views were written: 211.9 ps at the
slow corner and 127.7 ps at the fast one. With the BUFx2 port driver of the partition's own
constraints, the same database reads 248.6 ps at the slow corner.

The memories are clocked 50 ps ahead of the registers, because each of their inputs needs
50 ps of hold and they have about 700 inputs. Delay buffers go at the root of whichever
branch is early, until every branch is within half a stage (12 ps) of its target at the
slow corner.

Tree builder
------------

The tree builder treats the clock gates like macros and gives them a tree of their own. Left
to itself, it clustered the 76 gates 336 um wide, and its latency balancing then put nine
delay buffers at the root of the ungated registers, whose arrivals spread from 530 to
786 ps. With ``-no_insertion_delay`` the gates join the registers' tree, but every gated
branch then arrives later by its own depth (365 to 675 ps). That stage needed 4,788 hold
buffers and left port registers 152 ps from the mean.

The gates' tree now has clusters of at most 20 gates within 100 um, with
``-balance_levels``. A balancing pass then groups the registers by where they join the
ungated tree, a gate's clock pin or a leaf buffer's input, and gives every group that is
early of the 90th percentile delay buffers at its entry. It took 213 buffers in three
rounds.

Two more faults showed on the way. Memory clock buffers copied from the nearest leaf
buffer hung on leaves that the builder had left late, and hold repair then stopped at its
buffer cap (RSZ-0060, 7,389 buffers, -121 ps at a 256x256 data input), so the memories now
have branches of their own. Setup repair swapped clock buffers to SLVT, which took 43 ps
from the register tree and nothing from the trunk, so the clock buffers are set
``dont_touch`` before repair. The clock gates stay free, because repair must buffer their
enables (RSZ-3006 otherwise).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless stated
     - Gates on the registers' tree
     - Balanced tree and branches
   * - Register arrivals (ps)
     - 338.5 to 638.6
     - 709.1 to 816.5
   * - Mean register arrival (ps)
     - 493.8
     - 732.0 (444.1 fast)
   * - Port registers, furthest from the mean (ps)
     - 152.4
     - 25.7 (44.7 fast)
   * - Partition pins (ps)
     - 322.5
     - 520.3 (310.0 fast)
   * - Trunk plus insertion against the mean (ps)
     - +40.6
     - +0.2 (-6.3 fast)
   * - Memories (ps)
     - 395.4 to 528.9
     - 685.6 to 703.6
   * - Hold buffers added
     - 4,788
     - 5,767
   * - Setup WNS, TNS after repair (ps)
     - -154.1, -1,476
     - -75.5, -1,658
   * - Hold WNS after repair, fast (ps)
     - +26.8
     - +23.3
   * - Cells, taps aside
     - 18,067
     - 19,318

The four partition pins arrive within 0.1 ps of each other. The memories came out 28 to
46 ps ahead of the mean rather than 50, because the register mean moved by 3 ps after the
branches were balanced and the east branch settled 9 ps late. The skew that
``report_clock_skew`` gives (420 ps for setup) lies between a late register and an early
clock gate: each gate is clocked ahead of its registers by the depth of its own branch, so
paths to gate enables see that skew. The register spread comes from about 80 registers in
the east column, which the builder reaches through one BUFx24 over long wires, up to 85 ps
after the 90th percentile. The hold buffers feed flops and logic all over the block, many
of them on scan links, which the flow times at the functional clock.

Routing
-------

Global routing uses the layers of the global route record: signals on M2 to M7, the clock
on M4 to M7, and M8 given to the router with no capacity, so that M7 stays open over the
partitions. It converged with no overflow in 2 min 10 s.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 22.5%
     - 0
   * - M3
     - 14.2%
     - 0
   * - M4
     - 10.1%
     - 0
   * - M5
     - 10.5%
     - 0
   * - M6
     - 8.2%
     - 0
   * - M7
     - 5.8%
     - 0

On the global-route parasitics, setup fell from -75.5 ps to -309.8 ps. The worst paths end at
the next-hop map's address pins, whose nets leave the map's west edge into the pin column
and take a long detour there::

    _08618_/Y (OA21x2_ASAP7_75t_L)                               1347.2
    u_nexthop_map.u_memory.u_macro/addr_in[4] (fakeram7_256x34)  1842.3   slew 1112.5
                                                                 -309.8   slack (VIOLATED)

Design repair found 110 slew violations and buffered 104 nets. Setup repair at this stage then took about 25 minutes
to reach -110.4 ps, and hold repair had not ended after a further 17 minutes with 505
endpoints, so the stage now runs without timing repair by default. Without it the stage took
8.2 minutes and ended at -203.4 ps of setup (TNS -7.9 ns) and -8.2 ps of hold at the fast
corner, with 19,462 cells. Slew violations remain at the read-back registers and on a few
nets near the pin column (worst 479 ps against the 320 ps limit). The kit has no antenna
rules, so repair and check found nothing.

Detailed routing did not finish. Its first iteration reached 40% of the die in 33 minutes at
10.4 GB with 1,092 markers, and the run was ended 36 minutes in, before its next progress
report. No DRC count, final database, SPEF or routed stream exists from this pass.

The stream script was run on a DEF of the global-route database. It merged the kit's cells
and the partition's own stream (4 copies, 7.66 million shapes), left the memories as empty
cells, and counted the block's own grid and vias on every layer from M1 to M9 and V1 to V8.
Given five copies to expect, or no pattern for empty cells, it failed as it should. The via
check compares the technology vias used by the DEF's signal routes with those streamed, and
has not yet met a routed DEF.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Clock tree, repair and reports
     - 8.2
   * - Global route without timing repair
     - 8.2
   * - Global route with setup repair only
     - about 35
   * - Detailed route
     - stopped after 36
