Release 1.1
===========

Release 1.1 is commit 9ef4449. We cloned it into an empty folder, linked its build folder to an empty folder under /var/cache, and ran ``make signoff THREADS=8`` once, as one command, with an empty HOME. It started at 16:41:47 UTC and ended at 18:27:37 UTC (6,350 s), with exit status 2: the project's flat timing check failed on revision A (below). Every part ran to its end.

Its layouts are byte for byte those of runs/sram_pin_zone.rst (the GDS of all four levels have the same sha256), so the further DRC draws recorded there are draws of this release.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - both revisions from RTL to GDS and hand-off views, revision B as the ECO
     - 16:41 to 17:05
   * - sign-off of both lanes, side by side, 7 cores each
     - 17:05 to 17:18
   * - sign-off of both tops, side by side, 7 cores each (DRC about 45 minutes of each)
     - 17:18 to 18:03
   * - own checks of both revisions
     - 18:03 to 18:28

Sign-off
--------

::

    SIGNOFF PASS pfx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tops' DRC at the default draw:

::

    pfx_top       PASS drc, 3 of 3 items, 2701 s; the deck ran on 202 of the die's 1008 windows; 0 markers outside stock classes
    pfx_top_revb  PASS drc, 3 of 3 items; the deck ran on 191 of the die's 952 windows; 0 markers outside stock classes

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
     - 84.81%
     - 84.96%
   * - placed cells
     - 24,924
     - 25,262
     - 37,398
     - 42,747
   * - cells added, removed, resized, moved
     - n/a
     - 338, 0, 243, 12,866
     - n/a
     - 6,761, 1,412, 7,089, 35,632
   * - setup slack (SS)
     - +48.4 ps
     - +47.3 ps
     - +35.9 ps
     - +23.3 ps
   * - hold slack (worst corner)
     - +10.2 ps
     - +9.9 ps
     - +5.3 ps
     - +19.6 ps
   * - clock skew
     - 31.7 ps
     - 32.1 ps
     - 117.8 ps
     - 80.0 ps
   * - power on the workload
     - 14.42 mW
     - 14.44 mW
     - 125.89 mW
     - 126.45 mW
   * - static drop
     - 0.10%
     - 0.10%
     - 0.39%
     - 0.42%
   * - DRC markers outside stock classes
     - 0
     - 0
     - 0
     - 0

Own checks
----------

