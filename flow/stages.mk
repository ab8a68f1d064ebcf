# Stages of one level's layout; the level is DESIGN, its settings flow/$(DESIGN).mk

RESULTS_DIR = build/$(DESIGN)$(GRADE_SUFFIX)$(REVISION_SUFFIX)$(ECO_SUFFIX)
REPORTS_DIR = $(RESULTS_DIR)/reports
LOG_DIR = $(RESULTS_DIR)/logs
FLOW_DIR = flow

SYNTH_NETLIST = build/$(DESIGN)$(GRADE_SUFFIX)$(ECO_SUFFIX)/synth.v
SYNTH_STAGES = build/$(DESIGN)$(GRADE_SUFFIX)$(ECO_SUFFIX)/synth_stages
SYNTH_REPORTS = $(REPORTS_DIR)
SYNTH_LIBS ?= $(SLOW_LIBS)
# A level may keep some of the fractional-drive cells in PNR_FRACTIONAL_DONT_USE.
PNR_FRACTIONAL_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7*
PNR_DONT_USE = $(PNR_FRACTIONAL_DONT_USE) DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# The FF view of the RVT XOR and XNOR gates lacks their A to Y arcs.
PNR_DONT_USE += XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R

# A setting that the level leaves out is empty: a value that a shell or an
# earlier make call left in the environment never stands in for it.
LEVEL_VARIABLES = MACRO_LIBS MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_FAST MACRO_LIBS_TYPICAL MACRO_GDS \
  PLACE_SITE TAP_CELL TAP_DISTANCE MACRO_HALO_X MACRO_HALO_Y CORE_UTILIZATION CORE_ASPECT CORE_MIN_HEIGHT \
  CORE_MARGIN CORE_ROWS CORE_SITES MACRO_PLACE_TCL PDN_TCL PIN_PLACE_TCL PIN_PLACES PIN_LAYER PIN_CORNER_KEEPOUT SIGNAL_LAYERS CLOCK_LAYERS \
  TOP_LAYER SCAN_CHAINS SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_NO_END SCAN_BAND SCAN_FANOUT PLACE_DENSITY \
  HOLD_MARGIN SETUP_MARGIN CTS_BUFFER CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_MAX_SKEW ROUTE_ADJUSTMENT \
  GDS_ALLOW_EMPTY MACRO_POWER ROUTED_CLOCK_TCL SYNTH_DONT_USE RTL_FILES SDC_FILE $(LEVEL_SETTINGS)
$(foreach name,$(LEVEL_VARIABLES),$(if $(filter environment,$(origin $(name))),$(eval $(name) =)))

# Hold is repaired at each stage unless a level leaves it to the repair after
# detailed routing, and that repair mends limits too unless a level leaves
# them to the earlier stages.
HOLD_BEFORE_ROUTE ?= 1
ROUTED_DESIGN_REPAIR ?= 1

# A level may name a step on its clock that runs after detailed routing, and
# repair setup ahead of detailed routing to a margin of its own.
ROUTED_CLOCK_TCL ?=
PLACED_SETUP_MARGIN ?= $(SETUP_MARGIN)

