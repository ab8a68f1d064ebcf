Top with the real lane views, to GDS
====================================

The top was taken from placement to GDS on the lane views of commit 2722af2 (lane die 131.166 x 72.900 um). Each step below was decided from the paths, the congestion and the layout picture of the run before it.

Placement regions
-----------------

The first placement with the real views read -342.6 ps (TNS -24,501 ps). About 6,700 repair buffers sat in the channels and at the die's west edge, and ``u_collect_column1.grant`` to ``fifo.stored`` ran through buffers near x = 2 um and back in 24 fF hops of about 85 ps each. The placer keeps cells that belong to no region out of every region, and the regions cover the whole spine, so repair buffers had nowhere else to go. The regions now steer global placement only and are released before repair, which gave +86.4 ps with no failing endpoint.

Clock tree
----------

A buffer at the ``clk`` pin drives a trunk along the middle of the spine: a root at the die's centre, a branch buffer between each pair of columns and one tap in the middle of each column. The trunk cells are placed by script and fixed, and their nets get double width and spacing. Each tap feeds its column's two lane clock pins and the nearby top registers and clock gates. The trees below the taps allow for the clock latency in the lane views. ``reg_clk`` (81 sinks) has its own tree.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - build the gated trees first, then the taps' trees
     - gated registers 230 ps late, hold -118 ps, 5,949 hold buffers
     - skew 30 ps, hold -64 ps, 1,794 hold buffers
   * - pin buffer, BUFx24 root, BUFx16f elsewhere, in place of BUFx12
     - insertion 620 ps at SS
     - 567 ps

Global route
------------

The first global route read -53.9 ps (``access_address`` to ``read_data``): the east branch drove 44 fF against 23 fF on the west, and congestion sat in the score region at 75% fill. The router also left 67 M8 supply spacing violations (0.9 um gaps where 1.6 um straps need 1.0 um). We widened the score region to 60% fill and moved the M8 pitch from 5.0 to 5.4 um, which gave +31.7 ps at global route, +41.2 ps routed and no violation.

When the lane was rebuilt at its final size, detailed routing stopped with DRT-0073 on all 1,728 pins of the four south lanes: the south pin edge fell exactly on an M6 track, so no via fitted inside a pin. Each lane row now sits less than one M6 pitch higher (south +0.036 um, north +0.048 um), and the top routes clean.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
   * - placed
     - +80.5 ps
     -
   * - clock tree
     - +55.6 ps
     -
   * - global route
     - +37.9 ps
     - +5.9 ps
   * - routed and extracted, SS
     - +47.5 ps
     - +17.4 ps
   * - routed and extracted, FF
     - +251.5 ps
     - +5.6 ps

Figures are from the flow's own timing of commit 507e202 (``make DESIGN=pfx_top top-timing``). The routed top holds 36,441 cells of its own (7,300 flops, about 4,500 hold buffers) in a die of 559.764 x 175.500 um, 84.75% of the core with the lanes counted as macros, with no router violation.

Open after this run: global routing leaves 2,790 gcell edges above the 25% reserve in the east half of the spine (all with free tracks), the east taps arrive about 32 ps after the west ones, and about 580 hold misses on the ``hit_*`` inputs come from the 5% derate on about 560 ps of insertion against the mean-arrival reference.
