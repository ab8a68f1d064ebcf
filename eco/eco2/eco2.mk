# ECO2 of the top, the scores of missing spans and gaps and identifier
# 0x50465803, as a metal-only change on the routed ECO1 top of the revision.
# The level's settings, and revision B's where REVISION is b, are read first.

ECO_SUFFIX = _eco2

# SOURCES
# The testbench's table_write run, ECO1's patches and then ECO2's apply to a
# copy of rtl/, tb/ and model/.
ECO2_SOURCES = build/eco2
ECO2_PATCHES = tests/table_write/tb.patch eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/model.patch \
  eco/eco2/rtl.patch eco/eco2/tb.patch eco/eco2/model.patch
RTL_FILES := $(addprefix $(ECO2_SOURCES)/,$(patsubst rtl/pfx_top.sv,rtl/pfx_status.sv rtl/pfx_top.sv,$(RTL_FILES)))

# PATCHED SOURCES
# A patch that does not apply exactly stops the build.
ECO2_APPLIED = $(ECO2_SOURCES)/applied
.PHONY: eco2-sources
eco2-sources: $(ECO2_APPLIED)

$(ECO2_APPLIED): $(ECO2_PATCHES) $(shell find rtl tb model -type f)
	rm -rf $(ECO2_SOURCES) && mkdir -p $(ECO2_SOURCES) && cp -r rtl tb model $(ECO2_SOURCES)/
	for file in $(ECO2_PATCHES); do \
	  patch --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(ECO2_SOURCES) < $$file || exit 1; \
	done
	touch $@

build/$(DESIGN)$(REVISION_SUFFIX)$(ECO_SUFFIX)/synth.inputs: $(ECO2_APPLIED)
build/$(DESIGN)$(REVISION_SUFFIX)$(ECO_SUFFIX)/equivalence.ok: $(ECO2_APPLIED)

# START
# The routed ECO1 top of the revision, with its spare groups.
ECO_START_DB = build/$(DESIGN)$(REVISION_SUFFIX)_eco1/6_final.odb
ECO_START_DEF = build/$(DESIGN)$(REVISION_SUFFIX)_eco1/6_final.def
ECO_START_NETLIST = build/$(DESIGN)$(REVISION_SUFFIX)_eco1/6_final.v
ECO_CLOCK = clk

# LOGIC PATCH
# The patch's gates go to the nearest free spares of their function
# (doc/plan.rst, ECO2).
ECO_SETTINGS_FILE = eco/eco2/eco2.mk
ECO_EDITS_INPUTS = eco/eco2/logic.txt $(ECO_START_DEF) $(ECO_START_NETLIST) scripts/spare_map.py \
  scripts/spare_place.py scripts/eco_patch.py $(ECO_SETTINGS_FILE)
ECO_EDITS_RECIPE = python3 scripts/spare_map.py --patch eco/eco2/logic.txt --netlist $(ECO_START_NETLIST) \
  --def $(ECO_START_DEF) $(addprefix --lef ,$(SC_LEFS) $(MACRO_LEFS)) --report $(REPORTS_DIR)/eco_edits.rpt -o $@

# STAGES
# Only the routing stage is the ECO's own; the final stage finds no room to
# fill and writes the GDS, parasitics and views as for the ECO1 top. The
# layout does not read the resynthesized netlist, which sign-off compares, so
# the level makes it, and the routed netlist's proof reads the patched copy.
ECO_ROUTE_TCL = eco/eco2/eco.tcl
ECO_USED_REPORT = $(REPORTS_DIR)/eco_edits.rpt
ECO_KEEP_LOGIC = 1
ECO_METAL_ONLY = 1
LEVEL_PARTS = synth final views equivalence
EQUIV_NETLIST = $(RESULTS_DIR)/6_final.v

ECO_SETTINGS = ECO_START_DB ECO_START_DEF ECO_KEEP_LOGIC ECO_METAL_ONLY ECO_CLOCK
LEVEL_SETTINGS += $(ECO_SETTINGS)
export ECO_START_DB ECO_START_DEF ECO_KEEP_LOGIC ECO_METAL_ONLY

# A patch whose context no longer matches the sources must stop the build.
.PHONY: eco2-sources-fails
eco2-sources-fails:
	@mkdir -p build
	! $(MAKE) --no-print-directory DESIGN=$(DESIGN) ECO=eco2 ECO2_SOURCES=build/eco2_stale \
	  ECO2_PATCHES="$(filter-out eco/eco2/rtl.patch,$(ECO2_PATCHES)) tests/cases/eco2/stale.patch" \
	  eco2-sources > build/eco2_stale.log 2>&1
	grep -q "FAILED" build/eco2_stale.log
	@echo "the stale patch stops the build, as it must"
