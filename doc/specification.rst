Forwarding lookup block specification
=====================================

The forwarding lookup block (``fib_lookup``) finds the forwarding record of an IPv6 packet from
its destination and source addresses. One block serves each ingress pipe of the line-card,
between the header parser and the action stage. It takes one request per cycle and answers every
request with a 34-bit record, a fixed 43 cycles later and in request order. Software fills the
tables through a register port while lookups keep flowing. The ports, formats, register map,
ordering rules and reset behaviour at the ports are defined in the interface specification, and
you should read it alongside this document.

The tables follow the FIST structure of *Two Dimensional Router: Design and Implementation*
(Section 3, with its lookup in Section 4.1), with tree-bitmap tries in place of its TCAM. The
destination and source addresses are matched in parallel. The destination match selects a row
and the source match a column of the two-dimensional table, which is stored as block pointers,
deduplicated blocks of eight cells (Section 3.3.3) and a next-hop map. A destination index can
carry a direct next hop (Section 5.1), and an empty cell gives the row's default next hop
(Section 5.2).

Design
------

The block has two levels. The trie segment (``trie_segment``) is hardened once and placed four
times, twice for each dimension. The hi segment of a dimension walks the upper address bits and
hands its walk to the lo segment. The block contains the four segments, the request port, the
table stage, the next-hop map and the update unit that serves the register port.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
   * - Block
     - ``fib_lookup``
     - one
     - 2 x fakeram7_256x256 (block pointers), 2 x fakeram7_2048x39 (unique blocks),
       1 x fakeram7_256x34 (next-hop map)
   * - Partition
     - ``trie_segment``
     - ``u_dst_hi``, ``u_dst_lo``, ``u_src_hi``, ``u_src_lo``
     - 9 x fakeram_256x64 each (eight node memories, one result memory)

The block holds 41 memories, 36 of them in the partitions. Every memory is instantiated through
its wrapper (``sram_256x64``, ``sram_256x256``, ``sram_2048x39``, ``sram_256x34``), and every
clock gate through ``clock_gate``. All memories have a single port.

The block's own logic consists of these units:

* The request register, the tag ring and the lo key ring. The rings hold only data, the tag for
  43 cycles and the lower key halves for 19 at eight levels, and write one row a cycle under a
  clock gate. The key ring has 2\ *L* + 2 rows and an output register next to the lo
  partitions, so the lo key halves reach the partitions' input registers straight from a
  register.
* The write bus stations, three registered copies of the write bus next to the hi partitions,
  the lo partitions and the table stage. The update unit loads the bus, the stations copy it one
  edge later, and the token takes an idle slot no earlier than two edges after the bus was
  loaded, so every copy holds the access before the token passes its consumer.
* The read-back station, which registers each partition's read word and the table stage's
  reads before the update unit's read-back select.
* The update unit, with the register port, the write bus to the segments, the two root
  registers, the error counters, the last error register and the staging register of the block
  pointer memories.
* The table stage, which turns the destination and source indexes into a next-hop index.
* The next-hop map and the result register.

The number of trie levels per segment, ``LEVELS`` (*L*), is 8. You can build the design with 6 or
7 levels (``FIB_LEVELS``), which matches prefixes to /48 or /56 and shortens the latency.

Clock and modes
~~~~~~~~~~~~~~~

The design runs on one clock, ``clk``, and has no other clock domain.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 1.0625 GHz (0.941 ns)
     - 0
     - 0
     - Lookups and register accesses
   * - ``shift``
     - 100 MHz (10 ns)
     - 1
     - 1
     - Scan shift

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Setup corner
     - SS, 0.63 V, 100 C, with on-chip variation
   * - Hold corner
     - FF, in addition to SS
   * - Clock uncertainty
     - 28 ps setup, 8 ps hold, in both modes
   * - Input delay
     - 425 ps on the request port, 510 ps on the register port
   * - Output delay
     - 380 ps on the result port, 510 ps on the register port
   * - Clock, reset and test ports
     - 50% of the period
   * - Latency, request port to result port
     - At most 49 cycles
   * - Throughput
     - 15 lookups in any 16 cycles, sustained
   * - SLVT cells
     - At most 32% of all cells
   * - Static IR drop
     - At most 3% of the supply on each rail, both levels together
   * - Memory power, reading every cycle
     - 2.0 mW (256x64), 5.5 mW (256x256), 4.5 mW (2048x39), 1.5 mW (256x34)
   * - Partition outline
     - About 2:1, 53% utilization
   * - Block outline
     - About 2:1
   * - Gaps between partitions
     - At most 12 um, the spine included
   * - Routing layers
     - Partition M1 to M6, block M1 to M7, M8 and M9 for power only

