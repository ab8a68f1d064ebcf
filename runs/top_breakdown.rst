Cells of the top by origin, release 1.1
=======================================

The routed top of release 1.1 has 38,113 cells of its own at revision A and 38,089 at revision B, against 22,791 at synthesis. We sorted every one of them by the step that put it there, and the repair cells also by what they serve, so that the next release has a figure to compare with. The counts come from scripts/top_breakdown.py at commit eba8aae, run on the build of the release (commit 8832462, ``make signoff THREADS=8``, 2026-12-23, runs/release_1_1.rst), which was only read:

::

  make DESIGN=pfx_top top-breakdown BREAKDOWN_BUILD=/var/cache/release-build
  make DESIGN=pfx_top REVISION=b top-breakdown BREAKDOWN_BUILD=/var/cache/release-build

Each wrote ``build/pfx_top[_revb]/reports/breakdown.rpt`` in its own build folder, in 12 s and 14 s with exit status 0. In both, the total equals sign-off's ``placed_cells`` in ``signoff/pfx_top[_revb]/report.json`` of the release build, which counts every placed cell except the lanes, fill and taps.

How a cell is sorted
--------------------

- The stage that added a cell is the first stage netlist from which its name stays present up to ``6_final.v``. Placement is read in three steps (``3_1_gplace.def``, ``3_2_repair_design.def``, ``3_place.v``). The global route stage is kept as a database only, so the goal first writes ``5_1_grt.v`` from ``5_1_grt.odb`` (flow/top/grt_netlist.tcl), which separates the repair on global routes (route) from the repair after detailed routing (routed repair). Revision B is read after revision A's stages, because its ECO starts from revision A's final layout.
- The repairs name their cells from one counter per session, which skips names in use. The numbers show the order of the steps within placement: ``rebuffer1`` to ``rebuffer9634`` come from the timing-driven global placement, then ``input*`` and ``output*`` from the port buffering, ``max_length*`` and ``load_slew*`` from design repair, and from ``rebuffer12921`` on the setup repair with ``remap*`` and the hold repair.
- The global placement buffers nets for slew, load and fanout and names those buffers ``rebuffer``, as the setup repair does. A ``rebuffer`` cell is therefore counted as design repair when it first appears in ``3_1_gplace.def``, and as setup repair otherwise.
- Tie cells are counted by their master. One comes from synthesis, and three are copies that design repair gave to a tie driving several flops (``u_collect_column0.fifo[0].stored[98]$_DFF_P__10145`` and two more).
- The library has no antenna cell and the router needed none, so that row is 0.
- A cell that fits no rule stops the script with its name and exit status 1, before any table is written. ``make DESIGN=pfx_top top-breakdown-fails`` shows this on tests/cases/breakdown, where ``spare_buffer_0`` appears at the clock tree stage.

By origin
---------

Revision A:

.. list-table::
   :header-rows: 1

   * - origin
     - cells
     - synthesis
     - place
     - cts
     - route
   * - synthesis
     - 22,363
     - 22,363
     - 0
     - 0
     - 0
   * - scan
     - 3
     - 0
     - 3
     - 0
     - 0
   * - clock tree
     - 685
     - 0
     - 0
     - 685
     - 0
   * - port buffers
     - 509
     - 0
     - 509
     - 0
     - 0
   * - design repair
     - 7,462
     - 0
     - 7,462
     - 0
     - 0
   * - setup repair
     - 1,667
     - 0
     - 1,667
     - 0
     - 0
   * - hold repair
     - 5,420
     - 0
     - 320
     - 3,888
     - 1,212
   * - ties
     - 4
     - 1
     - 3
     - 0
     - 0
   * - antenna diodes
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     - 38,113
     - 22,364
     - 9,964
     - 4,573
     - 1,212

Revision B, with the cells that revision A's stages added in one column:

.. list-table::
   :header-rows: 1

   * - origin
     - cells
     - synthesis
     - revision A's stages
     - B place
     - B cts
     - B route
   * - synthesis
     - 22,363
     - 22,363
     - 0
     - 0
     - 0
     - 0
   * - scan
     - 3
     - 0
     - 3
     - 0
     - 0
     - 0
   * - clock tree
     - 685
     - 0
     - 685
     - 0
     - 0
     - 0
   * - port buffers
     - 509
     - 0
     - 509
     - 0
     - 0
     - 0
   * - design repair
     - 6,692
     - 0
     - 6,493
     - 199
     - 0
     - 0
   * - setup repair
     - 2,105
     - 0
     - 1,335
     - 619
     - 151
     - 0
   * - hold repair
     - 5,728
     - 0
     - 5,142
     - 129
     - 2
     - 455
   * - ties
     - 4
     - 1
     - 3
     - 0
     - 0
     - 0
   * - antenna diodes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     - 38,089
     - 22,364
     - 14,170
     - 947
     - 153
     - 455

The routed repair added no cell at either revision, because the routing stage took back all four rounds of repair that it tried after detailed routing (``logs/5_route.log`` of the release build). Fill and taps are left out: 370,446 at revision A and 362,848 at revision B.

Repair cells by what they serve
-------------------------------

A repair cell is followed up its buffer tree, through buffers and inverters, to the root driver, and down to its own final loads. A repair cell that is a gate (``remap*``) is its own root. The first class that fits is taken, in this order:

#. chain hop: the root is a scan flop's QN and every final load is a scan flop's SI
#. scan enable tree: the root is the port ``scan_en``
#. reset trees: the root is the port ``rst_n`` or ``reg_rst_n``, a flop of ``u_reset``, or a gate fed only from these and ``test_mode``
#. port paths: the root is an input port other than a clock, or a final load is an output port
#. score table read-back: the root or a final load is a score table register, a ``u_config.read_data`` register, or a gate whose every final load lies in one of these cones
#. nets along the spine: the root and all final loads of its whole tree lie more than a quarter of the die width apart in x (139.941 um), with a lane pin taken at its place in the lane's LEF
#. other

.. list-table::
   :header-rows: 1

   * - serves
     - A design
     - A setup
     - A hold
     - A total
     - B design
     - B setup
     - B hold
     - B total
   * - chain hop
     - 16
     - 2
     - 3,437
     - 3,455
     - 17
     - 1
     - 3,706
     - 3,724
   * - scan enable tree
     - 438
     - 238
     - 0
     - 676
     - 232
     - 389
     - 0
     - 621
   * - reset trees
     - 105
     - 20
     - 4
     - 129
     - 86
     - 29
     - 4
     - 119
   * - port paths
     - 268
     - 79
     - 1,470
     - 1,817
     - 244
     - 93
     - 1,570
     - 1,907
   * - score table read-back
     - 980
     - 243
     - 6
     - 1,229
     - 876
     - 288
     - 6
     - 1,170
   * - nets along the spine
     - 2,279
     - 189
     - 6
     - 2,474
     - 2,109
     - 246
     - 4
     - 2,359
   * - other
     - 3,376
     - 896
     - 497
     - 4,769
     - 3,128
     - 1,059
     - 438
     - 4,625
   * - total
     - 7,462
     - 1,667
     - 5,420
     - 14,549
     - 6,692
     - 2,105
     - 5,728
     - 14,525

By the stage that added them:

.. list-table::
   :header-rows: 1

   * - serves
     - A place
     - A cts
     - A route
     - B: A's place
     - B: A's cts
     - B: A's route
     - B place
     - B cts
     - B route
   * - chain hop
     - 46
     - 2,896
     - 513
     - 45
     - 2,892
     - 492
     - 62
     - 2
     - 231
   * - scan enable tree
     - 676
     - 0
     - 0
     - 35
     - 0
     - 0
     - 585
     - 1
     - 0
   * - reset trees
     - 125
     - 0
     - 4
     - 103
     - 0
     - 2
     - 3
     - 9
     - 2
   * - port paths
     - 639
     - 988
     - 190
     - 613
     - 988
     - 188
     - 75
     - 9
     - 34
   * - score table read-back
     - 1,223
     - 1
     - 5
     - 1,107
     - 1
     - 5
     - 32
     - 25
     - 0
   * - nets along the spine
     - 2,468
     - 0
     - 6
     - 2,283
     - 0
     - 2
     - 35
     - 37
     - 2
   * - other
     - 4,272
     - 3
     - 494
     - 3,962
     - 2
     - 250
     - 155
     - 70
     - 186
   * - total
     - 9,449
     - 3,888
     - 1,212
     - 8,148
     - 3,883
     - 939
     - 947
     - 153
     - 455

