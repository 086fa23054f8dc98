M4 via pads at the result memory
================================

The block's sign-off deck run on block run 19 reported 30 ``M4.W.3`` markers (no M4 height of
an even multiple of 24 nm) inside ``u_src_hi`` and ``u_src_lo``, all at partition x 147.2 to
147.3 um::

   M4.W.3 159.104 48.222 159.104 48.318
   M4.W.3 159.24 48.222 159.24 48.318

Cause
-----

Where the M5 supply straps of the memory grid cross the memories' M4 supply pins, the grid
places M4 to M5 vias. In one column at the result memory (``u_result.u_memory.u_macro``,
orientation MY) a strap covers only part of the pins, and there the grid used a two-cut via
(``VIA45_1_2_58_58``) whose M4 pad is the whole overlap, 136 x 96 nm, the full pin height.
Every other V4 via of the grid has a pad 24 nm tall. The memories stream out as empty cells, so
each 96 nm pad stands alone in the GDS. The via is used 55 times, at every supply pin of that
column, so the dst instances carry the same pads. The block's deck checks sampled windows, and
those reached only the 30 markers in the src instances.

Fix
---

The final stage trims the M4 pad of every via definition with M4 as its bottom layer whose pad
height is an even multiple of 24 nm: its vertical enclosure is set to 0, so the pad shrinks to
the cut row, as on the grid's other V4 vias. The cuts and the 27 nm side enclosure stay. A
taller pad (120 nm) was not used, because it would put supply metal on the memory's M4
obstruction. The stage prints::

   final: VIA45_1_2_58_58 M4 pad now 0.024 um tall, 0.096 um before

The kit's M4 and V4 rule sections, run flat with klayout over the whole partition stream as a
probe (not part of the flow), gave:

.. list-table::
   :header-rows: 1

   * - Rule
     - Before
     - After
   * - M4.W.3
     - 110
     - 0
   * - M4.W.1, M4.W.2, M4.W.5, M4.S.1, M4.S.2, V4.M4.EN.1
     - 0
     - 0
   * - M4.S.3, M4.S.4, M4.S.5
     - 12, 6, 322
     - 12, 6, 322
   * - V4.M5.AUX.2
     - 41,190
     - 41,190

No marker is new. The M4.S and V4.M5.AUX.2 markers of that probe are not in sign-off's deck
results for the partition, whose deck run passed, and were not analysed further. The only
change in the partition's outputs is the stream: the LEF abstract, the three timing views,
the netlist and the SDC are byte-identical, so the block's place and route is unaffected and
only its stream-out reruns.

Sign-off of the new stream (``signoff run signoff/trie_segment.toml -j 6``, partition run 10)
gave ``SIGNOFF PASS trie_segment: 28 passed``, with drc 3 of 3 items passed.
