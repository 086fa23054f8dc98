Test control buffers (run 13)
=============================

Run 13 is the partition rebuilt by ``make layout THREADS=4`` after its placement stage began to
put a buffer beside the ``scan_en`` and ``test_mode`` pins. Every stage from detailed placement
on ran again. The constraints are the ones whose ``shift`` mode leaves both test controls free
(runs/scan/shift_mode.rst).

Cause
-----

Run 12, rebuilt from an empty build folder and identical to its frozen views
(``check_frozen.py`` PASS), was signed off again on the new constraints with
``signoff run signoff/trie_segment.toml -j 6 --record``. Timing passed in both modes, and the
electrical group failed on one item::

   FAIL  electrical   12 of 13 items passed, 47 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_en, test_mode
   SIGNOFF FAIL trie_segment (not signed off): 27 passed; failed: electrical; ...

The item asks for a buffer at every port that switches. While the old ``shift`` mode held both
controls at 1 and the ``func`` mode at 0, neither port switched in any mode, so the item passed
them. In run 12's netlist ``scan_en`` drives the test-enable OR gate of the clock gates
(``OR2x4``) beside two buffers, and ``test_mode`` drives that OR gate alone. Every other input
meets a register or a buffer.

Fix
---

``flow/trie_segment/place_detail.tcl`` inserts a ``BUFx2_ASAP7_75t_R`` on each of the two
port nets at the pin, before ``repair_design``, and legalization moves it into the row. Repair
then sized the ``scan_en`` buffer up to ``BUFx24_ASAP7_75t_L`` for its 978 scan enables.

Sign-off
--------

``signoff run signoff/trie_segment.toml -j 6 --record`` on run 13 gave::

   SIGNOFF PASS trie_segment: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Run 12 and run 13 at sign-off, on the new constraints
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Electrical, port buffers
     - fails on ``scan_en`` and ``test_mode``
     - passes
   * - Setup slack, ``func``, SS (ps)
     - +18.3
     - +13.7 (``upd_wdata[14]`` into its register)
   * - Hold slack, ``func``, FF (ps)
     - +26.8
     - +19.5 (``_8425_/QN`` to ``_8183_/SI``)
   * - Setup slack, ``shift``, SS (ns)
     - +4.558
     - +4.542 (``scan_en`` to a scan enable)
   * - Hold slack, ``shift``, FF (ps)
     - +26.8
     - +19.5
   * - Timed endpoints
     - 6,469
     - 6,469
   * - Port skew, SS (ps)
     - 22.3
     - 20.8
   * - Clock slew, TT (ps)
     - 22.1
     - 23.4
   * - Cells placed, cell area (um2)
     - 10,751, 1,239.5
     - 10,729, 1,245.3
   * - Wire length (um)
     - 96,192
     - 96,380
   * - Drop, VSS
     - 0.404%
     - 0.404%
   * - Power (mW)
     - 28.28
     - 28.28
   * - Detailed route
     - 0 violations
     - 0 violations, 24.5 minutes

The partition's insertion, which the block's tree is balanced to, is 215.9 ps at SS, 161.8 ps
at TT and 131.0 ps at FF (run 12: 213.9, 159.8 and 129.1 ps).

Frozen views
------------

From run 13 on, the block, the flat timing and the hand-off use these files in all four places
(SHA-256, and the digest with the write dates of the GDS and SPEF left out, as
``flow/handoff/check_frozen.py`` reads it):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Content SHA-256, dates left out
   * - ``final.gds``
     - ``4c338310c7ab461801b9d5b388c0d8591432253045815f9495446b814caa0847``
     - ``fc5133da5dec9ffde7f17c2d240de4ca5fc78a46c365931b6fee06af281d351e``
   * - ``views/trie_segment.lef``
     - ``59457530a6a1a6ec06c857eacf757c70368d2c455402baa144b3d1c14a836ebb``
     - ``59457530a6a1a6ec06c857eacf757c70368d2c455402baa144b3d1c14a836ebb``
   * - ``views/trie_segment_slow.lib``
     - ``ce30a11c07e58ee830b4c7e6f5abbfd68d108980f0b265f469b9940dd33a6555``
     - ``ce30a11c07e58ee830b4c7e6f5abbfd68d108980f0b265f469b9940dd33a6555``
   * - ``views/trie_segment_typical.lib``
     - ``8bd0fa2c25856472b6147c87ab2c38bd1e54d88dc0e7adcd60520209f10d3852``
     - ``8bd0fa2c25856472b6147c87ab2c38bd1e54d88dc0e7adcd60520209f10d3852``
   * - ``views/trie_segment_fast.lib``
     - ``42173a4f82bffb8260026d6512437792a6e7638f5026f78e5dd23852d1d6d026``
     - ``42173a4f82bffb8260026d6512437792a6e7638f5026f78e5dd23852d1d6d026``
   * - ``views/trie_segment.v``
     - ``eea7a1104e370bd1d520834ce8344a9818b28cd2be254a807e4ef240e4ccc5f6``
     - ``eea7a1104e370bd1d520834ce8344a9818b28cd2be254a807e4ef240e4ccc5f6``
   * - ``views/trie_segment.spef``
     - ``fcd883772ce042319a4de65ecdf73152840a301f0d205c551a6bddcab9b76fd2``
     - ``b0f242dd73134a6b938f9d61ac1efefddd603f37df97e6e1af63f1e7ea59214f``

Repeat build
------------

Run 13 was built a second time from an empty build folder, in a fresh clone of commit 29d6798,
with ``make -C flow THREADS=4 trie_segment-views trie_segment-gds`` (detailed route 31.9
minutes, beside the block's third ECO round). ``check_frozen.py`` gave PASS on all seven views:
the LEF, the three timing views and the netlist are identical byte for byte, and the GDS and
SPEF differ only in their write dates. The final database, DEF and netlist were identical too.
