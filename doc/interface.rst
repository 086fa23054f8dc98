Interface
=========

The forwarding lookup block (``fib_lookup``) takes one lookup request per cycle and returns one
34-bit forwarding record for each, a fixed 43 cycles later. Software fills its tables through a
four-phase register port, while lookups keep flowing. Every signal is synchronous to the rising
edge of ``clk``. The block contains four copies of the trie segment partition
(``trie_segment``), whose ports are listed at the end of this document.

In this document an edge is a rising edge of ``clk``. A signal is sampled at an edge, and a
register output changes just after it.

Block ports
-----------

All ports are on the west edge, in the order of the table from south to north. The request bits
``req_dst`` and ``req_src`` are interleaved, most significant bit first.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``req_valid``
     - 1
     - in
     - A lookup request is presented
   * - ``req_tag``
     - 16
     - in
     - Returned unchanged with the result
   * - ``req_dst``
     - 64
     - in
     - Destination address, bits 127:64 of the IPv6 address
   * - ``req_src``
     - 64
     - in
     - Source address, bits 127:64 of the IPv6 address
   * - ``res_valid``
     - 1
     - out
     - A result is presented
   * - ``res_tag``
     - 16
     - out
     - Tag of the request
   * - ``res_record``
     - 34
     - out
     - Forwarding record from the next-hop map
   * - ``reg_req``
     - 1
     - in
     - Register access request
   * - ``reg_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 22
     - in
     - Register address
   * - ``reg_wdata``
     - 64
     - in
     - Write data
   * - ``reg_ack``
     - 1
     - out
     - Access complete
   * - ``reg_rdata``
     - 64
     - out
     - Read data, valid while ``reg_ack`` is high
   * - ``clk``
     - 1
     - in
     - Clock, 1.0625 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable
   * - ``test_mode``
     - 1
     - in
     - Test mode, opens every clock gate
   * - ``scan_in``
     - 8
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - Scan chain outputs

In functional mode ``scan_en`` and ``test_mode`` must be low. The scan outputs are driven low
until the chains are stitched after synthesis.

Lookup requests
---------------

A request is taken at every edge at which ``req_valid`` is high and the port is not held in
reset (see `Reset`_). There is no back-pressure, so a request is never refused in normal
operation. The upstream parser sends at most 15 requests in any 16 consecutive cycles, which
leaves at least one idle slot for register accesses. If requests arrive at every edge, every
request is still looked up and answered. Register accesses then wait for an idle slot.

A request taken at edge *t* gives ``res_valid`` high for one cycle, driven from edge *t* + 43
and sampled by the receiver at edge *t* + 44. The latency is therefore 43 cycles for every
lookup, whatever the tables hold, and results leave in request order. The latency follows
from the number of trie levels in each segment, *L*, as 11 + 4\ *L*. *L* is 8 in this design.

Lookup semantics
----------------

A lookup follows the two-dimensional forwarding rule of *Two Dimensional Router: Design and
Implementation* (Section 3.2). The destination is matched to its longest prefix first, and the
source is then matched to the longest prefix among the rules of that destination. In hardware
the two addresses are matched independently:

#. The destination segments (``u_dst_hi`` then ``u_dst_lo``) walk the destination trie with
   ``req_dst`` and return a 16-bit destination index, or no match.
#. The source segments (``u_src_hi`` then ``u_src_lo``) walk the source trie with ``req_src``
   and return a 16-bit source index, or no match.
#. The table stage turns the pair into an 8-bit next-hop index.
#. The next-hop map turns the index into the 34-bit record.

.. list-table:: Destination index
   :header-rows: 1

   * - Bits
     - Meaning
   * - 15
     - 1: direct next hop in bits 7:0; 0: row in bits 8:0
   * - 14:9
     - Reserved, written as zero
   * - 8:0
     - Row (bit 8 selects the block pointer memory), or direct next hop in bits 7:0

.. list-table:: Source index
   :header-rows: 1

   * - Bits
     - Meaning
   * - 15:7
     - Reserved, written as zero
   * - 6:0
     - Column. Bits 6:3 select the cell of the row, bit 2 the unique block memory and bits 1:0
       the next-hop index within its word

