Threshold swaps after the third ECO round (block run 36)
=======================================================

Cause
-----

Block run 36 is the block built on partition run 13 from an empty build folder
(runs/clean_build.rst). Its third ECO round ended with 0 violations and read +20.3 ps of
functional setup at SS, timed on placement estimates for the 469 nets that it changed. The full
sign-off of that database (``signoff run signoff/fib_lookup.toml -j 10 --record``) then
failed::

   FAIL  electrical   11 of 13 items passed, 242 s
           fail slew/func/SS: 1 pins over; worst _08405_/Y 0.34 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 243 s
           fail setup/func/SS: -0.003376 ns (at least 0), u_update_unit.read_select[3]$_SDFF_PP0_/QN
           to u_update_unit.reg_rdata[45]$_DFF_P_/D; 2 of 8304 endpoints miss, by 0.006127 ns in all

The two setup misses are read-back words from the update unit's read selects through the
read-back mux into ``reg_rdata``, the path that the west column's crowding lengthens. The slew
miss is ``_08405_``, an ``INVx1_ASAP7_75t_L`` that drives the key bit ``dst_hi_key[29]`` into
``u_dst_hi``. Another ECO round would reroute the whole die again (about an hour).

Fix
---

A last ECO step, ``fib_lookup-eco-vt`` (``flow/fib_lookup/eco_vt.tcl``), swaps cells one
threshold flavour faster (RVT to LVT, LVT to SLVT). In this kit the three flavours of a cell
differ only in their threshold implant layers and have the same outline, pins and obstructions,
so nothing moves and nothing is rerouted. The step extracts the routed database first, and its
timing then equals sign-off's: the extracted third-round database read -3.3757 ps, and sign-off
-3.376 ps. It swaps every combinational cell off the clock network on each functional path under
5 ps of setup, then the driver of each standard cell pin over 95% of Liberty's 320 ps slew limit.
A swap that leaves the cell's output pin under the 10 ps hold margin (with both test controls
free) is undone. A fresh session then times the written database and fails the stage on a
functional setup, hold or slew miss. Given the third round's database, that check failed as it
should::

   Error: eco_vt.tcl, 209 eco vt check: FAIL, functional setup -3.4 ps; slew 340.0 ps at _08405_/Y

In the session that swaps, the flow mode's setup (both controls free at the functional clock,
where ``scan_en`` binds) read -770.9 ps after the swaps. A fresh read of the written database
gave -265.5 ps, as before them, and the functional and hold figures agreed in both sessions, so
the stage reports and checks only the fresh session's figures.

Result
------

The step swapped 19 cells in 2.3 minutes, and no swap was undone. On the functional side these
are 18 cells of the two read-back paths (buffers, two ``OA222x2`` and two ``NAND2x1``), and on the
slew side ``_08405_`` to ``INVx1_ASAP7_75t_SL``. The list is in
``build/flow/fib_lookup/reports/eco_vt/vt_swaps.txt``.

.. list-table:: Block run 36 at sign-off, before and after the step
   :header-rows: 1

   * - Figure
     - Third round's database
     - After the threshold swaps (final)
   * - Verdict
     - SIGNOFF FAIL on slack and electrical
     - SIGNOFF OPEN, 28 checks passed, lvs open on the ``wells`` item's 'tool:' row
   * - Setup, ``func``, SS (ps)
     - -3.4 (2 endpoints)
     - +12.6 (``u_read_station.g_segment[0].stored[44]`` to ``reg_rdata[44]``)
   * - Hold, FF (ps)
     - +10.1
     - +10.1
   * - Slew, SS (ps)
     - 340.0 at ``_08405_/Y``
     - 292.8 at ``_08405_/Y``
   * - Setup, ``shift``, SS (ns)
     - +3.886
     - +3.886
   * - Cell area (um2)
     - 2,632.8
     - 2,632.8
   * - Power, TT workload (mW)
     - 142.43
     - 142.43
   * - DRC deck
     - passed
     - passed

The final database's SLVT share is 0.4% of the block's own cells (70 of 16,383,
``make targets``).
