# Tool command lines and stage rules of the Trough-CPC flow.
# The top Makefile includes this file; `make -f tools/tools.mk TARGET` works too.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR := $(PROJECT_ROOT)/build
PLATFORM_DIR := $(BUILD_DIR)/platform
FLOW_OUT ?= $(BUILD_DIR)/flow
SYNTH_OUT ?= $(FLOW_OUT)/synth
THREADS ?= 8
PYTHON ?= python3

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff

TOP := trough_cpc
# the RTL as design.json lists it, in its order
RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
SDC_FILES := $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)
SDC_FUNC := $(PROJECT_ROOT)/constraints/func.sdc
NETLIST ?= $(SYNTH_OUT)/$(TOP).synth.v

# written by flow/platform.py: layers, RC, tracks and the kit's files
-include $(PLATFORM_DIR)/platform.mk

MACRO_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib $(KIT_DIR)/lib/NLDM/fakeram7_128x64.lib
CELL_LIBS_SLOW = $(LIB_SS_LVT) $(LIB_SS_SLVT)
SC_LEFS = $(SC_LEF_LVT) $(SC_LEF_SLVT)

.PHONY: platform synth floorplan pdn place_gp place cts_trial flow check_floorplan track_report early layout_picture

platform: $(PLATFORM_DIR)/platform.mk
$(PLATFORM_DIR)/platform.mk: $(PROJECT_ROOT)/flow/platform.py
	$(PYTHON) $(PROJECT_ROOT)/flow/platform.py build --out $(PLATFORM_DIR)

# synthesis
SYNTH_EFFORT ?= medium
synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) $(PROJECT_ROOT)/tools/synth.tcl $(SDC_FILES) $(PLATFORM_DIR)/platform.mk
	mkdir -p $(SYNTH_OUT)
	SYNTH_OUT=$(SYNTH_OUT) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_SET_RC=$(SET_RC_TCL) \
	SYNTH_CELL_LIBS="$(CELL_LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	$(GATESYN) --run-record $(SYNTH_OUT)/synth.run.json $(PROJECT_ROOT)/tools/synth.tcl 2> $(SYNTH_OUT)/synth.log || \
	  { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_OUT)/synth.log

# place and route stages, one database each
PLACE_DENSITY ?= 0.60
FLOW_HOOK ?= $(PROJECT_ROOT)/tools/hooks/laypnr.tcl
export TECH_LEF SC_LEFS MACRO_LEFS SET_RC_TCL MAKE_TRACKS RCX_RULES PLACE_SITE PLACE_DENSITY
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V
export FLOW_OUT FLOW_HOOK NETLIST
export LIBS_SLOW = $(CELL_LIBS_SLOW) $(MACRO_LIBS)
export SDC_FILE = $(SDC_FUNC)
export TAP_CELL = TAPCELL_ASAP7_75t_L

LAYPNR_RUN = mkdir -p $(FLOW_OUT)/logs && cd $(FLOW_OUT) && $(LAYPNR) -threads $(THREADS) -no_splash -exit

floorplan: $(FLOW_OUT)/1_floorplan.odb
$(FLOW_OUT)/1_floorplan.odb: $(NETLIST) $(PROJECT_ROOT)/flow/floorplan.tcl $(PROJECT_ROOT)/flow/scan.tcl $(PROJECT_ROOT)/flow/setup.tcl $(SDC_FILES)
	$(LAYPNR_RUN) -log logs/1_floorplan.log $(PROJECT_ROOT)/flow/floorplan.tcl

pdn: $(FLOW_OUT)/2_pdn.odb
$(FLOW_OUT)/2_pdn.odb: $(FLOW_OUT)/1_floorplan.odb $(PROJECT_ROOT)/flow/pdn.tcl
	$(LAYPNR_RUN) -log logs/2_pdn.log $(PROJECT_ROOT)/flow/pdn.tcl

place_gp: $(FLOW_OUT)/3_1_place_gp.odb
$(FLOW_OUT)/3_1_place_gp.odb: $(FLOW_OUT)/2_pdn.odb $(PROJECT_ROOT)/flow/place_global.tcl $(PROJECT_ROOT)/flow/scan.tcl
	$(LAYPNR_RUN) -log logs/3_1_place_gp.log $(PROJECT_ROOT)/flow/place_global.tcl

place: $(FLOW_OUT)/3_place.odb
$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_1_place_gp.odb $(PROJECT_ROOT)/flow/place.tcl
	$(LAYPNR_RUN) -log logs/3_place.log $(PROJECT_ROOT)/flow/place.tcl

cts_trial: $(FLOW_OUT)/4_cts_trial.odb
$(FLOW_OUT)/4_cts_trial.odb: $(FLOW_OUT)/3_place.odb $(PROJECT_ROOT)/flow/cts_trial.tcl
	$(LAYPNR_RUN) -log logs/4_cts_trial.log $(PROJECT_ROOT)/flow/cts_trial.tcl

flow: cts_trial check_floorplan track_report

# checks and pictures, with the open tools
check_floorplan: $(FLOW_OUT)/3_place.odb
	$(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py --def $(FLOW_OUT)/3_place.def \
	  --settings $(FLOW_OUT)/floorplan.json --platform $(PLATFORM_DIR)/platform.mk --macro-lefs $(MACRO_LEFS)

track_report:
	$(PYTHON) $(PROJECT_ROOT)/flow/platform.py tracks --def $(FLOW_OUT)/$(if $(wildcard $(FLOW_OUT)/3_place.def),3_place,2_pdn).def \
	  --lef $(TECH_LEF) --out $(FLOW_OUT)/track_usage.rpt

early: $(FLOW_OUT)/3_place.odb
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$(TOP).toml --early $(FLOW_OUT)/3_place.def --out $(FLOW_OUT)/early

layout_picture:
	cd $(FLOW_OUT) && QT_QPA_PLATFORM=offscreen DEF=$(FLOW_OUT)/$(or $(STAGE),3_place).def PNG=$(FLOW_OUT)/layout.png \
	  $(OPENROAD) -no_splash -gui -exit $(PROJECT_ROOT)/flow/picture.tcl

# any script in the flow's settings, as `make -f tools/tools.mk pnr_script SCRIPT=file.tcl`
.PHONY: pnr_script
pnr_script:
	$(LAYPNR_RUN) $(abspath $(SCRIPT))
