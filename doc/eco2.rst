PFX ECO2
========

ECO2 scores a field with no covering span, or with no pair hit, as 0, so that firmware no longer spends a segment of the score table on distance 65535. ``ID`` becomes 0x50465803. The change is metal-only: it rewires spare cells of the ECO1 top of each revision, ``pfx_top_eco2`` from ``pfx_top_eco1`` and ``pfx_top_revb_eco2`` from ``pfx_top_revb_eco1``, and every cell, fill included, keeps its master, place and orientation. ``make eco2`` builds both ECO2 tops.

What changed
------------

- ``eco/eco2`` holds patches of the RTL, the testbench and the model, which make applies after ECO1's to a copy in ``build/eco2``. The copy is synthesized only to serve sign-off's equivalence checks.
- ``span_score`` is 0 when ``span`` is all ones, and ``gap_score`` is 0 when ``pair_hits`` is 0. The patch holds each pipeline's clamp zero net high for such a record, which gives 0 in all 16 bits (PFX design specification, ECO2).
- The logic patch (``eco/eco2/logic.txt``) is written against the ECO1 netlist. It takes 12 spare gates, four NOR4, three NAND4, one NAND2, one NOR3, one inverter and two OR2, and moves one pin of the held data's next-state gate for ``ID``.
- The ECO stage moves the pins and routes the nets that lost or gained a pin on M2 to M7, with every cell fixed and untouched. No repair runs.
- The testbench gains the ``missing_scores`` test, and its reference and the model score the new way in every run. The test runs after ``backpressure`` of seed 15 in one run (``+then=missing_scores +then_seed=10``), so the level's twelve runs hold every run of the ECO1 level, both ``backpressure`` seeds included. The ``registers`` run takes ``table_write`` after it in the same way at both ECO levels.

Figures
-------

The figures below are the sign-off runs of the ECO1 and ECO2 tops of commit fbb6712's sources in the working build (runs/score_table.rst). Release 1.6's patch, which gated each clamp's select with an AND2 on that ECO1 netlist, runs at commit cb03403 (runs/release_1_6.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ``pfx_top_eco1``
     - ``pfx_top_eco2``
     - ``pfx_top_revb_eco1``
     - ``pfx_top_revb_eco2``
   * - setup, hold at sign-off
     - not negative
     - +65.4, +9.3 ps
     - +65.4, +9.3 ps
     - +72.4, +8.7 ps
     - +72.4, +8.7 ps
   * - score path through a zero net, SS
     - reported before and after
     - +165.4 ps
     - +106.5 ps
     - +163.0 ps
     - +102.8 ps
   * - read path, ``access_address`` to ``read_data``
     - reported before and after
     - +122.0 ps
     - +122.0 ps
     - +124.1 ps
     - +124.1 ps
   * - flat timing, setup and hold
     - not negative
     - +37.5, +4.2 ps
     - +37.5, +3.9 ps
     - +35.2, +3.7 ps
     - +35.2, +3.7 ps
   * - clock skew, taps' means
     - at most 50 ps, within 20 ps
     - 36.4 ps, 8.9 ps
     - 36.4 ps, 8.9 ps
     - 32.7 ps, 9.8 ps
     - 32.7 ps, 9.8 ps
   * - frozen against the ECO1 top
     - base layers, pins, pin order, outline: 0 changes
     -
     - 0, 0, 0, 0; V7, M8, V8, M9 unchanged
     -
     - 0, 0, 0, 0; V7, M8, V8, M9 unchanged
   * - cells added, removed, resized, moved
     - all 0
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - nets touched, rerouted
     - reported, each extra net with its reason
     -
     - 46, 62
     -
     - 46, 49
   * - scan
     - chains unchanged, each shifted
     - 35 chains of at most 1,359 flops
     - the same, each shifted
     - 35 chains of at most 1,359 flops
     - the same, each shifted
   * - power on the workload, static drop
     - reported, drop at most 2%
     - 125.68 mW, 0.38%
     - 125.68 mW, 0.38%
     - 125.99 mW, 0.39%
     - 125.99 mW, 0.39%
   * - throughput, positions per 1,000 cycles
     - at least 7,800, ECO2 testbench
     - 7,929
     - 7,929
     - 7,929
     - 7,929
   * - equivalence, DRC, LVS
     - clean, final netlist proved equal to the patched RTL
     - clean
     - equiv, rtl, DRC and LVS pass; the equivalence job proves the final ECO2 netlist
     - clean
     - the same

The OR gate with its wires costs the score path 59 ps at revision A (+165.4 to +106.5 ps) and 60 ps at B (+163.0 to +102.8 ps) in the flow's timing. The worst setup path of each top is elsewhere. The testbench's ``missing_scores`` test and its reference's new scoring in every run pass on both routed ECO2 netlists in sign-off's gate-level runs.

Spares used
-----------

The patch takes 12 gates at each revision from groups 17 and 18, next to the score unit at the spine's east end. Distances run from the spare's centre to the farthest cell that drives it and to the farthest cell that it drives (``eco_edits.rpt`` in each ECO2 build folder).

.. list-table::
   :header-rows: 1

   * - gate
     - function
     - spare at A
     - from inputs, to loads at A
     - from inputs, to loads at B
   * - ``span_ones0`` to ``span_ones3``
     - NOR4
     - g17 and g18
     - 9.2 to 34.4 um, 2.6 to 29.4 um
     - 7.1 to 34.5 um, 0.9 to 30.4 um
   * - ``span_kept``
     - NAND4
     - g17
     - 29.4 um, 0.5 um
     - 30.4 um, 1.1 um
   * - ``gap_hits0``, ``gap_hits1``
     - NAND4
     - g18
     - 17.7 to 22.7 um, 30.2 to 30.3 um
     - 17.3 to 24.1 um, 27.5 to 29.1 um
   * - ``gap_hits2``
     - NAND2
     - g18
     - 17.7 um, 29.0 um
     - 18.2 um, 27.7 um
   * - ``gap_none``, ``span_missing``
     - NOR3, INV
     - g17
     - 30.3 and 0.5 um, 2.8 and 1.4 um
     - 29.1 and 1.1 um, 1.2 and 2.0 um
   * - ``span_zero``
     - OR2
     - g17
     - 12.7 um, 12.0 um
     - 9.3 um, 9.8 um
   * - ``gap_zero``
     - OR2
     - g17
     - 8.5 um, 8.6 um
     - 8.5 um, 7.6 um

The compare gates reach registers up to 35 um away, beyond R, which their slack of several hundred ps allows. 710 spares are left at each revision: 634 gates, 38 flops and 38 ties.

Routing
-------

The ECO stage takes up the wires of 34 existing nets, the two zero nets, the 26 register outputs that the compares read, four tie nets and the two nets of the rewired pin, and routes them with the 12 new nets. ``make check-eco2-wires`` compares every net's wires and vias with the ECO1 top. The router also moved 16 other nets at revision A and 3 at B, each to make room beside a new wire. All but one lie within 1 um of one; the farthest, beside the rewired pin's net ``eco1_net53`` at A, lies 1.512 um away, and the check allows 2 um (runs/score_table.rst).

The change's shapes lie on V1 and M2 to M7 with their vias. M1 has no wire in either top. It gains only the V1 cuts that land the new connections on the cells' M1 pins (which sign-off counts as M1 changes by their landings), and V7, M8, V8, M9 and every supply wire are the ECO1 top's. A chip on an ECO1 top therefore takes ECO2 with new masks from V1 to M7.