Chain hops
----------

A chain hop is a scan flop's QN reaching the next flop's SI. The clock leaf of a flop is the net on its CLK pin in ``6_final.v``.

.. list-table::
   :header-rows: 1

   * - 
     - revision A
     - revision B
   * - chain hops
     - 7,297
     - 7,297
   * - hops that carry hold cells
     - 3,015
     - 3,171
   * - hold cells on those hops
     - 3,443
     - 3,715
   * - hops with hold cells whose flops are on different clock leaf nets
     - 2,985
     - 3,130
   * - hops whose flops are on different clock leaf nets, all
     - 4,432
     - 4,432

The feat_ready port
-------------------

At both revisions the buffer tree of ``feat_ready`` holds two hold cells in series, which reach the same final loads in ``u_out_stage``.

- Revision A: ``rebuffer1 > hold22517 > hold22518``, both hold cells added by the repair on global routes. They serve the final loads ``_31576_/A``, ``_39111_/A2``, ``_39112_/C`` and ``remap14847/B``, and behind these 139 register endpoints: ``u_out_stage.feat_data[0:127]``, ``count[0:3]``, ``places[0:2]``, ``read_pointer[0:2]`` and ``source_ready`` (all D pins). The fifth final load, ``remap14837/A``, hangs on ``rebuffer1`` ahead of the hold cells.
- Revision B: ``hold8676 > hold1799``. ``hold8676`` (BUFx4) was added by the repair on global routes and ``hold1799`` (BUFx6f) by the placement repair. Both serve all five final loads and 143 endpoints: the 139 above and ``u_out_stage.feat_valid`` and ``write_pointer[0:2]``.

What the figures show
---------------------

At revision A the top gained 15,749 cells after synthesis and lost 427 synthesized cells, so the count rose by 15,322. The scan stitching replaced three tie cells at the scan outputs by buffers, and the setup repair rebuilt or removed 424 gates. Nearly half of the gain is design repair (7,462) and a third is hold repair (5,420). Setup repair (1,667), the clock tree (685) and the port buffers (509) make up the rest.

- Of the design repair cells, 5,861 are the global placement's own buffers, and 1,079 ``load_slew*`` and 522 ``max_length*`` come from the design repair after the port buffers. They serve nets that run far: the lanes' records into the collector, the hit bus between the column stages and down to the lanes' ``in_data`` pins, and the scan enable tree, which takes 676 repair cells. Score table writes and read-back take 1,229.
- Hold repair is mostly scan. 3,437 hold cells sit on chain hops, 2,896 of them added after the clock tree. Nearly every hop that carries hold cells joins flops on different clock leaf nets (2,985 of 3,015). Of the 4,432 hops between different leaves, 67% carry hold cells, and of the 2,865 hops within one leaf only 30 do. The skew between leaves, not the length of the hop, calls for these cells.
- The other large group of hold cells is on the input ports: 1,253 on ``hit_tdata`` and 176 on ``hit_tuser``, because the ports' minimum input delay is 0.
- The group other holds 4,769 cells. Its largest parts are buffers between gates (1,712) and about 1,240 on the hit bus from the column stages to the next stage and to the lanes, on spans shorter than the spine rule.
- Revision B keeps revision A's cells but for 676 scan enable buffers that its ECO takes out. Its placement builds the scan enable tree again with 585 cells, and 389 of the tree's 621 cells are setup repair buffers. Its 15 ps setup margin adds 619 setup cells at placement and 151 at the clock tree stage. Its hold repair adds 586 cells, 231 of them on chain hops on global routes.

Not checked
-----------

- A name that a step removed and another step of the same stage reused would be counted at that stage. Across stages the script reads each stage netlist and counts a reused name at the stage where it came back.
- The classes of what a cell serves rest on its own final loads and its root. A tree that serves both a chain hop and logic is counted by its other loads, which is why 6 of the 3,443 hold cells on chain hops are not in that class.
- The written ``5_1_grt.v`` was compared with the database by its cell count only (38,113 and 38,089, as the routed netlists).
