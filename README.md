# PFX

PFX is an eight-lane term-proximity feature extractor for a search ranking chip, in ASAP7 at 850 MHz. Hit vectors arrive on a 256-bit AXI4-Stream input, each lane turns its document's hits into token positions and merges the positions of all query terms at one position per cycle, and the block reports per field the minimum covering span, the ordered adjacent-pair hits within a gap limit and the coverage counts, scored by a 32-entry piecewise-linear table. The lane `pfx_lane` is a hardened partition with two 256x64 SRAMs, placed eight times under the top `pfx_top`. The block is delivered in two outlines: revision A, and revision B, 7.02 um lower at the north edge with every pin of the other edges in place (doc/revisions.rst).

![Routed top, revision A: two rows of four lanes around the spine](doc/pictures/pfx_top_routed.png)

## Release 1.2

Release 1.2 is commit d33554d. Its figures come from one run of `make signoff` on a clean checkout of that commit with an empty build folder and an empty HOME, on 2026-12-24 from 03:51 to 05:34 UTC (6,177 s, exit status 0), recorded in runs/release_1_2.rst with a before-and-after table against release 1.1 (commit 8832462, runs/release_1_1.rst). "Sign-off" is the installed `signoff` command. The release rebuilt the top's layout and left the lanes and the RTL alone: both lanes' GDS are byte for byte release 1.1's.

| level | revision A | revision B |
|---|---|---|
| lane `pfx_lane` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (frozen against revision A included) |
| top `pfx_top` | SIGNOFF OPEN: 28 passed, the cell goal of 33,000 pending (33,131) | SIGNOFF OPEN: 29 passed, the cell goal pending (33,397) |
| own checks | four-state, SLVT, scan shift and scan rules, flat timing, floorplans: all PASS | SLVT, scan shift and scan rules, flat timing, floorplans, pins: all PASS |

Release 1.2 recovers the top's setup margin, cells and test time that release 1.1's repairs cost. Its targets, in the sign-off configurations as goals where sign-off measures them:

| target | release 1.1 | release 1.2, revision A | release 1.2, revision B | met |
|---|---|---|---|---|
| top setup slack at sign-off, at least +25 ps | +15.3 / +5.7 ps | +58.1 ps | +39.4 ps | yes |
| hold slack, sign-off and flat check, not negative | +14.5 / +9.8 ps, flat +10.7 / +10.1 ps | +5.1 ps, flat +3.6 ps | +13.7 ps, flat +12.0 ps | yes |
| top own cells, routed, at most 33,000 | 38,113 / 38,089 | 33,131 | 33,397 | no, pending |
| longest scan chain, at most 1,400 flops in 35 chains | 3,610 | 1,346 | 1,346 | yes |
| power on the workload, not higher | 126.09 / 126.29 mW | 125.57 mW | 125.88 mW | yes |
| lane GDS byte for byte release 1.1's | | yes (846f6481...) | yes (758c2e62...) | yes |

The block is therefore not signed off at release 1.2: both tops stay SIGNOFF OPEN on the project's own cell goal alone, and every specification limit passes. Three attempts cut the top from 38,113 to 33,131 cells (runs/top_repairs.rst); most of what remains over the goal are hold cells on the hit inputs, whose budgets count from the mean clock arrival and lose about 30 ps at FF to the derates, and slew buffers along the spine (runs/top_breakdown.rst). Release 1.1 (commit 8832462) remains the last release signed off at every level.

## Targets and results