Pipeline and latency
--------------------

A lookup passes every stage at a fixed edge after the request register, whatever the tables
hold. The valid and token bits travel with the slot through every stage, and reset clears all of
them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
     - Place
   * - 0
     - Request register loads from the port
     - South band, west end
   * - 1
     - Hi segments' input registers
     - ``u_dst_hi``, ``u_src_hi``, west ends
   * - 2 to 17
     - Eight levels, two edges each
     - Hi segments
   * - 18
     - Result memory read
     - Hi segments
   * - 19
     - Hi segments' output registers
     - Hi segments, east ends
   * - 20
     - Lo segments' input registers
     - ``u_dst_lo``, ``u_src_lo``, west ends
   * - 21 to 36
     - Eight levels, two edges each
     - Lo segments
   * - 37
     - Result memory read
     - Lo segments
   * - 38
     - Lo segments' output registers
     - Lo segments, east ends
   * - 39
     - Block pointer memory latches the row
     - East column
   * - 40
     - Unique block memory latches the block pointer
     - East column
   * - 41
     - Next-hop index register
     - East column
   * - 42
     - Next-hop map latches the index
     - South band, west end
   * - 43
     - Result register, which drives ``res_valid``, ``res_tag`` and ``res_record``
     - South band, west end

A segment's output register takes a slot 2\ *L* + 2 edges after its input register, and the
next segment's input register takes it one edge later, so the two segments in series end at edge
4\ *L* + 6. The table stage and the next-hop map add five more,
which puts the result register at edge 11 + 4\ *L*.

.. list-table::
   :header-rows: 1

   * - *L*
     - Latency (cycles)
     - Spare against the limit of 49
   * - 6
     - 35
     - 14
   * - 7
     - 39
     - 10
   * - 8
     - 43
     - 6

The six spare cycles at eight levels are held back. If the floorplan ever needs another
pipeline station, it takes one of them, and this table and the interface specification change
before the RTL does.

Trie segment
~~~~~~~~~~~~

A segment matches 4\ *L* key bits in *L* tree-bitmap levels of stride 4. Each level has one
256x64 node memory and takes two cycles. In the first cycle the node memory is read at the
address that the previous level computed. In the second cycle the registered node word and the
level's nibble give the longest internal match and the child address. The best match so far,
the remaining key bits, the child address and the slot's valid and token bits move on with the
slot. A walk that has ended leaves the later node memories unread. After the last level the
result memory is read at the best match, and the output registers take the slot. The node format
and the walk rules are given in the interface specification, section Trie segment.

Table stage
~~~~~~~~~~~

The table stage reads three memories one after another, one edge apart. It works as follows:

#. At edge 39 one of the two 256x256 memories latches the row (row bit 8 selects the memory). It
   is enabled only for a row lookup.
#. In the next cycle the row word passes the sixteen-way cell select (column bits 6:3) straight
   into the address of the 2048x39 memories, with no register between. Only the memory selected
   by column bit 2 is enabled, and only for a row lookup whose source matched and whose selected
   cell is valid. This qualifier travels with the slot to edge 41.
#. In the cycle after edge 40 the 39-bit word is corrected, the 8-bit value is selected by
   column bits 1:0, and the case order of the interface specification (section Lookup semantics,
   table Next-hop index) picks the next-hop index. The next-hop index register takes it at edge
   41, and the error counters count only the words that were read.
#. The next-hop map latches the index at edge 42, and its word is the record.

The cases are known at different edges. A missing destination match, a direct next hop and a
missing source match are known at edge 38, an invalid cell after the row is read, and an
uncorrectable word or a corrected value of 0 after the unique block is read. The destination and
source indexes and the row's default next hop are registered alongside the memories, so that
the last step has every input.

The pointer chase from the 256x256 read through the select into the 2048x39 address is the
longest path of the block that runs every cycle. The memory views are typical-only (0.7 V, 25 C)
and carry a 10% derate in timing, so the figures below are estimates until the routed block is
timed.

.. list-table::
   :header-rows: 1

   * - Item
     - Time (ps)
   * - Clock period
     - 941
   * - Setup uncertainty
     - 28
   * - 256x256 clock to read data, 218 ps with 10% derate
     - 240
   * - 2048x39 address setup, 50 ps with 10% derate
     - 55
   * - Left for the select, the enable logic and up to 150 um of wire
     - 618

Register accesses
~~~~~~~~~~~~~~~~~

Every memory has a single port, so an access uses an idle slot of the pipeline. The update unit
drives the access's operands onto the write bus and marks with a token the first idle slot at
least two edges after the bus loads. The memory or register that the address names acts when the
token passes it, at the same offset from the request register as a lookup would. The access
completes when the token leaves the last stage, 43 cycles after its slot. Only then does
``reg_ack`` rise and the write bus change, so one access is in flight at a time and no token ever
meets the operands of another access.

