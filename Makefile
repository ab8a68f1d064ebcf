SHELL = /bin/bash
.DEFAULT_GOAL = all
# The machine is shared: a tool gets 4 threads, never more than 8.
THREADS ?= 4
override THREADS := $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# LEVELS
# Each level is built by a make call of its own, with DESIGN on its command
# line and its settings in flow/$(DESIGN).mk. The call that starts them reads
# no level's settings and exports none, so nothing of one level reaches the
# next. The lane comes first, since the top reads its views.
LEVELS = pfx_lane $(if $(wildcard flow/pfx_top.mk),pfx_top)
LEVEL_GOALS = level synth floorplan place cts route final views equivalence utilization \
  ci-place check-floorplan check-floorplan-fails pnr-script path-groups
TOP_GOALS = top-check top-bumps top-ir top-power-sources top-clock-report top-clock-report-fails top-picture \
  top-timing top-breakdown top-breakdown-fails top-read-path eco-picture

-include tools/sim.mk
include flow/platform.mk
include tools/checks.mk

# The score pipelines' clamp selects, which ECO2's logic patch gates; the
# score path is reported through them.
SCORE_SELECT_PINS := $(shell sed -n 's/^insert [^ ]* [^ ]* \([^ ]*\) .*/\1/p' eco/eco2/logic.txt)
export SCORE_SELECT_PINS

ifneq ($(origin DESIGN),command line)

.PHONY: all $(LEVEL_GOALS) $(TOP_GOALS)
all: revb grade eco1 eco2

.PHONY: reva revb
reva:
	$(foreach name,$(LEVELS),$(MAKE) DESIGN=$(name) level &&) true

# Revision B is an ECO on revision A's databases, lane first.
revb: reva
	$(foreach name,$(LEVELS),$(MAKE) DESIGN=$(name) REVISION=b level &&) true

# The 1 GHz grade: both levels again from the same RTL in revision A's
# outline, lane first, with the grade's own settings (flow/grade_1ghz.mk)
# and build folders. Nothing of revision A's or B's builds is read but the
# pin places that the grade's checks compare.
.PHONY: grade
grade:
	$(foreach name,$(LEVELS),$(MAKE) DESIGN=$(name) GRADE=1ghz level &&) true

# ECO1: the idle status register as a functional ECO on the routed top of
# each revision, from a patched copy of the sources (eco/eco1).
.PHONY: eco1
eco1: revb
	$(MAKE) DESIGN=pfx_top ECO=eco1 level
	$(MAKE) DESIGN=pfx_top ECO=eco1 REVISION=b level

# ECO2: the scores of missing spans and gaps and identifier 0x50465803 as a
# metal-only change on each revision's ECO1 top, by its spare cells
# (eco/eco2).
.PHONY: eco2
eco2: eco1
	$(MAKE) DESIGN=pfx_top ECO=eco2 level
	$(MAKE) DESIGN=pfx_top ECO=eco2 REVISION=b level

# Without DESIGN, a stage's goal is the lane's.
$(LEVEL_GOALS):
	$(MAKE) DESIGN=pfx_lane $@

$(TOP_GOALS):
	$(MAKE) DESIGN=pfx_top $@

# The README's test command: function at both levels, both levels through
# placement with their checks, and the project's own checks.
.PHONY: ci
ci:
	scripts/ci.sh

# Sign-off of both revisions from the committed files: every level of each
# to GDS, the supply sources from the routed tops, the sign-off command at
# each level (the two lanes side by side, then the two tops), and the
# project's own checks. Every part runs even after a failure, and the goal
# fails if any part did.
SIGNOFF_JOBS ?= 5
# A top's sign-off run holds up to about 12 GB. Three side by side ran the
# 47 GB machine out of memory in release 1.5's run, so two tops run at once,
# at 7 cores each.
SIGNOFF_TOP_RUNS ?= 2
SIGNOFF_TOP_JOBS ?= 7
SIGNOFF_LANES = pfx_lane pfx_lane_revb pfx_lane_1ghz
SIGNOFF_TOPS = pfx_top pfx_top_revb pfx_top_1ghz pfx_top_eco1 pfx_top_revb_eco1 pfx_top_eco2 pfx_top_revb_eco2
SIGNOFF_RUNS = $(addprefix signoff-,$(SIGNOFF_LANES) $(SIGNOFF_TOPS))
.PHONY: signoff signoff-checks $(SIGNOFF_RUNS)
# The own checks read only the built levels, so they run beside the tops'
# sign-off at one core, and their log follows at the end.
signoff: all
	status=0; \
	$(MAKE) power-sources || status=1; \
	$(MAKE) -k -j 3 $(addprefix signoff-,$(SIGNOFF_LANES)) || status=1; \
	{ $(MAKE) -k signoff-checks THREADS=1 > build/signoff_checks.log 2>&1; echo $$? > build/signoff_checks.status; } & \
	$(MAKE) -k -j $(SIGNOFF_TOP_RUNS) $(addprefix signoff-,$(SIGNOFF_TOPS)) || status=1; \
	wait; \
	tail -n 40 build/signoff_checks.log; \
	[ "$$(cat build/signoff_checks.status)" = 0 ] || { echo "own checks failed, build/signoff_checks.log"; status=1; }; \
	exit $$status

