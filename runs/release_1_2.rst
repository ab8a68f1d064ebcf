Release 1.2
===========

Release 1.2 is commit d33554d. We cloned it into an empty folder, linked its build folder to an empty folder under /var/cache, and ran ``make signoff THREADS=8`` once, as one command, with an empty HOME. It started at 03:51:29 UTC and ended at 05:34:26 UTC on 2026-12-24 (6,177 s), with exit status 0. Both lanes are SIGNOFF PASS. Both tops are SIGNOFF OPEN with one open item each, the project's own goal of 33,000 cells, which signoff/pending lists. Every own check passes.

The release changes the top's layout only. The lanes were rebuilt from the same design files with the changed flow and came out byte for byte as in release 1.1 (GDS sha256 846f6481... at revision A, 758c2e62... at revision B). The top of revision A is byte for byte trial 10 of runs/top_repairs.rst (GDS sha256 620b8610...).

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - both revisions from RTL to GDS and hand-off views, revision B as the ECO
     - 03:51 to 03:58
   * - sign-off of both lanes, side by side, 7 cores each
     - 03:58 to 04:18
   * - sign-off of both tops, side by side, 7 cores each (DRC about 50 minutes of each)
     - 04:18 to 05:10
   * - own checks of both revisions
     - 05:10 to 05:34

A DRC run of sign-off on trial 9's top (``--only drc``, 6 cores) shared the machine until 04:10, when we stopped it, so the lanes' sign-off took longer than in release 1.1.

Sign-off
--------

