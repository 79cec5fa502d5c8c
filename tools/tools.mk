# Tool command lines and stage rules of the Trough-CPC flow.
# The top Makefile includes this file; `make -f tools/tools.mk TARGET` works too.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR := $(PROJECT_ROOT)/build
PLATFORM_DIR := $(BUILD_DIR)/platform
FLOW_OUT ?= $(BUILD_DIR)/flow
SYNTH_OUT ?= $(FLOW_OUT)/synth
VIEWS_OUT ?= $(BUILD_DIR)/views
EQ_OUT ?= $(FLOW_OUT)/eqcheck
STAMP_DIR = $(FLOW_OUT)/stamps
REPORTS = $(FLOW_OUT)/reports
THREADS ?= 8
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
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

.DELETE_ON_ERROR:
.PHONY: FORCE platform synth floorplan pdn place_gp place cts cts_clock grt route eco hold reports flow \
        check_floorplan check_flow track_report early layout_picture views check_views equivalence pnr_script
FORCE:

# Rebuild by content. Each stage has a stamp that holds the sha256 of its
# input files and settings, and the stamp is written only when that sum
# changes; GNU make then finds it unchanged and leaves the stage alone.
# $(call content_stamp,FILES,SETTINGS)
content_stamp = @mkdir -p $(@D) && sum=$$( { sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum | cut -c1-64 ) && \
	if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $@; echo "$(notdir $@): inputs changed"; fi

platform: $(PLATFORM_DIR)/platform.mk
$(PLATFORM_DIR)/platform.mk: $(STAMP_DIR)/platform.sha
	$(PYTHON) $(PROJECT_ROOT)/flow/platform.py build --out $(PLATFORM_DIR)
$(STAMP_DIR)/platform.sha: $(PROJECT_ROOT)/flow/platform.py FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

# synthesis
SYNTH_EFFORT ?= medium
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_L
# The RTL that synthesis read is kept beside the netlist, so that the
# equivalence check proves the netlist against the text it was built from
# even where rtl/ moves on during a run.
SYNTH_RTL_COPY = $(addprefix $(SYNTH_OUT)/rtl/,$(notdir $(RTL_FILES)))
synth: $(NETLIST)
$(NETLIST): $(STAMP_DIR)/synth.sha
	rm -rf $(SYNTH_OUT)/rtl && mkdir -p $(SYNTH_OUT)/rtl && cp $(RTL_FILES) $(SYNTH_OUT)/rtl/
	SYNTH_OUT=$(SYNTH_OUT) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_RTL="$(SYNTH_RTL_COPY)" SYNTH_SDC=$(SDC_FUNC) SYNTH_SET_RC=$(SET_RC_TCL) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_CELL_LIBS="$(CELL_LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	$(GATESYN) --run-record $(SYNTH_OUT)/synth.run.json $(PROJECT_ROOT)/tools/synth.tcl 2> $(SYNTH_OUT)/synth.log || \
	  { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001|SEQ-011' $(SYNTH_OUT)/synth.log
$(STAMP_DIR)/synth.sha: $(RTL_FILES) $(PROJECT_ROOT)/design.json $(PROJECT_ROOT)/tools/synth.tcl $(SDC_FILES) $(PLATFORM_DIR)/platform.mk FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(SYNTH_EFFORT) $(SYNTH_CLOCK_GATE))

# place and route stages, one database each
PLACE_DENSITY ?= 0.60
FLOW_HOOK ?= $(PROJECT_ROOT)/tools/hooks/laypnr.tcl
export TECH_LEF SC_LEFS MACRO_LEFS SET_RC_TCL MAKE_TRACKS RCX_RULES PLACE_SITE PLACE_DENSITY
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V
export FLOW_OUT FLOW_HOOK NETLIST
export LIBS_SS = $(LIB_SS_LVT) $(LIB_SS_SLVT) $(MACRO_LIBS)
export LIBS_TT = $(LIB_TT_LVT) $(LIB_TT_SLVT) $(MACRO_LIBS)
export LIBS_FF = $(LIB_FF_LVT) $(LIB_FF_SLVT) $(MACRO_LIBS)
export SDC_FILE = $(SDC_FUNC)
export TAP_CELL = TAPCELL_ASAP7_75t_L

