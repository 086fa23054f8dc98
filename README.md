# Camphorwood-FIB forwarding lookup

`fib_lookup` is the two-dimensional IPv6 forwarding lookup of a router line-card's ingress
pipe. For every request it matches the destination and the source address (upper 64 bits
each) against tree-bitmap tries, reads the two-dimensional table of block pointers and
deduplicated next-hop blocks (SEC-DED protected), and returns a 34-bit forwarding record
43 cycles later. It takes up to 15 requests in 16 cycles at 1.0625 GHz in the ASAP7 kit, and
software updates every table through a four-phase register port while lookups flow.
The trie segment `trie_segment` is a hardened partition placed four times in the block
(`u_dst_hi`, `u_dst_lo`, `u_src_hi`, `u_src_lo`). The design holds 41 SRAMs.

![Placed block: four trie segments around the spine, the band along the south edge and the table memories in the east column](runs/fib_lookup/fib_lookup_placed.png)

## Targets and results

Figures come from commits up to 9e0e6c2 and the runs they name (runs/README.rst gathers them). Timing before
routing uses estimated parasitics and the memories' typical-only views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, request port to result port | at most 49 cycles | 43 (35 at six levels) | runs/function/bench_and_mutants.rst; `make bench-levels6` |
| Throughput | 15 lookups in 16 cycles | 15.000 | runs/function/bench_and_mutants.rst |
| Partition setup at SS, 1.0625 GHz, 5% OCV, 28 ps | slack at least 0 | +50.1 ps (routed, signed off) | trie_segment run 9 |
| Partition hold at FF, 8 ps | slack at least 0 | +27.1 ps (routed, signed off) | trie_segment run 9 |
| Block setup at SS, placed | worst slack no worse than -47 ps (placement target) | -5.3 ps (+9.9 ps functional) | fib_lookup run 11 |
| Block global route | no overflow | 0 overflows (-48.5 ps functional, ideal clocks) | fib_lookup run 12 |
| Block setup at SS after the clock tree, functional | slack at least 0 | -53.4 ps (chain inputs into the lo partitions) | fib_lookup run 15 |
| Block hold at FF after the clock tree | slack at least 0 | -79.5 ps (hold repair stopped at its cap of 7,168 buffers) | fib_lookup run 15 |
| Block clock tree | partitions balanced to the register tree | trunk within 5.2 ps (SS) and 8.9 ps (FF); registers 666 to 824 ps at SS | fib_lookup run 15 |
| Block setup at SS at global route, functional, no repair | slack at least 0 | -210.8 ps (read-back select into `reg_rdata`), 0 overflows | fib_lookup run 16 |
| Block detailed route, GDS and sign-off | routed without DRC errors, SIGNOFF PASS | not reached | |
| Static IR drop, partition share | at most 0.5% | 0.256% VDD, 0.404% VSS | trie_segment run 9 |
| Static IR drop, block share | at most 2.5% | not run | |
| SLVT share | at most 32% of cells | partition 0.0% (routed), block 0.3% (clock tree) | runs/targets/targets.rst; fib_lookup run 15 |
| Partition utilization | 53% | 53.8% placed with scan, 56.1% routed | runs/targets/targets.rst |
| Partition outline | about 2:1 | 168.048 x 83.160 um (2.02:1) | trie_segment run 4 |
| Block outline | about 2:1 | 450.036 x 224.910 um (2.001:1) | runs/targets/targets.rst |
| Gaps between partitions | at most 12 um | spine 10.8 um, column gap 2.16 um | runs/targets/targets.rst |
| Partition cells (estimate 22,000) | estimate | 4,942 at first synthesis | trie_segment run 1 |
| Block's own cells (estimate 12,000) | estimate | 9,198 at synthesis, 12,082 placed, 20,153 after hold repair | fib_lookup runs 11 and 15 |
| Coverage | 90% of lines and branches | block 99.5% and 98.7%, partition 100% | runs/function/bench_and_mutants.rst |
| Mutants | 26 of 30, 14 of 20 in control | block 28 and 18, partition 27 and 19 | runs/function/bench_and_mutants.rst |
| Flat timing, four partitions | every port group met | every group met at SS and FF in both modes (placed block); block paths -97.2 ps at SS | runs/flat_timing/placed_block.rst |
| Scan shift through every chain | every chain shifts | partition routed netlist and block placed netlist pass | runs/scan/final_shift.rst |

## Closed and open

The partition `trie_segment` is signed off: `signoff run signoff/trie_segment.toml` gave
SIGNOFF PASS on commit 37433fd (runs/trie_segment/signoff_pass.rst). The block `fib_lookup`
is not signed off. Its flow has reached the clock tree and global route, while detailed
routing, GDS and `signoff run signoff/fib_lookup.toml` have not completed, so no pending row
stands for it yet.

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
  placement, signed off with its figures in runs/signoff.csv (run 9).
* The block's floorplan, scan swap and eight chains through the partitions' chains, placement
  with its port registers fixed below their partition pins, and a global route without
  overflow (runs/fib_lookup/global_route.rst).
* Own checks, each seen to fail once on a bad input: scan shift through every chain of the
  final netlists (tests/scan), the four-state reset simulation (tests/xcheck), flat timing
  with both levels' parasitics and the clock at every instance's port registers
  (tests/flat_timing), and the targets that sign-off does not measure (tests/targets).
* `make signoff` builds both levels to GDS, runs the full sign-off at both levels and then the
  own checks.

Open:

* The block's register tree spreads its arrivals over 158 ps at SS, and hold repair stops at
  its buffer cap (runs/fib_lookup/clock_tree.rst). The tree needs its gated branches balanced at
  both corners before hold can close.
* Block detailed routing, fill, GDS, the full block sign-off (its power and ir checks are the
  run for design-review finding DR-6) and pending rows for its misses. The stages exist
  (`make layout`) and have not yet run to the end on the current placement.
* The chain inputs into the lo partitions miss setup in func mode by up to 53 ps after the
  clock tree, because each chain enters its partition straight from its port on the west edge,
  up to 330 um away. Giving them 10% of the period broke the locked limit of half the period
  and was reverted. The fix is to stitch block registers ahead of each partition.
* Setup repair and design repair at global route took over 20 minutes and are left off.
* Flat timing on the routed block and the one partition rebudget. The budget table in the
  specification still holds the first budget with the first flat slack per instance.
* The partition's routed utilization (56.1%) is outside the 53% +/- 2 window of the
  placed-design check, which applies to the placed database.
* The locked limits give `cells = 44000` for the partition and `24000` for the block, twice the
  requirements' estimates of 22,000 and 12,000. The size check passes either way.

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
| `make targets`, `make xcheck`, `make scan-check`, `make flat-timing` | The project's own checks on the final databases and netlists |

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

A clean clone with an empty HOME took 12 minutes 15 seconds here on 15 cores.
