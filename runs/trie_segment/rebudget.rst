Partition rebuilt on the one rebudget (run 12)
==============================================

Run 12 is the partition rebuilt by ``make -C flow THREADS=4 trie_segment-views trie_segment-gds``
on the revised constraint set that the specification derives from the flat timing of block
run 26 (Timing, partition budget before and after the rebudget). Every stage from global
placement on ran again, since each reads the constraints.

Change
------

.. list-table:: Port budgets in ``constraints/trie_segment.sdc`` (ps, from the mean clock arrival)
   :header-rows: 1

   * - Port group
     - Run 11, max / min
     - Run 12, max / min
   * - Lookup in
     - 565 / 0
     - 565 / 0
   * - Write bus
     - 565 / 0
     - 600 / 0
   * - Read-back
     - 565 / 0
     - 565 / -35
   * - Lookup out
     - 565 / 0
     - 565 / -20

The minimum output delays hold in the ``shift`` mode too, since hold does not depend on the
period. The sign-off port limits ask for a maximum of at least 60% of the period and a minimum of
at most zero, which both sets meet.

Sign-off
--------

``signoff run signoff/trie_segment.toml -j 3`` failed only on ``record``, since setup slack had
moved from 0.050 to 0.018 ns. The same run with ``--record`` gave::

   SIGNOFF PASS trie_segment: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Run 11 and run 12 at sign-off
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Setup slack, SS (ps)
     - +50.1
     - +18.3
   * - Hold slack, FF (ps)
     - +27.1
     - +26.8
   * - Cell area (um2)
     - 1,213.3
     - 1,239.5
   * - Cells, without taps, fill and memories
     - 10,345
     - 10,751
   * - Hold buffers, tree stage and global route
     - 1,965 and 143
     - 1,211 and 441
   * - Detailed route
     - 0 violations
     - 0 violations, 28.8 minutes
   * - Power (mW)
     - 28.26
     - 28.28

The worst setup path is now the write bus: ``upd_wdata[6]`` at the 600 ps budget, through the
eight BUFx2 hold buffers that the zero minimum input delay needs, into its register, +18.3 ps.

The partition's own insertion, which the block's tree is balanced to, is now written by the
view sessions (``trie_segment_CORNER.lib.insertion``): 213.9 ps at SS, 159.8 ps at TT and
129.1 ps at FF (run 11, measured by hand the same way: 211.9 ps and 127.7 ps).

Frozen views
------------

From run 12 on, the block, the flat timing and the hand-off use these files in all four
places, and the partition is rebuilt only for a reason from a report (SHA-256):

The partition built again from an empty build folder (``make signoff`` on a clean clone of
commit 8d21d3a, 4 threads) gave the same LEF, Liberty at the three corners and netlist, byte
for byte. Its GDS and SPEF differed only in the dates that each write stamps: 546 bytes of the
library's and the cells' dates (``BGNLIB``, ``BGNSTR``) in the GDS and the ``*DATE`` line of
the SPEF. The third column gives each file's digest with those dates left out, and
``flow/handoff/check_frozen.py`` accepts a file that matches either column. A stream with one
bit of geometry changed and a SPEF with one value changed were seen to fail it.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Content SHA-256, dates left out
   * - ``final.gds``
     - ``0432e1783d12824c924f3cd6080553f8d800b0172879fc4c096ba6a55fc72623``
     - ``647e2072e921e2482d5bbe26f6ddfcbd80ad7f6d50a452d410a2c35f354b70ea``
   * - ``views/trie_segment.lef``
     - ``b5e4d8c91d96e1c82e19ec7f3de200fc73a8578cf57b76e4584f02ca8ca83c70``
     - ``b5e4d8c91d96e1c82e19ec7f3de200fc73a8578cf57b76e4584f02ca8ca83c70``
   * - ``views/trie_segment_slow.lib``
     - ``bc602097ccf5e213ef80c7a4b58c861e063acc7a24586d94a8cbf53f04c622ce``
     - ``bc602097ccf5e213ef80c7a4b58c861e063acc7a24586d94a8cbf53f04c622ce``
   * - ``views/trie_segment_typical.lib``
     - ``58804e7ae2d17f2445d8369f102687c105f8011965dfb43defb670845b7034a9``
     - ``58804e7ae2d17f2445d8369f102687c105f8011965dfb43defb670845b7034a9``
   * - ``views/trie_segment_fast.lib``
     - ``5b7d0ed84e4a25dd31e9dfb1373d710865f4ba6a0f835647e0cda40bd29e90c2``
     - ``5b7d0ed84e4a25dd31e9dfb1373d710865f4ba6a0f835647e0cda40bd29e90c2``
   * - ``views/trie_segment.v``
     - ``ade17e51ce78a377f18f71d97388298ec7f95925c51244410933f834c39cb42d``
     - ``ade17e51ce78a377f18f71d97388298ec7f95925c51244410933f834c39cb42d``
   * - ``views/trie_segment.spef``
     - ``b86477989539836ffb21ddfcc7b760b4187d8f69e25dc920cefa49b70eeab446``
     - ``256dff5b755a3881faf64364b358d5c99ddf3bcc1ef1896365efe3a9ae9179ac``

Run 13 replaced these views, with a buffer at each test control pin (port_buffers.rst).
