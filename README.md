# Camphorwood-FIB forwarding lookup

`fib_lookup` is the two-dimensional IPv6 forwarding lookup of a router line-card's ingress
pipe. For every request it matches the destination and the source address (upper 64 bits
each) against tree-bitmap tries, reads the two-dimensional table of block pointers and
deduplicated next-hop blocks (SEC-DED protected), and returns a 34-bit forwarding record
43 cycles later. It takes up to 15 requests in 16 cycles at 1.0625 GHz in the ASAP7 kit, and
software updates every table through a four-phase register port while lookups flow.
The trie segment `trie_segment` is a hardened partition placed four times in the block
(`u_dst_hi`, `u_dst_lo`, `u_src_hi`, `u_src_lo`). The design holds 41 SRAMs.

![Routed block (run 36, the current flow from an empty build folder on partition run 13, with three ECO rounds and the threshold swap step): four trie segments around the spine, signals over the lower segments on M7, the band along the south edge and the table memories in the east column](runs/fib_lookup/fib_lookup_routed.png)

## State of the design

The current constraints time every chain link in the `shift` mode: they leave `scan_en` and
`test_mode` free there, since a constant 1 on either stops the clock at every clock gate in
the timer (runs/scan/shift_mode.rst). Both levels are built and checked on them.

* `trie_segment` is signed off. `signoff run signoff/trie_segment.toml --record` gave SIGNOFF
  PASS (28 checks) on partition run 13, and `--release` gave SIGNOFF PASS too
  (runs/trie_segment/port_buffers.rst, runs/trie_segment/release.rst). Its views are frozen with
  their checksums in runs/trie_segment/port_buffers.rst, and a second build from an empty folder
  gave the same views.
* `fib_lookup` is not signed off. Block run 36 is the current flow from an empty build folder
  on partition run 13, with three ECO rounds and a threshold swap step
  (runs/clean_build.rst, section Block run 36 on partition run 13). `signoff run
  signoff/fib_lookup.toml --record` on it gave SIGNOFF OPEN with 28 checks passed: timing in
  both modes, clocks, slew, power, drop and the DRC deck are met, and one item is open, the lvs
  `wells` item. It counts the n-wells that hold a transistor inside the four partitions
  (4 x 225 = 900) and judges them against the block's own taps only, while every one of them
  touches the partition's taps (runs/fib_lookup/wells_item.rst). It stands on a 'tool:' pending
  row, and `make wells` stands in. The release run (`--release`) failed on that item alone
  (29 checks passed, record 18 of 18; runs/fib_lookup/release.rst).
* Flat timing on run 36, with partition run 13 in all four places, passes in both modes
  (`make flat-timing`): every port group meets setup at SS (at least +80.5 ps) and hold at FF
  (at least +15.9 ps), and the block's own paths meet setup at SS (+12.6 ps) and hold at FF
  (+10.1 ps).
* `make handoff` writes the views of partition run 13 and block run 36.
* Release 1.0 is commit 990e3e4 (partition run 12, block run 35). Its `shift` mode constraints
  are the ones that held both test controls at 1, so its shift-mode sign-off did not time the
  gated registers, and its partition views lack the test control buffers.
* `make signoff` from an empty build folder has run to its end only in stages (runs 34 to 36,
  runs/clean_build.rst). Run 36's block stages from the clock tree to the stream took 5.0
  hours on this machine, and an earlier machine took about 9 hours for the whole build.

## Targets and results

