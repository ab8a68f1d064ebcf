# PFX

PFX is an eight-lane term-proximity feature extractor for a search ranking chip, in ASAP7 at 850 MHz. Hit vectors arrive on a 256-bit AXI4-Stream input, each lane turns its document's hits into token positions and merges the positions of all query terms at one position per cycle, and the block reports per field the minimum covering span, the ordered adjacent-pair hits within a gap limit and the coverage counts, scored by a 32-entry piecewise-linear table. The lane `pfx_lane` is a hardened partition with two 256x64 SRAMs, placed eight times under the top `pfx_top`. The block is delivered in two outlines: revision A, and revision B, 7.02 um lower at the north edge with every pin of the other edges in place (doc/revisions.rst). The 1 GHz grade (`pfx_lane_1ghz` under `pfx_top_1ghz`) is a third build of the same RTL, with a 1.000 ns clock in revision A's outline. ECO1 adds an idle status register to the released top of each revision as a functional ECO (`pfx_top_eco1`, `pfx_top_revb_eco1`, doc/eco1.rst), with the RTL frozen and the patch in eco/eco1. The ECO1 tops carry 19 groups of spare cells, and ECO2 (`pfx_top_eco2`, `pfx_top_revb_eco2`, doc/eco2.rst) uses them for a metal-only change that scores missing spans and gaps as 0.

![Routed top of revision A, release 1.3: two rows of four lanes around the spine](doc/pictures/pfx_top_small.png)

The full-size pictures of both levels and both revisions are in runs/pictures.

## Targets and results

Every figure comes from the release 1.6 run, `make signoff` on commit cb03403 (2026-12-25, runs/release_1_6.rst), which gave the six levels of release 1.4 (commit 3856384) byte for byte with unchanged figures. Where the grade's specification differs, it is given in the specification column. ECO1's and ECO2's figures follow in tables of their own. The layouts of the current sources, with the new score unit, are not signed off (Status).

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

### ECO1

| target | specification | revision A (`pfx_top_eco1`) | revision B (`pfx_top_revb_eco1`) | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, no pending row | PASS, 30 checks | PASS, 30 checks | sign-off |
| setup, hold | not negative | +45.2 ps, +13.3 ps (released +53.0, +11.2) | +47.6 ps, +12.4 ps (released +56.3, +13.6) | sign-off slack |
| flat timing | not negative | +37.5 ps, +10.7 ps over 233,135 cells | +35.2 ps, +12.0 ps over 235,611 cells | own flat timing check |
| read path `access_address` to `read_data` | reported before and after | +154.9 ps before, +152.7 ps after | +134.9 ps before, +129.2 ps after | `make top-read-path` |
| clock skew, taps | at most 50 ps, taps within 20 ps | 30.1 ps, taps 14.1 ps apart | 44.1 ps, taps 18.2 ps apart | sign-off clocks, own clock report |
| released cells | none moved or removed | 1,114 added (722 spares, 197 the change, 195 hold buffers), 0 removed, 0 resized, 0 moved, 1,654 nets rerouted | 961 added (722, 197, 42), 0, 0, 0, 1,043 nets rerouted | sign-off frozen |
| scan | every chain shifted, at most 1,400 flops, every new flop in a chain | 35 chains of at most 1,361 flops, 45,892 flops (38 of them spares), each shifted | 35 chains of at most 1,357 flops, 45,892 flops, each shifted | own scan shift check |
| power, static drop | reported, drop at most 2% | 125.58 mW (released 125.46), 0.38% | 125.81 mW (released 125.70), 0.38% | sign-off power, ir |
| throughput | at least 7,800 per 1,000 cycles, patched testbench | 7,929 | 7,929 | bench workload run |
| pins, outline, lanes | the released top's; lane GDS release 1.4's | 587 pins, outline kept, lanes of revision A | 587 pins, outline kept, lanes of revision B | sign-off frozen, own pin comparison, sha256 |
| equivalence, DRC, LVS | clean, routed netlist equal to the patched RTL | equiv, rtl, DRC, LVS pass; the equivalence job proves the routed netlist | the same | sign-off, `make equivalence` |
| released levels | GDS as release 1.4's | all six byte for byte | | release run |

