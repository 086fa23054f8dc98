Global route
============

Two causes kept the block from a global route without overflow. Both are fixed, and run 12
routes with no overflow after ten of its thirty congestion iterations.

Port registers
--------------

In run 9 the placer put the write-bus stations, the read-back station and the lo key
register wherever their fan-in pulled them. The read-back station sat in the east column
(median x = 388 um) and the hi station in the pin column, while the partition pins that
they serve lie along the spine. Every such net had to run east or west in the spine or the
band, because a partition can be crossed only on M7, which runs north and south.

``port_registers.py`` now runs at the end of the floorplan stage, after the scan swap. It
finds every register that shares a net with partition pins and nothing else, directly or
through the inverter on its QN output, and fixes it in the top ten band rows straight below
its pins. Global placement then works around these registers, and the placement stage
releases them to legalization. Each register ends within 7.9 um of its pins (0.91 um on
average)::

   port_registers: placed 550 registers in the top 10 band rows, offset from their pins mean 0.91 um, largest 7.86 um

The 550 registers are the read-back words of all four segments (256), both write-bus
stations (158), the lo keys (64), the request port's slot registers (65) and seven result
registers of the table stage. In run 11 the stations and keys were placed in the band
(``u_hi_station`` at median x = 81 um, ``u_lo_station`` at 251 um), and placement improved
from -30.1 ps to -5.3 ps.

M7 over the partitions
----------------------

A short global route on run 11 (two congestion iterations, ``/tmp`` probe) still left
71,211 overflows, 64,570 of them on M7. The overflow lay over the lower partitions only,
where every net must cross on M7, and the report gave those gcells no vertical capacity::

   violation type: Vertical congestion
   	comment: capacity:0 usage:1 overflow:1

The router had taken M7 away over the partitions. Their abstract obstructs M1 to M6, and M8 lay
outside the routing range, so M7 was a layer closed on both sides, which the router treats
as blocked. M7's resources were 1,115,811 with or without the block's own M1 to M6
obstructions over the partitions. With M8 inside the routing range they rose to 1,682,816.

``route_layers.tcl`` now routes from M2 to M8 and sets M8's adjustment to 1.0, so that M8
has no capacity and carries no signal (its demand is 0 in the final report). M8 and M9
stay power layers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 11 (probe)
     - Run 12
   * - Overflow
     - 1,305
     - 71,211 after 2 iterations
     - 0
   * - Setup WNS, slow, flow mode (ps)
     - -778.2
     -
     - -155.3
   * - Setup WNS, slow, functional (ps)
     -
     -
     - -48.5
   * - Hold WNS, fast (ps)
     -
     -
     - +8.6

Run 12's congestion report::

   M6              795639         59892            7.53%             0 /  0 /  0
   M7             1179108         87829            7.45%             0 /  0 /  0
   M8                   0             0            0.00%             0 /  0 /  0
   Total          5706322        618206           10.83%             0 /  0 /  0

The nets across the cut between the hi and lo columns are 36, 50 and 41 on M2, M4 and M6 in
the spine, against 209, 168 and 126 usable tracks.

The worst functional paths at global route (run 12, ideal clocks) are the chain inputs
``scan_in[6]``, ``scan_in[2]`` and ``scan_in[3]`` into the lo partitions (-48.5, -19.8 and
-14.7 ps). Each chain runs from its port on the west edge into its partition first, up to
330 um away. Next is the read-back select into ``reg_rdata`` (-18.7 ps). Setup repair
was not run at global route. The next stage repairs these paths after the clock tree is built.
Run 9's placement had the same scan ports and was not routed.

Not checked here: detailed routing, the clock tree, and parasitics after extraction.

Repair at global route (runs 18 and 19)
---------------------------------------

Run 16 had no repair at global route. Its 614 slew misses, up to 820 ps against the 320 ps
limit, lay on nets from the write-bus stations to the partitions' edge pins, routed round
the partitions' obstructions: one ``INVx1`` drove ``hi_data[37]`` to the two hi partitions
94 um apart.