# Further window draws of the tops' DRC, each in a folder of its own under
# build/signoff_runs: seeds 2 and 3 of revision A and seed 2 of revision B,
# side by side, about 45 minutes at 5 cores each. They are not part of
# make signoff, whose runs take the default draw.
DRC_DRAWS = pfx_top:2 pfx_top:3 pfx_top_revb:2
DRC_DRAW_JOBS ?= 5
DRC_DRAW_RUNS = $(foreach draw,$(DRC_DRAWS),drc-draw-$(subst :,-s,$(draw)))
.PHONY: drc-draws $(DRC_DRAW_RUNS)
drc-draws:
	$(MAKE) -k -j 3 $(DRC_DRAW_RUNS)

$(DRC_DRAW_RUNS): drc-draw-%:
	@mkdir -p build/signoff_runs
	signoff run signoff/$(firstword $(subst -s, ,$*)).toml --only drc --seed $(lastword $(subst -s, ,$*)) \
	  -j $(DRC_DRAW_JOBS) --out build/signoff_runs/drc_$* > build/signoff_runs/drc_$*.log 2>&1; status=$$?; \
	  tail -n 3 build/signoff_runs/drc_$*.log; exit $$status

# Each run records its figures in runs/signoff.csv, which is committed.
$(SIGNOFF_RUNS): signoff-%:
	@mkdir -p build
	signoff run signoff/$*.toml -j $(if $(filter $*,$(SIGNOFF_TOPS)),$(SIGNOFF_TOP_JOBS),$(SIGNOFF_JOBS)) --record \
	  > build/signoff_$*.log 2>&1; status=$$?; \
	  tail -n 3 build/signoff_$*.log; exit $$status

signoff-checks: checks-rtl checks-lane checks-top checks-revb checks-grade checks-eco1 checks-eco2 check-pins check-pins-fails check-taps \
  check-handoff-sdc check-handoff-sdc-fails check-table-write

# The four taps' means on the routed wires of each top at SS, by the clock
# report (doc/plan.rst, Clock tree).
TAP_SPREAD_LIMIT = 20
.PHONY: check-taps
check-taps:
	$(MAKE) DESIGN=pfx_top top-clock-report CLOCK_STAGE=6_final TAP_SPREAD_LIMIT=$(TAP_SPREAD_LIMIT)
	$(MAKE) DESIGN=pfx_top REVISION=b top-clock-report CLOCK_STAGE=6_final TAP_SPREAD_LIMIT=$(TAP_SPREAD_LIMIT)
	$(MAKE) DESIGN=pfx_top top-clock-report-fails

# SUPPLY SOURCES
# The chip's micro-bumps over each routed top, written into the committed
# sign-off files that the tops' configurations include.
TOP_BUMPS = python3 scripts/top_bumps.py $(1) $(shell sed -n 's/^TOP_BUMP_PITCH = /--pitch /p; \
  s/^TOP_BUMP_SIZE = /--size /p; s/^TOP_BUMP_POINTS = /--points /p' flow/pfx_top.mk) --toml $(2)
.PHONY: power-sources
power-sources:
	$(call TOP_BUMPS,build/pfx_top/final.def,signoff/pfx_top.power.toml)
	$(call TOP_BUMPS,build/pfx_top_revb/final.def,signoff/pfx_top_revb.power.toml)
	$(call TOP_BUMPS,build/pfx_top_1ghz/final.def,signoff/pfx_top_1ghz.power.toml)
	$(call TOP_BUMPS,build/pfx_top_eco1/final.def,signoff/pfx_top_eco1.power.toml)
	$(call TOP_BUMPS,build/pfx_top_revb_eco1/final.def,signoff/pfx_top_revb_eco1.power.toml)
	$(call TOP_BUMPS,build/pfx_top_eco2/final.def,signoff/pfx_top_eco2.power.toml)
	$(call TOP_BUMPS,build/pfx_top_revb_eco2/final.def,signoff/pfx_top_revb_eco2.power.toml)

# REVISION B CHECKS
# The top's signal pins stand exactly where revision A has them, and the
# lane's moved with their edge alone, by the ECO's cut.
ECO_LANE_CUT = $(shell sed -n 's/^ECO_LANE_CUT = //p' eco/revb.mk)
.PHONY: check-pins check-pins-fails checks-revb
check-pins:
	python3 scripts/compare_pins.py --start build/pfx_top/final.def --revised build/pfx_top_revb/final.def
	python3 scripts/compare_pins.py --start build/pfx_lane/final.def --revised build/pfx_lane_revb/final.def \
	  --shift-y -$(ECO_LANE_CUT)

# SCORE TABLE WRITES
# The block testbench with its table_write run (tests/table_write/tb.patch)
# on the RTL of the released tops and the grade, in both simulators and at
# both clocks. On the earlier score unit, which took b[k] one edge after the
# comparisons that chose k, the run must fail on a record of neither table.
TABLE_WRITE_DIR = build/table_write
TABLE_WRITE_RUNS = "+test=table_write +seed=11" "+test=table_write +seed=12"
.PHONY: check-table-write
check-table-write:
	rm -rf $(TABLE_WRITE_DIR) && mkdir -p $(TABLE_WRITE_DIR)/fixed $(TABLE_WRITE_DIR)/split
	cp -r rtl tb $(TABLE_WRITE_DIR)/fixed/
	patch --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(TABLE_WRITE_DIR)/fixed < tests/table_write/tb.patch
	cp -r $(TABLE_WRITE_DIR)/fixed/rtl $(TABLE_WRITE_DIR)/fixed/tb $(TABLE_WRITE_DIR)/split/
	cp tests/table_write/pfx_score_split.sv $(TABLE_WRITE_DIR)/split/rtl/pfx_score.sv
	python3 scripts/bench_copy.py designs/pfx_top.json $(TABLE_WRITE_DIR)/fixed $(TABLE_WRITE_RUNS) > $(TABLE_WRITE_DIR)/fixed.json
	python3 scripts/bench_copy.py designs/pfx_top.json $(TABLE_WRITE_DIR)/split $(TABLE_WRITE_RUNS) > $(TABLE_WRITE_DIR)/split.json
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(TABLE_WRITE_DIR)/fixed.json SIM_BUILD=$(TABLE_WRITE_DIR)/fixed_850
	$(MAKE) --no-print-directory sim-verilator SIM_DESIGN=$(TABLE_WRITE_DIR)/fixed.json \
	  SIM_BUILD=$(TABLE_WRITE_DIR)/fixed_1000 SIM_PERIOD=1.0
	! $(MAKE) --no-print-directory sim-verilator SIM_DESIGN=$(TABLE_WRITE_DIR)/split.json SIM_BUILD=$(TABLE_WRITE_DIR)/split_850
	grep -q "table written in flight" $(TABLE_WRITE_DIR)/split_850/verilator/test=table_write,seed=11.log
	@echo "table_write passes on the score unit and fails on the earlier one, as it must"

