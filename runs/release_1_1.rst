Release 1.1
===========

Release 1.1 is commit 8832462. We cloned it into an empty folder, linked its build folder to an empty folder under /var/cache, and ran ``make signoff THREADS=8`` once, as one command, with an empty HOME. It started at 21:07:39 UTC and ended at 22:22:49 UTC on 2026-12-23 (4,510 s), with exit status 0: every level of both revisions is SIGNOFF PASS and every own check passes.

This is the second release run of release 1.1. The first, on commit 9ef4449, also signed off all four levels but failed the project's flat hold check at revision A (below, and runs/flat_hold_fix.rst), so the fix went in and the release was run again. A start of this second run from a clone in another folder was stopped after the lanes' sign-off, because sign-off found no reference copy of the locked limits there and reported ``lock`` as not applicable. None of its figures are used.

Between the two commits only flow/pfx_top.mk changed among the design and flow files. The top of revision A is byte for byte the layout of runs/flat_hold_fix.rst (GDS sha256 7747c009...), and the lane of revision A that of the first run (846f6481...). Revision B's lane GDS has sha256 758c2e62..., its top fef8cc24....

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - both revisions from RTL to GDS and hand-off views, revision B as the ECO
     - 21:07 to 21:15
   * - sign-off of both lanes, side by side, 7 cores each
     - 21:15 to 21:27
   * - sign-off of both tops, side by side, 7 cores each (DRC about 37 minutes of each)
     - 21:27 to 22:04
   * - own checks of both revisions
     - 22:04 to 22:23

Sign-off
--------

::

    SIGNOFF PASS pfx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tops' DRC at the default draw:

::

    pfx_top       PASS drc, 3 of 3 items, 2228 s; the deck ran on 202 of the die's 1008 windows; 0 markers outside stock classes
    pfx_top_revb  PASS drc, 3 of 3 items, 2151 s; the deck ran on 191 of the die's 952 windows; 0 markers outside stock classes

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

Both tops' worst setup path starts at the input port ``feat_ready``, whose maximum input delay is 640 ps after the clock at the port registers. At revision B it ends at ``u_out_stage.feat_data[18]`` with +5.7 ps, and seven of the 13 cells on its data path are hold buffers (235 ps), which the 20 ps hold margin put there because the port's minimum input delay is 0. The path meets both limits, and flat timing reads it at +12.3 ps.

Further DRC draws
-----------------

``make drc-draws`` in the release build, right after the release run (22:23 to 23:01 UTC, 2,298 s), drew three further window sets of the tops, each with its own --out, side by side with 5 cores each:

::

    pfx_top       seed 2  PASS drc, 3 of 3 items, 2227 s; 202 of 1008 windows; 0 markers outside stock classes
    pfx_top       seed 3  PASS drc, 3 of 3 items, 2296 s; 202 of 1008 windows; 0 markers outside stock classes
    pfx_top_revb  seed 2  PASS drc, 3 of 3 items, 2127 s; 191 of 952 windows; 0 markers outside stock classes

No M4.S.2 line stands in the deck's ``violations.txt`` of any of the five draws of this release (default and further), which lists every marker before sign-off sets the stock classes aside.

Own checks
----------