Partition figures come from partition run 13 (the flow of commit cb00239, signed off with
`--record`). Block figures come from block run 36, built by `make` from an empty build folder
on partition run 13 (the flow of commit cc7ad56, signed off with `--record` on the current
constraints), and from the runs that older rows name (runs/README.rst gathers them).
Timing before routing uses estimated parasitics. Every memory arc rests on the memories'
typical-only views, so memory paths are estimates at every stage.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, request port to result port | at most 49 cycles | 43 (35 at six levels) | runs/function/bench_and_mutants.rst; `make bench-levels6` |
| Throughput | 15 lookups in 16 cycles | 15.000 | runs/function/bench_and_mutants.rst |
| Partition setup at SS, 1.0625 GHz, 5% OCV, 28 ps | slack at least 0 | +13.7 ps (routed, signed off, on the rebudget) | trie_segment run 13 |
| Partition hold at FF, 8 ps | slack at least 0 | +19.5 ps (routed, signed off) | trie_segment run 13 |
| Shift mode at 100 MHz, setup at SS and hold at FF, every data pin timed | slack at least 0 | met: partition +4.54 ns and +19.5 ps (6,469 timed endpoints), block +3.886 ns and +10.1 ps (20,450 timed endpoints over both modes) | trie_segment run 13, fib_lookup run 36; runs/scan/shift_mode.rst |
| Block setup at SS, routed, functional | slack at least 0 | met, +12.6 ps (a read station word into `reg_rdata[44]`), after the threshold swaps (-3.4 ps before) | fib_lookup run 36, sign-off; runs/fib_lookup/threshold_swaps.rst |
| Block hold, routed | slack at least 0 | met in both modes at SS, TT and FF (+10.1 ps at FF) | fib_lookup run 36, sign-off |
| Block detailed route | no violation | 0 (99.5 min at 14 threads), and 0 after each of three ECO rounds (739, 468 and 469 nets changed, 57.4, 53.0 and 60.6 min a round); the threshold step reroutes nothing | fib_lookup run 36; runs/clean_build.rst |
| Block DRC deck | no marker | passed (212 of 1,058 windows, as the deck samples) | fib_lookup run 36, sign-off |
| Block clock tree | port skew at most 47 ps, clock slew at most 60 ps at TT | met: port skew 35.8 ps at SS, clock slew 56.2 ps at TT | fib_lookup run 36, sign-off; `make clock-report` |
| Block slew | at most 320 ps | met (292.8 ps at SS); capacitance met | fib_lookup run 36, sign-off |
| Block sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 28 checks pass, and lvs is open on the `wells` item's 'tool:' row; the release run (`--release`) fails on that item | fib_lookup run 36; runs/fib_lookup/wells_item.rst, runs/fib_lookup/release.rst |
| Static IR drop, partition share | at most 0.5% | 0.255% VDD, 0.404% VSS | trie_segment run 13, sign-off |
| Static IR drop, block share | at most 2.5% | 1.83% VDD, 1.91% VSS (worst at `u_dst_lo`) | fib_lookup run 36, sign-off |
| Block power, TT, workload | (recorded) | 142.4 mW | fib_lookup run 36, sign-off |
| SLVT share | at most 32% of cells | partition 0.0% (routed), block 0.4% of its own cells (70 of 16,383) and 0.1% with the four partitions (routed) | `make targets` on fib_lookup run 36 and trie_segment run 13 |
| Partition utilization | 53% | 53.9% placed with scan, 56.3% routed (reported only) | trie_segment run 13, `make targets` |
| Partition outline | about 2:1 | 168.048 x 83.160 um (2.02:1) | trie_segment run 4 |
| Block outline | about 2:1 | 450.036 x 224.910 um (2.001:1) | runs/targets/targets.rst |
| Gaps between partitions | at most 12 um | spine 10.8 um, column gap 2.16 um | runs/targets/targets.rst |
| Partition cells (estimate 22,000) | estimate | 4,942 at first synthesis | trie_segment run 1 |
| Block's own cells (estimate 12,000) | estimate | 9,189 at synthesis, 12,058 placed, 16,384 routed (runs 18 and 21); 16,383 routed (run 36, with tree, repair and ECO buffers) | fib_lookup runs 18, 21 and 36 |
| Coverage | 90% of lines and branches | block 99.5% and 98.7%, partition 100% | runs/function/bench_and_mutants.rst |
| Mutants | 26 of 30, 14 of 20 in control | block 28 and 18, partition 27 and 19 | runs/function/bench_and_mutants.rst |
| Flat timing, four partitions, routed | every port group met | met on the rebudget in both modes: every port group meets setup at SS (at least +80.5 ps, `u_dst_lo` lookup out) and hold at FF (at least +15.9 ps, `u_src_hi` read-back); the block's own paths +12.6 ps of setup and +10.1 ps of hold. On the old budget (run 26): hold -13.2 ps, setup -40.1 ps | fib_lookup runs 36 and 26 (`make flat-timing`); tables in the specification, section Partition timing budget |
| Scan shift through every chain | every chain shifts | both levels' routed netlists pass (5 of 5 runs: both levels shift, and three broken chains are caught) | fib_lookup run 36 (`make scan-check`); runs/scan/final_shift.rst |

