Release 1.3
===========

Release 1.3 is commit a687a9c. We cloned it into an empty folder, linked its build folder to an empty folder under /var/cache, and ran ``make signoff THREADS=8`` once, as one command, with an empty HOME, on a machine with no other run. It started at 11:00:19 UTC and ended at 12:15:14 UTC on 2026-12-24 (4,495 s), with exit status 0. All four levels are SIGNOFF PASS, with no pending row, and every own check passes.

An earlier run of the same command on commit 31a4a8c (09:14:13 to 10:25:58 UTC, 4,305 s, exit status 0, all four levels SIGNOFF PASS) gave the same four GDS files byte for byte and the same runs/signoff.csv. The two commits after it only moved the router's own net-layer command and its extraction option for timing into hooks under tools/ (keep_routing_layers, extract_for_timing), which the top's clock scripts now call; the run on a687a9c is the release run, and the figures below are its own.

The release changes the top's clock tree, its tap balance and its setup margins. The RTL, the constraints and the lanes are untouched. Both lanes came out byte for byte as in releases 1.1 and 1.2 (GDS sha256 846f6481... at revision A, 758c2e62... at revision B). Both tops are byte for byte trial 10 of runs/top_clock.rst (GDS sha256 3b17ddbf... at revision A, 3aedb90d... at revision B).

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - both revisions from RTL to GDS and hand-off views, revision B as the ECO
     - 11:00 to 11:13
   * - sign-off of both lanes, side by side, 7 cores each
     - 11:13 to 11:25
   * - sign-off of both tops, side by side, 7 cores each (DRC 34 and 32 minutes)
     - 11:25 to 11:59
   * - own checks of both revisions
     - 11:59 to 12:15

Sign-off
--------

::

    SIGNOFF PASS pfx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

    pfx_top       PASS  drc    3 of 3 items passed, 2036 s; the deck ran on 202 of the die's 1008 windows; 189658 markers in 13 stock rules
    pfx_top       PASS  goals  7 of 7 items passed
    pfx_top_revb  PASS  drc    3 of 3 items passed, 1902 s; the deck ran on 191 of the die's 952 windows; 188351 markers in 13 stock rules
    pfx_top_revb  PASS  goals  8 of 8 items passed

The figures below are read from the four sign-off reports by ``scripts/revision_table.py``.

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
   * - placed cells
     - 24,924
     - 25,262
     - 32,613
     - 32,538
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

The tops' paths at sign-off (func mode):

::

    pfx_top       setup  +53.0 ps  feat_ready to u_out_stage.write_pointer[2]                         (SS)
    pfx_top       hold   +11.2 ps  u_dispatch.skid[0].stored[15] to u_dispatch.skid[1].stored[47]/SI  (FF, scan hop)
    pfx_top       hit inputs  hold +22.7 ps (FF), +61.6 ps (SS), hit_tvalid to u_dispatch.entry_valid[1]
    pfx_top       feat_ready  setup +53.0 ps, hold +22.0 ps; feature outputs hold +49.9 ps (feat_data[40])
    pfx_top_revb  setup  +56.3 ps  feat_ready to u_out_stage.write_pointer[1]                         (SS)
    pfx_top_revb  hold   +13.6 ps  u_score.pipeline[1].distance_index[0] to u_score.features[18]/SI   (FF, scan hop)
    pfx_top_revb  hit inputs  hold +29.3 ps (FF), +64.9 ps (SS), hit_tvalid to u_dispatch.entry_valid[1]
    pfx_top_revb  feat_ready  setup +56.3 ps, hold +21.5 ps; feature outputs hold +54.4 ps (feat_data[40])
    port skew     11.5 ps (A) and 9.2 ps (B) at SS, at most 58.8 ps

Sign-off's skew over the top's registers is 30.2, 27.1 and 27.2 ps at SS, TT and FF at revision A, and 44.1, 40.9 and 41.5 ps at revision B. The pair behind it at SS:

- Revision A: ``u_score.pipeline[1].slope_read[11]`` at 527.5 ps and ``u_config.score_table[27].slope_word[29]`` at 557.7 ps. Both are under tap 3, the second behind one of the score table's clock gates.
- Revision B: ``u_collect_column2.fifo[0].stored[61]`` at 526.8 ps (tap 2, behind its FIFO's clock gate) and ``u_config.score_table[22].slope_word[25]`` at 571.0 ps (tap 3). The latter's gated tree has a root net that is 89 um long at revision A and came out as 200 um of wire at revision B (runs/top_clock.rst, trial 10).

Revision B's late register, traced
----------------------------------

After the release run, ``make DESIGN=pfx_top [REVISION=b] top-clock-path`` (scripts/clock_path_trace.py on each top's final DEF) walked both registers of revision B's pair and the late one at revision A back to the clock port, and ``make top-net-guides GUIDE_NET=clknet_0__08147_`` (flow/top/net_guides.tcl) printed the global router's guides of its gated tree's root net from 5_1_grt.odb. Lengths are routed wire from the DEF; the half perimeter is taken over the cells' origins.

.. list-table::
   :header-rows: 1

   * - net of ``u_config.score_table[22].slope_word[25]``'s path
     - revision A
     - revision B
   * - trunk root, trunk east branch (M6 and M7)
     - 310.2 um, 146.7 um
     - 300.4 um, 155.4 um
   * - tap 3 to the gate: the seven nets of tap 3's tree, in all
     - 188.3 um
     - 188.6 um
   * - ``clknet_0__08147_``, the gate's root net, 4 sinks, half perimeter 75.8 / 75.3 um
     - 88.6 um (M6 60.8, M7 23.2), box y 85.0 to 98.1 um
     - 199.5 um (M6 63.8, M7 134.7), box y 83.0 to 115.7 um
   * - leaf net of the register, 11 sinks
     - 21.5 um
     - 18.1 um

Every net of the path but one is within 10 um of its length at revision A. The gate's root net runs its horizontal wire on M6 at y 85 to 89 um at revision A, along the spine beside the trunk. At revision B it climbs on M7 to y 110 to 116 um, across the north row of lanes, runs there on M6 and comes back down, which adds 111 um of wire. The detour is already in revision B's global routing: the guides of that net in 5_1_grt.odb go up to y 110.6 to 116.3 um, where revision A's stay at y 85.5 to 86.1 um on M4. Revision B's congestion report of its route stage shows horizontal gcell edges over their adjusted capacity along the trunk between x 391 and 424 um, y 84.9 to 88.4 um (capacity 11 to 20 tracks, usage 15 to 26), with this tree's neighbours among the nets that use them. Revision A's report shows as many such edges in the same window, so the congestion names where the router turned away, not why it turned away at revision B only. The early register ``u_collect_column2.fifo[0].stored[61]`` (tap 2) has no such net: its longest one is tap 2's fourth level, 161.0 um for a half perimeter of 116.9 um.

Clock report
------------

``make check-taps``, part of the own checks, reads the clock report on each routed top (late arrivals at SS, means over each tap's own registers):

::

    pfx_top       taps 577.9, 569.2, 563.8, 573.5 ps, spread 14.1 ps; top registers' skew 34.9 ps; lanes' registers 9.3 ps before the top's
    pfx_top_revb  taps 572.4, 585.3, 567.1, 578.6 ps, spread 18.1 ps; top registers' skew 49.9 ps; lanes' registers 8.7 ps before the top's
    tap spread: PASS, 14.1 ps at slow (at most 20 ps)
    tap spread: PASS, 18.1 ps at slow (at most 20 ps)

The routing stage's tap balance found the taps at 547.3, 561.8, 555.5 and 564.7 ps at revision A, put one BUFx12 ahead of tap 0 and sized the tap buffers. At revision B it took revision A's buffer out, found 534.5, 556.9, 567.0 and 576.4 ps, and put one buffer ahead of taps 0 and 1 each.

Own checks
----------

::

    four-state: PASS, 0 unknown control samples in 400 clk and 95 reg_clk cycles after reset (RTL and netlists)
    slvt share: PASS, 0.00% of 232005 cells (own 32613 + 8 x lane 24924)
    slvt share: PASS, 0.00% of 234634 cells (own 32538 + 8 x lane 25262)                         (revision B)
    scan rules: PASS, each chain in one clock, 45828 flop clocks traced to clk or reg_clk            (both revisions)
    scan rules: PASS, none of 67 chain and segment ends on *_sync.stage?0?*
    scan rules: PASS, 32 block scan_in pins fed from scan_in ports through buffers
    scan rules: PASS, none longer than 1400 flops
    scan shift: PASS, pfx_top: 35 chains of 81 to 1346 flops, 45828 flops in all; 5762 shifted bits right (both revisions)
    flat timing: PASS, setup WNS 37.5 ps (func/slow, inside u_lane1), hold WNS 10.7 ps (func/fast, inside u_lane1), 232021 cells flat
    flat timing: PASS, setup WNS 35.2 ps (func/slow, inside u_lane0), hold WNS 12.0 ps (func/fast, inside u_lane7), 234650 cells flat   (revision B)
    pins: PASS, 587 signal pins as in revision A; 432 lane pins moved -3.510 um in y

Each check's planted failing case failed as it must: the scan rules on each planted breach, the shift on a cut chain, the flat timing on a missing SPEF, the SLVT share, the four-state check, the pin comparison, and the new tap check on taps 31 ps apart (tests/cases/taps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, A / B
     - release 1.3, A / B
     - target
   * - top own cells, routed
     - 33,131 / 33,397
     - 32,613 / 32,538
     - at most 33,000
   * - sign-off verdict of all four levels
     - lanes PASS, tops OPEN
     - all PASS, no pending row
     - SIGNOFF PASS
   * - sign-off clock skew of the top
     - 60.7 / 65.1 ps
     - 30.2 / 44.1 ps
     - at most 50 ps
   * - the taps' spread on routed wires at SS (clock report)
     - 89 ps before the delay buffers, 48 ps after them (A)
     - 14.1 / 18.1 ps
     - at most 20 ps
   * - top setup slack at sign-off
     - +58.1 / +39.4 ps
     - +53.0 / +56.3 ps
     - at least +25 ps
   * - flat check setup
     - +37.5 / +29.6 ps
     - +37.5 / +35.2 ps
     - at least +25 ps
   * - hold slack at sign-off
     - +5.1 / +13.7 ps
     - +11.2 / +13.6 ps
     - not negative
   * - flat check hold
     - +3.6 / +12.0 ps
     - +10.7 / +12.0 ps
     - not negative
   * - power on the workload
     - 125.57 / 125.88 mW
     - 125.46 / 125.70 mW
     - not higher
   * - lane GDS
     - 846f6481... / 758c2e62...
     - the same
     - byte for byte
   * - CI time on an idle machine
     - 1,051 s (1,295 s beside three DRC runs)
     - 891 s (commit 5d541e4; 863 s on fc41bf9)
     - at most 1,200 s
   * - port skew
     - 14.8 / 16.3 ps
     - 11.5 / 9.2 ps
     - at most 58.8 ps
   * - longest scan chain
     - 1,346 flops
     - 1,346 flops
     - at most 1,400

Cells of the top by origin, release 1.2 against release 1.3 (``make DESIGN=pfx_top [REVISION=b] top-breakdown BREAKDOWN_BUILD=...`` on each release's build; each total equals sign-off's placed_cells):

.. list-table::
   :header-rows: 1

   * - origin
     - release 1.2, A / B
     - release 1.3, A / B
   * - synthesis
     - 22,374 / 22,374
     - 22,549 / 22,549
   * - scan
     - 40 / 40
     - 41 / 41
   * - clock tree
     - 625 / 625
     - 571 / 572
   * - port buffers
     - 577 / 520
     - 577 / 576
   * - design repair
     - 4,813 / 4,784
     - 4,869 / 4,906
   * - setup repair
     - 2,857 / 3,080
     - 2,375 / 2,111
   * - hold repair
     - 1,841 / 1,970
     - 1,627 / 1,779
   * - ties
     - 4 / 4
     - 4 / 4
   * - total
     - 33,131 / 33,397
     - 32,613 / 32,538

.. list-table::
   :header-rows: 1

   * - repair cells serving
     - release 1.2, A / B
     - release 1.3, A / B
   * - chain hops
     - 564 / 666
     - 467 / 549
   * - scan enable tree
     - 617 / 658
     - 478 / 242
   * - reset trees
     - 94 / 96
     - 94 / 94
   * - port paths
     - 1,340 / 1,333
     - 1,132 / 1,156
   * - score table read-back
     - 806 / 838
     - 792 / 798
   * - nets along the spine
     - 2,116 / 2,121
     - 2,110 / 2,108
   * - other
     - 3,974 / 4,122
     - 3,798 / 3,849

Hold cells on the port paths fell from 1,111 to 910 at revision A, and those on chain hops from 550 to 449 (on 390 of 7,265 hops, every one between different clock leaves). Setup repair fell by 482 cells at revision A and 969 at revision B, and design repair stayed within 2.6% of release 1.2's.

Further DRC draws
-----------------

``make drc-draws`` on the release build, after the release run and CI (14:59:00 to 15:38:16 UTC, 2,356 s, exit status 0, three draws side by side with 5 cores each, with the single-thread clock path trace of the section above beside them for a few minutes). Each run's report.json names the release's top GDS (3b17ddbf... and 3aedb90d...) and lane GDS:

::

    pfx_top seed 2       PASS drc, 3 of 3 items, 2268 s; 202 of 1008 windows; 183026 markers in 13 stock rules
    pfx_top seed 3       PASS drc, 3 of 3 items, 2355 s; 202 of 1008 windows; 186562 markers in 13 stock rules
    pfx_top_revb seed 2  PASS drc, 3 of 3 items, 2159 s; 191 of 952 windows; 185044 markers in 13 stock rules

No draw, the default ones included, lists a marker in violations.txt, and none found a marker outside the stock classes.

CI
--

On a clean clone of 5d541e4, which holds the release commit's flow and this record, with an empty HOME and an empty build folder, on an idle machine, from 14:42:03 to 14:56:54 UTC: ``.ci/run`` passed 17 steps with 0 failed in 891 s (the steps after the lock took 890 s). The layout steps took 264 s in all, beside the function steps (top 789 s and lane 101 s). An earlier run on a clean clone of fc41bf9 passed the same 17 steps in 863 s: its layout steps took 270 s in all, beside the function steps (top 765 s and lane 97 s). On a clean clone of 884ffd0 (15:55:39 to 16:05:58 UTC, idle machine) it passed the same 17 steps in 619 s: layout steps 279 s in all, the function steps top 508 s and lane 110 s. The top's function runs vary by about 280 s between these runs on the same machine, for reasons not traced. ``ci.sh`` prints each step's time.

Closed in this release
----------------------

- The taps are balanced at their cause. The trunk's rule of twice the width had never been laid, and the global router had put the trunk on M4 with detours. The trunk now has a rule of twice the spacing and keeps to M6 and M7, the trees' nets keep to M4 to M7, and each clock gate stands at its registers (runs/top_clock.rst, trials 1 to 5). What difference remains is measured on the detailed routes and balanced there by delay buffers that the flow counts and sizes at each revision (doc/plan.rst, Clock tree).
- The setup margin is derived at each revision from sign-off's and the flat check's offsets to the flow on the same paths. The routed repair keeps 25 ps at revision A and 30 ps at revision B, and the stages ahead of routing keep 20 ps (doc/plan.rst, Repair margins).

Open
----

- The spine's slew buffers stay at 2,110. Design repair on the routed layers' wire model cut its own buffers by 690 but setup repair, on the platform's estimate, added more (runs/top_clock.rst, trial 5a). The trace found weak drivers of synthesis, not the wire model, behind most of them.
- The hit inputs keep 910 hold cells at revision A. Clocking their registers one tree level early took 200 of them away but broke the skew target (trial 6a). The derates on clock paths that share only the trunk remain their cause.
- Revision B's skew of 44.1 ps comes from one score table tree whose root net the global router sent 25 um north over the north lanes, 199.5 um of wire against 88.6 um at revision A (section Revision B's late register, traced). The detour is traced to revision B's global routing guides and to horizontal overflow along the trunk; why the router took it at revision B and not at revision A, whose window is as crowded, is not found. The skew is within the 50 ps target.