The 256x256 memories have no write mask. A quarter write is therefore a read-modify-write in two
idle slots. The first slot reads the row into the staging register next to the memories, and the
second writes the row back with the new quarter. A unique block write stores both 2048x39 words
in one slot, with the check bits computed in the update unit.

Reset
-----

``rst_n`` is synchronous and active low, and it is the only reset. The block registers it at the
pin, and each partition registers that copy again next to its own pin, as it does with every
port. Reset clears every valid bit and token, the update unit's state, the error counters and
the last error register. It keeps the contents of every memory and both root addresses.
Datapath registers have no reset.

ASAP7 scan flip-flops have no reset pin, so reset acts through the data input. A register that
reset must clear and that sits behind a clock gate therefore has the reset in its gate's enable,
because a register whose clock is stopped would otherwise keep its old value.

Both ports refuse transfers at every edge at which ``rst_n`` is sampled low, and for two edges
after that. Let *R* be the first edge at which ``rst_n`` is sampled high again.

.. list-table::
   :header-rows: 1

   * - Edge
     - Block logic
     - Partition logic
     - Request port and register port
   * - *R*
     - In reset
     - In reset
     - Refuse
   * - *R* + 1
     - Running
     - In reset
     - Refuse
   * - *R* + 2
     - Running
     - Running
     - Take transfers

At edge *R* the block's own logic still sees the pin register low, and at edge *R* + 1 the
partitions still see their own register low. Edge *R* + 2 is the first at which every stage
behind the ports is out of reset. The two refused edges therefore come from the two reset
registers in series. The behaviour seen at the ports, the host's duties during a register access
and the aborted access are given in the interface specification, section Reset.

The block keeps its own copy of the partitions' reset register, and each port takes a transfer
only when the ``rst_n`` pin, the pin register and that copy are all high. The pin itself closes
the ports at the first edge at which it is sampled low, before the pin register has changed, and
the copy keeps them closed until edge *R* + 2.

The stages of the block that take data from a partition (the table stage at edge 39 and the
read-back station) would leave reset one edge before the partition stages
that feed them. These stages are therefore held in reset while either the pin register or the
block's copy is low, so they follow the partition column of the table above. A reset of a single
edge then still discards every slot in flight.

Clocking
--------

``clk`` enters on the west edge. A balanced trunk takes it to the clock pins of the four
partitions, each of which is placed at the middle of the partition's port edge, so all four face
the spine. The trunk branches at the middle of the spine, and each branch feeds the two pins
above and below it with equal delay.

The block's own registers and all five block memories hang on one register tree. Its insertion
delay is set to that of the trunk plus the partitions' internal insertion delay, so a block
register facing a partition port sees the same clock edge as the register behind that port. The
memories are not given a tree of their own, to avoid a skew between a memory and the registers that
drive its pins. Each memory's clock pin taps the register tree through a buffer of its own and
is clocked 50 ps ahead of the registers around it. The lead equals the memories' hold time, so
their inputs need few hold buffers.

Memory clocks are never gated, and the chip enable gates each access. Clock gates use ICGx1
through the ``clock_gate`` wrapper, with the test enable driven by ``scan_en`` or ``test_mode``.
They are placed on these registers:

* Each row of the tag ring and of the lo key ring, enabled when the row is written.
* The level data registers of the segments, enabled by the slot's valid or token bit.
* The staging register of the block pointer memories.
* The write bus stations, enabled for the cycle after the bus loads, and the read-back station.
* The status registers (root addresses, error counters, last error).

Test
----

Every flip-flop is a scan flip-flop, swapped in after synthesis and stitched at placement. The
partition has two chains (``scan_in[1:0]``, ``scan_out[1:0]``) and the block eight at its ports
(``scan_in[7:0]``, ``scan_out[7:0]``). Each of the block's chains runs through one of the eight
partition chains and a share of the block's own flip-flops, and the chains are balanced in
length. The scan ports are declared in the RTL, and the scan outputs are driven low until the
chains are stitched. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high, and
``test_mode`` opens every clock gate. The memories are not part of the chains.

Floorplan
---------

Partition
~~~~~~~~~

The nine memories stand in level order along the north edge at R0, the result memory last. They
are placed in pairs at MY and R0 so that the pins of each pair face one channel between them,
because every pin of a fakeram_256x64 is on one edge. The level logic lies beneath the memories, and
every signal port is on the south edge, with the inputs at the west end, the write bus in the
middle and the outputs at the east end. The same pin placement serves the instances at MX, where
the port edge faces north.

