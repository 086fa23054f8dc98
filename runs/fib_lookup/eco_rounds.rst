Block runs 30 to 33: second to fifth ECO rounds
===============================================

Runs 30 to 33 take block run 29's routed database through more rounds of the post-route ECO
stage (``make -C flow THREADS=4 fib_lookup-gds``, flow/fib_lookup/eco.mk). Each round extracts
the previous round's result, repairs on the extracted parasitics, legalizes and reroutes only
what changed, in a session of its own. Nothing before the ECO stage ran again. Run 30 is the
second round (``fib_lookup-eco2``, commits 8d21d3a and 901de60), run 31 the third
(``fib_lookup-eco3``) run 32 the fourth (``fib_lookup-eco4``, commit b06f9e9) and run 33 the fifth
(``fib_lookup-eco5``, the commit that records it).

Causes left by the first round
------------------------------

Run 29 after its first round missed by 32.8 ps of setup at SS on three read-back words into
``reg_rdata``, by 24.9 ps on ``scan_out[1]``, by 3.9 ps of hold at FF, by 1.0 ps of port skew
at SS, and left 5 pins over the slew limit. The worst paths show two causes besides the
crowded west column:

* The launching registers are late. The tree balances every branch to the 90th percentile of
  the register arrivals, so the read-back select (``u_update_unit.read_select``) is clocked at
  692 ps at SS, behind three balance buffers and a clock gate, while ``reg_rdata`` captures at
  561 ps on the register port's branch. The select has 490 ps of setup to spare at its own
  inputs. The end of chain 1 (``u_key_ring.g_row[13].stored[54]``) has the same shape at
  ``scan_out[1]``.
* The first round repairs the nets that it changes on placement estimates. Its hold repair
  reached +10 ps on them, and the extracted result read -3.9 ps.

The nine late request registers share one leaf (``clk_port_16``, ten sinks) and its parent
(``clk_port_req_36``), which are BUFx8.

Second round (run 30)
---------------------

The round moves clock pins before any repair (flow/fib_lookup/eco_clock.tcl):

* A register that starts a path with less than 10 ps of setup slack, is not a port
  register, and has at least 150 ps of setup at its own inputs, is moved from its leaf
  buffer's output onto that buffer's input net, which skips the buffer's delay. Two passes.
* A port register within 3 ps of the port skew limit gets its leaf buffer, and then the
  buffer above, one size up.

Its hold repair keeps setup. With ``-allow_setup_violations``, as the first round runs it, a
hold buffer went in at the output of a moved read station register, ahead of every load, and
took the read-back into ``reg_rdata`` from +15.9 ps to -7.7 ps on the round's estimates. The
first attempt was stopped for that during its detailed route.

::

   eco: extracted, before repair
   func: worst setup slack -32.8 ps
   eco clock: u_update_unit.read_select\[5\]$_SDFF_PP0_ moved from leaf clk_split_37 onto clknet_3_5__leaf_u_update_unit.bus_clk (path slack -32.8 ps, own setup 518.5 ps)
   eco clock: u_key_ring.g_row\[13\].stored\[54\]$_DFF_P_ moved from leaf clkbuf_3_4_0_u_key_ring.g_row\[13\].row_clk onto clknet_0_u_key_ring.g_row\[13\].row_clk (path slack -23.3 ps, own setup 623.1 ps)
   eco clock: 8 registers advanced, 3 clock buffers upsized, 0 port registers still within the guard
   eco: after repair, on the repair's estimates
   fast: worst setup slack 153.4 ps, worst hold slack 10.0 ps
   func: worst setup slack 14.7 ps
   eco: 6 cells resized, 41 buffers inserted, 0 cells removed, 101 nets changed
   eco: detailed route 1 took 3002 s
   eco: 0 violations after detailed route, 0 nets unrouted for pin access

