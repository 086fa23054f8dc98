# Camphorwood-FIB forwarding lookup

`fib_lookup` is the two-dimensional IPv6 forwarding lookup of a router line-card's ingress
pipe. For every request it matches the destination and the source address (upper 64 bits
each) against tree-bitmap tries, reads the two-dimensional table of block pointers and
deduplicated next-hop blocks (SEC-DED protected), and returns a 34-bit forwarding record
43 cycles later. It takes up to 15 requests in 16 cycles at 1.0625 GHz in the ASAP7 kit, and
software updates every table through a four-phase register port while lookups flow.
The trie segment `trie_segment` is a hardened partition placed four times in the block
(`u_dst_hi`, `u_dst_lo`, `u_src_hi`, `u_src_lo`). The design holds 41 SRAMs.

![Placed trie segment](runs/trie_segment/placed.png)

## Targets and results

STATUS_TABLE

## Closed and open

STATUS_LISTS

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

CI_LIST
