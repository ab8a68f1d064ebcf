Release 1.4
===========

Release 1.4 adds the 1 GHz grade (``pfx_lane_1ghz`` under ``pfx_top_1ghz``) beside the unchanged 850 MHz release. It is commit 3856384. We cloned it into an empty folder, linked its build folder to an empty folder under /var/cache, and ran ``make signoff THREADS=8`` once, as one command, with an empty HOME, on a machine with no other run. It started at 19:11:17 UTC and ended at 21:04:25 UTC on 2026-12-24 (6,788 s), with exit status 0. All six levels are SIGNOFF PASS, with no pending row, and every own check of the three designs passes.

The four released GDS files are release 1.3's byte for byte, and so are all of the 850 MHz levels' recorded figures: runs/signoff.csv is unchanged by the run. The grade's two GDS files and its figures equal those of the working build at commit c2f0199 (runs/grade_1ghz.rst).

.. list-table::
   :header-rows: 1

   * - GDS
     - sha256, release 1.3
     - sha256, release 1.4
   * - ``pfx_lane``
     - 846f6481138bcec8...
     - 846f6481138bcec8...
   * - ``pfx_lane`` revision B
     - 758c2e62aeac06f3...
     - 758c2e62aeac06f3...
   * - ``pfx_top``
     - 3b17ddbf20097fca...
     - 3b17ddbf20097fca...
   * - ``pfx_top`` revision B
     - 3aedb90d764f28d7...
     - 3aedb90d764f28d7...
   * - ``pfx_lane_1ghz``
     -
     - f92c538b1a5e4e64...
   * - ``pfx_top_1ghz``
     -
     - 58c3fbf10741da74...

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - both revisions and the grade from RTL to GDS and hand-off views, revision B as the ECO
     - 19:11 to 19:33
   * - supply sources, sign-off of the three lanes side by side, 5 cores each
     - 19:33 to 19:49
   * - sign-off of the three tops side by side, 5 cores each (DRC 46 to 48 minutes)
     - 19:49 to 20:37
   * - own checks of both revisions and the grade
     - 20:37 to 21:04

Running three sign-off runs side by side at 5 cores each, in place of two at 7, left every figure of the 850 MHz levels as it was, DRC's draws of windows included (202 of 1,008 at revision A, 191 of 952 at revision B).

Sign-off
--------

::

    SIGNOFF PASS pfx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_lane_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    pfx_top_1ghz  PASS  drc    3 of 3 items passed, 2835 s; the deck ran on 202 of the die's 1008 windows
    pfx_top_1ghz  PASS  goals  6 of 6 items passed (setup, hold, power, clock skew, throughput, die area)
    pfx_lane_1ghz PASS  goals  4 of 4 items passed (setup, hold, power, die area)

The figures below are read from the six sign-off reports by ``scripts/revision_table.py``.

.. list-table::
   :header-rows: 1

   * - figure
     - pfx_lane
     - pfx_lane_revb
     - pfx_lane_1ghz
     - pfx_top
     - pfx_top_revb
     - pfx_top_1ghz
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - die
     - 131.166 x 72.900 um
     - 131.166 x 69.390 um
     - 131.166 x 72.900 um
     - 559.764 x 175.500 um
     - 559.764 x 168.480 um
     - 559.764 x 175.500 um
   * - die area
     - 9,562 um2
     - 9,102 um2
     - 9,562 um2
     - 98,239 um2
     - 94,309 um2
     - 98,239 um2
   * - utilization, routed
     - 57.24%
     - 60.52%
     - 57.53%
     - 84.41%
     - 84.06%
     - 84.71%
   * - placed cells
     - 24,924
     - 25,262
     - 25,076
     - 32,613
     - 32,538
     - 35,336
   * - cells added, removed, resized, moved
     - n/a
     - 338, 0, 243, 12,866
     - n/a
     - n/a
     - 404, 479, 3,138, 31,900
     - n/a
   * - setup slack (SS)
     - +48.4 ps
     - +47.3 ps
     - +32.3 ps
     - +53.0 ps
     - +56.3 ps
     - +68.0 ps
   * - hold slack (worst corner)
     - +10.2 ps
     - +9.9 ps
     - +10.0 ps
     - +11.2 ps
     - +13.6 ps
     - +11.6 ps
   * - clock skew
     - 31.7 ps
     - 32.1 ps
     - 19.7 ps
     - 30.2 ps
     - 44.1 ps
     - 30.7 ps
   * - power on the workload
     - 14.42 mW
     - 14.44 mW
     - 17.17 mW
     - 125.46 mW
     - 125.70 mW
     - 150.09 mW
   * - static drop
     - 0.10%
     - 0.10%
     - 0.12%
     - 0.38%
     - 0.38%
     - 0.47%
   * - DRC markers outside stock classes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The grade against its targets
-----------------------------

