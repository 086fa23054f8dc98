Kit M4 and V4 rules on the partition stream
===========================================

The ASAP7 kit's KLayout deck has M4 and V4 rules that sign-off's DRC run on the partition does
not report. This probe ran the deck's M4 and V4 sections flat over the partition stream from the
clean build, over two streams made by the stock ORFS flow, and located every marker on the
shapes of the final database. It is a probe outside the flow and outside sign-off. No wrapper of
it is kept in the repository, and nothing in the flow or sign-off changed.

What was run
------------

The probe takes the ``###   M4`` and ``###   V4`` sections and the ``m4``, ``v4`` and ``m5``
inputs out of the deck's rule text, writes them into a flat deck and runs ``klayout -b`` on it.
It was run from a copy with two fixes. The copy reads rule names from the report's category list
and not from every item (the unfixed copy stopped with "report has 41609 rule categories"), and it
passes absolute paths, because klayout places a relative report path beside the stream. The
stock streams were built with the ORFS Makefile and ``WORK_HOME`` in the scratch folder, and
nothing was written under ``/opt/orfs``. Every command ran in
``/var/cache/camphorwood/m4probe`` at 4 threads or fewer::

   cp /var/cache/camphorwood/clean/build/flow/trie_segment/final.gds \
      /var/cache/camphorwood/clean/build/flow/trie_segment/final.odb .
   taskset -c 0-3 python3 probe.py final.gds run_partition

   # stock gcd, 2 minutes
   (cd orfs && make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=/opt/orfs/flow/designs/asap7/gcd/config.mk \
      WORK_HOME=/var/cache/camphorwood/m4probe/orfs NUM_CORES=4 OPENROAD_EXE=/usr/local/bin/openroad \
      YOSYS_EXE=/usr/local/bin/yosys KLAYOUT_CMD=/usr/local/bin/klayout OPENSTA_EXE=/usr/local/bin/sta)
   taskset -c 0-3 python3 probe.py orfs/results/asap7/gcd/base/6_final.gds run_gcd

   # stock flow on the partition RTL, 18 minutes from floorplan to stream
   (cd stock_trie && make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/config.mk WORK_HOME=$PWD \
      NUM_CORES=4 OPENROAD_EXE=/usr/local/bin/openroad YOSYS_EXE=/usr/local/bin/yosys \
      KLAYOUT_CMD=/usr/local/bin/klayout)
   taskset -c 0-3 python3 probe.py stock_trie/results/asap7/trie_segment_stock/base/6_final.gds run_stock_trie

   # marker locations against the database (same steps for each stream)
   taskset -c 0-3 openroad -python -exit odb_shapes.py final.odb odb_shapes.tsv
   taskset -c 0-3 openroad -no_splash -threads 4 -exit write_def.tcl
   python3 def_patches.py partition_from_odb.def > def_patches.tsv
   cat odb_shapes.tsv def_patches.tsv > shapes_all.tsv
   python3 locate.py run_partition/kit_m4_v4.lyrdb shapes_all.tsv

``odb_shapes.py`` lists the M4, V4 and M5 shapes of the supply grid (straps and via cuts with
their via definition), the router's wires and vias, and the memories' M4 pins. The router's patch
rectangles come from a DEF written out of the same database, because the wire path iterator does
not return them. ``locate.py`` matches every marker to the shapes it lies on.

The asap7 designs in the ORFS installation are gcd alone, so aes and ibex could not be built. The
second stock stream is the stock flow run on the partition's own RTL with the platform's power
grid script, router settings and stream-out, on the partition's die and with its memory columns::

   export DESIGN_NAME = trie_segment
   export SYNTH_HDL_FRONTEND = slang
   export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
   export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
   export GDS_ALLOW_EMPTY = fakeram.*
   export DIE_AREA = 0 0 168.048 83.16
   export CORE_AREA = 1.08 1.08 166.968 82.08
   export PLACE_DENSITY = 0.60
   export MACRO_PLACE_HALO = 1 1
   export MACRO_PLACEMENT_TCL = .../place_macros.tcl
   export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 200}
   export SKIP_LAST_GASP = 1
   export SKIP_INCREMENTAL_REPAIR = 1
   export SKIP_CTS_REPAIR_TIMING = 1

