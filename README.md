# PFX

PFX is an eight-lane term-proximity feature extractor for a search ranking chip, in ASAP7 at 850 MHz. Hit vectors arrive on a 256-bit AXI4-Stream input, each lane turns its document's hits into token positions and merges the positions of all query terms at one position per cycle, and the block reports per field the minimum covering span, the ordered adjacent-pair hits within a gap limit and the coverage counts, scored by a 32-entry piecewise-linear table. The lane `pfx_lane` is a hardened partition with two 256x64 SRAMs, placed eight times under the top `pfx_top`. The block is delivered in two outlines: revision A, and revision B, 7.02 um lower at the north edge with every pin of the other edges in place (doc/revisions.rst). The 1 GHz grade (`pfx_lane_1ghz` under `pfx_top_1ghz`) is a third build of the same RTL, with a 1.000 ns clock in revision A's outline.

![Routed top of revision A, release 1.3: two rows of four lanes around the spine](doc/pictures/pfx_top_small.png)

The full-size pictures of both levels and both revisions are in runs/pictures.

## Targets and results

Every figure comes from the release 1.4 run, `make signoff` on commit 3856384 (2026-12-24, runs/release_1_4.rst), which gave the revision A and B figures of release 1.3 (commit a687a9c) unchanged. Where the grade's specification differs, it is given in the specification column.