# HAND-OFF CONSTRAINTS
# Each level's SDC of each mode reads on its own: plain commands, the mode's
# case analysis, and a timing session with only the kit's cells, the level's
# netlist and its blocks' Liberty, an empty environment and no source.
comma := ,
HANDOFF_LEVELS = DESIGN=pfx_lane DESIGN=pfx_lane,REVISION=b DESIGN=pfx_lane,GRADE=1ghz DESIGN=pfx_top \
  DESIGN=pfx_top,REVISION=b DESIGN=pfx_top,GRADE=1ghz DESIGN=pfx_top,ECO=eco1 DESIGN=pfx_top,ECO=eco1,REVISION=b \
  DESIGN=pfx_top,ECO=eco2 DESIGN=pfx_top,ECO=eco2,REVISION=b
.PHONY: check-handoff-sdc check-handoff-sdc-fails
check-handoff-sdc:
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory $(subst $(comma), ,$(level)) handoff-sdc &&) true

# The flow's constraints, which source the budget helper and take the mode
# from the environment, must fail as a hand-off file.
check-handoff-sdc-fails:
	! $(MAKE) --no-print-directory DESIGN=pfx_lane handoff-sdc HANDOFF_SDC_REPORT=build/checks/handoff_sdc_fails.rpt \
	  HANDOFF_SDC_ARGS="--sdc func=constraints/pfx_lane.sdc --sdc shift=constraints/pfx_lane.sdc"
	grep -q "^FAIL func: line .* sources a file" build/checks/handoff_sdc_fails.rpt
	grep -q "^FAIL shift: the read did not finish: .*source refused" build/checks/handoff_sdc_fails.rpt

check-pins-fails:
	! python3 scripts/compare_pins.py --start tests/cases/pins/start.def --revised tests/cases/pins/moved.def
	@echo "the pin comparison fails on tests/cases/pins/moved.def as it must"

# The netlist checks of revision A on revision B's layouts. The four-state
# reset check reads the synthesized netlists, which both revisions share.
checks-revb:
	$(MAKE) check-slvt check-slvt-lane check-scan-lane check-scan-top check-flat-timing CHECKS_DIR=build/checks_revb \
	  CHECKS_SLVT_TOP=build/pfx_top_revb/final.def CHECKS_SLVT_LANE=build/pfx_lane_revb/final.def \
	  CHECKS_SCAN_LANE=build/pfx_lane_revb/6_final.v CHECKS_SCAN_TOP=build/pfx_top_revb/6_final.v \
	  CHECKS_FLAT_TOP_NETLIST=build/pfx_top_revb/6_final.v CHECKS_FLAT_TOP_SPEF=build/pfx_top_revb/6_final.spef \
	  CHECKS_FLAT_LANE_NETLIST=build/pfx_lane_revb/6_final.v CHECKS_FLAT_LANE_SPEF=build/pfx_lane_revb/6_final.spef
	$(MAKE) DESIGN=pfx_lane REVISION=b check-floorplan
	$(MAKE) DESIGN=pfx_top REVISION=b top-check

# GRADE CHECKS
# The own checks of the 1 GHz grade on its routed levels: SLVT share of each
# level and of the block, scan shift and rules, flat timing on the grade's
# constraints, four-state reset on its netlists, both floorplans, the taps,
# and every signal pin of both levels at revision A's place.
GRADE_CHECKS = CHECKS_DIR=build/checks_1ghz CHECKS_SLVT_TOP=build/pfx_top_1ghz/final.def \
  CHECKS_SLVT_LANE=build/pfx_lane_1ghz/final.def CHECKS_SCAN_LANE=build/pfx_lane_1ghz/6_final.v \
  CHECKS_SCAN_TOP=build/pfx_top_1ghz/6_final.v CHECKS_FLAT_SDC=constraints/pfx_top_1ghz.sdc \
  CHECKS_FLAT_TOP_NETLIST=build/pfx_top_1ghz/6_final.v CHECKS_FLAT_TOP_SPEF=build/pfx_top_1ghz/6_final.spef \
  CHECKS_FLAT_LANE_NETLIST=build/pfx_lane_1ghz/6_final.v CHECKS_FLAT_LANE_SPEF=build/pfx_lane_1ghz/6_final.spef \
  CHECKS_TOP_NETLIST=build/pfx_top_1ghz/synth.v CHECKS_LANE_NETLIST=build/pfx_lane_1ghz/synth.v