LAYPNR_CMD = $(LAYPNR) -threads $(THREADS) -no_splash -exit
LAYPNR_RUN = mkdir -p $(FLOW_OUT)/logs $(REPORTS) && cd $(FLOW_OUT) && $(LAYPNR_CMD)
PNR_COMMON = $(PROJECT_ROOT)/flow/setup.tcl $(FLOW_HOOK) $(SDC_FILES) $(PLATFORM_DIR)/platform.mk

# $(call pnr_stage,STAGE,PREVIOUS,SCRIPTS,SETTINGS): the stage's database
# from the one before it, by the first script
define pnr_stage
$(FLOW_OUT)/$(1).odb: $(STAMP_DIR)/$(1).sha
	$$(LAYPNR_RUN) -log logs/$(1).log $(firstword $(3))
$(STAMP_DIR)/$(1).sha: $(2) $(3) $$(PNR_COMMON) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^),$(4))
endef

FLOW = $(PROJECT_ROOT)/flow
$(eval $(call pnr_stage,1_floorplan,$(NETLIST),$(FLOW)/floorplan.tcl $(FLOW)/scan.tcl,))
$(eval $(call pnr_stage,2_pdn,$(FLOW_OUT)/1_floorplan.odb,$(FLOW)/pdn.tcl,))
$(eval $(call pnr_stage,3_1_place_gp,$(FLOW_OUT)/2_pdn.odb,$(FLOW)/place_global.tcl $(FLOW)/scan.tcl,$(PLACE_DENSITY)))
$(eval $(call pnr_stage,3_place,$(FLOW_OUT)/3_1_place_gp.odb,$(FLOW)/place.tcl,$(PLACE_DENSITY)))
$(eval $(call pnr_stage,4_cts,$(FLOW_OUT)/3_place.odb,$(FLOW)/cts.tcl $(FLOW)/scan.tcl,))
$(eval $(call pnr_stage,5_1_grt,$(FLOW_OUT)/4_cts.odb,$(FLOW)/global_route.tcl,))
$(eval $(call pnr_stage,5_2_route,$(FLOW_OUT)/5_1_grt.odb,$(FLOW)/route.tcl,))

$(eval $(call pnr_stage,6_eco,$(FLOW_OUT)/5_2_route.odb,$(FLOW)/eco.tcl,))

# The last hold repair, at FF alone, writes the final database, DEF and netlist.
$(FLOW_OUT)/final.odb: $(STAMP_DIR)/final.sha
	$(LAYPNR_RUN) -log logs/6_hold.log $(FLOW)/hold.tcl
$(STAMP_DIR)/final.sha: $(FLOW_OUT)/6_eco.odb $(FLOW)/hold.tcl $(PNR_COMMON) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

floorplan: $(FLOW_OUT)/1_floorplan.odb
pdn: $(FLOW_OUT)/2_pdn.odb
place_gp: $(FLOW_OUT)/3_1_place_gp.odb
place: $(FLOW_OUT)/3_place.odb
cts: $(FLOW_OUT)/4_cts.odb
grt: $(FLOW_OUT)/5_1_grt.odb
route: $(FLOW_OUT)/5_2_route.odb
eco: $(FLOW_OUT)/6_eco.odb
hold: $(FLOW_OUT)/final.odb

# clock tree figures at SS, TT and FF, after the tree and at the end
cts_clock: $(REPORTS)/4_cts_clock.rpt
$(REPORTS)/4_cts_clock.rpt: $(STAMP_DIR)/4_cts_clock.sha
	$(LAYPNR_RUN) -log logs/4_cts_clock.log $(FLOW)/clock_report.tcl
