Spine congestion
================

The spine between the partition rows is 10.8 um high and carries the hops from the hi to
the lo segments and the wiring to all four port edges. The first placement met timing at
the slow corner (+2.1 ps), but global routing overflowed and its parasitics turned the
worst slack to -2.7 ns::

    M6              ...            10 /  0 / 408
    Total           ...            15 /  5 / 594
    route: slow setup WNS -2693.4 ps, fast hold WNS 7.1 ps

The placer had filled the spine with the update unit's read-back logic, which is pulled
there by the partitions' ``upd_rdata`` pins. One of the failing nets joined two cells in
the spine 129 um apart, and its route guides summed to about 900 um of detours around full
gcells. The long buses then crossed the cut between the hi and lo columns inside the
spine, instead of running along the band as planned.

A soft placement blockage now covers the spine. It keeps global placement out while repair
buffers and legalization may still use it. Both runs below used the planning abstract and
pins spread over the whole west edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Spine open
     - Soft blockage
   * - Placed setup WNS, slow (ps)
     - +2.1
     - -119.0
   * - Placed setup TNS, slow (ps)
     - 0
     - -2,996
   * - Global route overflow
     - 594
     - 0
   * - Setup WNS at global route (ps)
     - -2,693
     - -243
   * - Nets across the spine cut (M2, M4, M6)
     - 174, 169, 98
     - 139, 124, 68
   * - Nets across the band cut (M2, M4, M6)
     - 20, 21, 7
     - 232, 68, 13

The placed slack fell because the register read-back path now runs from the band to the
register port pins, which then lay beside the destination row. That was cured by moving
the pins (see the record Block placement on the partition abstract).

Track budget
------------

``route_global.tcl`` counts the nets whose route guides cross a vertical cut midway between
the hi and lo columns, within the spine and within the band, and compares them with the
horizontal tracks there. A quarter of each layer's tracks is held back, as the router's
layer adjustment does. The figures below are from the run on the partition abstract with
the partition obstructions in place, before any repair at global route.

.. list-table::
   :header-rows: 1

   * - Cut
     - Layer
     - Tracks
     - Usable
     - Nets
   * - Spine
     - M2
     - 279
     - 209
     - 133
   * - Spine
     - M4
     - 225
     - 168
     - 125
   * - Spine
     - M6
     - 169
     - 126
     - 64
   * - Band
     - M2
     - 1,182
     - 886
     - 144
   * - Band
     - M4
     - 950
     - 712
     - 97
   * - Band
     - M6
     - 713
     - 534
     - 13

The spine uses 322 of its 503 usable horizontal tracks (64%). The band, whose tracks the
plan reserves for the long buses, uses 254 of 2,132.
