# SETTINGS
CHECKS_DIR = build/checks
CHECKS_THREADS ?= $(or $(THREADS),4)
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_LIB_DIR = $(CHECKS_PLATFORM)/lib/NLDM

# TOOLS
# The scripts fill in {files}, {top}, {args} and {script}. Netlists run with
# zero delay, since the cells' specify blocks are left out.
CHECKS_SIM_TOOL = poppy
CHECKS_STA_TOOL = sta
export CHECKS_SIM = $(CHECKS_SIM_TOOL) sim -f {files} --top {top} --timescale 1ns/1ps -nospecify \
  --threads $(CHECKS_THREADS) {args}
export CHECKS_STA = $(CHECKS_STA_TOOL) -no_init -no_splash -threads $(CHECKS_THREADS) -exit {script}

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so copies under their names are made in the
# build folder.
CHECKS_CELL_SOURCES = $(wildcard $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) \
  $(CHECKS_PLATFORM)/verilog/stdcell/empty.v
CHECKS_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v
CHECKS_MODELS = $(CHECKS_CELLS) tb/models/fakeram_256x64.sv

$(CHECKS_CELLS): $(CHECKS_CELL_SOURCES)
	@mkdir -p $(@D)
	cat $^ > $@.part
	for vt in L SL; do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^ >> $@.part; done
	mv $@.part $@

# FOUR-STATE RESET
CHECKS_TOP_NETLIST ?= build/pfx_top/synth.v
CHECKS_LANE_NETLIST ?= build/pfx_lane/synth.v

.PHONY: check-four-state check-four-state-netlist check-four-state-fails
check-four-state:
	python3 scripts/four_state.py --out $(CHECKS_DIR)/four_state/rtl

check-four-state-netlist: $(CHECKS_CELLS)
	python3 scripts/four_state.py --out $(CHECKS_DIR)/four_state/netlist --cells $(CHECKS_CELLS) \
	  --netlist $(CHECKS_TOP_NETLIST) --lane-netlist $(CHECKS_LANE_NETLIST)

# Each must fail with unknown outputs: rst_n never asserted, and a small top
# with an unreset ready flop.
check-four-state-fails:
	@mkdir -p $(CHECKS_DIR)/four_state
	! python3 scripts/four_state.py --out $(CHECKS_DIR)/four_state/no_reset --skip-reset rst_n \
	  > $(CHECKS_DIR)/four_state/no_reset.txt
	grep -E "FAIL, [1-9][0-9]* unknown" $(CHECKS_DIR)/four_state/no_reset.txt
	! python3 scripts/four_state.py --out $(CHECKS_DIR)/four_state/unreset_flop \
	  --design tests/cases/checks/four_state_top.sv > $(CHECKS_DIR)/four_state/unreset_flop.txt
	grep -E "FAIL, [1-9][0-9]* unknown" $(CHECKS_DIR)/four_state/unreset_flop.txt

# SLVT SHARE
# A DEF or a netlist of each level. The lane counts once for each copy.
CHECKS_SLVT_TOP ?= build/pfx_top/final.def
CHECKS_SLVT_LANE ?= build/pfx_lane/final.def

.PHONY: check-slvt check-slvt-lane check-slvt-top check-slvt-fails
check-slvt:
	python3 scripts/slvt_share.py --top $(CHECKS_SLVT_TOP) --lane $(CHECKS_SLVT_LANE)

check-slvt-lane:
	python3 scripts/slvt_share.py --top $(CHECKS_SLVT_LANE)

# The top's own cells alone, the lanes not counted.
check-slvt-top:
	python3 scripts/slvt_share.py --top $(CHECKS_SLVT_TOP) --own-only

check-slvt-fails:
	@mkdir -p $(CHECKS_DIR)/slvt
	! python3 scripts/slvt_share.py --top tests/cases/checks/slvt_top.v --lane tests/cases/checks/slvt_lane.def \
	  > $(CHECKS_DIR)/slvt/heavy.txt
	grep -E "FAIL, [0-9.]+% of" $(CHECKS_DIR)/slvt/heavy.txt
	! python3 scripts/slvt_share.py --top tests/cases/checks/slvt_top_heavy.v --own-only > $(CHECKS_DIR)/slvt/heavy_own.txt
	grep -E "FAIL, 50.00% of 4 cells \(own 4 \+ 8 x pfx_lane left out" $(CHECKS_DIR)/slvt/heavy_own.txt

# SCAN SHIFT
CHECKS_SCAN_LANE ?= build/pfx_lane/6_final.v
CHECKS_SCAN_TOP ?= build/pfx_top/6_final.v

# The top's chains: 35 of at most 1,400 flops, none ending on the stitcher's
# SCAN_NO_END pattern.
CHECKS_SCAN_NO_END = $(shell sed -n 's/^SCAN_NO_END = //p' flow/pfx_top.mk)
CHECKS_SCAN_TOP_RULES = --chains 35 --max-chain 1400 --no-end '$(CHECKS_SCAN_NO_END)'
checks_scan_top = python3 scripts/scan_shift.py --netlist $(CHECKS_SCAN_TOP) $(CHECKS_SCAN_LANE) --top pfx_top \
  --models $(CHECKS_MODELS)

.PHONY: check-scan-lane check-scan-top check-scan-top-rules check-scan-fails check-scan-rules-fails
check-scan-lane: $(CHECKS_CELLS)
	python3 scripts/scan_shift.py --netlist $(CHECKS_SCAN_LANE) --models $(CHECKS_MODELS) \
	  --out $(CHECKS_DIR)/scan/lane --chains 4

