PFX revisions
=============

PFX is delivered in two outlines with the same RTL, netlist, ports and pin order. Revision A is the full outline. Revision B gives up a strip of 7.02 um along the block's north edge, about 4% of its height, for the chip's floorplan, and keeps every west, east and south pin where revision A has it, so the chip's wiring to the block is the same for both.

What changed
------------

Revision B is an ECO on revision A's final layouts, scripted in eco/ and run by ``make`` after revision A. Nothing is synthesized again.

- Each lane loses 3.51 um (13 rows) at its pin edge. Its two SRAMs keep their south corners, the cells above them are pressed into the lower rows from their revision A places and legalized, and the pins move down with the edge in the same order. Rows, taps and the power grid are laid again, and the clock tree is kept and its nets repaired. Utilization on revision A's cells of global placement rises from 52.99% to 55.69%.
- At the top the spine moves 3.52 um south and the north row of lanes 7.02 um, the spine's cells and clock trunk with them. The west, east and south pins keep their shapes and places, and nothing is placed in the strip given up. The grid's M8 straps are laid 0.3 um lower, so that none ends within a via of a lane edge.
- The top's scan enable tree is built again, because repairs on revision A's buffered netlist had strung it out, and the top's repairs aim at 15 ps of setup and 20 ps of hold slack, 15 and 8 ps more than in revision A. Both margins answer misses of the project's flat timing check on the first layouts (runs/revb_eco.rst).
- Every repair keeps the logic (no pin swaps, rebuilt cones or copied registers), so only sizes, buffers, thresholds and hold cells change. Sign-off's frozen check compares each level with revision A: logic and pin order at the lane, logic, pins and pin order at the top.

Figures
-------

All figures are from the release run of release 1.0 (runs/release_1_0.rst) (``make signoff`` on commit 9331ca2), read from each level's sign-off report. Cells added, removed, resized and moved are counted against revision A's final layout of the same level.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, revision A
     - lane, revision B
     - top, revision A
     - top, revision B
   * - verdict
     - PASS
     - PASS
     - OPEN
     - OPEN
   * - die
     - 131.166 x 72.900 um
     - 131.166 x 69.390 um
     - 559.764 x 175.500 um
     - 559.764 x 168.480 um
   * - die area
     - 9,562 um2
     - 9,102 um2
     - 98,239 um2
     - 94,309 um2
   * - utilization, routed
     - 57.31%
     - 60.57%
     - 84.82%
     - 84.93%
   * - placed cells
     - 25,270
     - 25,543
     - 37,297
     - 42,380
   * - cells added, removed, resized, moved
     - n/a
     - 359, 86, 2,323, 13,482
     - n/a
     - 6,615, 1,532, 8,133, 35,389
   * - setup slack (SS)
     - +41.5 ps
     - +47.8 ps
     - +48.4 ps
     - +27.6 ps
   * - hold slack (worst corner)
     - +10.0 ps
     - +10.4 ps
     - +9.4 ps
     - +18.0 ps
   * - clock skew
     - 27.1 ps
     - 26.6 ps
     - 81.3 ps
     - 73.6 ps
   * - power on the workload
     - 14.49 mW
     - 14.50 mW
     - 126.51 mW
     - 126.93 mW
   * - static drop
     - 0.08%
     - 0.08%
     - 0.40%
     - 0.41%
   * - DRC markers outside stock classes
     - 0
     - 0
     - 8
     - 8

Flat timing across the hierarchy gives setup +34.0 ps and hold +9.7 ps for revision A, and setup +16.9 ps and hold +10.1 ps for revision B. The top's DRC is open in both revisions on the same tool row, M4 spacing markers inside the SRAM abstract's own gaps (README, Status).
