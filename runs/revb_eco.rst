Revision B ECO, first layouts
=============================

Revision B is built by the stages in eco/ from revision A's final databases (``make DESIGN=pfx_lane REVISION=b level``, then the same for ``pfx_top``). These runs were made on revision A's layouts of commit 76f61bb's design files, with 4 threads for the lane and 8 for the top, and decided how the ECO is written. The figures of record are those of the release run (runs/release_1_0.rst).

Lane
----

The first lane (commit b55f215's scripts) pressed 13,626 cells above the SRAMs by 0.8823 into the lower rows, legalized them with 0.1 um of mean and 1.8 um of largest move, and routed with no router violation once the grid's old supply pins were taken out with the rest of the grid (the first try left 360 "Port Not Drawn" markers at revision A's north edge). Its flow slack was +24.5 ps setup and +10.5 ps hold.

Sign-off's frozen check then failed on the logic:

::

    FAIL  frozen       1 of 2 items passed, 104 s
        fail logic: 1740 changes: u_decoder.base[0] (its logic differs from remap9118.Y, remap9122.Y and 22 more on), ...

The route stage's timing repair had rebuilt 87 cones of logic (``RSZ-9903``) and swapped pins on 35 cells, which revision B's frozen netlist does not allow. The layout tool's hook now keeps the logic whenever ``ECO_KEEP_LOGIC`` is set (tools/pnr_settings.tcl), and eco/revb.mk sets it. The next lane (commit 01d4fb6) passed the frozen check (logic and pin order) and was proved equal to the RTL from its routed netlist:

::

    PASS  frozen       2 of 2 items passed, 52 s
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Its whole sign-off run (``signoff run signoff/pfx_lane_revb.toml -j 6``) passed every check but ``record``, which wants the run recorded once with ``--record``. make signoff now records every run.

Top
---

The top is read from revision A's final DEF with revision B's lane abstract, so the lanes take their new size. The first outline stopped in the grid builder:

::

    [WARNING PSM-0039] Unconnected instance clock_tap_0/VDD at location (71.010um, 85.769um).
    [INFO PDN-0251] Building again: parts of the grid are cut off.
    [ERROR PDN-0179] Unable to repair all channels.

The clock trunk's buffers are fixed cells, and the spine moves by 3.52 um, which is no whole number of rows, so they stood off their rows and their rails were cut off. They are now legalized with the other cells and fixed again before the grid is built. The same run showed 240 ``PDN-0110`` warnings: with the north row 7.02 um lower against a mesh laid from the south edge, a VDD strap on M8 overlapped the north lanes' top edge by 28 nm, too little for a via. Revision B sets ``TOP_M8_OFFSET`` 0.3 um lower, which keeps every M8 strap edge at least 0.3 um from a lane edge. The south channels' four ``PDN-0178`` warnings are the same as in revision A and are mended by the grid builder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - setup WNS (flow, SS)
     - hold WNS (flow, FF)
     - router DRC
     - note
   * - lane, first
     - b55f215
     - +24.5 ps
     - +10.5 ps
     - 0
     - frozen logic fails, 1,740 changes
   * - lane, logic kept
     - 01d4fb6
     - +34.6 ps
     - +10.7 ps
     - 0
     - frozen and equivalence pass
   * - top, first
     - b55f215
     - +1.9 ps
     - +2.0 ps
     - 0
     - logic rebuilt in repair, as in the lane
   * - top, logic kept
     - 01d4fb6
     - +0.7 ps
     - +12.3 ps
     - 0
     - sign-off +7.8/+12.1 ps; flat timing fails
   * - top, scan enable tree rebuilt, hold margin 20 ps
     - a6e21fd (setup margin 0)
     - +1.2 ps
     - +11.7 ps
     - 0
     - flat timing +1.4/+10.7 ps
   * - top, setup margin 15 ps
     - a6e21fd
     - +16.1 ps
     - +18.8 ps
     - 0
     - flat timing below

The top's worst setup path runs from ``u_collect_column3.read_pointer`` to the score unit's distance index across the east half of the spine, as in revision A, where the flow read +19.5 ps. Sign-off has read setup 25 to 30 ps better than the flow's final report on these layouts. The first top's worst hold ends were scan shift paths between score table words (QN to SI), 56 ps of clock skew apart.

Sign-off of the top with the logic kept (``signoff run signoff/pfx_top_revb.toml -j 8``) read setup +7.8 ps and hold +12.1 ps, passed the frozen check (logic, pins and pin order, 3,216 cells added, 871 removed, 7,974 resized, 36,005 moved), and failed only on the DRC tool row of revision A (the same eight M4.S.2 markers in ``u_lane2``), on ``levels`` (the lane's run had failed ``record``) and on ``record``.

The project's flat timing (``make checks-revb``) then failed on that layout:

::

    flat timing: FAIL, setup WNS -65.1 ps (func/slow, scan_en to u_lane7/u_prefetch.list_buffer[7].second[9]$_DFFE_PP_),
    hold WNS -4.2 ps (func/fast, feat_ready to u_out_stage.places[1]$_DFF_P_), 244002 cells flat with 8 lanes

The scan enable reached ``u_lane7`` through 17 buffers of the top, at 944 ps against 645 ps in revision A: the repairs on revision A's final netlist and the ECO's own had strung its tree out. Sign-off does not see this path, since it holds ``scan_en`` at 0 in mode func, and the lane's timing view places the setup of its ``scan_en`` pin against the lane's clock pin, so the top's repair met it with the lane's 220 ps of internal scan enable tree left out. The outline stage now takes the 701 buffers of the top's scan enable tree out, and the placement stage's repair builds it again. The hold miss is a port budget that flat timing counts from the mean clock arrival over the lanes' registers too. The top's hold margin is 20 ps in revision B, and its setup margin 15 ps after the next layout read +1.4 ps in flat timing, on the register bridge's path into the configuration's read-back mux.