## Closed and open

The partition `trie_segment` is signed off: `signoff run signoff/trie_segment.toml` gave
SIGNOFF PASS on commit 37433fd (runs/trie_segment/signoff_pass.rst), and again on the stream
of partition run 10, whose final stage trims the result memory's M4 via pads
(runs/trie_segment/m4_via_pads.rst). The block `fib_lookup` is not signed off. Its second
full pass (block run 21) runs from RTL to GDS, and `signoff run signoff/fib_lookup.toml
--record` ran in full on it, in both modes at SS, TT and FF: 23 checks passed, ir and drc
failed only on their pending rows, which the run showed to be stale (the drop and the
`M4.W.3` markers are gone), and slack, clocks, electrical and lvs are open. The pending rows
now carry run 21's figures. A second full run on the same layout with the updated rows gave
SIGNOFF OPEN: 26 checks passed, and lvs, slack, clocks and electrical are open on their
pending rows. Of the own checks on run 21, the scan shift,
the wells and the four-state reset checks pass, and flat timing fails on hold.

Block run 26 was the block rebuilt on partition views that give each output's earliest
arrival for hold (partition run 11). Its full sign-off (`--record`, runs/signoff.csv) passed
25 checks, with setup -40.1 ps, hold -15.0 ps at FF and port skew 100.2 ps
(runs/fib_lookup/routed.rst).

Partition run 12 is the partition rebuilt on the one rebudget that the specification derives
from run 26's flat timing (section Partition timing budget): the write bus keeps 35 ps more
outside the partition, and the read-back and lookup outputs must hold 35 and 20 ps after the
clock. It gives SIGNOFF PASS (setup +18.3 ps, hold +26.8 ps, recorded with `--record`), and its
views are frozen with their checksums in runs/trie_segment/rebudget.rst. The views now also
record the partition's own insertion, which the block's tree reads.

Block run 29 is the block rebuilt by `make` on the frozen partition with the interface branches
of run 28 (runs/fib_lookup/run29.rst). Global route now repairs with overflow allowed and
routes every net again after each repair, since the repairs' own incremental routes had
stopped runs 26 and 28 (`GRT-0116`, `GRT-0232`), and the port branches keep the default
routing rule. Detailed route ended without violations in 79 minutes. The post-route ECO stage
now runs through on the block: it repaired slew, setup and hold on the extracted parasitics
(291 buffers, 105 cells resized) and rerouted the 777 changed nets without a violation in 58
minutes. Its full sign-off (`--record`, runs/signoff.csv) passed 25 checks. Slack, clocks and
lvs are open on their rows, and electrical failed only on the capacitance row, which had nothing
left to cover and is removed; with the updated rows, a run of those four groups alone gives each
of them OPEN. Setup misses by 32.8 ps on 3 endpoints, hold by 3.9 ps at FF on 8, port skew is
48.0 ps at SS with 9 registers over (run 26: 100.2 ps with 13), and 5 pins are over the slew
limit. Of the own checks on run 29, the scan shift, the four-state reset, the targets, the wells
and `make handoff` pass; flat timing meets every port group but the read-back hold of
`u_dst_hi` (-2.0 ps) and fails on the block's own paths (setup -32.8 ps, hold -6.8 ps), and the
clock report fails on the 9 late request registers.

Block runs 30 and 31 take run 29's routed database through a second and a third round of the
ECO stage (runs/fib_lookup/eco_rounds.rst). Each round extracts the last result, moves the clock
pins of late launching registers one level up their branch, sizes up the leaves of late port
registers, repairs hold without giving up setup, and reroutes only what changed; the third also
puts a repeater where two read-back words detour round a partition. Run 31's full sign-off
(`--record`, runs/signoff.csv) gave SIGNOFF OPEN: 26 checks passed, and slack, clocks and lvs
are open on their pending rows. Setup misses by 2.6 ps on one endpoint, and the
three moved read-back selects have 65.3 ps of clock slew at TT against 60 ps. Hold, slew, port
skew and output setup are met. Of the own checks on run 31, the clock report, the scan shift, the
four-state reset, the wells check, the targets and `make handoff` pass; flat timing meets every
port group and fails on the block's own paths (setup -2.6 ps, hold -1.0 ps at FF).

