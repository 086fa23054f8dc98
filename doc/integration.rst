Forwarding lookup block integration notes
=========================================

The forwarding lookup block (``fib_lookup``) is delivered as a hard block with one clock and one
synchronous reset. Its 369 signal pins lie in one row on the west edge on M4, and its supplies
are M8 and M9 straps that cover the whole outline. Inside, it contains four placements of the
hardened trie segment (``trie_segment``) and five table memories, and it routes its signals on
M1 to M7. You place it as one macro, feed it from bumps over its M9 straps, clock it from a tree
that is balanced against its insertion delay, and connect its ports to the header parser, the
action stage and the host's register bus. The function of each port is defined in the interface
specification, section Block ports.

Block figures in this document come from block run 36 (the flow of commit cc7ad56 from an
empty build folder: the clock tree, detailed route, three rounds of the post-route ECO and a
threshold swap step), which is built on partition run 13, the frozen partition. Partition
figures come from partition run 13 as well. The block is not signed off yet. Its sign-off gives
SIGNOFF OPEN with only the lvs ``wells`` item open, and this item and the figures that rest on
estimates are gathered in the section Known limitations and open items.

Hand-off views
--------------

``make handoff`` builds the views from the final databases into ``build/handoff``. The file
``MANIFEST.csv`` there lists each view with its size, SHA-256, level, run and commit, and you
should check the files you receive against it.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff``
     - Content
   * - ``fib_lookup/fib_lookup.gds``
     - Layout of the block, with the four partitions merged
   * - ``fib_lookup/fib_lookup.lef``
     - Abstract with the signal pins on M4 (``clk`` marked as the clock pin), M1 to M7
       obstructed, and VDD and VSS as M8 and M9 pins
   * - ``fib_lookup/fib_lookup_slow.lib``, ``fib_lookup_typical.lib``, ``fib_lookup_fast.lib``
     - Timing models at SS, TT and FF, ``func`` mode
   * - ``fib_lookup/fib_lookup.v``
     - Netlist
   * - ``fib_lookup/fib_lookup_scan_chains.txt``
     - Order of the eight scan chains
   * - ``fib_lookup/fib_lookup.spef``
     - Extracted parasitics
   * - ``fib_lookup/fib_lookup.sdc``, ``fib_lookup/fib_lookup_scan.sdc``
     - Constraints of the functional ports and of the scan ports
   * - ``trie_segment/``
     - The same set for the frozen partition, which the block's GDS already contains, with the
       partition's own clock insertion at each corner (``trie_segment_*.lib.insertion``) and its
       two chains
   * - ``trie_segment/trie_segment_budget.csv``
     - The partition's budget table: each port group's budget before and after the one
       rebudget, and its worst flat slack in each of the four instances on the old budget and
       on the new one (the handed-off block run), written by ``flow/handoff/budget_table.py``
       from the specification, section Partition timing budget

The timing models hold the block's clock insertion inside their arcs. In chip timing you
therefore propagate your clock to the ``clk`` pin only. The slow model gives each output its
late arrival, and the typical and fast models give the early arrival that hold checks need. The
models cover the ``func`` mode alone. For the ``shift`` mode, time the netlist with its SPEF and
the constraints.

The constraint files source ``/opt/signoff/sdc.tcl``, which counts the port budgets from the
mean clock arrival at the block's registers. They take the mode from ``SIGNOFF_MODE``, a Tcl
variable or an environment variable, which you must set to ``func`` or ``shift``. The ``func``
mode holds ``scan_en`` and ``test_mode`` low. The ``shift`` mode leaves both free, because the
timer passes no clock through a clock gate whose test enable is held high, so it times every
chain link and every data path at the 10 ns shift clock. Left unset, the files give the layout
flow's mode, which also leaves both free at the functional clock.

Outline and pins
----------------

The outline is 450.036 x 224.910 um, drawn at R0 with its origin at the south-west corner. It is
the block outline of the specification, section Outlines at RTL freeze, and the size in the
abstract of run 36.

All signal pins are on the west edge on M4, at a pitch of 0.384 um. The table
``doc/pins/fib_lookup_pins.csv`` gives the offset of each pin centre from the south end of the
edge and is the reference for the pin order. The placed-design check of each block run fails
when a pin moves from that table. In the abstract each pin is 0.240 um deep and 0.024 um wide.
The groups follow each other from south to north, and each bus starts with its highest bit at
the south end. ``req_dst`` and ``req_src`` are interleaved bit by bit.

