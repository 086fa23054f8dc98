Block synthesis with the partition as a black box
=================================================

The top must be synthesized with ``trie_segment`` as a black box, so that its netlist holds
four partition instances and the block's own logic only. The first run used the common
synthesis stage with ``trie_segment`` named as a black box. That script elaborates with
``read_slang`` and no hierarchy, so the frontend had already flattened the partitions when
the black box pass ran::

    Warning: Selection "trie_segment" did not match any module.

The netlist then held the logic of all four partitions, 36 of their 256x64 memories among
its macros.

The block now has its own stage script, ``flow/fib_lookup/synth.tcl``, which names the
partition to the frontend with ``--blackboxed-module``. The rest of it maps as the common
stage does (same libraries, barred cells and flop mapping), so the block follows the
project's flop rules. Two further faults came up on the way:

* With the partition's Liberty also read as a cell library, ``hierarchy`` stopped on a
  parameter of the RTL (``Module `trie_segment' ... does not have a parameter named
  'level'``). The black box is therefore built from the RTL ports alone, and the Liberty is
  read only by OpenROAD.
* The black box import copies the partition's local parameters onto each instance, and
  OpenROAD's netlist reader rejects them (``[ERROR STA-0171] ... 1_synth.v line 55154,
  syntax error``). The script strips them from the written netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Common stage
     - Block stage
   * - Cells
     - 26,328
     - 8,308
   * - Flops
     - 6,340
     - 2,935
   * - Clock gates
     - 146
     - 70
   * - Macros
     - 41
     - 9 (five memories, four partitions)
   * - LVT, RVT, SLVT cells
     - 99.3%, 0.6%, 0%
     - 99.0%, 0.8%, 0%

The block stage can go once the common stage passes ``--blackboxed-module`` for the modules
that it is given as black boxes.