.. list-table::
   :header-rows: 1

   * - target
     - 1 GHz grade
     - met
   * - SIGNOFF PASS at ``pfx_lane_1ghz`` and ``pfx_top_1ghz``, no pending row
     - PASS (28 checks), PASS (29 checks)
     - yes
   * - setup slack at SS, sign-off, not negative
     - lane +32.3 ps, top +68.0 ps
     - yes
   * - hold slack, every mode and corner, not negative
     - lane +10.0 ps, top +11.6 ps
     - yes
   * - flat timing across the hierarchy, not negative
     - setup +37.1 ps, hold +10.9 ps over 235,960 cells
     - yes
   * - SLVT share, at most 28% at each level
     - lane 4.22%, top's own cells 15.42%, block 5.90%
     - yes
   * - lane utilization at global placement, at most 58%, outline fixed
     - 53.54% (57.53% routed, against 52.99% and 57.24% at 850 MHz)
     - yes
   * - top clock skew at sign-off at most 50 ps, taps on routed wires at SS within 20 ps
     - 30.7 ps, 11.3 ps
     - yes
   * - power on the workload, lane at most 18.7 mW, top at most 162 mW
     - 17.17 mW, 150.09 mW
     - yes
   * - static drop, lane at most 1%, top at most 2%
     - 0.12%, 0.47%
     - yes
   * - throughput, at least 7,800 positions per 1,000 cycles
     - 7,929
     - yes
   * - every signal pin of both levels at revision A's place
     - 587 of 587 (top), 432 of 432 (lane)
     - yes
   * - scan, every chain shifted at its traced length, at most 1,400 flops
     - 35 chains of 81 to 1,346 flops, 45,828 flops
     - yes
   * - equivalence, DRC at the default draws, LVS
     - sign-off equiv and rtl at both levels, and the routed netlists of both levels proved by the equivalence job with ``scan_en`` held low (lanes as boxes at the top); DRC 0 outside stock classes; LVS clean
     - yes

The grade's top has 35,336 own cells against release 1.3's 32,613 (``make DESIGN=pfx_top GRADE=1ghz top-breakdown``). Its synthesis gives 22,645, and the setup repair 5,085, of which 3,267 on the global routes of the register read path (runs/grade_1ghz.rst). The rest are port buffers (577), design repair (4,801), the clock tree (638), hold repair (1,545), scan (41) and ties (4).

::

    origin          cells  synthesis  place  cts  route  routed repair
    synthesis       22645      22645      0    0      0              0
    scan               41          0      0   41      0              0
    clock tree        638          0      0  636      0              2
    port buffers      577          0    577    0      0              0
    design repair    4801          0   4736   65      0              0
    setup repair     5085          0   1599  219   3267              0
    hold repair      1545          0      0    1     38           1506
    ties                4          1      3    0      0              0
    total           35336      22646   6915  962   3305           1508

Own checks
----------

The grade's own checks (``make checks-grade``), from the run's log:

::

    slvt share: PASS, 5.90% of 235944 cells (own 35336 + 8 x lane 25076; R 178141, L 43881, SL 13922)
    slvt share: PASS, 4.22% of 25076 cells (lane; R 19065, L 4952, SL 1059)
    slvt share: PASS, 15.42% of 35336 cells (top's own; R 25621, L 4265, SL 5450)
    scan shift: PASS, pfx_lane: 4 chains of 1204 flops; 512 shifted bits right, each chain at its traced length and parity
    scan rules: PASS, each chain in one clock; none of 67 chain and segment ends on a synchronizer's first stage;
                32 block scan_in pins fed from scan_in ports through buffers; 35 chains; none longer than 1400 flops
    scan shift: PASS, pfx_top: 35 chains of 81 to 1346 flops, 45828 flops in all; 5762 shifted bits right
    flat timing: PASS, setup WNS 37.1 ps (func/slow, inside u_lane1), hold WNS 10.9 ps (func/fast, inside u_lane3), 235960 cells flat
    four-state: PASS, 0 unknown control samples in 400 clk and 95 reg_clk cycles after reset (grade netlists)
    utilization at global placement 53.54% (at most 58%); floorplan check: PASS (lane, top)
    tap spread: PASS, 11.3 ps at slow (at most 20 ps)
    pins: PASS, 587 signal pins as in revision A's top; 432 as in revision A's lane

The checks of both 850 MHz revisions gave release 1.3's figures (flat timing +37.5/+10.7 ps at revision A and +35.2/+12.0 ps at revision B, taps 14.1 and 18.1 ps apart, SLVT 0.00%). Each check's planted failing case failed as it must, the new ones included: the utilization ceiling of a fixed outline on the planted floorplan of 60.60%, and the SLVT share of a top's own cells on the planted top of half SLVT cells.

Before and after
----------------

Every figure of the four 850 MHz levels is release 1.3's (runs/release_1_3.rst), so this release has no before-and-after table of its own. doc/grade.rst sets the grade's figures beside revision A's.

CI
--

``.ci/run`` on a clean checkout with an empty HOME, on an otherwise idle machine, passed the lock step and 23 steps with none failed. The steps after the lock took 657 s on commit 3856384 (18:47 to 18:58 UTC, before the release run) and 619 s on commit 19cb59a, which adds this record (21:20 to 21:31 UTC). The grade's six steps took 171 s and 157 s of the layout steps, which run beside the simulations (top function 555 s and 517 s).

What was not run
----------------

- DRC of the grade's top ran at the default draw only. The further draws of ``make drc-draws`` name the 850 MHz tops alone and were not run in this release.
- The grade has no revision B.
- LVS and DRC of the SRAM's own layout are the chip's, as in every release, since the kit ships only its abstract.
