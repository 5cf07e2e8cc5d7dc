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
DESIGN := bantayan_dsk
FINAL_DIR := $(BUILD_DIR)/final
CLOCK_SCRIPTS := scripts/place_clock_roots.tcl scripts/clone_clock_gates.tcl scripts/forward_cfg_clock.tcl scripts/port_buffers.tcl
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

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
	$(call hash_inputs,$< $(SDC_FILE) $(SDC_FILES) $(SETTINGS) flow/place.tcl flow/report.tcl scripts/port_buffers.tcl scripts/scan_enable_delay.tcl)
$(BUILD_DIR)/5_place.odb: $(STAMPS)/place.hash
	$(call run_stage,openroad -no_init -exit flow/place.tcl,5_place)

$(STAMPS)/cts.hash: $(BUILD_DIR)/5_place.odb FORCE
	$(call hash_inputs,$< $(SDC_FILE) $(SDC_FILES) $(SETTINGS) flow/cts.tcl flow/report.tcl $(CLOCK_SCRIPTS))
$(BUILD_DIR)/6_cts.odb: $(STAMPS)/cts.hash
	$(call run_stage,openroad -no_init -exit flow/cts.tcl,6_cts)

$(STAMPS)/global_route.hash: $(BUILD_DIR)/6_cts.odb FORCE
	$(call hash_inputs,$< $(SDC_FILE) $(SDC_FILES) $(SETTINGS) flow/global_route.tcl flow/report.tcl flow/hold_corner.tcl)
# After the two-corner repair, hold is repaired one corner at a time, in the
# mission mode and then in shift, each in a session of its own.
HOLD_STEPS := 1:FF:func 2:SS:func 3:FF:shift 4:SS:shift
$(BUILD_DIR)/7_global_route.odb: $(STAMPS)/global_route.hash
	$(call run_stage,openroad -no_init -exit flow/global_route.tcl,7_global_route)
	@for step in $(HOLD_STEPS); do \
	  IFS=: read -r n corner mode <<< "$$step"; \
	  HOLD_CORNER=$$corner HOLD_SDC=constraints/$$mode.sdc HOLD_INPUT=$(BUILD_DIR)/7_$${n}_global_route.odb \
	  HOLD_OUTPUT=$(BUILD_DIR)/7_$$((n + 1))_global_route.odb \
	    openroad -no_init -exit flow/hold_corner.tcl > $(LOGS)/7_hold_$$n.log 2>&1 \
	    || { tail -n 30 $(LOGS)/7_hold_$$n.log; exit 1; }; \
	  echo "7_hold_$$n: $$corner $$mode: $$(grep -A2 '^After' $(LOGS)/7_hold_$$n.log | tr '\n' ' ')"; \
	done
	cp $(BUILD_DIR)/7_5_global_route.odb $@

$(STAMPS)/detail_route.hash: $(BUILD_DIR)/7_global_route.odb FORCE
	$(call hash_inputs,$< $(SETTINGS) flow/detail_route.tcl)
$(BUILD_DIR)/8_detail_route.odb: $(STAMPS)/detail_route.hash
	$(call run_stage,openroad -no_init -exit flow/detail_route.tcl,8_detail_route)

# Hold at FF once more, on the extracted wires of the routed design, in a
# session for each mode. A mode with nothing under the margin keeps its wires.
ECO_STEPS := 1:func 2:shift 3:capture
$(STAMPS)/eco.hash: $(BUILD_DIR)/8_detail_route.odb FORCE
	$(call hash_inputs,$< $(SDC_FILE) $(SDC_FILES) $(SETTINGS) flow/eco.tcl)
