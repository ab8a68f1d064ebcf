SHELL = /bin/bash
.DEFAULT_GOAL = all
# The machine is shared: a tool gets 4 threads, never more than 8.
THREADS ?= 4
override THREADS := $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)
DESIGN ?= pfx_lane
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
-include tools/sim.mk
include flow/platform.mk
include flow/$(DESIGN).mk
include flow/stages.mk

# LEVELS
# Each level is built by its own make call, with its settings in
# flow/$(DESIGN).mk. The lane comes first, since the top reads its views.
LEVELS = pfx_lane $(if $(wildcard flow/pfx_top.mk),pfx_top)

.PHONY: all level synth floorplan place cts route final views equivalence utilization
all:
	$(foreach name,$(LEVELS),$(MAKE) DESIGN=$(name) level &&) true

level: final views equivalence utilization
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
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings flow/$(DESIGN).mk --reports $(REPORTS_DIR)

# The check must fail on a broken floorplan, and for the planted faults.
check-floorplan-fails:
	@mkdir -p $(RESULTS_DIR)
	@python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings flow/$(DESIGN).mk > $(RESULTS_DIR)/bad_floorplan.log; \
	  test $$? -eq 1
	grep -q "pin in_valid is not on the north edge" $(RESULTS_DIR)/bad_floorplan.log
	grep -q "macro u_ram_west is N, planned MY" $(RESULTS_DIR)/bad_floorplan.log
	@echo "the floorplan check fails on tests/cases/bad_floorplan.def as it must"

# Runs a Tcl file of one's own in the layout tool with the level's settings.
.PHONY: pnr-script
pnr-script:
	$(PNR_CMD) -log $(LOG_DIR)/script.log $(SCRIPT) > /dev/null