Its constraints are a 1200 ps clock with 100 ps of input and output delay, and it has no scan.
The macro placer found no tiling for the nine memories (``MPL-0003``), so ``place_macros.tcl``
puts them in the partition's columns and orientations. Along the north edge, as in the
partition, the clock tree's detailed placement failed (``DPL-0036`` on ``clkbuf_leaf_0_clk``
and two more), so the memories sit along the south edge at y = 1.08 um. The route ended with 0
violations.

Counts
------

The three deck modes agree on the partition. Flat and tiled (1000 um tiles, 4 threads) give the
counts below. Deep mode gives the same M4 counts and 65 V4.M5.AUX.2 markers, because it reports
each via cell once and not once per placement. Every other rule of the two sections is 0 on all
three streams. The ``V4.AUX.1`` category shows up as ``V4.AUX.1V4.AUX.1 : ...``, because the
deck leaves out the comma between its two strings.

.. list-table:: Markers, and per 1000 um2 of die
   :header-rows: 1

   * - Rule
     - Partition (clean build)
     - Stock flow, partition RTL
     - Stock gcd
   * - Die (um2)
     - 13,975
     - 13,975
     - 73.5
   * - Cells (no taps, fill)
     - 10,751
     - 5,274
     - 376
   * - M4.S.3
     - 8 (0.57)
     - 1 (0.07)
     - 0
   * - M4.S.4
     - 2 (0.14)
     - 1 (0.07)
     - 0
   * - M4.S.5
     - 394 (28.2)
     - 258 (18.5)
     - 0
   * - V4.M5.AUX.2
     - 41,190 (2,947)
     - 14,986 (1,072)
     - 112 (1,524)

The probe's earlier figures (12, 6, 322 and 41,190) are those of run 10's layout (M4 via pads at
the result memory, section Fix). The M4 counts do not repeat on the clean build's stream, and the
V4 count does. Run 12 rebuilt the partition on the rebudget, which is most likely why the
router's wiring differs while the grid, and so its V4 cuts, stays the same. Run 10's stream was
not available to check this.

What the rules require
----------------------

M4 runs horizontally on a 48 nm pitch, and M5 runs vertically.

* M4.S.3 and M4.S.4 require the line ends of two M4 wires on adjacent tracks to be at least
  40 nm apart along the track. The deck first grows every M4 shape by 48 nm up and down so
  that adjacent tracks merge. S.3 then checks ends of separate merged groups, and S.4 checks
  ends inside one group (a notch).
* M4.S.5 requires two M4 shapes less than 25 nm apart on adjacent tracks to run side by side
  for at least 44 nm. A shorter overlap of their long edges is flagged.
* V4.M5.AUX.2 requires every V4 cut to be exactly as wide as the M5 that covers it, measured
  across the M5. The cut's east and west edges must lie on the M5 edges.

None of these rules is in the tech LEF that the router works from. For M4, the
LEF has width, spacing, end-of-line, corner and keep-out rules but no parallel run minimum and no
tip-to-tip rule across tracks. For V4, the LEF lists bar cut classes 24 nm wide and as long as the
wide metal widths (0.12 to 0.408 um), which is the shape this rule asks for on a strap. The grid
generator does not use them.

Where the markers lie
---------------------

V4.M5.AUX.2 flags every V4 cut of the supply grid and no V4 cut of the router, in all three
streams. The router's ``VIA45`` has an M5 pad exactly as wide as its 24 nm cut and sits on a
24 nm wire. The grid's cuts are 24 nm squares in rows across straps 120 nm (stock) or 312 nm
(partition) wide.

.. list-table:: V4 cuts by via definition
   :header-rows: 1

   * - Via definition
     - Partition cuts
     - Flagged
     - Stock flow cuts
     - Flagged
   * - ``VIA45_1_5_58_58`` (grid, 312 nm strap)
     - 40,620
     - 40,620
     -
     -
   * - ``VIA45_1_3_58_58`` (grid)
     - 405
     - 405
     -
     -
   * - ``VIA45_1_2_58_58`` (grid)
     - 110
     - 110
     - 14,986
     - 14,986
   * - ``VIA45`` placed by the grid
     - 55
     - 55
     -
     -
   * - ``VIA45`` placed by the router
     - 3,274
     - 0
     - 3,093
     - 0