$(BUILD_DIR)/8_eco.odb: $(STAMPS)/eco.hash
	@cp $(BUILD_DIR)/8_detail_route.odb $(BUILD_DIR)/8_eco_0.odb
	@for step in $(ECO_STEPS); do \
	  IFS=: read -r n mode <<< "$$step"; \
	  start=$$(date +%s); \
	  ECO_SDC=constraints/$$mode.sdc ECO_INPUT=$(BUILD_DIR)/8_eco_$$((n - 1)).odb ECO_OUTPUT=$(BUILD_DIR)/8_eco_$$n.odb \
	    openroad -no_init -exit flow/eco.tcl > $(LOGS)/8_eco_$$n.log 2>&1 \
	    || { tail -n 30 $(LOGS)/8_eco_$$n.log; exit 1; }; \
	  echo "8_eco_$$n: $$mode: $$(grep -h '^ECO ' $(LOGS)/8_eco_$$n.log | tr '\n' ' ')in $$(( $$(date +%s) - start )) s"; \
	done
	cp $(BUILD_DIR)/8_eco_3.odb $@

$(STAMPS)/final.hash: $(BUILD_DIR)/8_eco.odb FORCE
	$(call hash_inputs,$< $(SDC_FILE) $(SDC_FILES) $(SETTINGS) flow/final.tcl flow/report.tcl)
$(FINAL_DIR)/$(DESIGN).odb: $(STAMPS)/final.hash
	$(call run_stage,openroad -no_init -exit flow/final.tcl,9_final)

# The sign-off configuration reads the synthesized netlist under this name.
$(BUILD_DIR)/synth/$(DESIGN).v: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(dir $@)
	cp $< $@

# GDS
# The kit's cells are merged by name into the streamed DEF and kept as
# instances. The register files have no layout in the kit, so their cells
# stay empty and are allowed to.
$(FINAL_DIR)/klayout.lyt: $(FINAL_DIR)/$(DESIGN).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ --reference-dir $(FINAL_DIR) \
	  --lef-files $(KIT_LEFS)
$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/klayout.lyt
	$(call run_stage,env GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -r $(FLOW_HOME)/util/def2stream.py \
	  -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map= -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
	  -rd design_name=$(DESIGN) -rd in_files='$(KIT_GDS)' -rd seal_file= -rd out_file=$@,10_gds)

$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DIR)/$(DESIGN).odb scripts/save_image.py
	$(call run_stage,klayout -zz -r scripts/save_image.py -rd def_file=$(FINAL_DIR)/$(DESIGN).def -rd image=$@,final_image)

# The routed clock nets over the SRAM row, M6 and M7 in colour.
$(FINAL_DIR)/$(DESIGN)_clock.png: $(FINAL_DIR)/$(DESIGN).odb scripts/clock_picture.py
	$(call run_stage,klayout -zz -r scripts/clock_picture.py -rd def_file=$(FINAL_DIR)/$(DESIGN).def \
	  -rd sram_lef=$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef -rd image=$@,clock_image)

# HAND-OFF VIEWS
# The netlists and parasitics, then the abstract, a timing model for each
# corner and the constraints of each mode, each in an OpenROAD session of its
# own, and the layout streamed again without dates. A rebuild from the same
# database gives the same bytes, which the sign-off run's rebuilt check holds
# against the copies in views/.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift capture
VIEWS_DIR := $(BUILD_DIR)/views
# Netlists, parasitics and layout are not committed, only their checksums.
VIEW_CHECKSUMS := $(DESIGN).v $(DESIGN)_physical.v $(DESIGN).spef $(DESIGN).gds
VIEW_NOTE := Generated by make views

.PHONY: views
views: $(VIEWS_DIR)/checksums.sha256
$(VIEWS_DIR)/checksums.sha256: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).gds flow/views.tcl scripts/gds_view.py constraints/top/model_top.sdc
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR) $(LOGS)
	@sessions="netlist:SS:func $(foreach corner,$(VIEW_CORNERS),model:$(corner):func) $(foreach mode,$(VIEW_MODES),sdc:SS:$(mode))"; \
	for session in $$sessions; do \
	  IFS=: read -r kind corner mode <<< "$$session"; \
	  log=$(LOGS)/views_$${kind}_$${corner}_$${mode}.log; \
	  echo "views: $$kind $$corner $$mode"; \
	  VIEW_KIND=$$kind VIEW_CORNER=$$corner VIEW_MODE=$$mode openroad -no_init -exit flow/views.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; exit 1; }; \
	done
	klayout -zz -r scripts/gds_view.py -rd in_file=$(FINAL_DIR)/$(DESIGN).gds -rd out_file=$(VIEWS_DIR)/$(DESIGN).gds \
	  > $(LOGS)/views_gds.log 2>&1 || { tail -n 20 $(LOGS)/views_gds.log; exit 1; }
	{ echo '# $(VIEW_NOTE) from constraints/top/model_top.sdc.'; cat constraints/top/model_top.sdc; } > $(VIEWS_DIR)/$(DESIGN)_model_top.sdc
	cd $(VIEWS_DIR) && { echo '# $(VIEW_NOTE) from the routed database.'; sha256sum $(VIEW_CHECKSUMS); } > checksums.sha256
	@ls $(VIEWS_DIR)