Block run 32 takes run 31 through a fourth ECO round, which moves no clock pins. It gives the
three moved read-back selects a leaf buffer of their own beside them, and the read station
registers whose output drives 60 um of wire a buffer beside them (runs/fib_lookup/eco_rounds.rst).
Its full sign-off (`--record`, runs/signoff.csv) gave SIGNOFF OPEN: 28 checks passed, and only
lvs is open, on the `wells` item's 'tool:' row. Setup is met by 5.5 ps at SS, hold by 10.1 ps at
FF, and the clock slew peaks at 35.6 ps at TT. The final stage now ties dont_touch cells to the
supplies too and stops on any supply pin left open, since `global_connect` had skipped the new
clock leaf. The `wells` count is explained: it is the n-wells that hold a transistor inside the
partitions, judged against the block's own taps (runs/fib_lookup/wells_item.rst). Of the own
checks on run 32, the clock report, the scan shift (5 of 5), the four-state reset, the wells
check (5 of 5), the targets (9 passed, 1 reported) and `make handoff` pass; flat timing meets
every port group and the block's own setup (+5.5 ps), and misses hold at FF by 1.0 ps on
register port inputs (`reg_wdata[5]` into `u_update_unit.data_sample[5]`).

Block run 33 takes run 32 through a fifth ECO round. The constraints count the input delays from
the register that they pick near the mean clock arrival of the netlist that they are given. In the
flat netlist, partitions included, that register is clocked 13.9 ps earlier at FF than in the
block alone (352.8 against 366.7 ps), so the register port inputs that read +12.9 ps of hold in
the block read -1.0 ps flat. The round gives every endpoint of an input port path under 20 ps
of hold at FF a hold buffer (24 endpoints, each with over 50 ps of setup). Its full sign-off
(`--record`) gave SIGNOFF OPEN with 28 checks passed and only the `wells` item open: setup
+9.3 ps at SS, hold +10.1 ps at FF, clock slew 35.7 ps at TT, port skew 39.0 ps at SS. Flat
timing now passes (block setup +9.3 ps, hold +2.9 ps, every port group met), and the clock
report, the scan shift (5 of 5), the four-state reset, the wells check (5 of 5), the targets
(9 passed, 1 reported) and `make handoff` pass on it.

Block run 34 is the current flow from an empty build folder: the clock tree without the
mirroring step and three ECO rounds in place of five. It routed clean and gave SIGNOFF FAIL, on
slew at one read-back register's `D` pin (335.3 ps, at the end of a 168 um wire from one buffer), and
flat timing missed hold at FF by 1.8 ps on register port inputs. Block run 35 runs the third
round again with a repeater halfway along any load's wire that is over 300 ps and more than
80 um from its driver, and an input hold guard of 30 ps in place of 20 (167 endpoints buffered).
Its full sign-off (`--record`, runs/signoff.csv) gave SIGNOFF OPEN with 28 checks passed and only
the `wells` item open: setup +14.2 ps at SS, hold +9.8 ps at FF, slew 297.1 ps at SS, clock
slew 54.3 ps at TT, port skew 38.4 ps at SS. Flat timing passes (block setup +6.9 ps, hold
+0.3 ps, every port group met), and the clock report, the scan shift (5 of 5), the four-state
reset, the wells check (5 of 5), the targets (9 passed, 1 reported) and `make handoff` pass on it
(runs/clean_build.rst, sections Block run 34 and Block run 35).

The `shift` mode of both constraint files held `scan_en` and `test_mode` at 1, and the timer
passes no clock through a clock gate whose test enable is a constant 1, so sign-off's `shift`
mode timed no gated register at either level (894 of the partition's 1,644 data pins on its
quick netlist). The mode now leaves both free (runs/scan/shift_mode.rst). Partition run 12,
rebuilt from an empty folder and identical to its frozen views, then passed timing in both modes
and failed sign-off's electrical item, since both controls now switch and met the test-enable
gate without a buffer. Partition run 13 adds a buffer at each of the two pins and gives SIGNOFF
PASS: setup +13.7 ps at SS and hold +19.5 ps at FF in `func`, +4.54 ns and +19.5 ps in `shift`
(runs/trie_segment/port_buffers.rst). Its views are frozen, and a second build from an empty
folder gave the same views.