In the partition, 20,674 flagged cuts lie in the standard-cell area, 14,501 over the memories
(their M4 supply pins to the M5 straps), 3,344 in the channels between memories and 2,671 within
2 um of the partition edge. Examples of flagged cuts, given by their lower-left corners in um,
are the following:

* (166.128, 41.568), a ``VIA45_1_5_58_58`` on VSS at the east edge
* (55.373, 41.568), a ``VIA45_1_3_58_58`` in a channel
* (147.285, 80.052), a ``VIA45_1_2_58_58`` over ``u_result.u_memory.u_macro``

The M4.S.5 markers all lie on router shapes of signal nets. None lies on the supply grid or on
cell-internal M4, and the cells have no M4. Of the 394 marker edges, 282 are 1 nm overlaps.
Most of these are between a router patch and the M4 pad of a ``VIA34`` or ``VIA45`` on the next
track (149 of the 282 edges lie on patches, 133 on via pads).
One example is the ``VIA34`` pad at x 92.941 to 92.981 um on y 59.52 um, against a patch on the
next track up that ends at x 92.942 um. The other 112 are overlaps of 3 to 43 nm between via
pads and wire ends, for example (91.765, 53.544) to (91.793, 53.544). By region, 298 lie in the
standard-cell area, most of them in the band at y 25 to 40 um just below the memories, 66 in the
channels and 30 at the partition edge. The stock flow's stream shows the same mixture (184 of its
258 are 1 nm overlaps of a patch and a via pad), clustered in the band at y 45 to 55 um just
above its memories.

The M4.S.3 and M4.S.4 markers sit at five places, all at the west end of a grid
``VIA34_1_6_58_52`` pad. That is the M4 pad of the M2 to M5 stack under a 312 nm strap, on the
rail line and off the M4 track grid. At three of them the facing shape was found, a router
``VIA34`` pad or patch that ends 13 to 29 nm short of the grid pad, 42 nm above or below it.
At the other two the facing shape was not identified. The places are (92.022, 41.856), (92.022, 59.136),
(92.022, 65.616) and (128.55, 71.538), in the channels between memories, and (109.614, 32.658)
below them. The markers at (92.022, 59.136) and (109.614, 32.658) are also the two M4.S.4
markers. The stock flow's one M4.S.3 and one M4.S.4 marker lie on the west end of an off-track
grid ``VIA45_1_2_58_58`` pad of its M2 to M5 stack, in the standard-cell area at
(44.72, 50.496).

Conclusion
----------

These markers are of a kind that stock ASAP7 flow output also carries. They come from the
kit's deck against the platform's grid vias and the router, and not from this design. Every V4
cut that the grid generator places on a strap wider than 24 nm breaks V4.M5.AUX.2, and so does
each of stock gcd's 112 grid cuts. M4.S.5 comes from the router, which does not know the rule.
Its rate per router M4 via is 27.3 per 1000 on the partition and 25.6 per 1000 on the stock
flow's stream, which is nearly the same. M4.S.3 and M4.S.4 are rare in both streams and lie on
off-track grid pads.

The project flow does raise one count without changing the kind. ``flow/trie_segment/pdn.tcl``
widens the core M5 straps to 0.312 um (``add_pdn_stripe -grid core -layer M5 -width 0.312``, the
stock script has 0.12), so the grid's V4 vias are five-cut ``VIA45_1_5_58_58`` in place of
two-cut ``VIA45_1_2_58_58``. That gives 41,190 V4.M5.AUX.2 markers against 14,986 on the same die.
The partition's five M4.S.3 places are on the pads of that wider stack (``VIA34_1_6_58_52``).
With five places against one, the counts are too small to tell whether the wider pad adds any.

What was not checked
--------------------

* Whether these rules bind in the real process, or whether sign-off's deck leaves them out on
  purpose. Why sign-off's DRC does not report them was not examined.
* Run 10's stream, to confirm the reason why the earlier M4 counts differ.
* A stock asap7 design other than gcd, because the installation has none. Stock gcd uses M4 so
  little (298 router M4 vias, 14 patches) that its zero M4 markers say nothing. At the
  partition's rate it would have about 8.
* The stock flow stream differs from the partition in its constraints, its lack of scan, its
  cell count and its memory row (south edge, not north). It was not signed off.
* Grid V4 arrays made of bar cuts, or a grid built on 24 nm straps, were not tried.
