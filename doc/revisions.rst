PFX revisions
=============

PFX is delivered in two outlines with the same RTL, netlist, ports and pin order. Revision A is the full outline. Revision B gives up a strip of 7.02 um along the block's north edge, about 4% of its height, for the chip's floorplan, and keeps every west, east and south pin where revision A has it, so the chip's wiring to the block is the same for both.

What changed
------------

Revision B is an ECO on revision A's final layouts, scripted in eco/ and run by ``make`` after revision A. Nothing is synthesized again.

- Each lane loses 3.51 um (13 rows) at its pin edge. Its two SRAMs keep their south corners, the cells above them are pressed into the lower rows from their revision A places and legalized, and the pins move down with the edge in the same order. Rows, taps and the power grid are laid again, and the clock tree is kept and its nets repaired. Utilization on revision A's cells of global placement rises from 52.99% to 55.69%.
- At the top the spine moves 3.52 um south and the north row of lanes 7.02 um, the spine's cells and clock trunk with them. The west, east and south pins keep their shapes and places, and nothing is placed in the strip given up. The grid's M8 straps are laid 0.3 um lower, so that none ends within a via of a lane edge.
- The top's scan enable tree is built again, because repairs on revision A's buffered netlist had strung it out. The top's repairs take revision A's stages and hold margin of 10 ps, with hold repaired only after detailed routing. Setup has a margin of its own, derived from revision B's offsets to sign-off: 30 ps in the routed repair against revision A's 25 ps, and 20 ps ahead of routing at both (PFX design specification, Repair margins).
- The clock tree keeps revision A's leaves, so the scan chains, stitched by revision A's leaves, keep their order. Revision A's delay buffers ahead of the taps are taken out, and the taps are balanced anew on revision B's own detailed routes (PFX design specification, Clock tree).
- Every repair keeps the logic (no pin swaps, rebuilt cones or copied registers), so only sizes, buffers, thresholds and hold cells change. Sign-off's frozen check compares each level with revision A: logic and pin order at the lane, logic, pins and pin order at the top.

Figures
-------

The figures below are from the release run of release 1.3 (``make signoff`` on commit a687a9c, runs/release_1_3.rst), with the earlier score unit, read from each level's sign-off report by ``scripts/revision_table.py``. The current layouts' figures are in the README (runs/score_table.rst). Cells added, removed, resized and moved are counted against revision A's final layout of the same level. runs/release_1_3.rst also compares them with release 1.2.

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
     - 84.41%
     - 84.06%
   * - placed cells
     - 24,924
     - 25,262
     - 32,613
     - 32,538
   * - cells added, removed, resized, moved
     - n/a
     - 338, 0, 243, 12,866
     - n/a
     - 404, 479, 3,138, 31,900
   * - setup slack (SS)
     - +48.4 ps
     - +47.3 ps
     - +53.0 ps
     - +56.3 ps
   * - hold slack (worst corner)
     - +10.2 ps
     - +9.9 ps
     - +11.2 ps
     - +13.6 ps
   * - clock skew
     - 31.7 ps
     - 32.1 ps
     - 30.2 ps
     - 44.1 ps
   * - power on the workload
     - 14.42 mW
     - 14.44 mW
     - 125.46 mW
     - 125.70 mW
   * - static drop
     - 0.10%
     - 0.10%
     - 0.38%
     - 0.38%
   * - DRC markers outside stock classes
     - 0
     - 0
     - 0
     - 0

Flat timing across the hierarchy gives setup +37.5 ps and hold +10.7 ps for revision A, and setup +35.2 ps and hold +12.0 ps for revision B. All four levels are SIGNOFF PASS. Both tops' worst setup path starts at ``feat_ready`` (+53.0 ps at revision A, +56.3 ps at revision B). Revision B's clock skew is 14 ps above revision A's, from one score table tree whose root net is routed longer at revision B. The tops' DRC is clean in both revisions at the default draws.
