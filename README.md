# PFX

PFX is an eight-lane term-proximity feature extractor for a search ranking chip, in ASAP7 at 850 MHz. Hit vectors arrive on a 256-bit AXI4-Stream input, each lane turns its document's hits into token positions and merges the positions of all query terms at one position per cycle, and the block reports per field the minimum covering span, the ordered adjacent-pair hits within a gap limit and the coverage counts, scored by a 32-entry piecewise-linear table. The lane `pfx_lane` is a hardened partition with two 256x64 SRAMs, placed eight times under the top `pfx_top`. The block is delivered in two outlines: revision A, and revision B, 7.02 um lower at the north edge with every pin of the other edges in place (doc/revisions.rst).

![Routed top, revision A: two rows of four lanes around the spine](doc/pictures/pfx_top_routed.png)

## Release 1.1

Release 1.1 is commit 8832462. Its figures come from one run of `make signoff` on a clean checkout of that commit with an empty build folder and an empty HOME, on 2026-12-23 from 21:08 to 22:23 UTC (4,510 s, exit status 0), recorded in runs/release_1_1.rst with a before-and-after table against release 1.0 (commit 9331ca2, runs/release_1_0.rst). "Sign-off" is the installed `signoff` command.

| level | revision A | revision B |
|---|---|---|
| lane `pfx_lane` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (frozen against revision A included) |
| top `pfx_top` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| own checks | four-state, SLVT, scan shift, flat timing, floorplans: all PASS | SLVT, scan shift, flat timing, floorplans, pins: all PASS (four-state is revision A's, on the shared netlist) |

The block is signed off at both revisions: the sign-off command passes at all four levels, no pending row is left (signoff/pending was removed), and every own check passes. Release 1.0's open DRC rows (M4.S.2 at both tops) were the lane's own straps standing at the SRAMs' pin edges; the lane's grid now keeps clear of them (doc/plan.rst, Straps at the SRAMs' pin edges), and neither the default draws nor the further draws of the tops hold an M4.S.2 marker (runs/release_1_1.rst).

A first release run on commit 9ef4449 signed off all four levels too, but missed the project's flat hold check at revision A by 13.4 ps on the input port `feat_ready`. Commit 2ce9820 raised the top's hold repair margin of revision A from 12 to 20 ps, as revision B has (runs/flat_hold_fix.rst), and the release was run again on commit 8832462, which adds only a correction to the revision note.

## Targets and results

| target | specification | revision A | revision B | from |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | lane setup +48.4 ps, top +15.3 ps | lane +47.3 ps, top +5.7 ps | sign-off slack |
| hold, every mode and corner | no negative slack | lane +10.2 ps, top +14.5 ps | lane +9.9 ps, top +9.8 ps | sign-off slack |
| register clock, scan shift | 200 MHz, 100 MHz | met in modes func and shift | met in modes func and shift | sign-off slack |
| clock uncertainty, OCV | 35 ps setup, 8 ps hold, 5% | in the SDC of both levels | the same SDC | sign-off sdc |
| hit input, feature output, register port | 530 ps, 640 ps, 2.5 ns | met | met | sign-off slack and sdc (top) |
| flat timing across the hierarchy | no negative slack | setup +30.6 ps, hold +10.7 ps over 237,521 cells | setup +12.3 ps, hold +10.1 ps over 240,201 cells | own flat timing check |
| throughput | 7,800 positions per 1,000 cycles | 7,929 | 7,929 (same RTL) | bench workload run |
| cells | about 224,000 | 237,505 routed, taps and fill aside (top 38,113 own, lane 24,924) | 240,185 (top 38,089 own, lane 25,262) | own SLVT check |
| SLVT share | at most 28% | 0.0% | 0.0% | own SLVT check |
| lane utilization | 53% (revision B about 56%) | 52.99% at global placement, 57.24% routed | 55.69% on revision A's placement cells, 60.52% routed | flow utilization report, sign-off placement |
| outline | about 3:1, revision B about 4% lower | 559.764 x 175.500 um (3.19:1), lane 131.166 x 72.900 um | 559.764 x 168.480 um (3.32:1), lane 131.166 x 69.390 um | sign-off goals (die area) |
| channels between lanes | at most 10 um | 8.1 um | 8.1 um | own top floorplan check |
| pins | west, east and south edges kept in revision B | west, east and south edges, the side pins inside the spine band of both revisions | 587 signal pins at revision A's places, lane pins moved 3.51 um with their edge | sign-off frozen, own pin comparison |
| static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.10%, top 0.39% | lane 0.10%, top 0.41% | sign-off ir, micro-bump sources |
| power on the workload | | 126.09 mW (lanes 14.42 mW each) | 126.29 mW (lanes 14.44 mW each) | sign-off power |
| layers | lane M1 to M5, top M1 to M7, M8 and M9 power | held | held | sign-off routing |
| scan | full scan, 35 chains | 45,828 flops shifted through all 35 chains | 45,828 flops shifted through all 35 chains | own scan shift check |
| equivalence | final netlist equal to the RTL | sign-off equiv and rtl at both levels, synthesis checked by the equivalence job | sign-off equiv and rtl at both levels, the routed lane by the equivalence job | sign-off, `make equivalence` |
| DRC, LVS | clean but for stock classes | LVS clean; DRC clean at both levels (top: default draw and seeds 2 and 3) | LVS clean; DRC clean at both levels (top: default draw and seed 2) | sign-off drc and lvs |

## Status

The release run of `make signoff` on commit 8832462 built both revisions from an empty build folder, ran the sign-off command at all four levels and every own check, all passing. Its record is runs/release_1_1.rst; runs/signoff.csv holds the recorded figures, and doc/revisions.rst compares the revisions. Earlier runs that decided something are listed in runs/README.rst.

Closed in release 1.1: every sign-off level of both revisions, DRC at both tops (default draws and the further draws), flat timing at both revisions, and every own check.

### After release 1.1

Commits 88976bd to de286b2 add a check of every position buffer SRAM access to the testbench's SRAM model (doc/plan.rst, Position buffers; runs/sram_word_check.rst), and change nothing that the layouts are built from. Sign-off's mutant draw of the top is now caught in full in all modules (30 of 30, from 27), and 19 of 20 in control logic. `make signoff THREADS=8` on a clean checkout of commit de286b2 (2026-12-24, 00:21 to 01:33 UTC, 4,329 s, exit status 0) gave SIGNOFF PASS at all four levels with the release's slack, drop and power, byte-identical GDS of every level, and every own check passing with the release's figures (runs/sram_word_check.rst). runs/signoff.csv is unchanged by that run. CI passed on a clean checkout of commit 405a002 (12 passed, 946 s).

### Open items

No pending row is left for sign-off. These stay open:

- The tops' setup slack at sign-off is +15.3 ps (revision A) and +5.7 ps (revision B), against +48.4 and +27.6 ps in release 1.0. Both worst paths start at the input port `feat_ready` and carry hold buffers that the 20 ps hold margin put there, because the port's minimum input delay is 0 (runs/release_1_1.rst). Both meet their limits, and flat timing reads them at +30.6 and +12.3 ps.
- One mutant of the top's control draw survives (`u_lane3.u_decoder.beat_last` stuck at 0 as the condition that clears the decoder's part-full word). From an order-error beat with `hit_tlast` to the switch the decoder takes no beat and writes no word, and the switch clears the count, so we hold the mutant equivalent; sign-off set it aside by its rule in one run and left it a survivor in others (runs/sram_word_check.rst). The lane's draws have no survivor.
- The testbench's credit-timing check, which holds every beat to the decoder's stated rate, is off while the source ignores `hit_lane_ready`, and for a lane with documents back to back it checks only the first document after an idle spell.
- Sign-off's rtl check rests 48 of 14,697 compare points of the lane (the decoder's drop counters) on 20,000 random cycles rather than a proof; the equivalence job proves the whole lane.
- Revision B's top is timed by sign-off against the lane's views, which hold the setup of the lane's `scan_en` pin against the lane's clock pin, while the SDC bounds `scan_en` by a maximum delay that ignores clock latency. Only flat timing shows that path in full, which is why revision B's scan enable tree was built again (runs/revb_eco.rst).
- The further DRC draws (`make drc-draws`) are not part of `make signoff`, since they take about 50 minutes side by side; they were run on the release build of commit 8832462 (runs/release_1_1.rst).
- The top has 38,113 cells of its own in revision A and 38,089 in revision B against the estimate of 16,000 (22,791 at synthesis, as sign-off counts them), mostly the 2,144-flop score table, its read-back and the repair and hold buffers. runs/top_breakdown.rst sorts them by origin: 7,462 design repair, 5,420 hold and 1,667 setup repair cells at revision A. The lane has 21,085 at synthesis against 26,000. Neither was padded or cut.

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
| `make checks-rtl checks-lane checks-top checks-revb` | the own checks: four-state reset simulation, SLVT share, scan shift, flat timing, and on revision B also its floorplan checks |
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