.PHONY: checks-grade
checks-grade:
	$(MAKE) check-slvt check-slvt-lane check-slvt-top check-scan-lane check-scan-top check-flat-timing \
	  check-four-state-netlist $(GRADE_CHECKS)
	$(MAKE) DESIGN=pfx_lane GRADE=1ghz check-floorplan check-floorplan-fails
	$(MAKE) DESIGN=pfx_top GRADE=1ghz top-check
	$(MAKE) DESIGN=pfx_top GRADE=1ghz top-clock-report CLOCK_STAGE=6_final TAP_SPREAD_LIMIT=$(TAP_SPREAD_LIMIT)
	python3 scripts/compare_pins.py --start build/pfx_top/final.def --revised build/pfx_top_1ghz/final.def
	python3 scripts/compare_pins.py --start build/pfx_lane/final.def --revised build/pfx_lane_1ghz/final.def

# ECO1 CHECKS
# The own checks of each ECO1 top: SLVT share, scan shift with every new flop
# in a chain, flat timing with its revision's lanes, four-state reset on the
# resynthesized netlist, the taps, and every pin and the outline as in the
# released top.
eco1_checks = CHECKS_DIR=build/checks_eco1$(1) CHECKS_SLVT_TOP=build/pfx_top$(1)_eco1/final.def \
  CHECKS_SLVT_LANE=build/pfx_lane$(1)/final.def CHECKS_SCAN_LANE=build/pfx_lane$(1)/6_final.v \
  CHECKS_SCAN_TOP=build/pfx_top$(1)_eco1/6_final.v CHECKS_FLAT_TOP_NETLIST=build/pfx_top$(1)_eco1/6_final.v \
  CHECKS_FLAT_TOP_SPEF=build/pfx_top$(1)_eco1/6_final.spef CHECKS_FLAT_LANE_NETLIST=build/pfx_lane$(1)/6_final.v \
  CHECKS_FLAT_LANE_SPEF=build/pfx_lane$(1)/6_final.spef CHECKS_TOP_NETLIST=build/pfx_top_eco1/synth.v
eco1_flops = python3 scripts/eco_check.py --netlist build/pfx_top$(1)_eco1/6_final.v \
  --edits build/pfx_top$(1)_eco1/eco_edits.tcl --spares build/pfx_top$(1)_eco1/spare_edits.tcl \
  $(addprefix --lef ,$(SC_LEFS) build/pfx_lane$(1)/pfx_lane.lef)
.PHONY: checks-eco1
checks-eco1:
	$(call eco1_flops,)
	$(call eco1_flops,_revb)
	@mkdir -p build/checks_eco1
	! $(call eco1_flops,) --plant-gated > build/checks_eco1/gated_flop.txt
	grep -E "clock from clk through .*u_gate.*FAIL, 1 faults" <(tr '\n' ' ' < build/checks_eco1/gated_flop.txt)
	$(MAKE) check-slvt check-slvt-top check-scan-top check-flat-timing check-four-state-netlist $(call eco1_checks,)
	$(MAKE) check-slvt check-slvt-top check-scan-top check-flat-timing $(call eco1_checks,_revb)
	$(MAKE) DESIGN=pfx_top ECO=eco1 top-clock-report CLOCK_STAGE=6_final TAP_SPREAD_LIMIT=$(TAP_SPREAD_LIMIT)
	$(MAKE) DESIGN=pfx_top ECO=eco1 REVISION=b top-clock-report CLOCK_STAGE=6_final TAP_SPREAD_LIMIT=$(TAP_SPREAD_LIMIT)
	$(MAKE) DESIGN=pfx_top ECO=eco1 top-read-path READ_PATH_FROM=build/pfx_top
	$(MAKE) DESIGN=pfx_top ECO=eco1 top-read-path
	$(MAKE) DESIGN=pfx_top ECO=eco1 REVISION=b top-read-path READ_PATH_FROM=build/pfx_top_revb
	$(MAKE) DESIGN=pfx_top ECO=eco1 REVISION=b top-read-path
	python3 scripts/compare_pins.py --start build/pfx_top/final.def --revised build/pfx_top_eco1/final.def
	python3 scripts/compare_pins.py --start build/pfx_top_revb/final.def --revised build/pfx_top_revb_eco1/final.def
	$(MAKE) check-spares

# SPARE CELLS
# The spare groups of each ECO1 top against the reach rule, their ties and
# open outputs. The planted cases drop the four-input gates of a middle group
# and one of its ties, and must fail with exit 1.
spare_check = python3 scripts/spare_check.py build/pfx_top$(1)_eco1/final.def \
  --lef $(SC_LEFS) build/pfx_lane$(1)/pfx_lane.lef
.PHONY: check-spares
check-spares:
	@mkdir -p build/checks_eco1 build/checks_eco1_revb
	$(call spare_check,) --report build/checks_eco1/spares.rpt
	$(call spare_check,_revb) --report build/checks_eco1_revb/spares.rpt
	$(call spare_check,) --drop tests/cases/spares/planted.txt > build/checks_eco1/spares_planted.rpt; test $$? -eq 1
	grep -E "^FAIL ROW_\S+ site [0-9]+ \(.*\) in the spine reaches .*four-input gates 0 of 5" \
	  build/checks_eco1/spares_planted.rpt
	$(call spare_check,) --drop tests/cases/spares/planted_tie.txt > build/checks_eco1/spares_tie.rpt; test $$? -eq 1
	grep -q "^FAIL input spare_g08_.* not by a tie of its group" build/checks_eco1/spares_tie.rpt
	@echo "the spare check fails on both planted cases as it must"