The 101 nets were rerouted without a violation in 50 minutes at 12 threads, beside a clean
build at 4 threads. ``signoff run signoff/fib_lookup.toml --only slack,clocks,electrical,lvs``
on the result::

   fail setup/func/SS: -0.011461 ns (at least 0), u_update_unit.read_select[5]$_SDFF_PP0_/QN to u_update_unit.reg_rdata[49]$_DFF_P_/D; 2 of 8304 endpoints miss
   fail hold/func/FF: -0.009293 ns (at least 0), u_dst_hi/upd_rdata[52] to u_read_station.g_segment[0].stored[52]$_DFF_P_/D; 1 of 8304 endpoints miss
   fail pending/output_setup/func/SS: nothing fails under the pending row fib_lookup:slack:output_setup/func/SS: remove the row
   fail slew/func/SS: 2 pins over; worst u_read_station.g_segment[1].stored[57]$_DFF_P_/D 0.4507 ns (at most 0.32)
   fail slew/func/TT: 62.493 ps (at most 60), u_update_unit.read_select[0]$_SDFF_PP0_/CLK; 3 of 3510 pins over
   fail pending/port_skew/*: nothing fails under the pending row fib_lookup:clocks:port_skew/*: remove the row
   fail wells: 884 n-wells reach no tap (fill every row)

Port skew and ``scan_out[1]`` are met. Setup gained 21 ps, not the 47 ps that the round's
timing promised: the moved pins are not in the extracted parasitics, and the net that took
the selects runs 80 um from its driver (``clkbuf_3_5__f`` at x 48 um to the selects at x 122
to 127 um). The same long net gave the three moved selects 66 ps of clock slew at SS, 62.5 ps
at TT. Hold now misses on one endpoint by 9.3 ps. The two slew pins are read-back words from
``u_dst_lo``: each runs from a hold buffer in the spine at x 284 um to the read station at
x 284 um below ``u_src_lo``, but its route goes east along the spine on M2 to x 349 um, down
the partition's east edge on M5 and back west on M4, about 280 um, because M7 over the
partition is full. The repairs see the straight 88 um and find nothing; a BUFx16f in place of
the hold buffer still leaves 354 ps.

The own checks on run 30: the clock report (``make clock-report``) has every block port
register within the limit, the scan shift (5 of 5), the four-state reset and the wells check
(3 of 3) pass. Flat timing meets setup in every port group and misses hold at FF in the
read-back of ``u_dst_hi`` by 7.5 ps, the endpoint that sign-off names.

Third round (run 31)
--------------------

The third round runs the same clock moves on run 30's extracted result, and three steps of its
own:

* The driver of every net that takes moved clock pins goes one size up, since those pins are
  not in the extracted parasitics yet, and so does the driver of any register clock pin over
  58 ps at SS (60 ps at TT read about 63.5 ps at SS on run 30).
* Each pin over the slew limit whose net's route guides reach more than 40 um beyond the
  straight span between driver and load gets a repeater for that load at the far edge of the
  route, level with the driver (flow/fib_lookup/eco_slew.tcl).
* Setup repair aims 20 ps above zero, because run 30 came out 26 ps below its round's timing.

Its first attempt gave the two detoured words a BUFx16f driver and a rule of double width and
spacing in place of the repeater. The router could not draw it: 1,210 markers after the first
pass, then 428, 387, 101, 69, 54, 45 and 45, all ``Rect Only`` on the two nets (M4, M5 and M6),
since a wide wire's turns are not rectangles under the kit's ``RECTONLY`` rule. That attempt was
stopped 25 minutes into its detailed route and the repeater took its place::

   eco: extracted, before repair
   func: worst setup slack -11.5 ps
   eco clock: u_update_unit.read_select\[5\]$_SDFF_PP0_ moved from leaf clkbuf_3_5__f_u_update_unit.bus_clk onto clknet_2_2_0_u_update_unit.bus_clk (path slack -11.5 ps, own setup 497.6 ps)
   eco clock: clkbuf_2_2_0_u_update_unit.bus_clk BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   eco clock: 4 registers advanced, 0 clock buffers upsized for skew and 2 for slew, 0 port registers still within the guard
   eco slew: u_read_station.g_segment[1].stored[57]$_DFF_P_/D 450.7 ps, route 66.7 by 88.3 um for a span of 0.2 by 87.8 um, eco_repeater_1 at (349.1, 132.2) um
   eco slew: u_read_station.g_segment[1].stored[60]$_DFF_P_/D 423.4 ps, route 69.5 by 89.5 um for a span of 0.6 by 88.3 um, eco_repeater_2 at (349.1, 132.2) um
   eco: after repair, on the repair's estimates
   fast: worst setup slack 152.7 ps, worst hold slack 10.0 ps
   func: worst setup slack 20.5 ps
   eco: 13 cells resized, 21 buffers inserted, 0 cells removed, 68 nets changed
   eco: detailed route 1 took 2483 s
   eco: 0 violations after detailed route, 0 nets unrouted for pin access

The two repeaters were legalized at (348.1, 133.9) and (348.1, 134.2) um, in the spine at the
east end of ``u_src_lo``. The 68 nets routed without a violation in 41 minutes (724, 237, 225, 2
and 0 markers). ``signoff run signoff/fib_lookup.toml --only slack,clocks,electrical,lvs`` on the
result::

   fail setup/func/SS: -0.002577 ns (at least 0), u_read_station.g_segment[0].stored[42]$_DFF_P_/QN to u_update_unit.reg_rdata[42]$_DFF_P_/D; 1 of 8304 endpoints miss
   fail pending/hold/*: nothing fails under the pending row fib_lookup:slack:hold/*: remove the row
   fail pending/slew/*: nothing fails under the pending row fib_lookup:electrical:slew/*: remove the row
   fail slew/func/TT: 65.294 ps (at most 60), u_update_unit.read_select[3]$_SDFF_PP0_/CLK; 3 of 3510 pins over
   fail wells: 884 n-wells reach no tap (fill every row)

Slew and hold are met (hold +0.4 ps at FF). Setup misses on one endpoint by 2.6 ps, a read
station register that the second round had not moved, into ``reg_rdata``. The moved selects now
sit on a net that runs from x 42 um to x 127 um, and their clock slew reached 65.3 ps at TT even
with a BUFx16f driver: moving a register up the tree gains the skipped buffer's delay, but the
pin then hangs at the far end of a longer net. A leaf buffer of their own beside them would
mend the slew and give back part of the gain. This is not tried, and the clock slew of the three
selects is a new miss of these rounds, on a pending row of its own.

Fourth round (run 32)
---------------------

Run 31 left two misses, each with one cause in the paths:

* The three moved selects hang at the far end of ``clknet_2_2_0_u_update_unit.bus_clk``, 82 to
  86 um from its BUFx16f driver at x 42 um. Their clock pins read 67.2 ps of slew at SS, and the
  larger driver of the third round gained nothing, because the wire sets the slew.
* The -2.6 ps path starts at ``u_read_station.g_segment[0].stored[42]``, whose SDFHx1 drives
  60 um of wire (x 124 to 184 um) to the first buffer of the read-back word: 217.3 ps of slew
  and 142.7 ps of clock-to-output at SS. Every other path within 20 ps of zero starts at the
  same segment's registers.

The fourth round moves no clock pins (flow/fib_lookup/eco_leaf.tcl). A register clock pin over
58 ps at SS whose driver is more than 40 um away gets a BUFx4 leaf of its own at the centre of
such pins on its net, and a register that starts a path within the setup margin, with more than
100 ps of output slew, gets a BUFx6f beside it for its loads beyond 30 um. The scan input of the
next register stays on the register::

   eco: extracted, before repair
   func: worst setup slack -2.6 ps
   eco leaf: eco_clock_leaf_1 at (124.7, 41.7) um drives 3 clock pins of clknet_2_2_0_u_update_unit.bus_clk
   eco launch: u_read_station.g_segment[0].stored[42]$_DFF_P_/QN 217.3 ps of slew, eco_launch_3 beside it for 1 far loads
   eco launch: 4 launch buffers
   eco: after repair, on the repair's estimates
   fast: worst setup slack 153.7 ps, worst hold slack 10.1 ps
   func: worst setup slack 20.5 ps
   eco: 4 cells resized, 41 buffers inserted, 0 cells removed, 91 nets changed
   eco: detailed route 1 took 2683 s
   eco: 0 violations after detailed route, 0 nets unrouted for pin access

The 91 nets routed without a violation in 45 minutes (440, 191, 176, 1 and 0 markers). The final
stage found the new leaf's supply pins unconnected: ``global_connect`` skips a dont_touch cell
(``ODB-0383``), and the leaf is one. The final stage now lifts the flag around
``global_connect`` and stops on any supply pin left unconnected, which it reported on this
round's database before the change (``eco_clock_leaf_1/VDD`` and ``VSS``).
``signoff run signoff/fib_lookup.toml --only slack,clocks,electrical,lvs`` on the result::

   pass setup/func/SS: 0.00551 ns (at least 0), u_update_unit.read_select[3]$_SDFF_PP0_/QN to u_update_unit.reg_rdata[31]$_DFF_P_/D
   pass hold/func/FF: 0.010088 ns (at least 0), u_nexthop_map.res_record[4]$_DFF_P_/QN to u_update_unit.data_sample[4]$_DFF_P_/SI
   pass slew/func/TT: 35.607 ps (at most 60), u_read_station.g_segment[0].stored[49]$_DFF_P_/CLK; 0 of 3510 pins over
   pass port_skew/func/SS/clk: 0.039026 ns (at most 0.04705), ...; 0 of 360 port registers over
   pass slew/func/SS: 0 pins over; worst _08092_/Y 0.3197 ns (at most 0.32)
   fail wells: 884 n-wells reach no tap (fill every row)

Setup, hold, clock slew, port skew and slew are met. The leaf gave back part of the selects'
advance, and their paths into ``reg_rdata`` are now the worst at +5.5 ps. The ``wells`` item is
explained in runs/fib_lookup/wells_item.rst.

Fifth round (run 33)
--------------------

Run 32 met every sign-off figure of the block, and flat timing (``make flat-timing``) missed hold
at FF by 1.0 ps on five register port inputs (``reg_wdata[5]`` into
``u_update_unit.data_sample[5]`` the worst), which the block alone reads at +12.9 ps. The
constraints count the input delays from the register that they pick near the mean clock arrival
of the netlist that they are given. In the flat netlist, with the partitions' registers, that
register is clocked at 352.8 ps at FF, and in the block alone at 366.7 ps (an OpenSTA session on
run 32's final database with sign-off's parasitics), so the inputs launch 13.9 ps earlier there.

The fifth round buffers the endpoint of every input port path under 20 ps of hold at FF, where
its setup keeps at least 50 ps (eco.tcl, input guard), and repairs as before::

   eco: extracted, before repair
   func: worst setup slack 5.5 ps
   eco: 24 of 24 input path endpoints under 20 ps of hold buffered
   eco: after repair, on the repair's estimates
   func: worst setup slack 20.2 ps
   eco: 2 cells resized, 24 buffers inserted, 0 cells removed, 59 nets changed
   eco: detailed route 1 took 3313 s
   eco: 0 violations after detailed route, 0 nets unrouted for pin access

The 59 nets routed without a violation in 55 minutes (297, 195, 194, 3 and 0 markers). The full
sign-off (``--record``) gave SIGNOFF OPEN with 28 checks passed and only the ``wells`` item
open::

   pass setup/func/SS: 0.009273 ns (at least 0), u_update_unit.read_select[0]$_SDFF_PP0_/QN to u_update_unit.reg_rdata[44]$_DFF_P_/D
   pass hold/func/FF: 0.010104 ns (at least 0), u_nexthop_map.res_record[4]$_DFF_P_/QN to u_update_unit.data_sample[4]$_DFF_P_/SI
   pass slew/func/TT: 35.707 ps (at most 60), u_read_station.g_segment[0].stored[49]$_DFF_P_/CLK; 0 of 3510 pins over
   pass slew/func/SS: 0 pins over; worst _08092_/Y 0.3196 ns (at most 0.32)
   SIGNOFF OPEN fib_lookup (not signed off): 28 passed; open: lvs

Flat timing passes: the block's own paths read +9.3 ps of setup at SS and +2.9 ps of hold at FF,
and every port group meets both.

Before and after
----------------

Sign-off figures, ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29, first round
     - Run 30, second round
     - Run 31, third round
     - Run 32, fourth round
     - Run 33, fifth round
   * - Setup, SS (ps)
     - -32.8 on 3 endpoints
     - -11.5 on 2
     - -2.6 on 1
     - met (+5.5)
     - met (+9.3)
   * - Output setup, ``scan_out[1]``, SS (ps)
     - -24.9
     - met
     - met
     - met
     - met
   * - Hold, FF (ps)
     - -3.9 on 8 endpoints
     - -9.3 on 1
     - met (+0.4)
     - met (+10.1)
     - met (+10.1)
   * - Slew, SS
     - 5 pins, up to 450.7 ps
     - 2 pins, up to 450.7 ps
     - met
     - met (319.7 ps)
     - met (319.6 ps)
   * - Port skew, SS (ps)
     - 48.0, 9 registers over
     - met
     - met
     - met (39.0)
     - met (39.0)
   * - Clock slew, TT (ps)
     - met
     - 62.5 on 3 pins
     - 65.3 on 3 pins
     - met (35.6)
     - met (35.7)
   * - Changed nets, detailed route
     - 777, 58 min
     - 101, 50 min
     - 68, 41 min
     - 91, 45 min
     - 59, 55 min
   * - Flat timing, block's own paths, setup SS / hold FF (ps)
     - -32.8 / -6.8
     -
     - -2.6 / -1.0
     - +5.5 / -1.0
     - +9.3 / +2.9
