Block release run (run 36)
==========================

The release run judges block run 36 with the release bars, under which an open item fails. It
ran on commit f5ee216, which records run 36, after the ``--record`` sign-off of the same
layout::

   signoff run signoff/fib_lookup.toml -j 12 --release --out /var/cache/camphorwood/release36

It took 15 minutes at 12 cores. The verdict::

   FAIL  lvs          6 of 7 items passed, 271 s
           fail wells: 900 n-wells reach no tap (fill every row): 266.136,164.16 um, 266.136,159.84 um, 266.136,149.04 um, 266.136,162.54 um, 266.136,142.56 um and 895 more
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fib_lookup (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

As on run 35 below, the one failure is the ``wells`` item, now at 900 n-wells (225 in each
partition instance of partition run 13). Every other check passed, both modes' timing among
them, and the ``record`` check matched all 18 figures of runs/signoff.csv.

Run 35
------

The release run judges block run 35 with the release bars, under which an open item fails. It
ran on the working tree that records run 35, with its pending rows, after the ``--record``
sign-off of the same layout::

   signoff run signoff/fib_lookup.toml -j 10 --release --out build/signoff-runs/fib_lookup-release

It took 29 minutes at 10 cores, beside the hand-off. The verdict::

   FAIL  lvs          6 of 7 items passed, 616 s
         fail wells: 884 n-wells reach no tap (fill every row): 266.136,167.94 um, 266.136,164.16 um, 266.136,159.84 um, 266.136,167.4 um, 266.136,149.04 um and 879 more
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fib_lookup (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

The one failure is the ``wells`` item, whose pending row the release bars do not accept. The item
counts the n-wells that hold a transistor inside the four partition instances and judges them
against the block's own taps only, while every one of them touches the partition's taps
(runs/fib_lookup/wells_item.rst). Every other check passed, slack, clocks and electrical among
them. The ``record`` check compared the run's figures with those that the ``--record`` run had
just written to runs/signoff.csv, and all 18 matched.

The ``--record`` run of the same layout (10 cores, 26 minutes) gave SIGNOFF OPEN with 28 checks
passed and lvs open on its row. Its figures: setup +14.2 ps at SS, hold +9.8 ps at FF, slew
297.1 ps at SS, clock slew 54.3 ps at TT, port skew 38.4 ps at SS, power 142.4 mW at TT, static
drop 1.83% on VDD and 1.91% on VSS (worst in ``u_dst_lo``), the DRC deck passed on 212 of the
die's 1,058 windows as it samples, and the mutant check passed with four survivors
(runs/function/bench_and_mutants.rst, section Survivors).

Run 33 (run 29's layout after five ECO rounds, built with the clock tree's mirroring step) gave
the same verdict (29 passed, lvs failed on ``wells``) with setup +9.3 ps and hold +10.1 ps. Run
34, the current flow's layout before its third round ran again, was not given a release run:
its ``--record`` run had failed on slew.