$(STAMP_DIR)/4_cts_clock.sha: $(FLOW_OUT)/4_cts.odb $(FLOW)/clock_report.tcl $(PNR_COMMON) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)
$(REPORTS)/4_cts_clock.rpt: export STAGE = 4_cts
$(REPORTS)/4_cts_clock.rpt: export REPORT = $(REPORTS)/4_cts_clock.rpt

$(REPORTS)/final_clock.rpt: $(STAMP_DIR)/final_clock.sha
	$(LAYPNR_RUN) -log logs/final_clock.log $(FLOW)/clock_report.tcl
$(STAMP_DIR)/final_clock.sha: $(FLOW_OUT)/final.odb $(FLOW)/clock_report.tcl $(PNR_COMMON) FORCE
	$(call content_stamp,$(filter-out FORCE,$^) $(FLOW_OUT)/final.spef,)
$(REPORTS)/final_clock.rpt: export STAGE = final
$(REPORTS)/final_clock.rpt: export SPEF = $(FLOW_OUT)/final.spef
$(REPORTS)/final_clock.rpt: export REPORT = $(REPORTS)/final_clock.rpt

# slack and layout checks on the extracted layout, one session a corner
$(REPORTS)/final_%.rpt: $(STAMP_DIR)/final_%.sha
	mkdir -p $(FLOW_OUT)/logs $(REPORTS) && cd $(FLOW_OUT) && CORNER=$* $(LAYPNR_CMD) -log logs/final_$*.log $(FLOW)/report.tcl
$(STAMP_DIR)/final_SS.sha $(STAMP_DIR)/final_FF.sha: $(STAMP_DIR)/final_%.sha: $(FLOW_OUT)/final.odb $(FLOW)/report.tcl $(PNR_COMMON) FORCE
	$(call content_stamp,$(filter-out FORCE,$^) $(FLOW_OUT)/final.spef,$*)

FINAL_REPORTS = $(REPORTS)/final_SS.rpt $(REPORTS)/final_FF.rpt $(REPORTS)/final_clock.rpt
reports: $(FINAL_REPORTS) $(REPORTS)/4_cts_clock.rpt

# what CI runs: the flow through detailed routing and its ECO, then checks
flow: reports check_floorplan track_report check_flow

# checks and pictures, with the open tools
check_floorplan: $(FLOW_OUT)/3_place.odb
	$(PYTHON) $(FLOW)/check_floorplan.py --def $(FLOW_OUT)/3_place.def \
	  --settings $(FLOW_OUT)/floorplan.json --platform $(PLATFORM_DIR)/platform.mk --macro-lefs $(MACRO_LEFS)

check_flow: $(FINAL_REPORTS) $(FLOW_OUT)/5_1_grt.odb
	$(PYTHON) $(FLOW)/check_flow.py --reports $(REPORTS) --pending $(PROJECT_ROOT)/signoff/pending

# the routed layout's track use; it waits on the ECO stage, which writes final.def
track_report: $(FLOW_OUT)/final.odb
	$(PYTHON) $(FLOW)/platform.py tracks --def $(FLOW_OUT)/final.def --lef $(TECH_LEF) --out $(REPORTS)/track_usage.rpt

early: $(FLOW_OUT)/3_place.odb
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$(TOP).toml --early $(FLOW_OUT)/3_place.def --out $(FLOW_OUT)/early

layout_picture: $(FLOW_OUT)/final.odb
	$(KLAYOUT_PYTHON) $(FLOW)/picture.py --def $(FLOW_OUT)/$(or $(STAGE),final).def --tech $(KLAYOUT_TECH_FILE) \
	  --out $(FLOW_OUT)/layout.png

