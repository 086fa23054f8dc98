Station fences
==============

At global route on the station RTL (run 8), the write bus and key nets crossed the partitions
in every direction and overflowed M6 1,305 times. The placer puts the stations wherever their fan-in
pulls them. In the run 9 placement ``u_hi_station`` sat in the pin column, while most cells of
``u_lo_station`` and ``u_read_station`` were spread from x = 155 um to x = 401 um. Because a partition can be crossed
only on M7, every such net had to detour.

Fix
---

For this run, ``place.tcl`` gave each station a fence in the band, derived from the partitions
and memories in the database. The station cells were found by instance-name pattern.

.. list-table::
   :header-rows: 1

   * - Fence
     - Cells
     - Box (um)
     - Basis
   * - ``hi_station``
     - ``u_hi_station.*`` (80)
     - (56.21, 34.71) to (108.79, 44.55)
     - Under the update pins of ``u_src_hi``
   * - ``lo_station``
     - ``u_lo_station.*`` (80)
     - (226.42, 34.71) to (279.00, 44.55)
     - Under the update pins of ``u_src_lo``
   * - ``lo_keys``
     - ``lo_keys*``, ``u_key_ring.*`` (1,239)
     - (182.11, 22.71) to (225.42, 44.55)
     - Under the key pins of ``u_src_lo``
   * - ``read_station``
     - ``u_read_station.*`` (393)
     - (22.97, 22.71) to (55.21, 44.55)
     - East of the next-hop map, beside the update unit
   * - ``table_station``
     - ``u_table_station.*`` (82)
     - (352.30, 40.84) to (402.30, 52.68)
     - Below the lower block pointer memory

The placer's own regions could not be used. With a region defined, global placement counted
every fixed cell of the core against it (3,653 um\ :sup:`2` against a 517 um\ :sup:`2` box) and
diverged (GPL-0304). A second global placement with the moved stations held fixed also diverged
(GPL-0305), and legalization with region groups crashed in its padding check. The stations are
therefore moved after global placement. Each group was scaled from its placed extent into its
box, which keeps the cells in their order, and legalization placed them from there. The stage
stopped if any station cell ended more than 5 um outside its box after timing repair. No cell
did, and the same check failed as intended on the unplaced floorplan database (1,874 cells
outside).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With fences (run 10)
   * - Placed setup WNS, slow (ps)
     - -30.1 (run 9)
     - -72.6
   * - Placed setup TNS, slow (ps)
     - -30.1 (run 9)
     - -240.4
   * - Placed hold WNS, fast (ps)
     - +9.1 (run 9)
     - +9.1
   * - Cells
     - 12,667 (run 9)
     - 15,202
   * - SLVT cells
     - 1.0% (run 9)
     - 2.7%
   * - Global route overflow
     - 1,305 (run 8)
     - Not finished
   * - Setup WNS at global route, before repair (ps)
     - -778.2 (run 8)
     - Not finished

Run 8 is the last global route and used the same RTL with half the period as the test input
delay. Run 9 is the placement with 10% of the period.

The rest of the logic is not placed again around the moved stations, so the read-back
multiplexer stayed where the first placement had put it. Design repair then inserted 3,501
buffers in 1,150 nets, and the worst placed paths now run from the read station to
``reg_rdata`` with a 370 ps wire::

    u_read_station.g_segment[1].stored[33]$_DFF_P_/QN (DFFHQNx3_ASAP7_75t_SL)   68.1
    wire7538/Y (BUFx12f_ASAP7_75t_SL)                                          476.8
    _13103_/Y (OA222x2_ASAP7_75t_SL)                                           666.1
    u_update_unit.reg_rdata[33]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)               928.0
                                                                               -72.6 slack (VIOLATED)

Global route on this placement did not finish. Its congestion iterations were still running
after 29 minutes, against 10.7 minutes for run 8, and the run was stopped at the 15th of
30 extra iterations. The router entered those iterations, so the first pass left overflow. No overflow figure,
routed slack or failing path at global route exists for the fences yet, so it is not known
whether they cure the overflow.

Open points
-----------

The fences made placement worse and gave no global route result, so they were taken out of
the flow again. ``place.tcl`` is back at the script of run 9.

The read-back multiplexer and the update unit need to be placed with the stations, either by a
second global placement that converges or by fences of their own. The partition views were
rewritten during this run. Placement on the new views, with the same fences, gave -143.6 ps
(TNS -202.9 ps), +9.6 ps hold and 15,184 cells. The script of run 9 gave -14.1 ps, +9.6 ps
hold and 12,674 cells on the same views, and the six block checks pass on that database. Global
route was not run on those views.