Block run 36 is the current flow from an empty build folder on partition run 13. Its third ECO
round left two read-back words at -3.4 ps of setup and one key bit's inverter at 340.0 ps of
slew, so sign-off failed on slack and electrical. A last ECO step now swaps cells to a faster
threshold flavour of the same outline and pins, which needs no reroute, on the parasitics that
sign-off reads (19 cells, 2.3 minutes; runs/fib_lookup/threshold_swaps.rst). Its full sign-off
(`--record`, runs/signoff.csv) on the current constraints gave SIGNOFF OPEN with 28 checks passed
and only the `wells` item open: setup +12.6 ps at SS and hold +10.1 ps at FF in `func`,
+3.886 ns and +10.1 ps in `shift`, slew 292.8 ps at SS, clock slew 56.2 ps at TT, port skew
35.8 ps at SS. The old constraints timed 16,856 endpoints on the same database and the current
ones 20,450 (runs/scan/shift_mode.rst). Flat timing passes in both modes (block setup +12.6 ps,
hold +10.1 ps, every port group met), and the clock report, the scan shift (5 of 5), the
four-state reset, the wells check (5 of 5), the targets (9 passed, 1 reported) and `make handoff`
pass on it.

The RTL is frozen at commit 6703b9a. The specification (section Outlines at RTL freeze) gives
each level's outline. Any later RTL change needs a reason from a report, a review finding or a
failing test, and is listed here. None has been made.

Closed:

* Specification, interface specification and design review table (doc/), with every
  design-review case covered by a passing bench run or a named run.
* Reference model with its self-check, and the project's rule sets (tests/cases).
* RTL of both levels at full size, the testbench (nine runs, BENCH PASS), the six-level run,
  coverage and mutants at both levels, all in CI.
* Constraints for `func` and `shift` at both levels, with scan ports in a second SDC. The
  `shift` mode leaves both test controls free, and `make constraint-test` (in CI) shows every
  register and memory data pin of both levels with a setup and a hold path in each mode and
  catches three bad constraint sets (runs/scan/shift_mode.rst).
* The partition from RTL to GDS and hand-off views (LEF, Liberty at three corners each written
  in a session of its own, netlist, SPEF, SDC), with scan swapped in and two chains stitched by
  placement and a buffer at each test control pin, signed off in both modes with its figures
  in runs/signoff.csv (run 13, on the one rebudget, views frozen).
* The one partition rebudget: derived from run 26's flat timing, applied and signed off
  (partition run 12, and run 13 on the same budget).
* The pin orders of both levels as committed tables (doc/pins), written by
  flow/common/pin_table.py and held by each level's placed-design check.
* The block from RTL to GDS (run 21): floorplan, scan swap, eight chains through the
  partitions' chains kept by clock gate, placement, register tree and trunk, global route with
  repair, detailed route without violations, fill, extraction and stream, with the full
  sign-off and its figures in runs/signoff.csv.
* Own checks, each seen to fail once on a bad input: scan shift through every chain of the
  final netlists (tests/scan), the four-state reset simulation (tests/xcheck), flat timing
  with both levels' parasitics and the clock at every instance's port registers
  (tests/flat_timing), the targets that sign-off does not measure (tests/targets), and the
  n-well taps of each level's own cells (tests/wells).
* `make signoff` builds both levels to GDS, runs the full sign-off at both levels and then the
  own checks; the partition's sign-off runs while the block is built on its views.
* The block's setup, hold, slew, clock slew, port skew and output paths in both modes (run 36,
  on partition run 13), after three ECO rounds and the threshold swap step on the extracted
  parasitics.
* Flat timing of the four instances of partition run 13 at SS and FF in both modes (run 36).
* The clock tree stage repeats exactly (five runs byte for byte, on three machines), since it no longer runs
  `optimize_mirroring` (runs/clean_build.rst, section Cause).
* The hand-off views (`make handoff`), with the block abstract's clock pin marked as a clock
  and the frozen partition checked against its record, and the integration notes
  (doc/integration.rst).
* The partition's release run (`--release`, SIGNOFF PASS on run 13).

Open (each with its pending row where sign-off judges it):