::

    SIGNOFF PASS pfx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pfx_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN pfx_top_revb (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The open goal at each top:

::

    OPEN  goals        5 of 6 items passed, 0 s
            fail placed_cells: 33131 (at most 33000) [open: ...]
    OPEN  goals        6 of 7 items passed, 0 s          (revision B)
            fail placed_cells: 33397 (at most 33000) [open: ...]

The tops' DRC at the default draw:

::

    pfx_top       PASS drc, 3 of 3 items, 3118 s; the deck ran on 202 of the die's 1008 windows; 184612 markers in 13 stock rules
    pfx_top_revb  PASS drc, 3 of 3 items, 2947 s; the deck ran on 191 of the die's 952 windows; 185434 markers in 13 stock rules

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
     - OPEN
     - OPEN
   * - placed cells
     - 24,924
     - 25,262
     - 33,131
     - 33,397
   * - setup slack (SS)
     - +48.4 ps
     - +47.3 ps
     - +58.1 ps
     - +39.4 ps
   * - hold slack (worst corner)
     - +10.2 ps
     - +9.9 ps
     - +5.1 ps
     - +13.7 ps
   * - clock skew
     - 31.7 ps
     - 32.1 ps
     - 60.7 ps
     - 65.1 ps
   * - power on the workload
     - 14.42 mW
     - 14.44 mW
     - 125.57 mW
     - 125.88 mW
   * - static drop
     - 0.10%
     - 0.10%
     - 0.39%
     - 0.39%

The tops' worst paths at sign-off:

::

    pfx_top       setup  +58.1 ps  u_score.pipeline[1].distance_index[3] to u_score.pipeline[1].index[3]   (feat_ready: +64.6 ps)
    pfx_top       hold    +5.1 ps  hit_tvalid to u_dispatch.entry_valid[0]                              (func, FF)
    pfx_top_revb  setup  +39.4 ps  feat_ready to u_out_stage.write_pointer[2]
    pfx_top_revb  hold   +13.7 ps  u_score.pipeline[0].slope_read[15] to u_score.pipeline[1].slope_read[15]  (func, FF)
    port skew     14.8 ps (A) and 16.3 ps (B) at SS, at most 58.8 ps, 0 of 739 port registers over

Own checks
----------

::

    four-state: PASS, 0 unknown control samples in 400 clk and 95 reg_clk cycles after reset
    slvt share: PASS, 0.00% of 232523 cells (own 33131 + 8 x lane 24924)
    slvt share: PASS, 0.00% of 235493 cells (own 33397 + 8 x lane 25262)                         (revision B)
    scan rules: PASS, each chain in one clock, 45828 flop clocks traced to clk or reg_clk            (both revisions)
    scan rules: PASS, none of 67 chain and segment ends on *_sync.stage?0?*
    scan rules: PASS, 32 block scan_in pins fed from scan_in ports through buffers
    scan rules: PASS, none longer than 1400 flops
    scan shift: PASS, pfx_top: 35 chains of 81 to 1346 flops, 45828 flops in all; 5762 shifted bits right, each chain at its traced length and parity
    flat timing: PASS, setup WNS 37.5 ps (func/slow, inside u_lane6), hold WNS 3.6 ps (func/fast, hit_tvalid to u_dispatch.entry_valid[0]), 232539 cells flat
    flat timing: PASS, setup WNS 29.6 ps (func/slow, u_score.pipeline[0].slope_read[31] to product_low[40]), hold WNS 12.0 ps (func/fast, inside u_lane6), 235509 cells flat   (revision B)

Each check's planted failing case failed as it must: the scan rules on a ``reg_clk`` flop in chain 33, an open clock pin, chain 34 ending on a synchronizer's first stage, a top flop ahead of ``u_lane1.scan_in[1]`` and a length limit of 1,000; the shift on a cut chain; the flat timing on a missing SPEF; the floorplan checks and the pin comparison on their cases.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, A / B
     - release 1.2, A / B
   * - top verdict
     - PASS / PASS
     - OPEN / OPEN (cell goal pending)
   * - top setup slack at sign-off
     - +15.3 / +5.7 ps
     - +58.1 / +39.4 ps
   * - top hold slack at sign-off
     - +14.5 / +9.8 ps
     - +5.1 / +13.7 ps
   * - flat setup, hold
     - +30.6, +10.7 / +12.3, +10.1 ps
     - +37.5, +3.6 / +29.6, +12.0 ps
   * - top own cells, routed
     - 38,113 / 38,089
     - 33,131 / 33,397
   * - hold cells of the top
     - 5,420 / 5,728
     - 1,841 / 1,970
   * - longest scan chain
     - 3,610 flops
     - 1,346 flops
   * - clock skew at sign-off
     - 44.5 / 50.8 ps
     - 60.7 / 65.1 ps
   * - power on the workload
     - 126.09 / 126.29 mW
     - 125.57 / 125.88 mW
   * - static drop
     - 0.39 / 0.41%
     - 0.39 / 0.39%
   * - lane GDS
     - 846f6481... / 758c2e62...
     - the same
   * - mutants of the top (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Cells of the top by origin and by what the repairs serve, release 1.1 against release 1.2 (``make DESIGN=pfx_top [REVISION=b] top-breakdown BREAKDOWN_BUILD=...`` on each release's build; release 1.1 in runs/top_breakdown.rst):

.. list-table::
   :header-rows: 1

   * - origin
     - release 1.1, A / B
     - release 1.2, A / B
   * - synthesis
     - 22,363 / 22,363
     - 22,374 / 22,374
   * - scan
     - 3 / 3
     - 40 / 40
   * - clock tree
     - 685 / 685
     - 625 / 625
   * - port buffers
     - 509 / 509
     - 577 / 520
   * - design repair
     - 7,462 / 6,692
     - 4,813 / 4,784
   * - setup repair
     - 1,667 / 2,105
     - 2,857 / 3,080
   * - hold repair
     - 5,420 / 5,728
     - 1,841 / 1,970
   * - ties
     - 4 / 4
     - 4 / 4
   * - total
     - 38,113 / 38,089
     - 33,131 / 33,397

.. list-table::
   :header-rows: 1

   * - repair cells serving
     - release 1.1, A / B
     - release 1.2, A / B
   * - chain hops
     - 3,455 / 3,724
     - 564 / 666
   * - scan enable tree
     - 676 / 621
     - 617 / 658
   * - reset trees
     - 129 / 119
     - 94 / 96
   * - port paths
     - 1,817 / 1,907
     - 1,340 / 1,333
   * - score table read-back
     - 1,229 / 1,170
     - 806 / 838
   * - nets along the spine
     - 2,474 / 2,359
     - 2,116 / 2,121
   * - other
     - 4,769 / 4,625
     - 3,974 / 4,122

At revision A the chain hops carry 550 hold cells on 490 of 7,265 hops, every one of them between flops on different clock leaves (927 hops cross leaves), against 3,443 cells on 3,015 of 7,297 hops in release 1.1. The ``feat_ready`` tree holds no hold cell. Setup repair grew by 1,190 cells, for the margin of 20 ps that release 1.1 did not have.

Open
----

- The cell goal of 33,000 is missed by 131 and 397 cells and stays pending at both tops. runs/top_repairs.rst records the attempts.
- Sign-off's clock skew over the top's registers grew. The tap delay buffers set the taps' means, and the pair behind the larger figure has not been traced.

Further DRC draws
-----------------

``make drc-draws`` on the release build, right after the release run (05:37:09 to 06:26:44 UTC, 2,975 s, exit status 0, three draws side by side with 5 cores each; CI of commit e85c8e6 shared the machine until 05:59):

::

    pfx_top seed 2       PASS drc, 3 of 3 items, 2938 s; 202 of 1008 windows; 179165 markers in 13 stock rules
    pfx_top seed 3       PASS drc, 3 of 3 items, 2973 s; 202 of 1008 windows; 182250 markers in 13 stock rules
    pfx_top_revb seed 2  PASS drc, 3 of 3 items, 2770 s; 191 of 952 windows; 183333 markers in 13 stock rules

No draw, the default ones included, holds an M4.S.2 marker. The top of revision A has 340 ``HB4xp67`` cells, the only fractional-drive cells in the layouts, and no draw found a marker outside the stock classes.

