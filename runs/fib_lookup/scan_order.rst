Block chain order and hold repair (run 18)
==========================================

Run 15 reached the hold repair's buffer cap (7,168 buffers, RSZ-0060) and left -79.5 ps at
FF. This record finds where those buffers went and what changed in run 18. Run 18 is
``make -C flow fib_lookup-route-global`` at commit fdb734d, on the global placement of
run 11 (unchanged), four threads.

Diagnosis
---------

A probe stopped the clock tree stage of run 15 before hold repair and sorted every endpoint
within the 20 ps margin by its pin and its start (``find_timing_paths -path_delay min``,
one path per endpoint)::

   HOLD slow 2175 endpoints within 20 ps
   HOLD slow reg:SI <- reg                                        1720 worst -155.1
   HOLD fast 3847 endpoints within 20 ps
   HOLD fast reg:SI <- reg                                        3025 worst -114.0
   HOLD fast reg:D <- port:req_src                                  64 worst -91.1

Four fifths of them were shift links: a flop's ``SI`` fed by its neighbour's ``QN``. The
chains ran in a serpentine by location, so neighbours sat behind different clock gates,
and the tree's skew between gated branches (arrivals 666 to 824 ps at SS) became a hold
miss on nearly every link.

Fixes
-----

* ``scan_stitch.py --order clock-groups``: the flops behind each clock gate (or other cell
  driving their clock pins, through buffers) stay together. The 77 groups follow the
  serpentine by their mean rank, and each group is walked nearest-first from where the
  previous one ended.
* ``scan_stitch.py --partition-position nearest``: each partition's chain sits between two
  of the block's flops, where it adds the least wire, instead of straight after the chain
  input. No chain port then meets a partition pin; in run 15 the inputs into the lo
  partitions ran 330 um from the west edge and missed setup by 53 ps in the func mode.
* Hold repair margin 10 ps instead of 20 ps. With the new order, 2,681 of the 2,846 shift
  links still within 20 ps at FF lay between 10 and 20 ps, each worth a buffer.

The partition's own chains use the defaults, which give the same database byte for byte
(checked by hash against its stitched database).

Figures
-------

The chain wire grew from 14,968 um to 20,160 um (longest link 412 um, chain 7). Shift check
(``tests/scan/run.sh``, chains stitched afresh with the flow's options): every chain of both
levels shifts as ordered, and a cut chain is caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 18
   * - Setup WNS after placement, flow mode (ps)
     - -5.3
     - +3.0
   * - Shift links within 20 ps of hold at FF, before repair
     - 3,025
     - 2,846 (39 below 0)
   * - Shift links within 20 ps of hold at SS, before repair
     - 1,720
     - 55
   * - Hold buffers after the tree
     - 7,168 (cap reached)
     - 2,824
   * - Hold WNS after the tree, SS / FF (ps)
     - -82.8 / -79.5
     - +11.2 / +7.2
   * - Setup WNS after the tree, func mode (ps)
     - -53.4
     - -33.2
   * - Cells after the tree
     - 20,153
     - 15,756

Clock figures of run 18 (``reports/cts/clock.txt``)::

   slow: registers mean 710.3 ps, partition pins 496.8 496.9 496.7 496.8 ps, gap -1.6 ps with 211.9 ps inside
   fast: registers mean 430.5 ps, partition pins 296.3 296.3 296.2 296.2 ps, gap -6.5 ps with 127.7 ps inside
   clock clk at slow: 3510 registers, mean 710.3 ps, 689.8 to 863.8 ps, 346 port registers 700.4 to 826.7 ps
   clock clk at fast: 3510 registers, mean 430.5 ps, 412.9 to 525.9 ps, 346 port registers 427.1 to 502.5 ps

The worst functional path after the tree is the register address input into
``u_update_unit.address_sample`` (-33.2 ps at SS). It carries ten hold buffers, because its
register is clocked late at FF against the port budget, and the same register is early at
SS: the register tree is balanced at SS only.

Left open
---------

* The register tree still spreads its arrivals over 174 ps at SS (689.8 to 863.8 ps).
* The remaining hold buffers serve mostly the port inputs (about 300 endpoints, up to
  -92 ps at FF) and the write data into the 256x256 memories (275 endpoints at FF within
  the margin).