Utilization counts the standard-cell area (no fill or decap cells) and the macro area over the
core area. The macro area is 9 x 702.2 um\ :sup:`2` = 6,320 um\ :sup:`2`. The average cell area
is taken as 0.11 um\ :sup:`2` a cell, the middle of the 0.10 to 0.12 um\ :sup:`2` that ASAP7
gives for register-heavy logic with scan flip-flops. A change of 0.01 um\ :sup:`2` a cell moves
the outline by less than 1.5%.

.. list-table:: Partition size
   :header-rows: 1

   * - Basis
     - Cells
     - Cell area (um\ :sup:`2`)
     - Core area at 53% (um\ :sup:`2`)
     - 2:1 outline by area (um)
     - Outline (um)
   * - Requirements estimate
     - 22,000
     - 2,420
     - 16,490
     - 182 x 91
     - 182 x 91
   * - Bottom-up estimate, high
     - 8,000
     - 880
     - 13,585
     - 165 x 82
     - 170 x 80
   * - Bottom-up estimate, low
     - 5,000
     - 550
     - 12,960
     - 161 x 81
     - 170 x 76
   * - First synthesis, measured
     - 4,942
     - 682
     - 13,210
     - 163 x 81
     - 168.048 x 83.160

The memory row also sets a lower bound on the width. Nine memories take 9 x 16.72 = 150.5 um,
and five pin channels of 3 um and 2 um at each end bring the row to 170 um. At the
requirements estimate the cell area sets the outline. At the bottom-up counts the row does, and
the height then follows from 53% utilization, which leaves the outline near 2.1:1.

The first synthesis of ``trie_segment`` gave 4,942 cells (682 um\ :sup:`2`, 978 flip-flops), a
quarter of the requirements' estimate of 22,000 and within the bottom-up range, so the planned
partition is 168.048 x 83.160 um (2.02:1), with 3.08 um pin channels between the memory pairs.
The count was taken with ``LEVELS`` = 8, since six or seven levels would move it further from the
estimate. The design is neither padded nor cut to reach the estimate. Placement and timing repair
then add buffers (940 of them hold buffers), and the placed partition is at 53.0% utilization
(806 um\ :sup:`2` of cells and 6,320 um\ :sup:`2` of memories over the core). The figures come from
the runs First synthesis and First placement of the trie segment's run records.

The 53% target is the placed figure: standard-cell and memory area over the core area after
detailed placement, before the clock tree. The clock tree, hold repair at the later stages and
the repairs on routed parasitics add about two points. Partition run 10 is at 53.8% placed
(915 um\ :sup:`2` of cells) and 56.1% routed (1,213 um\ :sup:`2`). The targets script judges the
placed figure against 53% +/- 2 and reports the routed one beside it.

Block
~~~~~

The four partitions form a 2 x 2 grid with the spine between its rows. ``u_dst_hi`` and
``u_dst_lo`` are placed above the spine at R0, west and east, and ``u_src_hi`` and ``u_src_lo``
below it at MX. Every partition's port edge therefore faces the spine. A hi segment's outputs at
its east end meet its lo partner's inputs at the west end of the next partition, across the gap
between the two columns.

A band along the south edge holds the request, result and register port logic, the rings, the
update unit and the next-hop map. Its height of about 45 um is set by the 256x34 memory (8.93 x
42 um) with its halo. A narrow column up the west edge takes the block's pins to the band.

The east column holds the table stage. The two 256x256 memories (33.25 x 84 um each) are
stacked and face east into a logic channel, the lower one at R180 and the upper one at MY, so
that the read-data pins of both gather at the middle of the stack. The two 2048x39 memories
(20.33 x 166.6 um each) stand east of the channel at R0 with their pins facing west. Because
all of their pins are on one edge, the eastern one needs a narrow pin channel of its own.

.. list-table:: Block width, west to east
   :header-rows: 1

   * - Item
     - Width (um)
   * - Pin column
     - 8
   * - ``u_dst_hi`` and ``u_src_hi``
     - 170
   * - Gap between the partition columns
     - 12
   * - ``u_dst_lo`` and ``u_src_lo``
     - 170
   * - Gap to the east column
     - 12
   * - Two 256x256, stacked
     - 33.25
   * - Logic channel
     - 10
   * - 2048x39
     - 20.33
   * - Pin channel
     - 5
   * - 2048x39
     - 20.33
   * - Total
     - 461