export DESIGN RESULTS_DIR REPORTS_DIR LOG_DIR FLOW_DIR THREADS CORNERS KLAYOUT_TECH
export SYNTH_NETLIST SYNTH_STAGES SYNTH_REPORTS SYNTH_LIBS MACRO_LIBS MACRO_LEFS
export MACRO_LIBS_SLOW MACRO_LIBS_FAST MACRO_LIBS_TYPICAL
export RTL_FILES SDC_FILE TECH_LEF SC_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS SETRC_TCL TRACKS_TCL RCX_RULES
export PLACE_SITE TAP_CELL TAP_DISTANCE MACRO_HALO_X MACRO_HALO_Y
export CORE_UTILIZATION CORE_ASPECT CORE_MIN_HEIGHT CORE_MARGIN CORE_ROWS CORE_SITES
export MACRO_PLACE_TCL PDN_TCL PIN_PLACE_TCL PIN_LAYER PIN_CORNER_KEEPOUT PIN_PLACES
export SIGNAL_LAYERS CLOCK_LAYERS TOP_LAYER
export SCAN_CHAINS SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_NO_END SCAN_BAND SCAN_FANOUT
export PLACE_DENSITY HOLD_MARGIN SETUP_MARGIN PLACED_SETUP_MARGIN HOLD_BEFORE_ROUTE ROUTED_DESIGN_REPAIR ROUTED_CLOCK_TCL
export CTS_BUFFER CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_MAX_SKEW ROUTE_ADJUSTMENT
export FILL_CELLS SC_GDS MACRO_GDS GDS_ALLOW_EMPTY MACRO_POWER
export DONT_USE_CELLS = $(PNR_DONT_USE)
export SYNTH_DONT_USE_CELLS = $(SYNTH_DONT_USE)

# CONTENT HASHES
# Each stage's database depends on a file of hashes of its inputs and values
# of its settings, rewritten only when they change.
stage_inputs = @{ $(foreach v,$(2),printf '%s=%s\n' '$(v)' '$(strip $($(v)))';) } | \
  python3 scripts/stage_inputs.py $(RESULTS_DIR)/$(1).inputs $(3)

