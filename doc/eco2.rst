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

The figures below are release 1.6's (commit cb03403, runs/release_1_6.rst), against the ECO1 tops with spares of the same run, and equal those of the working build's sign-off runs (runs/eco2.rst). Release 1.6's patch forced each pipeline's clamp select low with an AND2 on that netlist's select; the OR2 patch above, written for the new score unit's netlist, is recorded with its flow figures in runs/score_table.rst and is not signed off.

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
     - +45.2, +13.3 ps
     - +44.5, +13.3 ps
     - +47.6, +12.4 ps
     - +48.1, +12.4 ps
   * - score path through a clamp select, SS
     - reported before and after
     - +157.1 ps
     - +101.3 ps
     - +107.6 ps
     - +52.4 ps
   * - read path, ``access_address`` to ``read_data``
     - reported before and after
     - +152.7 ps
     - +152.7 ps
     - +129.2 ps
     - +129.2 ps
   * - flat timing, setup and hold
     - not negative
     - +37.5, +10.7 ps
     - +37.5, +10.7 ps
     - +35.2, +12.0 ps
     - +35.2, +12.0 ps
   * - clock skew, taps' means
     - at most 50 ps, within 20 ps
     - 30.1 ps, 14.1 ps
     - 29.9 ps, 14.1 ps
     - 44.1 ps, 18.2 ps
     - 44.2 ps, 18.2 ps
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
     - 46, 49
     -
     - 46, 48
   * - scan
     - chains unchanged, each shifted
     - 35 chains of at most 1,361 flops
     - the same, each shifted
     - 35 chains of at most 1,357 flops
     - the same, each shifted
   * - power on the workload, static drop
     - reported, drop at most 2%
     - 125.58 mW, 0.38%
     - 125.58 mW, 0.38%
     - 125.81 mW, 0.38%
     - 125.81 mW, 0.38%
   * - throughput, positions per 1,000 cycles
     - at least 7,800, ECO2 testbench
     - 7,929
     - 7,929
     - 7,929
     - 7,929
   * - equivalence, DRC, LVS
     - clean, routed netlist proved equal to the patched RTL
     - clean
     - equiv, rtl, DRC and LVS pass; the equivalence job proves the routed ECO2 netlist
     - clean
     - the same

In release 1.6 the select's gate, with its wires to a spare about 17 um away and back, cost the score path 56 ps at revision A and 55 ps at B. The worst setup path of each top is elsewhere and moves by under 1 ps. The testbench's ``missing_scores`` test and its reference's new scoring in every run pass on both routed ECO2 netlists in sign-off's gate-level runs (24 of 24).

Spares used
-----------

Release 1.6's patch took 12 gates at each revision from groups 17 and 18, next to the score unit at the spine's east end. Distances run from the spare's centre to the farthest cell that drives it and to the farthest cell that it drives (``eco_edits.rpt`` in each ECO2 build folder).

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
     - 11.5 to 36.9 um, 0.3 to 30.2 um
     - 9.2 to 36.8 um, 2.0 to 29.1 um
   * - ``span_kept``
     - NAND4
     - g17
     - 30.2 um, 1.3 um
     - 29.1 um, 0.5 um
   * - ``gap_hits0``, ``gap_hits1``
     - NAND4
     - g18
     - 11.2 to 32.2 um, 28.3 to 28.7 um
     - 11.6 to 30.7 um, 25.9 to 27.6 um
   * - ``gap_hits2``
     - NAND2
     - g18
     - 10.0 um, 28.2 um
     - 12.0 um, 29.3 um
   * - ``gap_none``, ``gap_kept``
     - NOR3, INV
     - g17
     - 28.7 and 1.2 um, 1.2 and 1.0 um
     - 29.3 and 1.3 um, 1.3 and 0.9 um
   * - ``span_select``
     - AND2
     - g17
     - 17.1 um, 15.8 um
     - 17.2 um, 15.3 um
   * - ``gap_select``
     - AND2
     - g17
     - 16.5 um, 11.8 um
     - 16.5 um, 11.7 um

The compare gates reach registers up to 37 um away, beyond R, which their slack of several hundred ps allows. 710 spares are left at each revision: 634 gates (74 AND2, 75 NAND2, 76 NOR2, 76 OR2, 75 inverters, 76 buffers, 35 NAND4, 34 NOR4, 18 NOR3, 19 each of NAND3, AOI22, OAI22, XOR2 and XNOR2), 38 flops and 38 ties.

Routing
-------

In release 1.6 the ECO stage took up the wires of 34 existing nets, the two selects, the 26 register outputs that the compares read, four tie nets and the two nets of the rewired pin, and routed them with the 12 new nets. ``make check-eco2-wires`` compares every net's wires and vias with the ECO1 top. At revision A three more nets changed, ``_15613_``, ``_17981_`` and ``net30165``, each within 0.6 um of a new wire of a touched net in the score unit, where the router moved them to make room. At B two more changed, ``_15565_`` beside the gap select ``_15566_`` and ``eco1_net40``, which lost one M3 patch 0.4 um from the rewired pin's net.

The change's shapes lie on V1 and M2 to M7 with their vias. M1 has no wire in either top. It gains only the V1 cuts that land the new connections on the cells' M1 pins (42 at revision A, which sign-off counts as M1 changes by their landings), and V7, M8, V8, M9 and every supply wire are the ECO1 top's. A chip on an ECO1 top therefore takes ECO2 with new masks from V1 to M7.
