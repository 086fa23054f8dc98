Trie segment runs
=================

Run 8 is what ``make -C flow trie_segment-gds`` gives with the current flow, at 4 threads. Run 7
passed every sign-off check but the static drop, and run 8 passed the layout and timing groups.
Timing up to run 4 is read at the end of ``trie_segment-place`` with ideal clocks, from run 6
at the last stage reached with the propagated tree, and from run 7 on from sign-off. Every
figure includes 5% OCV and 28 ps setup and 8 ps hold uncertainty. Setup is the slow corner
(SS) and hold is the fast corner (FF). The memories have a typical view only, so every memory
arc is an estimate. Cells and cell area leave out taps, endcaps and fill. DRC is the router's violation count.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - 1
     - Synthesis
     -
     -
     -
     -
     -
     - 682
     - 4,942
     - `First synthesis <first_synthesis.rst>`_
   * - 2
     - Detailed placement, stopped at legalization (DPL-0036)
     - +158.7 after ``repair_design``
     -
     -
     -
     -
     -
     -
     - `Legalization reach <legalization_reach.rst>`_
   * - 3
     - Detailed placement, placed-design check failed
     - +121.3
     - 0
     - +19.9
     -
     - not run
     - 805
     - 6,310
     - `Memory edge <memory_edge.rst>`_
   * - 4
     - Detailed placement, check passed, abstract written
     - +120.4
     - 0
     - +20.0
     - 0 (trial global route)
     - not run
     - 806
     - 6,324
     - `First placement <first_placement.rst>`_
   * - 5
     - Detailed placement with scan chains, check passed
     - +16.0
     - 0
     - +19.9
     -
     - not run
     - 915
     - 6,661
     - `Scan insertion <scan_insertion.rst>`_
   * - 6
     - Detailed route (input and output delay 659 ps)
     - +4.3 at global route
     - 0
     - +10.0 at global route
     - 0
     - 0
     - 1,098
     - 8,805
     - `Clock tree and global route <clock_tree.rst>`_
   * - 7
     - Signed off but for IR drop (input and output delay 565 ps)
     - +78.8
     - 0
     - +0.2
     - 0
     - 0
     - 1,101
     - 8,809
     - `Routed partition <routed_partition.rst>`_
   * - 8
     - Layout and timing groups of sign-off passed (M5 straps 0.312 um, M6 straps half a pitch
       north, 35 ps hold margin after the tree)
     - +50.1
     - 0
     - +27.1
     - 0
     - 0
     - 1,213
     - 10,345
     - `Channel drop and hold margin <channel_drop.rst>`_
   * - 9
     - Full sign-off of run 8's layout: SIGNOFF PASS, figures recorded
     - +50.1
     - 0
     - +27.1
     - 0
     - 0
     - 1,213
     - 10,345
     - `Partition sign-off <signoff_pass.rst>`_
   * - 10
     - Run 8's layout with the M4 pads of the result memory's partly covered supply vias
       trimmed at the final stage; SIGNOFF PASS
     - +50.1
     - 0
     - +27.1
     - 0
     - 0
     - 1,213
     - 10,345
     - `M4 via pads <m4_via_pads.rst>`_
   * - 11
     - Run 10's layout, timing views written with no output load and with the early
       clock-to-output arrival in the typical and fast views
     - +50.1
     - 0
     - +27.1
     - 0
     - 0
     - 1,213
     - 10,345
     - `Timing views for hold <timing_views.rst>`_
   * - 12
     - Rebuilt on the one rebudget (write bus 600 ps, read-back and lookup outputs held
       35 and 20 ps after the clock); SIGNOFF PASS, views frozen
     - +18.3
     - 0
     - +26.8
     - 0
     - 0
     - 1,240
     - 10,751
     - `Partition rebuilt on the rebudget <rebudget.rst>`_
   * - 13
     - Rebuilt with a buffer at the ``scan_en`` and ``test_mode`` pins, which switch in the
       ``shift`` mode that now leaves them free; SIGNOFF PASS, views frozen
     - +13.7
     - 0
     - +19.5
     - 0
     - 0
     - 1,245
     - 10,729
     - `Test control buffers <port_buffers.rst>`_
