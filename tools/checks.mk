# The project's own checks of the final layout, those that the sign-off
# command does not make. The top Makefile includes this file after tools.mk;
# `make -f tools/checks.mk TARGET` works too.

ifndef PROJECT_ROOT
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

FLOW ?= $(PROJECT_ROOT)/flow
CHECKS_OUT ?= $(BUILD_DIR)/checks
FINAL_DEF ?= $(FLOW_OUT)/final.def
FINAL_NETLIST ?= $(FLOW_OUT)/final.v

OWN_CHECKS = check_clock_tree check_cells check_floorplan_final check_grid_tracks check_upper_layers \
             sim_x_after_reset sim_scan_shift

.PHONY: own_checks $(OWN_CHECKS)

# Every check runs even after one fails, and the list of those that failed
# comes last. Each reads what the flow left and builds nothing, so that
# FLOW_OUT and VIEWS_OUT can point at another checkout's results.
own_checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	  echo "($$check: $$(( $$(date +%s) - start )) s)"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "own checks passed"

# clk insertion and skew at SS, TT and FF, from the flow's clock report
check_clock_tree:
	$(PYTHON) $(FLOW)/check_flow.py --reports $(REPORTS) --pending $(PROJECT_ROOT)/signoff/pending --only flow_clock_tree

check_cells:
	$(PYTHON) $(FLOW)/check_cells.py --def $(FINAL_DEF)

# utilization, pin sides, macro orientation, keep-outs, layers and chains
check_floorplan_final:
	$(PYTHON) $(FLOW)/check_floorplan.py --def $(FINAL_DEF) --settings $(FLOW_OUT)/floorplan.json \
	  --platform $(PLATFORM_DIR)/platform.mk --macro-lefs $(MACRO_LEFS)

check_grid_tracks:
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) $(FLOW)/platform.py tracks --def $(FINAL_DEF) --lef $(TECH_LEF) --out $(CHECKS_OUT)/track_usage.rpt

check_upper_layers:
	$(KLAYOUT_PYTHON) $(FLOW)/check_views.py --gds $(VIEWS_OUT)/$(TOP).gds --lef $(VIEWS_OUT)/$(TOP).lef

# gate-level simulation of the final netlist
SIM ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_WALL ?= 1200
SIM_OUT = $(CHECKS_OUT)/sim
CELL_MODELS ?= $(or $(KIT_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
# cells that have a model of the project's own, and the SRAM models
OWN_CELL_MODELS = $(wildcard $(PROJECT_ROOT)/tb/models/*.sv)
SRAM_MODELS = $(PROJECT_ROOT)/models/fakeram_256x64.sv $(PROJECT_ROOT)/models/fakeram7_128x64.sv

$(SIM_OUT)/netlist.f: $(FINAL_NETLIST) $(FLOW)/netlist_sim.py $(OWN_CELL_MODELS) $(SRAM_MODELS)
	mkdir -p $(SIM_OUT)
	$(PYTHON) $(FLOW)/netlist_sim.py cells --netlist $(FINAL_NETLIST) --kit $(CELL_MODELS) \
	  --skip $(basename $(notdir $(OWN_CELL_MODELS))) --out $(SIM_OUT)/cells.v
	ls $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v > $@.new
	printf '%s\n' $(SIM_OUT)/cells.v $(OWN_CELL_MODELS) $(SRAM_MODELS) $(abspath $(FINAL_NETLIST)) >> $@.new
	mv $@.new $@

# $(call run_bench,BENCH,PLUSARGS): a bench of tb/netlist in four states
# from X, cell delays off. Only the bench's own PASS line passes, so that a
# crash, a time-out or a bench that stops early fails.
define run_bench
	cd $(SIM_OUT) && status=0; \
	timeout $(SIM_WALL) $(SIM) sim -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED) -f netlist.f \
	  $(PROJECT_ROOT)/tb/netlist/$(1)_tb.sv --top $(1)_tb $(2) > $(1).log 2>&1 || status=$$?; \
	grep -iE '^(PASS|FAIL|NOTE) |error' $(1).log | head -20; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS $(1):' $(1).log; then \
	  echo "FAIL sim_$(1): the simulator ended with status $$status, see $(SIM_OUT)/$(1).log"; exit 1; \
	fi
endef

sim_x_after_reset: $(SIM_OUT)/netlist.f
	$(call run_bench,x_after_reset,)

sim_scan_shift: $(SIM_OUT)/netlist.f
	$(PYTHON) $(FLOW)/netlist_sim.py chains --netlist $(FINAL_NETLIST) --kit $(CELL_MODELS) --out $(SIM_OUT)/chains.memh
	$(call run_bench,scan_shift,+chains=$(SIM_OUT)/chains.memh)

# The stamp wrap run of the bench, on the RTL. It holds transactions open
# across cycle 2^21, so it is too long for the sign-off runs.
BENCH_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['bench']['files']))"))
BENCH_PERIOD_NS = $(shell $(PYTHON) -c "import json; print(json.load(open('$(PROJECT_ROOT)/design.json'))['clocks'][0]['period_ns'])")
STAMP_WRAP_WALL ?= 900

.PHONY: sim_stamp_wrap
sim_stamp_wrap:
	mkdir -p $(SIM_OUT)
	printf '%s\n' $(RTL_FILES) $(wildcard $(PROJECT_ROOT)/models/*.sv) $(wildcard $(PROJECT_ROOT)/tb/models/*.sv) \
	  $(BENCH_FILES) > $(SIM_OUT)/stamp_wrap.f
	cd $(PROJECT_ROOT) && status=0; start=$$(date +%s); \
	timeout $(STAMP_WRAP_WALL) $(SIM) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -f $(SIM_OUT)/stamp_wrap.f \
	  --top trough_cpc_tb +test=stamp_wrap +period_ns=$(BENCH_PERIOD_NS) > $(SIM_OUT)/stamp_wrap.log 2>&1 || status=$$?; \
	grep -E '^(BENCH |FIGURE |ERROR)' $(SIM_OUT)/stamp_wrap.log | head -20; \
	echo "(sim_stamp_wrap: $$(( $$(date +%s) - start )) s)"; \
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(SIM_OUT)/stamp_wrap.log || [ "$$(tail -n 1 $(SIM_OUT)/stamp_wrap.log)" != "BENCH PASS" ]; then \
	  echo "FAIL sim_stamp_wrap: the simulator ended with status $$status, see $(SIM_OUT)/stamp_wrap.log"; exit 1; \
	fi