# VIEWS TRIAL
# The port slacks through the timing model in a top, against the flat
# design's, at the slow and the fast corner.
TRIAL_DIR := $(BUILD_DIR)/views_trial
TRIAL_CORNERS := SS FF
.PHONY: views_trial
views_trial: $(VIEWS_DIR)/checksums.sha256 scripts/views_trial.tcl scripts/model_top.py constraints/top/model_top.sdc
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR) $(LOGS)
	python3 scripts/model_top.py $(VIEWS_DIR)/$(DESIGN).v $(DESIGN) $(TRIAL_DIR)/$(DESIGN)_top.v
	@status=0; for corner in $(TRIAL_CORNERS); do \
	  for kind in flat model; do \
	    log=$(LOGS)/views_trial_$${kind}_$$corner.log; \
	    TRIAL_KIND=$$kind TRIAL_CORNER=$$corner TRIAL_DIR=$(TRIAL_DIR) openroad -no_init -exit scripts/views_trial.tcl > $$log 2>&1 \
	      || { tail -n 20 $$log; status=1; }; \
	  done; \
	  cat $(TRIAL_DIR)/trial_$$corner.txt 2>/dev/null || echo "views trial $$corner: no report"; \
	done; exit $$status

# CLOCK TREE TARGETS
# Insertion delay, skew, SLVT share and utilization at every corner, each in a
# session of its own, after the tree and after routing.
CLOCK_CORNERS := SS TT FF
define clock_reports
	@mkdir -p $(BUILD_DIR)/reports $(LOGS)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_REPORT_ODB=$(1) CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_FILE=$(BUILD_DIR)/reports/clock_$(2)_$$corner.txt \
	    openroad -no_init -exit scripts/clock_report.tcl > $(LOGS)/clock_$(2)_$$corner.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD_DIR)/reports/clock_$(2)_$$corner.txt 2>/dev/null || echo "clock_report $$corner: no report, see $(LOGS)/clock_$(2)_$$corner.log"; \
	done; exit $$status
endef

.PHONY: clock_report_cts clock_report_final
clock_report_cts: $(BUILD_DIR)/6_cts.odb
	$(call clock_reports,$<,cts)
clock_report_final: $(FINAL_DIR)/$(DESIGN).odb
	$(call clock_reports,$<,final)

# Static drop of the grid at a rough workload, ahead of the sign-off run's own.
.PHONY: ir_drop
ir_drop: $(BUILD_DIR)/6_cts.odb
	@mkdir -p $(BUILD_DIR)/reports $(LOGS)
	IR_DROP_ODB=$< IR_DROP_FILE=$(BUILD_DIR)/reports/ir_drop.txt \
	  openroad -no_init -exit scripts/ir_drop.tcl > $(LOGS)/ir_drop.log 2>&1 || { tail -n 20 $(LOGS)/ir_drop.log; exit 1; }
	@cat $(BUILD_DIR)/reports/ir_drop.txt

$(BUILD_DIR)/5_place.png: $(BUILD_DIR)/5_place.odb scripts/save_image.py
	$(call run_stage,klayout -zz -r scripts/save_image.py -rd def_file=$(BUILD_DIR)/5_place.def -rd image=$@,5_place_image)