.. list-table:: West edge pin groups, from doc/pins/fib_lookup_pins.csv
   :header-rows: 1

   * - Group
     - Pins
     - Count
     - First offset (um)
     - Last offset (um)
   * - Request
     - ``req_valid``, ``req_tag[15:0]``, ``req_dst[63:0]``, ``req_src[63:0]``
     - 145
     - 2.124
     - 57.420
   * - Result
     - ``res_valid``, ``res_tag[15:0]``, ``res_record[33:0]``
     - 51
     - 57.804
     - 77.004
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr[21:0]``, ``reg_wdata[63:0]``, ``reg_ack``,
       ``reg_rdata[63:0]``
     - 153
     - 77.388
     - 135.756
   * - Clock, reset and test controls
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 4
     - 136.140
     - 137.292
   * - Scan chains
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - 137.676
     - 143.436

The west edge carries no pin north of 143.436 um, and the other three edges carry none.

Layers
------

The block routes signals on M2 to M7, and M1 stays inside the cells. The clock tree uses M4 to
M7. M8 and M9 carry the supply mesh and no signal. Sign-off of run 36 found no signal net above
M7 and no supply net above M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - In the abstract
   * - M1
     - Cell pins and rails
     - Obstructed
   * - M2, M3
     - Signals, with the cell rails also on M2
     - Obstructed
   * - M4
     - Signals, clock and the signal pins
     - Obstructed, except the pins
   * - M5, M6
     - Signals, clock, and the memories' supply straps
     - Obstructed
   * - M7
     - Signals, clock, and supply straps 0.544 um wide, 10.8 um apart on each rail
     - Obstructed
   * - M8
     - Supply mesh, horizontal
     - 31 VDD and 31 VSS pins
   * - M9
     - Supply mesh, vertical
     - 62 VDD and 62 VSS pins

The abstract's obstruction on M1 to M7 runs from (0, 0.181) to (448.956, 223.857) um. About
1 um along the north and east edges of the outline is not covered. Chip signals can't cross the
block below M8, and on M8 and M9 the block's straps leave gaps of 1.6 um only.

Each partition uses M1 to M6 inside its outline, and its abstract obstructs those layers. The
block adds a second obstruction on M1 to M6 over each partition, except a 0.5 um strip along the
partition's port edge where the block's wires drop to the partition pins. Over the four
instances the block therefore places only these layers:

* M7 signals. The write bus, the read-back words and the lo key halves run in the south band
  and cross the lower partitions (``u_src_hi`` and ``u_src_lo``) on M7 to reach the partition
  pins at the spine, as the specification describes in section Spine and long buses.
* The M7 supply straps, which feed each partition where they cross the partition's M6 straps.
* The M8 and M9 mesh.

None of this shows in the block's abstract, which obstructs M1 to M7 over the whole block.

Power hookup
------------

VDD and VSS are the only supplies. The M8 and M9 straps are 2 um wide, and the straps of one
rail are 7.2 um apart. VDD and VSS alternate at a 3.6 um step. The M8 straps connect down to the
M7 straps, which feed the cell rails, the memories and the partitions.

The block's static drop was analysed with its supply taken from bumps over the block, and your
bump map must match this model for the figures below to hold.

.. list-table:: Bump model of the block's drop analysis (signoff/fib_lookup.toml)
   :header-rows: 1

   * - Item
     - VDD
     - VSS
   * - Pad size
     - 16 um
     - 16 um
   * - Pitch, both directions
     - 50 um
     - 50 um
   * - Bump centres, from the block origin
     - (25 + 50 *i*, 25 + 50 *j*) um
     - (50 + 50 *i*, 50 + 50 *j*) um
   * - Bumps over the block
     - 36
     - 32
   * - Feed
     - The two M9 straps under each pad, at eight points 2 um apart
     - The two M9 straps under each pad, at eight points 2 um apart
   * - Source points
     - 576
     - 512

The bumps are ideal sources in the analysis. The drop in the bumps, the package and any chip
wiring above M9 is not part of these figures and must come from the chip's budget. If your
bumps differ in size, pitch or position relative to the block origin, the source points in the
block's sign-off configuration must be written again from the final database and the drop
analysed again.