check-scan-top: $(CHECKS_CELLS)
	$(checks_scan_top) $(CHECKS_SCAN_TOP_RULES) --out $(CHECKS_DIR)/scan/top

# The top's rules alone, traced and not shifted, for a placed netlist.
check-scan-top-rules: $(CHECKS_CELLS)
	$(checks_scan_top) $(CHECKS_SCAN_TOP_RULES) --trace-only --out $(CHECKS_DIR)/scan/top_rules

# The lane's chain 1 with one scan input tied low must shift wrong bits.
check-scan-fails: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan
	! python3 scripts/scan_shift.py --netlist $(CHECKS_SCAN_LANE) --models $(CHECKS_MODELS) \
	  --out $(CHECKS_DIR)/scan/cut --cut-si 1 > $(CHECKS_DIR)/scan/cut.txt
	grep -E "FAIL, .* [1-9][0-9]* of [0-9]+ shifted bits wrong, on chains 1 " $(CHECKS_DIR)/scan/cut.txt

# Copies of the top, rewired in memory and traced, must each break their
# rule: a reg_clk flop in chain 33, an open clock pin, a chain ending on a
# synchronizer's first stage and a top flop ahead of a lane's scan_in. They
# run without the length limit, so that each fails on its own rule alone,
# and a limit below the lane's chain length must fail too.
CHECKS_SCAN_RULES_DIR = $(CHECKS_DIR)/scan/rules
checks_scan_plant = ! $(checks_scan_top) --chains 35 --no-end '$(CHECKS_SCAN_NO_END)' --trace-only \
  --out $(CHECKS_SCAN_RULES_DIR) $(2) > $(CHECKS_SCAN_RULES_DIR)/$(1).txt

check-scan-rules-fails: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_SCAN_RULES_DIR)
	$(call checks_scan_plant,clock,--plant-clock 34 33)
	grep -E "FAIL, chain 33 mixes clocks \(.*1 on reg_clk\), first reg_clk flop " $(CHECKS_SCAN_RULES_DIR)/clock.txt
	$(call checks_scan_plant,open_clock,--plant-open-clock 33)
	grep -E "FAIL, chain 33: the clock of .* is not traced to a port, it stops at an open clock pin" \
	  $(CHECKS_SCAN_RULES_DIR)/open_clock.txt
	$(call checks_scan_plant,sync_end,--plant-sync-end 34)
	grep -E "FAIL, chain 34 ends on synchronizer first stage .*_sync\.stage\[0\]" $(CHECKS_SCAN_RULES_DIR)/sync_end.txt
	$(call checks_scan_plant,lane_flop,--plant-lane-flop 32 5)
	grep -E "FAIL, chain 5: top flop .* stands ahead of u_lane1\.scan_in\[1\]" $(CHECKS_SCAN_RULES_DIR)/lane_flop.txt
	! $(checks_scan_top) --chains 35 --max-chain 1000 --trace-only --out $(CHECKS_SCAN_RULES_DIR) \
	  > $(CHECKS_SCAN_RULES_DIR)/long.txt
	grep -E "FAIL, chain 0 has [0-9]+ flops, more than 1000" $(CHECKS_SCAN_RULES_DIR)/long.txt

# FLAT TIMING
# Each level's routed netlist and parasitics, every lane copy flat in the
# top, in each mode at the slow and the fast corner.
CHECKS_FLAT_TOP_NETLIST ?= build/pfx_top/6_final.v
CHECKS_FLAT_TOP_SPEF ?= build/pfx_top/6_final.spef
CHECKS_FLAT_LANE_NETLIST ?= build/pfx_lane/6_final.v
CHECKS_FLAT_LANE_SPEF ?= build/pfx_lane/6_final.spef
CHECKS_SRAM_LIB = $(CHECKS_LIB_DIR)/fakeram_256x64.lib
CHECKS_FLAT_SDC ?= constraints/pfx_top.sdc
checks_flat = python3 scripts/flat_timing.py --top-netlist $(1) --top-spef $(2) \
  --lane-netlist $(CHECKS_FLAT_LANE_NETLIST) --lane-spef $(CHECKS_FLAT_LANE_SPEF) --sdc $(CHECKS_FLAT_SDC) \
  --slow-libs $(call corner_libs,SS) $(CHECKS_SRAM_LIB) --fast-libs $(call corner_libs,FF) $(CHECKS_SRAM_LIB)

# Every threshold's views are read, so that any cell the layout swapped in
# is timed.
check-flat-timing check-flat-timing-fails: VT_TAGS = R L SL

.PHONY: check-flat-timing check-flat-timing-fails
check-flat-timing:
	@$(call checks_flat,$(CHECKS_FLAT_TOP_NETLIST),$(CHECKS_FLAT_TOP_SPEF)) --out $(CHECKS_DIR)/flat

# A missing file must fail the check.
check-flat-timing-fails:
	@mkdir -p $(CHECKS_DIR)/flat
	@! $(call checks_flat,$(CHECKS_FLAT_TOP_NETLIST),$(CHECKS_DIR)/flat/absent.spef) --out $(CHECKS_DIR)/flat/absent \
	  > $(CHECKS_DIR)/flat/absent.txt
	grep -E "FAIL, missing .*absent.spef" $(CHECKS_DIR)/flat/absent.txt

# GROUPS
.PHONY: checks-rtl checks-lane checks-top
checks-rtl: check-four-state check-four-state-fails check-slvt-fails
checks-lane: check-slvt-lane check-scan-lane check-scan-fails
checks-top: check-four-state-netlist check-slvt check-scan-top check-scan-rules-fails check-flat-timing \
  check-flat-timing-fails
