Target checks outside sign-off
==============================

Sign-off does not measure the partition's utilization, the outlines, the gaps between the
partitions or the SLVT share. It holds the bench's latency to at most 49 cycles and its throughput
to at least 15 lookups in 16 cycles, while the interface specification fixes the latency at 43
cycles. ``tests/targets/run.sh`` checks these targets on each level's last database and on the
bench log, and prints one row for each target. It takes about 7 s, and every OpenROAD session uses
one thread.

.. code-block:: sh

   tests/targets/run.sh [--partition ODB] [--placed ODB] [--block ODB] [--bench LOG]

The defaults are ``build/flow/trie_segment/final.odb``, the ``4_place_detail.odb`` beside it,
``build/flow/fib_lookup/final.odb`` and the workload run that ``make bench`` writes
(``build/signoff-runs/fib_lookup-bench/bench/run.test=workload.log``). The script exits with status
1 when a row fails. A missing input, a checker that stops or times out after 600 s, and a line
that can't be parsed all count as a failed row.

Checks
------

The layout rows come from the checkers that the flow already runs. ``flow/checks/placed_design.py``
gives the partition's utilization, aspect ratio and SLVT share with the limits of
``flow/checks/trie_segment.toml``, and the block's SLVT share with ``tests/targets/fib_lookup.toml``.
The block's aspect ratio and gaps come from ``check_aspect`` and ``check_gaps`` of
``flow/fib_lookup/check_block.py``, which ``tests/targets/block_targets.py`` calls. Every limit in
the table is the one that its checker printed.

