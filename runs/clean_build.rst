Build from an empty build folder
================================

``make signoff THREADS=4`` ran on a clean clone of commit 8d21d3a with an empty build folder,
beside the block's ECO rounds. It was stopped 3 hours in, during the block's detailed route,
because the rest (detailed route, three ECO rounds, sign-off) would not have ended within the
working session and its router competed with the ECO's for memory. Nothing of it is in the
README's figures.

Stages that ran
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result against the main build folder
   * - Partition, synthesis to views and GDS
     - 57
     - LEF, Liberty at three corners and netlist identical; GDS and SPEF identical but for their
       write dates (runs/trie_segment/rebudget.rst, section Frozen views)
   * - Block synthesis, floorplan, global placement, scan, detailed placement
     - 3.5
     - ``1_synth.v``, ``2_floorplan.odb``, ``3_place_global.odb``, ``3_scan.odb``,
       ``4_place_detail.odb`` and the chain file identical
   * - Block clock tree
     - 11.4
     - Log identical but for paths. The database differs in 9 bytes: the trunk delay buffers
       ``clk_delay_3`` and ``clk_delay_4`` and the hold buffer ``hold8519`` have other
       orientations (section Cause).
   * - Block global route
     - 40.5
     - Differs: -203.9 ps of setup at SS after repair (run 29: -326.3 ps), hold -38.9 ps at FF
       (run 29: -24.9 ps), 16,127 cells (15,790)

The partition and the block up to detailed placement repeat exactly at 4 threads. The clock
tree stage did not: three of its buffers came out in other orientations, and global route then
went its own way.

Cause
-----

Two runs of the clock tree stage on the same input at 4 threads, with a database written after
each step, were identical up to the last ``detailed_placement`` and differed first after
``optimize_mirroring``, in orientation only (9 instances between those two runs, among them
``clk_delay_1``, ``clk_delay_3``, ``clk_delay_4``, ``clk_delay_6``, ``clk_port_delay_46`` and
``clk_port_delay_47``; 6,503 to 6,506 mirrored cells a run). The stage stacks its trunk delay
buffers in one column a row apart, so each link between two of them is a two-pin net of the
same length (517 database units), and mirroring either buffer of a pair shortens it. The
command visits nets of equal length in an order that follows memory addresses, so whichever
buffer comes first is mirrored. The hold buffer chains have the same kind of tie.

The stage now leaves ``optimize_mirroring`` out. Three runs of it gave the same database byte
for byte (sha256 e33b0dfe...), for 0.8% more half-perimeter wirelength than the main build's
stage (325,395.9 against 322,737.4 um) and -61.5 ps of setup at SS before global route
(-60.3 ps). The main build's runs 29 to 33 were made with the command in place, so the fixed
stage does not reproduce them, and the block after the clock tree has to be built again to
give figures of its own. The block's placement stage and the partition's still run
``optimize_mirroring``. They repeated in the clean build, but the same kind of tie can occur
there.

The fixed stage from the main build's placement
-----------------------------------------------

The flow of commit b06f9e9 ran in a build folder of its own, on copies of the partition's
build and of the block's stages up to detailed placement, which the clean build had shown to
repeat byte for byte (``make -C flow THREADS=4 fib_lookup-gds``). It was stopped in the first
ECO round to free the cores for the main build's fifth round, so none of its figures are
sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fixed flow
     - Main build (run 29)
   * - Clock tree, database
     - sha256 e33b0dfe..., the same as the three test runs of the fixed script
     - b5392189...
   * - Clock tree, functional setup and fast hold before global route (ps)
     - 0.0 and +9.8
     - +1.7 and +8.4
   * - Global route after repair, functional setup at SS (ps)
     - -144.1
     - -326.3
   * - Global route after repair, hold at FF (ps)
     - -26.4
     - -24.9
   * - Cells after global route
     - 15,869
     - 15,790
   * - Detailed route
     - 0 violations, 80.1 min at 12 threads beside other jobs
     - 0 violations, 79.2 min

The fixed flow's global route reads 182 ps better setup than run 29's. Whether it keeps that
lead after the ECO rounds is not known, since no round ran to its end in that folder.

