The 1 GHz grade, first layouts
==============================

The grade was built in the working build with ``make DESIGN=pfx_lane GRADE=1ghz level`` and ``make DESIGN=pfx_top GRADE=1ghz level`` (8 threads for the lane, 4 to 8 for the top), on commits ce36680 and c2f0199 and their working trees, on 2026-12-24 from 16:58 to 18:15 UTC. A lane takes about 90 s from RTL to its views and its equivalence proof, and a top about 8 minutes. Slack is the flow's own (setup WNS at SS, hold WNS over both corners) unless the row says sign-off. Path slacks at placement come from ``make path-groups``, which reports the worst setup path into each unit and out of each SRAM at a stage, and the worst setup and hold path from named inputs.

Lane
----

The first lane gave synthesis all three thresholds. It met 1 GHz at placement by 45 ps, but synthesis put 12.8% of the cells in SLVT where the specification asks for LVT first. The second lane was synthesized on RVT and LVT alone, with SLVT left to the repairs. It placed 13 ps slower and routed with 4.5% SLVT. The third is the second with a setup margin of 11 ps in every repair, for the flat check's offset, and is the grade's lane.

.. list-table::
   :header-rows: 1

   * - lane
     - synthesis
     - placed
     - routed, flow
     - utilization, global placement and routed
     - SLVT, routed
     - sign-off
   * - 1, synthesis on RVT, LVT and SLVT
     - 21,236 cells, 12.8% SLVT
     - +45.2 ps, hold +9.8 ps
     - +40.7 ps, hold +10.9 ps
     - 53.12%, 58.25%
     - 7.78%
     - setup +48.5 ps, hold +10.4 ps, 17.21 mW (all checks passed but the record)
   * - 2, synthesis on RVT and LVT
     - 21,349 cells
     - +31.8 ps
     - +28.9 ps, hold +10.7 ps
     - 53.54%, 57.92%
     - 4.50%
     - not run
   * - 3, as 2 with an 11 ps setup margin
     - 21,349 cells
     - +36.6 ps, hold +9.8 ps
     - +31.6 ps, hold +10.9 ps
     - 53.54%, 57.53%
     - 4.22%
     - SIGNOFF PASS, setup +32.3 ps, hold +10.0 ps, 17.17 mW

The worst placed paths of lane 3 against revision A's lane at 850 MHz (``make DESIGN=pfx_lane [GRADE=1ghz] path-groups``, ideal clocks):

.. list-table::
   :header-rows: 1

   * - paths into
     - 850 MHz, revision A
     - 1 GHz, lane 3
     - worst path at 1 GHz
   * - decoder (bit search, drop counters)
     - +81.4 ps
     - +37.2 ps
     - ``u_decoder.base[2]`` to ``u_decoder.dropped[3]``
   * - position heap (pop and refill)
     - +60.8 ps
     - +36.6 ps
     - ``u_prefetch.first_index[6]`` to ``u_heap.head_first[31]``
   * - position buffers (SRAM address)
     - +76.5 ps
     - +43.8 ps
     - ``u_heap.next[140]`` to ``u_posbuf.address[15]``
   * - prefetcher
     - +80.0 ps
     - +46.2 ps
     - ``scan_en`` to a list buffer's scan enable, on the 595 ps input budget
   * - input buffer
     - +102.7 ps
     - +49.8 ps
     - ``u_decoder.base[6]`` to ``u_inbuf.in_credit``
   * - window tracker (coverage test)
     - +127.2 ps
     - +88.3 ps
     - ``scan_en`` to ``u_window.out_oldest[4]``
   * - feature formation
     - +92.7 ps
     - +65.0 ps
     - ``rec_ready`` to ``u_features.count[2]``
   * - out of each SRAM
     - +535.1 ps
     - +342.8 ps
     - ``rd_out[60]`` to a prefetcher list buffer

Every unit lost between 24 and 65 ps of the 176 ps by which the period shrank, so the Vt swaps and sizing gave back the rest. The merge loop (heap pop and refill) and the decoder's bit search stay the closest, as at 850 MHz. The SRAM's read paths, with the 218 ps clock-to-output derated by 10%, keep over a third of the period. Placed timing was within 5% of the period on every unit, so the lane was routed as it stood. Its routed worst path is +31.6 ps in the flow and +32.3 ps at sign-off, and the flat check reads lane paths at +37.1 ps, above the lane's own sign-off.

Top
---

The first top stood on lane 1's views and placed its own pins. Its setup closed at +58.4 ps (flow) with 32,912 own cells. The second, on lane 3's views, met at sign-off (SIGNOFF PASS, setup +45.2 ps, hold +12.2 ps, 149.55 mW, skew within the goal) with 32,683 own cells. The pin comparison then found 523 of its 587 signal pins away from revision A's places, because the pin placer had placed them for the grade's own netlist. The grade's top now takes every signal pin from revision A's pin definition (``PIN_PLACES``), and that top is the grade's.

