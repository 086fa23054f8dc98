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

Figures come from commit ed8b534 and the runs it names (runs/README.rst gathers them). Timing at placement uses ideal
clocks, estimated parasitics and the memories' typical-only views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, request port to result port | at most 49 cycles | 43 (35 at six levels) | runs/function/bench_and_mutants.rst; `make bench-levels6` |
| Throughput | 15 lookups in 16 cycles | 15.000 | runs/function/bench_and_mutants.rst |
| Partition setup at SS, 1.0625 GHz, 5% OCV, 28 ps | slack at least 0 | +50.1 ps (routed, signed off) | trie_segment run 9 |
| Partition hold at FF, 8 ps | slack at least 0 | +27.1 ps (routed, signed off) | trie_segment run 9 |
| Block setup at SS, placed | worst slack no worse than -47 ps (placement target) | -30.1 ps | fib_lookup run 9 |
| Block hold at FF, placed | slack at least 0 | +9.1 ps | fib_lookup run 9 |
| Block setup at global route | slack at least 0 | -778 ps, 1,305 overflows | fib_lookup run 8 |
| Static IR drop, partition share | at most 0.5% | 0.256% VDD, 0.404% VSS | trie_segment run 9 |
| Static IR drop, block share | at most 2.5% | not run | |
| SLVT share | at most 32% of cells | partition 0% (placed), block 1.0% | trie_segment run 5; fib_lookup run 9 |
| Partition utilization | 53% | 53.0% placed without scan, 53.8% with scan, 56.6% routed | trie_segment runs 4, 5 and 8 |
| Partition outline | about 2:1 | 168.048 x 83.160 um (2.02:1) | trie_segment run 4 |
| Block outline | about 2:1 | 450.036 x 224.910 um (2.001:1) | fib_lookup run 9 |
| Gaps between partitions | at most 12 um | spine 10.8 um, column gap 2.16 um | fib_lookup run 9 |
| Partition cells (estimate 22,000) | estimate | 4,942 at first synthesis | trie_segment run 1 |
| Block's own cells (estimate 12,000) | estimate | 9,198 at synthesis, 12,667 placed | fib_lookup run 9 |
| Coverage | 90% of lines and branches | block 99.5% and 98.7%, partition 100% | runs/function/bench_and_mutants.rst |
| Mutants | 26 of 30, 14 of 20 in control | block 28 and 18, partition 27 and 19 | runs/function/bench_and_mutants.rst |

## Closed and open

The partition `trie_segment` is signed off: `signoff run signoff/trie_segment.toml` gave
SIGNOFF PASS on commit 37433fd (runs/trie_segment/signoff_pass.rst). The block `fib_lookup`
is not signed off.

Closed:

* Specification, interface specification and design review table (doc/), with every
  design-review case covered by a passing bench run or a named run.
* Reference model with its self-check, and the project's rule sets (tests/cases).
* RTL of both levels at full size, the testbench (nine runs, BENCH PASS), the six-level run,
  coverage and mutants at both levels.
* Constraints for `func` and `shift` at both levels, with scan ports in a second SDC.
* The partition from RTL to GDS and hand-off views (LEF, Liberty at three corners, netlist,
  SPEF, SDC), with scan swapped in and two chains stitched by placement, signed off with its
  figures in runs/signoff.csv (run 9).
* The block through placement on its designed floorplan, with its checks.
* Own checks: scan shift through every chain (tests/scan), the four-state reset simulation
  (tests/xcheck) and the flat timing script (tests/flat_timing).

Open:

* The partition's routed utilization (56.6%) is outside the project's placed-design check
  window of 53% +/- 2, which that check applies to the placed database only.
* Block global route: the station RTL overflows (1,305) and misses setup by 778 ps, because the
  placer does not put the write bus and read-back stations next to their consumers. Moving the
  stations into boxes in the band after global placement (run 10, reverted) made placement
  worse (-72.6 ps), since the read-back select and the update unit stayed where they were. The block
  has no clock tree, routing, GDS or sign-off run yet, and its scan chains are not stitched in
  the flow (the scripts exist and pass on a placed block).
* Flat timing on routed netlists and SPEF, the partition rebudget, and the budget table's
  worst flat slack per instance.
* RTL freeze is not declared.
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
| `make levels6` | The testbench at six trie levels |
| `make place-partition`, `make place-block` | The physical flow through detailed placement |
| `make signoff` | Every level to GDS, the full sign-off and the project's own checks |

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
