# TOOLS
# Synthesis, layout and equivalence, each called through one variable.
SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
EQUIV_TOOL = eqcheck

# SYNTHESIS
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_REF_CMD = $(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS))

# LAYOUT
# A stage script runs in a fresh session with its own log, whose end is
# shown when the stage fails.
PNR_CMD = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
pnr_run = $(PNR_CMD) -log $(LOG_DIR)/$(1).log $(FLOW_DIR)/$(2) > /dev/null || \
  { tail -n 20 $(LOG_DIR)/$(1).log; exit 1; }

# EQUIVALENCE
# With more than one clock the checker's control rule is off: the crossings
# are left to sign-off.
EQUIV_CLOCKS ?= clk

# The checker refuses paths through links and inputs in its own folder, so
# the job runs in the build folder's real path, its inputs one folder below,
# and it gets the real paths of the libraries.
EQUIV_DIR = $(realpath $(RESULTS_DIR))/equivalence
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),$(realpath $(lib)))))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(subst $(space),$(comma) ,$(foreach c,$(EQUIV_CLOCKS),'$(c)'))]
$(if $(word 2,$(EQUIV_CLOCKS)),control_rule: off)
hints: ['in/stages']
budget_wall_s: 1800
threads: $(THREADS)
report_json: 'report.json'
endef
export equiv_job

# Proves the synthesized netlist equal to the RTL; only exit 0 passes.
equiv_run = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
  $(SYNTH_REF_CMD) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(LOG_DIR)/equiv_ref.log 2>&1 && \
  cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/synth.v && cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages && \
  echo "$$equiv_job" > $(EQUIV_DIR)/job.yaml && \
  cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > $(realpath $(LOG_DIR))/equiv.log 2>&1

# A routed netlist against the RTL, in functional mode: scan_en held low, and
# the scan outputs, which the RTL ties low, taken off both sides. Taps and
# fill, which have no function, are left out of the netlist's copy. Every
# threshold of the level is read, since repairs may swap in any of them.
define equiv_final_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/final.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),$(realpath $(lib)))))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(subst $(space),$(comma) ,$(foreach c,$(EQUIV_CLOCKS),'$(c)'))]
$(if $(word 2,$(EQUIV_CLOCKS)),control_rule: off)
constants: {$(SCAN_ENABLE): 0}
budget_wall_s: 1800
threads: $(THREADS)
report_json: 'report.json'
endef
export equiv_final_job

equiv_final_run = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
  $(SYNTH_REF_CMD) --remove-port $(SCAN_OUT) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt \
    $(RTL_FILES) > $(LOG_DIR)/equiv_ref.log 2>&1 && \
  python3 scripts/equivalence_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/final.v --wire-ports $(SCAN_OUT) && \
  echo "$$equiv_final_job" > $(EQUIV_DIR)/job.yaml && \
  cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > $(realpath $(LOG_DIR))/equiv.log 2>&1

comma := ,
space := $(empty) $(empty)

# HOOKS
# Stage scripts source these where the layout tool has a step or an option
# of its own.
PNR_SETTINGS_TCL = tools/pnr_settings.tcl
POST_ROUTE_TCL = tools/route_repair.tcl
ECO_ROUTE_HOOK = tools/eco_route.tcl
GDS_TCL = tools/write_gds.tcl
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)
TOOL_HOOKS = tools/tools.mk $(PNR_SETTINGS_TCL) $(POST_ROUTE_TCL) $(GDS_TCL)
export PNR_SETTINGS_TCL POST_ROUTE_TCL GDS_TCL CTS_TOOL_ARGS ECO_ROUTE_HOOK