Run 18 (commit fdb734d, the chain order of the record Block chain order and hold repair)
adds ``repair_design`` on the global route's parasitics, then legalizes and reroutes the
changed nets. It took 394 s and left 53 slew misses, but functional setup stayed at
-195.5 ps on the read-back select into ``reg_rdata``. That path runs from the select
register at x = 115 um east to the word multiplexers beside the read stations (x = 350 um)
and back west to ``reg_rdata`` at x = 9 um, about 580 um in one cycle, and its last net
(42 fF) alone took 233 ps.

A ``/tmp`` probe on run 18's database then ran ``repair_timing -setup`` in the flow's own
mode. It spent its effort on the scan enable's tree (-318 ps, timed at the functional clock in
the flow's mode only) and ended at -90.8 ps in that mode after 105 s. A second probe held
``scan_en`` and ``test_mode`` low, as the functional mode does, and repaired inside an
incremental routing session; it stopped after 83 passes with::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (394, 73) usage=65535 limit=3900

Outside the session it ended at -91.7 ps after 82 s. Run 18's detailed route (eight
threads) ended its first pass after 34.5 minutes with 7,267 violations, and was stopped 9.5
minutes into its second pass, at 20%, in favour of run 19. Run 19 (commit 66cebc1) makes that the
flow: design repair, then setup repair with the test controls held low (LVT and RVT, then
SLVT), then hold repair in the flow's mode with shift paths included, then legalization and
rerouting of the changes.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Run 16
     - Run 18
     - Run 19
   * - Repair
     - none
     - design
     - design, setup, hold
   * - Overflow
     - 0
     - 0
     - 0
   * - Setup WNS, slow, functional (ps)
     - -210.8
     - -195.5
     - -70.0
   * - Hold WNS, slow / fast (ps)
     - / -80.1
     - -34.3 / -27.2
     - +9.9 / -2.2
   * - Slew misses
     - 614
     - 53
     - 114
   * - Cells
     - 20,153
     - 16,032
     - 16,286
   * - Repair time (s)
     -
     - 394
     - 418 + 501

The flow-mode setup figure (-318.0 ps in runs 18 and 19) is the scan enable's tree into
the flops' ``SE`` pins, timed at the functional clock. Sign-off times it in the shift mode
at 10 ns. Run 19's worst functional path is again the read-back select (-70.0 ps into
``reg_rdata[53]``). Its 114 slew misses are on the memory read words into
``u_read_station.row_word`` (up to 731 ps), which the hold buffers lengthened. Both are open.

Run 21: memory taps, split leaves, a second design repair and the new grid
--------------------------------------------------------------------------

Run 21 starts again from the floorplan, whose grid changed (M8 and M9 straps 2 um wide at a
7.2 um pitch everywhere, and the cell rails' via stacks to M7 at the wider V6 cut pitch). The
placement came out as in run 19. The tree stage hangs the memories on the register tree and
splits long leaves (runs/fib_lookup/clock_tree.rst). After timing repair, the stage now runs
design repair once more (slew and capacitance margins of 10%), since the hold buffers had
lengthened the memory read words into ``u_read_station.row_word`` past the slew limit.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Run 19
     - Run 21
   * - Overflow
     - 0
     - 0
   * - Setup WNS, slow, functional (ps)
     - -70.0
     - -32.3
   * - Hold WNS, slow / fast (ps)
     - +9.9 / -2.2
     - +11.6 / -11.4
   * - Slew misses
     - 114
     - 1 (-1.2 ps)
   * - Cells
     - 16,286
     - 16,384

Run 21's worst functional paths are the register port's address and data inputs into
``u_update_unit.address_sample`` and ``data_sample`` (-32.3 ps into ``address_sample[11]``).
Their capture registers are clocked 84 ps before the register mean that the port budgets
count from (693.2 ps against 777.3 ps), and each input carries ten hold buffers. Port skew
at global route is 85.4 ps at SS against the 47 ps that sign-off allows::

   clock clk at slow: 3510 registers, mean 724.6 ps, 686.5 to 832.8 ps, 346 port registers 686.7 to 810.0 ps (at most 85.4 ps from the mean), 9 macros 488.4 to 757.1 ps