# Stage scripts, relative to FLOW_DIR, and a level's own hooks; a level may
# name its own in its settings.
FLOORPLAN_TCL ?= floorplan.tcl
PLACE_TCL ?= place.tcl
CTS_TCL ?= cts.tcl
ROUTE_TCL ?= route.tcl
FINAL_TCL ?= final.tcl
VIEWS_TCL ?= views.tcl
LEVEL_TCL_FILES ?= $(wildcard $(FLOW_DIR)/$(DESIGN)/*.tcl)

# The macros' views count by their content, so that a level is built again
# whenever a block below it is.
MACRO_VIEWS = $(sort $(MACRO_LEFS) $(MACRO_LIBS) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) $(MACRO_LIBS_TYPICAL))
COMMON_TCL = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan.tcl $(SDC_FILE) $(SETRC_TCL) $(LEVEL_TCL_FILES) $(TOOL_HOOKS) \
  $(MACRO_VIEWS)
# A level's own settings, named in LEVEL_SETTINGS, are exported to its
# scripts and count in every stage's hash.
export $(LEVEL_SETTINGS)
VIEW_SETTINGS = $(LEVEL_SETTINGS) CORNERS TECH_LEF SC_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS \
  MACRO_LIBS_SLOW MACRO_LIBS_FAST MACRO_LIBS_TYPICAL DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS

.PHONY: FORCE
FORCE:

# SYNTHESIS
# Revision B keeps revision A's netlist, so only revision A synthesizes.
ifeq ($(REVISION_SUFFIX),)
$(RESULTS_DIR)/synth.inputs: FORCE
	$(call stage_inputs,synth,SYNTH_LIBS MACRO_LIBS SYNTH_DONT_USE_CELLS RTL_FILES,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl \
	  $(MACRO_LIBS))

$(SYNTH_NETLIST): $(RESULTS_DIR)/synth.inputs
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "synthesis of $(DESIGN)"
	@rm -rf $(SYNTH_STAGES)
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(SYNTH_CMD) > $(LOG_DIR)/1_synth.log 2>&1
endif

# FLOORPLAN
FLOORPLAN_SETTINGS = $(VIEW_SETTINGS) PLACE_SITE TAP_CELL TAP_DISTANCE MACRO_HALO_X MACRO_HALO_Y \
  CORE_UTILIZATION CORE_ASPECT CORE_MIN_HEIGHT CORE_MARGIN CORE_ROWS CORE_SITES PIN_LAYER PIN_CORNER_KEEPOUT SCAN_ENABLE
FLOORPLAN_FROM ?= $(SYNTH_NETLIST)
$(RESULTS_DIR)/2_floorplan.inputs: FORCE $(FLOORPLAN_FROM) $(PIN_PLACES)
	$(call stage_inputs,2_floorplan,$(FLOORPLAN_SETTINGS),$(FLOORPLAN_FROM) $(COMMON_TCL) \
	  $(FLOW_DIR)/$(FLOORPLAN_TCL) $(MACRO_PLACE_TCL) $(PDN_TCL) $(PIN_PLACE_TCL) $(TRACKS_TCL) $(PIN_PLACES))

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.inputs
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "floorplan of $(DESIGN)"
	$(call pnr_run,2_floorplan,$(FLOORPLAN_TCL))

# PLACEMENT
PLACE_SETTINGS = $(VIEW_SETTINGS) SCAN_CHAINS SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_NO_END SCAN_BAND SCAN_FANOUT \
  PLACE_DENSITY HOLD_MARGIN SETUP_MARGIN PLACED_SETUP_MARGIN HOLD_BEFORE_ROUTE
$(RESULTS_DIR)/3_place.inputs: FORCE $(RESULTS_DIR)/2_floorplan.odb
	$(call stage_inputs,3_place,$(PLACE_SETTINGS),$(RESULTS_DIR)/2_floorplan.odb $(COMMON_TCL) \
	  $(FLOW_DIR)/$(PLACE_TCL))

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_place.inputs
	@echo "placement of $(DESIGN)"
	$(call pnr_run,3_place,$(PLACE_TCL))

# CLOCK TREE
CTS_SETTINGS = $(VIEW_SETTINGS) CTS_TOOL_ARGS CTS_BUFFER CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_MAX_SKEW HOLD_MARGIN SETUP_MARGIN \
  PLACED_SETUP_MARGIN HOLD_BEFORE_ROUTE
$(RESULTS_DIR)/4_cts.inputs: FORCE $(RESULTS_DIR)/3_place.odb
	$(call stage_inputs,4_cts,$(CTS_SETTINGS),$(RESULTS_DIR)/3_place.odb $(COMMON_TCL) $(FLOW_DIR)/$(CTS_TCL))

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_cts.inputs
	@echo "clock tree of $(DESIGN)"
	$(call pnr_run,4_cts,$(CTS_TCL))

# ROUTING
ROUTE_SETTINGS = $(VIEW_SETTINGS) HOLD_MARGIN SETUP_MARGIN PLACED_SETUP_MARGIN ROUTE_ADJUSTMENT TOP_LAYER ROUTED_DESIGN_REPAIR HOLD_BEFORE_ROUTE \
  ROUTED_CLOCK_TCL
ifeq ($(ECO_ROUTE_TCL),)
$(RESULTS_DIR)/5_route.inputs: FORCE $(RESULTS_DIR)/4_cts.odb
	$(call stage_inputs,5_route,$(ROUTE_SETTINGS),$(RESULTS_DIR)/4_cts.odb $(COMMON_TCL) $(FLOW_DIR)/$(ROUTE_TCL) \
	  $(addprefix $(FLOW_DIR)/,$(ROUTED_CLOCK_TCL)))

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_route.inputs
	@echo "routing of $(DESIGN)"
	$(call pnr_run,5_route,$(ROUTE_TCL))
else
# A functional ECO on a routed database: the netlist change (ECO_EDITS, from
# its settings' ECO_EDITS_RECIPE) is placed, routed and repaired on the start
# database. Spare cells, where the ECO's settings name ECO_SPARES_TCL, follow
# in a stage of their own.
$(RESULTS_DIR)/eco_edits.tcl: $(ECO_EDITS_INPUTS)
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR)
	$(ECO_EDITS_RECIPE)

ECO_STAGE = $(if $(ECO_SPARES_TCL),5_1_eco,5_route)
$(RESULTS_DIR)/$(ECO_STAGE).inputs: FORCE $(ECO_START_DB) $(RESULTS_DIR)/eco_edits.tcl
	$(call stage_inputs,$(ECO_STAGE),$(ROUTE_SETTINGS) ECO_START_DB,$(ECO_START_DB) $(RESULTS_DIR)/eco_edits.tcl \
	  $(COMMON_TCL) $(ECO_ROUTE_HOOK) $(ECO_ROUTE_TCL))

$(RESULTS_DIR)/$(ECO_STAGE).odb: $(RESULTS_DIR)/$(ECO_STAGE).inputs
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "ECO of $(DESIGN) on $(ECO_START_DB)"
	$(call pnr_run,$(ECO_STAGE),../$(ECO_ROUTE_TCL))

ifneq ($(ECO_SPARES_TCL),)
SPARE_SETTINGS = SPARE_REACH SPARE_SPREAD
$(RESULTS_DIR)/spare_edits.tcl: $(RESULTS_DIR)/5_1_eco.odb scripts/spare_place.py scripts/eco_patch.py $(ECO_SETTINGS_FILE)
	python3 scripts/spare_place.py --def $(RESULTS_DIR)/5_1_eco.def --netlist $(RESULTS_DIR)/5_1_eco.v \
	  $(addprefix --lef ,$(SC_LEFS) $(MACRO_LEFS)) --reach $(SPARE_REACH) --spread $(SPARE_SPREAD) \
	  --clock $(ECO_CLOCK) --report $(REPORTS_DIR)/spare_place.rpt -o $@

$(RESULTS_DIR)/5_route.inputs: FORCE $(RESULTS_DIR)/5_1_eco.odb $(RESULTS_DIR)/spare_edits.tcl
	$(call stage_inputs,5_route,$(ROUTE_SETTINGS) $(SPARE_SETTINGS),$(RESULTS_DIR)/5_1_eco.odb \
	  $(RESULTS_DIR)/spare_edits.tcl $(COMMON_TCL) $(ECO_ROUTE_HOOK) $(ECO_SPARES_TCL))

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_route.inputs
	@echo "spare cells of $(DESIGN)"
	$(call pnr_run,5_route,../$(ECO_SPARES_TCL))
endif
endif

# FILL, GDS AND FINAL DATABASE
# A level may name further scripts and settings of its final stage.
FINAL_SETTINGS = $(VIEW_SETTINGS) FILL_CELLS SC_GDS MACRO_GDS GDS_ALLOW_EMPTY MACRO_POWER
FINAL_LEVEL_SETTINGS ?=
FINAL_TCL_FILES ?=
$(RESULTS_DIR)/6_final.inputs: FORCE $(RESULTS_DIR)/5_route.odb
	$(call stage_inputs,6_final,$(FINAL_SETTINGS) $(FINAL_LEVEL_SETTINGS),$(RESULTS_DIR)/5_route.odb $(COMMON_TCL) \
	  $(FLOW_DIR)/$(FINAL_TCL) $(addprefix $(FLOW_DIR)/,$(FINAL_TCL_FILES)) $(MACRO_GDS))

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/6_final.inputs
	@echo "fill and GDS of $(DESIGN)"
	$(call pnr_run,6_final,$(FINAL_TCL))
	cp $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/final.def
	cp $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/final.gds

# VIEWS FOR THE PARENT
# Each corner's timing view comes from a session with that corner alone, and
# from constraints without the driving cells, which would be counted into
# every arc of the view.
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_FILES = $(RESULTS_DIR)/$(DESIGN).lef $(foreach c,$(VIEW_CORNERS),$(RESULTS_DIR)/$(DESIGN)_$(c).lib) \
  $(RESULTS_DIR)/$(DESIGN).v $(RESULTS_DIR)/$(DESIGN).spef $(RESULTS_DIR)/$(DESIGN).gds \
  $(foreach m,$(VIEW_MODES),$(RESULTS_DIR)/$(DESIGN)_$(m).sdc) $(RESULTS_DIR)/$(DESIGN).pins.def

$(RESULTS_DIR)/views.sdc: $(SDC_FILE)
	grep -v set_driving_cell $< > $@

$(RESULTS_DIR)/views.inputs: FORCE $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/views.sdc
	$(call stage_inputs,views,$(VIEW_SETTINGS) TYPICAL_LIBS VIEW_CORNERS,$(RESULTS_DIR)/6_final.odb \
	  $(RESULTS_DIR)/6_final.spef $(RESULTS_DIR)/views.sdc $(COMMON_TCL) $(FLOW_DIR)/$(VIEWS_TCL) scripts/handoff_sdc.tcl)

$(RESULTS_DIR)/views.done: $(RESULTS_DIR)/views.inputs
	@echo "views of $(DESIGN)"
	$(foreach c,$(VIEW_CORNERS),CORNERS=$(c) $(call pnr_run,views_$(c),$(VIEWS_TCL)) && ) true
	cp $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/$(DESIGN).v
	cp $(RESULTS_DIR)/6_final.spef $(RESULTS_DIR)/$(DESIGN).spef
	cp $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/$(DESIGN).gds
	$(foreach m,$(VIEW_MODES),tclsh scripts/handoff_sdc.tcl $(DESIGN) $(m) $(SDC_FILE) \
	  $(foreach c,$(VIEW_CORNERS),$(RESULTS_DIR)/views_$(c).arrival) > $(RESULTS_DIR)/$(DESIGN)_$(m).sdc && ) true
	rm -f $(RESULTS_DIR)/$(DESIGN).sdc
	python3 scripts/pin_def.py $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/$(DESIGN).pins.def
	@touch $@

# EQUIVALENCE
# A grade proves its own netlist (EQUIV_NETLIST, which its settings name)
# as revision B does.
ifeq ($(REVISION_SUFFIX)$(GRADE_SUFFIX)$(ECO_SUFFIX),)
$(RESULTS_DIR)/equivalence.ok: $(SYNTH_NETLIST) $(RESULTS_DIR)/synth.inputs
	@echo "equivalence of $(DESIGN)"
	@rm -f $@
	$(equiv_run)
	@grep Verdict $(LOG_DIR)/equiv.log
	@touch $@
else
# The final netlist against the RTL, or the netlist that EQUIV_NETLIST
# names, such as the placed one.
EQUIV_NETLIST ?= $(RESULTS_DIR)/6_final.v
$(RESULTS_DIR)/equivalence.ok: $(EQUIV_NETLIST:.v=.odb)
	@echo "equivalence of $(DESIGN), $(notdir $(EQUIV_NETLIST))"
	@rm -f $@
	$(equiv_final_run)
	@grep Verdict $(LOG_DIR)/equiv.log
	@touch $@
endif

# CHECKS OF THE PLACED LEVEL
# A constraint that matches nothing only warns in the timer, so its log is
# searched for those warnings.
UNMATCHED = STA-0366|STA-0473|STA-0351|STA-0352|STA-0353|STA-0354|not found
$(RESULTS_DIR)/3_place.checked: $(RESULTS_DIR)/3_place.odb $(FLOW_DIR)/check_place.tcl
	$(call pnr_run,3_place_check,check_place.tcl)
	@! grep -E "$(UNMATCHED)" $(LOG_DIR)/3_place_check.log
	@touch $@

# UTILIZATION
# Measured at global placement, where the target holds, and recorded routed.
$(REPORTS_DIR)/utilization.rpt: $(RESULTS_DIR)/6_final.odb scripts/utilization.py
	{ echo "# global placement"; python3 scripts/utilization.py --def $(RESULTS_DIR)/3_1_gplace.def \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(if $(UTILIZATION_CELLS_OF),--cells-of $(UTILIZATION_CELLS_OF)); \
	  echo "# routed"; python3 scripts/utilization.py --def $(RESULTS_DIR)/6_final.def \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --max-slvt-pct 28; } > $@.new
	mv $@.new $@