Its first ECO round was started again from the stored detailed route with the flow of commit
45b1370. It read -106.6 ps of functional setup on the extracted parasitics (run 29: -143.5 ps
after its detailed route, before its first round), repaired to +2.9 ps on estimates with 289
buffers and 43 resized cells, and rerouted 655 nets. Its detailed route stopped twice with
``DRT-1231`` on pins of cells that the round had not touched::

   [ERROR DRT-1231] Pin u_key_ring.g_row\[8\].stored\[35\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_table_stage.column_39\[2\]$_DFF_P_/SI does not have access point

The stage unrouted each named net and routed again, as it is written to do, and its third and
last attempt was running when the work stopped (11 and 33 minutes for the first two). The
one-site padding of new cells, which the ECO records name as the suspected cure for this
error, did not prevent it here.

Cause of the DRT-1231 stops
---------------------------

The stops were read on the fixed flow's stored detailed route (``7_route.odb``) with a probe
script in openroad's Python, and against the router's source (``FlexDR_init.cpp``,
``initNet_term_helper``). The router gives ``DRT-1231`` when none of a pin's access points lies
inside the route box of the window that is working on the pin's net. In an incremental route
(the ECO's ``detailed_route`` on a routed database) the window finds the pins of a net that is
already routed through the points where the net's wire ends on them, not through its guides.
The router splits wires at the edges of its windows, and those edges lie on gcell lines
(``GCELLGRID`` step 570 database units, 789 by 394 gcells here).

Both pins that stopped the first round are of that kind:

* net ``net5941``: its M2 wire ends at x = 127,680 (570 x 224, a gcell line) inside the D pin of
  ``u_key_ring.g_row[8].stored[35]`` (an SDFHx1; pin box x 127,670 to 127,822, y 34,126 to
  34,184). The pin's preferred access point is at (127,701, 34,137), 21 units east of the line.
  A window whose east edge is that line touches the pin through the wire's end and holds none of
  its access points.
* net ``_01225_``: its wire ends at x = 340,290 (570 x 597) on the SI pin of
  ``u_table_stage.column_39[2]`` (points at y = 44,388, 44,397 and 44,406).

The full route never meets this, since it opens its first windows before any wire exists. The
one-site padding of new cells cannot prevent it, since the pins are on cells that the round does
not move.

The fix (commit 797c027): ``flow/fib_lookup/eco_access.py`` lists, on the database that the
round starts from, every net whose routed wire has a segment end or a via on a gcell line inside
a pin shape of the same net that reaches over that line. ``eco.tcl`` destroys those nets' wires
before the detailed route, so that they are routed again from their guides and access points,
and writes the count to the round's summary. The retry on a named pin stays as a fallback. The
script fails on a database without a gcell grid (the placed database: exit code 1) and on a
missing file (exit code 134).

.. list-table:: Nets that the script lists
   :header-rows: 1

   * - Database
     - Routed nets
     - Nets listed (points)
   * - Fixed flow, ``7_route.odb``
     - 17,077
     - 45 (83), among them ``net5941`` and ``_01225_``
   * - Main build, run 29's ``7_route.odb``
     - (not counted)
     - 44
   * - Main build, the results of the five ECO rounds (runs 29 to 33)
     - (not counted)
     - 43 each

The main build's rounds did not stop on their 43 or 44 nets, so the list is wider than what
stops a round: a stop also needs a window whose edge is that gcell line, on the side of the pin
without an access point, while it works on that net. Unrouting the listed nets costs the route
of about 45 nets a round.

The fixed flow's first round with the fix unrouted 42 nets (of the 45 listed, the other 3 had
no wire left after the round's own changes or no longer existed) and was 30% through the first iteration of its detailed route, at
1,024 markers, when the machine that ran it was shut down. Whether the fix holds through a whole
round is shown by the clean build below.

Repeats on the same input
-------------------------

On the previous machine, each of these stages ran a second time from the stored input at 4
threads and gave the same database byte for byte: the block's global placement
(``3_place_global.odb``, 48 s) and its detailed placement (``4_place_detail.odb``, 34 s), and
the partition from synthesis to its views (``4_place_detail.odb``, ``5_cts.odb``,
``7_route.odb``, ``final.odb``, ``final.gds``, ``final.v`` and the LEF abstract). The placement
stages that still run ``optimize_mirroring`` repeated in every run so far.

Build from an empty folder on a new machine
-------------------------------------------

The flow of commit 797c027 ran from an empty build folder on a clean clone, on a machine that
had none of the earlier build folders::

   make -C flow -j3 THREADS=4 trie_segment-views trie_segment-gds
   make -C flow THREADS=4 fib_lookup-gds

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Partition, synthesis to views and GDS
     - 34.2 (detailed route 29.9)
     - ``flow/handoff/check_frozen.py`` against the partition's run record: PASS, the seven
       frozen views as recorded (GDS and SPEF but for their write dates)
   * - Block synthesis to detailed placement
     - 1.7
     - ``3_place_global.odb`` and ``4_place_detail.odb`` identical to the main build's
   * - Block clock tree
     - 8.6
     - sha256 e33b0dfe..., as in the three earlier runs of the fixed stage
   * - Block global route
     - 27.0
     - -144.1 ps of functional setup at SS and -26.4 ps of hold at FF after repair, 15,869
       cells, as in the fixed flow's earlier folder
   * - Block detailed route (12 threads)
     - 90.2
     - 0 violations after 13 iterations (9,051, 1,301, 870, 76, 14, 13, 13, 1, 1, 1, 1, 1, 0)
   * - First ECO round (12 threads)
     - 60.2 (detailed route 58.4)
     - 0 violations, no ``DRT-1231`` stop
   * - Second ECO round (12 threads)
     - 52.2 (detailed route 50.0)
     - 0 violations (1,212, 308, 293, 3, 0), 40 nets unrouted by ``eco_access.py``, no stop
   * - Third ECO round
     - running when this record was written
     -

The first round read -106.6 ps of functional setup at SS and -20.5 ps of hold at FF on the
extracted parasitics, repaired to +2.9 ps and +10.0 ps on estimates with 289 buffers and 43
resized cells, as before, and changed 655 nets. ``eco_access.py`` listed 45 nets and the round
unrouted 42 of them. Its detailed route went through all eight iterations without a stop
(3,320, 623, 600, 19, 7, 2, 2 and 0 violations). The round's result, extracted at the start of
the second round, reads -85.8 ps of functional setup at SS (endpoint in
``u_key_ring.g_row[16]``) and -2.8 ps of hold at FF. Run 29, the main build's first round, read
-32.8 ps of setup and -3.9 ps of hold in sign-off. The two figures come from different
extractions, but the fixed flow's lead at global route does not show after its first round. The later rounds were written for run 29's misses.

The -85.8 ps path runs from ``u_key_ring.g_row[16].stored[5]`` to ``scan_out[6]`` through six
buffers, five of them put in by repair on placement estimates. One of their nets, ``net6238``
from ``wire6238`` at (98.0, 44.3) um to ``wire6237`` at (67.1, 132.0) um, spans 119 um but was
routed over 301 um (M4 115.5, M5 77.5, M3 42.6, M7 35.4, M6 22.5, M2 8.0 um), so it carries
52.1 fF and gives 484 ps of slew and 162 ps of wire delay at SS (read with ``report_checks`` on
the round's database and the second round's extraction, in a session of its own). The next
three endpoints are read-back words into ``u_update_unit.reg_rdata`` (-13.3, -7.6 and -0.7 ps).
The second round sees those nets extracted: it moved 7 clock pins, upsized 2 port clock
buffers, and repaired to +14.0 ps on its estimates with 38 buffers and 13 resized cells
(106 nets changed).

The lvs ``wells`` item read 884 on this layout too (runs/fib_lookup/wells_item.rst).

The second round's result, extracted at the start of the third, reads -15.9 ps of functional
setup at SS (the same ``scan_out[6]`` launch, now moved up its clock branch) and -2.7 ps of
hold at FF. The third round's own slew check still finds the first round's detoured net
(``wire6237/A``, 489.6 ps, routed 88.3 by 121.4 um for a span of 31.3 by 87.8 um) and puts a
repeater on it. The third to fifth rounds, the final stage and sign-off had not run when this
record was written, so the clean build has no sign-off figure yet.

Three ECO rounds from an empty folder
-------------------------------------

The build of the previous section took about 7 hours, more than a working session: five ECO
rounds of about an hour each, since each round's detailed route passes over the whole die
(in an incremental route the router's first iteration still opens every window of the die,
and only the nets without wires are routed again in it). Its build folder was lost with the
machine before the third round ended. The flow of commit 64f6594 keeps every step of the
five rounds in three (``flow/fib_lookup/eco.mk``):

.. list-table::
   :header-rows: 1

   * - Round
     - Steps
     - Former round
   * - 1
     - repair on the extracted parasitics, as before, and the slew step (a repeater where a
       slew violator's route detours more than 40 um from its span)
     - first, with the third's slew step
   * - 2
     - clock moves under the 58 ps clock slew guard, the slew step, setup aimed 20 ps above zero
     - third (the second without its guard)
   * - 3
     - leaf buffers for far clock pins, launch buffers, the input hold guard at FF
     - fourth and fifth

The detailed route and the rounds now run at 14 threads (12 and 10 before). The flow ran on
another new machine from an empty build folder, on the checkout itself (``build`` linked to an
empty folder)::

   make -C flow -j3 THREADS=4 trie_segment-views trie_segment-gds
   make -C flow THREADS=4 fib_lookup-gds

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Partition, synthesis to views and GDS
     - 66 (detailed route 57.6)
     - ``check_frozen.py``: PASS, the seven frozen views as recorded. The route took 35
       iterations to its last marker (3,053, 508, 475, 40, 5, 5, 1, ... 0); the previous
       machine took 29.9 minutes for the same result, so this machine runs the router about
       1.9 times slower.
   * - Partition sign-off, ``signoff run signoff/trie_segment.toml -j 6 --record``
     - 12
     - SIGNOFF PASS, 28 checks passed, setup +18.3 ps, hold +26.8 ps; runs/signoff.csv
       unchanged, since every recorded figure came out as before
   * - Block synthesis to detailed placement
     - 3.9
     - ``3_place_global.odb`` and ``4_place_detail.odb`` identical to the earlier builds'
   * - Block clock tree
     - 19.6
     - sha256 e33b0dfe..., as in every run of the fixed stage
   * - Block global route
     - 45.5
     - -144.1 ps of functional setup at SS and -26.4 ps of hold at FF after repair, 15,869 cells,
       as on the previous machine
   * - Block detailed route (14 threads)
     - 140.1
     - 0 violations, ``7_route.odb`` sha256 dc364802..., byte for byte the previous machine's
       result at 12 threads. Iterations 9,051, 1,301, 870, 76, 14, 13, 13, 1, 1, 1, 1, 1 and 0
       markers, in 26.7, 36.1, 16.2, 11.4, 4.0, 2.5, 2.5, 36.8, 0.3, 1.2, 0.3, 1.2 and 0.3
       minutes: the seventh (stubborn tiles, 13 markers to 1) took as long as the second,
       since it works in a few windows and so on few threads
   * - First ECO round (14 threads), first start
     - stopped after 5
     - stopped by hand in its detailed route: its slew step had put 45 of its 50 repeaters on
       driver pins (below)
   * - First ECO round, with the fixed slew step
     - 99.8 (detailed route 96.4)
     - -106.6 ps of functional setup at SS and -20.5 ps of hold at FF on the extracted
       parasitics, as on the previous machine; 4 repeaters on detoured loads (among them
       ``wire6237/A``, 494.4 ps, the scan output's detour), then repair to +2.9 ps and +10.0 ps on
       estimates with 290 buffers and 43 resized cells, 656 nets changed and 42 unrouted by
       ``eco_access.py``. The round was started again from its stamp in a new working session
       and gave the same repair. Detailed route: 0 violations after iterations of 3,101, 631,
       586, 24, 9, 9 and 0 markers in 27.1, 30.9, 10.4, 10.6, 10.7, 1.0 and 5.3 minutes. The
       second round's extraction of this result read -16.7 ps of functional setup at SS and
       -3.1 ps of hold at FF.
   * - Second ECO round (14 threads)
     - 76.7 (detailed route 72.0)
     - 6 registers moved onto the net above their leaf, 2 clock buffers upsized for port skew
       and 4 for clock slew, then repair to +23.3 ps of functional setup and +10.0 ps of hold at
       FF on estimates with 40 buffers and 21 resized cells, 127 nets changed and 41 unrouted by
       ``eco_access.py``. Detailed route: 0 violations after iterations of 955, 313, 308, 4 and 0
       markers in 27.8, 24.5, 10.0, 8.9 and 0.2 minutes. The third round's extraction of this
       result read +4.1 ps of functional setup at SS and +0.4 ps of hold at FF.
   * - Partition release run, ``signoff run signoff/trie_segment.toml --release -j 2``
     - 41 (at low priority beside the second round)
     - SIGNOFF PASS, 29 checks passed, the ``record`` check matched all 18 figures
       (runs/trie_segment/release.rst)
   * - Third ECO round (14 threads)
     - 78.9 (detailed route 75.8)
     - no clock leaf and no launch buffer was due; 35 of 35 input port path endpoints under
       20 ps of hold at FF buffered, then repair to +20.8 ps of functional setup and +10.0 ps of
       hold at FF on estimates with 226 buffers and 6 resized cells, 466 nets changed and 36
       unrouted by ``eco_access.py``. Its design repair found 18 slew violations (at a 10%
       margin) and changed nothing. Detailed route: 0 violations after iterations of 1,094,
       309, 295, 7, 2, 2 and 0 markers in 27.1, 29.0, 8.6, 8.9, 0.4, 0.1 and 1.2 minutes
   * - Final stage and GDS
     - 2.6 and 1.5
     - the flow's own final timing: +9.7 ps of functional setup at SS, +8.8 ps of hold at FF,
       16,425 cells, 81 SLVT (0.5%)
   * - Block sign-off, ``signoff run signoff/fib_lookup.toml -j 10 --record``
     - 26
     - SIGNOFF FAIL, 27 checks passed, electrical failed and lvs open on its ``wells`` row (884,
       as before). Setup +9.7 ps at SS, hold +8.8 ps at FF, port skew 37.9 ps at SS, clock slew
       54.3 ps at TT, drop 1.83% and 1.91%, power 142.35 mW, the DRC deck passed on 212 of 1,058
       windows. The slew item failed on two pins (below). runs/signoff.csv holds these figures
   * - Own checks, beside the block's sign-off
     - 3 to 5 each
     - ``make xcheck``, ``scan-check`` (5 of 5), ``wells`` (5 of 5), ``clock-report`` (every
       port register within the limit) and ``targets`` (9 passed, 1 reported) pass;
       ``make flat-timing`` fails by 1.8 ps of hold at FF on the block's own paths (below)
   * - ``make handoff FIB_LOOKUP_RUN=34``, after the block's sign-off
     - 3.8
     - PASS: the views of both levels and MANIFEST.csv, the frozen partition checked against
       its run record
   * - ``make -C flow fib_lookup-picture-routed``
     - 1
     - runs/fib_lookup/fib_lookup_routed_run34.png (the README keeps run 33's picture)
   * - Third ECO round again, with the repeater step and the 30 ps guard (14 threads), on run
       34's ``7_eco2.odb`` from its stamp, in a new working session: block run 35
     - 80.6 (detailed route 76.2)
     - the same start as the probe (below): 1 repeater, ``eco_wire_1``, on
       ``u_update_unit.reg_rdata[38]$_DFF_P_/D`` (328.9 ps on the extracted parasitics); design
       repair buffered 58 nets for slew (60 buffers), 167 of 167 input path endpoints under 30 ps
       of hold at FF buffered, then repair to +20.8 ps of functional setup and +10.0 ps of hold
       at FF on estimates, 419 buffers and 6 resized cells, 843 nets changed and 36 unrouted by
       ``eco_access.py``. Detailed route: 0 violations after iterations of 2,177, 359, 328, 8, 1,
       1 and 0 markers in 24.5, 25.1, 8.7, 7.9, 8.9, 0.1 and 0.4 minutes
   * - Final stage and GDS
     - 2.2 and 1.4
     - the flow's own final timing: +14.2 ps of functional setup at SS, +9.8 ps of hold at FF,
       16,618 cells, 81 SLVT (0.5%)
   * - Block sign-off, ``signoff run signoff/fib_lookup.toml -j 10 --record``
     - 26
     - SIGNOFF OPEN, 28 checks passed, and lvs open on its ``wells`` row only (884, as before,
       tried again with signoff 1.6d). Setup +14.2 ps at SS, hold +9.8 ps at FF, output setup
       +19.1 ps, port skew 38.4 ps at SS, clock slew 54.3 ps at TT, slew 297.1 ps at SS (worst
       ``_08139_/Y``), drop 1.83% and 1.91%, power 142.37 mW, wire 386,295 um, the DRC deck
       passed on 212 of 1,058 windows. runs/signoff.csv holds these figures
   * - Own checks, beside the block's sign-off
     - 0.1 to 7 each
     - ``make xcheck``, ``scan-check`` (5 of 5), ``wells`` (5 of 5), ``clock-report`` (every
       port register within the limit), ``flat-timing`` (MET) and ``targets`` (9 passed, 1
       reported) pass
   * - ``make handoff FIB_LOOKUP_RUN=35``, after the block's sign-off
     - 3.1
     - PASS: the views of both levels and MANIFEST.csv, the frozen partition checked against
       its run record
   * - ``make -C flow fib_lookup-picture-routed``
     - 0.3
     - runs/fib_lookup/fib_lookup_routed_run35.png
   * - Block release run, ``signoff run signoff/fib_lookup.toml -j 10 --release``, after the
       ``--record`` run
     - 29
     - SIGNOFF FAIL, 29 checks passed, and lvs failed on its ``wells`` item alone, which the
       release bars do not accept as pending; the ``record`` check matched all 18 figures
       (runs/fib_lookup/release.rst)

Block run 34: what the clean build left
---------------------------------------

Block run 34 is this build's block: the current flow from an empty build folder, with the
partition's frozen views. It is not signed off, and it misses on two counts that run 33 met.

Slew. Sign-off's electrical check reads::

   fail slew/func/SS: 2 pins over; worst u_update_unit.reg_rdata[38]$_DFF_P_/D 0.3353 ns (at most 0.32), place6039/Y 0.3202 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst u_update_unit.reg_rdata[38]$_DFF_P_/D 0.3301 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst u_update_unit.reg_rdata[38]$_DFF_P_/D 0.3278 ns (at most 0.32)

and the same in the shift mode. A probe (an openroad session on sign-off's own database, Liberty
and SS parasitics) showed the first net: ``net6174`` runs from ``wire6174`` (a BUFx16f that an
earlier repair had put at (118, 43) um, near the driver's end) to the read-back register at
(3, 96) um, 115 um west and 53 um north, with 39.2 fF of wire. The largest buffer cannot drive
that wire's far end under the limit; it needs a repeater along it. The second round's slew step
read the pin at 324.1 ps and left it to repair, since its route runs within 24.3 um of its span
(the step places repeaters only on detours), and the design repair of the second and third
rounds, which found 28 and 18 slew violations at a 10% margin, buffered one net and changed
nothing on this one: it rebuffers on placement estimates of the straight span, on which the net
meets the limit. The third round does not run the slew step at all. ``place6039/Y`` is
0.2 ps over. The fix that follows from this: a repeater at the middle of any load's route
whose slew stays near the limit and whose span exceeds a set length, in the third round (below).

Flat hold. ``make flat-timing`` reads -1.8 ps of hold at FF on the block's own paths, on ten
register port data inputs (``reg_wdata[60]`` to ``u_update_unit.data_sample[60]``, then
``reg_wdata[55]`` at -1.4 ps, and others), where the block alone reads at least +8.8 ps. The
path already carries the third round's input hold buffers (``hold8647`` to ``hold8649``). Flat
timing counts the input delay from the clock arrival of a reference register (350.6 ps at FF)
and the capture register sits at 420.4 ps, so the third round's guard of 20 ps at the fast corner
did not cover the difference on this layout; run 33 passed with the same guard (+2.9 ps). Every
port group of the four partitions meets setup at SS (at least +164.2 ps) and hold at FF (at least
+12.2 ps, ``u_dst_hi`` read-back).

The third round now carries both fixes (flow/fib_lookup/eco_leaf.tcl and eco.mk): the input
hold guard is 30 ps, and a load over 300 ps of slew on the extracted parasitics that lies more
than 80 um from its driver gets a BUFx12f repeater at the centre of the box between them. A
probe ran the changed round on this build's ``7_eco2.odb`` in a scratch folder, into its
detailed route, where it was stopped::

   eco wire: 68 pins over 300 ps on the extracted parasitics
   eco wire: u_update_unit.reg_rdata[38]$_DFF_P_/D 328.9 ps, 167.8 um from wire6174, eco_wire_1 at (60.2, 69.4) um
   eco wire: 1 repeaters
   eco: 167 of 167 input path endpoints under 30 ps of hold buffered
   eco: after repair, on the repair's estimates
   func: worst setup slack 20.8 ps
   eco: 6 cells resized, 419 buffers inserted, 0 cells removed, 843 nets changed

The guard at 30 ps buffers 167 input path endpoints, against 35 at 20 ps. Whether the round
clears both misses is not known until it is routed and signed off. Neither miss can be repaired
without another ECO round, whose detailed route passes over the
whole die (about 80 minutes here), and the sign-off after it; they were not started in this
working session.

Block run 35: the third round with both fixes
---------------------------------------------

The next working session found the build folder in place and ran
``make -C flow THREADS=4 fib_lookup-gds``: only the third round, the final stage and the GDS ran
again, since only the round's script and settings had changed. The round gave the probe's
figures (the same repeater, 167 endpoints, +20.8 ps on estimates, 843 nets changed) and
routed to 0 violations in 76 minutes. This layout is block run 35.

Sign-off (``--record``) gave SIGNOFF OPEN with 28 checks passed; lvs is open on the ``wells``
item's 'tool:' row alone. Both of run 34's misses are gone:

* Slew. The electrical check reads 0 pins over at every corner in both modes: worst
  ``_08139_/Y`` 297.1 ps at SS, and ``u_update_unit.reg_rdata[43]$_DFF_P_/D`` 284.3 ps at TT
  and 281.5 ps at FF. ``reg_rdata[38]``, 335.3 ps on run 34, is no longer among the worst.
* Flat hold. ``make flat-timing`` reads MET: the block's own paths +6.9 ps of setup at SS and
  +0.3 ps of hold at FF (run 34: -1.8 ps), and every port group of the four partitions meets
  setup at SS (at least +70.1 ps, ``u_dst_lo`` lookup out) and hold at FF (at least +13.8 ps,
  ``u_dst_hi`` read-back). The block's own hold margin in flat timing is thin: 0.3 ps.

Sign-off's timing: setup +14.2 ps at SS (``u_read_station.g_segment[0].stored[58]`` to
``u_update_unit.reg_rdata[58]``), output setup +19.1 ps, hold +9.8 ps at FF
(``u_table_stage.block_read[34]`` to ``u_read_station.block_word[34]``), port skew 38.4, 30.7
and 26.9 ps at SS, TT and FF, clock slew 54.3 ps at TT.

Block run 36 on partition run 13
--------------------------------

This machine started with an empty build folder. ``make layout THREADS=4`` first rebuilt
partition run 12, whose views matched their frozen checksums, and then, once the partition's
placement buffered its test control pins, partition run 13 (runs/trie_segment/port_buffers.rst).
The block build on run 12's views was stopped in global route, and the block was built again on
run 13's views. That build is block run 36, made by ``make layout THREADS=4`` over two working
sessions from the stamps of one build folder. Its stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Clock tree
     - 9.3
     -
   * - Global route with repair
     - 17.4
     - functional setup -149.9 ps at SS, hold -8.6 ps at FF, on estimates
   * - Detailed route
     - 99.5
     - 0 violations
   * - First ECO round
     - 57.4
     - functional setup -73.8 ps on the extracted parasitics, -7.2 ps on the repair's
       estimates; 168 buffers, 223 cells resized, 739 nets changed; 0 violations
   * - Second ECO round
     - 53.0
     - functional setup -26.2 ps on the extracted parasitics, -7.8 ps on the repair's
       estimates; 22 buffers, 234 cells resized, 468 nets changed; 0 violations
   * - Third ECO round
     - 60.6
     - functional setup -27.6 ps on the extracted parasitics, +20.3 ps on the repair's
       estimates; 206 buffers (65 for slew, 4 by hold repair, 137 by the input hold guard),
       29 cells resized, 469 nets changed; 0 violations
   * - Threshold swaps
     - 2.3
     - functional setup -3.4 ps before, +12.6 ps after on the extracted parasitics; 19 cells
       swapped (runs/fib_lookup/threshold_swaps.rst)
   * - Final stage and stream
     - 2.0
     -

The third round's database failed sign-off on two read-back words (-3.4 ps) and one slew
(340.0 ps), which the threshold step mends without rerouting. On the final database,
``signoff run signoff/fib_lookup.toml -j 12 --record`` gave::

   OPEN  lvs          6 of 7 items passed, 310 s
           fail wells: 900 n-wells reach no tap (fill every row): ...
   SIGNOFF OPEN fib_lookup (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Block run 36 at sign-off and in the own checks
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 35
   * - Setup, ``func``, SS
     - +12.6 ps
     - +14.2 ps
   * - Hold, FF
     - +10.1 ps
     - +9.8 ps
   * - Setup, ``shift``, SS
     - +3.886 ns (every chain link timed)
     - not comparable (gated registers untimed)
   * - Slew, SS
     - 292.8 ps
     - 297.1 ps
   * - Clock slew, TT
     - 56.2 ps
     - 54.3 ps
   * - Port skew, SS
     - 35.8 ps
     - 38.4 ps
   * - Drop, VDD and VSS
     - 1.83%, 1.91%
     - 1.83%, 1.91%
   * - Power, TT workload
     - 142.4 mW
     - 142.4 mW
   * - Block's own cells, routed
     - 16,383
     - 16,618
   * - Wire length
     - 385,370 um
     - 386,295 um
   * - Flat timing, block's own paths (``make flat-timing``)
     - +12.6 ps setup, +10.1 ps hold
     - +6.9 ps, +0.3 ps
   * - Flat timing, least port group margin
     - 80.5 ps setup, 15.9 ps hold
     - 70.1 ps, 13.8 ps
   * - ``make scan-check``, ``make xcheck``, ``make wells``, ``make clock-report``
     - PASS (5 of 5, PASS, 5 of 5, PASS)
     - PASS
   * - ``make targets``
     - 9 passed, 1 reported
     - 9 passed, 1 reported
   * - ``make handoff``
     - PASS, 91 s
     - PASS, 188 s

The wells item reads 900 n-wells where run 35 read 884. Partition run 13 has 225 n-wells with a
transistor in each instance, against 221 in run 12, and ``make wells`` shows every one of them
on a partition tap.

Partition run 13 was also rebuilt from an empty build folder in a fresh clone, beside the third
round, and gave views identical to its frozen record (runs/trie_segment/port_buffers.rst,
section Repeat build).

What an incremental detailed route costs
----------------------------------------

A probe measured it on the partition, whose full route's iterations are known from the run
above. An openroad session at 4 threads read the partition's ``7_route.odb``, destroyed the
wires of every 400th signal net (28 of 11,222) and ran ``detailed_route -verbose 1`` on M2 to
M6, the partition's layers:

.. list-table::
   :header-rows: 1

   * - Step
     - Full route (partition flow)
     - 28 nets unrouted (probe)
   * - Pin access
     - 1.2 min
     - 1.5 min
   * - Iteration 0
     - 8.5 min, 3,053 markers
     - 7.9 min, 96 markers
   * - Iteration 1
     - 11.2 min, 508 markers
     - 7.6 min, 86 markers
   * - Iteration 2
     - 5.9 min, 475 markers
     - 1.3 min, 86 markers

The probe was stopped in its fourth iteration. With 0.25% of the nets to route, the first two
iterations still took 93% and 68% of the full route's: every window of the die is opened and
checked in them, whether or not a net in it lost its wires. An ECO round therefore costs at
least two passes over the whole die, whatever it changed, and the number of rounds is what
sets the flow's length. The router has no option that limits it to a region.

The slew step on driver pins
----------------------------

The first start of the first round found 65 pins over the slew limit on the extracted
parasitics of the detailed route. The slew step (``eco_slew.tcl``) took each reported pin as a
load, but 45 of them were driver outputs, such as ``_08077_/Y`` at 652.5 ps, and it put a
repeater on each::

   eco slew: _08077_/Y 652.5 ps, route 58.7 by 128.2 um for a span of 0.0 by 0.0 um, eco_repeater_1 at (69.1, 138.8) um

A probe on the block's placed database (an openroad session that ran the same
``insert_buffer -load_pins`` on ``_08077_/Y``) showed what that does: the driver pin moves onto
the new buffer's output net, which then has two drivers, and the buffer's input stays on the old
net, which has none. The round was stopped in its detailed route. Runs 29 to 33 are not affected,
since their slew step ran only in the third round and found load pins only (two ``D`` pins of read
station registers, runs/fib_lookup/eco_rounds.rst); the previous machine's third round, which did
not end, had put one of its two repeaters on ``_08074_/Y``.

The fix (commit 6b00a7a): the step takes input pins only, since a driver over the limit has its
far loads in the report too, and leaves driver and port pins to repair. The round also stops
before legalization on any net with more than one driver. That check read 0 nets on the placed
database and 1 net (``probe_rep_net6620``) after the probe's faulty insertion, and 0 in the
restarted round, which then put 4 repeaters on loads.