### Spare cells and ECO2

These figures come from the release 1.6 run (runs/release_1_6.rst), whose ECO2 patch gates each clamp's select with an AND2 on that netlist.

| target | specification | revision A | revision B | from |
|---|---|---|---|---|
| ECO1 tops with spares | SIGNOFF PASS; released cells not moved, removed or resized | PASS, 30 checks; setup +45.2 ps, hold +13.3 ps; 1,114 cells added (722 spares, 197 the change, 195 hold buffers), 0 removed, resized or moved, 1,654 nets rerouted | the same; +47.6 ps, +12.4 ps; 961 added (722, 197, 42), 1,043 nets rerouted | sign-off |
| spare rule | every spine site within R of 16 two-input and 5 four-input gates, 2 flops, 4 buffers | R = 25 um, worst reach 20.9 um; 19 groups, 722 spares, 2.19% of own cells; channels up to 87.3 um from a spare | worst reach 24.5 um; 2.20%; channels up to 83.8 um | `make check-spares` |
| ECO2 sign-off | SIGNOFF PASS, no pending row | PASS, 30 checks | PASS, 30 checks | sign-off |
| ECO2 frozen | base layers, pins, pin order, outline unchanged; no cell added, removed, resized or moved | 0 changes; V7, M8, V8, M9 unchanged; 0, 0, 0, 0 | the same | sign-off frozen |
| ECO2 setup, hold | not negative | +44.5 ps, +13.3 ps | +48.1 ps, +12.4 ps | sign-off slack |
| score path, read path | before and after | +157.1 to +101.3 ps; +152.7 to +152.7 ps | +107.6 to +52.4 ps; +129.2 to +129.2 ps | `make top-read-path` |
| skew, taps | at most 50 ps, within 20 ps | 29.9 ps, 14.1 ps | 44.2 ps, 18.2 ps | sign-off, own clock report |
| spares used, routing | reported | 12 gates of groups 17 and 18, 710 spares left; 46 nets touched, 49 rerouted; layers V1 to M7 changed | 12, 710; 46, 48 | `make check-eco2-wires` |
| power, drop | drop at most 2% | 125.58 mW, 0.38% | 125.81 mW, 0.38% | sign-off |
| throughput | at least 7,800, ECO2 testbench | 7,929 | 7,929 | bench workload run |
| equivalence, DRC, LVS | clean; routed netlist proved | pass; the equivalence job proves the routed ECO2 netlist | the same | sign-off, `make equivalence` |

## Status

Release 1.6 is commit cb03403, and its figures stand above (runs/release_1_6.rst): one `make signoff` on a clean checkout built all ten levels and signed them off, with SIGNOFF PASS at all ten and every own check passing (exit 0, 15:22 to 19:49 UTC on 2026-12-25). The six released GDS files are release 1.4's byte for byte. "Sign-off" is the installed `signoff` command. runs/eco2.rst records how the spare and ECO2 layouts were made, doc/eco1.rst and doc/eco2.rst compare the tops.

The sources have moved on since release 1.6, and their layouts are not signed off. Commit 6de4a2e reads the score table's breakpoint `b[k]` at the edge of the comparisons that choose `k`, so that a table write while a record is scored gives the old or the new table's score; the `table_write` run (`make check-table-write`) fails on the earlier unit and passes on this one. Commit 059feec gives every level one plain SDC per mode in its hand-off set (`make check-handoff-sdc`). The RTL was frozen at commit 507e202 (doc/plan.rst, RTL freeze), and the score unit is its only change since, for that failing run; ECO1 and ECO2 are sets of patches on a copy of the sources. All ten levels were laid out again with both changes in the working build, and ECO2's logic patch was written anew for the new ECO1 netlist, proved equal to its RTL at both revisions (runs/score_table.rst). Of these layouts the new `pfx_top` and `pfx_top_eco2` were put to sign-off, and both ended in SIGNOFF FAIL (runs/score_table.rst). Both failed `levels` and `record`, because the working build holds no lane sign-off. `pfx_top` also misses its goal of 33,000 own cells with 34,244, while setup (+45.0 ps), hold (+12.2 ps), DRC, LVS and equivalence pass. `pfx_top_eco2` passes its other 29 checks, frozen included: 0 cells changed, setup +37.7 ps, hold +12.3 ps.