# TARGETS
.PHONY: synth floorplan pdn global_place place cts global_route detail_route eco final gds image check_floorplan ci-flow clean
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global_place: $(BUILD_DIR)/4_global_place.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
global_route: $(BUILD_DIR)/7_global_route.odb
detail_route: $(BUILD_DIR)/8_detail_route.odb
eco: $(BUILD_DIR)/8_eco.odb
final: $(FINAL_DIR)/$(DESIGN).odb $(BUILD_DIR)/synth/$(DESIGN).v
gds: $(FINAL_DIR)/$(DESIGN).gds
image: $(BUILD_DIR)/5_place.png $(if $(wildcard $(FINAL_DIR)/$(DESIGN).odb),$(FINAL_DIR)/$(DESIGN).png $(FINAL_DIR)/$(DESIGN)_clock.png)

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
	  $(STAMPS) $(LOGS) $(BUILD_DIR)/reports $(FINAL_DIR) $(BUILD_DIR)/synth

# RELEASE 1.2: SPARE CELLS
# Clusters of spare cells are added to the final database of the flow, which
# keeps every cell where it is. The design, bench and model are unchanged.
# The ECO routes every wire again, repairs hold in a session for each mode on
# the extracted wires, and routes once more. The full reroute is the script
# of the bit order ECO, which is kept for it in eco/bit_order/.
SPARE_DIR := build/spares
SPARE_STAMPS := $(SPARE_DIR)/stamps
SPARE_LOGS := $(SPARE_DIR)/logs
SPARE_FINAL := $(SPARE_DIR)/final
SPARE_CONFIG := signoff/bantayan_dsk_spares.toml

define spare_hash
	@mkdir -p $(SPARE_STAMPS) $(SPARE_LOGS)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define spare_stage
	@echo "$(2): $(1)"
	@start=$$(date +%s); \
	$(1) > $(SPARE_LOGS)/$(2).log 2>&1 || { tail -n 30 $(SPARE_LOGS)/$(2).log; exit 1; }; \
	echo "$(2): done in $$(( $$(date +%s) - start )) s"
endef

$(SPARE_STAMPS)/insert.hash: $(FINAL_DIR)/$(DESIGN).odb FORCE
	$(call spare_hash,$(FINAL_DIR)/$(DESIGN).odb $(BUILD_DIR)/scan_chains.txt $(SETTINGS) eco/spares/insert.tcl)
$(SPARE_DIR)/1_insert.odb: $(SPARE_STAMPS)/insert.hash
	$(call spare_stage,env BUILD_DIR=$(SPARE_DIR) ECO_BASE=$(BUILD_DIR) openroad -no_init -exit eco/spares/insert.tcl,1_insert)
	@grep -h '^Clusters \|^Spares\|^Distance cfg' $(SPARE_LOGS)/1_insert.log

$(SPARE_STAMPS)/route.hash: $(SPARE_DIR)/1_insert.odb FORCE
	$(call spare_hash,$< $(SETTINGS) eco/bit_order/route.tcl)
$(SPARE_DIR)/3_route.odb: $(SPARE_STAMPS)/route.hash
	$(call spare_stage,env BUILD_DIR=$(SPARE_DIR) ECO_INPUT=$(SPARE_DIR)/1_insert.odb ECO_OUTPUT=$@ openroad -no_init -exit eco/bit_order/route.tcl,3_route)

# Hold at FF on the extracted wires, a session for each mode, on every net,
# and every wire routed again after the last.
$(SPARE_STAMPS)/eco.hash: $(SPARE_DIR)/3_route.odb FORCE
	$(call spare_hash,$< $(SDC_FILES) $(SETTINGS) eco/spares/routed.tcl eco/bit_order/route.tcl)
