SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD_DIR ?= build/flow
LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps

DESIGN_FILES := $(shell [ -f design.json ] && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(or $(DESIGN_FILES),$(wildcard rtl/*.sv))
RTL_INCLUDES ?= $(shell [ -f design.json ] && python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
SDC_FILE ?= constraints/func.sdc
SDC_FILES ?= $(wildcard $(dir $(SDC_FILE))*.sdc)
export BUILD_DIR RTL_FILES RTL_INCLUDES SDC_FILE

TOOL_VERSIONS := $(shell yosys -V 2>&1; openroad -version 2>&1)
SETTINGS := flow/settings.tcl

# STAGE INPUTS
# A stage runs again only when the content of its inputs changes. Each stamp
# holds a hash of the inputs and is rewritten only when the hash differs, so
# make sees a new date on it exactly then.
define hash_inputs
	@mkdir -p $(STAMPS) $(LOGS)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage and shows the end of its log when it fails.
define run_stage
	@echo "$(2): $(1)"
	@start=$$(date +%s); \
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2): done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.hash: FORCE
	$(call hash_inputs,$(RTL_FILES) $(SETTINGS) flow/synth.tcl)
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	$(call run_stage,yosys -c flow/synth.tcl,1_synth)

$(STAMPS)/floorplan.hash: $(BUILD_DIR)/1_synth.v FORCE
	$(call hash_inputs,$< $(SETTINGS) flow/floorplan.tcl scripts/place_srams.tcl scripts/place_pins.tcl scripts/channel_taps.tcl)
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run_stage,openroad -no_init -exit flow/floorplan.tcl,2_floorplan)

$(STAMPS)/pdn.hash: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call hash_inputs,$< $(SETTINGS) flow/pdn.tcl)
$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(call run_stage,openroad -no_init -exit flow/pdn.tcl,3_pdn)

$(STAMPS)/global_place.hash: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call hash_inputs,$< $(SDC_FILE) $(SDC_FILES) $(SETTINGS) flow/global_place.tcl scripts/scan_swap.tcl scripts/clock_gate_scan_enable.tcl scripts/scan_stitch.tcl)
$(BUILD_DIR)/4_global_place.odb: $(STAMPS)/global_place.hash
	$(call run_stage,openroad -no_init -exit flow/global_place.tcl,4_global_place)

$(STAMPS)/place.hash: $(BUILD_DIR)/4_global_place.odb FORCE
	$(call hash_inputs,$< $(SDC_FILE) $(SDC_FILES) $(SETTINGS) flow/place.tcl flow/report.tcl)
$(BUILD_DIR)/5_place.odb: $(STAMPS)/place.hash
	$(call run_stage,openroad -no_init -exit flow/place.tcl,5_place)

$(BUILD_DIR)/5_place.png: $(BUILD_DIR)/5_place.odb scripts/save_image.py
	$(call run_stage,klayout -zz -r scripts/save_image.py -rd def_file=$(BUILD_DIR)/5_place.def -rd image=$@,5_place_image)

# TARGETS
.PHONY: synth floorplan pdn global_place place image check_floorplan ci-flow clean
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global_place: $(BUILD_DIR)/4_global_place.odb
place: $(BUILD_DIR)/5_place.odb
image: $(BUILD_DIR)/5_place.png

FLOORPLAN_ODB ?= $(BUILD_DIR)/2_floorplan.odb
PLACED_ODB ?= $(BUILD_DIR)/4_global_place.odb
check_floorplan:
	@mkdir -p $(LOGS)
	CHECK_ODB=$(FLOORPLAN_ODB) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	CHECK_ODB=$(PLACED_ODB) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_placed.log

ci-flow: global_place
	$(MAKE) --no-print-directory check_floorplan

clean:
	rm -rf $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/*.png $(BUILD_DIR)/abc.constr \
	  $(STAMPS) $(LOGS) $(BUILD_DIR)/reports

# CONTINUOUS INTEGRATION
# The sign-off command's source checks with mutants, the flow through global
# placement with the floorplan check, and the early sign-off run on the
# globally placed database.
SIGNOFF_CONFIG := signoff/bantayan_dsk.toml
SIGNOFF_JOBS ?= 8
.PHONY: ci ci-source ci-early
ci: ci-source ci-flow ci-early

ci-source:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_source -j $(SIGNOFF_JOBS)

ci-early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_global_place.odb --out build/signoff/ci_early -j $(SIGNOFF_JOBS)
