PFX revisions
=============

PFX is delivered in two outlines with the same RTL, netlist, ports and pin order. Revision A is the full outline. Revision B gives up a strip of 7.02 um along the block's north edge, about 4% of its height, for the chip's floorplan, and keeps every west, east and south pin where revision A has it, so the chip's wiring to the block is the same for both.

What changed
------------

Revision B is an ECO on revision A's final layouts, scripted in eco/ and run by ``make`` after revision A. Nothing is synthesized again.

- Each lane loses 3.51 um (13 rows) at its pin edge. Its two SRAMs keep their south corners, the cells above them are pressed into the lower rows from their revision A places and legalized, and the pins move down with the edge in the same order. Rows, taps and the power grid are laid again, and the clock tree is kept and its nets repaired. Utilization on revision A's cells of global placement rises from 52.99% to 55.69%.
- At the top the spine moves 3.52 um south and the north row of lanes 7.02 um, the spine's cells and clock trunk with them. The west, east and south pins keep their shapes and places, and nothing is placed in the strip given up. The grid's M8 straps are laid 0.3 um lower, so that none ends within a via of a lane edge.
- The top's scan enable tree is built again, because repairs on revision A's buffered netlist had strung it out, and the top's repairs aim at 15 ps of setup and 20 ps of hold slack; revision A's top aims at 0 and 20 ps. Both margins answer misses of the project's flat timing check: revision B's on its first layouts (runs/revb_eco.rst), revision A's hold margin, raised from 12 to 20 ps after release 1.1, on the feat_ready port (runs/flat_hold_fix.rst).
- Every repair keeps the logic (no pin swaps, rebuilt cones or copied registers), so only sizes, buffers, thresholds and hold cells change. Sign-off's frozen check compares each level with revision A: logic and pin order at the lane, logic, pins and pin order at the top.

Figures
-------

All figures are from the release run of release 1.1 (``make signoff`` on commit 8832462, runs/release_1_1.rst), read from each level's sign-off report by ``scripts/revision_table.py``. Cells added, removed, resized and moved are counted against revision A's final layout of the same level. runs/release_1_1.rst also compares them with release 1.0.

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
     - PASS
     - PASS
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
     - 57.24%
     - 60.52%
     - 84.88%
     - 84.51%
   * - placed cells
     - 24,924
     - 25,262
     - 38,113
     - 38,089
   * - cells added, removed, resized, moved
     - n/a
     - 338, 0, 243, 12,866
     - n/a
     - 1,547, 1,571, 7,155, 36,257
   * - setup slack (SS)
     - +48.4 ps
     - +47.3 ps
     - +15.3 ps
     - +5.7 ps
   * - hold slack (worst corner)
     - +10.2 ps
     - +9.9 ps
     - +14.5 ps
     - +9.8 ps
   * - clock skew
     - 31.7 ps
     - 32.1 ps
     - 44.5 ps
     - 50.8 ps
   * - power on the workload
     - 14.42 mW
     - 14.44 mW
     - 126.09 mW
     - 126.29 mW
   * - static drop
     - 0.10%
     - 0.10%
     - 0.39%
     - 0.41%
   * - DRC markers outside stock classes
     - 0
     - 0
     - 0
     - 0

Flat timing across the hierarchy gives setup +30.6 ps and hold +10.7 ps for revision A, and setup +12.3 ps and hold +10.1 ps for revision B. Revision B's tighter setup at the top and in flat timing is on the ``feat_ready`` port paths, which carry hold buffers. The tops' DRC is clean in both revisions at the default draws and at the further draws of runs/release_1_1.rst.