* Sign-off's lvs `wells` item reads 900 n-wells as untapped at the block on run 36 (884 on runs
  29 to 35, 852 on run 26; a 'tool:' pending row, tried again with signoff 1.6d on run 36). They
  are the n-wells that hold a transistor inside the four partitions, 225 an instance on
  partition run 13, which the item judges against the
  block's own taps only. Every one of them touches the partition's taps, and the partition passes
  the item on its own stream. A probe with one top-cell n-well joining 70 rows of `u_dst_lo` to a
  block n-well read 814 (runs/fib_lookup/wells_item.rst). `make wells` stands in: every n-well of
  the block's own cells touches a block tap, and every n-well with a transistor touches a tap of
  its own level. The block's release run fails on this item alone, so the block is not signed
  off.
* The block's own hold margin in flat timing rests on the third round's input hold guard of
  30 ps (137 endpoints buffered on run 36, which reads +10.1 ps flat). The flat clock offset at
  the reference register differs from layout to layout (run 33 +2.9 ps with a 20 ps guard, run 34
  -1.8 ps with the same guard, run 35 +0.3 ps with 30 ps), so a later layout may need a wider
  guard again.
* The threshold swap step times its own session's figures wrongly after the swaps: the flow
  mode's setup read -770.9 ps where a fresh read of the written database gives -265.5 ps. The
  stage therefore checks the written database in a fresh session and fails on a miss; the cause
  in the timer was not found.
* Block run 36's third ECO round read +20.3 ps of setup on the placement estimates of its changed
  nets and -3.4 ps once they were extracted. The rounds' own figures are not a reliable
  forecast of sign-off, and the threshold step closes the last few picoseconds.
* `make signoff` from an empty build folder takes about 9 hours on this machine (partition 66
  minutes, block to detailed route about 3.5 hours, three ECO rounds about 4.3 hours, sign-off
  26 minutes), more than a working session. Run 36 is its result, built in stages from the
  stamps of one build folder over two working sessions. It has not run through in one go.
* The ECO's slew step took every pin of the slew report as a load. After the detailed route the
  report also lists driver pins (45 of 65), and `insert_buffer` given a driver as its load moves
  the driver onto the new buffer's net, which leaves a net with two drivers. The step now takes
  load pins only, and the round stops on any net with more than one driver (seen to fail on the
  faulty insertion in a probe). Runs 29 to 33 ran the step on load pins only
  (runs/clean_build.rst, section The slew step on driver pins).
* The block's placement stage and the partition's still run `optimize_mirroring`. They repeated
  in every rebuild so far, on three machines, but the same kind of tie can occur there.
* The ECO's detailed route re-examines the whole die (41 to 58 minutes a round on the faster
  machine). A probe on the partition with 28 of 11,222 nets unrouted took 93% and 68% of the full
  route's time for the router's first two iterations, since they open every window of the die
  (runs/clean_build.rst, section What an incremental detailed route costs); the router has no
  option that limits it to a region, so the number of rounds sets the flow's length. Its
  `DRT-1231` stops (run 26, and twice in the fixed flow's first round, on pins that the round had
  not touched) come from a routed wire that ends on a gcell line inside a pin that spans the
  line, with the pin's access points on the other side (runs/clean_build.rst, section Cause of
  the DRT-1231 stops). The ECO now unroutes such nets before its detailed route
  (flow/fib_lookup/eco_access.py, 40 to 45 nets a round). The clean build's first two rounds
  ran through with it, without a stop.
* The floorplan's west column (11.9 um between the die edge and the partitions and the
  next-hop memory) carries every port net, the port registers and the register port, and is
  where global route is crowded. It is the cause behind the read-back detour, and the worst setup
path of run 36 (+12.6 ps) is still such a read-back word.
* The partition's routed utilization (56.3%) is outside the 53% +/- 2 window of the
  placed-design check, which applies to the placed database.
* The locked limits give `cells = 44000` for the partition and `24000` for the block, twice the
  requirements' estimates of 22,000 and 12,000. The size check passes either way.
