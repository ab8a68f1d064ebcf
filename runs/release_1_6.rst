Release 1.6
===========

Release 1.6 adds 19 groups of spare cells to the ECO1 tops of both revisions and ECO2, a metal-only change on them (``pfx_top_eco2``, ``pfx_top_revb_eco2``), beside the six levels of release 1.4. It is commit cb03403. We cloned it into an empty folder, linked its build folder to an empty folder under /var/cache, and ran ``make signoff THREADS=8`` once, as one command, with an empty HOME. It started at 15:22:21 UTC on 2026-12-25 and ended at 19:49:04 UTC, with exit status 0.

The machine was not idle. Beside the run, at lower priority (nice 10 and 19) except where named, we built the levels of the new score unit in another build folder (runs/score_table.rst), ran that folder's function checks and gate-level tests, a clean-checkout rehearsal of CI from 18:50 (nice 10, 4 jobs), and from 19:25 a sign-off of the new ``pfx_top`` at 7 cores, at normal priority, beside this run's last top. No step of this run failed for want of memory.

The six released GDS files are release 1.4's byte for byte, and so are their recorded figures: the run wrote the ECO1 tops' rows again with the spare cells, added the two ECO2 levels' rows, and changed no other row of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - GDS
     - sha256, release 1.4 and 1.5
     - sha256, release 1.6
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
     - 2e58f07adc4443f9... (release 1.5, no spares)
     - 46a8291ea44ca4be...
   * - ``pfx_top_revb_eco1``
     - a49b53172f3d9bf1... (release 1.5, no spares)
     - 63eae498425800e1...
   * - ``pfx_top_eco2``
     -
     - 9da9774d0dddf6b5...
   * - ``pfx_top_revb_eco2``
     -
     - b69cd36bbbe256a9...

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC, 2026-12-25)
   * - all ten levels from RTL to GDS and hand-off views, with the equivalence jobs
     - 15:22 to 16:03
   * - supply sources; sign-off of the three lanes side by side, 5 cores each
     - 16:03 to 16:30
   * - sign-off of the seven tops, two at a time, 7 cores each: ``pfx_top`` and ``pfx_top_revb``; ``pfx_top_1ghz`` and ``pfx_top_eco1``; ``pfx_top_revb_eco1`` and ``pfx_top_eco2``; ``pfx_top_revb_eco2``
     - 16:30 to 17:28, 17:25 to 18:24, 18:22 to 19:11, 19:05 to 19:49
   * - own checks of both revisions, the grade, ECO1 and ECO2, at one core beside the tops
     - 16:30 to 19:31

Sign-off
--------

::

    SIGNOFF PASS pfx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_lane_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_revb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top_revb_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which writes the rows in place of comparing them.

The figures below are read from the ten sign-off reports by ``scripts/revision_table.py``.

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
     - pfx_top_eco2
     - pfx_top_revb_eco2
   * - verdict
     - PASS
     - PASS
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
     - 98,239 um2
     - 94,309 um2
   * - utilization, routed
     - 57.24%
     - 60.52%
     - 57.53%
     - 84.41%
     - 84.06%
     - 84.71%
     - 84.54%
     - 84.18%
     - 84.54%
     - 84.18%
   * - placed cells
     - 24,924
     - 25,262
     - 25,076
     - 32,613
     - 32,538
     - 35,336
     - 33,727
     - 33,499
     - 33,727
     - 33,499
   * - cells added, removed, resized, moved
     - n/a
     - 338, 0, 243, 12,866
     - n/a
     - n/a
     - 404, 479, 3,138, 31,900
     - n/a
     - 1,114, 0, 0, 0
     - 961, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - n/a
     - 19,919
     - n/a
     - n/a
     - 34,675
     - n/a
     - 1,654
     - 1,043
     - 49
     - 48
   * - setup slack (SS)
     - +48.4 ps
     - +47.3 ps
     - +32.3 ps
     - +53.0 ps
     - +56.3 ps
     - +68.0 ps
     - +45.2 ps
     - +47.6 ps
     - +44.5 ps
     - +48.1 ps
   * - hold slack (worst corner)
     - +10.2 ps
     - +9.9 ps
     - +10.0 ps
     - +11.2 ps
     - +13.6 ps
     - +11.6 ps
     - +13.3 ps
     - +12.4 ps
     - +13.3 ps
     - +12.4 ps
   * - clock skew
     - 31.7 ps
     - 32.1 ps
     - 19.7 ps
     - 30.2 ps
     - 44.1 ps
     - 30.7 ps
     - 30.1 ps
     - 44.1 ps
     - 29.9 ps
     - 44.2 ps
   * - power on the workload
     - 14.42 mW
     - 14.44 mW
     - 17.17 mW
     - 125.46 mW
     - 125.70 mW
     - 150.09 mW
     - 125.58 mW
     - 125.81 mW
     - 125.58 mW
     - 125.81 mW
   * - static drop
     - 0.10%
     - 0.10%
     - 0.12%
     - 0.38%
     - 0.38%
     - 0.47%
     - 0.38%
     - 0.38%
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
     - 0
     - 0