.. list-table::
   :header-rows: 1

   * - Target
     - Database
     - Rule
   * - Partition utilization
     - Placed partition
     - 53% +/- 2 points, with the cell area of every instance but taps, fill, decaps and endcaps,
       plus the memories, over the core. The specification's 53% applies at placement. The routed
       figure is printed against the same window and marked INFO.
   * - Aspect ratio, both levels
     - Routed partition, block
     - Die width over height, 2.0 +/- 0.2
   * - Gaps between partitions
     - Block
     - At most 12 um between each pair of partitions that face each other, the spine included
   * - SLVT share, each level
     - Routed partition, block
     - Cells whose master ends in ``_SL``, over all cells. Physical-only cells, memories and
       partition instances are not counted.
   * - SLVT share, both levels
     - Both
     - The block's counts plus those of each partition instance, at most 32%
   * - Latency
     - Bench log
     - ``FIGURE latency_cycles`` (the largest over the run's results) is 43 cycles, and the run is
       built with 8 levels
   * - Throughput
     - Bench log
     - ``FIGURE lookups_per_16_cycles`` is at least 15 with 15 requests offered in every 16 cycles,
       and every request taken has its result. The run must end in ``BENCH PASS``.

Results
-------

The block has no ``final.odb`` yet, so the run below reads its placed database. A run with the
defaults fails the three block rows and the combined SLVT row with ``missing input
build/flow/fib_lookup/final.odb``, and exits with status 1.

.. code-block:: sh

   tests/targets/run.sh --block build/flow/fib_lookup/4_place_detail.odb

.. list-table::
   :header-rows: 1

   * - Level
     - Target
     - Limit
     - Measured
     - Database or log
     - Result
   * - trie_segment
     - Utilization, placed
     - 53% +/- 2
     - 53.8%
     - ``trie_segment/4_place_detail.odb``
     - PASS
   * - trie_segment
     - Utilization, routed
     - Reported only
     - 56.1%, outside 53% +/- 2
     - ``trie_segment/final.odb``
     - INFO
   * - trie_segment
     - Aspect ratio
     - 2.0:1 +/- 0.2
     - 2.02:1 (168.05 x 83.16 um)
     - ``trie_segment/final.odb``
     - PASS
   * - trie_segment
     - SLVT share
     - At most 32%
     - 0.0% (0 of 10,345)
     - ``trie_segment/final.odb``
     - PASS
   * - fib_lookup
     - Aspect ratio
     - 2.0:1 +/- 0.2
     - 2.001:1 (450.036 x 224.910 um)
     - ``fib_lookup/4_place_detail.odb``
     - PASS
   * - fib_lookup
     - Gaps between partitions
     - At most 12.0 um
     - 10.800 um widest of 4 (``u_dst_hi`` to ``u_src_hi``)
     - ``fib_lookup/4_place_detail.odb``
     - PASS
   * - fib_lookup
     - SLVT share
     - At most 32%
     - 0.4% (52 of 12,082)
     - ``fib_lookup/4_place_detail.odb``
     - PASS
   * - fib_lookup
     - Latency
     - 43 cycles (11 + 4L, L = 8)
     - 43 cycles at 8 levels
     - ``run.test=workload.log``
     - PASS
   * - fib_lookup
     - Throughput
     - 15 in 16 cycles, all answered
     - 15.000 in 16, 2,400 of 2,400 answered
     - ``run.test=workload.log``
     - PASS
   * - Both levels
     - SLVT share, block and 4 partitions
     - At most 32%
     - 0.1% (52 of 53,462)
     - SLVT rows above
     - PASS

The routed partition is 2.3 points above the placed one because the clock tree and the hold
and repair buffers add about 300 um\ :sup:`2` of cells (915 to 1,213 um\ :sup:`2`), mostly BUFx2.
The core and the memories are unchanged.

Bad inputs
----------

Every row was seen to fail once. ``tests/targets/bad_inputs.sh`` writes the damaged copies to
``build/targets/bad`` from the placed databases of both levels and the workload log, and none is
committed. Every run below exited with status 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing row and measured value
   * - ``--placed build/flow/trie_segment/final.odb`` (the routed partition as the placed one)
     - trie_segment utilization, placed: 56.1%
   * - Partition die widened by 60 um
     - trie_segment aspect ratio: 2.74:1 (228.05 x 83.16 um)
   * - Every second partition cell swapped to its SLVT twin
     - trie_segment SLVT share: 50.0% (3316 of 6631), and both levels: 34.5%
   * - Block die widened by 60 um
     - fib_lookup aspect ratio: 2.268:1 (510.036 x 224.910 um)
   * - ``u_dst_lo`` and ``u_src_lo`` moved 11 um east
     - fib_lookup gaps: 13.160 um widest of 4 (``u_dst_hi`` to ``u_dst_lo``)
   * - Every second block cell swapped to its SLVT twin
     - fib_lookup SLVT share: 50.0% (6047 of 12082)
   * - A text file given as the block database
     - All three block rows: the checker did not finish (``database file is not an OpenDB
       Database``)
   * - No block ``final.odb`` (the defaults)
     - All three block rows and the combined SLVT row: missing input
   * - ``FIGURE latency_cycles 44``
     - Latency: 44 cycles at 8 levels
   * - Header changed to 6 levels
     - Latency: 43 cycles at 6 levels
   * - ``FIGURE lookups_per_16_cycles 14.993``
     - Throughput: 14.993 in 16
   * - 2,399 results checked of 2,400 requests
     - Throughput: 2399 of 2400 answered
   * - ``FIGURE`` lines removed
     - Latency: no latency line. Throughput: no throughput lines.
   * - ``BENCH PASS`` replaced by ``BENCH FAIL``
     - Latency and throughput: the run did not pass
   * - A bench log that does not exist
     - Latency and throughput: missing input

Not measured
------------

* The block's routed database does not exist yet, so its rows rest on the placed one. The outline
  and the partitions are fixed at the floorplan, but the clock tree and repair can still change
  the block's SLVT share.
* The routed partition's utilization is reported and not judged.
* The combined SLVT share is the weighted mean of the two levels, so it can fail only when a level
  row fails as well.
* Only the gaps between partitions that face each other are measured. The gap to the east column
  is not a partition gap and is not checked here.
* Latency and throughput come from the RTL run of the workload alone, not from a gate-level run.
  The throughput figure is taken at 15 requests in 16 cycles. Requests in every cycle are covered
  by the checks of the bench's ``full_rate`` run, which prints no rate.