The next-hop index is chosen by the first case of the following table that applies.

.. list-table:: Next-hop index
   :header-rows: 1

   * - Case
     - Next-hop index
   * - No destination match
     - 0
   * - Direct next hop
     - Destination index bits 7:0
   * - No source match, or the selected cell is not valid
     - The row's default next hop
   * - The block word has an uncorrectable error
     - 0
   * - The corrected next-hop value is 0
     - The row's default next hop
   * - Otherwise
     - The corrected next-hop value

The record is the next-hop map entry at that index. Entry 0 is the punt record, which software
sets up for lookups that have no forwarding answer.

Memories are read only when a lookup uses them. A block pointer memory is read only for a row
lookup, and a unique block memory only when the source matched and the selected cell is valid.
A walk that has ended reads no further node memories.

Trie segment
------------

A segment matches 4\ *L* key bits in *L* tree-bitmap levels of stride 4. The hi segment of each
dimension takes address bits 63 down to 64 - 4\ *L*, and the lo segment the next 4\ *L* bits.
Each segment receives its bits left-justified in its 32-bit key, so level *k* (1 to *L*)
examines key bits 35 - 4\ *k* down to 32 - 4\ *k*, called the nibble *n* of that level.

Each level has a node memory of 256 words. The hi segment's level 1 is read at the root address
of its dimension, a register of the update unit. Every later level, and the lo segment's level 1,
is read at the child address that the level before it computed.

.. list-table:: Node word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - External bitmap. Bit *v* is set if nibble value *v* has a child (or, in a leaf, a prefix of
       length 4)
   * - 30:16
     - Internal bitmap. Bit 16 + *p* is set if the prefix at position *p* exists
   * - 38:31
     - Child base address
   * - 48:39
     - Result base index
   * - 49
     - Leaf flag
   * - 63:50
     - Reserved, written as zero

The internal bitmap holds the prefixes of lengths 0 to 3 inside the stride. The prefix of
length *j* whose bits are the top *j* bits of the nibble has position *p* = 2\ :sup:`j` - 1 +
(*n* >> (4 - *j*)), so position 0 is length 0 and positions 7 to 14 are length 3.

At each level, with node word *w* and nibble *n*:

* The longest internal match is the largest *j* (3 down to 0) whose position bit is set. Its
  result index is the result base plus the number of set internal bits below its position.
* If the leaf flag is clear and external bit *n* is set, the walk continues at the child address,
  which is the child base plus the number of set external bits below bit *n*, modulo 256.
* If the leaf flag is set and external bit *n* is set, that is a match of length 4, longer than
  any internal match. Its result index is the result base plus the number of set internal bits
  plus the number of set external bits below bit *n*. A leaf has no children.
* Otherwise the walk ends after this level.

Result indexes are computed modulo 1,024. A match at a later level replaces an earlier one. When
the walk ends, the best match of the segment selects one 16-bit index from the segment's result
memory: word index[9:2], bits 16 *m* + 15 to 16 *m* for *m* = index[1:0]. A segment with no
match of its own leaves its result memory unread and passes on the match that it received, so the lo segment returns the hi
segment's match when it finds none. A child address computed at the hi segment's last level is
the lo segment's level 1 address. Prefixes of length 8\ *L* (/64 at eight levels) lie one stride
beyond the lo segment's last level, and are stored as leaf nodes there.

Table stage
-----------

The block pointers of the 512 rows are held in two 256x256 memories, rows 0 to 255 in the first
and 256 to 511 in the second, at word address row[7:0]. A row word holds sixteen cells and the
row's default next hop. Each 64-bit quarter *q* (0 to 3) holds four whole cells, so that a
quarter write never splits a block pointer.