* The kit deck's own M4 and V4 rule sections, run flat over the partition stream as a probe
  outside sign-off, give 8 M4.S.3, 2 M4.S.4, 394 M4.S.5 and 41,190 V4.M5.AUX.2 markers (clean
  build's stream). The same sections on stock flow output (the stock flow on the partition's
  RTL, and gcd) give markers of the same kinds. V4.M5.AUX.2 flags every V4 cut of the supply
  grid and none of the router's, M4.S.5 lies on router shapes at about the stock rate, and
  M4.S.3 and S.4 lie at five off-track grid via pads. The partition's wider M5 straps (0.312 um)
  raise the V4 count from 14,986 on the stock grid to 41,190 (runs/trie_segment/m4_probe.rst).
  Whether these rules bind is not known, and they were not repaired.
* Four mutants survive at the partition and four at the block; none changes what a port shows
  in the specified modes (runs/function/bench_and_mutants.rst, section Survivors).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration (below) |
| `make model-check` | Reference model self-check on every rule set at six to eight levels |
| `make tb-data` | Regenerates the testbench data in tb/data from the model |
| `make bench` | Sign-off's lock, design and bench checks at both levels |
| `make mutants` | Sign-off's coverage and mutant checks at both levels |
| `make bench-levels6` | The testbench at six trie levels |
| `make place-partition`, `make place-block` | The physical flow through detailed placement |
| `make layout` | Both levels to GDS, the partition's views first |
| `make signoff` | Every level to GDS, the full sign-off at both levels and the project's own checks |
| `make targets`, `make xcheck`, `make scan-check`, `make flat-timing`, `make wells`, `make clock-report` | The project's own checks on the final databases, netlists and streams |
| `make handoff` | The views for chip integration, built from the final databases into build/handoff (about 4 minutes) |
| `make handoff-test` | The hand-off's budget table from the specification, and four bad inputs that it must refuse |
| `make constraint-test` | Every register and memory data pin of both levels timed for setup and hold in each sign-off mode, on netlists synthesized from the RTL, and three bad constraint sets caught |

`make handoff` writes, under build/handoff, `trie_segment/` (GDS, LEF, Liberty at slow,
typical and fast, the partition's clock insertion at each corner, netlist, SPEF, its two scan
chains and both SDC files, copied from the frozen partition after their checksums are compared
with the partition's run record, and its budget table, written from the specification's tables
by flow/handoff/budget_table.py, which `make handoff-test` sees refuse four bad inputs) and `fib_lookup/` (GDS with the four partitions merged, a LEF
abstract with the signal pins on the west edge, `clk` marked as the clock pin, M1 to M7
obstructed and the supplies as M8 and M9 pins, Liberty at the three corners, each written in a
session of its own without a driving cell, netlist, SPEF, the eight scan chains and both SDC
files), then `MANIFEST.csv` with each file's size, SHA-256, level, run and commit. On run 33 it
took 82 s, and on runs 34 and 35 226 s and 188 s on the slower machine (PASS); with the
budget table, 229 s and 247 s on run 35, and 91 s on run 36. doc/integration.rst is the guide to these views for chip
integration.
The SDC files source `/opt/signoff/sdc.tcl` for their port budgets.

The documents are in doc/: the specification (`doc/specification.rst`), the interface
specification (`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
integration notes (`doc/integration.rst`) and the pin tables (`doc/pins`).
Run records are in runs/.

### Tools

The project needs these installed tools: `signoff` (the project's sign-off; only its
SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3.11 or newer, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The reference model and the scripts use
only Python's standard library.

### Continuous integration

`.ci/run` checks that the tools are installed and runs `make ci`, which runs:

* the reference model's self-check, the hand-off's budget table (`make handoff-test`) and the
  timed endpoints of both levels in each sign-off mode (`make constraint-test`);
* sign-off's lock, design, bench, coverage and mutants at both levels;
* the partition's flow through detailed placement, which stops on an unconstrained endpoint,
  a constraint that matches nothing, an illegal macro or an unconnected supply, then its
  placed-design and chain checks;
* the block's flow through detailed placement and its floorplan checks;
* `signoff run --early` on the placed database of each level.

A clean clone with an empty HOME passed in 293 s on 15 cores (commit 5328f00), and in 542 s on
the slower machine of the current clean build, beside its global route (commit 608dad1); a clean
clone of commit 0e95ba5 with an empty HOME passed `.ci/run` in 601 s on that machine, and one of
commit 619440b (release 1.0, with the hand-off test) in 685 s, and one of commit 63b7be7
(with the constraint test) in 386 s.
