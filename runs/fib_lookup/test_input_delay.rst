Test input delay
================

Run 8 placed the block with the station RTL at -66.5 ps, and every failing endpoint was a
``scan_en`` or ``test_mode`` pin of ``u_dst_lo`` or ``u_src_lo``::

    test_mode (in)                                   478.5
    u_dst_lo/test_mode (trie_segment)                705.5
    library setup time                              -266.1
                                                     -58.6 slack (VIOLATED)

The flow leaves both pins free so that gated registers and shift paths are timed and
hold-repaired, and it times them at the functional clock with half the period outside. That
path has no real counterpart: ``func`` holds both pins low and ``shift`` runs at 10 ns. The
block's scan SDC now gives them 94 ps (10%) in the flow's own mode only. Sign-off's modes are
unchanged (half the period in ``func``, where the pins are held, and 5 ns in ``shift``), and
the minimum delay stays 0, so hold repair still sees them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Setup WNS, SS (ps)
     - -66.5
     - -30.1
   * - Setup TNS, SS (ps)
     - -281.2
     - -30.1
   * - Hold WNS, FF (ps)
     - +9.8
     - +9.1
   * - Cells
     - 12,593
     - 12,667
   * - SLVT cells
     - 0.8%
     - 1.0%

The one failing endpoint is now functional, from the update unit's ``read_select`` register
through the read-back AND-OR into ``reg_rdata[27]``::

    Startpoint: u_update_unit.read_select[0]$_SDFF_PP0_
    Endpoint: u_update_unit.reg_rdata[27]$_DFF_P_
                                 -30.1   slack (VIOLATED)

It lies within the placement target of -47 ps. The select of the read-back words is the next
RTL change for routing, with each station choosing its own word so that the last select picks
among a few registered words. The six block checks pass on this database. Global route was
not rerun.
