# bhc physical flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow

include $(FLOW_DIR)/config.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
RESULTS = $(BUILD)/results
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
ORFS = $(BUILD)/orfs
SCRIPTS = $(FLOW_DIR)/scripts
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

# Views for our own stages
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export MACRO_LEFS = $(ADDITIONAL_LEFS)
export SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
export FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz
export MACRO_LIBS = $(ADDITIONAL_LIBS)
export PLATFORM_DIR RESULTS REPORTS PROJECT_DIR
export CORE_UTILIZATION CORE_ASPECT DIE_ROWS MACRO_HALO MACRO_EDGE_ROWS STACK_CHANNEL OUTPUT_CHANNEL
export SUPPLY_STRAP_PITCH PDN_STRAP_PITCH PLACE_DENSITY SCAN_CHAINS ROUTING_LAYERS ROUTING_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN INPUT_SETUP_GUARD HOLD_GOAL CLOCK_GATE_FLOPS CLOCK_GATE_SPAN CLOCK_TREE_REVISION CLOCK_SLEW_GOAL BEAMS
export FUNC_SDC = $(PROJECT_DIR)/constraints/bhc_func.sdc

# The platform sets DONT_USE_CELLS itself, so our addition must come from the command line.
# DFFHQx4 is barred because it has no scan twin.
ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(THREADS) \
	RESULTS_DIR=$(ORFS)/results LOG_DIR=$(ORFS)/logs REPORTS_DIR=$(ORFS)/reports OBJECTS_DIR=$(ORFS)/objects \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L"

.PHONY: all synth floorplan place macro_access cts route final views power_sources check clean FORCE
all: final check

# A stage runs again only when the content of its inputs or settings changes.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(OPENROAD) $(SCRIPTS)/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }
endef

# Synthesis
SYNTH_SETTINGS = $(VERILOG_TOP_PARAMS) $(CORNER) $(ASAP7_USE_VT) $(ABC_CLOCK_PERIOD_IN_PS) $(SYNTH_HIERARCHICAL) \
	$(ADDER_MAP_FILE) $(SYNTH_ARGS) $(ABC_AREA) $(ADDITIONAL_LIBS)

$(STAMPS)/synth: $(VERILOG_FILES) $(SCRIPTS)/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH_SETTINGS))

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	rm -rf $(ORFS)
	$(ORFS_MAKE) synth
	@mkdir -p $(RESULTS) $(REPORTS)
	cp $(ORFS)/results/1_2_yosys.v $@
	cp $(ORFS)/results/1_synth_synchronizers.txt $(RESULTS)/1_synth_synchronizers.txt
	cp $(ORFS)/reports/synth_stat.txt $(REPORTS)/1_synth_stat.txt

synth: $(RESULTS)/1_synth.v

# Floorplan, macros, pins and taps
$(STAMPS)/floorplan: $(RESULTS)/1_synth.v $(SCRIPTS)/setup.tcl $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/pins.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(RESULTS)/1_synth_synchronizers.txt,$(CORE_UTILIZATION) $(CORE_ASPECT) $(DIE_ROWS) $(MACRO_HALO) $(MACRO_EDGE_ROWS) $(STACK_CHANNEL) $(OUTPUT_CHANNEL))

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,floorplan,2_1_floorplan)

$(STAMPS)/tapcell: $(RESULTS)/2_1_floorplan.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/tapcell.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(RESULTS)/2_2_tapcell.odb: $(STAMPS)/tapcell
	$(call run_stage,tapcell,2_2_tapcell)

# Scan flops
$(STAMPS)/scan_replace: $(RESULTS)/2_2_tapcell.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/scan_replace.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(RESULTS)/1_synth_synchronizers.txt,)

$(RESULTS)/2_3_scan_replace.odb: $(STAMPS)/scan_replace
	$(call run_stage,scan_replace,2_3_scan_replace)

# Power grid
$(STAMPS)/pdn: $(RESULTS)/2_3_scan_replace.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/pdn.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PDN_STRAP_PITCH))

$(RESULTS)/2_4_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,pdn,2_4_pdn)

floorplan: $(RESULTS)/2_4_pdn.odb

# Placement and scan chains
$(STAMPS)/global_place: $(RESULTS)/2_4_pdn.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/global_place.tcl $(SCRIPTS)/pins.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PLACE_DENSITY))

$(RESULTS)/3_1_global_place.odb: $(STAMPS)/global_place
	$(call run_stage,global_place,3_1_global_place)

$(STAMPS)/scan_stitch: $(RESULTS)/3_1_global_place.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/scan_stitch.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(RESULTS)/1_synth_synchronizers.txt,$(SCAN_CHAINS))