.. list-table:: Row word
   :header-rows: 1

   * - Bits
     - Field
   * - 64\ *q* + 12\ *c* + 11
     - Cell 4\ *q* + *c* valid (*c* = 0 to 3)
   * - 64\ *q* + 12\ *c* + 10 to 64\ *q* + 12\ *c*
     - Cell 4\ *q* + *c* block pointer (11 bits)
   * - 55:48
     - Default next hop (in quarter 0)
   * - 63:56, 127:112, 191:176, 255:240
     - Reserved, written as zero

The unique block table holds 2,048 blocks of eight 8-bit next-hop values, indexed by the block
pointer. Values 0 to 3 (column bits 2:0 = 0 to 3) are in the first 2048x39 memory and values 4 to
7 in the second, each word holding 32 data bits and 7 check bits. A next-hop value of 0 marks an
empty cell inside a block that several rows use, and gives the row's default.

.. list-table:: Unique block word
   :header-rows: 1

   * - Bits
     - Field
   * - 8\ *m* + 7 to 8\ *m*
     - Next-hop value *m* of the word (*m* = 0 to 3, column bits 1:0)
   * - 37:32
     - Check bits *c*\ :sub:`0` to *c*\ :sub:`5`
   * - 38
     - Overall parity

The check bits form an extended Hamming code. Number the code positions 1 to 38. Check bit
*c*\ :sub:`i` sits at position 2\ :sup:`i`, and data bits 0 to 31 fill the other positions in
increasing order (data bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9).
*c*\ :sub:`i` is the XOR of the data bits whose position has bit *i* set. Bit 38 makes the parity
of the whole 39-bit word even. On a read, the syndrome *S* is the position-weighted XOR of the
stored and recomputed check bits, and *P* is the XOR of all 39 stored bits.

.. list-table:: Error decoding
   :header-rows: 1

   * - *P*
     - *S*
     - Outcome
   * - 0
     - 0
     - No error
   * - 1
     - 0, a power of two, or 3 to 38
     - Single error, corrected (a data bit at position *S* is inverted)
   * - 1
     - 39 to 63
     - Uncorrectable
   * - 0
     - not 0
     - Uncorrectable

The next-hop map is a 256x34 memory. Its word is the result record, which the block does not
interpret.

.. list-table:: Result record
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Egress port
   * - 29:8
     - Rewrite pointer
   * - 33:30
     - Flags

Register port
-------------

The register port is a four-phase handshake. The host drives ``reg_write``, ``reg_addr`` and
``reg_wdata`` and raises ``reg_req``, and holds all four until ``reg_ack`` rises. ``reg_rdata``
is valid while ``reg_ack`` is high. It is the read word for a read and zero for a write. The host
then lowers ``reg_req``. ``reg_ack`` is driven low from the edge after the one that samples
``reg_req`` low. The host raises ``reg_req`` for the next access only after it has seen
``reg_ack`` low. A host may register ``reg_ack`` before it reacts.

Every access is carried out in an idle slot of the lookup pipeline. The block loads the access's
operands onto an internal write bus at the edge after the one that samples ``reg_req`` high, and
marks the first idle slot at least two edges later with a token. Each memory or register acts
when the token passes it, and the access completes when the token leaves the last pipeline
stage. ``reg_ack`` is driven high from edge *s* + 43, where *s* is the edge that took the token
into the request register, the same edge that would drive a lookup's result. A quarter write to
the block pointers uses two slots one after the other (see `Ordering`_). With at most 15
requests in 16 cycles, an access is acknowledged within 64 cycles (128 for a quarter write),
counted from the edge that first samples ``reg_req`` high to the edge that drives ``reg_ack``
high.

Address bits 21:19 select the unit. Bits that the following tables do not name are ignored.
Read data bits that the address map does not name are zero.

.. list-table:: Address map
   :header-rows: 1

   * - Unit (bits 21:19)
     - Contents
     - Address bits
     - Data bits
   * - 0, 1, 2, 3
     - Segment ``dst_hi``, ``dst_lo``, ``src_hi``, ``src_lo``
     - 11:8 memory number, 7:0 word
     - 63:0
   * - 4
     - Block pointers
     - 10:2 row, 1:0 quarter
     - 63:0, the quarter
   * - 5
     - Unique blocks, bit 18 clear
     - 10:0 block
     - 63:0, values 7 to 0 (value *m* in bits 8\ *m* + 7 to 8\ *m*)
   * - 5
     - Raw unique block words, bit 18 set
     - 11 memory, 10:0 word
     - 38:0, the stored word
   * - 6
     - Next-hop map
     - 7:0 entry
     - 33:0
   * - 7
     - Registers
     - 3:0 register number
     - see the register table

