# PFX

PFX is an eight-lane term-proximity feature extractor for a search ranking chip, in ASAP7 at 850 MHz. Hit vectors arrive on a 256-bit AXI4-Stream input, each lane turns its document's hits into token positions and merges the positions of all query terms at one position per cycle, and the block reports per field the minimum covering span, the ordered adjacent-pair hits within a gap limit and the coverage counts, scored by a 32-entry piecewise-linear table. The lane `pfx_lane` is a hardened partition with two 256x64 SRAMs, placed eight times under the top `pfx_top`. The block is delivered in two outlines: revision A, and revision B, 7.02 um lower at the north edge with every pin of the other edges in place (doc/revisions.rst).

![Routed top, revision A: two rows of four lanes around the spine](doc/pictures/pfx_top_routed.png)

## Release 1.3

Release 1.3 is commit a687a9c. Its figures come from one run of `make signoff` on a clean checkout of that commit with an empty build folder and an empty HOME, on an otherwise idle machine, on 2026-12-24 from 11:00 to 12:15 UTC (4,495 s, exit status 0), recorded in runs/release_1_3.rst with a before-and-after table against release 1.2 (commit d33554d, runs/release_1_2.rst). "Sign-off" is the installed `signoff` command. The release rebuilt the top's clock tree and repairs and left the RTL, the constraints and the lanes alone: both lanes' GDS are byte for byte release 1.1's.

| level | revision A | revision B |
|---|---|---|
| lane `pfx_lane` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (frozen against revision A included) |
| top `pfx_top` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| own checks | four-state, SLVT, scan shift and scan rules, flat timing, floorplans, tap spread: all PASS | SLVT, scan shift and scan rules, flat timing, floorplans, pins, tap spread: all PASS |

The block is signed off at release 1.3 at all four levels, with no pending row. The release balances the top's clock taps at their cause and brings the top within its cell goal again. Its targets, in the sign-off configurations as goals where sign-off measures them and in the own checks where it does not:

| target | release 1.2, A / B | release 1.3, revision A | release 1.3, revision B | met |
|---|---|---|---|---|
| top own cells, routed, at most 33,000 | 33,131 / 33,397 | 32,613 | 32,538 | yes |
| sign-off verdict of all four levels | lanes PASS, tops OPEN | PASS | PASS | yes |
| sign-off clock skew of the top, at most 50 ps | 60.7 / 65.1 ps | 30.2 ps | 44.1 ps | yes |
| the four taps' means at SS on routed wires, within 20 ps (own clock report) | 48 ps (A, with trial-picked delay buffers) | 14.1 ps | 18.1 ps | yes |
| top setup slack, sign-off and flat check, at least +25 ps | +58.1 / +39.4 ps, flat +37.5 / +29.6 ps | +53.0 ps, flat +37.5 ps | +56.3 ps, flat +35.2 ps | yes |
| hold slack, sign-off and flat check, not negative | +5.1 / +13.7 ps, flat +3.6 / +12.0 ps | +11.2 ps, flat +10.7 ps | +13.6 ps, flat +12.0 ps | yes |
| power on the workload, not higher | 125.57 / 125.88 mW | 125.46 mW | 125.70 mW | yes |
| lane GDS byte for byte release 1.1's | yes | yes (846f6481...) | yes (758c2e62...) | yes |
| CI time on an idle machine, at most 1,200 s | 1,051 s | 891 s (commit 5d541e4, release flow and record; 863 s on fc41bf9) | | yes |

## Targets and results

| target | specification | revision A | revision B | from |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | lane setup +48.4 ps, top +53.0 ps | lane +47.3 ps, top +56.3 ps | sign-off slack |
| hold, every mode and corner | no negative slack | lane +10.2 ps, top +11.2 ps | lane +9.9 ps, top +13.6 ps | sign-off slack |
| register clock, scan shift | 200 MHz, 100 MHz | met in modes func and shift | met in modes func and shift | sign-off slack |
| clock uncertainty, OCV | 35 ps setup, 8 ps hold, 5% | in the SDC of both levels | the same SDC | sign-off sdc |
| hit input, feature output, register port | 530 ps, 640 ps, 2.5 ns | met | met | sign-off slack and sdc (top) |
| flat timing across the hierarchy | no negative slack | setup +37.5 ps, hold +10.7 ps over 232,021 cells | setup +35.2 ps, hold +12.0 ps over 234,650 cells | own flat timing check |
| throughput | 7,800 positions per 1,000 cycles | 7,929 | 7,929 (same RTL) | bench workload run |
| cells | about 224,000 | 232,005 routed, taps and fill aside (top 32,613 own, lane 24,924) | 234,634 (top 32,538 own, lane 25,262) | own SLVT check |
| SLVT share | at most 28% | 0.0% | 0.0% | own SLVT check |
| lane utilization | 53% (revision B about 56%) | 52.99% at global placement, 57.24% routed | 55.69% on revision A's placement cells, 60.52% routed | flow utilization report, sign-off placement |
| outline | about 3:1, revision B about 4% lower | 559.764 x 175.500 um (3.19:1), lane 131.166 x 72.900 um | 559.764 x 168.480 um (3.32:1), lane 131.166 x 69.390 um | sign-off goals (die area) |
| channels between lanes | at most 10 um | 8.1 um | 8.1 um | own top floorplan check |
| pins | west, east and south edges kept in revision B | west, east and south edges, the side pins inside the spine band of both revisions | 587 signal pins at revision A's places, lane pins moved 3.51 um with their edge | sign-off frozen, own pin comparison |
| static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.10%, top 0.38% | lane 0.10%, top 0.38% | sign-off ir, micro-bump sources |
| power on the workload | | 125.46 mW (lanes 14.42 mW each) | 125.70 mW (lanes 14.44 mW each) | sign-off power |
| layers | lane M1 to M5, top M1 to M7, M8 and M9 power | held | held | sign-off routing |
| scan | full scan, 35 chains | 45,828 flops in 35 chains of at most 1,346, each shifted at its traced length | the same chains | own scan shift check and scan rules |
| equivalence | final netlist equal to the RTL | sign-off equiv and rtl at both levels, synthesis checked by the equivalence job | sign-off equiv and rtl at both levels, the routed lane by the equivalence job | sign-off, `make equivalence` |
| DRC, LVS | clean but for stock classes | LVS clean; DRC clean at both levels (default draws) | LVS clean; DRC clean at both levels (default draws) | sign-off drc and lvs |

## Status

The release run of `make signoff` on commit a687a9c built both revisions from an empty build folder, ran the sign-off command at all four levels and every own check. Its record is runs/release_1_3.rst; runs/signoff.csv holds the recorded figures, and doc/revisions.rst compares the revisions. runs/clock_trace.rst traces release 1.2's clock and repairs, and runs/top_clock.rst records this release's trials. Earlier runs that decided something are listed in runs/README.rst. CI passed on a clean checkout of commit 5d541e4, which holds the release commit's flow and its record, on an idle machine: 17 passed, 0 failed, 891 s (and 863 s on commit fc41bf9, whose flow the release keeps). On commit 884ffd0, which adds the clock path trace and these records, it passed the same 17 steps in 619 s, the top's function runs taking 508 s against 789 s on the same machine.

Closed in release 1.3:

- The taps are balanced at their cause. The trunk's rule of twice the width had never been laid, and the global router had put the trunk on M4 with detours; the trunk now has a rule of twice the spacing and keeps to M6 and M7. The trees' nets keep to M4 to M7, and each clock gate stands at its registers. What difference remains is measured on the detailed routes and balanced there by delay buffers that the flow counts and sizes, at each revision (doc/plan.rst, Clock tree). `make check-taps` holds the taps within 20 ps and fails on `tests/cases/taps`.
- Sign-off's clock skew over the top's registers is 30.2 and 44.1 ps, down from 60.7 and 65.1 ps, and the pairs behind both releases' figures are traced (runs/clock_trace.rst, runs/release_1_3.rst).
- The setup margin is derived at each revision from sign-off's and the flat check's offsets to the flow on the same paths: the routed repair keeps 25 ps at revision A and 30 ps at revision B, and the stages ahead of routing 20 ps (doc/plan.rst, Repair margins).
- The top has 32,613 and 32,538 own cells, within its goal of 33,000, so the pending rows are gone.
- CI runs the simulations beside the layout steps and took 891 s on an idle machine (commit 5d541e4).

### Open items

- The hit inputs still carry 910 hold cells at revision A. Their budgets count from a register on another tap, and the 5% derates on clock paths that share only the trunk cost 31 to 32 ps at FF and about twice that at SS. Clocking their registers one level early took 200 of these cells away but broke the skew target, so it was taken out (runs/top_clock.rst).
- The spine's slew buffers stay at about 2,110. A wire model of the long nets' layers cut design repair by 690 buffers, but setup repair on the platform's estimate added more, and the trace found weak drivers of synthesis behind most of them.
- The routed repair picks the port budgets' reference register before any wires, as in release 1.2; picking it on the routed wires cost 55 to 170 hold cells. Sign-off reads the worst hit path at +22.7 ps.
- Revision B's skew of 44.1 ps comes from one score table tree whose root net came out as 199.5 um of wire against 88.6 um at revision A. The trace on the release run's layouts (runs/release_1_3.rst) finds the detour already in revision B's global routing guides, 25 um north over the north lanes, around horizontal overflow along the trunk; why the router took it at revision B only is not found.
- The top may use the platform's four-stage delay buffer `HB4xp67` as a hold cell, the only fractional-drive cell in the layouts. DRC of both tops passes at the default draws and at the further draws of `make drc-draws` (seeds 2 and 3 of revision A, seed 2 of revision B), run on the release build after the release run (runs/release_1_3.rst); the further draws are not part of `make signoff`.
- One mutant of the top's control draw survives (`u_lane3.u_decoder.beat_last` stuck at 0 as the condition that clears the decoder's part-full word). From an order-error beat with `hit_tlast` to the switch the decoder takes no beat and writes no word, and the switch clears the count, so we hold the mutant equivalent (runs/sram_word_check.rst). The lane's draws have no survivor.
- The testbench's credit-timing check, which holds every beat to the decoder's stated rate, is off while the source ignores `hit_lane_ready`, and for a lane with documents back to back it checks only the first document after an idle spell. The testbench is locked, so this stays as it is.
- Sign-off's rtl check rests 48 of 14,697 compare points of the lane (the decoder's drop counters) on 20,000 random cycles rather than a proof; the equivalence job proves the whole lane.
- Revision B's top is timed by sign-off against the lane's views, which hold the setup of the lane's `scan_en` pin against the lane's clock pin, while the SDC bounds `scan_en` by a maximum delay that ignores clock latency. Only flat timing shows that path in full (runs/revb_eco.rst).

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
| `make DESIGN=pfx_top [REVISION=b] top-clock-report` | the top's clock arrivals by tap, with the lanes' registers, at SS and FF, and the trunk cells (`CLOCK_STAGE=4_cts`, `5_1_grt` or `6_final`) |
| `make DESIGN=pfx_top [REVISION=b] top-clock-path TRACE_INSTS=...`, `top-net-guides GUIDE_NET=...` | registers' clock paths traced back to the port on the routed top, net by net with routed wire by layer, and the global router's guides of one net (`GUIDE_STAGE=5_1_grt`) |
| `make check-taps` | the taps' means on both routed tops within 20 ps at SS, and the check seen to fail on `tests/cases/taps` |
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