The limit is 3% of the supply on each rail for both levels together, and the partition and the
block each have a share of it. The analysis is static, at the typical corner (0.7 V, 25 C), with
the workload power of block run 36 (142.4 mW), in which each partition counts with the 28.28 mW
of partition run 13. The drop figures are estimates, because the memories' power rests on the
kit's views.

.. list-table:: Static drop against each level's share
   :header-rows: 1

   * - Level
     - Share of the 3%
     - At 0.7 V (mV)
     - VDD
     - VSS
     - Run
   * - ``trie_segment``
     - 0.5%
     - 3.5
     - 0.255%
     - 0.404%
     - Partition run 13, sign-off
   * - ``fib_lookup``
     - 2.5%
     - 17.5
     - 1.83% (12.8 mV)
     - 1.91% (13.4 mV)
     - Block run 36, worst in ``u_dst_lo`` on both rails
   * - Both levels
     - 3.0%
     - 21.0
     -
     -
     -

Clock
-----

``clk`` is the only clock. It runs at 1.0625 GHz (941 ps) in the ``func`` mode and at 100 MHz
in the ``shift`` mode. Inside the block a balanced trunk takes it to the clock pins of the four
partitions, and one register tree serves the block's registers and memories. The insertion of
that tree is set to the trunk plus the partition's internal insertion, which is 215.9 ps at SS,
161.8 ps at TT and 131.0 ps at FF in partition run 13.

The figures for balancing come from the clock report (``make clock-report``,
``build/clock_report/clock_report.txt``), which times the block's final netlist with both
levels' parasitics in the ``func`` mode. Each arrival is taken midway between early and late, and
the memories are left out.

.. list-table:: Clock insertion from the clk pin, block run 36 (ps)
   :header-rows: 1

   * - Corner
     - Block registers, mean (3,510)
     - Request port registers, mean (146)
     - Result port registers, mean (51)
     - Register port registers, mean (147)
   * - SS
     - 625.5
     - 640.4
     - 636.5
     - 642.2
   * - TT
     - 473.9
     - 484.3
     - 484.2
     - 491.0
   * - FF
     - 386.4
     - 394.8
     - 394.4
     - 402.8

The port budgets of the block are counted from the block register mean. Your registers on the
request, result and register ports must therefore be clocked at that time. Balance your clock
tree so that these registers see the clock later than the block's ``clk`` pin by the block
register mean of the table, at each of the three corners. In a tree tool you can give this value
to the ``clk`` pin as its insertion delay. The clock arcs of the Liberty views span the whole
tree, from the earliest to the latest register, so do not balance against either end of them.
The insertion changes with the corner, and a chip tree
that matches it at SS but scales differently leaves a skew at FF.

A register of yours that is clocked later than the block mean takes the difference from the
setup of the block's input paths and from the hold of its output paths. One that is clocked
earlier takes it from the setup of the output paths and the hold of the input paths.

Reset
-----

``rst_n`` is synchronous and active low, and it is the only reset. The block registers it at the
pin like any data input. You must therefore drive it from a register clocked by ``clk``, such as
the last stage of your reset synchronizer, within the budget given under Port timing.

Both ports refuse transfers at every edge at which ``rst_n`` is sampled low and for two edges
after it. Let *R* be the first edge at which ``rst_n`` is sampled high again.

.. list-table::
   :header-rows: 1

   * - Edge
     - Request port
     - Register port
   * - ``rst_n`` sampled low
     - Refuses requests
     - Refuses accesses
   * - *R*
     - Refuses requests
     - Refuses accesses
   * - *R* + 1
     - Refuses requests
     - Refuses accesses
   * - *R* + 2
     - Takes requests
     - Takes accesses

``res_valid`` and ``reg_ack`` are low from the first edge after ``rst_n`` is sampled low, and a
lookup in flight gives no result. A result or acknowledge driven from the edge that first
samples ``rst_n`` low is still given, and its access has taken effect. Reset keeps the contents
of the memories and both root addresses. Software must write the roots after power-up, before
the first lookup. The host's duties around a reset are given in the interface specification,
section Reset. The four-state reset simulation (``make xcheck``) passed on block run 36.

The register port is a four-phase handshake with one access in flight at a time. The host holds
``reg_write``, ``reg_addr`` and ``reg_wdata`` with ``reg_req`` until ``reg_ack`` rises, and
``reg_rdata`` is valid while ``reg_ack`` is high. Address bits 17 to 12 are not read, because
the address map names none of them. The protocol, the address map and the registers are defined
in the interface specification, section Register port.

