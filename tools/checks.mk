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

.PHONY: check-slvt check-slvt-lane check-slvt-fails
check-slvt:
	python3 scripts/slvt_share.py --top $(CHECKS_SLVT_TOP) --lane $(CHECKS_SLVT_LANE)

check-slvt-lane:
	python3 scripts/slvt_share.py --top $(CHECKS_SLVT_LANE)

check-slvt-fails:
	@mkdir -p $(CHECKS_DIR)/slvt
	! python3 scripts/slvt_share.py --top tests/cases/checks/slvt_top.v --lane tests/cases/checks/slvt_lane.def \
	  > $(CHECKS_DIR)/slvt/heavy.txt
	grep -E "FAIL, [0-9.]+% of" $(CHECKS_DIR)/slvt/heavy.txt

# SCAN SHIFT
CHECKS_SCAN_LANE ?= build/pfx_lane/6_final.v
CHECKS_SCAN_TOP ?= build/pfx_top/6_final.v

.PHONY: check-scan-lane check-scan-top check-scan-fails
check-scan-lane: $(CHECKS_CELLS)
	python3 scripts/scan_shift.py --netlist $(CHECKS_SCAN_LANE) --models $(CHECKS_MODELS) \
	  --out $(CHECKS_DIR)/scan/lane

check-scan-top: $(CHECKS_CELLS)
	python3 scripts/scan_shift.py --netlist $(CHECKS_SCAN_TOP) $(CHECKS_SCAN_LANE) --top pfx_top \
	  --models $(CHECKS_MODELS) --out $(CHECKS_DIR)/scan/top

# The lane's chain 1 with one scan input tied low must shift wrong bits.
check-scan-fails: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan
	! python3 scripts/scan_shift.py --netlist $(CHECKS_SCAN_LANE) --models $(CHECKS_MODELS) \
	  --out $(CHECKS_DIR)/scan/cut --cut-si 1 > $(CHECKS_DIR)/scan/cut.txt
	grep -E "FAIL, .* [1-9][0-9]* of [0-9]+ shifted bits wrong, on chains 1 " $(CHECKS_DIR)/scan/cut.txt

# FLAT TIMING
# Each level's routed netlist and parasitics, every lane copy flat in the
# top, in each mode at the slow and the fast corner.
CHECKS_FLAT_TOP_NETLIST ?= build/pfx_top/6_final.v
CHECKS_FLAT_TOP_SPEF ?= build/pfx_top/6_final.spef
CHECKS_FLAT_LANE_NETLIST ?= build/pfx_lane/6_final.v
CHECKS_FLAT_LANE_SPEF ?= build/pfx_lane/6_final.spef
CHECKS_SRAM_LIB = $(CHECKS_LIB_DIR)/fakeram_256x64.lib
checks_flat = python3 scripts/flat_timing.py --top-netlist $(1) --top-spef $(2) \
  --lane-netlist $(CHECKS_FLAT_LANE_NETLIST) --lane-spef $(CHECKS_FLAT_LANE_SPEF) --sdc constraints/pfx_top.sdc \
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
checks-top: check-four-state-netlist check-slvt check-scan-top check-flat-timing check-flat-timing-fails