$(RESULTS)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call run_stage,scan_stitch,3_2_scan_stitch)

$(STAMPS)/detail_place: $(RESULTS)/3_2_scan_stitch.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/detail_place.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(RESULTS)/3_3_detail_place.odb: $(STAMPS)/detail_place
	$(call run_stage,detail_place,3_3_detail_place)

# Pin access of every macro
$(STAMPS)/macro_access: $(RESULTS)/3_3_detail_place.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/macro_access.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ROUTING_LAYERS))

$(REPORTS)/3_4_macro_access.rpt: $(STAMPS)/macro_access
	$(call run_stage,macro_access,3_4_macro_access)

place: $(RESULTS)/3_3_detail_place.odb

macro_access: $(REPORTS)/3_4_macro_access.rpt

# Clock trees and timing repair at both corners
$(STAMPS)/cts: $(RESULTS)/3_3_detail_place.odb $(REPORTS)/3_4_macro_access.rpt $(SCRIPTS)/setup.tcl $(SCRIPTS)/cts.tcl $(SCRIPTS)/cts_drive.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(CLOCK_GATE_FLOPS) $(CLOCK_GATE_SPAN) $(CLOCK_TREE_REVISION) $(CLOCK_SLEW_GOAL))

$(RESULTS)/4_1_cts.odb: $(STAMPS)/cts
	$(call run_stage,cts,4_1_cts)

$(STAMPS)/repair: $(RESULTS)/4_1_cts.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/repair.tcl $(SCRIPTS)/repair_hold.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETUP_MARGIN) $(HOLD_MARGIN) $(SLEW_MARGIN) $(INPUT_SETUP_GUARD))

$(RESULTS)/4_2_repair.odb: $(STAMPS)/repair
	$(call run_stage,repair,4_2_repair)

cts: $(RESULTS)/4_2_repair.odb

# Routing and fill
$(STAMPS)/global_route: $(RESULTS)/4_2_repair.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/global_route.tcl $(SCRIPTS)/repair_hold.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ROUTING_LAYERS) $(ROUTING_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(SLEW_MARGIN) $(INPUT_SETUP_GUARD))

$(RESULTS)/5_1_global_route.odb: $(STAMPS)/global_route
	$(call run_stage,global_route,5_1_global_route)

$(STAMPS)/detail_route: $(RESULTS)/5_1_global_route.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/detail_route.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ROUTING_LAYERS))

$(RESULTS)/5_2_detail_route.odb: $(STAMPS)/detail_route
	$(call run_stage,detail_route,5_2_detail_route)

$(STAMPS)/fill: $(RESULTS)/5_2_detail_route.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/fill.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(RESULTS)/5_3_fill.odb: $(STAMPS)/fill
	$(call run_stage,fill,5_3_fill)

route: $(RESULTS)/5_3_fill.odb

# ECO on the routed database
$(STAMPS)/eco: $(RESULTS)/5_3_fill.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_apply.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETUP_MARGIN) $(HOLD_GOAL))

$(RESULTS)/6_final.odb: $(STAMPS)/eco
	$(call run_stage,eco,6_1_eco)
	$(call run_stage,eco_apply,6_1_eco_apply)

# Hand-off views: DEF, netlist and GDS
$(STAMPS)/final: $(RESULTS)/6_final.odb $(SCRIPTS)/setup.tcl $(SCRIPTS)/final.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef &: $(STAMPS)/final
	$(call run_stage,final,6_2_final)

# The .lyt finds its LEFs relative to the DEF's folder, so it is written there.
FLAVOR_LEFS = $(foreach flavor,R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

$(RESULTS)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TECH_LEF) $(SC_LEF) $(FLAVOR_LEFS) $(MACRO_LEFS) --reference-dir $(RESULTS)

# The ECO may swap cells to their RVT and SLVT twins.
CELL_GDS = $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(RESULTS)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=bhc -rd in_def=$(RESULTS)/6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(RESULTS)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_3_gds.log 2>&1 || { tail -30 $(LOGS)/6_3_gds.log; exit 1; }
	@! grep -i "warning" $(LOGS)/6_3_gds.log | grep -v "GDS_ALLOW_EMPTY\|DEF UNITS does not match"

# IR-drop feed points, written into the [power] table of the sign-off configuration
SIGNOFF_CONFIG ?= $(PROJECT_DIR)/signoff/bhc.toml
export SIGNOFF_CONFIG
power_sources: $(RESULTS)/6_final.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 || { tail -30 $(LOGS)/power_sources.log; exit 1; }
	@grep "^power_sources" $(LOGS)/power_sources.log

