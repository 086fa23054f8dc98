Clock tree and global route
===========================

The figures below are from run 6, with the port budgets at 659 ps.
``trie_segment-cts`` builds one tree from the ``clk`` pin with a BUFx12 root and BUFx4, BUFx8
and BUFx12 (LVT) in the tree. Clock wires are estimated on M5 (``set_wire_rc -clock -layer
M5``), because the platform's default estimate charges nearly three times M5's resistance.
After the tree the stage sets ``::clock_tree_built``, reads the constraints again so that the
port delays count from the mean register arrival, and repairs setup and then hold with a
20 ps margin at both corners. ``trie_segment-route-global`` routes on M2 to M6 with a 0.25
layer adjustment and repairs once more on the global routes.

The tree builder found 21 clock nets (the root and the outputs of the 19 clock gates and of
the read-back gate). It put the nine memories and the clock gates on one macro tree of 28
sinks, and the 228 ungated registers on a register tree behind four delay buffers. The
memories were left on the macro tree. Their arrivals straddle those of the registers, and
the paths into and out of the memories had over 180 ps of setup slack at placement.

Insertion delay
---------------

The insertion delay is the mean clock arrival at the registers, as the constraints measure
it for the port budgets. From ``5_cts.log`` and ``6_route_global.log``::

   clock clk at slow: 978 registers, mean 272.1 ps, 251.0 to 307.0 ps, 232 port registers 260.5 to 307.0 ps (at most 34.9 ps from the mean), 9 macros 245.3 to 323.3 ps
   clock clk at fast: 978 registers, mean 155.3 ps, 140.5 to 185.2 ps, 232 port registers 156.0 to 185.2 ps (at most 29.9 ps from the mean), 9 macros 138.7 to 210.5 ps

.. list-table::
   :header-rows: 1

   * - Figure (global route)
     - SS
     - FF
   * - Mean register arrival (ps)
     - 272.1
     - 155.3
   * - Register arrivals (ps)
     - 251.0 to 307.0
     - 140.5 to 185.2
   * - Port registers, largest distance from the mean (ps)
     - 34.9
     - 29.9
   * - Memory clock pins (ps)
     - 245.3 to 323.3
     - 138.7 to 210.5

Sign-off allows the port registers 5% of the period (47 ps) from the mean.

Timing
------

.. list-table::
   :header-rows: 1

   * - Point in the flow
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Setup TNS (ps)
     - Hold TNS (ps)
   * - After the tree, before repair
     - -41.7
     - -37.5
     - -8,696
     - -4,801
   * - After the tree and repair
     - -1.1
     - +16.3
     - -1.1
     - 0
   * - Global route, before repair
     - -30.3
     - -13.2
     - -4,920
     - -123
   * - Global route, after repair
     - +4.3
     - +10.0
     - 0
     - 0

Hold repair after the tree inserted 464 buffers and after global route 163 more. Both stopped
short of the 20 ps margin (``RSZ-0064 Unable to repair all hold checks within margin``),
because the input paths that need the hold buffers are also the worst setup paths. An input
port has a minimum input delay of 0 from the mean arrival, but its register can be clocked
up to 47 ps after a register that is close to the mean (FF, ``in_key[25]`` to ``_8494_``), so
the path needs six BUFx2 at FF, which cost about 180 ps at SS. Those paths then end at -1 ps
to +4 ps of setup slack. Global route had no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              205477         38316           18.65%             0 /  0 /  0
   M3              254891         38710           15.19%             0 /  0 /  0
   M4              199259         25959           13.03%             0 /  0 /  0
   M5              255927         22319            8.72%             0 /  0 /  0
   M6              227568         28097           12.35%             0 /  0 /  0
