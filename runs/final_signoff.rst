Sign-off of revision A
======================

Lane
----

The whole lane passed on commit 9e7a0fc, in both modes at the SS, TT and FF corners, with ``signoff run signoff/pfx_lane.toml -j 8 --record``:

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS pfx_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - +41.5 ps
   * - hold slack (func, FF)
     - +10.0 ps
   * - clock latency, skew, slew at TT
     - 229 ps, 27.1 ps, 27.0 ps
   * - placed cells
     - 25,270
   * - utilization, routed, by sign-off
     - 57.31%
   * - power on the workload
     - 14.49 mW, 10.85 mW of it the two SRAMs
   * - static drop
     - 0.083% (limit 1%)
   * - DRC
     - no marker outside the stock classes (21,338 markers in 8 stock rules), on 36 of 112 windows

The paths that touch ``fakeram_256x64`` rest on its typical-only timing view, derated by 10%, so those slacks are estimates. The SRAMs' power is the specification's 3 mW each plus what their Liberty states.

Before this run the first whole run of the same layout had failed gate simulation from an all-ones start: the bench's own reset bookkeeping was filled with ones at power-up and judged a power-up record. The bench now clears that state before the first edge, and gatesim passed 22 of 22.

Flat timing
-----------

``make check-flat-timing`` on the routed lane and the routed top of commit 9f87d16 (hold margin 12 ps at the top) read 239,473 cells with all eight lanes and their parasitics:

::

    flat timing: PASS, setup WNS 34.0 ps (func/slow, u_lane7/u_prefetch.first_index[2] to u_lane7/u_heap.next_first[33]),
    hold WNS 9.7 ps (func/fast, u_collect_column1.fifo[0].stored[31] to u_collect_column1.fifo[1].stored[31])

With the earlier hold margin of 5 ps the same check had missed hold by 0.6 ps on ``feat_ready`` to ``u_out_stage.feat_data[99]``, because the flat run counts the port budget from the mean clock arrival over the lanes' registers too.

Top
---

The whole top ran on commit 9d27655 with ``signoff run signoff/pfx_top.toml -j 10 --record``, after the lane's pass, which its levels check found on the same GDS and RTL:

::

    PASS  slack        33 of 33 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 4 items passed
        fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (161.36, 2.79) in pfx_top ... [open: tool: ...]
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF OPEN pfx_top (not signed off): 28 passed; open: drc

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - +48.4 ps
   * - hold slack (func, FF)
     - +9.4 ps
   * - clock latency, skew, port skew, slew
     - 549 ps, 81.3 ps, 37.4 ps, 31.3 ps
   * - placed cells of the top's own
     - 37,297
   * - power on the workload
     - 126.5 mW, 115.9 mW of it the eight lanes at their own run's 14.49 mW
   * - static drop from 16 um bumps on a 30 um M9 array
     - 0.30% (limit 2%)
   * - throughput goal
     - 7,929 merged per 1,000 cycles (goal 7,800)

The top is timed on the lane's Liberty views, so its slack leaves out paths inside the lanes; the flat timing above covers them. The DRC markers are those of the first run (see first_signoff.rst) in a new window draw, and stand as a tool row in signoff/pending. Not run: a second window draw of either DRC, and revision B.
