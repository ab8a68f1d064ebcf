Release 1.5
===========

Release 1.5 adds ECO1, the idle status register, as a functional ECO on the released routed top of each revision (``pfx_top_eco1``, ``pfx_top_revb_eco1``), beside the unchanged six levels of release 1.4. It is commit 58401d1. We cloned it into an empty folder, linked its build folder to an empty folder under /var/cache, and ran ``make signoff THREADS=8`` once, as one command, with an empty HOME, on a machine with no other run but the separate sign-off of ``pfx_top_revb`` below. It started at 00:14:07 UTC on 2026-12-25 and ended at 04:05:36 UTC (13,889 s), with exit status 2.

The run did not end clean. Of its three top sign-off runs side by side at 5 cores, the kernel killed ``pfx_top_revb``'s at 01:06:34 UTC for want of memory (``Killed``, exit 137, the sign-off process at 8.5 GB with the machine's 47 GB full), eight minutes in. The run went on with the other levels, and at 01:09 we added 16 GB of swap to the machine, which no later step used. ``pfx_top_revb`` was then signed off alone on the same build with ``make signoff-pfx_top_revb`` (02:05:56 to 03:10:06 UTC, exit 0, beside the run's last top). Its verdict and figures equal release 1.4's. Since commit cc87017, ``make signoff`` runs two tops side by side in place of three.

The six released GDS files are release 1.4's byte for byte, and so are their recorded figures: the run added the two ECO1 levels' rows to runs/signoff.csv and changed no other row.

.. list-table::
   :header-rows: 1

   * - GDS
     - sha256, release 1.4
     - sha256, release 1.5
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
     - f92c538b1a5e4e64...
     - f92c538b1a5e4e64...
   * - ``pfx_top_1ghz``
     - 58c3fbf10741da74...
     - 58c3fbf10741da74...
   * - ``pfx_top_eco1``
     -
     - 2e58f07adc4443f9...
   * - ``pfx_top_revb_eco1``
     -
     - a49b53172f3d9bf1...

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC, 2026-12-25)
   * - both revisions, the grade and both ECO1 tops from RTL to GDS and hand-off views, with the equivalence jobs
     - 00:14 to 00:40
   * - supply sources, sign-off of the three lanes side by side, 5 cores each
     - 00:40 to 00:57
   * - sign-off of the five tops, three at a time, 5 cores each (``pfx_top_revb`` killed at 01:06)
     - 00:57 to 03:05
   * - ``pfx_top_revb`` alone, again
     - 02:06 to 03:10
   * - own checks of both revisions, the grade and ECO1
     - 03:05 to 04:05

Sign-off
--------

::

    SIGNOFF PASS pfx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_lane_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_revb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record   (run alone, 02:06 to 03:10)

    pfx_top_eco1       PASS  frozen   placement, pins, pin order and outline of build/pfx_top/final.def: 0 changes
    pfx_top_eco1       PASS  goals    throughput 7929 (at least 7800), die area, setup 0.044655 ns, hold, clock skew
    pfx_top_eco1       PASS  mutants  30 of 30 and 19 of 20 caught; survivor 96 (control), the released top's
    pfx_top_eco1       PASS  ir       0.38243 % (at most 2)
    pfx_top_revb_eco1  PASS  frozen   placement, pins, pin order and outline of build/pfx_top_revb/final.def: 0 changes

The figures below are read from the eight sign-off reports by ``scripts/revision_table.py``.