.. list-table:: Block height, south to north
   :header-rows: 1

   * - Item
     - Partitions 80 um high (um)
     - Partitions 85 um high (um)
   * - South band
     - 45
     - 45
   * - ``u_src_hi`` and ``u_src_lo``
     - 80
     - 85
   * - Spine
     - 12
     - 12
   * - ``u_dst_hi`` and ``u_dst_lo``
     - 80
     - 85
   * - Total
     - 217
     - 227

The block comes out at about 460 x 220 um, 2.1:1 with partitions 80 um high and 2.0:1 with 85
um. The band's height is what keeps the ratio near 2:1. The east column stands on the band, and
its 168 um stack fits below the 217 um height.

Pin tables
~~~~~~~~~~

The hand-off pin orders of the two levels are the tables ``doc/pins/fib_lookup_pins.csv`` (west
edge, M4) and ``doc/pins/trie_segment_pins.csv`` (port edge, M5, one placement for R0 and MX).
Each row gives a signal pin, its edge, the offset of its centre along that edge in um and its
layer. Both tables are generated by ``flow/common/pin_table.py`` from the placed block and the
final partition database. The placed-design check of each level fails when a pin differs from
its table in edge or layer, or by more than 0.001 um in offset, so you must regenerate and commit
the table with any intended change to the pin placement.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 6703b9a, the last change to ``rtl/``. Any later change to it needs
a reason from a report, a review finding or a failing test, and is listed in the README with
that reason. The outlines below are fixed with the freeze.

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Die area (um\ :sup:`2`)
     - Set by
   * - ``trie_segment``
     - 168.048
     - 83.160
     - 13,974.9
     - 53% utilization at the measured cell count, and the memory row's width
   * - ``fib_lookup``
     - 450.036
     - 224.910
     - 101,217.6
     - The partition grid, the 10.8 um spine, the 45.63 um band and the table column

The block's width is 1.08 um of margin, the 10.8 um pin column, two partitions with the
2.16 um gap between the columns, the 2.16 um gap to the east column, the stacked 256x256
memories (33.25 um), an 18.9 um channel, the two 2048x39 memories with 3.78 um between them
and 1.08 um of margin, with each position rounded up to the 0.054 um site grid. Its height is
two partitions, the spine, the band and the margins.
Each partition's core is its die less 1.08 um of margin on every side.

Spine and long buses
~~~~~~~~~~~~~~~~~~~~

The spine carries only the hops from the hi to the lo segments and the connections to the
partitions' pins. The busiest cut of the spine is where the hi and lo columns meet, and the
signals that run along the spine there are the hops and the control pins of the lo partitions.

.. list-table:: Signals at the spine's busiest cut
   :header-rows: 1

   * - Signals
     - Count
   * - Destination hop (``out_valid``, ``out_token``, ``out_node_valid``, ``out_node[7:0]``,
       ``out_match_valid``, ``out_match[15:0]``)
     - 28
   * - Source hop
     - 28
   * - Clock, reset and test pins of ``u_dst_lo`` and ``u_src_lo``
     - 16
   * - Total
     - 72

The pitches are taken from the platform's 1x technology LEF, whose units are 1,000 per micron
and whose pitches are at true scale (M1 to M3 36 nm, M4 and M5 48 nm, M6 and M7 64 nm, M8 and M9
80 nm), not at the 4x scale in which the PDK is drawn. The spine runs east to west, so only the
horizontal layers carry signals along it. M2 is left to the cells placed in
the spine, and the count uses M4 and M6 with the platform's global-route adjustment of 0.25.

.. list-table:: Tracks along a 12 um spine
   :header-rows: 1

   * - Layer
     - Pitch (nm)
     - Tracks
     - After 0.25 adjustment
   * - M4
     - 48
     - 250
     - 187
   * - M6
     - 64
     - 187
     - 140
   * - Total
     -
     - 437
     - 327

The 72 signals use 22% of the 327 tracks. The long buses stay out of the spine. The write bus
(``upd_valid``, ``upd_write``, ``upd_mem[3:0]``, ``upd_addr[7:0]``, ``upd_wdata[63:0]``, 78
signals to each partition), the read-back (65 from each partition), the lo key halves (64) and
the returning next-hop index run east and west in the south band, where M4 and M6 have tracks
to spare. They reach the spine by crossing the lower partitions on M7 and drop to the pins
there. Over the partitions the block routes signals only on M7.

The next-hop index returns from the east column to the next-hop map at the band's west end,
about 400 um, between the registers of edges 41 and 42. That path is inside the block and has a
whole cycle, so it is buffered but needs no station.

Partition timing budget
-----------------------

Every partition port is registered next to its pin. At the far end of each boundary path sits a
block register, a short path from one, or the partner segment's own pin register, so most of the
delay of such a path is wire. The wire runs up to about 230 um, across the spine or along the band
and up over a lower partition. At the platform's average signal wire values (32 ohm and 0.17 fF per
um), 230 um of wire has a distributed delay near 110 ps before repeaters (0.38 RC with 7.4 kohm and
40 fF), which 188 ps covers with its repeaters.