$(SPARE_DIR)/8_eco.odb: $(SPARE_STAMPS)/eco.hash
	@cp $(SPARE_DIR)/3_route.odb $(SPARE_DIR)/8_eco_0.odb
	@for step in $(ECO_STEPS); do \
	  IFS=: read -r n mode <<< "$$step"; \
	  start=$$(date +%s); \
	  BUILD_DIR=$(SPARE_DIR) ECO_SDC=constraints/$$mode.sdc ECO_INPUT=$(SPARE_DIR)/8_eco_$$((n - 1)).odb ECO_OUTPUT=$(SPARE_DIR)/8_eco_$$n.odb \
	    openroad -no_init -exit eco/spares/routed.tcl > $(SPARE_LOGS)/8_eco_$$n.log 2>&1 \
	    || { tail -n 30 $(SPARE_LOGS)/8_eco_$$n.log; exit 1; }; \
	  echo "8_eco_$$n: $$mode: $$(grep -h '^ECO ' $(SPARE_LOGS)/8_eco_$$n.log | tr '\n' ' ')in $$(( $$(date +%s) - start )) s"; \
	done
	$(call spare_stage,env BUILD_DIR=$(SPARE_DIR) ECO_INPUT=$(SPARE_DIR)/8_eco_3.odb ECO_OUTPUT=$@ openroad -no_init -exit eco/bit_order/route.tcl,8_eco_route)

$(SPARE_STAMPS)/final.hash: $(SPARE_DIR)/8_eco.odb FORCE
	$(call spare_hash,$< $(SDC_FILE) $(SDC_FILES) $(SETTINGS) flow/final.tcl flow/report.tcl)