| target | specification | revision A | revision B | from |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | lane setup +48.4 ps, top +58.1 ps | lane +47.3 ps, top +39.4 ps | sign-off slack |
| hold, every mode and corner | no negative slack | lane +10.2 ps, top +5.1 ps | lane +9.9 ps, top +13.7 ps | sign-off slack |
| register clock, scan shift | 200 MHz, 100 MHz | met in modes func and shift | met in modes func and shift | sign-off slack |
| clock uncertainty, OCV | 35 ps setup, 8 ps hold, 5% | in the SDC of both levels | the same SDC | sign-off sdc |
| hit input, feature output, register port | 530 ps, 640 ps, 2.5 ns | met | met | sign-off slack and sdc (top) |
| flat timing across the hierarchy | no negative slack | setup +37.5 ps, hold +3.6 ps over 232,539 cells | setup +29.6 ps, hold +12.0 ps over 235,509 cells | own flat timing check |
| throughput | 7,800 positions per 1,000 cycles | 7,929 | 7,929 (same RTL) | bench workload run |
| cells | about 224,000 | 232,523 routed, taps and fill aside (top 33,131 own, lane 24,924) | 235,493 (top 33,397 own, lane 25,262) | own SLVT check |
| SLVT share | at most 28% | 0.0% | 0.0% | own SLVT check |
| lane utilization | 53% (revision B about 56%) | 52.99% at global placement, 57.24% routed | 55.69% on revision A's placement cells, 60.52% routed | flow utilization report, sign-off placement |
| outline | about 3:1, revision B about 4% lower | 559.764 x 175.500 um (3.19:1), lane 131.166 x 72.900 um | 559.764 x 168.480 um (3.32:1), lane 131.166 x 69.390 um | sign-off goals (die area) |
| channels between lanes | at most 10 um | 8.1 um | 8.1 um | own top floorplan check |
| pins | west, east and south edges kept in revision B | west, east and south edges, the side pins inside the spine band of both revisions | 587 signal pins at revision A's places, lane pins moved 3.51 um with their edge | sign-off frozen, own pin comparison |
| static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.10%, top 0.39% | lane 0.10%, top 0.39% | sign-off ir, micro-bump sources |
| power on the workload | | 125.57 mW (lanes 14.42 mW each) | 125.88 mW (lanes 14.44 mW each) | sign-off power |
| layers | lane M1 to M5, top M1 to M7, M8 and M9 power | held | held | sign-off routing |
| scan | full scan, 35 chains | 45,828 flops in 35 chains of at most 1,346, each shifted at its traced length | the same chains | own scan shift check and scan rules |
| equivalence | final netlist equal to the RTL | sign-off equiv and rtl at both levels, synthesis checked by the equivalence job | sign-off equiv and rtl at both levels, the routed lane by the equivalence job | sign-off, `make equivalence` |
| DRC, LVS | clean but for stock classes | LVS clean; DRC clean at both levels (top: default draw and seeds 2 and 3) | LVS clean; DRC clean at both levels (top: default draw and seed 2) | sign-off drc and lvs, `make drc-draws` |

## Status

The release run of `make signoff` on commit d33554d built both revisions from an empty build folder, ran the sign-off command at all four levels and every own check. Its record is runs/release_1_2.rst; runs/signoff.csv holds the recorded figures, and doc/revisions.rst compares the revisions. Earlier runs that decided something are listed in runs/README.rst. CI passed on clean checkouts of commits ffd9d43 and e85c8e6, which add only documents to the release commit (16 passed, 0 failed, 1,051 s and 1,295 s).

Closed in release 1.2:

- The testbench is a locked file: tb/ is the locked copy, and sign-off's `lock` check holds it at every level.
- The top's chains are stitched behind the clock tree, by clock leaf, and shared over the 34 `clk` chains, each lane chain continuing at the top with the 142 top flops nearest its lane's `scan_out` pin. The longest chain holds 1,346 flops, down from 3,610 (doc/plan.rst, Scan and clock gating; doc/integration.rst, Scan). The own scan check holds the rules of the new plan and fails on a planted breach of each.
- The top's hold is repaired after detailed routing alone, with 10 ps at both revisions, and the hold margin is derived from the flow's and sign-off's slack on the same paths (doc/plan.rst, Repair margins). The top has 1,841 hold cells at revision A, down from 5,420, and the stem of `feat_ready` carries none, so the tops' setup slack is +58.1 and +39.4 ps.
- Delay buffers ahead of two of the four clock taps keep every port register within 16.3 ps of the mean, where the routed taps had left the hit registers 57.2 ps from it against a limit of 58.8 ps (doc/plan.rst, Clock tree).
- `make DESIGN=pfx_top [REVISION=b] top-breakdown` sorts the top's cells by origin and its repair cells by what they serve (release 1.1 in runs/top_breakdown.rst, release 1.2 in runs/release_1_2.rst), and doc/plan.rst plans the top by its synthesis, 22,791 cells.

### Open items

- Both tops miss the project's own goal of 33,000 cells (33,131 and 33,397), which stands as a pending row at each (signoff/pending), so neither top is signed off at release 1.2. Three attempts are recorded in runs/top_repairs.rst. What remains is mostly hold cells on the hit inputs (1,111 at revision A), whose budgets count from the mean clock arrival and lose about 30 ps at FF to the derates, and slew buffers along the spine.
- Sign-off's clock skew over the top's registers is 60.7 and 65.1 ps, against 44.5 and 50.8 ps in release 1.1. The tap delay buffers set the taps' means, and the pair of registers behind the larger figure has not been traced.
- Flat hold at revision A is +3.6 ps, on the input `hit_tvalid` into `u_dispatch.entry_valid[0]`, which sign-off reads at +5.1 ps.
- The top may use the platform's four-stage delay buffer `HB4xp67` as a hold cell (340 at revision A), the only fractional-drive cell in the layouts. DRC of both tops passes at the default draws and at the further draws (seeds 2 and 3 of revision A, seed 2 of revision B, runs/release_1_2.rst), with no marker outside the stock classes.
- One mutant of the top's control draw survives (`u_lane3.u_decoder.beat_last` stuck at 0 as the condition that clears the decoder's part-full word). From an order-error beat with `hit_tlast` to the switch the decoder takes no beat and writes no word, and the switch clears the count, so we hold the mutant equivalent (runs/sram_word_check.rst). The lane's draws have no survivor.
- The testbench's credit-timing check, which holds every beat to the decoder's stated rate, is off while the source ignores `hit_lane_ready`, and for a lane with documents back to back it checks only the first document after an idle spell. The testbench is locked, so this stays as it is.
- Sign-off's rtl check rests 48 of 14,697 compare points of the lane (the decoder's drop counters) on 20,000 random cycles rather than a proof; the equivalence job proves the whole lane.
- Revision B's top is timed by sign-off against the lane's views, which hold the setup of the lane's `scan_en` pin against the lane's clock pin, while the SDC bounds `scan_en` by a maximum delay that ignores clock latency. Only flat timing shows that path in full (runs/revb_eco.rst).
- The further DRC draws (`make drc-draws`) are not part of `make signoff`, since they take about 40 minutes side by side.

RTL freeze: the RTL is frozen at commit 507e202 (doc/plan.rst, section RTL freeze). Later RTL changes name the report, review finding or failing test that calls for them; since the freeze only the assertions changed (commit 58b003e), and the synthesized netlist stayed the same.

## Use

The project needs the installed `signoff` command, OpenROAD, Verilator, KLayout and Python 3, and four tools for synthesis, layout, simulation and equivalence, which tools/README.rst names with their versions and steps. build/ is best a link to a folder outside the checkout (for example under /var/cache).

| command | what it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants at both levels, both levels through placement with their checks and early sign-off, and the project's own checks |
| `make` | both levels of revision A from RTL to GDS, then revision B as an ECO on them, each level with its hand-off set (GDS, LEF, Liberty per corner, pin definition, netlist, SPEF, SDC) |
| `make signoff` | everything above, the supply sources, the sign-off command at all four levels (lanes, then tops) with `--record`, and every own check on both revisions |
| `make reva`, `make revb` | one revision alone (revision B needs revision A's databases) |
| `make sim` | every testbench run in the simulator and in Verilator |
| `make checks-rtl checks-lane checks-top checks-revb` | the own checks: four-state reset simulation, SLVT share, scan shift and scan rules, flat timing, and on revision B also its floorplan checks |
| `make check-scan-top-rules`, `make check-scan-rules-fails` | the scan rules alone on a top netlist (`CHECKS_SCAN_TOP=`), and each rule seen to fail on a planted breach |
| `make DESIGN=pfx_top top-clock-report` | the top's clock arrivals by tap, with the lanes' registers, at SS and FF |
| `make check-pins` | the top's pins of revision B against revision A's, and the lane's moved by the cut (`check-pins-fails` shows it failing on a moved pin) |
| `make DESIGN=pfx_top [REVISION=b] top-breakdown` | the top's own cells by origin and stage, and its repair cells by what they serve, in build/pfx_top[_revb]/reports/breakdown.rpt; `BREAKDOWN_BUILD=` reads another build folder, and `top-breakdown-fails` shows the check failing on a cell of unknown origin |
| `make drc-draws` | further window draws of the tops' DRC, each in a folder of its own: seeds 2 and 3 of revision A, seed 2 of revision B (about 50 minutes, side by side) |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and simulation models of the SRAM and clock gate |
| model/ | Python reference model and the score table generator |
| constraints/ | SDC of both levels, modes func and shift |
| flow/ | make stages and Tcl scripts by stage, per-level settings |
| eco/ | revision B: the ECO stages and their settings |
| tools/ | everything specific to the four tools |
| scripts/ | floorplan, utilization, pins, scan, SLVT, four-state and flat timing checks, supply sources, CI steps |
| signoff/ | sign-off configurations of both revisions, locked limits, supply sources |
| doc/ | specification, interface, design review, integration notes, revision note |
| runs/ | run table and records |
| tests/cases/ | inputs that the project writes, such as the planted bad floorplan, release 1.0's lane grid and the moved pin |
