First synthesis
===============

The first synthesis of ``trie_segment`` maps the RTL with Yosys to the SS Liberty of the LVT
and RVT cells, with the nine ``fakeram_256x64`` memories as black boxes and ABC's delay target
at the 941 ps period. Flops are mapped only to DFFHQNx1 to x3, which have scan twins, and the
19 clock gates stay as the ICGx1 cells of the ``clock_gate`` wrapper. The counts come from
``build/flow/trie_segment/reports/synth_cells.txt``::

   cells                            4942
   cells without buffers/inverters  4123
   buffers and inverters            819
   flops                            978
   clock gates                      19
   macros                           9
   LVT cells                        4914 (99.4%)
   RVT cells                        19 (0.4%)
   SLVT cells                       0 (0.0%)

Yosys reports 682.3 um2 of standard cells, 42% of it in flops, and 6,874 um2 with the
memories' Liberty area. The count excludes nothing: memories,
clock gates and the tie cell are in the 4,942.

Result
------

The partition is much smaller than the requirement's estimate of 22,000 cells and below the
bottom-up estimate of 5,000 to 8,000. Its nine memories (6,320 um2) are 90% of the area that
the utilization counts, so the memory row sets the partition size (see
`Floorplan size <floorplan_size.rst>`_). ABC picks LVT for almost every cell because it has
the same area as RVT and less delay. The RVT cells are the clock gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - First synthesis
   * - Cells
     - 5,000 to 8,000
     - 4,942
   * - Cell area
     -
     - 682 um2
   * - Memory area
     - 9 x 702 um2
     - 6,320 um2