$(SPARE_FINAL)/$(DESIGN).odb: $(SPARE_STAMPS)/final.hash
	rm -f $(SPARE_FINAL)/$(DESIGN).gds $(SPARE_FINAL)/*.png $(SPARE_DIR)/views/checksums.sha256
	$(call spare_stage,env BUILD_DIR=$(SPARE_DIR) openroad -no_init -exit flow/final.tcl,9_final)

# The layout with each cluster marked and the 25 um round it.
$(SPARE_FINAL)/$(DESIGN)_spares.png: $(SPARE_FINAL)/$(DESIGN).odb eco/spares/spares_image.py scripts/spares.py
	$(call spare_stage,klayout -zz -r eco/spares/spares_image.py -rd def_file=$(SPARE_FINAL)/$(DESIGN).def \
	  -rd base_def=$(FINAL_DIR)/$(DESIGN).def -rd image=$@,spares_image)

# The synthesized netlist of the flow is the reference of the sign-off's
# equivalence check, since the function is unchanged.
SPARE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SPARE_DIR) -o $(SPARE_FINAL)/$(DESIGN).odb
SPARE_LIST := $(SPARE_DIR)/views/$(DESIGN)_spares.csv
.PHONY: spares spares_views
spares: $(SPARE_FINAL)/$(DESIGN).odb $(SPARE_FINAL)/$(DESIGN)_spares.png
	$(SPARE_MAKE) gds $(SPARE_FINAL)/$(DESIGN).png
spares_views: spares
	$(SPARE_MAKE) views
	$(MAKE) --no-print-directory $(SPARE_LIST)
$(SPARE_LIST): $(SPARE_DIR)/views/checksums.sha256 scripts/spare_list.py scripts/spares.py
	python3 scripts/spare_list.py --def $(SPARE_FINAL)/$(DESIGN).def --out $@

# RELEASE 1.2 CHECKS
# Those of the flow's database on the 1.2 database, and the distance from every register on
# a chain to the nearest cluster of its domain.
SPARE_CHECKS := spares_clock_report spares_occ spares_occ_netlist spares_scan spares_test_mode \
  spares_four_state spares_proofs spares_scan_enable spares_views_trial spares_distance
.PHONY: $(SPARE_CHECKS)
spares_clock_report:
	$(SPARE_MAKE) clock_report_final

spares_occ:
	OUT=$(SPARE_DIR)/occ bash tests/occ/run.sh

spares_occ_netlist:
	python3 tests/occ/netlist.py --build $(SPARE_DIR) --out $(SPARE_DIR)/occ_netlist

spares_scan:
	python3 tests/scan/run.py --odb $(SPARE_FINAL)/$(DESIGN).odb --chains $(SPARE_DIR)/scan_chains.txt --out $(SPARE_DIR)/scan

spares_test_mode:
	python3 tests/test_mode/run.py --netlist $(SPARE_FINAL)/$(DESIGN).v --out $(SPARE_DIR)/test_mode

spares_four_state:
	OUT=$(SPARE_DIR)/four_state bash tests/four_state/run.sh

spares_proofs:
	OUT=$(SPARE_DIR)/proofs bash tests/proofs/run.sh

spares_scan_enable:
	@mkdir -p $(SPARE_DIR)/reports
	python3 scripts/scan_enable_report.py --odb $(SPARE_FINAL)/$(DESIGN).odb --spef $(SPARE_FINAL)/$(DESIGN).spef \
	  --run spares --out $(SPARE_DIR)/reports/scan_enable.rst

spares_views_trial:
	$(SPARE_MAKE) views_trial

spares_distance:
	python3 scripts/spare_distance.py --def $(SPARE_FINAL)/$(DESIGN).def --chains $(SPARE_DIR)/scan_chains.txt \
	  --out $(SPARE_DIR)/reports/spare_distance.txt

# RELEASE 1.2 SIGN-OFF
.PHONY: signoff-spares-checks
signoff-spares-checks: spares_views
	@status=0; \
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SPARE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# The sign-off command's source checks with mutants, the flow through global
# placement with the floorplan check, and the early sign-off run on the
# globally placed database.
SIGNOFF_CONFIG := signoff/bantayan_dsk.toml
SIGNOFF_JOBS ?= 8
# --record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: ci ci-source ci-early
ci: ci-source ci-flow ci-early

ci-source:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_source -j $(SIGNOFF_JOBS)

ci-early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_global_place.odb --out build/signoff/ci_early -j $(SIGNOFF_JOBS)

# SIGN-OFF
# The build folders are emptied and the design is built from nothing to GDS.
# Its sign-off and own checks then run beside the 1.2 spare cell build, at
# the threads that the build leaves free, written to a log that is shown when
# both are done. The 1.2 sign-off and checks come last. Each check runs even
# when an earlier one fails, and the target fails if any did.
SIGNOFF_SIDE_JOBS ?= 6
SIDE_LOGS := build/signoff_logs
.PHONY: signoff signoff-checks release-checks
signoff:
	rm -rf $(BUILD_DIR) $(SPARE_DIR) $(SIDE_LOGS)
	$(MAKE) --no-print-directory signoff-checks

signoff-checks: final gds $(VIEWS_DIR)/checksums.sha256 clock_report_cts
	@mkdir -p $(SIDE_LOGS); status=0; \
	echo "signoff-checks: release 1.1.1 sign-off beside the 1.2 build, in $(SIDE_LOGS)/release_1.1.1.log"; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) release-checks > $(SIDE_LOGS)/release_1.1.1.log 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory -o $(FINAL_DIR)/$(DESIGN).odb spares_views || status=1; \
	wait $$side || status=1; \
	cat $(SIDE_LOGS)/release_1.1.1.log; \
	echo "signoff-checks: release 1.2 sign-off"; \
	$(MAKE) --no-print-directory signoff-spares-checks || status=1; \
	exit $$status

release-checks: final gds $(VIEWS_DIR)/checksums.sha256
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory clock_report_final || status=1; \
	bash tests/occ/run.sh || status=1; \
	python3 tests/occ/netlist.py --build $(BUILD_DIR) || status=1; \
	python3 tests/scan/run.py --odb $(FINAL_DIR)/$(DESIGN).odb || status=1; \
	python3 tests/test_mode/run.py --netlist $(FINAL_DIR)/$(DESIGN).v || status=1; \
	bash tests/four_state/run.sh || status=1; \
	bash tests/proofs/run.sh || status=1; \
	python3 scripts/scan_enable_report.py --odb $(FINAL_DIR)/$(DESIGN).odb --spef $(FINAL_DIR)/$(DESIGN).spef \
	  --run final --out $(BUILD_DIR)/reports/scan_enable.rst || status=1; \
	$(MAKE) --no-print-directory views_trial || status=1; \
	exit $$status