.. list-table::
   :header-rows: 1

   * - top
     - placed
     - global route, before and after repair
     - routed, flow
     - taps at SS
     - own cells (setup, hold repair)
     - SLVT
   * - 1, lane 1, own pins
     - +90.1 ps
     - after +52.0 ps, hold -39.9 ps
     - +58.4 ps, hold +10.5 ps
     - 10.2 ps apart
     - 32,912
     - 13.4%
   * - 2, lane 3, own pins
     - +82.6 ps
     - -115.6 ps, after -21.3 ps
     - +37.7 ps, hold +12.6 ps
     - 17.3 ps apart
     - 32,683 (2,153, 1,827)
     - 9.5%
   * - 3, lane 3, revision A's pins
     - +69.8 ps
     - -240.0 ps, after +22.1 ps
     - +62.8 ps, hold +11.7 ps
     - 11.3 ps apart
     - 35,336 (5,085, 1,545)
     - 15.4%

The path that binds the grade's top is the register read, from ``u_reg_bridge.access_address`` through the 96-word read multiplexer of the score table and counters to ``u_config.read_data``. On the first global routes it reads -115.6 ps in top 2 and -240.0 ps in top 3, and the repair on the global routes brings it back with about 2,800 and 3,100 buffers and 10,500 and 14,400 resized cells, most of them on paths that already met. Release 1.3's top reads the same path at -213.9 ps on its first global routes at 850 MHz, and resizing alone (6,020 cells) closes it there. Whether the first global routes misjudge this path, and by how much, is not traced. A probe after the release run timed the grade's top from its tree stage (4_cts.odb) on the placement estimate and again on a first global route, with no repair in between (``PROBE_PINS='u_config.read_data*/D' make DESIGN=pfx_top GRADE=1ghz pnr-script SCRIPT=flow/grt_probe.tcl``, on the working build, whose grade top has the release's GDS). The worst read path goes from +86.3 ps to -240.0 ps. Its first half, through the address decode, is much the same in both. The late half is a chain of single-fanout nets from the read multiplexer's gates (``OA331x1``, ``AND5x1``, ``OA22x2``) to ``read_data``, which carry 11 to 20 fF each on the global routes against 2 to 10 fF on the placement estimate, and the weak gates turn that into 140 to 160 ps a stage. The global routes therefore lay these nets about twice as long as placement expects. Whether by detours round the crowded spine or by their layers is not split. With revision A's pins the first global route was a little more crowded (2,907 against 2,771 gcell edges over capacity before the repair), and the top's own cells rose by 2,650 over top 2, all of them setup repair on the global routes.

The other paths that the specification names, at placement and on the global routes of top 2:

.. list-table::
   :header-rows: 1

   * - path
     - placed
     - global route
   * - ``feat_ready`` to ``u_out_stage.source_ready``, setup on 545 ps
     - +112.4 ps
     - +15.1 ps
   * - ``feat_ready``, hold
     - +36.0 ps
     - -13.9 ps (hold is repaired after detailed routing)
   * - hit inputs, setup on 451 ps
     - +255.5 ps
     - +107.2 ps
   * - hit inputs, hold at FF
     - +6.4 ps
     - -2.6 ps
   * - ``scan_en``, bound of 1,000 ps
     - +286.7 ps
     - +231.2 ps

The placed slacks use ideal clocks, so the port paths read far better there than on the global routes, where the budgets count from the tree's mean arrival. ``feat_ready`` keeps 15 ps at global route, where release 1.3's cells were estimated 28 ps short at 545 ps: the LVT and SLVT cells of its path make up the difference. The hit inputs' hold at FF does not get worse with the faster cells, because the hold repair after detailed routing pads them as at 850 MHz (1,506 hold cells on top 3, 1,826 on top 2).

Sign-off of the grade's top (top 3, ``make signoff-pfx_top_1ghz``) reads these paths on the routed top, from its timing tables (build/signoff/pfx_top_1ghz/timing):

::

    setup   +68.0 ps  u_reg_bridge.access_address[9] to u_config.drops[209]        (SS)
    hold    +11.6 ps  worst of every mode and corner
    feat_ready        setup +79.3 ps (SS), hold +23.1 ps (FF); feature outputs hold +50.4 ps (feat_data[58], FF)
    hit inputs        setup +77.2 ps (SS, hit_tdata[149]), hold +27.4 ps (FF, hit_tuser[8])
    scan_en bound     +192.7 ps to the top's scan enables, +284.5 ps to the lanes' pins (SS, bound 1,000 ps)
    clock skew        30.7 ps; port skew 11.6 ps; power 150.09 mW; drop 0.47%; DRC 0 outside stock classes

The scan enable uses 807 ps of its 1,000 ps bound at 1 GHz. The 1,000 ps stays a period of ``clk``, as the tester holds the enable for many cycles.