Spare cells and ECO2 against their targets
------------------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - revision A
     - revision B
     - met
   * - SIGNOFF PASS at the ECO1 tops with spares and at the ECO2 tops, no pending row
     - PASS, PASS (30 checks each)
     - PASS, PASS (30 checks each)
     - yes
   * - ECO1 frozen: no released cell moved, removed or resized
     - 1,114 added (722 spares, 197 the change, 195 hold buffers), 0, 0, 0; 1,654 nets rerouted (release 1.5: 894)
     - 961 added (722, 197, 42), 0, 0, 0; 1,043 nets rerouted (release 1.5: 615)
     - yes
   * - ECO2 frozen: base layers, pins, pin order, outline 0 changes; cells added, removed, resized, moved all 0
     - 0 changes; V7, M8, V8 and M9 unchanged; 0, 0, 0, 0; 49 nets rerouted
     - 0 changes; V7, M8, V8 and M9 unchanged; 0, 0, 0, 0; 48 nets rerouted
     - yes
   * - setup and hold at sign-off, not negative (ECO1, ECO2)
     - +45.2 / +13.3 ps, +44.5 / +13.3 ps
     - +47.6 / +12.4 ps, +48.1 / +12.4 ps
     - yes
   * - score path (stage 4 through the clamp select to the output stage), before and after ECO2
     - +157.1, +101.3 ps
     - +107.6, +52.4 ps
     - reported
   * - read path ``access_address`` to ``read_data``, before and after ECO2
     - +152.7, +152.7 ps
     - +129.2, +129.2 ps
     - reported
   * - clock skew at most 50 ps (ECO1, ECO2)
     - 30.1, 29.9 ps
     - 44.1, 44.2 ps
     - yes
   * - spare rule, R = 25 um (``make check-spares``)
     - worst reach 20.943 um; 722 spares, 2.19% of own cells; channels up to 87.3 um from a spare
     - worst reach 24.464 um; 722, 2.20%; channels up to 83.8 um
     - yes
   * - spares used by ECO2, spares left, nets touched
     - 12 (four NOR4, three NAND4, one NAND2, one NOR3, one INV, two AND2), 710 left; 46 touched (12 new)
     - the same
     - reported
   * - power, static drop at most 2% (ECO1, ECO2)
     - 125.58 mW, 0.38%; 125.58 mW, 0.38%
     - 125.81 mW, 0.38%; 125.81 mW, 0.38%
     - yes
   * - throughput at least 7,800 per 1,000 cycles, ECO2 testbench
     - 7,929
     - 7,929
     - yes
   * - equivalence, DRC, LVS clean; each routed ECO2 netlist proved equal to the patched RTL
     - equiv, rtl, DRC (default draw), LVS pass; the equivalence job EQUIVALENT
     - the same
     - yes
   * - released levels' GDS equal to release 1.4's
     - all six byte for byte
     -
     - yes

The ECO2 levels' bench runs both ``backpressure`` seeds: the twelfth run, ``+test=backpressure +seed=15 +then=missing_scores +then_seed=10``, passed in Verilator in sign-off's ``bench`` and on the routed netlist in ``gatesim`` from four start states, at both revisions. Its ``missing_scores`` part counted 9 empty records, 128 fields with a term absent, 14 covering spans of 65535, 275 fields with no pair hit, 4 gaps of 65535 and 8 of 65534. The mutants check of every top kept survivor 96 alone, which we hold equivalent (runs/sram_word_check.rst).

Own checks
----------

``make signoff-checks`` at one core ended with status 0 at 19:31. Its parts for the new levels read:

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - spare rule (``make check-spares``), with the two planted cases failing
     - worst reach 20.943 um, set by two-input gates
     - worst reach 24.464 um, set by flops
   * - scan shift of the ECO1 and ECO2 tops
     - 35 chains of 81 to 1,361 flops, 45,892 flops, each at its traced length and parity
     - 35 chains of 81 to 1,357 flops, 45,892 flops
   * - flat timing of the ECO1 and ECO2 tops
     - setup +37.5 ps, hold +10.7 ps
     - setup +35.2 ps, hold +12.0 ps
   * - taps' means on the routed tops, at most 20 ps apart
     - 14.1 ps
     - 18.2 ps
   * - read path after ECO1 and after ECO2
     - +152.7, +152.7 ps
     - +129.2, +129.2 ps
   * - ECO2 wire check (``make check-eco2-wires``), with five planted cases failing
     - PASS
     - PASS
   * - pins of the ECO2 tops against the released tops
     - 587 signal pins as released
     - 587 signal pins as released
   * - four-state reset on the resynthesized ECO2 netlist
     - 0 unknown control samples
     -

Not run
-------

- ``make drc-draws`` (further DRC draws) was not run; DRC passed at the default draw of each level.
- CI was not run on commit cb03403 itself. A clean checkout of commit 3da90c9, which adds the new score unit's checks, ran ``.ci/run`` with an empty HOME beside this run, at nice 10 with CI_JOBS=4 and CI_LAYOUT_JOBS=4: 33 steps passed in 2,921 s (18:50 to 19:39 UTC).