| target | specification | revision A | revision B | 1 GHz grade | from |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns), grade 1 GHz (1.000 ns) | lane setup +48.4 ps, top +53.0 ps | lane +47.3 ps, top +56.3 ps | lane setup +32.3 ps, top +68.0 ps | sign-off slack |
| hold, every mode and corner | no negative slack | lane +10.2 ps, top +11.2 ps | lane +9.9 ps, top +13.6 ps | lane +10.0 ps, top +11.6 ps | sign-off slack |
| register clock, scan shift | 200 MHz, 100 MHz | met in modes func and shift | met in modes func and shift | met in modes func and shift | sign-off slack |
| clock uncertainty, OCV | 35 ps setup, 8 ps hold, 5% | in the SDC of both levels | the same SDC | the same in the grade's SDC | sign-off sdc |
| hit input, feature output, register port | 530 ps, 640 ps, 2.5 ns (grade 451 ps, 545 ps) | met | met | met | sign-off slack and sdc (top) |
| flat timing across the hierarchy | no negative slack | setup +37.5 ps, hold +10.7 ps over 232,021 cells | setup +35.2 ps, hold +12.0 ps over 234,650 cells | setup +37.1 ps, hold +10.9 ps over 235,960 cells | own flat timing check |
| throughput | 7,800 positions per 1,000 cycles | 7,929 | 7,929 (same RTL) | 7,929 | bench workload run |
| clock skew of the top | at most 50 ps, the four taps' means within 20 ps at SS | 30.2 ps, taps 14.1 ps apart | 44.1 ps, taps 18.1 ps apart | 30.7 ps, taps 11.3 ps apart | sign-off clocks, `make check-taps` |
| cells | about 224,000 (top at most 33,000 own at 850 MHz; the grade's reported against 32,613) | 232,005 routed, taps and fill aside (top 32,613 own, lane 24,924) | 234,634 (top 32,538 own, lane 25,262) | 235,944 (top 35,336 own, lane 25,076) | own SLVT check |
| SLVT share | at most 28% (grade at most 28% per level) | 0.0% | 0.0% | lane 4.22%, top 15.42%, block 5.90% | own SLVT check |
| lane utilization | 53% (revision B about 56%, grade at most 58% at global placement with the outline fixed) | 52.99% at global placement, 57.24% routed | 55.69% on revision A's placement cells, 60.52% routed | 53.54% at global placement, 57.53% routed | flow utilization report, sign-off placement |
| outline | about 3:1, revision B about 4% lower, grade as revision A | 559.764 x 175.500 um (3.19:1), lane 131.166 x 72.900 um | 559.764 x 168.480 um (3.32:1), lane 131.166 x 69.390 um | as revision A (revision A's rows and sites) | sign-off goals (die area) |
| channels between lanes | at most 10 um | 8.1 um | 8.1 um | 8.1 um | own top floorplan check |
| pins | west, east and south edges kept in revision B | west, east and south edges, the side pins inside the spine band of both revisions | 587 signal pins at revision A's places, lane pins moved 3.51 um with their edge | 587 top and 432 lane signal pins at revision A's places | sign-off frozen, own pin comparison |
| static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.10%, top 0.38% | lane 0.10%, top 0.38% | lane 0.12%, top 0.47% | sign-off ir, micro-bump sources |
| power on the workload | grade lane at most 18.7 mW, top at most 162 mW | 125.46 mW (lanes 14.42 mW each) | 125.70 mW (lanes 14.44 mW each) | 150.09 mW (lanes 17.17 mW each) | sign-off power |
| layers | lane M1 to M5, top M1 to M7, M8 and M9 power | held | held | held | sign-off routing |
| scan | full scan, 35 chains (grade chains of at most 1,400 flops) | 45,828 flops in 35 chains of at most 1,346, each shifted at its traced length | the same chains | 45,828 flops in 35 chains of at most 1,346, each shifted at its traced length | own scan shift check and scan rules |
| equivalence | final netlist equal to the RTL | sign-off equiv and rtl at both levels, synthesis checked by the equivalence job | sign-off equiv and rtl at both levels, the routed lane by the equivalence job | sign-off equiv and rtl at both levels, the routed netlists of both levels by the equivalence job | sign-off, `make equivalence` |
| DRC, LVS | clean but for stock classes | LVS clean; DRC clean at both levels (default draws) | LVS clean; DRC clean at both levels (default draws) | LVS clean; DRC clean at both levels (default draws) | sign-off drc and lvs |

## Status

Release 1.4 is commit 3856384, and it is signed off at all six levels. One run of `make signoff` on a clean checkout of that commit, with an empty build folder and an empty HOME on an otherwise idle machine, on 2026-12-24 from 19:11 to 21:04 UTC (6,788 s, exit status 0), gave SIGNOFF PASS at both lanes and both tops of the 850 MHz release and at `pfx_lane_1ghz` and `pfx_top_1ghz` of the 1 GHz grade, with no pending row, and every own check of the three designs passed. "Sign-off" is the installed `signoff` command. The four 850 MHz GDS files are release 1.3's byte for byte, and their recorded figures in runs/signoff.csv did not change. The run is recorded in runs/release_1_4.rst, release 1.3's in runs/release_1_3.rst, the grade's first layouts in runs/grade_1ghz.rst, and doc/grade.rst and doc/revisions.rst compare the grade and the revisions with revision A.

CI passed its 24 steps on a clean checkout of commit 3856384 on an idle machine, 657 s after the lock step, as scripts/ci.sh prints it, and on commit 19cb59a, which adds the release record, in 619 s. The RTL is frozen at commit 507e202 (doc/plan.rst, RTL freeze), and since then only the assertions changed (commit 58b003e), with the same synthesized netlist.

### Open items

- The hit inputs still carry 910 hold cells at revision A, because the 5% derates on clock paths that share only the trunk cost them 31 to 32 ps at FF (runs/clock_trace.rst). Clocking their registers one level early took 200 of these cells away but broke the skew target, so it was taken out (runs/top_clock.rst, trial 6a).
- The spine's slew buffers stay at about 2,110, and the trace found weak drivers of synthesis behind most of them. A wire model of the long nets' layers cut 690 design repair buffers, but setup repair added more (runs/top_clock.rst, trial 5a).
- The routed repair picks the port budgets' reference register before any wires, because picking it on the routed wires cost 55 to 170 hold cells (runs/top_clock.rst, trial 6b). Sign-off reads the worst hit path at +22.7 ps.
- Revision B's skew of 44.1 ps comes from one score table tree whose root net the global router sent 25 um north (199.5 um of wire against 88.6 um at revision A). Why the router took this detour at revision B only is not found (runs/release_1_3.rst, Revision B's late register, traced).
- The top may use the platform's four-stage delay buffer `HB4xp67` as a hold cell, the only fractional-drive cell in the layouts. DRC passes at the further draws of `make drc-draws` too, but these are not part of `make signoff` (runs/release_1_3.rst, Further DRC draws).
- The grade's top has 35,336 own cells against release 1.3's 32,613. About 3,100 buffers and 14,400 resized cells come from setup repair on the first global routes of the register read path (bridge address through the score table's read multiplexer), which reads -240 ps there; release 1.3's top reads the same path at -214 ps on its global routes and closes it by resizing. A probe found the read multiplexer's single-fanout nets twice as long on the first global routes as on the placement estimate (11 to 20 fF against 2 to 10 fF); whether by detours round the crowded spine or by their layers is not split (runs/grade_1ghz.rst).
- The grade's top passes DRC at the default draw of its sign-off. `make drc-draws` covers the 850 MHz tops alone, so no further draw of the grade was run.
- One mutant of the top's control draw survives (`u_lane3.u_decoder.beat_last` stuck at 0), which we hold equivalent (runs/sram_word_check.rst). The lane's draws have no survivor.
- The testbench's credit-timing check is off while the source ignores `hit_lane_ready`, and for a lane with documents back to back it checks only the first document after an idle spell. The testbench is locked, so this stays as it is.
- Sign-off's rtl check rests 48 of 14,697 compare points of the lane (the decoder's drop counters) on 20,000 random cycles rather than a proof. The equivalence job proves the whole lane.
- Sign-off times revision B's top against the lane's views, which hold the setup of the lane's `scan_en` pin against its clock pin, while the SDC bounds `scan_en` by a maximum delay that ignores clock latency. Only flat timing shows that path in full (runs/revb_eco.rst).

## Use

The project needs the installed `signoff` command, OpenROAD, Verilator, KLayout and Python 3, and four tools for synthesis, layout, simulation and equivalence, which tools/README.rst names with their versions and steps. build/ is best a link to a folder outside the checkout (for example under /var/cache).

| command | what it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants at both levels, both levels through placement with their checks and early sign-off, and the project's own checks |
| `make` | both levels of revision A from RTL to GDS, then revision B as an ECO on them, then the 1 GHz grade, each level with its hand-off set (GDS, LEF, Liberty per corner, pin definition, netlist, SPEF, SDC) |
| `make signoff` | everything above, the supply sources, the sign-off command at all six levels (lanes, then tops) with `--record`, and every own check of both revisions and the grade |
| `make reva`, `make revb` | one revision alone (revision B needs revision A's databases) |
| `make grade` | both levels of the 1 GHz grade alone (build/pfx_lane_1ghz, build/pfx_top_1ghz) |
| `make checks-grade` | the grade's own checks: SLVT share, scan, flat timing on its SDC, four-state reset, floorplans, taps, and its pins against revision A's |
| `make sim` | every testbench run in the simulator and in Verilator |
| `make checks-rtl checks-lane checks-top checks-revb` | the own checks: four-state reset simulation, SLVT share, scan shift and scan rules, flat timing, and on revision B also its floorplan checks |
| `make check-scan-top-rules`, `make check-scan-rules-fails` | the scan rules alone on a top netlist (`CHECKS_SCAN_TOP=`), and each rule seen to fail on a planted breach |
| `make DESIGN=pfx_top [REVISION=b] top-clock-report` | the top's clock arrivals by tap, with the lanes' registers, at SS and FF, and the trunk cells (`CLOCK_STAGE=4_cts`, `5_1_grt` or `6_final`) |
| `make DESIGN=pfx_top [REVISION=b] top-clock-path TRACE_INSTS=...`, `top-net-guides GUIDE_NET=...` | registers' clock paths traced back to the port on the routed top, net by net with routed wire by layer, and the global router's guides of one net (`GUIDE_STAGE=5_1_grt`) |
| `make check-taps` | the taps' means on both routed tops within 20 ps at SS, and the check seen to fail on `tests/cases/taps` |
| `make check-pins` | the top's pins of revision B against revision A's, and the lane's moved by the cut (`check-pins-fails` shows it failing on a moved pin) |
| `make DESIGN=pfx_top [REVISION=b] top-breakdown` | the top's own cells by origin and stage, and its repair cells by what they serve, in build/pfx_top[_revb]/reports/breakdown.rpt; `BREAKDOWN_BUILD=` reads another build folder, and `top-breakdown-fails` shows the check failing on a cell of unknown origin |
| `make DESIGN=... [GRADE=1ghz] path-groups PATHS_STAGE=...` | the worst setup path into each unit and out of each SRAM at a stage, and from named inputs (`PATH_FROM=`), in the level's reports/path_groups_<stage>.rpt |
| `make drc-draws` | further window draws of the tops' DRC, each in a folder of its own: seeds 2 and 3 of revision A, seed 2 of revision B (about 50 minutes, side by side) |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and simulation models of the SRAM and clock gate |
| model/ | Python reference model and the score table generator |
| constraints/ | SDC of both levels and of the 1 GHz grade, modes func and shift |
| flow/ | make stages and Tcl scripts by stage, per-level settings, the grade's settings |
| eco/ | revision B: the ECO stages and their settings |
| tools/ | everything specific to the four tools |
| scripts/ | floorplan, utilization, pins, scan, SLVT, four-state and flat timing checks, supply sources, CI steps |
| signoff/ | sign-off configurations of both revisions and the grade, locked limits, supply sources |
| doc/ | specification, interface, design review, integration notes, revision note, the README's picture |
| runs/ | run table, records with release histories and trials, full-size layout pictures |
| tests/cases/ | inputs that the project writes, such as the planted bad floorplan, release 1.0's lane grid and the moved pin |
