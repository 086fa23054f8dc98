Block run 29: the frozen partition, interface branches, routed
==============================================================

Run 29 is ``make -C flow THREADS=4 fib_lookup-gds`` on partition run 12 (the one rebudget,
frozen views) with the interface branches of run 28's tree. Every stage from the floorplan
on ran again, since each reads the partition's views.

Partition insertion
-------------------

The tree stage now reads the partition's insertion from its views (213.9 ps at SS, 129.1 ps
at FF; the flow had carried run 10's 211.9 ps and 127.7 ps by hand)::

   cts: partition insertion slow 213.9 fast 129.1 (ps)

Tree stage
----------

::

   cts: 56 port leaves with 12 delay buffers, port registers within 27.6 ps of the mean at slow and 17.2 ps at fast
   [INFO RSZ-0032] Inserted 2439 hold buffers.
   clock clk at slow: 3510 registers, mean 667.2 ps, 629.4 to 772.8 ps, 346 port registers 629.8 to 695.4 ps (at most 37.3 ps from the mean), 9 macros 445.6 to 678.2 ps
   clock clk at fast: 3510 registers, mean 405.2 ps, 383.2 to 462.5 ps, 346 port registers 383.3 to 422.4 ps (at most 21.9 ps from the mean), 9 macros 266.6 to 445.9 ps

The stage took 8.1 minutes at 4 threads.

Global route: why runs 26 and 28 stopped
----------------------------------------

