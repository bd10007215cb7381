# Release 1.3: the intensity-floor ECO on the routed database of release 1.2

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(ECO_DIR)/../..)
BUILD ?= $(PROJECT_DIR)/build/eco/flow
BASE_BUILD ?= $(PROJECT_DIR)/build/flow

# The patched copy of the RTL, which make eco-source writes
export RTL_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/eco/design.json"))["files"]))'))
include $(ECO_DIR)/../Makefile
.DEFAULT_GOAL := eco

BASE_RESULTS = $(BASE_BUILD)/results
export BASE_RESULTS

# A start net keeps its new loads behind a buffer when its own loads have less setup slack than
# this, in ps, at the slow corner on the placement estimate. The new scan hops go through a delay
# cell, since they run at the shift clock.
ISOLATE_SLACK = 60
SCAN_HOP_CELL = HB4xp67_ASAP7_75t_L
export ISOLATE_SLACK SCAN_HOP_CELL

.PHONY: eco eco-final

# Cones of the changed and new registers, as database edits
$(STAMPS)/eco_edits: $(RESULTS)/1_synth.v $(BASE_RESULTS)/1_synth.v $(BASE_RESULTS)/6_final.v \
		$(PROJECT_DIR)/eco/registers.txt $(ECO_DIR)/eco_cones.py FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(RESULTS)/eco_edits.tcl $(RESULTS)/1_synth_layout_names.v &: $(STAMPS)/eco_edits
	python3 $(ECO_DIR)/eco_cones.py --registers $(PROJECT_DIR)/eco/registers.txt \
		--old $(BASE_RESULTS)/1_synth.v --new $(RESULTS)/1_synth.v --placed $(BASE_RESULTS)/6_final.v \
		--lef $(SC_LEF) $(FLAVOR_LEFS) $(MACRO_LEFS) --tcl $(RESULTS)/eco_edits.tcl --report $(REPORTS)/eco_cones.txt \
		--renamed $(RESULTS)/1_synth_layout_names.v

# The patch placed and repaired in the release 1.2 database
$(STAMPS)/eco_patch: $(RESULTS)/eco_edits.tcl $(BASE_RESULTS)/6_final.odb $(SCRIPTS)/setup.tcl $(ECO_DIR)/patch.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETUP_MARGIN) $(HOLD_MARGIN) $(ISOLATE_SLACK) $(SCAN_HOP_CELL))

$(RESULTS)/eco_1_patch.odb: $(STAMPS)/eco_patch
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	EDITS=$(RESULTS)/eco_edits.tcl $(OPENROAD) $(ECO_DIR)/patch.tcl > $(LOGS)/eco_1_patch.log 2>&1 \
		|| { tail -30 $(LOGS)/eco_1_patch.log; exit 1; }
	@grep "^patch: \|^eco_1_patch" $(LOGS)/eco_1_patch.log | grep -v "clocked from"
	python3 $(ECO_DIR)/frozen_except.py $(RESULTS) --check $(PROJECT_DIR)/signoff/bhc_eco.toml

$(STAMPS)/eco_route: $(RESULTS)/eco_1_patch.odb $(SCRIPTS)/setup.tcl $(ECO_DIR)/route.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ROUTING_LAYERS) $(ROUTING_ADJUSTMENT))

$(RESULTS)/eco_2_route.odb: $(STAMPS)/eco_route
	$(OPENROAD) $(ECO_DIR)/route.tcl > $(LOGS)/eco_2_route.log 2>&1 || { tail -30 $(LOGS)/eco_2_route.log; exit 1; }

# ECO swaps, DEF, netlist, SPEF, GDS, views and power sources by the base's own rules, which
# read the routed patch under the name of the base's filled database
eco-final: $(RESULTS)/eco_2_route.odb
	cmp -s $< $(RESULTS)/5_3_fill.odb || cp $< $(RESULTS)/5_3_fill.odb
	$(MAKE) -f $(ECO_DIR)/Makefile -o $(RESULTS)/5_3_fill.odb final

eco: eco-final