In a segment, memory numbers 0 to *L* - 1 are the node memories of levels 1 to *L*, and memory
number 8 is the result memory. Other memory numbers are reserved: a write to them changes
nothing and a read returns zero.

A quarter write reads the row and writes it back with the new quarter, so the other quarters,
the default next hop among them, are kept. Memories start with random contents, so software must
write all four quarters of a row before any lookup uses it. A unique block write stores both words with their
check bits. A unique block read returns the stored data bits of both words without correction.
A raw write stores the given 39 bits in one memory exactly, check bits included, which lets a
testbench plant errors. Reads never count errors.

.. list-table:: Registers (unit 7)
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Content
   * - 0
     - Identification
     - read
     - 0x0000_0000_F1B0_01\ *LL*, where *LL* is the number of levels (0x08)
   * - 1
     - Destination root
     - read, write
     - Bits 7:0, level 1 address of the destination trie
   * - 2
     - Source root
     - read, write
     - Bits 7:0, level 1 address of the source trie
   * - 3
     - Corrected errors
     - read, write clears
     - Bits 15:0, saturating count
   * - 4
     - Uncorrectable errors
     - read, write clears
     - Bits 15:0, saturating count
   * - 5
     - Last error
     - read, write clears
     - Bits 10:0 word, bit 11 memory, bit 12 uncorrectable, bit 15 valid

Unused bits read as zero, and so do register numbers 6 to 15. Writes to registers 0 and 6 to 15
are ignored. A write to register 3, 4 or 5 clears all three. Register 5 takes the word, memory
and kind of every counted error, the latest one winning, also after a counter has saturated. The counters count only lookups that read a unique block word, so an unused or
unwritten word is never counted. Each counts to 65,535 and then holds.

Ordering
--------

An access takes effect between the lookups ahead of its slot and those behind it, at every
memory and register that it touches, and accesses complete in the order in which they were
requested. In particular:

* A lookup and a write to the same memory word: a lookup taken before the access's slot reads
  the old word, and one taken after it reads the new word. Seen from the ports, every result is
  either the old or the new answer, and once one result gives the new answer every later one
  does.
* A root address write takes effect for every lookup taken after its slot.
* A quarter write reads the row in its first slot and writes it in the second. Lookups between
  the two slots read the old row, and lookups after the second read the new row. No lookup ever
  sees a partly written row or a partly written unique block.
* A read of an error register returns the counts of every lookup taken before its slot, and a
  write that clears them discards only those.
* Back-to-back accesses need no gap beyond the handshake. Each starts after the previous one has
  completed, so a read always returns the effect of every write acknowledged before it.

Reset
-----

``rst_n`` is the only reset. It is synchronous and active low, and is registered at the pin and
again in each partition. Let edge *R* be the first edge at which ``rst_n`` is sampled high after
being low. Both the request port and the register port refuse transfers at every edge at which
``rst_n`` is sampled low, and at edges *R* and *R* + 1. Edge *R* + 2 is the first at which a
request or a register access can be taken.

Reset clears every valid bit and token in the pipeline, the error counters and the last error
register, and the register port's state. ``res_valid`` and ``reg_ack`` are low from the first
edge after ``rst_n`` is sampled low, and a lookup in flight produces no result. A result or
acknowledge driven from the edge that first samples ``rst_n`` low is still given, and its access
has taken effect. Reset keeps the contents of every memory and both root addresses. Software
must write the root addresses before the first lookup after power-up.

Reset aborts a register access. A write that had not been acknowledged may or may not have taken
effect. The host must lower ``reg_req`` before ``rst_n`` rises and keep it low until edge *R* + 2,
and then issue again any access that was not acknowledged. After reset the block waits to sample
``reg_req`` low before it starts an access, as after every acknowledge.

