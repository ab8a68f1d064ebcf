Top repairs for release 1.2
===========================

Release 1.1's top has 38,113 cells of its own, 15,300 more than synthesis gives, its sign-off setup slack is +15.3 ps on ``feat_ready`` and its two top chains hold 3,609 and 3,610 flops (runs/top_breakdown.rst). We laid out the top of revision A again and again from the same design files, each time with one cause found and fixed, until the chains were balanced and the repairs cost what the timing needed. Each trial below is a layout of revision A in a build folder of its own (``make DESIGN=pfx_top RESULTS_DIR=build/top_tryN final THREADS=8``), on the lanes of release 1.1, read by the layout's own reports and, where named, by sign-off's ``timing`` check (``signoff run signoff/pfx_top.toml --only timing,clocks,slack --out ...``) and the own flat timing check.

Causes and fixes
----------------

- **Chains.** The top's flops were stitched after global placement, before the tree, into two chains of 3,610. We stitch them behind the tree instead (flow/top/scan.tcl), by clock leaf and nearest first, and share them over the 34 ``clk`` chains, each lane chain continuing at the top with the 142 top flops nearest its lane's ``scan_out`` pin. The longest chain holds 1,346 flops.
- **Hold on scan hops.** With 20 ps of margin, every hop between flops on different leaves took hold cells, 3,437 of them in release 1.1. Behind the tree, 953 of 7,265 hops cross leaves, and with 10 ps they took 487 cells (trial 3).
- **Buffers of the placer.** The timing-driven global placement buffered nets itself, 8,486 buffers, nearly half of which setup repair took out again. It now leaves the netlist alone, as the lane's does, and design repair adds what the limits need (trial 3).
- **Hold before routing.** The tree builder's estimate placed the four taps within 31 ps, while the routed layout had them at 539, 554, 618 and 628 ps at SS. Hold cells put in on that estimate, about 1,100 on the hit inputs at the tree stage of trial 3, were not needed once routed. Hold is now repaired only after detailed routing (trial 7).
- **Tap skew.** The routed taps' spread left the hit registers of column 0 57.2 ps ahead of the mean, against sign-off's port skew limit of 58.8 ps. One delay buffer ahead of tap 0 and two ahead of tap 1 bring the four taps within about 25 ps (trial 7). With none at tap 0 the hit registers came earlier still, but the register nearest the mean, which the input budgets count from, moved into column 0 too, and the hit inputs took more hold cells (trial 8).
- **Hold cells on input ports.** An input's budget counts from the mean arrival, and the derates of 5% on the clock paths that the reference register and the capturing register do not share take about 30 ps at FF from every input's hold. Each of the 600 hit inputs therefore needs 40 to 60 ps of delay, which took four to seven ``BUFx2`` cells. The platform's four-stage delay buffer ``HB4xp67`` gives about 35 ps at FF, so the top may use it for hold (trials 9 and 10).
- **feat_ready.** In release 1.1 two hold cells on the stem of ``feat_ready`` served 139 endpoints and set the worst setup path. With hold repaired after routing, at 10 ps, the stem carries none.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - own cells
     - hold cells
     - setup, hold (layout, ps)
     - read by sign-off or flat timing
   * - release 1.1
     -
     - 38,113
     - 5,420
     - +34.7, +15.1
     - sign-off +15.3, +14.5
   * - 1
     - chains behind the tree, hold margin 10 ps, no hold repair at placement
     - 35,497
     - 2,715
     - +21.8, +10.1
     - flat +34.3, +10.0
   * - 3
     - placer leaves the netlist alone, a buffer behind each chain's last flop
     - 33,371
     - 2,337
     - +38.4, +8.6
     - sign-off +52.5, +8.3; port skew 57.2 ps of 58.8; flat hold +0.2 (``feat_ready``)
   * - 5
     - three and two delay buffers ahead of taps 0 and 1, hold not at the tree stage
     - 34,040
     - 3,004
     - +26.7, +10.5
     -
   * - 6
     - one and two delay buffers
     - 34,466
     - not counted
     - +10.6, +13.6
     - worst setup on ``feat_ready``, a ``NOR2x2`` driving 34 fF after routed repair
   * - 7
     - hold only after routing, setup margin 30 ps
     - 33,988
     - 2,831
     - +52.7, +11.3
     - sign-off +69.3, +6.3 (``hit_tvalid``); skew 50.0 ps at SS
   * - 8
     - no delay buffer at tap 0, one at tap 1
     - 34,622
     - 3,543
     - +44.1, +11.6
     -
   * - 9
     - ``HB3xp67`` and ``HB4xp67`` allowed for hold
     - 33,229
     - 2,105
     - +73.1, +12.3
     -
   * - 10
     - ``HB4xp67`` alone, setup margin 20 ps
     - 33,131
     - 1,841 (340 ``HB4xp67``)
     - +41.3, +13.5
     - the release 1.2 run rebuilt it byte for byte: sign-off +58.1, +5.1; flat +37.5, +3.6

Trial 2 was stopped while routing, since trial 3 took its changes further, and trial 4 stopped at the tree stage on a ``dont_touch`` tap buffer that the delay buffers had to pass; neither gave figures. Trials 1, 3 and 5 to 10 each ran to GDS. Revision B was laid out from trial 3 twice, then from trials 7 and 10 (37,045, 34,632, 34,158 and 33,397 cells). The first kept 2,684 cells of the routed repair's design repair, which mended the router's own limits while setup missed; from the second on, its ECO leaves hold to the routed repair and the routed repair mends timing alone.

Three different attempts at the cell goal of 33,000 are recorded here: the chains and the margins (trials 1 and 3), hold only on routed wires with balanced taps (trials 5 to 8), and delay cells for hold (trials 9 and 10). The best, trial 10, has 33,131 cells at revision A and 33,397 at revision B. What remains is mostly the hit inputs' hold (1,111 cells at revision A), which the input budgets against the mean arrival ask for at every one of the 600 inputs, and slew buffers on the nets along the spine (2,116). The goal stays on the pending list at both tops.

