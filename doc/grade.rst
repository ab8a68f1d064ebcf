PFX 1 GHz grade
===============

The 1 GHz grade is the same block as the 850 MHz release, built again from the same RTL for a derivative chip that clocks it at 1.000 ns. It has revision A's outline, ports, pins and pin order, so a chip wires it exactly as revision A. Its levels are ``pfx_lane_1ghz`` (the lane, placed eight times) and ``pfx_top_1ghz``, built by ``make grade`` into ``build/pfx_lane_1ghz`` and ``build/pfx_top_1ghz``. The 850 MHz levels keep their settings. The grade keeps release 1.4's function: ECO1's ``STATUS`` register and its new ``ID`` are in the ECO1 tops of the 850 MHz release alone (PFX ECO1).

What differs
------------

- ``clk`` runs at 1.000 ns at SS, 0.63 V, 100 C, with the same uncertainty and OCV. ``reg_clk`` and scan shift are unchanged.
- Each port budget keeps its share of the period: hit input 451 ps, feature output 545 ps, the lane's ports 595 ps for the spine and 405 ps for the lane. The chip puts a register stage with a skid buffer on the feature route (PFX integration notes, The 1 GHz grade).
- Synthesis maps to RVT and LVT, and the layout's repairs may add SLVT on the paths that still fail, up to 28% of each level's cells.
- The lane's outline is fixed at revision A's rows and sites, so utilization follows from the cells, with a ceiling of 58% at global placement. The lane's repairs keep 11 ps of setup slack for the flat check.
- The top takes every signal pin from revision A's pin definition.
- For the static drop each SRAM is taken at 3.6 mW.

PFX design specification, section The 1 GHz grade, derives each of these. runs/grade_1ghz.rst holds the trials.

Figures
-------

The figures below are from the release run of release 1.4 (``make signoff`` on commit 3856384, runs/release_1_4.rst), with the earlier score unit. The current layouts, with the stage-3 score unit, are signed off with the figures that the README gives (runs/score_table.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - target of the grade
     - 850 MHz, revision A
     - 1 GHz grade
   * - sign-off verdict, lane and top
     - SIGNOFF PASS, no pending row
     - PASS, PASS
     - PASS, PASS
   * - setup slack at SS, lane and top
     - not negative
     - +48.4 ps, +53.0 ps
     - +32.3 ps, +68.0 ps
   * - hold slack, every mode and corner, lane and top
     - not negative
     - +10.2 ps, +11.2 ps
     - +10.0 ps, +11.6 ps
   * - flat timing across the hierarchy, setup and hold
     - not negative
     - +37.5 ps, +10.7 ps
     - +37.1 ps, +10.9 ps
   * - SLVT share, lane, top's own cells, block
     - at most 28% at each level
     - 0.0%
     - 4.22%, 15.42%, 5.90%
   * - lane utilization, global placement and routed
     - at most 58% at global placement
     - 52.99%, 57.24%
     - 53.54%, 57.53%
   * - top clock skew at sign-off, taps' means at SS
     - at most 50 ps, within 20 ps
     - 30.2 ps, 14.1 ps
     - 30.7 ps, 11.3 ps
   * - power on the workload, lane and top
     - at most 18.7 mW and 162 mW
     - 14.42 mW, 125.46 mW
     - 17.17 mW, 150.09 mW
   * - static drop, lane and top
     - at most 1% and 2%
     - 0.10%, 0.38%
     - 0.12%, 0.47%
   * - throughput
     - at least 7,800 positions per 1,000 cycles
     - 7,929
     - 7,929
   * - pins at revision A's places
     - every signal pin of both levels
     - 
     - 587 of 587 (top), 432 of 432 (lane)
   * - scan
     - every chain shifted, at most 1,400 flops
     - 35 chains, at most 1,346 flops
     - 35 chains, at most 1,346 flops
   * - top's own cells, routed
     - reported
     - 32,613
     - 35,336
   * - cells of the block, routed
     - 
     - 232,005
     - 235,944

The lane's cells grew from 24,924 to 25,076, and the top's by 2,723, of which most are setup repair on the global routes of the register read path (runs/grade_1ghz.rst).