# ECO2 CHECKS
# The own checks of each ECO2 top: SLVT share, scan shift through the
# unchanged chains, flat timing with its revision's lanes, four-state reset
# on the resynthesized netlist, the taps, the read and score paths before and
# after, every pin as in the released top, and the metal-only change against
# the ECO1 top.
eco2_checks = CHECKS_DIR=build/checks_eco2$(1) CHECKS_SLVT_TOP=build/pfx_top$(1)_eco2/final.def \
  CHECKS_SLVT_LANE=build/pfx_lane$(1)/final.def CHECKS_SCAN_LANE=build/pfx_lane$(1)/6_final.v \
  CHECKS_SCAN_TOP=build/pfx_top$(1)_eco2/6_final.v CHECKS_FLAT_TOP_NETLIST=build/pfx_top$(1)_eco2/6_final.v \
  CHECKS_FLAT_TOP_SPEF=build/pfx_top$(1)_eco2/6_final.spef CHECKS_FLAT_LANE_NETLIST=build/pfx_lane$(1)/6_final.v \
  CHECKS_FLAT_LANE_SPEF=build/pfx_lane$(1)/6_final.spef CHECKS_TOP_NETLIST=build/pfx_top_eco2/synth.v
.PHONY: checks-eco2
checks-eco2:
	$(MAKE) check-slvt check-slvt-top check-scan-top check-flat-timing check-four-state-netlist $(call eco2_checks,)
	$(MAKE) check-slvt check-slvt-top check-scan-top check-flat-timing $(call eco2_checks,_revb)
	$(MAKE) DESIGN=pfx_top ECO=eco2 top-clock-report CLOCK_STAGE=6_final TAP_SPREAD_LIMIT=$(TAP_SPREAD_LIMIT)
	$(MAKE) DESIGN=pfx_top ECO=eco2 REVISION=b top-clock-report CLOCK_STAGE=6_final TAP_SPREAD_LIMIT=$(TAP_SPREAD_LIMIT)
	$(MAKE) DESIGN=pfx_top ECO=eco2 top-read-path READ_PATH_FROM=build/pfx_top_eco1
	$(MAKE) DESIGN=pfx_top ECO=eco2 top-read-path
	$(MAKE) DESIGN=pfx_top ECO=eco2 REVISION=b top-read-path READ_PATH_FROM=build/pfx_top_revb_eco1
	$(MAKE) DESIGN=pfx_top ECO=eco2 REVISION=b top-read-path
	python3 scripts/compare_pins.py --start build/pfx_top/final.def --revised build/pfx_top_eco2/final.def
	python3 scripts/compare_pins.py --start build/pfx_top_revb/final.def --revised build/pfx_top_revb_eco2/final.def
	$(MAKE) check-eco2-wires

# ECO2 WIRES
# The routing of each ECO2 top against its ECO1 top: no cell changed, moved
# pins only on spare cells and on cells that the edits disconnect, extra
# rerouted nets close to the new wires, and M1, M8, M9 and the supply wires
# as they were. The planted cases move a spare, strap two pins on M1, add a
# via to M8, move a pin of a cell outside the edits, drop a rail and add a
# wire far from the edits, and each must fail with exit 1.
eco_wires = python3 scripts/eco_wires.py --before build/pfx_top$(1)_eco1/final.def \
  --after build/pfx_top$(1)_eco2/final.def --edits build/pfx_top$(1)_eco2/eco_edits.tcl --lef $(TECH_LEF)
.PHONY: check-eco2-wires
check-eco2-wires:
	@mkdir -p build/checks_eco2 build/checks_eco2_revb
	$(call eco_wires,) --report build/checks_eco2/eco_wires.rpt
	$(call eco_wires,_revb) --report build/checks_eco2_revb/eco_wires.rpt
	$(call eco_wires,) --plant tests/cases/eco2/moved_spare.txt > build/checks_eco2/wires_moved_spare.rpt; test $$? -eq 1
	grep -q "^FAIL cell spare_g17_nor4_0 moved from" build/checks_eco2/wires_moved_spare.rpt
	$(call eco_wires,) --plant tests/cases/eco2/m1_wire.txt > build/checks_eco2/wires_m1.rpt; test $$? -eq 1
	grep -q "^FAIL net _05483_ changed M1, which must stay as routed" build/checks_eco2/wires_m1.rpt
	$(call eco_wires,) --plant tests/cases/eco2/m8_via.txt > build/checks_eco2/wires_m8_via.rpt; test $$? -eq 1
	grep -q "^FAIL net _05483_ changed V7, which must stay as routed" build/checks_eco2/wires_m8_via.rpt
	$(call eco_wires,) --plant tests/cases/eco2/pin_moved.txt > build/checks_eco2/wires_pin.rpt; test $$? -eq 1
	grep -q "^FAIL pin _34592_/A moved from _05483_ to eco2_gap_none, but _34592_ is neither" \
	  build/checks_eco2/wires_pin.rpt
	$(call eco_wires,) --plant tests/cases/eco2/rail.txt > build/checks_eco2/wires_rail.rpt; test $$? -eq 1
	grep -q "^FAIL special net VDD changed: 0 shapes added, 1 removed on M1" build/checks_eco2/wires_rail.rpt
	$(call eco_wires,) --plant tests/cases/eco2/far_wire.txt > build/checks_eco2/wires_far.rpt; test $$? -eq 1
	grep -q "^FAIL extra net _00068_ changed farther than 2.000 um" build/checks_eco2/wires_far.rpt
	@echo "the wire check fails on every planted case as it must"

