# Release 1.1: the ECO on the 1.0 routed database, and its checks.
# The top Makefile includes this file after tools.mk and checks.mk.
#
# The 1.0 RTL, bench and flow stay as they are. The patches of eco/ go onto
# a copy under build/eco/src, whose synthesis serves the equivalence checks
# only; the layout is 1.0's final database with the hand edits of the ECO
# script.

ECO_OUT := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_OUT)/src
ECO_DIR := $(PROJECT_ROOT)/eco
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch
ECO_SCRIPT := $(ECO_DIR)/capacity_pulse.tcl
ECO_STAMPS := $(ECO_OUT)/stamps
# the folders of the project that the patches may touch
ECO_COPIED := rtl models tb model tests
ECO_COPIED_FILES := $(shell cd $(PROJECT_ROOT) && git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))

# The start of the ECO: 1.0's routed database as make rebuilds it, which the
# ECO script reads back and compares with the DEF of run REL.
ECO_START_DEF_SHA256 := 59934a4f6c8784d4cb7977b67b864a44dd62d98c988f846bb3d63c6bd1c40936
ECO_START ?= $(FLOW_OUT)/final.odb

.PHONY: eco_src eco_synth eco_layout eco_reports eco_flow eco_equivalence eco_views eco_own_checks eco_ci eco_picture

# patched copy
eco_src: $(ECO_STAMPS)/src.done
$(ECO_STAMPS)/src.done: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(PROJECT_ROOT) && cp --parents $(ECO_COPIED_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@
$(ECO_STAMPS)/src.sha: $(ECO_PATCHES) $(addprefix $(PROJECT_ROOT)/,$(ECO_COPIED_FILES)) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

# synthesis of the patched RTL, for the proofs
# NETLIST is named, since tools.mk exports 1.0's to every sub-make.
ECO_SUB = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk FLOW_OUT=$(ECO_OUT) SYNTH_OUT=$(ECO_OUT)/synth \
	NETLIST=$(ECO_OUT)/synth/$(TOP).synth.v RTL_FILES="$(ECO_RTL_FILES)" -o $(ECO_OUT)/final.odb
eco_synth: eco_src
	$(ECO_SUB) synth

# the ECO stage: hand edits on the 1.0 routed database, routing of the
# changed nets, and the final database, DEF, netlist and SPEF
eco_layout: $(ECO_OUT)/final.odb
# The rules below mark the ECO's database as made (make -o), so that no
# 1.0 stage runs in its folder; they then see no change in it either, so
# the stage removes the views and checks of the layout it replaces.
$(ECO_OUT)/final.odb: $(ECO_STAMPS)/eco.sha
	rm -rf $(ECO_OUT)/views $(ECO_OUT)/checks $(ECO_OUT)/eco_west.png
	mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	cd $(ECO_OUT) && FLOW_OUT=$(ECO_OUT) ECO_START=$(ECO_START) ECO_START_DEF_SHA256=$(ECO_START_DEF_SHA256) \
	  $(LAYPNR_CMD) -log logs/eco.log $(ECO_SCRIPT)
$(ECO_STAMPS)/eco.sha: $(ECO_START) $(ECO_SCRIPT) $(PNR_COMMON) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(ECO_START_DEF_SHA256))

# The flow's reports and checks on the ECO layout. The ECO stage writes the
# router's reports itself, and the floorplan's settings are 1.0's.
ECO_REPORTS = $(addprefix $(ECO_OUT)/reports/,final_SS.rpt final_FF.rpt final_clock.rpt)
eco_reports: $(ECO_OUT)/final.odb
	cp $(FLOW_OUT)/floorplan.json $(ECO_OUT)/floorplan.json
	$(ECO_SUB) -o $(ECO_OUT)/5_1_grt.odb $(ECO_REPORTS) check_flow
eco_flow: eco_synth eco_reports

# the routed netlist of the ECO against the patched RTL
eco_equivalence: eco_synth $(ECO_OUT)/final.odb
	$(ECO_SUB) equivalence

# the 1.1 views and their checks, and the abstract against 1.0's
eco_views: $(ECO_OUT)/final.odb $(VIEWS_OUT)/$(TOP).lef
	$(ECO_SUB) VIEWS_OUT=$(ECO_OUT)/views views
	$(PYTHON) $(ECO_DIR)/compare_abstract.py --old $(VIEWS_OUT)/$(TOP).lef --new $(ECO_OUT)/views/$(TOP).lef \
	  --out $(ECO_OUT)/views/abstract_against_1_0.rpt

# the own checks of the ECO layout
eco_own_checks: $(ECO_OUT)/final.odb
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/checks.mk FLOW_OUT=$(ECO_OUT) VIEWS_OUT=$(ECO_OUT)/views \
	  CHECKS_OUT=$(ECO_OUT)/checks -o $(ECO_OUT)/final.odb own_checks

# what CI runs of the ECO
eco_ci: eco_flow eco_equivalence

# the ECO's part of the layout, with the new cells marked
eco_picture: $(ECO_OUT)/final.odb
	$(KLAYOUT_PYTHON) $(ECO_DIR)/picture.py --def $(ECO_OUT)/final.def --tech $(KLAYOUT_TECH_FILE) \
	  --report $(ECO_OUT)/reports/eco.rpt --out $(ECO_OUT)/eco_west.png --width 600
