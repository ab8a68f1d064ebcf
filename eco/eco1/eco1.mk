# ECO1 of the top, the idle status register, as a functional ECO on the
# released routed top of the revision. The level's settings, and revision
# B's where REVISION is b, are read first.

ECO_SUFFIX = _eco1

# SOURCES
# The patches apply to a copy of rtl/, tb/ and model/; the released sources
# stay as they are. The block testbench gains the table_write run first.
ECO1_SOURCES = build/eco1
ECO1_PATCHES = tests/table_write/tb.patch eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/model.patch
RTL_FILES := $(addprefix $(ECO1_SOURCES)/,$(patsubst rtl/pfx_top.sv,rtl/pfx_status.sv rtl/pfx_top.sv,$(RTL_FILES)))

# START
# The released routed top of the revision and its synthesized netlist, which
# the resynthesized one is compared with for the change.
ECO_START_DB = build/$(DESIGN)$(REVISION_SUFFIX)/6_final.odb
ECO_START_DEF = build/$(DESIGN)$(REVISION_SUFFIX)/6_final.def
ECO_START_NETLIST = build/$(DESIGN)$(REVISION_SUFFIX)/6_final.v
ECO_START_SYNTH = build/$(DESIGN)/synth.v

# Registers of the release whose next state changes: bits 1 and 0 of the
# read data that the bridge holds (doc/plan.rst, ECO1).
ECO_CHANGED = u_reg_bridge.held_data[0] u_reg_bridge.held_data[1]
ECO_CLOCK = clk

# New registers stand by what they read. The counter and IDLE stand at the
# bridge's held data, which reads IDLE, and the start and end stages spread
# evenly along the spine between the skid, the output stage and the counter
# (doc/plan.rst, ECO1). Each group reads the core reset from the nearest
# net of the released reset tree, behind the inverter that the reset register
# drives, and the address decodes read access_address behind its first
# inverter, which leaves the read multiplexer's path without a new load.
ECO_EDIT_ARGS = --near 'u_status.in_flight*=u_reg_bridge.held_data[0]' --near 'u_status.idle=u_reg_bridge.held_data[0]' \
  --chain 'u_dispatch.doc_start,u_status.start_stage[0],u_status.start_stage[1],u_status.in_flight[0]' \
  --chain 'u_out_stage.doc_end,u_status.end_stage[0],u_status.end_stage[1],u_status.in_flight[0]' \
  --distributed u_reset.core_reset_n --tap-inverted u_reset.core_reset_n --tap-inverted 'u_reg_bridge.access_address*'
ECO_SETTINGS_FILE = eco/eco1/eco1.mk
ECO_EDITS_INPUTS = $(SYNTH_NETLIST) $(ECO_START_SYNTH) $(ECO_START_DEF) $(ECO_START_NETLIST) scripts/eco_patch.py \
  $(ECO_SETTINGS_FILE)
ECO_EDITS_RECIPE = python3 scripts/eco_patch.py --start-synth $(ECO_START_SYNTH) --new-synth $(SYNTH_NETLIST) \
  --start-netlist $(ECO_START_NETLIST) --start-def $(ECO_START_DEF) $(foreach c,$(ECO_CHANGED),--changed '$(c)') \
  $(addprefix --lef ,$(SC_LEFS) $(MACRO_LEFS)) --clock $(ECO_CLOCK) $(ECO_EDIT_ARGS) \
  --report $(REPORTS_DIR)/eco_edits.rpt -o $@

# STAGES
# The routing stage is the ECO's own, followed by the spare groups; fill,
# GDS, parasitics and views follow as for the released top.
ECO_ROUTE_TCL = eco/eco1/eco.tcl
ECO_SPARES_TCL = eco/eco1/spares.tcl

# SPARE CELLS
# Groups along the middle of the spine, each within SPARE_SPREAD of its
# centre, at the pitch by which every spine site reaches a whole group within
# SPARE_REACH (doc/plan.rst, Spare cells).
SPARE_REACH = 25
SPARE_SPREAD = 6
ECO_KEEP_LOGIC = 1
LEVEL_PARTS = final views equivalence

# ECO1's taps reach across the spine on released nets, and a BUFx6f at the
# driver still left 322 ps at sign-off on one of them, so the final stage's
# slew buffers are stronger here.
SLEW_BUFFER = BUFx12f_ASAP7_75t_R
EQUIV_NETLIST = $(RESULTS_DIR)/6_final.v

ECO_SETTINGS = ECO_START_DB ECO_START_DEF ECO_KEEP_LOGIC ECO_CHANGED ECO_CLOCK
LEVEL_SETTINGS += $(ECO_SETTINGS)
export ECO_START_DB ECO_START_DEF ECO_KEEP_LOGIC

# PATCHED SOURCES
# A patch that does not apply exactly stops the build.
ECO1_APPLIED = $(ECO1_SOURCES)/applied
.PHONY: eco1-sources
eco1-sources: $(ECO1_APPLIED)

$(ECO1_APPLIED): $(ECO1_PATCHES) $(shell find rtl tb model -type f)
	rm -rf $(ECO1_SOURCES) && mkdir -p $(ECO1_SOURCES) && cp -r rtl tb model $(ECO1_SOURCES)/
	for file in $(ECO1_PATCHES); do \
	  patch --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(ECO1_SOURCES) < $$file || exit 1; \
	done
	touch $@

build/$(DESIGN)$(REVISION_SUFFIX)$(ECO_SUFFIX)/synth.inputs: $(ECO1_APPLIED)

# A patch whose context no longer matches the sources must stop the build.
.PHONY: eco1-sources-fails
eco1-sources-fails:
	@mkdir -p build
	! $(MAKE) --no-print-directory DESIGN=$(DESIGN) ECO=eco1 ECO1_SOURCES=build/eco1_stale \
	  ECO1_PATCHES=tests/cases/eco1/stale.patch eco1-sources > build/eco1_stale.log 2>&1
	grep -q "FAILED" build/eco1_stale.log
	@echo "the stale patch stops the build, as it must"