else

include tools/tools.mk
include flow/$(DESIGN).mk
ifeq ($(REVISION),b)
include eco/revb.mk
endif
ifneq ($(ECO),)
include eco/$(ECO)/$(ECO).mk
endif
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
include flow/stages.mk

.PHONY: all level synth floorplan place cts route final views equivalence utilization
all: level

# The level's hand-off SDC of each mode, read on its own.
HANDOFF_SDC_REPORT ?= $(REPORTS_DIR)/handoff_sdc.rpt
.PHONY: handoff-sdc
handoff-sdc:
	@mkdir -p $(dir $(HANDOFF_SDC_REPORT))
	@python3 scripts/handoff_sdc_check.py --level $(RESULTS_DIR) --design $(DESIGN) \
	  $(addprefix --lib ,$(SLOW_LIBS) $(or $(MACRO_LIBS_SLOW),$(MACRO_LIBS))) $(HANDOFF_SDC_ARGS) --report $(HANDOFF_SDC_REPORT)

# A level's parts; a level that no parent reads may leave out its views.
LEVEL_PARTS ?= final views equivalence utilization
level: $(LEVEL_PARTS)
utilization: $(REPORTS_DIR)/utilization.rpt

synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.odb
equivalence: $(RESULTS_DIR)/equivalence.ok
views: $(RESULTS_DIR)/views.done

# CHECKS
.PHONY: ci-place check-floorplan check-floorplan-fails
ci-place: $(RESULTS_DIR)/3_place.checked check-floorplan check-floorplan-fails

