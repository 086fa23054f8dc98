First placement
===============

This is the first run of ``trie_segment`` that passes every stage through detailed placement
and every item of the placed-design check. It ran from an empty ``build/flow/trie_segment`` with
``make -C flow ci trie_segment-abstract trie_segment-image`` in 3.6 minutes at 4 threads.

.. image:: placed.png
   :width: 100%

You can redraw the picture with ``make -C flow trie_segment-image``. Memories are grey, LVT cells
green, RVT cells blue, pin channels (soft blockages) yellow and the south-edge pins red. The
level logic lies in a band right under the memory row, and the port registers along the pins.

.. list-table:: Stage run times
   :header-rows: 1

   * - Stage
     - Minutes
   * - ``trie_segment-synth``
     - 0.4
   * - ``trie_segment-floorplan``
     - 0.7
   * - ``trie_segment-place-global``
     - 0.9
   * - ``trie_segment-place``
     - 0.9
   * - ``trie_segment-abstract`` (two corners)
     - 0.6
   * - ``trie_segment-image``
     - 0.1

Timing
------

From the end of ``4_place_detail.log``::

   slow: worst setup slack 120.4 ps, worst hold slack 46.0 ps
   fast: worst setup slack 190.1 ps, worst hold slack 20.0 ps
   tns max 0.00
   tns min 0.00

Setup met after the first ``repair_timing`` pass with LVT and RVT (``RSZ-0098 No setup violations
found``), so the SLVT pass changed nothing. Hold repair with a 20 ps margin inserted 940
BUFx2 cells, mostly on inputs whose minimum input delay is 0 and on the memory inputs, whose
hold time is 50 ps.

.. list-table:: Worst setup paths at SS
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - Input port to its register (``in_valid`` to ``_8224_``)
     - +120.4
   * - Register to output port (``out_match[0]``)
     - +162.8
   * - Memory read data to a register
     - +182.7
   * - Register to a memory input (``g_level[5]`` address)
     - +267.2

No long path needs an RTL change.

.. list-table:: Placed partition
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 168.048 x 83.160 um (2.02:1)
   * - Utilization (cells and memories over the core)
     - 53.0%
   * - Cells, without taps and endcaps
     - 6,324 (806 um2)
   * - Taps and endcaps
     - 2,286
   * - SLVT share
     - 0.0%
   * - Slew, capacitance and fanout violations
     - 0

Abstract
--------

``make -C flow trie_segment-abstract`` writes ``trie_segment.lef``, ``trie_segment_slow.lib`` and
``trie_segment_fast.lib`` into ``build/flow/trie_segment/views_placed/``, each timing model in its own
OpenROAD session with one corner loaded and the SDC read with ``SKIP_DRIVING_CELLS=1``.

Not checked
-----------

* Scan flops are not swapped in or stitched, so shift paths and the 18 ps that a scan flop adds
  are not in these figures.
* Clocks are ideal. The memory views are typical only, so every memory arc is an estimate.
* Routing, DRC, antenna and IR drop were not run. The global route was a trial outside the flow.
