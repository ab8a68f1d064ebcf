Runs
====

One row for each run that decided something. Slack is setup WNS at SS and hold WNS at the worst corner, from the flow's own timing unless the stage says sign-off. Overflow is global-route overflow, DRC the router's or sign-off's markers outside stock classes. runs/signoff.csv holds the figures of the last recorded sign-off runs.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - lane_rtl_timing.rst
     - 2722af2
     - lane
     - synthesis at 1.076 ns
     - +4 ps (estimate)
     - 0
     -
     -
     -
     - 21,166 cells
   * - lane_first_layout.rst
     - 1a13202
     - lane
     - routed, extracted
     - +28.1 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - 128.088 x 71.010 um
   * - top_standin_placement.rst
     - 8440211
     - top on stand-in lanes
     - placed, ideal clocks
     - +56.5 ps
     - 0
     - +10.3 ps
     -
     -
     - 503.172 x 171.720 um
   * - bench_first_runs.rst
     - 1a13202
     - both
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 7,221 merged per 1,000 cycles
   * - top_route.rst
     - 507e202
     - top
     - routed, extracted
     - +47.5 ps
     - 0
     - +5.6 ps
     - 0
     - 0
     - 559.764 x 175.500 um
   * - first_signoff.rst
     - 2722af2, 16f7507
     - both
     - sign-off
     - lane +41.5 ps, top +58.2 ps
     - 0
     - lane +10.0 ps, top +6.1 ps
     - 0
     - top 8 (M4.S.2)
     - 
   * - final_signoff.rst
     - 9e7a0fc, 9d27655
     - both
     - sign-off, lane PASS, top OPEN
     - lane +41.5 ps, top +48.4 ps
     - 0
     - lane +10.0 ps, top +9.4 ps
     - 0
     - top 8 (M4.S.2, tool row)
     - top 559.764 x 175.500 um, 84.8% with lanes
   * - top_supply.rst
     - ee60004
     - top
     - sign-off ir, routed layout of final_signoff.rst
     -
     -
     -
     -
     -
     - drop 0.40% VDD, 0.39% VSS
   * - drc_draws.rst
     - 76f61bb design files
     - both
     - sign-off drc, seeds 0, 2 and 3
     -
     -
     -
     -
     - top 8, 16 and 2 (M4.S.2, tool row)
     -
   * - revb_eco.rst
     - b55f215 to a6e21fd
     - both, revision B
     - routed; sign-off and flat timing of the top
     - lane +34.6 ps, top +16.1 ps (flow)
     - 0
     - lane +10.7 ps, top +18.8 ps (flow)
     - 0
     - top 8 (M4.S.2, tool row)
     - lane 131.166 x 69.390 um, top 559.764 x 168.480 um
   * - release_1_0.rst
     - 9331ca2
     - both levels, both revisions
     - make signoff from a clean checkout
     - lane +41.5/+47.8 ps, top +48.4/+27.6 ps (A/B)
     - 0
     - lane +10.0/+10.4 ps, top +9.4/+18.0 ps (A/B)
     - 0
     - top 8 and 8 (M4.S.2, tool row)
     - top 559.764 x 175.500 and 168.480 um
   * - sram_pin_zone.rst
     - 564dd40
     - both levels, both revisions
     - routed with the new lane grid; top DRC seeds 2 and 3 (A) and 2 (B)
     - lane +30.5/+33.7 ps, top +17.9/+18.5 ps (A/B, flow)
     - 0
     - lane +10.7/+10.9 ps, top +12.0/+20.1 ps (A/B, flow)
     - 0
     - tops 0, 0 and 0 (no M4.S.2)
     - unchanged
   * - release_1_1.rst, first run
     - 9ef4449
     - both levels, both revisions
     - make signoff from a clean checkout (exit 2: flat timing of revision A)
     - lane +48.4/+47.3 ps, top +35.9/+23.3 ps (A/B)
     - 0
     - lane +10.2/+9.9 ps, top +5.3/+19.6 ps (A/B); flat hold -13.4/+4.9 ps
     - 0
     - 0 at both tops
     - top 559.764 x 175.500 and 168.480 um
   * - flat_hold_fix.rst
     - 2ce9820
     - top, both revisions
     - routed with a 20 ps hold margin at revision A; flat timing; sign-off of the tops without the lanes' runs (incomplete)
     - top +15.3/+5.7 ps (A/B, sign-off)
     - 0
     - top +14.5/+9.8 ps (A/B, sign-off); flat hold +10.7/+10.1 ps
     - 0
     - 0 at both tops
     - unchanged
   * - release_1_1.rst
     - 8832462
     - both levels, both revisions
     - make signoff from a clean checkout (exit 0), release 1.1; further top DRC draws
     - lane +48.4/+47.3 ps, top +15.3/+5.7 ps (A/B)
     - 0
     - lane +10.2/+9.9 ps, top +14.5/+9.8 ps (A/B); flat hold +10.7/+10.1 ps
     - 0
     - 0 at both tops; further draws 0, 0, 0 (no M4.S.2)
     - top 559.764 x 175.500 and 168.480 um
   * - sram_word_check.rst
     - 405a002
     - both
     - RTL and gate-level simulation; function checks of sign-off, mutants 30 of 30 at the top
     - 
     - 
     - 
     - 
     - 
     - 
   * - sram_word_check.rst
     - de286b2
     - both levels, both revisions
     - make signoff from a clean checkout (exit 0), layouts as release 1.1
     - as release 1.1
     - 0
     - as release 1.1
     - 0
     - 0 at both tops
     - unchanged
   * - top_breakdown.rst
     - 8832462 (script eba8aae)
     - top, both revisions
     - release 1.1's routed tops read: cells by origin and stage, repair cells by what they serve
     - 
     - 
     - 
     - 
     - 
     - top 38,113/38,089 cells (A/B), equal to sign-off's placed_cells
   * - top_repairs.rst
     - 7f92945 to b449175
     - top, revision A (B from trials 3, 7, 10)
     - trial layouts to GDS: chains behind the tree, hold on routed wires, tap delays, delay cells for hold
     - +10.6 to +73.1 ps (layout); sign-off +52.5 and +69.3 ps (trials 3, 7)
     - 0
     - layout +8.6 to +13.6 ps; sign-off +8.3 and +6.3 ps (trials 3, 7)
     -
     -
     - top 33,131 to 35,497 cells
   * - release_1_2.rst
     - d33554d
     - both levels, both revisions
     - make signoff from a clean checkout, release 1.2: lanes PASS, tops OPEN on the cell goal alone; further top DRC draws
     - lane +48.4/+47.3 ps, top +58.1/+39.4 ps (A/B)
     - 0
     - lane +10.2/+9.9 ps, top +5.1/+13.7 ps (A/B); flat hold +3.6/+12.0 ps
     - 0
     - 0 at both tops; further draws 0, 0, 0
     - top 33,131/33,397 cells (A/B)

   * - clock_trace.rst
     - d33554d (read on copies of its build)
     - top, both revisions
     - trace of the clock skew, the taps at three stages, the hit inputs' hold and the spine's buffers
     - sign-off +58.1/+39.4 ps (A/B)
     - 0
     - sign-off +5.1/+13.7 ps; hit path +5.1 (sign-off), +8.8 (flow), +3.6 (flat), +16.2 (repair session)
     -
     -
     - top 33,131/33,397 cells; skew 60.7/65.1 ps
   * - top_clock.rst
     - e015cea and the trials ahead of it
     - top, revision A (B in trials 7, 8 and 10)
     - trial layouts to GDS: trunk and tree layers, clock gates at their registers, tap balance on detailed routes, early hit registers, margins
     - layout +38.2 to +51.9 ps; sign-off +53.0/+56.3 ps (trial 10, A/B)
     - 0
     - layout +11.1 to +14.0 ps; sign-off +11.2/+13.6 ps (trial 10)
     -
     -
     - top 32,538 to 33,439 cells; sign-off skew 30.2/44.1 ps (trial 10)
   * - release_1_3.rst
     - a687a9c (an earlier run on 31a4a8c gave the same GDS and figures)
     - both levels, both revisions
     - make signoff from a clean checkout, release 1.3: all four levels PASS
     - lane +48.4/+47.3 ps, top +53.0/+56.3 ps (A/B)
     - 0
     - lane +10.2/+9.9 ps, top +11.2/+13.6 ps (A/B); flat hold +10.7/+12.0 ps
     - 0
     - 0 at both tops (default draws)
     - top 32,613/32,538 cells (A/B); skew 30.2/44.1 ps
   * - grade_1ghz.rst
     - ce36680 to c2f0199, working build
     - 1 GHz grade, both levels
     - first layouts of the grade: three lanes (thresholds in synthesis, setup margin), three tops (lane views, pins); sign-off of lane 3 and tops 2 and 3
     - lane +32.3 ps, top +68.0 ps (sign-off, top 3)
     - 0
     - lane +10.0 ps, top +11.6 ps (sign-off); flat +10.9 ps
     - 0
     - 0 (default draw)
     - top 32,683 to 35,336 cells; lane 25,076 cells, 4.22% SLVT
   * - release_1_4.rst
     - 3856384
     - both levels, both revisions and the 1 GHz grade
     - make signoff from a clean checkout, release 1.4: all six levels PASS, 850 MHz GDS and figures as in release 1.3
     - lane +48.4/+47.3/+32.3 ps, top +53.0/+56.3/+68.0 ps (A/B/grade)
     - 0
     - lane +10.2/+9.9/+10.0 ps, top +11.2/+13.6/+11.6 ps (A/B/grade); flat hold +10.7/+12.0/+10.9 ps
     - 0
     - 0 at every top (default draws)
     - top 32,613/32,538/35,336 cells (A/B/grade); skew 30.2/44.1/30.7 ps
   * - eco1.rst
     - a192dea to 4f7af46
     - ECO1 tops, both revisions
     - routed ECO on the released tops, six trials, full sign-off of trial 5
     - top +44.5/+50.7 ps (A/B, trial 5, sign-off)
     - 0
     - top +13.3/+13.6 ps (A/B, trial 5, sign-off)
     -
     - 0 (trial 5, default draws)
     - 197 new cells; read path +154.9 ps released, +154.6 ps from trial 4
   * - release_1_5.rst
     - 58401d1
     - all eight levels
     - make signoff from a clean checkout, release 1.5: seven levels PASS in the run, ``pfx_top_revb`` PASS alone after the run's sign-off of it was killed for want of memory; six released GDS as in release 1.4
     - ECO1 top +44.7/+48.4 ps (A/B)
     - 0
     - ECO1 top +13.3/+13.6 ps (A/B)
     - 0
     - 0 at every top (default draws)
     - ECO1 top 32,975/32,777 cells, 362/239 added, 894/615 nets rerouted; skew 30.2/44.1 ps
   * - eco2.rst
     - cf0ca8d to 5a54d87
     - ECO1 tops with spares and ECO2 tops, both revisions
     - spare groups in two trials, ECO2 as metal-only routing, full sign-off of all four (record aside)
     - ECO1 +45.2/+47.6 ps, ECO2 +44.5/+48.1 ps (A/B, sign-off)
     - 0
     - ECO1 +13.3/+12.4 ps, ECO2 +13.3/+12.4 ps (sign-off)
     - 0
     - 0 (default draws)
     - 722 spares, 2.2% of own cells; ECO2 0 cells added, 49/48 nets rerouted
   * - release_1_6.rst
     - cb03403
     - all ten levels
     - make signoff from a clean checkout, release 1.6: all ten levels PASS, own checks pass, exit 0; six released GDS as in release 1.4
     - ECO1 +45.2/+47.6 ps, ECO2 +44.5/+48.1 ps (A/B)
     - 0
     - ECO1 +13.3/+12.4 ps, ECO2 +13.3/+12.4 ps (A/B)
     - 0
     - 0 at every level (default draws)
     - ECO1 1,114/961 cells added with 722 spares each; ECO2 0 added, 49/48 nets rerouted
   * - score_table.rst
     - 6de4a2e to 7932811
     - new score unit: released top, grade, ECO1 and ECO2 tops at revision A, revision B's top
     - final stage in the working build, not signed off
     - +28.7 ps (top), +26.2 ps (grade), +26.1 ps (ECO1, ECO2), +33.5 ps (revision B)
     - 0
     - +12.5, +11.5, +12.5, +10.4 ps
     - 0
     -
     - ECO2 0 cells added, 51 nets rerouted

