# bhc: build, test and sign-off entry points

SHELL := /bin/bash
export TMPDIR ?= /tmp
THREADS ?= $(shell sed -n 's/^THREADS ?= *//p' flow/config.mk)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_RESULTS := build/eco/flow/results

.PHONY: ci test model-test bench elaborate function early place check-floorplan model model-planted own-checks own-checks-planted final signoff clean
.PHONY: eco-source eco-function base-final base-signoff

# CI: everything that runs on every landing
ci: model-test elaborate function eco-function place check-floorplan early

test: ci

# Reference model
model-test:
	python3 -m pytest -q model

# Testbench on the RTL, without the sign-off wrapper around it
bench:
	tb/run_bench.sh

# Elaboration over the accepted range of BEAMS, with kit cells and macros as black boxes
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_CELLS := read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib; read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib; read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib;
elaborate: eco-source
	@mkdir -p build/elaborate
	@for beams in 6 7 8 12; do \
	  yosys -q -l build/elaborate/beams_$$beams.log -p "$(KIT_CELLS) read_slang -G BEAMS=$$beams --top bhc $(ECO_RTL); hierarchy -check -top bhc; flatten; stat" >/dev/null \
	    || { echo "elaborate: BEAMS=$$beams failed"; exit 1; }; \
	  banks=$$(grep -E '^\s+[0-9]+\s+.*fakeregfile_128x64' build/elaborate/beams_$$beams.log | tail -1 | awk '{print $$1}'); \
	  echo "elaborate: BEAMS=$$beams passed, $$banks stack banks"; \
	  [ "$$banks" = "$$(( (beams + 1) / 2 ))" ] || { echo "elaborate: BEAMS=$$beams needs $$(( (beams + 1) / 2 )) banks"; exit 1; }; \
	done

# Sign-off checks that need only the sources
function:
	signoff run signoff/bhc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# From release 1.3 on, the RTL, model, testbench and case generator are the frozen files of
# release 1.2 with the patches in eco/ applied, in a copy under build/eco/src.
ECO_SOURCE := build/eco/src
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in eco/*.patch; do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 $(ECO_SOURCE)/tests/make_cases.py
	for file in tests/cases/*.hex; do cmp $$file $(ECO_SOURCE)/$$file || exit 1; done
	python3 -m pytest -q -p no:cacheprovider $(ECO_SOURCE)/model

eco-function: eco-source
	signoff run signoff/bhc_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/eco_function

# The whole flow on the patched RTL, in build/eco/flow
ECO_RTL := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))
# The outline of the patched RTL has 266 rows, the bound that die_area_um2 <= 21,258 allows, for
# 54% starting utilization with its 32-bit pending counts, and its clock tree takes the steps of
# revision 2 (flow/config.mk). Release 1.2 keeps the 264 rows and the tree of revision 1.
ECO_DIE_ROWS := 266
RELEASE_FLOW = $(MAKE) -C flow BUILD=$(CURDIR)/build/eco/flow RTL_FILES="$(ECO_RTL)" SIGNOFF_CONFIG=$(CURDIR)/signoff/bhc_eco.toml \
	DIE_ROWS=$(ECO_DIE_ROWS) CLOCK_TREE_REVISION=2 THREADS=$(THREADS)

# Physical flow through detailed placement
place: eco-source
	$(RELEASE_FLOW) place

check-floorplan: place
	$(RELEASE_FLOW) check

# Constraints and taps on the placed database
early: place
	signoff run signoff/bhc_eco.toml --early $(FLOW_RESULTS)/3_3_detail_place.odb -j $(THREADS) --out build/signoff/early

# Layout through GDS, with the final netlist, the views and the power sources of IR drop
final: eco-source
	$(RELEASE_FLOW) final

# The project's own sign-off checks on the final database, beside the signoff command
OWN_DATABASE ?=
own-checks:
	scripts/own_checks.sh --eco $(OWN_DATABASE)

# Every own check on its planted fault, where each one must fail
own-checks-planted:
	scripts/own_checks.sh --eco --plant $(OWN_DATABASE)

# Everything from a clean checkout to GDS, then the whole sign-off and the own checks. A miss
# fails unless signoff/pending lists it.
signoff: final
	status=0; \
	signoff run signoff/bhc_eco.toml -j $(THREADS) || status=1; \
	scripts/own_checks.sh --eco || status=1; \
	exit $$status

# Release 1.2, the frozen RTL alone, in build/flow. make signoff does not build it.
base-final:
	$(MAKE) -C flow final THREADS=$(THREADS)

base-signoff: base-final
	status=0; \
	signoff run signoff/bhc.toml -j $(THREADS) || status=1; \
	scripts/own_checks.sh || status=1; \
	exit $$status

# Murphi models, outside CI
model:
	$(MAKE) -C murphi model

# Murphi models on their planted faults, where each copy must fail
model-planted:
	$(MAKE) -C murphi planted

clean:
	rm -rf build/*

# Worst paths and layout pictures of the last sign-off build, for the run record RUN
.PHONY: record-extras
record-extras:
	@test -n "$(RUN)" || { echo "record-extras: RUN must name the run record"; exit 1; }
	scripts/worst_paths.py build/signoff/bhc_eco runs/$(RUN)_paths.txt
	ODB=$(FLOW_RESULTS)/6_final.odb PNG=runs/$(RUN).png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
	ODB=$(FLOW_RESULTS)/6_final.odb PNG=runs/$(RUN)_grid.png GRID=1 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
