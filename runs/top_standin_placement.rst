Top placement on stand-in lanes
===============================

Before the lane was hardened, we placed the top on stand-in lane views of the planned size (117.018 x 71.010 um, pins on the north edge) to settle the outline, the pins, the spine and the grid.

The derived outline was 503.172 x 171.720 um (2.93 to 1), with 8.1 um channels, a 24.3 um spine and edge margins of 5.4 um (x) and 2.7 um (y). West and east pins lie between y = 73.71 um and 94.50 um, a band of 20.79 um that the spine covers in both revisions.

Synthesis gave 22,750 cells and placement 28,528 cells without taps (7,300 flops), against the estimate of 16,000 for the top's own logic. Most of the difference is the 2,144-flop score table and the skid and FIFO registers.

Score table placement
---------------------

With the coefficient table placed in the middle beside the configuration, the segment search crossed the spine and the top missed by up to 60 ps. The table is written through the configuration but read only by the score unit, so we moved it into the east region with the score unit. The east region is then 81% full.

.. list-table::
   :header-rows: 1

   * - table region
     - setup WNS at SS
     - hold WNS
   * - middle, with the configuration
     - -60 ps
     - 
   * - east, with the score unit
     - +56.5 ps
     - +10.3 ps

Clocks were ideal at this stage.

Power grid
----------

With 25 mW taken for each lane and the tool's default activity for the top's cells, the first grid (M5 straps every 5.4 um, M8 every 8 um) dropped 2.1% on VDD and 2.7% on VSS from 16 um bumps on a 30 um array. Straps of M5 every 2.16 um and M8 every 5.0 um, both 1.6 um wide, brought this to 1.58% and 1.28%. These figures rest on a guessed lane power and are estimates.