# hand-off views: GDS, LEF abstract, netlist, Liberty and SPEF a corner,
# SDC a mode, track use, and a manifest of them
# The views of a finished run elsewhere need -o $(FLOW_OUT)/final.odb on
# make's command line, or make rebuilds every stage that it finds out of
# date in that run; BUILD_DIR then names a folder of one's own, since make
# also rebuilds the included platform.mk there.
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEWS_LOG = $(VIEWS_OUT)/logs
# the run that the manifest names; the commit by default
RUN_NAME ?= $(shell git -C $(PROJECT_ROOT) rev-parse --short HEAD)
VIEW_FILES = $(addprefix $(VIEWS_OUT)/$(TOP),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc)) \
             $(VIEWS_OUT)/track_usage.rpt
.PHONY: check_liberty manifest

# $(call views_session,SCRIPT,SETTINGS,LOG): a session in the views folder,
# which reads final.odb from FLOW_OUT and writes nothing there
views_session = mkdir -p $(VIEWS_LOG) && cd $(VIEWS_OUT) && VIEWS_OUT=$(VIEWS_OUT) $(2) $(LAYPNR_CMD) -log $(VIEWS_LOG)/$(3).log $(1)

views: $(VIEW_FILES) check_views check_liberty manifest

# The abstract's OBS also carries the cells' threshold-voltage marker
# layers, which no router reads, so they are trimmed off.
$(VIEWS_OUT)/$(TOP).lef $(VIEWS_OUT)/$(TOP).v &: $(FLOW_OUT)/final.odb $(FLOW)/views.tcl $(FLOW)/abstract.py $(PNR_COMMON)
	$(call views_session,$(FLOW)/views.tcl,VIEW=abstract,abstract)
	$(PYTHON) $(FLOW)/abstract.py trim --lef $(VIEWS_LOG)/$(TOP).raw.lef --tech-lef $(TECH_LEF) --out $(VIEWS_OUT)/$(TOP).lef

$(VIEWS_OUT)/$(TOP)_%.lib: $(FLOW_OUT)/final.odb $(FLOW)/views.tcl $(PNR_COMMON)
	$(call views_session,$(FLOW)/views.tcl,VIEW=model CORNER=$*,model_$*)

# The kit has one set of extraction rules, so the corners share one
# extraction; each corner still gets its file under its own name.
$(VIEWS_OUT)/$(TOP)_%.spef: $(FLOW_OUT)/final.odb
	mkdir -p $(VIEWS_OUT)
	cp $(FLOW_OUT)/final.spef $@

# each mode's constraints with the tree built, and read back in a session of their own
$(VIEWS_OUT)/$(TOP)_%.sdc: $(FLOW_OUT)/final.odb $(FLOW)/views.tcl $(PNR_COMMON)
	$(call views_session,$(FLOW)/views.tcl,VIEW=sdc MODE=$* SDC_FILE=$(PROJECT_ROOT)/constraints/$*.sdc,sdc_$*)
$(VIEWS_LOG)/sdc_%.readback.sdc: $(VIEWS_OUT)/$(TOP)_%.sdc
	$(call views_session,$(FLOW)/views.tcl,VIEW=sdc_readback MODE=$*,sdc_readback_$*)

$(VIEWS_OUT)/$(TOP).gds: $(FLOW_OUT)/final.odb $(FLOW)/stream_gds.py
	mkdir -p $(VIEWS_OUT)
	$(KLAYOUT_PYTHON) $(FLOW)/stream_gds.py --def $(FLOW_OUT)/final.def --tech $(KLAYOUT_TECH_FILE) \
	  --gds $(SC_GDS) --empty 'fakeram.*' --top $(TOP) --out $@

$(VIEWS_OUT)/track_usage.rpt: $(FLOW_OUT)/final.odb $(FLOW)/platform.py
	mkdir -p $(VIEWS_OUT)
	$(PYTHON) $(FLOW)/platform.py tracks --def $(FLOW_OUT)/final.def --lef $(TECH_LEF) --out $@