check-floorplan: $(RESULTS_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(RESULTS_DIR)/3_1_gplace.def --placed $(RESULTS_DIR)/3_place.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings flow/$(DESIGN).mk --reports $(REPORTS_DIR) \
	  $(if $(REVISION_SUFFIX),--utilization $(ECO_UTILIZATION) --cells-of $(UTILIZATION_CELLS_OF)) \
	  $(if $(MAX_UTILIZATION),--max-utilization $(MAX_UTILIZATION))

# The check must fail on a broken floorplan, and for the planted faults.
check-floorplan-fails:
	@mkdir -p $(RESULTS_DIR)
	@python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings flow/$(DESIGN).mk > $(RESULTS_DIR)/bad_floorplan.log; \
	  test $$? -eq 1
	grep -q "pin in_valid is not on the north edge" $(RESULTS_DIR)/bad_floorplan.log
	grep -q "macro u_ram_west is N, planned MY" $(RESULTS_DIR)/bad_floorplan.log
	@echo "the floorplan check fails on tests/cases/bad_floorplan.def as it must"
ifneq ($(MAX_UTILIZATION),)
	@python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings flow/$(DESIGN).mk --max-utilization $(MAX_UTILIZATION) \
	  > $(RESULTS_DIR)/bad_utilization.log; test $$? -eq 1
	grep -q "utilization 60.60% is above $(MAX_UTILIZATION)%" $(RESULTS_DIR)/bad_utilization.log
	@echo "the utilization ceiling of a fixed outline fails on tests/cases/bad_floorplan.def as it must"
endif
ifneq ($(SRAM_PIN_ZONE),)
	@python3 scripts/check_floorplan.py --def tests/cases/grid_offset.def --placed tests/cases/grid_offset.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings flow/$(DESIGN).mk > $(RESULTS_DIR)/grid_offset.log; \
	  test $$? -eq 1
	grep -q "VSS strap at x = 16.600 to 16.720 um lies in the pin-access zone of u_posbuf.u_buffer0.u_ram" \
	  $(RESULTS_DIR)/grid_offset.log
	grep -q "55 M4 to M5 vias lie in the pin-access zone of u_posbuf.u_buffer0.u_ram" $(RESULTS_DIR)/grid_offset.log
	grep -q "VDD strap at x = 113.992 to 114.112 um lies in the pin-access zone of u_posbuf.u_buffer1.u_ram" \
	  $(RESULTS_DIR)/grid_offset.log
	@echo "the floorplan check fails on tests/cases/grid_offset.def, release 1.0's strap offset, as it must"
	@sed '/ 2352 ) VIA45/d' tests/cases/grid_offset.def > $(RESULTS_DIR)/grid_bar.def
	@python3 scripts/check_floorplan.py --def $(RESULTS_DIR)/grid_bar.def --placed $(RESULTS_DIR)/grid_bar.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings flow/$(DESIGN).mk > $(RESULTS_DIR)/grid_bar.log; \
	  test $$? -eq 1
	grep -q "VSS bar of u_posbuf.u_buffer0.u_ram at y = 2.304 um has no via" $(RESULTS_DIR)/grid_bar.log
	@echo "the floorplan check fails on the same case with the vias of one bar taken out, as it must"
endif

# The worst setup path into each module and out of each macro at a stage,
# and the worst setup and hold paths from inputs.
PATHS_STAGE ?= 3_place
PATH_MODULES ?= u_inbuf u_decoder u_posbuf u_prefetch u_heap u_window u_features
PATH_MACROS ?= u_posbuf.u_buffer0.u_ram u_posbuf.u_buffer1.u_ram
PATH_FROM ?=
.PHONY: path-groups
path-groups: $(RESULTS_DIR)/$(PATHS_STAGE).odb
	PATHS_STAGE=$(PATHS_STAGE) PATH_MODULES='$(PATH_MODULES)' PATH_MACROS='$(PATH_MACROS)' PATH_FROM='$(PATH_FROM)' $(call pnr_run,path_groups_$(PATHS_STAGE),path_groups.tcl)
	@sed -n '1,/^$$/p' $(REPORTS_DIR)/path_groups_$(PATHS_STAGE).rpt

# Runs a Tcl file of one's own in the layout tool with the level's settings.
.PHONY: pnr-script
pnr-script:
	$(PNR_CMD) -log $(LOG_DIR)/script.log $(SCRIPT) > /dev/null

# TOP CHECKS AND SUPPLY
ifeq ($(DESIGN),pfx_top)
.PHONY: $(TOP_GOALS)
top-check: $(RESULTS_DIR)/3_place.odb
	python3 scripts/top_check_floorplan.py --def $(RESULTS_DIR)/3_place.def --lef $(MACRO_LEFS) --placed $(if $(REVISION_SUFFIX),--revision-b) \
	  --tech-lef $(TECH_LEF) --settings flow/pfx_top.mk --report $(REPORTS_DIR)/floorplan_check.rpt
ifeq ($(REVISION_SUFFIX),)
	@sed '/( 6087 [0-9]* ) VIA56/d' $(RESULTS_DIR)/3_place.def > $(RESULTS_DIR)/unjoined.def
	@python3 scripts/top_check_floorplan.py --def $(RESULTS_DIR)/unjoined.def --lef $(MACRO_LEFS) --tech-lef $(TECH_LEF) \
	  --settings flow/pfx_top.mk > $(RESULTS_DIR)/unjoined.log; test $$? -eq 1
	grep -q "VSS pin of u_lane0 at x = 6.027 um has no stack of the top" $(RESULTS_DIR)/unjoined.log
	@rm -f $(RESULTS_DIR)/unjoined.def
	@echo "the top's floorplan check fails with the stacks on u_lane0's first strap taken out, as it must"
endif

# Bump pads on the M9 mesh, as sign-off's [power] sources and as source
# files for the drop analysis of the layout tool.
BUMP_DEF = $(if $(wildcard $(RESULTS_DIR)/final.def),$(RESULTS_DIR)/final.def,$(RESULTS_DIR)/3_place.def)
top_bumps = python3 scripts/top_bumps.py $(BUMP_DEF) --pitch $(TOP_BUMP_PITCH) --size $(TOP_BUMP_SIZE) \
  --points $(TOP_BUMP_POINTS)

top-power-sources: $(RESULTS_DIR)/3_place.odb
	$(top_bumps) --toml $(RESULTS_DIR)/power_sources.toml

top-bumps: $(RESULTS_DIR)/3_place.odb
	$(top_bumps) --toml $(RESULTS_DIR)/power_sources.toml --vsrc $(RESULTS_DIR)/bumps_

IR_STAGE ?= 3_place
top-ir: top-bumps
	IR_STAGE=$(IR_STAGE) $(call pnr_run,ir_$(IR_STAGE),top/ir.tcl)
	@grep -h -A4 "Worstcase\|Percentage" $(LOG_DIR)/ir_$(IR_STAGE).log | grep -i "drop" || true

# Skew and insertion at the top, the lanes' registers included, and with
# TAP_SPREAD_LIMIT (ps) a check of the taps' means at SS.
CLOCK_STAGE ?= 4_cts
clock_sinks = $(REPORTS_DIR)/clock_sinks_$(CLOCK_STAGE)_$(1).tsv
top-clock-report: $(RESULTS_DIR)/$(CLOCK_STAGE).odb
	$(foreach c,slow fast,CORNERS=$(c) CLOCK_STAGE=$(CLOCK_STAGE) $(call pnr_run,clock_report_$(CLOCK_STAGE)_$(c),top/clock_report.tcl) && ) true
	python3 scripts/top_clock_report.py $(foreach c,slow fast,--corner $(c) $(call clock_sinks,$(c)) $(LANE_VIEWS)/pfx_lane_$(c).lib) \
	  --out $(REPORTS_DIR)/clock_report_$(CLOCK_STAGE).rpt $(if $(TAP_SPREAD_LIMIT),--max-tap-spread $(TAP_SPREAD_LIMIT)) > /dev/null; \
	  status=$$?; grep -h "^taps\|^top registers\|^tap spread" $(REPORTS_DIR)/clock_report_$(CLOCK_STAGE).rpt; exit $$status

top-clock-report-fails:
	@mkdir -p $(RESULTS_DIR)
	@python3 scripts/top_clock_report.py --corner slow tests/cases/taps/sinks_slow.tsv tests/cases/taps/lane.lib \
	  --max-tap-spread 20 > $(RESULTS_DIR)/taps_fails.log 2>&1; test $$? -eq 1
	grep -q "tap spread: FAIL, 31.0 ps at slow" $(RESULTS_DIR)/taps_fails.log
	@echo "the tap check fails on tests/cases/taps, taps 31 ps apart, as it must"

# Trace of registers' clock paths on the routed top (TRACE_INSTS, names as
# the DEF writes them), and the global router's guides of one net
# (GUIDE_NET, at GUIDE_STAGE), for a clock trace in runs/.
GUIDE_STAGE ?= 5_1_grt
top-clock-path:
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/clock_path_trace.py $(RESULTS_DIR)/final.def $(TRACE_INSTS) > $(REPORTS_DIR)/clock_path.txt; \
	  status=$$?; cat $(REPORTS_DIR)/clock_path.txt; exit $$status

top-net-guides:
	GUIDE_STAGE=$(GUIDE_STAGE) GUIDE_NET='$(GUIDE_NET)' $(call pnr_run,net_guides,top/net_guides.tcl)
	@cat $(REPORTS_DIR)/guides_$(GUIDE_STAGE)_$(GUIDE_NET).txt

# Timing of the routed top, one corner a session.
TIMING_STAGE ?= 6_final
top-timing: $(RESULTS_DIR)/$(TIMING_STAGE).odb
	$(foreach c,slow fast,CORNERS=$(c) TIMING_STAGE=$(TIMING_STAGE) $(call pnr_run,timing_$(TIMING_STAGE)_$(c),top/timing.tcl) && ) true
	@grep -h "^$(TIMING_STAGE) at" $(foreach c,slow fast,$(LOG_DIR)/timing_$(TIMING_STAGE)_$(c).log)

top-picture: picture

# Where an ECO's cells stand on its start layout.
eco-picture: $(RESULTS_DIR)/6_final.odb
	python3 scripts/eco_picture.py --start $(ECO_START_DEF) --final $(RESULTS_DIR)/6_final.def \
	  $(addprefix --lef ,$(SC_LEFS) $(MACRO_LEFS)) $(if $(ECO_USED_REPORT),--used $(ECO_USED_REPORT)) \
	  -o $(REPORTS_DIR)/eco_cells.png

# The register read path and the score path on a built level's final
# parasitics, as the ECO records compare them; READ_PATH_FROM may name
# another level's build folder.
READ_PATH_FROM ?= $(RESULTS_DIR)
READ_PATH_REPORT = $(REPORTS_DIR)/read_path_$(notdir $(READ_PATH_FROM)).rpt
top-read-path:
	CORNERS=slow READ_PATH_FROM=$(READ_PATH_FROM) READ_PATH_REPORT=$(READ_PATH_REPORT) \
	  $(call pnr_run,read_path_$(notdir $(READ_PATH_FROM)),top/read_path.tcl)
	@echo "$(notdir $(READ_PATH_FROM)): $$(grep -m1 'slack' $(READ_PATH_REPORT))"

# The top's own cells by origin and by what the repairs serve, from the stage
# files of a build folder (BREAKDOWN_BUILD), revision B's after revision A's.
BREAKDOWN_BUILD ?= build
BREAKDOWN_RESULTS = $(BREAKDOWN_BUILD)/pfx_top$(GRADE_SUFFIX)$(REVISION_SUFFIX)
BREAKDOWN_START = $(if $(REVISION_SUFFIX),$(BREAKDOWN_BUILD)/pfx_top)
BREAKDOWN_SIGNOFF = $(wildcard $(BREAKDOWN_BUILD)/signoff/pfx_top$(GRADE_SUFFIX)$(REVISION_SUFFIX)/report.json)
grt_netlist = NETLIST_DB=$(1)/5_1_grt.odb NETLIST_FILE=$(2) $(call pnr_run,breakdown_$(notdir $(basename $(2))),top/grt_netlist.tcl)
top-breakdown:
	@mkdir -p $(RESULTS_DIR)/breakdown $(REPORTS_DIR) $(LOG_DIR)
	$(call grt_netlist,$(BREAKDOWN_RESULTS),$(RESULTS_DIR)/breakdown/5_1_grt.v)
	$(if $(BREAKDOWN_START),$(call grt_netlist,$(BREAKDOWN_START),$(RESULTS_DIR)/breakdown/start_5_1_grt.v))
	python3 scripts/top_breakdown.py --results $(BREAKDOWN_RESULTS) --grt $(RESULTS_DIR)/breakdown/5_1_grt.v \
	  $(if $(BREAKDOWN_START),--start $(BREAKDOWN_START) --start-grt $(RESULTS_DIR)/breakdown/start_5_1_grt.v) \
	  --lef $(SC_LEFS) $(BREAKDOWN_BUILD)/pfx_lane$(GRADE_SUFFIX)$(REVISION_SUFFIX)/pfx_lane.lef $(addprefix --signoff ,$(BREAKDOWN_SIGNOFF)) \
	  --report $(REPORTS_DIR)/breakdown.rpt > /dev/null
	@sed -n '/^origin/,/^total/p' $(REPORTS_DIR)/breakdown.rpt

top-breakdown-fails:
	@mkdir -p $(RESULTS_DIR)
	@python3 scripts/top_breakdown.py --results tests/cases/breakdown --lef $(SC_LEFS) \
	  > $(RESULTS_DIR)/breakdown_fails.log 2>&1; test $$? -eq 1
	grep -q "cells with no class of origin (1): spare_buffer_0 (BUFx2_ASAP7_75t_R, added at cts)" \
	  $(RESULTS_DIR)/breakdown_fails.log
	@echo "the breakdown fails on tests/cases/breakdown, a cell of no known origin, as it must"
endif

# A picture of a stage's DEF, drawn by openroad: cells and the lower metals.
PICTURE_STAGE ?= 6_final
PICTURE_LAYERS ?= M1 M2 M3 M4 M5 M6 M7
PICTURE_RESOLUTION ?= 0.25
.PHONY: picture
picture:
	TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" PICTURE_DEF=$(RESULTS_DIR)/$(PICTURE_STAGE).def \
	  PICTURE_LAYERS="$(PICTURE_LAYERS)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_FILE=$(REPORTS_DIR)/$(PICTURE_STAGE).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_DIR)/top/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	@echo "picture in $(REPORTS_DIR)/$(PICTURE_STAGE).png"

endif
