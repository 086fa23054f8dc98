Bench, coverage and mutants
===========================

These runs are sign-off's function group on the RTL of commit 6703b9a (write bus stations,
registered lo keys and the read-back station), each with its own output folder.

.. code-block:: text

   signoff run signoff/fib_lookup.toml -j 4 --only lock,design,bench
   signoff run signoff/fib_lookup.toml -j 4 --only coverage,mutants
   signoff run signoff/trie_segment.toml -j 4 --only lock,design,bench
   signoff run signoff/trie_segment.toml -j 4 --only coverage,mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fib_lookup``
     - ``trie_segment``
   * - Bench runs passed
     - 9 of 9
     - 9 of 9, through all four instances
   * - ``bench_max_latency_cycles`` (at most 49)
     - 43
     - 43
   * - ``bench_lookups_per_16_cycles`` (at least 15)
     - 15.0
     - 15.0
   * - RTL simulation time of all runs
     - 18.3 s
     - 19.4 s
   * - Lines covered
     - 99.5% (417 of 419)
     - 100% (156 of 156)
   * - Branches covered
     - 98.7% (147 of 149)
     - 100% (32 of 32)
   * - Mutants caught, all
     - 28 of 30 (2 proved equivalent, 2 set aside)
     - 27 of 30 (4 proved equivalent)
   * - Mutants caught, control
     - 18 of 20
     - 19 of 20

The two lines and branches not reached are the state machine's ``default`` branch of the
update unit, which no state code leads to, and one ``else`` arm in its wait for ``reg_req``
low.

History
-------

The first mutant run (commit 6acd2b7, bench of nine runs) caught 24 of 30 at both levels,
below the 26 needed. Its survivors in the trie node logic (a full-adder term of the internal
bit count, a position bit of the internal mask, the external rank carry, and ``~leaf`` in
the child test) showed that the rule sets gave no level partial random bitmaps and no leaves
above the lo segment's last level. The dense rule sets and the model's option to build leaves
at every level (commit ec7f81d) caught all five, and took the block to 28 of 30 and the
partition to 27 of 30.

Survivors
---------

The remaining survivors change nothing that a port can show, so no test is written for them:

* Resets of ``out_node_valid`` and ``fetch_match_own`` in a level and of ``out_node_valid``
  in the result stage. These bits travel only in slots whose valid bit is clear after reset,
  and every use is qualified by valid.
* A clock gate enable stuck at 1: a level's gate, and the result stage's gate through
  ``in_token`` stuck at 1 in ``in_valid | in_token``. The registers behind them are qualified
  by valid, so only power changes.
* ``row_access`` stuck at 1 in the table stage. Other accesses then also read a block pointer
  memory and reload the staging register, which no output uses and no access can see between
  the two slots of a quarter write.
* A clock gate's test enable inverted, and ``test_mode`` stuck at 0. These act only in scan
  shift, which the RTL bench does not run because the chains exist only after stitching.