# Hand-off views for the chip: GDS, LEF abstract, netlists, SPEF, SDC and Liberty at both corners
VIEWS = $(BUILD)/views
READ_VIEWS = $(BUILD)/read_views
export VIEWS READ_VIEWS

$(STAMPS)/views: $(RESULTS)/6_final.odb $(SCRIPTS)/write_views.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(VIEWS)/bhc.lef $(VIEWS)/bhc.v $(VIEWS)/bhc_physical.v &: $(STAMPS)/views
	$(call run_stage,write_views,6_4_views)

$(STAMPS)/timing_model: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(SCRIPTS)/timing_model.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

# One corner a session
$(VIEWS)/bhc_%.lib: $(STAMPS)/timing_model
	@mkdir -p $(VIEWS) $(LOGS)
	MODEL_CORNER=$* $(OPENROAD) $(SCRIPTS)/timing_model.tcl > $(LOGS)/6_5_timing_model_$*.log 2>&1 \
		|| { tail -30 $(LOGS)/6_5_timing_model_$*.log; exit 1; }

# The flow's SDC files source sign-off's sdc.tcl, which the chip doesn't have, so each mode's
# constraints are written out by OpenSTA, one mode a session.
$(STAMPS)/view_sdc: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(SCRIPTS)/setup.tcl $(SCRIPTS)/write_view_sdc.tcl \
	$(PROJECT_DIR)/constraints/bhc_func.sdc $(PROJECT_DIR)/constraints/bhc_shift.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(VIEWS)/bhc_%.sdc: $(STAMPS)/view_sdc
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW_MODE=$* $(OPENROAD) $(SCRIPTS)/write_view_sdc.tcl > $(LOGS)/6_6_view_sdc_$*.log 2>&1 \
		|| { tail -30 $(LOGS)/6_6_view_sdc_$*.log; exit 1; }

# The kit's extraction rules hold one RC corner, so one SPEF serves both.
views: $(RESULTS)/6_final.gds $(RESULTS)/6_final.spef $(VIEWS)/bhc.lef $(VIEWS)/bhc_slow.lib $(VIEWS)/bhc_fast.lib \
	$(VIEWS)/bhc_func.sdc $(VIEWS)/bhc_shift.sdc
	cp $(RESULTS)/6_final.gds $(VIEWS)/bhc.gds
	cp $(RESULTS)/6_final.spef $(VIEWS)/bhc.spef
	@ls $(VIEWS)

# The views read back in a one-instance top and timed against the block's own netlist and SPEF.
# It reads the views as they are, so run it after views. Each SDC is first read without sign-off's
# sdc.tcl and held against the flow's file, read with it, at the same corner. PLANT=1 reads the
# flow's files in place of the delivered ones, and the target must fail.
.PHONY: read_views
read_views:
	@mkdir -p $(READ_VIEWS) $(LOGS)
	@for corner in slow fast; do \
	  for mode in func shift; do \
	    log=$(LOGS)/read_view_sdc_$${mode}_$$corner; \
	    REFERENCE=1 VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) $(SCRIPTS)/read_view_sdc.tcl > $${log}_flow.log 2>&1 \
	      || { tail -30 $${log}_flow.log; exit 1; }; \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) $(SCRIPTS)/read_view_sdc.tcl > $$log.log 2>&1 \
	      || { grep -h "^read_view_sdc: \|^planted: \|^Error" $${log}_flow.log $$log.log; exit 1; }; \
	    grep -h "^read_view_sdc: " $${log}_flow.log $$log.log; \
	  done; \
	  VIEW_CORNER=$$corner $(OPENROAD) $(SCRIPTS)/time_views.tcl > $(LOGS)/time_views_$$corner.log 2>&1 \
	    || { tail -30 $(LOGS)/time_views_$$corner.log; exit 1; }; \
	  VIEW_CORNER=$$corner $(OPENROAD) $(SCRIPTS)/read_views.tcl > $(LOGS)/read_views_$$corner.log 2>&1 \
	    || { tail -30 $(LOGS)/read_views_$$corner.log; exit 1; }; \
	  grep "^read_views: " $(LOGS)/read_views_$$corner.log | grep -v "^read_views: pins "; \
	done

final: $(RESULTS)/6_final.gds views power_sources

# Floorplan and scan targets
check: $(RESULTS)/3_3_detail_place.odb $(REPORTS)/3_4_macro_access.rpt
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
		|| { grep -h "^FAIL\|ERROR\|^Error" $(LOGS)/check_floorplan.log; exit 1; }
	@grep -h "^PASS\|^FAIL\|listed in signoff/pending\|^check_floorplan:" $(LOGS)/check_floorplan.log

clean:
	rm -rf $(BUILD)

FORCE:

.DELETE_ON_ERROR:
