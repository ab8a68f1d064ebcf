# PFX

PFX is an eight-lane term-proximity feature extractor for a search ranking chip, in ASAP7 at 850 MHz. Hit vectors arrive on a 256-bit AXI4-Stream input, each lane turns its document's hits into token positions and merges the positions of all query terms at one position per cycle, and the block reports per field the minimum covering span, the ordered adjacent-pair hits within a gap limit and the coverage counts, scored by a 32-entry piecewise-linear table. The lane `pfx_lane` is a hardened partition with two 256x64 SRAMs, placed eight times under the top `pfx_top`.

![Routed top: two rows of four lanes around the spine](doc/pictures/pfx_top_routed.png)

## Targets and results

Figures are from commit 76f61bb (the lane's sign-off ran on 9e7a0fc and the top's on 9d27655, whose design files are the same) unless a row names another. "Sign-off" is the installed `signoff` command; runs/ holds the record of each run.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | lane setup +41.5 ps, top +48.4 ps | sign-off slack, both levels |
| hold, every mode and corner | no negative slack | lane +10.0 ps, top +9.4 ps | sign-off slack |
| register clock, scan shift | 200 MHz, 100 MHz | met in modes func and shift | sign-off slack |
| clock uncertainty, OCV | 35 ps setup, 8 ps hold, 5% | in the SDC of both levels | sign-off sdc |
| hit input, feature output, register port | 530 ps, 640 ps, 2.5 ns | met | sign-off slack and sdc (top) |
| flat timing across the hierarchy | no negative slack | setup +34.0 ps, hold +9.7 ps over 239,473 cells | own flat timing script |
| throughput | 7,800 positions per 1,000 cycles | 7,929 | bench workload run |
| cells | about 224,000 | 239,457 routed, taps and fill aside (top 37,297 own, lane 25,270) | own SLVT script |
| SLVT share | at most 28% | 0.0% | own SLVT script |
| lane utilization | 53% | 52.99% at global placement, 57.31% routed | flow utilization report |
| outline | about 3:1 | 559.764 x 175.500 um (3.19:1), lane 131.166 x 72.900 um | floorplan reports |
| channels between lanes | at most 10 um | 8.1 um | top floorplan check |
| static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.08%, top 0.30% (the lanes at 14.49 mW each) | sign-off ir |
| layers | lane M1 to M5, top M1 to M7, M8 and M9 power | held | sign-off routing |
| scan | full scan, 35 chains | 45,820 flops shifted through all chains | own scan shift script |
| DRC, LVS | clean but for stock classes | LVS clean at both levels; lane DRC clean, top DRC one tool row below | sign-off drc and lvs |

## Status

The lane is signed off: `signoff run signoff/pfx_lane.toml` gives SIGNOFF PASS (27 checks). The top is not signed off: its run gives SIGNOFF OPEN, with 28 checks passed and DRC open on one `tool:` row. The block as a whole is therefore not signed off. runs/final_signoff.rst holds the report excerpts, and runs/signoff.csv the recorded figures.

Open items, each in signoff/pending with its reason or in the list below:

- `pfx_top:drc:rule/M4.S.2` is a `tool:` row. The markers lie between two shapes of the kit's own `fakeram_256x64` abstract, which sign-off draws from its LEF because the kit ships no layout for it. No placement or routing of the project can move them. The project's own `make check-sram-abstract` stands in: it maps the abstract's own gaps under 40 nm into every SRAM of every lane and holds each marker to them (all 8 inside), and `make check-sram-abstract-fails` shows it failing on a planted marker.
- The top's RTL assertions use the internal `core_reset_n` in their `disable iff`, so from a random power-up state they are meaningful only once a reset has acted. The testbench keeps assertions off for the first ten cycles of its power-up reset.
- `make signoff` has not yet been run as one command from a clean checkout. Its parts (`make`, both sign-off runs, the own checks) were run one after another on this tree.
- Five mutants survive at the top and one at the lane, within the bars, and still want better tests: an SRAM write enable and an SRAM enable stuck at 1 (the extra access hits a word already read), the unread count of an empty list, the heap's refill outside its through cycles (seen only when two lists lack their next position in one cycle), the decoder's part-full word kept after an order-error beat with `hit_tlast`, and the decoder's fast path switched off (one cycle more per beat, which no port rule bounds).
- Revision B (the refit to the smaller outline) is not built yet.
- The top has 37,297 cells of its own against the estimate of 16,000 (22,737 at synthesis), mostly the 2,144-flop score table, its read-back and the repair and hold buffers. The lane has 21,085 at synthesis against 26,000. Neither was padded or cut.

RTL freeze: the RTL is frozen at commit 507e202 (doc/plan.rst, section RTL freeze, gives the outline of both levels). Later RTL changes name the report, review finding or failing test that calls for them.

## Use

The project needs the installed `signoff` command, OpenROAD, Verilator, KLayout and Python 3, and four tools for synthesis, layout, simulation and equivalence that tools/README.rst names with their versions. build/ is best a link to a folder outside the checkout (for example under /var/cache).

| command | what it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants at both levels, both levels through placement with their checks and early sign-off, and the project's own checks |
| `make` | both levels from RTL to GDS and their hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF), lane first |
| `make signoff` | everything above, then the sign-off command at both levels and the own checks |
| `make sim` | every testbench run in the simulator and in Verilator |
| `make checks-rtl checks-lane checks-top` | the own checks: four-state reset simulation, SLVT share, scan shift, flat timing |
| `make check-sram-abstract` | holds the top's M4 spacing markers to the SRAM abstract's own gaps, after a sign-off run |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and simulation models of the SRAM and clock gate |
| model/ | Python reference model and the score table generator |
| constraints/ | SDC of both levels, modes func and shift |
| flow/ | make stages and Tcl scripts by stage, per-level settings |
| tools/ | everything specific to the four tools |
| scripts/ | floorplan, utilization, scan, SLVT, four-state and flat timing checks, CI steps |
| signoff/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
| tests/cases/ | inputs that the project writes, such as the planted bad floorplan |
