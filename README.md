# Camphorwood-FIB forwarding lookup

`fib_lookup` is the two-dimensional IPv6 forwarding lookup of a router line-card's ingress
pipe. For every request it matches the destination and the source address (upper 64 bits
each) against tree-bitmap tries, reads the two-dimensional table of block pointers and
deduplicated next-hop blocks (SEC-DED protected), and returns a 34-bit forwarding record
43 cycles later. It takes up to 15 requests in 16 cycles at 1.0625 GHz in the ASAP7 kit, and
software updates every table through a four-phase register port while lookups flow.
The trie segment `trie_segment` is a hardened partition placed four times in the block
(`u_dst_hi`, `u_dst_lo`, `u_src_hi`, `u_src_lo`). The design holds 41 SRAMs.

![Routed block (run 29, before the ECO): four trie segments around the spine, signals over the lower segments on M7, the band along the south edge and the table memories in the east column](runs/fib_lookup/fib_lookup_routed.png)

## Targets and results

Figures come from commits up to acb2c12 (partition run 12 and block run 29, both built by `make` with the flow of that commit; block run 29's sign-off read the layout of its detailed route, before the ECO stage) and the runs they name (runs/README.rst gathers them). Older rows name their run.
Timing before routing uses estimated parasitics. Every memory arc rests on the memories'
typical-only views, so memory paths are estimates at every stage.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, request port to result port | at most 49 cycles | 43 (35 at six levels) | runs/function/bench_and_mutants.rst; `make bench-levels6` |
| Throughput | 15 lookups in 16 cycles | 15.000 | runs/function/bench_and_mutants.rst |
| Partition setup at SS, 1.0625 GHz, 5% OCV, 28 ps | slack at least 0 | +18.3 ps (routed, signed off, on the rebudget) | trie_segment run 12 |
| Partition hold at FF, 8 ps | slack at least 0 | +26.8 ps (routed, signed off) | trie_segment run 12 |
| Block setup at SS, routed, functional | slack at least 0 | -112.6 ps on 9 of 8,304 endpoints (read-back words into `reg_rdata`); output `scan_out[1]` -42.4 ps | fib_lookup run 29, sign-off without the ECO |
| Block hold, routed | slack at least 0 | met at SS; -2.3 ps at TT (1 endpoint); -16.7 ps at FF (53 endpoints, read-back words into the read station) | fib_lookup run 29, sign-off without the ECO |
| Block detailed route | no violation | 0 (79.2 min at 12 threads) | fib_lookup run 29 |
| Block DRC deck | no marker | not run on run 29 (the sign-off run was stopped for memory before drc); passed on run 26 | fib_lookup run 26, sign-off |
| Block clock tree | port skew at most 47 ps, clock slew at most 60 ps at TT | port skew 48.5 ps at SS (9 of 360 over), met at TT and FF; clock slew met | fib_lookup run 29, sign-off |
| Block slew | at most 320 ps | 87 pins over at SS, up to 835.2 ps; capacitance 10 pins over | fib_lookup run 29, sign-off |
| Block sign-off | SIGNOFF PASS | not signed off: of the 25 checks that reported, 18 pass and 3 are not applicable; slack and electrical fail, clocks and lvs are open on their rows; the run was stopped for memory before ir, drc and the checks after them reported | fib_lookup run 29; runs/fib_lookup/run29.rst |
| Static IR drop, partition share | at most 0.5% | 0.256% VDD, 0.404% VSS | trie_segment run 8, sign-off ir passes on run 11 |
| Static IR drop, block share | at most 2.5% | 1.83% VDD, 1.91% VSS (worst at `u_dst_lo`); ir passes on run 26 | fib_lookup runs 21 and 26, sign-off |
| Block power, TT, workload | (recorded) | 143.5 mW | fib_lookup run 26, sign-off |
| SLVT share | at most 32% of cells | partition 0.0% (routed), block 0.3% (routed) | runs/targets/targets.rst; fib_lookup run 21 |
| Partition utilization | 53% | 53.8% placed with scan, 56.1% routed | runs/targets/targets.rst |
| Partition outline | about 2:1 | 168.048 x 83.160 um (2.02:1) | trie_segment run 4 |
| Block outline | about 2:1 | 450.036 x 224.910 um (2.001:1) | runs/targets/targets.rst |
| Gaps between partitions | at most 12 um | spine 10.8 um, column gap 2.16 um | runs/targets/targets.rst |
| Partition cells (estimate 22,000) | estimate | 4,942 at first synthesis | trie_segment run 1 |
| Block's own cells (estimate 12,000) | estimate | 9,189 at synthesis, 12,058 placed, 16,384 routed | fib_lookup runs 18 and 21 |
| Coverage | 90% of lines and branches | block 99.5% and 98.7%, partition 100% | runs/function/bench_and_mutants.rst |
| Mutants | 26 of 30, 14 of 20 in control | block 28 and 18, partition 27 and 19 | runs/function/bench_and_mutants.rst |
| Flat timing, four partitions, routed | every port group met | on the rebudget: setup -167.8 ps in the hi instances' write bus (block side 573.7 ps), met elsewhere; hold at FF -12.1 and -14.7 ps in the hi instances' read-back, block -18.6 ps; block setup -167.8 ps. On the old budget (run 26): hold -13.2 ps, setup -40.1 ps | fib_lookup run 29 (tests/flat_timing on the layout without the ECO) and run 26; tables in the specification, section Partition timing budget |
| Scan shift through every chain | every chain shifts | both levels' routed netlists pass (5 of 5 runs: both levels shift, and three broken chains are caught) | fib_lookup run 29 before the ECO (`make scan-check`); runs/scan/final_shift.rst |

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
routing rule. Detailed route ended without violations in 79 minutes. Port skew is 48.5 ps at SS
with 9 port registers over, and met at TT and FF (run 26: 100.2 ps with 13 over). Setup and slew
are worse than in run 26: the read-back words to the register port detour through the spine,
because the west column and the south band are crowded, and the write-bus words to the hi
partitions are driven across `u_src_hi` by single inverters. The ECO stage, which repairs slew,
setup and hold on the extracted parasitics, now gets through its repair on the block
(-35.4 ps of functional setup and hold met on the repair's estimates) but its reroute of the
777 changed nets had not ended when these figures were taken; sign-off ran on the layout
without it, and was stopped for memory before ir and drc.

The RTL is frozen at commit 6703b9a. The specification (section Outlines at RTL freeze) gives
each level's outline. Any later RTL change needs a reason from a report, a review finding or a
failing test, and is listed here. None has been made.

Closed:

* Specification, interface specification and design review table (doc/), with every
  design-review case covered by a passing bench run or a named run.
* Reference model with its self-check, and the project's rule sets (tests/cases).
* RTL of both levels at full size, the testbench (nine runs, BENCH PASS), the six-level run,
  coverage and mutants at both levels, all in CI.
* Constraints for `func` and `shift` at both levels, with scan ports in a second SDC.
* The partition from RTL to GDS and hand-off views (LEF, Liberty at three corners each written
  in a session of its own, netlist, SPEF, SDC), with scan swapped in and two chains stitched by
  placement, signed off with its figures in runs/signoff.csv (run 12, on the one rebudget,
  views frozen).
* The one partition rebudget: derived from run 26's flat timing, applied, signed off and
  frozen (partition run 12).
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
  own checks.

Open (block run 29, each with its pending row where sign-off judges it):

* Timing: functional setup -112.6 ps at SS on 9 endpoints (the read-back words into
  `reg_rdata`), the output `scan_out[1]` -42.4 ps, hold -16.7 ps at FF on 53 endpoints (the
  read-back words into the read station) and -2.3 ps at TT on one scan link. Flat timing on
  the rebudget fails setup in the hi instances' write bus (-167.8 ps) and hold in their
  read-back words (-14.7 ps).
* Slew: 87 pins over 320 ps at SS, up to 835.2 ps, and 10 pins over the capacitance limit: the
  write-bus words to the hi partitions and the read-back select into `reg_rdata`.
* The post-route ECO stage (`fib_lookup-eco`) now repairs on the block: buffer removal is left
  out of its setup repair, because removing a buffer merged two nets' global routes and
  stopped with `GRT-0703`. Its detailed route of the changed nets re-examines the whole die
  (iteration 0 alone takes 25 to 40 minutes), and on run 26 it stopped twice with `DRT-1231`
  on cells that it had not touched. New cells now keep the block's one-site padding, the
  suspected cause; this is not yet shown.
* Port skew: 48.5 ps at SS with 9 of 360 port registers over, met at TT and FF.
* Sign-off's lvs `wells` item reads 884 partition n-wells as untapped at the block on run 29
  (852 on run 26; a 'tool:' pending row, tried again with signoff 1.6d). tests/wells stands in:
  every n-well of the block's own cells touches a block tap.
* The floorplan's west column (11.9 um between the die edge and the partitions and the
  next-hop memory) carries every port net, the port registers and the register port, and is
  where global route is crowded. It is the cause behind the read-back detour.
* The partition's routed utilization (56.3%) is outside the 53% +/- 2 window of the
  placed-design check, which applies to the placed database.
* The locked limits give `cells = 44000` for the partition and `24000` for the block, twice the
  requirements' estimates of 22,000 and 12,000. The size check passes either way.
* `make signoff` from an empty build/ has not been run end to end on the current flow.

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
| `make targets`, `make xcheck`, `make scan-check`, `make flat-timing`, `make wells` | The project's own checks on the final databases, netlists and streams |

The documents are in doc/: the specification (`doc/specification.rst`), the interface
specification (`doc/interface.rst`) and the design review table (`doc/design_review.rst`).
Run records are in runs/.

### Tools

The project needs these installed tools: `signoff` (the project's sign-off; only its
SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3.11 or newer, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The reference model and the scripts use
only Python's standard library.

### Continuous integration

`.ci/run` checks that the tools are installed and runs `make ci`, which runs:

* the reference model's self-check;
* sign-off's lock, design, bench, coverage and mutants at both levels;
* the partition's flow through detailed placement, which stops on an unconstrained endpoint,
  a constraint that matches nothing, an illegal macro or an unconnected supply, then its
  placed-design and chain checks;
* the block's flow through detailed placement and its floorplan checks;
* `signoff run --early` on the placed database of each level.

A clean clone with an empty HOME passed in about 8 minutes here on 15 cores (commit 9ce5a3d).
