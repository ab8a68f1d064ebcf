Top clock and repair trials of release 1.3
==========================================

The trials below followed the causes in runs/clock_trace.rst. Each one is a layout of revision A from RTL to GDS in the working build (``make DESIGN=pfx_top final THREADS=8``, about 4 minutes; 8 to 10 minutes with the tap balance's sizing), and revision B where named (``make revb``). Tap means and skew come from the project's clock report on the routed top (``make DESIGN=pfx_top top-clock-report CLOCK_STAGE=6_final``), as late arrivals over the top's own registers at SS. Cells are the top's own cells without taps and fill, as sign-off counts them, read from 6_final.def. Release 1.2 had 33,131 cells, a tap spread of 49 ps and a skew of 58.7 ps by the same report.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - taps at the balance (ps)
     - routed taps and skew (report)
     - own cells
   * - 1
     - trunk rule with twice the spacing only, no tap delays at the tree, taps balanced on the first global routes, design repair on M6 and M7 values
     - 582, 594, 661, 662 before, 645 to 662 after
     - about 608, 613, 560, 562; skew 74.1
     - not counted
   * - 2
     - trunk nets kept to M6 and M7
     - 567, 577, 621, 617 before, 18.0 apart after
     - about 605, 582, 562, 560; skew not read
     - not counted
   * - 3
     - taps balanced on the detailed routes, timed on extracted wires
     - 546, 551, 572, 570 before, 10.1 apart after
     - 577, 580, 570, 570; skew 54.0 (tap 3's gated registers 550 to 604)
     - 33,439
   * - 4
     - the trees' nets kept to the clock layers M4 to M7
     - 18.6 apart after
     - skew 59.4; leaf nets now 85% on M4 and M5
     - 33,275
   * - 5
     - clock gates moved to the middle of their registers before the trees
     - 12.2 apart after
     - spread 12.1; skew 35.4
     - 32,988
   * - 5a
     - as 5 without the design repair's wire model
     - 19.3 apart, no buffer
     - not read
     - 32,734
   * - 6
     - as 5, with the taps' own buffers sized as well
     - 5.0 apart after
     - not read
     - 32,990
   * - 6a
     - as 5a, the hit inputs' registers clocked one tree level early
     - 9.3 apart after
     - skew 62.1 (hit registers 36 ps early)
     - 32,619
   * - 6b
     - as 5a, the port budgets' reference picked again on the routed wires before the routed repair
     - 14.0 apart after
     - not read
     - 32,668 (55 more hold cells)
   * - 7
     - 5a with tap sizing, revision B too
     - A 13.4, B 17.1 apart after
     - not read
     - 32,751 / 32,679
   * - 8
     - as 7, one delay buffer counted per 30 ps (was 35)
     - A 14.0, B 18.1 apart after
     - not read
     - 32,613 / 32,536
   * - 9
     - as 8 with setup repaired to 25 ps at every stage and the reference picked again before the routed repair
     - A 12.1 apart after
     - not read
     - 33,185 (A)
   * - 10
     - as 8, the routed repair to 25 ps at A and 30 ps at B, 20 ps ahead of routing (commit e015cea)
     - A 14.0, B 18.1 apart after
     - A skew 34.9, B 49.9 (report); sign-off skew 30.2 and 44.1 ps
     - 32,613 / 32,538

What each trial showed:

- Trial 1. The global routes put the east taps 80 ps after the west ones, where the tree stage had them within 15 ps. Balanced on those routes, the west taps came out 45 ps late once detailed routing had laid the trunk on M6.
- Trial 2. With the trunk kept to M6 and M7, global and detailed routing agreed on the trunk within 5 ps. The global routes still read the east taps' pin access and their subtrees 20 to 40 ps late, so the balance moved to the detailed routes (trial 3), where every later figure agrees with the report.
- Trials 3 and 4. The taps agreed, but tap 3's gated score table registers spread over 54 ps. Keeping the leaf nets on M4 and M5 matched the builder's wire model (19.0 ohm/um on the routes against 19.3) but did not narrow them.
- Trial 5. The score table's clock gates had driven up to 77 um of wire with the single-drive ICGx1 cell. Moved to the middle of their registers before the trees were built, they brought the skew from 59.4 to 35.4 ps.
- Trial 5a. Design repair on M6 and M7 values (13.9 ohm/um against 32.3) took 4,021 design repair buffers against 4,869. But setup repair, still on the platform's estimate, added 1,400 more cells on the same long nets, so the change was taken out. The trace (runs/clock_trace.rst) had shown that weak drivers, more than the wire model, make those buffers.
- Trial 6. Sizing each tap's own buffer, besides the last delay buffer, closes the gap that a 30 ps delay buffer leaves, to 5 to 18 ps.
- Trial 6a. With the hit inputs' registers one tree level early, their hold cells fell from 835 to 635, and 119 more went onto the registers behind them. The early registers stood 36 ps before the mean and set the top's skew at 62.1 ps, against the target of 50 ps, so the change was taken out.
- Trial 6b. Picking the port budgets' reference again on the routed wires lets the repair count from the register that sign-off picks. It cost 55 more hold cells in trial 6b, and trial 9 carried 1,002 port path hold cells against 835 in trial 5. The routed repair keeps the pick from the tree stage, and the flow's own timing reports pick again on the extracted wires.
- Trial 9. Repairing setup to 25 ps at every stage added 380 setup repair cells ahead of routing. The routed top had met 25 ps without them (+44.8 ps in trial 8), so the stages ahead of routing keep 20 ps and the routed repair keeps the derived margin (doc/plan.rst, Repair margins).
- Trial 10. Sign-off on this layout (``signoff run --only slack,clocks,electrical,power,goals``, 7 cores a revision) read setup +53.0 and +56.3 ps, hold +11.2 and +13.6 ps, clock skew 30.2 and 44.1 ps and port skew 11.5 and 9.2 ps at revisions A and B. The goals check could not judge the figures that a partial run does not measure. Revision B's latest registers, two of the score table's gated groups at up to 610 ps in the report, sit behind a tree root whose 89 um net at revision A came out as 200 um of wire at revision B; the cause of that detour was not traced.
