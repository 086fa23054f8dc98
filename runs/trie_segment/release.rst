Partition release runs (runs 12 and 13)
=======================================

The release run judges the frozen views of partition run 12 with the release bars, under
which an open item fails. It ran on commit 8d21d3a, whose partition flow, constraints and
sign-off configuration are those of run 12, from the main build folder::

   signoff run signoff/trie_segment.toml --release -j 3 --out build/signoff-runs/trie_segment-release

The partition has no pending row, so nothing could be open. The verdict::

   PASS  slack        36 of 36 items passed, 200 s
   PASS  drc          3 of 3 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 795 s
   SIGNOFF PASS trie_segment: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 13 minutes at 3 cores. It was not recorded (``--record`` was left out), because
its figures are those that the run 12 sign-off wrote to runs/signoff.csv.

Notes the run printed, unchanged from the run 12 sign-off:

* The deck ran on 36 of the die's 153 windows, as it samples, and 28,029 markers in 12 rules
  that stock blocks break too were not judged.
* Four mutants survived (the resets of ``out_node_valid``, a clock gate's test enable
  inverted, ``test_mode`` stuck at 0, and ``in_token`` stuck at 1 in the result gate's
  enable). The mutant check passes with them, and the reason that no port shows each of them
  is in runs/function/bench_and_mutants.rst, section Survivors.
* The memory arcs rest on the kit's typical-only views.

Release run on the clean build
------------------------------

The same release run was repeated on the views that the flow built from an empty build folder
on a new machine, which ``check_frozen.py`` had found identical to the frozen views of run 12
(runs/clean_build.rst). It ran on commit b80ab3a, at low priority beside the block's second ECO
round::

   nice -n 19 signoff run signoff/trie_segment.toml --release -j 2 --out build/signoff-runs/trie_segment-release

The verdict::

   PASS  slack        36 of 36 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 2305 s
   PASS  mutants      2 of 2 items passed, 2466 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trie_segment: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of run 12 (setup +18.3 ps, hold +26.8 ps, power 28.28 mW), and the
``record`` check matched all 18 against runs/signoff.csv. The run took 41 minutes at 2 cores
behind the router, against 13 at 3 cores alone.

Release run on run 13
---------------------

Partition run 13 (runs/trie_segment/port_buffers.rst) was judged the same way, on commit
cb00239 with the constraints whose ``shift`` mode leaves both test controls free, right after
its sign-off with ``--record``::

   signoff run signoff/trie_segment.toml -j 6 --release --out build/signoff-runs/trie_segment-release

The verdict::

   PASS  slack        36 of 36 items passed, 36 s
   PASS  drc          3 of 3 items passed, 376 s
   PASS  mutants      2 of 2 items passed, 434 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trie_segment: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of run 13 (setup +13.7 ps, hold +19.5 ps, power 28.28 mW), and the
``record`` check matched all 18 against runs/signoff.csv. The deck ran on 36 of 153 windows and
left 27,693 markers in the 12 rules that stock blocks break too unjudged. The same four mutants
survived.