Scan chains
-----------

Every flip-flop of the block and of its partitions is a scan flop, and the flops form eight
chains from ``scan_in[j]`` to ``scan_out[j]``. To shift, you hold ``scan_en`` and ``test_mode``
high and clock ``clk`` at up to 100 MHz. ``test_mode`` opens every clock gate, so gated flops
shift too. Memories are not in the chains. A shift leaves every register and memory undefined,
so after scan test you must reset the block and write the tables and both roots again.

The scan flop has only an inverting output, which drives the next flop's scan input, so each
stage inverts. A bit sampled from ``scan_in[j]`` at edge *t* is driven on ``scan_out[j]`` from
edge *t* + *N* - 1, where *N* is the length of the chain, and is inverted when *N* is odd.

Chain *j* of the block passes through chain *j* mod 2 of partition *j* / 2, in the order
``u_dst_hi``, ``u_dst_lo``, ``u_src_hi``, ``u_src_lo``, and through one eighth of the block's
own flops. The block's flops are stitched by placement, so the partition chain sits between
the block flops nearest the partition's scan pins, with some of them before it and the rest
after it. Each partition has two chains, ``scan_in[k]`` to ``scan_out[k]``, of half its
flops each. The register that samples ``rst_n`` never starts or ends a chain. The layout flow
writes the order of each chain to a chain file, from which the chain lengths are taken.

Partition ports
---------------

``trie_segment`` has every signal port on its south edge at R0, inputs at the west end, the
write bus in the middle and outputs at the east end, in the order of the table. Every port but
the clock and the test controls is registered next to its pin. The output registers take a slot 2\ *L* + 2 edges after the input
registers: *L* levels of two cycles, the result memory read and the output register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``in_valid``
     - 1
     - in
     - Slot holds a lookup
   * - ``in_token``
     - 1
     - in
     - Slot holds the register access token
   * - ``in_key``
     - 32
     - in
     - Key bits, left-justified
   * - ``in_node_valid``
     - 1
     - in
     - The walk continues at ``in_node``
   * - ``in_node``
     - 8
     - in
     - Level 1 address
   * - ``in_match_valid``
     - 1
     - in
     - A match was found ahead of this segment
   * - ``in_match``
     - 16
     - in
     - Index of that match
   * - ``upd_valid``
     - 1
     - in
     - The access on the write bus addresses this segment
   * - ``upd_write``
     - 1
     - in
     - 1 for a write
   * - ``upd_mem``
     - 4
     - in
     - Memory number
   * - ``upd_addr``
     - 8
     - in
     - Word address
   * - ``upd_wdata``
     - 64
     - in
     - Write data
   * - ``upd_rvalid``
     - 1
     - out
     - High for one cycle when ``upd_rdata`` is loaded
   * - ``upd_rdata``
     - 64
     - out
     - Word read by the last token read, held until the next
   * - ``out_valid``
     - 1
     - out
     - Slot holds a lookup
   * - ``out_token``
     - 1
     - out
     - Slot holds the token
   * - ``out_node_valid``
     - 1
     - out
     - A child was found at the last level
   * - ``out_node``
     - 8
     - out
     - Its address, the next segment's level 1 address
   * - ``out_match_valid``
     - 1
     - out
     - A match was found in this segment or ahead of it
   * - ``out_match``
     - 16
     - out
     - Index of the best match
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - Clock and reset from the block
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - Test controls
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - Scan chains

The write bus is held steady from before the token enters the segment until the access has
completed. A segment acts on a token only when ``upd_valid`` is high. The token reaches the node
memory of level *k* *2k* - 1 edges after the input registers take it, and the result memory
2\ *L* + 1 edges after. For a read, ``upd_rvalid`` is high for the one cycle in which the
read-back register holds the new word, and ``upd_rdata`` then holds that word until the next
token read. In a slot that holds neither a lookup nor a token, the segment reads no memory. ``in_valid`` and
``in_token`` are never high together, since a token takes only an idle slot.
