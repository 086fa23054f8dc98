Partition sign-off
==================

The full sign-off of the layout of run 8, with the figures recorded::

   signoff run signoff/trie_segment.toml -j 11 --record

It ran on commit 37433fd and took about 11 minutes. Every check passed or had nothing to
judge::

   PASS  slack        36 of 36 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 156 s
   PASS  bench        12 of 12 items passed, 200 s
   PASS  gatesim      18 of 18 items passed, 371 s
   PASS  drc          3 of 3 items passed, 485 s
   PASS  ir           2 of 2 items passed, 505 s
   PASS  mutants      2 of 2 items passed, 534 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trie_segment: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +50.1 ps
   * - Hold slack, FF
     - +27.1 ps
   * - Cell area
     - 1,213.3 um2
   * - Die area
     - 13,975 um2
   * - Power on the workload, TT
     - 28.263 mW
   * - Synthesized cells
     - 4,933
   * - Timed endpoints
     - 5,472

The tool's notes say what it left out or estimated: paths that touch the memories rest on
their typical-only views, memory power is what Liberty and ``power.macro_mw`` state, the DRC
deck ran on 36 of the die's 153 windows, LVS traced the GDS's metal to the cells' pins with no
device extraction, and the memories are black boxes taken as their LEF pins in DRC and LVS.
The equivalence and RTL checks compared the netlist with ``scan_en`` and ``test_mode`` low and
left ``scan_out`` out. The mutant survivors are those listed in the function runs' record.
