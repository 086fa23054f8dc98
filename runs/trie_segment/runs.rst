Trie segment runs
=================

Run 4 is what ``make -C flow ci`` gives with the current flow, at 4 threads. Timing is read at the end of ``trie_segment-place`` with ideal
clocks, 5% OCV, 28 ps setup and 8 ps hold uncertainty and parasitics estimated from placement.
Setup is the slow corner (SS) and hold is the fast corner (FF). The memories have a typical
view only, so every memory arc is an estimate. Cells and cell area leave out taps and endcaps.
No run has reached routing yet, so the DRC count is not available.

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