.. list-table::
   :header-rows: 1

   * - figure
     - pfx_lane
     - pfx_lane_revb
     - pfx_lane_1ghz
     - pfx_top
     - pfx_top_revb
     - pfx_top_1ghz
     - pfx_top_eco1
     - pfx_top_revb_eco1
   * - verdict
     - PASS
     - PASS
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
     - 559.764 x 175.500 um
     - 559.764 x 168.480 um
   * - die area
     - 9,562 um2
     - 9,102 um2
     - 9,562 um2
     - 98,239 um2
     - 94,309 um2
     - 98,239 um2
     - 98,239 um2
     - 94,309 um2
   * - utilization, routed
     - 57.24%
     - 60.52%
     - 57.53%
     - 84.41%
     - 84.06%
     - 84.71%
     - 84.45%
     - 84.08%
   * - placed cells
     - 24,924
     - 25,262
     - 25,076
     - 32,613
     - 32,538
     - 35,336
     - 32,975
     - 32,777
   * - cells added, removed, resized, moved
     - n/a
     - 338, 0, 243, 12,866
     - n/a
     - n/a
     - 404, 479, 3,138, 31,900
     - n/a
     - 362, 0, 0, 0
     - 239, 0, 0, 0
   * - nets rerouted
     - n/a
     - 19,919
     - n/a
     - n/a
     - 34,675
     - n/a
     - 894
     - 615
   * - setup slack (SS)
     - +48.4 ps
     - +47.3 ps
     - +32.3 ps
     - +53.0 ps
     - +56.3 ps
     - +68.0 ps
     - +44.7 ps
     - +48.4 ps
   * - hold slack (worst corner)
     - +10.2 ps
     - +9.9 ps
     - +10.0 ps
     - +11.2 ps
     - +13.6 ps
     - +11.6 ps
     - +13.3 ps
     - +13.6 ps
   * - clock skew
     - 31.7 ps
     - 32.1 ps
     - 19.7 ps
     - 30.2 ps
     - 44.1 ps
     - 30.7 ps
     - 30.2 ps
     - 44.1 ps
   * - power on the workload
     - 14.42 mW
     - 14.44 mW
     - 17.17 mW
     - 125.46 mW
     - 125.70 mW
     - 150.09 mW
     - 125.52 mW
     - 125.76 mW
   * - static drop
     - 0.10%
     - 0.10%
     - 0.12%
     - 0.38%
     - 0.38%
     - 0.47%
     - 0.38%
     - 0.38%
   * - DRC markers outside stock classes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

ECO1 against its targets
------------------------

.. list-table::
   :header-rows: 1

   * - target
     - revision A
     - revision B
     - met
   * - SIGNOFF PASS at ``pfx_top_eco1`` and ``pfx_top_revb_eco1``, no pending row
     - PASS (30 checks)
     - PASS (30 checks)
     - yes
   * - setup and hold at sign-off, not negative
     - +44.7 ps, +13.3 ps
     - +48.4 ps, +13.6 ps
     - yes
   * - flat timing, not negative
     - +37.5 ps, +10.7 ps over 232,383 cells
     - +35.2 ps, +12.0 ps over 234,889 cells
     - yes
   * - read path ``access_address`` to ``read_data``, before and after
     - +154.9 ps, +154.3 ps
     - +134.9 ps, +129.4 ps
     - reported
   * - clock skew at most 50 ps, taps within 20 ps
     - 30.2 ps, taps 14.1 ps apart
     - 44.1 ps, taps 18.2 ps apart
     - yes
   * - released cells: none moved or removed; added, resized, rerouted
     - 362 added, 0 removed, 0 resized, 0 moved, 894 nets rerouted
     - 239, 0, 0, 0, 615
     - yes
   * - scan: every chain shifted, at most 1,400 flops, every new flop in a chain
     - 35 chains of at most 1,357 flops, 45,854 flops, each shifted
     - 35 chains of at most 1,355 flops, 45,854 flops, each shifted
     - yes
   * - new flops on ungated ``clk`` leaves with ``scan_en`` (own check)
     - 26 of 26
     - 26 of 26
     - yes
   * - power, static drop at most 2%
     - 125.52 mW, 0.38%
     - 125.76 mW, 0.38%
     - yes
   * - throughput at least 7,800 per 1,000 cycles
     - 7,929
     - 7,929
     - yes
   * - pins, outline, lanes as the released top; lane GDS release 1.4's
     - 587 of 587 pins, outline kept (frozen), lane GDS 846f6481...
     - 587 of 587, kept, 758c2e62...
     - yes
   * - equivalence, DRC, LVS clean; routed netlist equal to the patched RTL
     - equiv, rtl, DRC (default draw), LVS pass; equivalence job EQUIVALENT
     - the same
     - yes
   * - released levels' GDS equal to release 1.4's
     - all six byte for byte
     -
     - yes

Not run
-------

- ``make drc-draws`` (further DRC draws) was not run on the ECO1 tops; DRC passed at the default draw of each.
- CI was not run on commit 58401d1 on an idle machine before the release. A clean checkout of commit e7456fd, which has the same CI steps, passed its 27 steps in 943 s while two sign-off runs took 10 of the 15 cores (CI_JOBS=4, CI_LAYOUT_JOBS=4).
