# SIMULATION
# Every run of the block testbench, as listed in the design description, in
# Poppy and in Verilator. Each run gets +period_ns last, as sign-off gives it.
SIM_DESIGN ?= designs/pfx_top.json
SIM_BUILD ?= build/tb
SIM_PERIOD ?= 1.176
SIM_SEED ?= 1

sim_files = python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))'
sim_runs = python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print("\n".join(d["bench"]["plusargs"]))'

# Each log is named after its run. A run passes on a last line of BENCH PASS, with no
# failure, error or failed assertion before it and a clean exit.
define sim_each
	@mkdir -p $(SIM_BUILD)/$(1); \
	failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  $(2) $$run +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$(1)/$$name.log 2>&1 < /dev/null; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $(SIM_BUILD)/$(1)/$$name.log | grep -v '^$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -i -e 'BENCH FAIL' -e 'error' -e 'assertion failed' $(SIM_BUILD)/$(1)/$$name.log; then \
	    echo "pass $$name"; \
	  else \
	    echo "FAIL $$name ($(SIM_BUILD)/$(1)/$$name.log)"; failed=1; \
	  fi; \
	done < <($(sim_runs)); \
	exit $$failed
endef

.PHONY: sim sim-poppy sim-verilator
sim: sim-poppy sim-verilator

$(SIM_BUILD)/files.f: $(SIM_DESIGN)
	@mkdir -p $(SIM_BUILD)
	$(sim_files) > $@

sim-poppy: $(SIM_BUILD)/files.f
	$(call sim_each,poppy,poppy sim -f $(SIM_BUILD)/files.f --top pfx_tb --timescale 1ns/1ps --seed $(SIM_SEED) -initreg random:$(SIM_SEED) --threads $(THREADS) --cache $(SIM_BUILD)/poppy_cache)

$(SIM_BUILD)/verilator/Vpfx_tb: $(SIM_BUILD)/files.f $(shell $(sim_files) 2>/dev/null)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique -j $(THREADS) \
	  --top-module pfx_tb -Mdir $(SIM_BUILD)/verilator -f $(SIM_BUILD)/files.f > $(SIM_BUILD)/verilator.log 2>&1

sim-verilator: $(SIM_BUILD)/verilator/Vpfx_tb
	$(call sim_each,verilator,$(SIM_BUILD)/verilator/Vpfx_tb)
