PFX ECO1
========

ECO1 adds the ``STATUS`` register, whose bit 0 ``IDLE`` tells the chip's firmware when no document is in flight, so that it can write the score table without a worst-case wait. ``ID`` becomes 0x50465802. The change is a functional ECO on the released routed top of each revision, ``pfx_top_eco1`` from revision A and ``pfx_top_revb_eco1`` from revision B. The patches apply to the released RTL, frozen at commit 507e202 but for the score unit's fix of commit 25fe19a, and ``make eco1`` builds both ECO1 tops.

What changed
------------

- ``eco/eco1`` holds patches of the RTL, the testbench and the model, which make applies to a copy in ``build/eco1``. The copy is synthesized to derive the netlist change and to serve sign-off's equivalence checks.
- The skid counts a document's start, the output stage its end at the port's handshake, and two registered stages carry each event along the spine to a 7-bit counter beside the register bridge. ``IDLE`` lags a first beat by 5 ``clk`` cycles. The block holds at most 96 documents (PFX design specification, ECO1).
- ``STATUS`` and ``ID``'s two changed bits join the read data at the output register of the read multiplexer, behind registered decodes, so the multiplexer's path keeps its length.
- The ECO stage copies the new logic's cones from the resynthesized netlist into the released routed database. The new cells take the room of fill cells near their inputs, the changed nets are routed again, and setup and hold are repaired by new buffers and the sizes of new cells. No released cell is moved, removed or resized.
- New flops are scan flops on ungated ``clk`` leaves, each stitched into the nearest chain.
- The firmware stops its source at a document boundary, polls ``STATUS`` for at most 1,000 reads, and then writes the table (PFX interface note, ECO1 registers).

Figures
-------

The table below is release 1.5's ECO1, without spare cells, on release 1.4's tops with the earlier score unit (``make signoff`` on commit 58401d1, runs/release_1_5.rst). It shows what the change itself costs a released top. The current ECO1 tops, with spare cells, follow in the next section.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ``pfx_top``
     - ``pfx_top_eco1``
     - ``pfx_top_revb``
     - ``pfx_top_revb_eco1``
   * - sign-off
     - SIGNOFF PASS, no pending row
     - PASS
     - PASS (30 checks)
     - PASS
     - PASS (30 checks)
   * - setup, hold at sign-off
     - not negative
     - +53.0, +11.2 ps
     - +44.7, +13.3 ps
     - +56.3, +13.6 ps
     - +48.4, +13.6 ps
   * - flat timing, setup and hold
     - not negative
     - +37.5, +10.7 ps
     - +37.5 ps, +10.7 ps over 232,383 cells
     - +35.2, +12.0 ps
     - +35.2 ps, +12.0 ps over 234,889 cells
   * - read path, ``access_address`` to ``read_data``
     - reported
     - +154.9 ps
     - +154.3 ps
     - +134.9 ps
     - +129.4 ps
   * - clock skew, taps' means
     - at most 50 ps, within 20 ps
     - 30.2 ps, 14.1 ps
     - 30.2 ps, taps 14.1 ps apart
     - 44.1 ps, 18.1 ps
     - 44.1 ps, taps 18.2 ps apart
   * - cells added, removed, resized, moved
     - none moved or removed
     -
     - 362, 0, 0, 0
     -
     - 239, 0, 0, 0
   * - nets rerouted
     - reported
     -
     - 894
     -
     - 615
   * - own cells of the top
     - reported
     - 32,613
     - 32,975
     - 32,538
     - 32,777
   * - scan
     - every chain shifted, at most 1,400 flops
     - 35 chains, at most 1,346
     - 35 chains of at most 1,357 flops, 45,854 flops, each shifted
     - 35 chains, at most 1,346
     - 35 chains of at most 1,355 flops, 45,854 flops, each shifted
   * - power on the workload, static drop
     - reported, drop at most 2%
     - 125.46 mW, 0.38%
     - 125.52 mW, 0.38%
     - 125.70 mW, 0.38%
     - 125.76 mW, 0.38%
   * - throughput, positions per 1,000 cycles
     - at least 7,800
     - 7,929
     - 7,929
     - 7,929
     - 7,929
   * - pins, outline, lanes
     - the released top's
     -
     - 587 pins, outline and lanes kept
     -
     - 587 pins, outline and lanes kept

Of the 362 cells added at revision A, 197 are the change itself (26 scan flops and 171 gates, buffers and taps) and 165 are hold buffers. The router moved 894 nets, the changed ones and their neighbours, and the hold repair then padded 164 paths back to the flow's margin of 10 ps, most of them released paths that carry the records of lanes 0 and 1 into the first collector stage. Revision B needed 42 hold buffers. The read path from ``access_address`` loses 0.6 ps at revision A and 5.5 ps at B. The loss at B was not traced. The worst setup path of each ECO1 top is still ``feat_ready`` into the output stage, 8.3 ps (A) and 7.9 ps (B) below the released top, because the end event's gate loads the ``feat_ready`` net behind its input buffer.

runs/pictures/pfx_top_eco1_cells.png and pfx_top_revb_eco1_cells.png show the added cells on the released tops. runs/eco1.rst holds the first layouts and their trials, and runs/release_1_5.rst the release run.

With spare cells
----------------

Since commit cf0ca8d the ECO1 stage places 19 spare groups in the spine after ECO1's own cells (PFX design specification, Spare cells), and the ECO1 tops are the base of ECO2. The figures below are the sign-off runs of the ECO1 tops of commit fbb6712's sources in the working build (runs/score_table.rst), on released tops with the stage-3 score unit. The final stage's slew buffers take a BUFx12f here: at revision A, ECO1's taps had left the 14 loads of ``net37692`` over the slew limit, and one buffer at the driver mends them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pfx_top_eco1``
     - ``pfx_top_revb_eco1``
   * - setup, hold at sign-off
     - +65.4, +9.3 ps
     - +72.4, +8.7 ps
   * - clock skew, taps' means
     - 36.4 ps, taps 8.9 ps apart
     - 32.7 ps, taps 9.8 ps apart
   * - cells added, removed, resized, moved
     - 926 (722 spares, 197 the change, 1 slew buffer, 6 hold buffers), 0, 0, 0
     - 921, 0, 0, 0
   * - nets rerouted
     - 1,724
     - 1,619
   * - spare reach, worst over the spine's sites (``make check-spares``)
     - 21.2 um, within R = 25 um
     - 24.0 um
   * - spare cells, share of the top's own cells
     - 722, 2.24%
     - 722, 2.20%
   * - scan
     - 35 chains of at most 1,359 flops, 45,914 flops, each shifted
     - the same
   * - power on the workload, static drop
     - 125.68 mW, 0.38%
     - 125.99 mW, 0.39%
   * - flat timing, read path
     - +37.5, +4.2 ps, +122.0 ps
     - +35.2, +3.7 ps, +124.1 ps

The spares' leakage is about 0.18 uW at TT with their inputs low (library values), far below the power figures' last digit. runs/pictures/pfx_top_eco1_cells.png and pfx_top_revb_eco1_cells.png show the ECO's cells in red and the spare groups in orange.