The first budget gives 40% of the period (376 ps) to each side and 20% (188 ps) to the wire.
One set of budgets serves all four instances. The partition's constraints therefore set every
input and output delay to 60% of the period (565 ps), and the clock uncertainty comes on top.

.. list-table:: First partition budget, 941 ps period
   :header-rows: 1

   * - Port group
     - Ports
     - Far end
     - Far side (ps)
     - Wire (ps)
     - Partition side (ps)
   * - Lookup in
     - ``in_valid``, ``in_token``, ``in_key``, ``in_node_valid``, ``in_node``,
       ``in_match_valid``, ``in_match``
     - Request register and root registers (hi), hi partner's outputs and the lo key register (lo)
     - 376
     - 188
     - 376
   * - Write bus
     - ``upd_valid``, ``upd_write``, ``upd_mem``, ``upd_addr``, ``upd_wdata``
     - Write bus station of the column, south band
     - 376
     - 188
     - 376
   * - Read-back
     - ``upd_rvalid``, ``upd_rdata``
     - Read-back station, south band
     - 376
     - 188
     - 376
   * - Lookup out
     - ``out_valid``, ``out_token``, ``out_node_valid``, ``out_node``, ``out_match_valid``,
       ``out_match``
     - Lo partner's inputs (hi), table stage in the east column (lo)
     - 376
     - 188
     - 376

The write bus is held steady for the whole of an access, but it is timed as a single-cycle path
like the other groups, so it needs no exception. After the first flat timing run with extracted
parasitics, the budget is revised once, from each group's worst flat slack over the four
instances.

The first flat run (``tests/flat_timing/run.sh``) timed the placed block of block run 9 with
the routed partition netlist and its SPEF in all four places, with ideal clocks and no block
parasitics, so its figures are estimates that the routed block will replace. Its worst slack
for each port group, over both modes, was:

.. list-table:: First flat slack by port group, SS setup and FF hold (ps)
   :header-rows: 1

   * - Port group
     - ``u_dst_hi``
     - ``u_dst_lo``
     - ``u_src_hi``
     - ``u_src_lo``
   * - Lookup in
     - 602 / 79
     - 559 / 81
     - 602 / 79
     - 559 / 81
   * - Write bus
     - 602 / 82
     - 615 / 81
     - 602 / 82
     - 615 / 81
   * - Read-back
     - 729 / 16
     - 732 / 16
     - 729 / 16
     - 688 / 16
   * - Lookup out
     - 559 / 81
     - 563 / 6
     - 559 / 81
     - 771 / 21

Every group has slack at both corners. The block's own worst hold slack in that run was
-22.2 ps at FF, on the write bus into the next-hop map's data pins, which hold repair at the
block's clock tree stage must cover.

The first flat run on the routed block (block run 19, commit 66cebc1 with the final stage of
commit e71aa96; the V6 via change of commit 9d5f04f touches only the grid) timed the block's final netlist and SPEF with the routed partition's netlist
and SPEF in all four places, the clock propagated from the ``clk`` port through both levels'
trees, at SS and FF in both modes. Its worst slack for each port group, setup at SS and hold
at FF in the ``func`` mode, stands against the first budget above:

.. list-table:: First flat slack on the routed block, SS setup and FF hold (ps)
   :header-rows: 1

   * - Port group
     - ``u_dst_hi``
     - ``u_dst_lo``
     - ``u_src_hi``
     - ``u_src_lo``
   * - Lookup in
     - 202.0 / 128.8
     - 248.7 / 102.6
     - 119.0 / 123.8
     - 236.0 / 96.9
   * - Write bus
     - 153.4 / 84.4
     - 232.8 / 101.9
     - 153.8 / 83.9
     - 233.4 / 93.4
   * - Read-back
     - 501.2 / -9.6
     - 473.5 / -37.2
     - 468.8 / -3.0
     - 471.6 / -17.7
   * - Lookup out
     - 310.0 / 114.4
     - 43.0 / -8.7
     - 347.8 / 115.2
     - 543.8 / -6.4

Setup holds in every group with at least 43 ps. Hold misses in the read-back group of every
instance (up to -37.2 ps) and in the lo instances' lookup outputs (up to -8.7 ps). At FF the
lo instances' port registers are clocked at 410.5 ps (``u_dst_lo``) and 411.2 ps
(``u_src_lo``) on average, against 424.1 ps and 424.5 ps for the block registers across their
ports, so their outputs reach block registers early, and the read-back words leave the
partition straight from its registers. The one rebudget comes with closure: the read-back and lookup
out groups need hold at the block side, and their setup slack (at least 43 ps, and 469 ps in
the read-back group) leaves room for it.