::

    four-state: PASS, 0 unknown control samples in 400 clk and 95 reg_clk cycles after reset (RTL)
    slvt share: PASS, 0.00% of 24924 cells (own 24924; R 21613, L 3311, SL 0; 140372 tap, fill and decap cells not counted), limit 28%
    scan shift: PASS, pfx_lane: 4 chains of 1204 to 1204 flops, 4816 flops in all; 512 shifted bits right, each chain at its traced length and parity
    four-state: PASS, 0 unknown control samples in 400 clk and 95 reg_clk cycles after reset (netlist build/pfx_top/synth.v, lane build/pfx_lane/synth.v)
    slvt share: PASS, 0.00% of 237505 cells (own 38113 + 8 x lane 24924; R 204966, L 32539, SL 0; 1493422 tap, fill and decap cells not counted), limit 28%
    scan shift: PASS, pfx_top: 35 chains of 81 to 3610 flops, 45828 flops in all; 85002 shifted bits right, each chain at its traced length and parity
    flat timing: PASS, setup WNS 30.6 ps (func/slow, feat_ready to u_out_stage.count[2]$_DFFE_PP_), hold WNS 10.7 ps (func/fast,
      u_lane0/u_inbuf.beat_entry[1].value[68]$_DFF_P_ to u_lane0/u_inbuf.beat_entry[0].value[68]$_DFF_P_), 237521 cells flat with 8 lanes;
      setup/hold by session: func/slow 30.6/40.0, func/fast 239.7/10.7, shift/slow 895.9/42.0, shift/fast 1044.6/13.9
    slvt share: PASS, 0.00% of 240185 cells (own 38089 + 8 x lane 25262; R 207167, L 33018, SL 0; 1349152 tap, fill and decap cells not counted), limit 28%
    slvt share: PASS, 0.00% of 25262 cells (own 25262; R 21951, L 3311, SL 0; 123288 tap, fill and decap cells not counted), limit 28%
    scan shift: PASS, pfx_lane: 4 chains of 1204 to 1204 flops, 4816 flops in all; 512 shifted bits right, each chain at its traced length and parity
    scan shift: PASS, pfx_top: 35 chains of 81 to 3610 flops, 45828 flops in all; 85002 shifted bits right, each chain at its traced length and parity
    flat timing: PASS, setup WNS 12.3 ps (func/slow, feat_ready to u_out_stage.feat_data[18]$_DFFE_PP_), hold WNS 10.1 ps (func/fast,
      u_config.score_table[31].slope_word[15]$_DFF_P_ to u_config.score_table[28].slope_word[15]$_DFF_P_), 240201 cells flat with 8 lanes;
      setup/hold by session: func/slow 12.3/37.8, func/fast 244.4/10.1, shift/slow 876.9/41.9, shift/fast 1035.3/14.4
    u_posbuf.u_buffer0.u_ram: pin edge at x = 16.720 um, zone 16.645 to 17.800 um, nearest strap edge 0.661 um away
    u_posbuf.u_buffer0.u_ram: 110 supply bars, each on at least 8 vias of its net
    u_posbuf.u_buffer1.u_ram: pin edge at x = 114.446 um, zone 113.366 to 114.521 um, nearest strap edge 0.661 um away
    u_posbuf.u_buffer1.u_ram: 110 supply bars, each on at least 8 vias of its net
    73837 passed, 0 failed                       (revision B's lane floorplan check)
    lane_supply_pins 976, floorplan check: PASS  (revision B's top floorplan check)
    PASS, 587 signal pins as in build/pfx_top/final.def
    PASS, 432 signal pins as in build/pfx_lane/final.def, moved -3.510 um in y

The lines without a revision are revision A's, in the order the checks ran. The planted failing cases of each check failed as they must (the design without reset and the unreset flop, the SLVT-heavy netlist, the cut chain, the missing SPEF, the moved pin).

The first release run
---------------------

The first run of ``make signoff THREADS=8`` for release 1.1, on commit 9ef4449 (16:41:47 to 18:27:37 UTC, 6,350 s), ended with exit status 2. It signed off all four levels (lane A +48.4/+10.2 ps, lane B +47.3/+9.9 ps, top A +35.9/+5.3 ps, top B +23.3/+19.6 ps setup/hold), and every own check passed except flat timing at revision A::

    flat timing: FAIL, setup WNS 25.4 ps (func/slow, u_config.score_table[9].breakpoint_word[1]$_DFF_P_ to u_score.pipeline[1].index[3]$_DFF_P_),
      hold WNS -13.4 ps (func/fast, feat_ready to u_out_stage.feat_data[113]$_DFFE_PP_), 236806 cells flat with 8 lanes

Each of the 18 failing hold paths started at the input port ``feat_ready`` and ended at a ``u_out_stage.feat_data[*]`` register (total -169.7 ps at the fast corner). The SDC sets the port's minimum input delay to 0 from the mean clock arrival of the port registers. Flat timing took that edge at a register of ``u_lane5`` (276.9 ps at the fast corner), while the output stage was clocked at 352.8 ps at the end of the deepest branch of the top's tree, so the data path had 76 ps to cover 89 ps. Sign-off of the top read the same paths at +5.3 ps, because there the lanes are their timing views, and the layout's hold repair, with a margin of 12 ps at revision A, aimed at that view.

Commit 2ce9820 sets the top's hold margin of revision A to 20 ps, as revision B already had (runs/flat_hold_fix.rst). The top's hold repair also runs at placement, ahead of the tree, so the new margin changed the placement on which the tree was built, and sign-off's skew over the top's own registers came out at 44.5 ps rather than 117.8 ps. Commit 8832462 only corrects the revision note.

Before and after
----------------

Release 1.0 is commit 9331ca2 (runs/release_1_0.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (9331ca2)
     - first run of 1.1 (9ef4449)
     - release 1.1 (8832462)
   * - verdicts, lane A, lane B, top A, top B
     - PASS, PASS, OPEN, OPEN
     - PASS, PASS, PASS, PASS
     - PASS, PASS, PASS, PASS
   * - top DRC markers outside stock classes, default draw (A, B)
     - 8, 8 (M4.S.2)
     - 0, 0
     - 0, 0
   * - top DRC M4.S.2 markers, further draws (A seed 2, A seed 3, B seed 2)
     - 16, 2, not drawn
     - 0, 0, 0
     - 0, 0, 0
   * - setup slack, lane A, lane B, top A, top B
     - +41.5, +47.8, +48.4, +27.6 ps
     - +48.4, +47.3, +35.9, +23.3 ps
     - +48.4, +47.3, +15.3, +5.7 ps
   * - hold slack, lane A, lane B, top A, top B
     - +10.0, +10.4, +9.4, +18.0 ps
     - +10.2, +9.9, +5.3, +19.6 ps
     - +10.2, +9.9, +14.5, +9.8 ps
   * - static drop, lane A, lane B, top A, top B
     - 0.08%, 0.08%, 0.40%, 0.41%
     - 0.10%, 0.10%, 0.39%, 0.42%
     - 0.10%, 0.10%, 0.39%, 0.41%
   * - flat timing, revision A (setup, hold)
     - +34.0, +9.7 ps, PASS
     - +25.4, -13.4 ps, FAIL
     - +30.6, +10.7 ps, PASS
   * - flat timing, revision B (setup, hold)
     - +16.9, +10.1 ps, PASS
     - +18.8, +4.9 ps, PASS
     - +12.3, +10.1 ps, PASS
   * - clock skew at sign-off, top A, top B
     - 81.3, 73.6 ps
     - 117.8, 80.0 ps
     - 44.5, 50.8 ps
   * - power on the workload, top A, top B
     - 126.51, 126.93 mW
     - 125.89, 126.45 mW
     - 126.09, 126.29 mW
   * - placed cells, lane A, top A own
     - 25,270, 37,297
     - 24,924, 37,398
     - 24,924, 38,113
   * - mutants caught, top, lane
     - 27 of 30, 30 of 30
     - 27 of 30, 30 of 30
     - 27 of 30, 30 of 30
   * - make signoff exit status, time
     - 0, 6,205 s
     - 2 (flat timing, revision A), 6,350 s
     - 0, 4,510 s

Static drop at the lane rose from 0.08% to 0.10% against its 1%, since the strap places steer placement and repair. The tops' setup slack fell from release 1.0 while their hold slack at revision A rose: at both tops the ``feat_ready`` port paths now carry hold buffers for the 20 ps margin and set the worst setup (above). Every slack still meets its limit.
