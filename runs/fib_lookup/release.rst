Block release run (run 31)
==========================

The release run judges block run 31 with the release bars, under which an open item fails. It
ran on the working tree of commit 6a22415 with the pending rows of run 31, beside the
``--record`` sign-off of the same layout::

   signoff run signoff/fib_lookup.toml --release -j 5 --out build/signoff-runs/fib_lookup-release

The verdict::

   FAIL  slack        35 of 36 items passed, 265 s
         fail setup/func/SS: -0.002577 ns (at least 0), u_read_station.g_segment[0].stored[42]$_DFF_P_/QN to u_update_unit.reg_rdata[42]$_DFF_P_/D; 1 of 8304 endpoints miss
   FAIL  lvs          6 of 7 items passed, 299 s
         fail wells: 884 n-wells reach no tap (fill every row)
   FAIL  clocks       8 of 10 items passed, 404 s
         fail slew/func/TT: 65.294 ps (at most 60), u_update_unit.read_select[3]$_SDFF_PP0_/CLK; 3 of 3510 pins over
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fib_lookup (not signed off): 27 passed; failed: lvs, slack, clocks; not applicable: frozen, antenna, rebuilt, faults

The three failures are the three pending rows, which the release bars do not accept. The
``record`` check compared the run's figures with those that the ``--record`` run had just
written to runs/signoff.csv, and all 18 matched. The run took 19 minutes at 5 cores.

The ``--record`` run of the same layout (8 cores, 15 minutes) gave SIGNOFF OPEN: 26 checks
passed and slack, clocks and lvs were open on their rows. Its figures: power 142.4 mW at TT,
static drop 1.83% on VDD and 1.91% on VSS (worst in ``u_dst_lo``), the DRC deck passed on 212
of the die's 1,058 windows as it samples, and the mutant check passed with four survivors
(runs/function/bench_and_mutants.rst, section Survivors).
