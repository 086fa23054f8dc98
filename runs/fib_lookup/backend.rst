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
