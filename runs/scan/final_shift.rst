Scan shift on the final netlists
================================

The scan shift check (``tests/scan/shift_check.py``) simulates a level's gate netlist in
Icarus Verilog with ``scan_en``, ``test_mode`` and ``rst_n`` held high, shifts a random
pattern through every chain and compares ``scan_out`` and every flop's state with the order
in the chain file. It now also takes the netlists that the flow hands off, each against the
flow's own chain file, instead of only netlists that ``tests/scan/run.sh`` stitches itself
from a placed database. You select this with ``FINAL=1``:

.. code-block:: text

   FINAL=1 tests/scan/run.sh
   FINAL=1 BLOCK_NETLIST_ODB=build/flow/fib_lookup/4_place_detail.odb tests/scan/run.sh

The first form reads ``build/flow/trie_segment/final.v`` and ``build/flow/fib_lookup/final.v``
(or ``final_logic.v`` when only that exists), with the ``scan_chains.txt`` beside each. The
second writes the block's netlist from the given database first, which is how the block was
checked here, since the block has not been routed yet. The partition's netlist is simulated
inside all four block instances. The other settings are listed by
``tests/scan/run.sh --help``.

In a routed netlist most links between neighbouring flops run through hold buffers, and the
simulation follows them like any other cell. The check counts such links and reports them. In
the routed partition, 961 of the 976 links pass through 2,577 ``BUFx2_ASAP7_75t_R`` cells in
all, with up to six on one link.

Taps and fill are stripped from a copy of each netlist before compilation, rather than given
empty models. The routed partition holds 184,390 of them, and without them compilation took
1 s instead of 6 s. A physical-only cell is recognised by the kit's empty models (``TAPCELL``,
``FILLER``, ``FILLERxp5``, ``DECAPx1`` to ``DECAPx10``, in every Vt flavour), and one with a
connection stops the check.

Results
-------

The run used the routed partition in ``build/flow/trie_segment`` (``final.v``, identical to the
hand-off netlist ``views/trie_segment.v``) and the block's detailed placement
``4_place_detail.odb``, whose chains the flow stitched into ``3_scan.odb``. The block figure
is therefore from the placed database. It has no clock tree and no hold repair after
placement, and it must be repeated with ``FINAL=1 tests/scan/run.sh`` once the block's routed
``final.v`` exists. The whole run takes 3 to 4 minutes at one thread, and each of the two
block simulations takes 65 to 86 s of it.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Flops in chains
     - Links through other cells
     - Result
   * - ``trie_segment`` routed
     - 2
     - 978
     - 961 of 976
     - PASS, 489 of 489 flops in place in each chain
   * - ``fib_lookup`` placed, four routed partitions
     - 8
     - 7,422 (3,510 own)
     - 12 of 3,502 (block level)
     - PASS, 927 or 928 flops in place in each chain

From the log::

   shift_check: trie_segment: physical-only cells left out: 38658 FILLER_ASAP7_75t_L, 139752 FILLER_ASAP7_75t_R, 1831 FILLERxp5_ASAP7_75t_L, 1843 FILLERxp5_ASAP7_75t_R, 2306 TAPCELL_ASAP7_75t_R
   shift_check: trie_segment: 961 of 976 links between neighbouring flops pass through other cells
   shift_check: PASS chain 0 scan_in[0] -> scan_out[0]: 489 flops (inverted), first known bit after 489 cycles, 65/65 output bits right, 489/489 flops in place
   shift_check: PASS chain 5 scan_in[5] -> scan_out[5]: 927 flops (inverted), first known bit after 927 cycles, 66/66 output bits right, 927/927 flops in place
   run: PASS fib_lookup shift
   5 passed, 0 failed

Damaged chains
--------------

Each run also damages a copy of the final netlists with ``tests/scan/break_chain.py`` and
expects the check to fail on that chain and no other. All three were caught:

.. list-table::
   :header-rows: 1

   * - Damage
     - Check output
   * - ``trie_segment``, SI of ``_8438_`` opened (flop 245 of chain 0)
     - ``FAIL chain 0 ... first known bit after no cycles, 0/65 output bits right, 244/489 flops in place``
   * - ``trie_segment``, ``_8782_`` and ``_8964_`` exchanged in chain 1
     - ``FAIL chain 1 ... 65/65 output bits right, 487/489 flops in place``
   * - ``fib_lookup``, SI of ``u_request_port.slot_src[35]$_DFF_P_`` opened (block flop 220 of
       chain 5)
     - ``FAIL chain 5 ... first known bit after no cycles, 0/66 output bits right, 708/927 flops in place``

The check was also given bad inputs by hand, and it stopped on each with a nonzero exit:

.. list-table::
   :header-rows: 1

   * - Input
     - Output
   * - Partition netlist cut off after 4 MB
     - ``ERROR ...: module trie_segment has no endmodule`` (exit 2)
   * - An unknown pin (``BOGUS``) on one cell
     - ``ERROR compile failed``, with the compiler's message that BOGUS is not a port of
       ``_4907_`` (exit 2)
   * - A filler with a connection
     - ``ERROR ...: 1 physical-only cells have connections, first FILLER_0_10`` (exit 2)
   * - ``--timeout 3`` on the partition
     - ``ERROR simulate timed out after 3 s`` (exit 2)
   * - A chain file with one of the two chains
     - ``ERROR 2 scan inputs against 1 chains`` (exit 2)
   * - ``FINAL=1`` without a routed block
     - ``run: FAIL block netlist: no file build/flow/fib_lookup/final.v``, ``3 passed, 1 failed``
   * - ``BLOCK_NETLIST_ODB`` naming no file
     - ``run: FAIL block database: no file ...``, ``3 passed, 1 failed``

The default mode, which stitches both levels afresh from ``3_place_global.odb``, still passes
all seven steps.

Routed block (run 19)
---------------------

``make scan-check`` (``FINAL=1 tests/scan/run.sh``) on block run 19's routed netlist
(``final.v``, fill and taps left out) with the routed partition netlist and both chain files.
The chains now keep each clock gate's flops together, and each partition's chain sits between
two block flops (record Block chain order and hold repair)::

   shift_check: fib_lookup: 3510 scan flops, 3510 chained
   shift_check: fib_lookup: 208 of 3502 links between neighbouring flops pass through other cells
   shift_check: 8 chains of 927 to 928 flops, 992 shift cycles
   shift_check: PASS every chain of fib_lookup shifts as ordered
   run: PASS fib_lookup cut of chain 5 is caught
   5 passed, 0 failed

The check counts the 208 links that pass through other cells and does not say which cells
they are.

Not checked
-----------

* Shift timing. The simulation has no cell delays except a 1 ns clock-to-output on every flop,
  so it proves connectivity and order only. Hold on the scan links is left to sign-off in the
  ``shift`` mode.
* Capture and functional operation. Every input other than the three held high is 0, and the
  memories are empty models.
* Whether the block's database and the routed partition agree beyond their ports. A port
  mismatch would stop the compilation, and nothing else between the two is compared.
