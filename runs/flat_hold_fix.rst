Flat hold at revision A's feat_ready port
=========================================

The first release run of release 1.1, on commit 9ef4449 (runs/release_1_1.rst), missed the project's flat hold check at revision A by 13.4 ps, on the paths from the input port ``feat_ready`` into ``u_out_stage.feat_data[*]``, while sign-off of the top read the same paths at +5.3 ps. The top's tree had come out at 117.8 ps of skew, so the output stage is clocked 76 ps after the edge that flat timing takes for the port's minimum input delay (the mean arrival of the port registers, taken at a lane register).

Trials
------

Two layouts of the top of revision A from the design files of the first release run (commit 9ef4449), each in a folder of its own, with only the hold repair margin changed on the command line (``make DESIGN=pfx_top HOLD_MARGIN=N RESULTS_DIR=build/top_hN final``), and the flat timing check on each (``make check-flat-timing CHECKS_DIR=build/checks_hN CHECKS_FLAT_TOP_NETLIST=... CHECKS_FLAT_TOP_SPEF=...``):

.. list-table::
   :header-rows: 1

   * - hold margin
     - flow setup, hold at 6_final
     - flat setup
     - flat hold
   * - 12 ps (first release run)
     - +17.9, +12.0 ps
     - +25.4 ps
     - -13.4 ps (``feat_ready``), FAIL
   * - 20 ps
     - +34.7, +15.1 ps
     - +30.6 ps (``feat_ready`` to ``u_out_stage.count[2]``)
     - +10.7 ps (inside ``u_lane0``), PASS
   * - 30 ps
     - +25.4, +21.0 ps
     - +17.9 ps
     - +10.7 ps, PASS

20 ps is revision B's margin too, and costs less setup than 30. Commit 2ce9820 sets it in flow/pfx_top.mk.

Layouts of commit 2ce9820
-------------------------

``make DESIGN=pfx_top level`` and ``make DESIGN=pfx_top REVISION=b level`` in the working tree, on the lanes of the first release run (unchanged, same GDS). The top of revision A came out byte for byte as the 20 ps trial (GDS, netlist and SPEF have the same sha256). The supply sources of both tops are unchanged.

Own checks (``make checks-top checks-lane checks-rtl``, ``make checks-revb check-pins``): all PASS.

::

    flat timing: PASS, setup WNS 30.6 ps (func/slow, feat_ready to u_out_stage.count[2]$_DFFE_PP_), hold WNS 10.7 ps (func/fast,
      u_lane0/u_inbuf.beat_entry[1].value[68]$_DFF_P_ to u_lane0/u_inbuf.beat_entry[0].value[68]$_DFF_P_), 237521 cells flat with 8 lanes
    flat timing: PASS, setup WNS 12.3 ps (func/slow, feat_ready to u_out_stage.feat_data[18]$_DFFE_PP_), hold WNS 10.1 ps (func/fast,
      u_config.score_table[31].slope_word[15]$_DFF_P_ to u_config.score_table[28].slope_word[15]$_DFF_P_), 240201 cells flat with 8 lanes   (revision B)
    slvt share: PASS, 0.00% of 237505 cells (own 38113 + 8 x lane 24924), limit 28%
    slvt share: PASS, 0.00% of 240185 cells (own 38089 + 8 x lane 25262), limit 28%   (revision B)
    scan shift: PASS, pfx_top: 35 chains of 81 to 3610 flops, 45828 flops in all (both revisions)
    floorplan check: PASS, lane_supply_pins 976 (both revisions); PASS, 587 signal pins as in build/pfx_top/final.def

Sign-off of these tops (incomplete)
-----------------------------------

``make signoff-pfx_top`` and ``make signoff-pfx_top_revb`` (7 cores each, side by side) ran in the working tree, which held no sign-off run of the lanes: the lanes were signed off in the release clone only. Both runs therefore failed on ``levels`` ("no run of its own has judged this GDS"), and revision B's ``power`` and ``ir`` could not run ("there is no file build/signoff/pfx_lane_revb/report.json"). Revision A's ``power`` and ``ir`` ran without the lanes' power (10.75 mW, drop 0.26%) and are not valid figures. Their figures were not kept in runs/signoff.csv. Every other check passed:

.. list-table::
   :header-rows: 1

   * - figure
     - top, revision A
     - top, revision B
   * - verdict
     - FAIL (levels only)
     - FAIL (levels, power, ir: not run)
   * - setup slack (SS)
     - +15.3 ps (``feat_ready`` to ``u_out_stage.count[2]``), first release run +35.9 ps
     - +5.7 ps (``feat_ready`` to ``u_out_stage.feat_data[18]``), first release run +23.3 ps
   * - hold slack (worst corner)
     - +14.5 ps, first release run +5.3 ps
     - +9.8 ps, first release run +19.6 ps
   * - DRC (default draw)
     - PASS, 0 markers outside stock classes
     - PASS, 0 markers outside stock classes

The hold buffers on the ``feat_ready`` paths cost setup on the same paths: the port's 640 ps input budget now sets the tops' worst setup, +5.7 ps at revision B. The release run of commit 8832462 (runs/release_1_1.rst), which holds this fix, rebuilt these layouts byte for byte from a clean checkout and signed off all four levels with the lanes' own runs: the tops' slack above is that run's too, and ``levels``, ``power`` and ``ir`` pass there (126.09 and 126.29 mW, drop 0.39% and 0.41%).
