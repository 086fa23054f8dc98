Block placement on the partition abstract
=========================================

This run is the first on the partition's placed abstract (168.048 x 83.16 um). The
floorplan scripts took its size from the LEF, and the die came out at 450.036 x
224.910 um. The placement stage runs timing-driven global placement, buffers the ports,
repairs slew, capacitance and fanout, legalizes, repairs setup over both corners and hold
at the fast corner with a 10 ps margin, and legalizes again. SLVT cells are barred until
setup repair.

Register read-back
------------------

With the pins spread over the whole west edge, the register port sat beside the
destination row, about 100 um north of the band. Every failing path then ran from the
update unit's bus registers through the read-back multiplexer to ``reg_rdata``::

    u_update_unit.bus_write$_DFF_P_/QN (DFFHQNx2_ASAP7_75t_L)  77.3
    ...
    wire6366/Y (BUFx16f_ASAP7_75t_L)                           793.2
    u_update_unit.reg_rdata[43]$_SDFF_PP0_/D                   968.5
                                                              -113.1 slack (VIOLATED)

The pins are now packed from the south end at the pitch that brings ``clk`` level with the
spine, so that the request, result and register ports all lie beside the band. SLVT is
also allowed in setup repair. The same run moved to the partition's placed abstract and
took up a revision of the block constraints, so the table compares the two runs rather
than the pin change alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins spread, planning abstract
     - Pins packed, placed abstract
   * - Setup WNS, slow (ps)
     - -119.0
     - -58.6
   * - Functional setup WNS, slow (ps)
     - -113.1
     - +13.8
   * - Setup TNS, slow (ps)
     - -2,996
     - -214.5
   * - Failing endpoints
     - 170
     - 4
   * - Hold WNS, fast (ps)
     - +9.5
     - +9.3
   * - Cells (taps and endcaps aside)
     - 11,479
     - 11,362
   * - SLVT cells
     - 0
     - 105 (0.9%)

The four endpoints that still fail are the ``test_mode`` and ``scan_en`` pins of
``u_dst_lo`` and ``u_src_lo``, which the partition's slow view gives a setup time of
266 ps::

    test_mode (in)                                   478.5
    place6214/Y (BUFx12f_ASAP7_75t_SL)               637.7
    u_dst_lo/test_mode (trie_segment)                705.5
    library setup time                              -266.1
                                                     -58.6 slack (VIOLATED)

These paths are timed only because the flow leaves the test inputs free at the functional
clock, with half the period as their input delay. The ``func`` mode holds both pins low,
and the ``shift`` mode runs at 10 ns.

Functional paths
----------------

The worst functional paths all end at ``u_update_unit.reg_rdata``. They start at the
table stage's operand registers (``u_table_stage.operand_address``) or at the update
unit's bus registers, and pass two 22-load buffer trees and the read-back multiplexer
(+13.8 ps). The next group ends at ``u_update_unit.segment_read`` from
``u_update_unit.bus_unit[0]`` (+19.6 ps). Both leave less margin than a clock tree will
take, so the register read-back should gain a register stage at its sources. The register
port's handshake has no fixed latency, so that costs no interface change.

The pointer chase from the block pointer memories through the sixteen-way select to the
unique block address arrives at 592.8 ps and meets setup by 270.2 ps.

Write bus and read-back stations
--------------------------------

The RTL then gained a station on the write bus for each pair of segments and a read-back
station. The top grew from 8,308 to 9,198 cells at synthesis (3,510 flops, 76 clock
gates) and to 12,593 placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stations
     - With the stations
   * - Setup WNS, slow (ps)
     - -58.6
     - -66.5
   * - Functional setup WNS, slow (ps)
     - +13.8
     - -21.8
   * - Setup TNS, slow (ps)
     - -214.5
     - -281.2
   * - Hold WNS, fast (ps)
     - +9.3
     - +9.8
   * - Pointer chase arrival (ps)
     - 592.8
     - 567.7
   * - SLVT cells
     - 105 (0.9%)
     - 95 (0.8%)

The test input paths to the lo segments still set the worst slack. The worst functional
path now runs from the update unit's read select through the last multiplexer to
``reg_rdata``, with two long wires of about 50 fF each::

    u_update_unit.read_select[0]$_SDFF_PP0_/QN (DFFHQNx3_ASAP7_75t_SL)    60.9
    _12711_/Y (OA222x2_ASAP7_75t_SL)                                     347.8
    place4545/Y (BUFx6f_ASAP7_75t_SL)                                    612.0
    _12712_/Y (OA211x2_ASAP7_75t_SL)                                     659.1
    _12713_/Y (INVx3_ASAP7_75t_SL)                                       909.1
    u_update_unit.reg_rdata[27]$_DFF_P_/D                                -21.8 slack (VIOLATED)

The multiplexer should be split so that each station selects its own word and the last
stage beside the register port only picks among a few registered words.

Global route
------------

With the partitions obstructed on M1 to M6, a net can cross a partition only on M7, which
is vertical. The placement estimate cannot see the detours that this forces, and the write
bus paths to the table stage and to the lo segments failed at global route::

    u_table_stage.operand_data[0]$_DFF_P_/D   -702.3 (VIOLATED)
    u_dst_lo/upd_wdata[0] (trie_segment)      -591.8 (VIOLATED)
    u_src_lo/in_key[8] (trie_segment)         -522.7 (VIOLATED)

A first attempt repaired design rules and then setup on the routed parasitics, as the
stock flow does. Design repair took the worst slack from -702.3 to -485.6 ps with 362
buffers, but setup repair stopped after 28.7 minutes inside its own incremental routing::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The route stage now repairs design rules only and leaves setup to the clock tree stage.
It ends with no overflow, 11,724 cells and a worst setup slack of -485.6 ps, every
failing path being a write bus or key net to the east half of the block.
The write bus and key fan-out to the lo segments and the table stage must cross the band
and climb on M7, so those nets need repeaters in the band under each column. That is a
placement matter for the next stage rather than an RTL one.

On the RTL with the stations, global routing ended with 1,305 overflows (9 at most in one
horizontal gcell) and -778.2 ps before repair. Design repair then added 608 buffers, and
legalization could not place three of them (``wire7106``, ``wire7107``, ``wire7109``)::

    [ERROR DPL-0036] Detailed placement failed.

Repair at global route must keep its buffers off the partitions, or legalize them with a
larger displacement, before this stage can finish on the current RTL.