Run 28 (the same tree on run 26's placement) stopped with ``GRT-0232`` after its first
design repair, and a repeat of run 26 stopped with ``GRT-0116`` at the same place. Three runs of
the global-route stage on run 28's tree database (side folder, 4 threads) found the cause:

* Passing ``-allow_congestion`` to ``global_route -start_incremental`` and
  ``-end_incremental`` changed nothing, and neither did replacing the incremental routes
  with full ones: the error comes from inside ``repair_design``. On routed parasitics the
  repair legalizes its changes and reroutes them incrementally by itself, and that route
  takes the overflow setting of the last ``global_route``, which allowed none. The log shows
  the repair's table stop at iteration 0, the legalizer's summary, then the error, with no
  line of the script between.
* The first route of the same database needed 16 extra iterations to end its overflow.
  A route with no extra iterations (``-congestion_iterations 0``) left 13,660 gcell overflow
  with the double-spacing rule on the non-leaf clock nets and 8,061 without it. Most of it lay
  in the west column (x 0 to 25 um, y 25 to 50 um: 5,664 with the rule, 1,858 without), where
  the port nets run between the die edge and the next-hop memory, and in the key ring
  (x 125 to 150 um), where the tree builder stacks six BUFx12 row buffers.
* With the repair allowed to leave overflow, the last full route of run 28's database did not
  clear its overflow in 50 iterations. The router then dropped the spacing rule from the
  port branches one net at a time (``GRT-0273`` on ``clk_port_res_root_clk``,
  ``clk_port_req_36_clk`` and ``clk_port_req_root_clk``) and started again.

Fix (``route.tcl``): the repairs run with overflow allowed (``grt::set_allow_congestion 1``
after the first route), every net is routed again after each repair's legalization, and
the last full route, whose guides detailed routing takes, must end without overflow. The port
branches keep the default rule; the other non-leaf clock nets keep double spacing.

Global route of run 29
----------------------

The stage ran through in 26 minutes. The last full route ended without overflow after 20
extra iterations. The router still dropped the rule from one tree-builder net
(``GRT-0273`` on ``clknet_1_0_1_clk``) in the first route.

::

   route: at global route, before repair
   slow: worst setup slack -316.6 ps, worst hold slack 12.1 ps
   fast: worst setup slack -19.5 ps, worst hold slack -13.2 ps
   route: at global route, after repair
   slow: worst setup slack -326.3 ps, worst hold slack 3.2 ps
   fast: worst setup slack 27.8 ps, worst hold slack -24.9 ps
   timing: func  setup WNS   -326.3 ps
   clock clk at slow: 3510 registers, mean 719.0 ps, 665.0 to 849.3 ps, 346 port registers 665.4 to 776.6 ps (at most 57.6 ps from the mean)
   clock clk at fast: 3510 registers, mean 441.7 ps, 407.5 to 518.9 ps, 346 port registers 407.6 to 479.0 ps (at most 37.3 ps from the mean)

Design repair inserted 265 buffers, setup repair 58, hold repair 334 and the slew repair 99;
63 pins are over the slew limit after the last route, up to 771 ps.

The worst paths are the read-back words into ``reg_rdata``, and the route shows why. The word
leaves the read-back select at (296, 42) um in the south band and must reach its register
port register at (2.3, 95.6) um in the west column. Its global route runs east to the table
memories' column (x 388 um), north to y 90 um, west along the spine (y 132 um) to x 107 um and
down into the west column: about 600 um for a 330 um distance, with three BUFx16f wire
repeaters of 138 to 174 ps each. The direct ways, west along the south band and up the west
column, are the two crowded regions above. The same class broke the slew limit in run 26
(510.9 ps into ``reg_rdata``). The cause is the floorplan's west column, 11.9 um between the die
edge and the partitions and the next-hop memory, which carries every port net, the port
registers and the register port; it is not changed in this run.

The write-bus words to the hi partitions (``hi_data[35]`` to ``hi_data[47]``) are the other slew
class: an INVx1 in the south band drives a pin on each of ``u_src_hi`` and ``u_dst_hi``, 97 um
apart across ``u_src_hi``, where only M7 is free.

Detailed route
--------------

The detailed route ended with no violation after 8 iterations in 79.2 minutes at 12 threads
(run 26: 116.8 minutes). Violations by iteration: 9,421, 1,114, 902, 56, 18, 14, 7, 0.
Wire length 396,302 um.

Routed, before the ECO
----------------------

The ECO stage's extraction of the routed database read::

   eco: extracted, before repair
   slow: worst setup slack -143.5 ps, worst hold slack 15.5 ps
   fast: worst setup slack 137.5 ps, worst hold slack -16.7 ps
   func: worst setup slack -112.6 ps

The final stage and stream were also built from the detailed route's database
(``make -C flow THREADS=4 FL_ECO=0 fib_lookup-gds``) and copied aside, for flat timing and a
sign-off of the layout without the ECO. Flat timing of that layout (``tests/flat_timing``,
worst slack over each port group, setup at SS and hold at FF, ``func``, ps):

.. list-table::
   :header-rows: 1

   * - Port group
     - ``u_dst_hi``
     - ``u_dst_lo``
     - ``u_src_hi``
     - ``u_src_lo``
   * - Lookup in
     - 178.7 / 100.0
     - 267.0 / 115.9
     - 193.9 / 98.6
     - 236.2 / 104.6
   * - Write bus
     - -167.8 / 111.2
     - 51.4 / 101.0
     - -167.5 / 89.1
     - 52.1 / 100.2
   * - Read-back
     - 455.6 / -12.1
     - 350.4 / 8.4
     - 440.4 / -14.7
     - 328.6 / 4.7
   * - Lookup out
     - 363.4 / 128.2
     - 167.6 / 5.0
     - 347.1 / 131.7
     - 486.6 / 1.8

The block's own paths read -167.8 ps of setup at SS (TNS -1,075 ps) and -18.6 ps of hold at FF.
The hi instances' write bus takes 573.7 ps outside the partition, against 600 ps of budget,
and about 403 ps inside: the write-bus slew class above, unrepaired before the ECO. The
read-back hold at FF now misses in the hi instances (-12.1 and -14.7 ps), where run 26 met it,
and is met in the lo instances, where run 26 missed (-8.7 and -13.2 ps).

The first ECO run on this database was killed by the kernel for memory (``Out of memory:
Killed process 26226 (openroad.bin)``, 17.4 GB) 13 minutes into its detailed route, while the
sign-off of the layout without the ECO ran beside it. The ECO was started again, and the
sign-off was stopped when the free memory fell below 6 GB.

Sign-off of the layout without the ECO
--------------------------------------

``signoff run signoff/fib_lookup.toml -D backend=... -j 4`` on the copy of the final stage's
files. It was stopped after 25 checks had reported, to give the ECO's router the memory, so
ir, drc and the checks after them did not run on run 29 (both passed on run 26). Of the 25,
18 passed, 3 were not applicable, and these failed or were open::

   FAIL  slack        30 of 36 items passed
         fail output_setup/func/SS: -0.042424 ns (at least 0), u_key_ring.g_row[13].stored[54]$_DFF_P_/QN to scan_out[1]
         fail setup/func/SS: -0.11257 ns (at least 0), u_update_unit.read_select[0]$_SDFF_PP0_/QN to u_update_unit.reg_rdata[38]$_DFF_P_/D; 9 of 8304 endpoints miss
         fail hold/func/TT: -0.002315 ns (at least 0), u_key_ring.g_row[13].stored[36]$_DFF_P_/QN to u_key_ring.g_row[4].stored[3]$_DFF_P_/SI; 1 of 8304 endpoints miss
         fail hold/func/FF: -0.016724 ns (at least 0), u_src_hi/upd_rdata[47] to u_read_station.g_segment[2].stored[47]$_DFF_P_/D; 53 of 8304 endpoints miss
   FAIL  electrical   1 of 13 items passed
         fail capacitance/func/SS: 10 pins over; worst _08099_/Y 63.3 fF (at most 46.08)
         fail slew/func/SS: 87 pins over; worst _08099_/Y 0.8352 ns (at most 0.32)
   OPEN  clocks       9 of 10 items passed
         fail port_skew/func/SS/clk: 0.04848 ns (at most 0.04705), u_request_port.slot_valid$_DFF_P_/CLK at 0.6749, mean 0.6264; 9 of 360 port registers over
   OPEN  lvs          6 of 7 items passed
         fail wells: 884 n-wells reach no tap (fill every row)

Run 26 against run 29, at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 29, before the ECO
   * - Setup, SS, ``func`` (ps)
     - -40.1 on 7 endpoints
     - -112.6 on 9 endpoints
   * - Output setup, SS (ps)
     - met
     - -42.4 (``scan_out[1]``)
   * - Hold, FF (ps)
     - -15.0 on 16 endpoints
     - -16.7 on 53 endpoints
   * - Hold, TT (ps)
     - met
     - -2.3 on 1 endpoint
   * - Port skew, SS / TT / FF (ps)
     - 100.2 (13 over) / 64.5 (2 over) / met
     - 48.5 (9 over) / met / met
   * - Clock slew, TT
     - met
     - met
   * - Slew over 320 ps at SS
     - 49 pins, up to 510.9 ps
     - 87 pins, up to 835.2 ps
   * - Detailed route
     - 116.8 min
     - 79.2 min

The tree did what it was built for, and the timing and slew classes got worse. Both worse
classes are long nets in the crowded west column and south band, as the global-route section
explains. The ECO stage is the flow's repair for them on extracted parasitics; see below.
The scan shift check (``make scan-check``) passed on the final netlists of this layout: every chain of both levels shifts, and the three broken chains of the check (two cut, one swapped) are caught (5 of 5 runs).

Clock arrivals at the port registers
------------------------------------

``tests/clock/run.sh`` on the layout without the ECO (both levels' netlists and parasitics,
``func``) agrees with sign-off: 9 request-port registers are over at SS, and none at TT or FF.

.. list-table:: Worst distance from the block register mean (ps; limit 47.05)
   :header-rows: 1

   * - Port registers
     - SS
     - TT
     - FF
   * - Request (146)
     - 48.5 (9 over)
     - 38.3
     - 32.5
   * - Result (51)
     - 19.1
     - 18.8
     - 16.8
   * - Register port (147)
     - 31.6
     - 25.0
     - 24.0
   * - Partition instances, from the block mean
     - 18.4 to 19.8
     - 24.0 to 25.4
     - 28.0 to 29.2

The late request registers lie at the end of the request branch (622 to 675 ps at SS against
a branch mean of 634 ps). Runs 21 and 26 read 82.3 and 100.2 ps at SS.

ECO of run 26, third attempt
----------------------------

The ECO run on run 26's routed database (before the padding was added) was stopped in its third
detailed route, which had reached 474 violations at its 4th iteration and stayed there through
its 11th: 149 M1 and 314 M2 metal-spacing markers, 11 shorts. A spacing marker on M1 that the
router cannot clear is what a new cell abutting a routed one would give, which fits the
suspected cause of its DRT-1231 stops.

ECO
---

The ECO stage (``fib_lookup-eco``) ran through on its second start, by ``make``:

* Design repair on the extracted parasitics found 116 slew violations, resized 63 cells and
  inserted 32 buffers on 54 nets.
* Setup repair, without buffer removal, took the functional setup from -112.6 to -35.4 ps on
  its estimates (12 buffers, 63 cells resized or swapped to another threshold).
* Hold repair inserted 247 buffers and met hold at FF with its 10 ps margin on its estimates.
* Legalization of the 361 new and resized cells kept the one-site padding, and moved no other
  cell. 777 nets were unrouted and routed again.
* Detailed route: 3,866 violations after iteration 0 and none at the end, in 3,466 s at 12
  threads. No pin lacked an access point.

::

   eco: 105 cells resized, 291 buffers inserted, 0 cells removed, 777 nets changed
   eco: detailed route 1 took 3466 s
   eco: 0 violations after detailed route, 0 nets unrouted for pin access

Sign-off after the ECO
----------------------

``signoff run signoff/fib_lookup.toml -j 10 --record`` on the final stage's files::

   SIGNOFF FAIL fib_lookup (not signed off): 25 passed; failed: electrical; open: lvs, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Electrical failed only on the capacitance row (``nothing fails under the pending row ...:
remove the row``), which is removed. With the rows updated to these figures, ``--only
electrical,slack,clocks,lvs`` gave ``open: lvs, slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 29, before the ECO
     - Run 29, after the ECO
   * - Setup, SS, ``func`` (ps)
     - -40.1 on 7
     - -112.6 on 9
     - -32.8 on 3
   * - Output setup, SS (ps)
     - met
     - -42.4
     - -24.9 (``scan_out[1]``)
   * - Hold, FF (ps)
     - -15.0 on 16
     - -16.7 on 53
     - -3.9 on 8
   * - Hold, TT (ps)
     - met
     - -2.3 on 1
     - met
   * - Port skew, SS (ps)
     - 100.2 (13 over)
     - 48.5 (9 over)
     - 48.0 (9 over)
   * - Slew over 320 ps at SS
     - 49 pins, up to 510.9 ps
     - 87 pins, up to 835.2 ps
     - 5 pins, up to 450.7 ps
   * - Capacitance
     - met
     - 10 pins over
     - met
   * - Power, TT (mW)
     - 143.5
     - not run
     - 142.4
   * - DRC deck, ir
     - pass
     - not run
     - pass

The lvs ``wells`` item read 884 n-wells again. Flat timing after the ECO (the specification's
table) meets setup in every port group and hold in every group but the read-back words of
``u_dst_hi`` (-2.0 ps at FF); the block's own paths read -32.8 ps of setup at SS and -6.8 ps of
hold at FF. The clock report reads 48.0 ps at SS on the request port. The scan shift, the
four-state reset (``make xcheck``), the targets (9 passed, 1 reported), the wells check (3
passed) and ``make handoff`` (94 s) passed on this layout.

Not done: the ECO's repair of the last setup and hold misses (a second round), and any change
to the west column.