Block run 26 (flow of commit 1f5b196) is the first routed block on the partition's timing views
of partition run 11, which give the earliest clock-to-output arrival for hold. Its flat run, in
the ``func`` mode with both levels' extracted parasitics, gives the slack that the one rebudget
is derived from:

.. list-table:: Flat slack on the routed block of run 26, SS setup and FF hold (ps)
   :header-rows: 1

   * - Port group
     - ``u_dst_hi``
     - ``u_dst_lo``
     - ``u_src_hi``
     - ``u_src_lo``
   * - Lookup in
     - 194.0 / 112.3
     - 255.2 / 100.9
     - 198.8 / 109.9
     - 254.2 / 94.8
   * - Write bus
     - 52.4 / 107.9
     - 332.2 / 87.9
     - 52.8 / 100.2
     - 332.9 / 82.5
   * - Read-back
     - 509.9 / 2.3
     - 441.6 / -8.7
     - 411.6 / 6.1
     - 436.2 / -13.2
   * - Lookup out
     - 342.9 / 107.6
     - 70.9 / -1.6
     - 330.1 / 100.7
     - 546.5 / 2.7

Hold now misses by at most 13.2 ps (the read-back words of ``u_src_lo``), against 37.2 ps in
run 19, and setup holds in every group with at least 52.4 ps (the hi instances' write bus,
whose block side takes 376 ps). The revised budget below is derived from the worst slack over
the four instances and serves all four. The read-back and lookup outputs must be held after
the clock, so those groups get a negative minimum output delay of the hold miss plus 20 ps,
rounded to the nearest 5 ps. The write bus gives its block side 35 ps more. The other limits
stay.

.. list-table:: Partition budget before and after the rebudget (ps, external delay from the mean clock arrival)
   :header-rows: 1

   * - Port group
     - Worst flat slack, setup / hold
     - Before, max / min
     - After, max / min
   * - Lookup in
     - 194.0 / 94.8
     - 565 / 0
     - 565 / 0
   * - Write bus
     - 52.4 / 82.5
     - 565 / 0
     - 600 / 0
   * - Read-back
     - 411.6 / -13.2
     - 565 / 0
     - 565 / -35
   * - Lookup out
     - 70.9 / -1.6
     - 565 / 0
     - 565 / -20

The revised set is the partition's constraint set from partition run 12 on. The partition was
rebuilt on it and signed off (setup +18.3 ps at SS, hold +26.8 ps at FF). The write bus keeps
341 ps inside the partition, which is where its setup slack went (run 11: +50.1 ps). Partition
run 13, on the same budget with a buffer at each test control pin, is signed off with setup
+13.7 ps at SS and hold +19.5 ps at FF, and its views are frozen. The block, the flat timing
and the hand-off use them in all four places. Block run 36 is the current
flow's layout from an empty build folder on partition run 13 (three ECO rounds and a threshold
swap step), and its flat slack on the new budget is below.

.. list-table:: Flat slack on the routed block of run 36, new budget, SS setup and FF hold (ps)
   :header-rows: 1

   * - Port group
     - ``u_dst_hi``
     - ``u_dst_lo``
     - ``u_src_hi``
     - ``u_src_lo``
   * - Lookup in
     - 294.7 / 103.7
     - 336.0 / 98.1
     - 302.7 / 104.1
     - 351.1 / 94.7
   * - Write bus
     - 278.5 / 101.4
     - 367.8 / 104.0
     - 278.8 / 92.0
     - 368.5 / 103.3
   * - Read-back
     - 460.8 / 16.4
     - 375.8 / 19.3
     - 434.5 / 15.9
     - 384.8 / 20.4
   * - Lookup out
     - 336.0 / 130.7
     - 80.5 / 32.2
     - 362.3 / 121.9
     - 517.4 / 24.2

Every group meets setup and hold, with at least 80.5 ps of setup in the lookup outputs of
``u_dst_lo`` and 15.9 ps of hold in the read-back words of ``u_src_hi``, where the block side is
among the shortest (116.6 ps at FF, and 115.2 to 150.6 ps in the other instances). The block's
own paths read +12.6 ps of setup at SS and +10.1 ps of hold at FF. The figures are
``make flat-timing`` on block run 36 with partition run 13 in all four places, in the ``func``
mode; in the ``shift`` mode every group meets setup and hold as well. The rebudget is not revised again,
since no flat path misses.

Power
-----