Each release record holds the release run, its before-and-after table against the release before it, and what stayed open. The trials behind a release have records of their own (top_repairs.rst for release 1.2, clock_trace.rst and top_clock.rst for release 1.3).

Pictures
--------

The routed layouts in runs/pictures are drawn from a level's final DEF by the ``picture`` goal (flow/top/picture.tcl).

.. list-table::
   :header-rows: 1

   * - picture
     - layout
   * - pfx_top_routed.png
     - top, revision A, release 1.3 (run on 31a4a8c, the same GDS as a687a9c)
   * - pfx_top_revb_routed.png
     - top, revision B, release 1.3 (run on 31a4a8c, the same GDS as a687a9c)
   * - pfx_lane_routed.png
     - lane, revision A, release 1.1 (commit 9ef4449), the same GDS through release 1.3
   * - pfx_lane_revb_routed.png
     - lane, revision B, release 1.1 (commit 9ef4449), the same GDS through release 1.3
   * - pfx_top_1ghz_routed.png
     - top of the 1 GHz grade, release 1.4 run (commit 3856384)
   * - pfx_lane_1ghz_routed.png
     - lane of the 1 GHz grade, release 1.4 run (commit 3856384), drawn at 0.133 um a pixel
   * - pfx_top_eco1_cells.png, pfx_top_revb_eco1_cells.png
     - the ECO1 tops' added cells in red and their spare groups in orange on the released tops, working build of commit cf0ca8d (eco2.rst), drawn by ``make DESIGN=pfx_top ECO=eco1 [REVISION=b] eco-picture``
   * - pfx_top_eco2_spares.png, pfx_top_revb_eco2_spares.png
     - the spares that ECO2 uses in red and the free ones in orange, working build of commit 5a54d87 (eco2.rst), drawn by ``make DESIGN=pfx_top ECO=eco2 [REVISION=b] eco-picture``
   * - pfx_lane_pin_edge_1_0.png, pfx_lane_pin_edge_1_1.png
     - the lane's west SRAM pin edge before and after the new lane grid (sram_pin_zone.rst)

The README's picture, doc/pictures/pfx_top_small.png, is made from pfx_top_routed.png, 1,200 px wide in 128 colours (94,416 bytes), with ImageMagick 7.1.1:

::

    convert runs/pictures/pfx_top_routed.png -resize 1200x -colors 128 -strip PNG8:doc/pictures/pfx_top_small.png

Make it again from the full-size picture whenever that picture changes.