Port timing
-----------

The committed constraints (``constraints/fib_lookup.sdc`` and
``constraints/fib_lookup_scan.sdc``) set the delays below. The maximum delay of a port is the
chip's share of the cycle, counted from the block register mean, and the clock uncertainty of
28 ps for setup and 8 ps for hold comes on top. The inputs, ``clk`` included, were timed with a
BUFx2_ASAP7_75t_R driving them, and the outputs with a 5 fF load. Cells and nets are derated by
5% early and late, and the table memories by 10%.

.. list-table:: External delays assumed at the block ports (ps, max / min)
   :header-rows: 1

   * - Port group
     - Ports
     - Direction
     - ``func``
     - ``shift``
   * - Request
     - ``req_valid``, ``req_tag``, ``req_dst``, ``req_src``
     - in
     - 425 / 0
     - 5,000 / 0
   * - Register port, host to block
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 510 / 0
     - 5,000 / 0
   * - Result
     - ``res_valid``, ``res_tag``, ``res_record``
     - out
     - 380 / 0
     - 5,000 / 0
   * - Register port, block to host
     - ``reg_ack``, ``reg_rdata``
     - out
     - 510 / 0
     - 5,000 / 0
   * - Reset
     - ``rst_n``
     - in
     - 471 / 0
     - 5,000 / 0
   * - Scan inputs
     - ``scan_in``
     - in
     - 471 / 0
     - 5,000 / 0
   * - Test controls
     - ``scan_en``, ``test_mode``
     - in
     - 471 / 0, held at 0
     - 5,000 / 0, left free
   * - Scan outputs
     - ``scan_out``
     - out
     - 471 / 0
     - 5,000 / 0
   * - Clock period
     - ``clk``
     - in
     - 941
     - 10,000

Scan
----

The block has two modes. No capture mode is constrained.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 1.0625 GHz (941 ps)
     - 0
     - 0
     - Lookups and register accesses
   * - ``shift``
     - 100 MHz (10 ns)
     - 1
     - 1
     - Scan shift

All flip-flops of the block and of its partitions are scan flip-flops in eight chains,
from ``scan_in[j]`` to ``scan_out[j]``. ``test_mode`` opens all clock gates, and the memories
are not in the chains. A shift leaves every register and memory undefined, so after scan test you
must reset the block and write the tables and both roots again. The scan shift check holds
``rst_n`` high while it shifts.

The order of each chain is in the chain file ``build/flow/fib_lookup/scan_chains.txt``, which
the flow wrote at the placement of the build that gave run 36, and against which the final
netlists of run 36 were checked. Chain *j* passes through chain *j* mod 2 of one partition, and
each partition chain holds 489 flops. The partition chain sits between the block flops nearest
the partition's scan pins, as the interface specification (section Scan chains) describes. Use
the chain file for pattern generation.

.. list-table:: Scan chains of block run 36 (scan_chains.txt)
   :header-rows: 1

   * - Chain
     - Partition chain
     - Block flops before it
     - Block flops after it
     - Length (flops)
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``u_dst_hi`` chain 0
     - 301
     - 138
     - 928
     - Not inverted
   * - 1
     - ``u_dst_hi`` chain 1
     - 182
     - 257
     - 928
     - Not inverted
   * - 2
     - ``u_dst_lo`` chain 0
     - 291
     - 148
     - 928
     - Not inverted
   * - 3
     - ``u_dst_lo`` chain 1
     - 258
     - 180
     - 927
     - Inverted
   * - 4
     - ``u_src_hi`` chain 0
     - 170
     - 269
     - 928
     - Not inverted
   * - 5
     - ``u_src_hi`` chain 1
     - 387
     - 52
     - 928
     - Not inverted
   * - 6
     - ``u_src_lo`` chain 0
     - 320
     - 118
     - 927
     - Inverted
   * - 7
     - ``u_src_lo`` chain 1
     - 12
     - 427
     - 928
     - Not inverted

