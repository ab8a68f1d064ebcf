Lane first layout
=================

The first pass of the lane flow ran from synthesis to GDS on the RTL of commit 1a13202 (the lane's first full version), with four threads. The outline was derived by the floorplan script from the netlist with scan flops swapped in and taps added.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells with scan flops
     - 3,269.7 um2 (4,815 flops)
   * - taps
     - 33.5 um2
   * - two SRAMs
     - 1,404.5 um2
   * - core
     - 127.008 x 69.930 um, 53.00%
   * - die
     - 128.088 x 71.010 um

The outline is wider than the first estimate of 117 x 71 um, because synthesis gives about 4,800 flops where the estimate assumed about 2,700.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - time
   * - placed
     - +52.3 ps
     - 0
     - +10.0 ps
     - 12 s
   * - clock tree
     - +31.5 ps
     - 0
     - +10.0 ps
     - 8 s
   * - global route
     - +14.9 ps
     - 0
     - +10.6 ps
     - 12 s with detailed route
   * - routed, extracted
     - +28.1 ps
     - 0
     - +10.7 ps
     - 10 s with fill, GDS and views

Utilization was 53.01% at global placement and 57.10% routed. Routing had no overflow, no router violation and no wiring fault. The routed lane held 22,883 cells (21,372 RVT, 1,511 LVT, no SLVT). The synthesized netlist was proved equal to the RTL in 8 s.

The worst placed path was the heap refill (``u_heap.next[22]`` to ``u_heap.head_first[11]``, +51 ps), and after routing the decoder's bit search (``u_decoder.base[7]`` to ``u_decoder.base[6]``, +28.1 ps).

Not checked in this pass: DRC and LVS, equivalence of the routed netlist, and revision B. The kit ships no layout for ``fakeram_256x64``, so the lane's GDS holds an empty cell for it.