# Both checks run, so that one failure does not hide the other.
check_views: $(VIEWS_OUT)/$(TOP).gds $(VIEWS_OUT)/$(TOP).lef $(VIEW_MODES:%=$(VIEWS_LOG)/sdc_%.readback.sdc)
	@status=0; \
	$(KLAYOUT_PYTHON) $(FLOW)/check_views.py --gds $(VIEWS_OUT)/$(TOP).gds --lef $(VIEWS_OUT)/$(TOP).lef \
	  --sdc-dir $(VIEWS_OUT) --modes $(VIEW_MODES) || status=1; \
	$(PYTHON) $(FLOW)/abstract.py check --lef $(VIEWS_OUT)/$(TOP).lef --def $(FLOW_OUT)/final.def || status=1; \
	exit $$status

# Each Liberty model against the block, in a wrapper that holds one
# instance of the model, at each corner.
LIBERTY_CHECK_CORNERS = SS TT FF
LIBERTY_TOLERANCE_PS ?= 5
$(VIEWS_LOG)/liberty_block_%.rpt: $(FLOW_OUT)/final.odb $(FLOW)/liberty_timing.tcl $(PNR_COMMON)
	$(call views_session,$(FLOW)/liberty_timing.tcl,SIDE=block CORNER=$* PORTS_OUT=$@,liberty_block_$*)
$(VIEWS_LOG)/liberty_model_%.rpt: $(VIEWS_OUT)/$(TOP)_%.lib $(VIEWS_OUT)/$(TOP).lef $(FLOW)/liberty_timing.tcl $(FLOW)/check_liberty.py $(PNR_COMMON)
	mkdir -p $(VIEWS_LOG)
	$(PYTHON) $(FLOW)/check_liberty.py wrapper --lib $(VIEWS_OUT)/$(TOP)_$*.lib --top $(TOP) --out $(VIEWS_LOG)/wrapper_$*.v
	$(call views_session,$(FLOW)/liberty_timing.tcl,SIDE=model CORNER=$* MODEL_LIB=$(VIEWS_OUT)/$(TOP)_$*.lib \
	  MODEL_LEF=$(VIEWS_OUT)/$(TOP).lef WRAPPER=$(VIEWS_LOG)/wrapper_$*.v PORTS_OUT=$@,liberty_model_$*)
check_liberty: $(foreach corner,$(LIBERTY_CHECK_CORNERS),$(VIEWS_LOG)/liberty_block_$(corner).rpt $(VIEWS_LOG)/liberty_model_$(corner).rpt)
	$(PYTHON) $(FLOW)/check_liberty.py compare --dir $(VIEWS_LOG) --corners $(LIBERTY_CHECK_CORNERS) \
	  --tolerance $(LIBERTY_TOLERANCE_PS) --out $(VIEWS_OUT)/liberty_check.rpt

# every view's size and sha256, with the commit and the run
manifest: $(VIEW_FILES)
	$(PYTHON) $(FLOW)/manifest.py --root $(PROJECT_ROOT) --run $(RUN_NAME) --views $(VIEW_FILES) --out $(VIEWS_OUT)/manifest.json

# equivalence of the flow's last netlist with the RTL, by way of the synthesized netlist
EQ_WALL ?= 1800
equivalence: $(FLOW_OUT)/final.odb
	$(PYTHON) $(PROJECT_ROOT)/tools/eqcheck.py --out $(EQ_OUT) --top $(TOP) --netlist $(FLOW_OUT)/final.v --synth-netlist $(NETLIST) \
	  --rtl $(SYNTH_RTL_COPY) --hints $(SYNTH_OUT)/hints/hints.lec --threads $(THREADS) --wall $(EQ_WALL) \
	  --cell-libs $(LIB_SS_LVT) $(LIB_SS_SLVT) --macro-libs $(MACRO_LIBS)

# any script in the flow's settings, as `make -f tools/tools.mk pnr_script SCRIPT=file.tcl`
pnr_script:
	$(LAYPNR_RUN) $(abspath $(SCRIPT))