The chains hold 7,422 flops, 3,510 of them in the block's logic outside the partitions. The
polarity follows from the scan flop's inverting output, as the interface specification (section
Scan chains) explains. The scan shift check (``make scan-check``) passed on the final netlists
of run 36. All chains of both levels shifted as ordered, and the three chains that the check
breaks on purpose were caught (5 of 5 runs). The simulation has no cell delays, so it shows
connectivity and order only, and shift timing rests on sign-off in the ``shift`` mode. At both
levels, sign-off in that mode times every chain link. Block run 36 has +3.886 ns of setup at SS
and +10.1 ps of hold at FF there, with 20,450 endpoints timed over both modes, and partition
run 13 has +4.54 ns of setup at SS and +19.5 ps of hold at FF.

Known limitations and open items
--------------------------------

The block is not signed off. The full sign-off of block run 36 on the current constraints
(``signoff run signoff/fib_lookup.toml -j 12 --record``) gives SIGNOFF OPEN with 28 checks passed
and only lvs open, on the ``wells`` item's ``tool:`` pending row. The release bars
(``--release``) fail every open item, so the block cannot pass a release run while this row is
pending. In the ``func`` mode, setup (+12.6 ps at SS), hold (+10.1 ps at FF), slew (292.8 ps at
SS against 320 ps), clock slew (56.2 ps at TT against 60 ps), port skew (35.8 ps at SS against
47.05 ps) and the output paths are met. The ``shift`` mode meets setup (+3.886 ns at SS) and hold
(+10.1 ps at FF), and flat timing passes. The table holds what is still open or rests on
estimates.

.. list-table:: Open items of block run 36
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Source
   * - n-well taps (lvs ``wells``)
     - Sign-off reads 900 n-wells as reaching no tap. They are the n-wells that hold a
       transistor inside the four partitions (225 each on partition run 13), which the item
       judges against the block's own taps only. Every one of them touches the partition's
       taps. The item is pending as a tool row, and the project's wells check (``make wells``,
       5 of 5 passed on run 36) stands in.
     - No untapped n-well
     - Sign-off and ``make wells``
   * - LVS
     - The kit has no LVS deck. Sign-off traces the metal and vias of the GDS to the cells'
       pins, extracts no device and checks the partitions at their pins only.
     -
     - Sign-off
   * - DRC
     - The deck passed on the 212 of 1,058 windows that it samples.
     - No marker
     - Sign-off
   * - Memory timing
     - The table memories have typical views only. Paths through a memory are therefore
       estimates at all corners, with a 10% derate in place of a corner spread.
     -
     - Constraints

These weaknesses of the current layout and flow are also open:

* The west column, 11.9 um between the die edge and the partitions and the next-hop memory,
  carries every port net, the port registers and the register port. Global route is crowded
  there and in the south band. Because of it, the read-back words to the register port detour
  through the spine, about 600 um for a 330 um distance, and these are the paths with the least
  setup margin. The ECO rounds recover most of it by clocking the launching registers earlier
  and by buffering slow launches beside their registers. The threshold swap step recovers the
  rest without a reroute, by moving 19 cells of run 36 to the next faster threshold flavour.
  The worst setup path (+12.6 ps at SS, from ``u_read_station`` to ``reg_rdata[44]``) is such a
  read-back word.
* Flat timing (``make flat-timing``, with partition run 13 in all four places) passes in the
  ``func`` and ``shift`` modes at SS and FF. The tightest port groups are the lookup outputs of
  ``u_dst_lo`` (+80.5 ps of setup at SS) and the read-back words of ``u_src_hi`` (+15.9 ps of
  hold at FF), and the block's own paths have +12.6 ps of setup at SS and +10.1 ps of hold at
  FF. The constraints count the input delays from a register near the mean clock arrival of the
  netlist that they are given, which is clocked earlier at FF in the flat netlist than in the
  block alone. To cover this, the third ECO round buffers every input port path under 30 ps of
  hold at FF (137 endpoints on run 36).
* Each ECO round routes the whole die again in detail, whatever it changes. The three rounds of
  run 36 took 57.4, 53.0 and 60.6 minutes (4 threads, 14 for detailed route), and the threshold
  swap step, which needs no route, took 2.2 minutes.
* Run 36 was built in stages from one build folder's stamps over two working sessions, so the
  build from an empty folder has not run through in one go. The earlier measurement of the whole
  build, on the machine of block run 35, was about 9 hours.
* The partition's routed utilization (56.3% on partition run 13, against 53.9% placed) is
  outside the window of 53% +/- 2 that the placed-design check applies to the placed database.
* The locked limits allow 44,000 cells for the partition and 24,000 for the block, twice the
  requirements' estimates of 22,000 and 12,000. The size check passes either way.
