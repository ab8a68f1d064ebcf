DRC window draws
================

Sign-off runs the flow's KLayout deck on a draw of 10 um windows of the die, at least 36 of them or a fifth. The lane has 112 windows and the top 1008. The lane passed and the top was open on ``rule/M4.S.2`` in the default draw (seed 0), so we ran seeds 2 and 3 at both levels on the same layouts. All six runs read the GDS and DEF built from the design files of commit 76f61bb, and each run's report.json lists the same hashes for them.

Runs
----

.. list-table::
   :header-rows: 1

   * - level, seed
     - command
     - deck time
   * - lane, 0
     - ``signoff run signoff/pfx_lane.toml -j 8 --record`` (the sign-off in final_signoff.rst, out build/signoff/pfx_lane)
     - 523 s
   * - lane, 2
     - ``signoff run signoff/pfx_lane.toml --only drc --seed 2 -j 2 --out build/signoff_runs/drc_lane_s2``
     - 870 s
   * - lane, 3
     - ``signoff run signoff/pfx_lane.toml --only drc --seed 3 -j 2 --out build/signoff_runs/drc_lane_s3``
     - 852 s
   * - top, 0
     - ``signoff run signoff/pfx_top.toml -j 10 --record`` (the sign-off in final_signoff.rst, out build/signoff/pfx_top)
     - 1582 s
   * - top, 2
     - ``signoff run signoff/pfx_top.toml --only drc --seed 2 -j 4 --out build/signoff_runs/drc_top_s2``
     - 3399 s
   * - top, 3
     - ``signoff run signoff/pfx_top.toml --only drc --seed 3 -j 4 --out build/signoff_runs/drc_top_s3``
     - 3468 s

The seeds ran side by side with other jobs, which is why their deck takes longer.

Results
-------

Markers are counted from each run's drc/violations.txt. Windows at the SRAM pin edges are those that meet a gap of the SRAM abstract, 10 in the lane (two SRAMs, five window rows each) and 80 in the top. The last column counts M4.S.2 edges in the deck's own window reports (drc/window*.lyrdb), which also cover the 0.6 um cut margin around each window and are read before sign-off drops markers on a black box's pins.

.. list-table::
   :header-rows: 1

   * - level, seed
     - windows read
     - markers
     - in stock rules
     - outside stock rules
     - pin-edge windows read
     - M4.S.2 in window reports
   * - lane, 0
     - 36 of 112
     - 21,338
     - 21,338 in 8 rules
     - none
     - 1 of 10
     - 10
   * - lane, 2
     - 36 of 112
     - 21,543
     - 21,543 in 8 rules
     - none
     - 0 of 10
     - 0
   * - lane, 3
     - 36 of 112
     - 20,842
     - 20,842 in 8 rules
     - none
     - 0 of 10
     - 0
   * - top, 0
     - 202 of 1008
     - 188,010
     - 188,002 in 13 rules
     - 8 M4.S.2
     - 5 of 80
     - 8
   * - top, 2
     - 202 of 1008
     - 182,793
     - 182,777 in 13 rules
     - 16 M4.S.2
     - 4 of 80
     - 16
   * - top, 3
     - 202 of 1008
     - 184,136
     - 184,134 in 13 rules
     - 2 M4.S.2
     - 2 of 80
     - 6

The stock rules of the lane are LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, V0.S.1, V2.M3.AUX.2 and V4.M5.AUX.2. The top adds GATE.S.1, LIG.LISD.S.7, M5.S.5, V5.M6.AUX.2 and V7.M8.AUX.2. M4.S.2 is the only rule outside the stock classes in any draw, and it appears only at the top. Each of its markers is one edge of a pair 37 nm apart, listed as a zero-width box:

.. list-table::
   :header-rows: 1

   * - seed
     - SRAM
     - x of the two edges (um)
     - y (um)
   * - 0
     - u_lane2, u_posbuf.u_buffer0.u_ram
     - 161.325, 161.362
     - 2.784, 5.088, 7.392, 9.696
   * - 2
     - u_lane0, u_posbuf.u_buffer0.u_ram
     - 22.059, 22.096
     - 2.784, 5.088, 7.392, 9.696
   * - 2
     - u_lane5, u_posbuf.u_buffer0.u_ram
     - 300.591, 300.628
     - 165.876, 168.180, 170.484, 172.788
   * - 3
     - u_lane4, u_posbuf.u_buffer0.u_ram
     - 300.591, 300.628
     - 41.184

Seed 3's window reports hold four more M4.S.2 edges, at u_lane0 (y 18.912) and u_lane6 (y 41.184). They lie in the cut margin of windows whose squares do not reach them, so sign-off does not count them.

From the top's seed 2 run:

::

    OPEN  drc          3 of 4 items passed, 3399 s
            fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (300.63, 172.79) in pfx_top, (300.59, 172.79) in pfx_top, (300.63, 165.88) in pfx_top and 13 more; stock blocks have none [open: tool: ...]
            note: the deck ran on 202 of the die's 1008 windows; --seed draws others
            note: 182777 markers lie in 13 rules that stock blocks break too, and are not judged

and from the lane's seed 3 run:

::

    PASS  drc          3 of 3 items passed, 852 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 36 of the die's 112 windows; --seed draws others
            note: 20842 markers lie in 8 rules that stock blocks break too, and are not judged

The SRAM pin edges
------------------

The lane places ``u_posbuf.u_buffer0.u_ram`` at (0, 0) FN and ``u_posbuf.u_buffer1.u_ram`` at (114.446, 0) N, so their M4 signal pins lie at lane x 16.696 to 16.720 and 114.446 to 114.470, from y 0 to 42. The abstract's VDD and VSS stripes end 24 nm from those pins on 35 pin rows of each SRAM.

Only the lane's default draw read a window at a pin edge. Its window 35 covers u_buffer1 from y 36.45 up, and the deck marked 10 M4.S.2 edges there, at x 114.470 and 114.494 on the abstract's five gaps in that window and its margin. The lane's own GDS holds no SRAM metal (its fakeram_256x64 cell is empty). Sign-off draws the pins from the LEF at the lane, because the SRAM is a black box there. It then drops every marker that lies within the extent of the SRAM's pins on the marker's layer, which on M4 is nearly the whole SRAM, so violations.txt lists none. Seeds 2 and 3 read no window at either pin edge, and no lane draw has read u_buffer0's.

The top draws no SRAM metal at all. The lane is a macro with a GDS there, and its empty SRAM cell is not a black box of the top, so the report has no black-box note. The top's markers therefore lie between two shapes of the lane's own layout: the end of a routed M4 signal wire on a pin of u_buffer0 (lane x 16.696) and the M4 landing of a VIA45 of the lane's VSS grid (lane x 16.613 to 16.659), which sits on the abstract's VSS stripe. These landings come every 0.768 um along u_buffer0's pin edge and face a pin wire on 9 rows (lane y 0.048 to 16.176 every 2.304 um, and 38.448). u_buffer1 has none near its pins. Once the abstract is drawn the landing lies wholly on the stripe, which ends at 16.672, and the only spacing under 40 nm left there is the abstract's own 24 nm gap. No marker of any draw lies outside the abstract's gaps in this sense, so none is a layout fault.

The 9 rows of each lane give 72 such places in the top, in 24 of its 1008 windows. The default draw read one of these windows and seed 2 two. Seed 3 read one with a single place. Every marker found is one of them.

Own check
---------

``make check-sram-abstract`` runs the lane's check and then the top's, each over the default draw and seeds 2 and 3 (``DRC_SEEDS``), on the layouts above:

::

    build/pfx_lane/final.gds: PASS, M4 gaps under 40 nm at the SRAMs, 9 as drawn and 70 with the abstract
    build/signoff/pfx_lane/drc/violations.txt: PASS, 36 of 112 windows (1 of the 10 at the SRAM pin edges), 0 M4.S.2 markers listed, 10 drawn by the deck
    build/signoff_runs/drc_lane_s2/drc/violations.txt: PASS, 36 of 112 windows (0 of the 10 at the SRAM pin edges), 0 M4.S.2 markers listed, 0 drawn by the deck
    build/signoff_runs/drc_lane_s3/drc/violations.txt: PASS, 36 of 112 windows (0 of the 10 at the SRAM pin edges), 0 M4.S.2 markers listed, 0 drawn by the deck
    sram abstract spacing: PASS, 4 of 4 inputs hold
    build/signoff/pfx_top/drc/violations.txt: PASS, 202 of 1008 windows (5 of the 80 at the SRAM pin edges), 8 M4.S.2 markers listed, 8 drawn by the deck
    build/signoff_runs/drc_top_s2/drc/violations.txt: PASS, 202 of 1008 windows (4 of the 80 at the SRAM pin edges), 16 M4.S.2 markers listed, 16 drawn by the deck
    build/signoff_runs/drc_top_s3/drc/violations.txt: PASS, 202 of 1008 windows (2 of the 80 at the SRAM pin edges), 2 M4.S.2 markers listed, 6 drawn by the deck
    sram abstract spacing: PASS, 3 of 3 inputs hold

A marker passes when both of its edges lie on the two facing shapes of an abstract gap or between them, within 40 nm of the gap and on the rows that both shapes cover. A draw with no marker passes only where its report.json says that the deck ran and names that violations.txt. The first line is a 40 nm horizontal space check of M4 over both SRAMs of the lane's whole GDS, which finds the 9 supply-via places as drawn and the abstract's 70 gaps once the abstract is added. ``make check-sram-abstract-fails`` shows the check failing on a marker planted at the top, on a lane marker that sign-off would drop, on a run whose report has no drc check, on a missing run and on a GDS with one extra gap at an SRAM.

Not covered
-----------

- Each draw reads about a fifth of the top and a third of the lane. The three top draws counted 13 of the 72 supply-via places, and only the lane's GDS check covers the other 59.
- The space check of the lane's GDS is the project's own, not the kit's deck. It agrees with the deck at every place that a draw read.
- The pending row for ``pfx_top:drc:rule/M4.S.2`` says that the markers lie between two shapes of the abstract. At the top they lie between the lane's pin wire and supply via, on the abstract's pin and stripe.