The estimate below is for the typical corner (0.7 V, 25 C), where sign-off measures power and
static drop. Every figure rests on the kit's typical-only memory views or on an assumed cell
activity, so all of them are estimates until the workload run on the routed design replaces
them.

The kit's memory views charge 1.345 pJ on each clock edge whatever the enable, plus 0.129 mW of
leakage, which is 2.99 mW at 1.0625 GHz. Each memory counts at least its specified power reading
every cycle. That already holds for the 256x64 (2.0 mW) and the 256x34 (1.5 mW). Sign-off adds
2.51 mW to each 256x256 and 1.51 mW to each 2048x39, which brings them to their 5.5 and 4.5 mW.

The logic is estimated at 0.35 fJ a cell each cycle, with the activity of 15 lookups in 16
cycles, clock pins and the clock tree included. That is 0.37 uW a cell at 1.0625 GHz. Leakage
stays below 1 mW at this corner, even with 32% SLVT cells.

.. list-table:: Power estimate at 0.7 V
   :header-rows: 1

   * - Part
     - Count
     - Each
     - Total (mW)
   * - fakeram_256x64
     - 36
     - 2.99 mW
     - 107.6
   * - fakeram7_256x256
     - 2
     - 5.50 mW
     - 11.0
   * - fakeram7_2048x39
     - 2
     - 4.50 mW
     - 9.0
   * - fakeram7_256x34
     - 1
     - 2.99 mW
     - 3.0
   * - Logic cells, 4 x 8,000 in the partitions and 12,000 in the block
     - 44,000
     - 0.37 uW
     - 16.4
   * - Total
     -
     -
     - 147

This is 210 mA on each rail at 0.7 V. One partition draws 29.9 mW (43 mA), of which 26.9 mW is
its memories, about 2.2 W/mm\ :sup:`2` over its 170 x 80 um outline. At the requirements
estimate of 100,000 cells the logic rises to 37 mW and the total to 168 mW (240 mA).

Static IR drop
--------------

The drop of a partition and the drop of the block add, so the 3% limit of each rail is divided
between the levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V (mV)
     - Supply sources in the analysis
   * - ``trie_segment``
     - 0.5%
     - 3.5
     - The crossings of its M6 straps with the block's M7 straps, each rail's M7 straps
       10.8 um apart
   * - ``fib_lookup``
     - 2.5%
     - 17.5
     - Points on the M9 straps under bumps modelled as 16 um pad areas, each rail's bumps 50 um
       apart
   * - Both
     - 3.0%
     - 21.0
     -

A partition is fed only where the block's M7 straps cross its M6 straps, and its current flows
along M6 up to half the M7 pitch to reach them. The partition is therefore analysed with sources
only at those crossings, not along every M6 pin. The block's grid fixes the M7 pitch at 10.8 um
per rail (0.544 um straps, VDD and VSS 5.4 um apart), and the partition's source points are
taken from the block's floorplan database, so the crossings in the partition analysis are where
the block's straps are. The east column of partitions sits 2.16 um off the M7 phase of the
west column, and the analysis takes the phase of ``u_src_hi``. R0 and MX keep the x positions,
so one analysis covers both instances of a column.

The block carries power on its M7 straps and on an M8 and M9 mesh. Both mesh layers carry power
only, so their straps are 2 um wide (the kit's maximum) and each rail's straps are 7.2 um apart.

Constraints
-----------

The constraint files hold the detail. Timing is checked at the SS
corner for setup and at the FF and SS corners for hold, with a 5% derate early and late on cells
and nets and 10% on the memories, whose views are typical-only.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Clock
     - Port delays
   * - ``fib_lookup``
     - ``func``
     - ``clk``, 0.941 ns, 28 ps setup and 8 ps hold uncertainty
     - Inputs ``req_*`` 425 ps and ``reg_*`` 510 ps, outputs ``res_*`` 380 ps and ``reg_*`` 510
       ps, all other ports 50% of the period. ``scan_en`` and ``test_mode`` are held low.
   * - ``fib_lookup``
     - ``shift``
     - ``clk``, 10 ns, same uncertainty
     - Every port 50% of the period. ``scan_en`` and ``test_mode`` are left free, since the
       timer passes no clock through a clock gate whose test enable is held high. Every chain
       link and every data path is timed at the shift clock.
   * - ``trie_segment``
     - ``func``
     - ``clk``, 0.941 ns, same uncertainty
     - Every signal port 565 ps (the budget above), clock, reset and test ports 50% of the
       period. ``scan_en`` and ``test_mode`` are held low.
   * - ``trie_segment``
     - ``shift``
     - ``clk``, 10 ns, same uncertainty
     - Every port 50% of the period. ``scan_en`` and ``test_mode`` are left free, as in the
       block.
