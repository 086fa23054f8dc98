Block routed, streamed and signed off (run 19)
=============================================

Run 19 is the block's first pass from RTL to GDS with the full sign-off. Its stages are
``make -C flow fib_lookup-gds``: the placement and clock tree of run 18 (record Block chain
order and hold repair), global route with repair (commit 66cebc1, record Global route), then
detailed route, fill, extraction and stream. The final stage is that of commit 9d5f04f (net
renaming and the V6 via arrays, below).

.. image:: fib_lookup_routed_run19.png
   :alt: Routed block of run 19: signals cross the lower partitions on M7, the band and the east column carry the rest

Detailed route
--------------

``route_detail.tcl`` at 14 threads took 81.2 minutes (peak 16.8 GB) and left no violation::

   [INFO DRT-0199]   Number of violations = 7406.     (first pass, 21.5 minutes)
   [INFO DRT-0199]   Number of violations = 781.
   [INFO DRT-0199]   Number of violations = 490.
   [INFO DRT-0199]   Number of violations = 29.
   ...
   [INFO DRT-0199]   Number of violations = 0.        (21st pass)
   route: 0 violations after detailed route

The first pass's 7,406 markers were mostly on M2 (1,365 end-of-line keep-outs, 897 rechecks,
526 shorts). Wire length is 388,817 um with 198,124 vias. Run 18's detailed route at eight
threads had taken 34.5 minutes over its first pass.

Final stage
-----------

