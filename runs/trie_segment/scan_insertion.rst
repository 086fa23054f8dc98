Scan insertion
==============

The floorplan stage now swaps all 978 flops for their scan twins right after the power grid
and pins (``common/scan_swap.py``), and the new stage ``trie_segment-scan`` stitches two chains
by placement on the globally placed database (``common/scan_stitch.py``). Detailed placement
then starts from the stitched database ``3_scan.odb``. The chain order is kept in
``build/flow/trie_segment/scan_chains.txt``. From the logs::

   scan_swap:    978 DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L
   scan_stitch: serpentine of 9 bands, 4.0 um each
   scan_stitch: chain 0 scan_in[0] -> scan_out[0]: 489 flops, 1221 um of shift wire, longest hop 145.7 um
   scan_stitch: chain 1 scan_in[1] -> scan_out[1]: 489 flops, 1090 um of shift wire, longest hop 145.2 um

Chain check
-----------

``trie_segment-check`` runs ``common/scan_chains.py`` after the placed-design check. It traces
each chain back from ``scan_out[k]`` through buffers and inverters to ``scan_in[k]``, and
fails if a chain is broken or loops, if any scan flop is left off the chains, if the chain
lengths differ by more than one, or if an SE pin does not reach ``scan_en``. The chain count
and the enable port are in ``flow/checks/trie_segment.toml``. It was fed four bad databases
(scratch copies, not committed), and it failed on each:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check output
   * - Unstitched database (``3_place_global.odb``)
     - ``FAIL chain 0: ... _9014_/L (TIELOx1_ASAP7_75t_L) drives the chain``, ``0 passed, 4 failed``
   * - SI of one flop disconnected
     - ``FAIL chain 1: scan_in[1] to scan_out[1], 344 flops, chain ends on an undriven net``
   * - SE of one flop moved to its own QN
     - ``FAIL scan enable: 977 of 978 SE pins reach scan_en, first not _8043_``
   * - SI of one flop moved to an earlier flop's QN
     - ``FAIL chain 0: ... 335 flops, _8046_ is reached twice``

Timing
------

Worst setup slack at placement fell from +120.4 ps to +16.0 ps. The new worst paths all run
from ``scan_en`` to SE pins. The flow leaves ``scan_en`` free so that shift paths get hold
repair, and it therefore times the enable at the functional period with its 471 ps input
delay, into 978 SE pins. ``repair_design`` built a tree of BUFx16f and BUFx24 cells for it,
and ``repair_timing`` started at -822.8 ps::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -822.762 |     -822.8 |  -390444.8 |    849 | _8726_/SE

Sign-off holds ``scan_en`` constant in both modes, so this path is never judged there. It
does cost area and leaves little setup margin in the flow's own reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without scan (run 4)
     - With scan (run 5)
   * - Worst setup slack, SS (ps)
     - +120.4
     - +16.0
   * - Worst hold slack, FF (ps)
     - +20.0
     - +19.9
   * - Cells, without taps and endcaps
     - 6,324
     - 6,661
   * - Cell area (um2)
     - 806
     - 915
   * - Utilization
     - 53.0%
     - 53.8%

The core was sized from the netlist before the swap. The 109 um2 that scan adds raise the
utilization by 0.8 points, well inside the floorplan target's tolerance.