A clean checkout of commit 3da90c9 passed CI's 33 steps in 2,921 s with an empty HOME, at 4 jobs beside release 1.6's last sign-off runs; on an idle machine a clean checkout of commit fea0789 passed the 30 steps of that time in 662 s.

### Open items

- The new score unit and the per-mode hand-off SDC are laid out at all ten levels in the working build but not signed off; `pfx_top` and `pfx_top_eco2` were run and fail as the Status says (runs/score_table.rst). Their release, `make signoff` on a clean checkout of the current sources, has not been run, and the records of runs/signoff.csv are release 1.6's.
- The new score unit costs the top 1,631 own cells (34,244 against 32,613), over the goal of 33,000: its stage-2 multiplexer of `b[k]` follows the population count on the worst path. Reading the old `b[k]` in stage 3 from a register of the entry written at the edge before keeps stage 2 as it was: a trial in a scratch copy synthesized to 22,683 cells and passed `table_write`, but was not laid out (runs/score_table.rst).
- At 850 MHz the new stage-2 path (`distance_index` through the comparisons and `b[k]`'s multiplexer) is the new top's worst in the flow, +28.7 ps at SS; the grade's is +41.3 ps.
- The new revision A top's register read path reads +31.3 ps in the flow against release 1.6's +152.7 ps; the fresh layout placed it differently, and the path was not traced.
- The hand-off SDC holds one value per delay: the SS corner's mean clock arrival in `-max` delays and the FF corner's in `-min` delays. A timing run at TT, or of setup at FF, reads the SS values; at the top an output's `-max` delay is then up to 230 ps (SS less FF arrival) looser than the budget at that corner.
- The `table_write` run accepts either table for every record that was in flight while a write was between request and acknowledge at the ports, a wider window than the record's scoring; outside it every record is compared exactly.
- ECO2 adds V1 cuts with their landings on the cells' M1 pins, which sign-off counts as M1 changes, so its frozen layers are V7, M8, V8 and M9. M1 carries no wire in either top, and none is added.
- At revision A the spare stage's routing of the clock leaves took hold to +2.6 ps in the flow, and 30 more hold buffers stand on released paths (195 against release 1.5's 165); the ECO1 tops' nets rerouted grow from 894 and 615 to 1,654 and 1,043. Routing the spares as ECO2 routes its nets, without repair, was not tried, since the ECO1 stage must add hold cells.
- In release 1.6, ECO2's select gate, on a spare 17 um from the select's driver, costs the score path 55 ps at revision B, half of its slack (+107.6 to +52.4 ps). The new patch's OR gates cost it 51 and 55 ps in the flow (+121.9 to +70.7 ps, +180.7 to +125.4 ps).
- ECO1 costs the top's worst setup path, `feat_ready` into the output stage, 8.3 ps at revision A and 7.9 ps at B, since the end event's gate loads the `feat_ready` net behind its input buffer. Reading `feat_ready` through a buffer of its own at the pin would spare that net; it was not tried with the spares either.
- The register read path loses 5.7 ps at revision B's ECO1 top with spares (2.2 ps at A); the cause at B was not traced.
- The ECO1 testbench reaches 80 of the 96 documents that the block can hold (seed 9 of the status run); the in-flight assertion holds the bound, and the figure of 96 rests on the derivation in doc/plan.rst, ECO1. A fault in `IDLE`'s reset value is not seen at the ports, since no register access runs before the counter's first update.
- The old read multiplexer's gate in front of `held_data[1:0]` stays in the ECO1 tops without a load, as no released cell may be removed.
- Sign-off's rtl check rests 144 of about 24,800 compare points of the ECO1 tops with spares and of the ECO2 tops (the score unit's table index) on random runs, as at the released top; the equivalence job proves the routed ECO1 and ECO2 netlists in full.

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
| `make` | both levels of revision A from RTL to GDS, then revision B as an ECO on them, then the 1 GHz grade, then both ECO1 tops with their spare cells and both ECO2 tops, each level with its hand-off set (GDS, LEF, Liberty per corner, pin definition, netlist, SPEF, one plain SDC per mode) |
| `make signoff` | everything above, the supply sources, the sign-off command at all ten levels (lanes, then tops two at a time) with `--record`, and every own check of both revisions, the grade, ECO1 and ECO2 |
| `make reva`, `make revb` | one revision alone (revision B needs revision A's databases) |
| `make grade` | both levels of the 1 GHz grade alone (build/pfx_lane_1ghz, build/pfx_top_1ghz) |
| `make checks-grade` | the grade's own checks: SLVT share, scan, flat timing on its SDC, four-state reset, floorplans, taps, and its pins against revision A's |
| `make eco1` | both ECO1 tops as ECOs on the released routed tops (build/pfx_top_eco1, build/pfx_top_revb_eco1), from the patched copy of the sources in build/eco1 |
| `make checks-eco1` | the ECO1 tops' own checks: new and spare flops on ungated leaves (fails on a planted gated leaf), SLVT, scan shift, flat timing, four-state reset, taps, the read path before and after, pins, and `check-spares` |
| `make check-spares` | the spare rule on both ECO1 tops (worst reach over the spine's sites, count and share, channel distances, ties and open outputs), and two planted cases that must fail |
| `make eco2` | both ECO2 tops as metal-only ECOs on the ECO1 tops (build/pfx_top_eco2, build/pfx_top_revb_eco2), from the copy patched by ECO1 and ECO2 in build/eco2 |
| `make checks-eco2` | the ECO2 tops' own checks: SLVT, scan shift, flat timing, four-state reset, taps, the read and score paths before and after, pins, and `check-eco2-wires` (cells, pins, nets touched and rerouted, layers changed against the ECO1 top, with five planted cases) |
| `make DESIGN=pfx_top ECO=eco1\|eco2 [REVISION=b] eco-picture` | where the ECO's cells and the spares stand, in reports/eco_cells.png |
| `make sim` | every testbench run in the simulator and in Verilator |
| `make check-table-write` | the testbench's `table_write` run (tests/table_write/tb.patch on a copy of the locked testbench) on the RTL in both simulators at 1.176 and 1.000 ns, and seen to fail on the earlier score unit |
| `make check-handoff-sdc` | each level's hand-off SDC of both modes read on its own in a timing session with nothing else, no environment and no `source`; `check-handoff-sdc-fails` shows it failing on the flow's constraints |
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
| eco/ | revision B's ECO stages and settings; eco1/ and eco2/, each ECO's patches of RTL, testbench and model and its stages, ECO1's spare stage, and ECO2's logic patch |
| tools/ | everything specific to the four tools |
| scripts/ | floorplan, utilization, pins, scan, SLVT, four-state and flat timing checks, supply sources, CI steps |
| signoff/ | sign-off configurations of both revisions, the grade, ECO1 and ECO2, locked limits, supply sources |
| doc/ | specification, interface, design review, integration notes, revision note, the README's picture |
| runs/ | run table, records with release histories and trials, full-size layout pictures |
| tests/cases/ | inputs that the project writes, such as the planted bad floorplan, release 1.0's lane grid and the moved pin |
| tests/table_write/ | the testbench patch with the `table_write` run and `+then`, and the earlier score unit that the run must fail on |