::

    four-state: PASS, 0 unknown control samples in 400 clk and 95 reg_clk cycles after reset (RTL)
    slvt share: PASS, 0.00% of 24924 cells (own 24924; R 21613, L 3311, SL 0; 140372 tap, fill and decap cells not counted), limit 28%
    scan shift: PASS, pfx_lane: 4 chains of 1204 to 1204 flops, 4816 flops in all; 512 shifted bits right, each chain at its traced length and parity
    four-state: PASS, 0 unknown control samples in 400 clk and 95 reg_clk cycles after reset (netlist build/pfx_top/synth.v, lane build/pfx_lane/synth.v)
    slvt share: PASS, 0.00% of 236790 cells (own 37398 + 8 x lane 24924; R 203956, L 32834, SL 0; 1495564 tap, fill and decap cells not counted), limit 28%
    scan shift: PASS, pfx_top: 35 chains of 81 to 3610 flops, 45828 flops in all; 85002 shifted bits right, each chain at its traced length and parity
    flat timing: FAIL, setup WNS 25.4 ps (func/slow, u_config.score_table[9].breakpoint_word[1]$_DFF_P_ to u_score.pipeline[1].index[3]$_DFF_P_),
      hold WNS -13.4 ps (func/fast, feat_ready to u_out_stage.feat_data[113]$_DFFE_PP_), 236806 cells flat with 8 lanes;
      setup/hold by session: func/slow 25.4/-5.0, func/fast 274.1/-13.4, shift/slow 904.5/40.2, shift/fast 1048.5/12.0
    slvt share: PASS, 0.00% of 244843 cells (own 42747 + 8 x lane 25262; R 211113, L 33730, SL 0; 1334507 tap, fill and decap cells not counted), limit 28%
    slvt share: PASS, 0.00% of 25262 cells (own 25262; R 21951, L 3311, SL 0; 123288 tap, fill and decap cells not counted), limit 28%
    scan shift: PASS, pfx_lane: 4 chains of 1204 to 1204 flops, 4816 flops in all; 512 shifted bits right, each chain at its traced length and parity
    scan shift: PASS, pfx_top: 35 chains of 81 to 3610 flops, 45828 flops in all; 85002 shifted bits right, each chain at its traced length and parity
    flat timing: PASS, setup WNS 18.8 ps (func/slow, u_score.pipeline[0].index[3]$_DFF_P_ to u_score.pipeline[0].delta[15]$_DFF_P_),
      hold WNS 4.9 ps (func/fast, feat_ready to u_out_stage.feat_data[108]$_DFFE_PP_), 244859 cells flat with 8 lanes
    u_posbuf.u_buffer0.u_ram: pin edge at x = 16.720 um, zone 16.645 to 17.800 um, nearest strap edge 0.661 um away
    u_posbuf.u_buffer0.u_ram: 110 supply bars, each on at least 8 vias of its net
    u_posbuf.u_buffer1.u_ram: pin edge at x = 114.446 um, zone 113.366 to 114.521 um, nearest strap edge 0.661 um away
    u_posbuf.u_buffer1.u_ram: 110 supply bars, each on at least 8 vias of its net
    73837 passed, 0 failed                       (revision B's lane floorplan check)
    lane_supply_pins 976, floorplan check: PASS  (revision B's top floorplan check)
    PASS, 587 signal pins as in build/pfx_top/final.def
    PASS, 432 signal pins as in build/pfx_lane/final.def, moved -3.510 um in y

The planted failing cases of each check failed as they must (the unreset flop, the SLVT-heavy netlist, the cut chain, the missing SPEF, the moved pin).

The flat timing miss
--------------------

Each of the 18 failing hold paths that the report lists ends at a ``u_out_stage.feat_data[*]`` register and starts at the input port ``feat_ready`` (total -169.7 ps at the fast corner, -5.0 ps worst at the slow one). The SDC sets the port's minimum input delay to 0 from the mean clock arrival of the port registers. Flat timing takes that edge at a register of ``u_lane5`` (276.9 ps at the fast corner), while the output stage's registers are clocked at 352.8 ps, at the end of the deepest branch of the top's tree: the data path has 76 ps to cover 89 ps. Sign-off of the top reads the same path at +5.3 ps, since there the lanes are their timing views; the layout tool's repair, with a hold margin of 12 ps in revision A, aimed at that view. In release 1.0 the top's clock skew was 81.3 ps and flat timing read +9.7 ps; this layout's tree came out at 117.8 ps, and the miss followed. Revision B's top repairs with a 20 ps margin and passes at +4.9 ps on the same port.

So release 1.1 is signed off by the sign-off command at all four levels, and misses the project's own flat hold check at revision A by 13.4 ps.

Before and after
----------------

Release 1.0 is commit 9331ca2 (runs/release_1_0.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - verdicts, lane A, lane B, top A, top B
     - PASS, PASS, OPEN, OPEN
     - PASS, PASS, PASS, PASS
   * - top DRC markers outside stock classes, default draw (A, B)
     - 8, 8 (M4.S.2)
     - 0, 0
   * - top DRC M4.S.2 markers, further draws (A seed 2, A seed 3, B seed 2)
     - 16, 2, not drawn
     - 0, 0, 0
   * - setup slack, lane A, lane B, top A, top B
     - +41.5, +47.8, +48.4, +27.6 ps
     - +48.4, +47.3, +35.9, +23.3 ps
   * - hold slack, lane A, lane B, top A, top B
     - +10.0, +10.4, +9.4, +18.0 ps
     - +10.2, +9.9, +5.3, +19.6 ps
   * - static drop, lane A, lane B, top A, top B
     - 0.08%, 0.08%, 0.40%, 0.41%
     - 0.10%, 0.10%, 0.39%, 0.42%
   * - flat timing, revision A (setup, hold)
     - +34.0, +9.7 ps, PASS
     - +25.4, -13.4 ps, FAIL
   * - flat timing, revision B (setup, hold)
     - +16.9, +10.1 ps, PASS
     - +18.8, +4.9 ps, PASS
   * - clock skew, top A, top B
     - 81.3, 73.6 ps
     - 117.8, 80.0 ps
   * - power on the workload, top A, top B
     - 126.51, 126.93 mW
     - 125.89, 126.45 mW
   * - placed cells, lane A, top A own
     - 25,270, 37,297
     - 24,924, 37,398
   * - mutants caught, top, lane
     - 27 of 30, 30 of 30
     - 27 of 30, 30 of 30
   * - make signoff exit status
     - 0
     - 2 (flat timing, revision A)

Static drop at the lane rose from 0.08% to 0.10% against its 1%. The lane's placement differs from release 1.0 throughout, since the strap places steer placement and repair.