Sign-off's first run on this layout stopped seven checks with one Yosys error::

   ERROR: Cannot add cell `\clk_balance_0' because a signal with the same name was already created

The clock tree stage names each buffer that it adds and its output net alike, and a Verilog
module has one namespace for both. Extraction had also left those 294 nets without
parasitics, so the final stage read functional setup as -143.9 ps and hold as -106.5 ps at
SS. ``final.tcl`` now renames such nets (``NAME_net``); with the clock nets extracted, the
same layout reads -44.6 ps and -19.3 ps.

The same run's deck found 24,084 ``V6.S.1-2-3`` markers (V6 cuts 34 nm apart against 45 nm)
in the grid's stacked M2 to M7 vias, whose ``add_pdn_connect`` has no ``-cut_pitch``. The
final stage now gives such a via as many cuts as fit at 46 nm within the same pads (6 in
place of 8), so no shape grows. The floorplan's grid needs the same pitch at the next
floorplan run.

Figures
-------

Flow report at the final stage (``reports/final``, extracted, both corners loaded)::

   timing: slow  setup WNS   -294.8 ps  TNS  -218416.9 ps  hold WNS    -19.3 ps
   timing: fast  setup WNS      8.5 ps  TNS        0.0 ps  hold WNS    -18.6 ps
   timing: cells 16286, SLVT 60 (0.4%)
   timing: func  setup WNS    -44.6 ps
   clock clk at slow: 3510 registers, mean 693.7 ps, 651.8 to 834.6 ps, 346 port registers 651.8 to 803.1 ps
   clock clk at fast: 3510 registers, mean 427.8 ps, 399.2 to 513.6 ps, 346 port registers 420.5 to 493.2 ps

The flow-mode setup figure is the scan enable's tree timed at the functional clock, which
sign-off times in the shift mode.

Sign-off
--------

``signoff run signoff/fib_lookup.toml --record`` (signoff 1.6d, every check, both modes,
SS, TT and FF) on the final stage of commit 9d5f04f, after the partition's own full run had
given SIGNOFF PASS (``build/signoff-runs/trie_segment``, named by the macro's ``report``).
It passed 23 checks, among them lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power, corners,
parasitics, sdc, constrained, exceptions, levels and goals. These stood open on their
pending rows::

   OPEN  slack        28 of 36 items passed
         setup/func/SS: -0.044582 ns, u_table_stage.column_39[5]$_DFF_P_/QN to u_table_stage.g_block_memory[1].u_memory.u_macro/ce_in; 3 of 8304 endpoints miss
         output_setup/func/SS: -0.001092 ns, u_update_unit.reg_rdata[11]$_DFF_P_/QN to reg_rdata[11]
         hold/func/SS: -0.019268 ns; 12 of 8304 endpoints miss
         hold/func/FF: -0.018583 ns, u_dst_lo/upd_rdata[48] to u_read_station.g_segment[1].stored[48]$_DFF_P_/D; 43 of 8304 endpoints miss
   OPEN  electrical   7 of 13 items passed
         slew/func/SS: 144 pins over; worst u_read_station.row_word[4]$_DFF_P_/D 0.7388 ns (at most 0.32)
   OPEN  clocks       5 of 10 items passed
         port_skew/func/SS/clk: 0.10942 ns (at most 0.04705), u_request_port.slot_src[11]$_DFF_P_/CLK
         slew/func/TT: 167.74 ps (at most 60), u_read_station.block_word[55]$_DFF_P_/CLK; 104 of 3510 pins over
   OPEN  ir           0 of 2 items passed
         drop/VDD: 2.5833 % (at most 2.5), 18.1 mV at u_dst_lo (266.136, 183.147)
         drop/VSS: 2.8711 % (at most 2.5), 20.1 mV at u_dst_lo (266.136, 182.763)
   OPEN  lvs          6 of 7 items passed
         wells: 852 n-wells reach no tap (fill every row): 266.136,169.02 um, ... and 847 more
   FAIL  drc          3 of 5 items passed
         rule/M4.W.3: 30 of 'M4 vertical width may not be an even integer multiple of its minimum width' (pending row)
         pending/rule/V6.S.1-2-3: nothing fails under the pending row fib_lookup:drc:rule/V6.S.1-2-3: remove the row
   SIGNOFF FAIL fib_lookup (not signed off): 23 passed; failed: drc; open: ir, lvs, slack, clocks, electrical

The one failing item is the pending row for the V6 markers, which the final stage's via
change had removed (24,084 markers in the run before it); the row is now gone. ``make
signoff`` then ran both levels again on the same layout (every stage up to date) at commit
80bb613::

   SIGNOFF PASS trie_segment: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN fib_lookup (not signed off): 24 passed; open: ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Power is 142.7 mW at TT on the workload. The ``--record`` run wrote the block's figures to
``runs/signoff.csv``, and the second run's record check passed against them.

Earlier runs on this layout (before the final stage's two changes) also failed
``structure`` on six unread address inputs, ``reg_addr[17:12]``, which the address map
names nowhere and which are now listed under ``[[allow]]``, and ``equiv`` and ``rtl`` on the
partitions' chain inputs, which the nearest-flop chain order drives from block flops. The
partition's own equivalence proof, with ``scan_en`` held low, shows that its chain input is
then unread, so the block's ``[[inserted]]`` entry holds those pins too; both checks then
passed (``--only structure,equiv,rtl``).

The ``wells`` item reads the partitions' n-wells as untapped: the points that it lists lie
at x = 266.136 um, the centre of ``u_dst_lo``, which is where its full-width n-wells have
their middles, and the partition passes the same item on its own stream. Counting all
n-wells of the stream against the block's own taps alone gives 1,880 untapped, all inside
the four partitions, which does not match the 852 that the item reports, so its count is not
explained here. ``tests/wells`` (``make wells``) stands in: all 826 n-wells of the block's
own cells touch a block tap, and a copy with the taps left of x = 100 um removed fails.

The ``M4.W.3`` markers lie inside ``u_src_hi`` and ``u_src_lo`` at partition x = 147.2 to
147.3 um, the pin column of the partition's result memory. The partition's own deck run
checks a sample of its windows, and its pass did not reach them; the dst instances hold the
same layout where the block's sampled windows did not fall.

Flat timing
-----------

``make flat-timing`` (``tests/flat_timing/run.sh``) on the routed netlists and SPEF of both
levels, at SS and FF, in both modes, took about 50 s a corner. Every driver of all four
partition copies and of the block was annotated. The port group table is in the
specification (section Partition timing budget). Worst block paths::

   SS func  block   -44.6 / -19.3  (setup TNS -104.6)
   FF func  block   176.5 / -37.2

The flat hold at FF (-37.2 ps, ``u_dst_lo`` read-back into ``u_read_station``) is 18.6 ps
worse than sign-off's -18.6 ps on the partition's Liberty view, because the view's ideal clock
pin leaves out the partition's own tree as the trunk drives it. The check reports
``VIOLATED`` and fails.

Timing ECO attempt (run 20)
---------------------------

A draft ECO stage (not committed) read run 19's routed database, renamed the clashing nets,
extracted it, and repaired on the extracted parasitics: functional setup with the test
controls held low, then hold in the flow's mode with a 10 ps margin. It then locked every
unchanged cell around ``detailed_placement``, ended the incremental global route and ran
``detailed_route``. Three tries, on a copy of the build:

* ``repair_timing -setup`` crashed twice (signal 11), in ``rsz::Resizer::stitchTrees``, once
  from its rebuffering and once from its buffer removal. With both skipped it resized 10
  cells and left the 3 setup endpoints.
* Hold repair found 191 endpoints and inserted 110 buffers in 585 s. The incremental global
  route, set up without the block's layer settings (M8 as the guard layer), then stopped with
  ``GRT-0116`` (congestion).
* With the layer settings, hold repair inserted 241 buffers in 459 s, and the detailed route
  reported 220,295 violations at 20% of its first pass, so it was stopped. The stage had found
  no net to unroute (``0 nets to reroute``), so the changed nets kept their old wiring.

The next try must find the changed nets before the incremental router drops their wiring,
or unroute them by name from the repair's own list, and start from the global route's
guides. No figure of run 19 comes from this attempt.

Run 21
------

Run 21 repeats the flow from the floorplan with the new grid, the memory taps, the split
leaves and the second design repair (runs/fib_lookup/global_route.rst). Its detailed route
ended without violations after 148 minutes at 12 threads, beside other jobs. The final stage
widened no V6 array (``final: 0 grid via arrays widened``), since the grid now writes them at
the wider pitch. ``signoff run signoff/fib_lookup.toml --record`` on it:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19
     - Run 21
   * - Setup, func, SS
     - -44.6 ps, 3 endpoints
     - -25.8 ps, 49 endpoints
   * - Hold, SS / TT / FF
     - -19.3 / -8.1 / -18.6 ps
     - -16.8 / -17.5 / -41.9 ps
   * - Slew, SS
     - 144 pins, up to 739 ps
     - 49 pins, up to 421.5 ps
   * - Port skew, SS
     - 109.4 ps, 1 of 360 over
     - 82.3 ps, 147 of 360 over
   * - Clock slew, TT
     - 167.7 ps, 104 pins
     - 166.9 ps, 90 pins
   * - IR drop, VDD / VSS
     - 2.58% / 2.87%
     - 1.83% / 1.91%
   * - DRC deck
     - 30 ``M4.W.3`` markers
     - passed

The run's verdict was SIGNOFF FAIL only because the ir and drc pending rows had nothing left
to cover. The memories' enables are no longer among the worst paths. Hold at FF got worse,
on ``rst_n`` into ``u_request_port.slot_valid`` (-41.9 ps), the register port's samples and
the tag ring into ``u_nexthop_map.res_tag``, all at registers whose clock lies far from the
mean. Flat timing (``make flat-timing``) meets setup in every partition port group (at least
+109.2 ps at SS) and misses hold at FF in the block (-48.4 ps) and in the read-back groups of
``u_dst_lo`` (-26.7 ps in shift) and ``u_src_lo`` (-21.4 ps).

Timing ECO, second attempt (run 22)
-----------------------------------

A second scripted ECO, again on run 19's routed database at 4 threads, got through repair,
placement and global route, but not through detailed route. Its findings:

* Extraction must run in a session of its own. It rewrote every wire of the open database,
  so a session that extracts and then reroutes keeps none of the old routing.
* On a routed database, ``repair_timing`` takes its parasitics from detailed routing and
  opens an incremental global route on a router that holds no routes, which crashed with
  signal 11 in ``grt::GlobalRouter::addDirtyNet``. With the repair told that the design is
  not routed, setup repair by Vt swap alone (23 cells, same outlines and pins) took functional
  setup at SS from -44.6 to +1.9 ps, and hold repair (241 buffers) took hold from -19.3 to
  +10.0 ps, both on the repair's own estimates.
* With every other cell locked, the new cells were legalized without moving one of the
  16,286 placed cells. The 482 changed nets went to ``global_route`` by name, and the other
  17,253 nets kept their wires and guides.
* A plain detailed route with the other nets left routed reached 10% of its first pass in
  10.5 minutes. With the unchanged nets turned into special nets (their wires and the
  router's 25,750 patches copied), each pass took 10 to 11 minutes and the violations fell
  121, 16, 16, 9, 9, 8, 8. The last 8 are shorts at pins between a new net and a frozen net,
  which cannot move. The router then stopped with ``malloc_consolidate(): unaligned fastbin
  chunk detected`` and hung, and no database was written.

The script is not in the flow. The next step is to unfreeze only the nets named in the
remaining violations and to route again over those tiles alone. No figure in this record
comes from this attempt.

Open
----

* Hold at FF on the partition read-back words and the lo partitions' lookup outputs, and
  on the write-bus samples; post-route hold repair on the extracted database as an ECO stage.
* Setup into the 2048x39 memories' enables (-44.6 ps) and the read-back select (-27.1 ps).
* Slew on the memory read words into ``u_read_station.row_word`` (144 pins at SS), which the
  hold buffers at global route lengthened; design repair after timing repair at global route.
* Clock slew at TT (104 pins) and port skew (``u_request_port.slot_src[11]``, 109 ps at SS).
* IR drop over the partitions (2.58% VDD, 2.87% VSS against 2.5%).
* ``M4.W.3`` inside the src partitions at the result memory's pins.

Run 26
------

Run 26 is the block rebuilt on this machine from synthesis, on the partition's timing views of
partition run 11 and the clock tree of commit 1f5b196 (port leaves tapped one by one, the
read-back gate as a leaf, runs/fib_lookup/clock_tree.rst). Its detailed route at 12 threads
held 20 shorts to VDD and VSS on M3 from the fifth to about the twentieth pass and ended without
violations after 116.8 minutes. The final stage and the stream were run by hand with the
stage's own command lines (``make -n``), because the tree stage's script had moved on to run
28's form by then and the stage stamps would have rebuilt the tree. A later ``make`` of the
same tree script rebuilt the tree stage, and its global route then stopped with ``GRT-0116``
(congestion), where run 26's own global route had no overflow; that stage is not repeatable
as it stands, and the cause is not known.

The final stage's timing on the extracted parasitics::

   timing: slow  setup WNS   -226.8 ps  TNS  -152646.3 ps  hold WNS     14.9 ps
   timing: fast  setup WNS    143.6 ps  TNS        0.0 ps  hold WNS    -15.0 ps
   timing: func  setup WNS    -40.1 ps

Flat timing (``make flat-timing``, both levels' SPEF, all four instances) reads the block at
-40.1 ps of functional setup at SS (TNS -165.1 ps) and -13.2 ps of hold at FF, against -48.4 ps
in run 21. The block's own view of hold at FF (-15.0 ps) and the flat figure now lie within
2 ps of each other, where run 19 read -18.6 ps on the view and -37.2 ps flat: the partition's
views no longer give its outputs late for hold (runs/trie_segment/timing_views.rst). The port
group table is in the specification (section Partition timing budget).

Timing ECO on the block (first run of the stage)
------------------------------------------------

The ECO stage's commands, run by hand on a copy of run 26's routed database at 8 threads,
extracted it and started setup repair, which stopped in its first move::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 87 GRT-0703

On the partition the same stage had run through (72 buffers, 352 nets rerouted, no
violation). The block's guides do not reach every pin that the repair touched, so the
incremental global route that the repair opens cannot find a segment at a pin. Not solved.
