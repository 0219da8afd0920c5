# Kenitra-BPC

DESIGN  := kenitra_bpc
BUILD   := build/$(DESIGN)
SDC     ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all FORCE

all: place grt

# ---------------------------------------------------------------------------
# Flow: synthesis to global route
# ---------------------------------------------------------------------------

include flow/settings.mk

THREADS     := 4
YOSYS       := yosys
OPENROAD    := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PY := openroad -python -no_splash -exit -threads $(THREADS)

export DESIGN SDC RTL_FILES THREADS
export FLOW_DIR := flow
export RESULTS  := $(BUILD)
export REPORTS  := $(BUILD)/reports
export LOGS     := $(BUILD)/logs

.PHONY: synth floorplan pdn place grt clean-flow

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb $(BUILD)/place.png
grt:       $(BUILD)/5_grt.odb $(REPORTS)/grt_channels.json

# Stage inputs
# A stage reruns when the hash of its input files and settings changes. The
# hash files are rewritten only then, so file dates alone never start a stage.
synth_inputs     := $(RTL_FILES) flow/synth.tcl flow/abc.script
synth_settings   := RTL_FILES $(KIT_VARS) $(SYNTH_VARS)
floorplan_inputs := $(BUILD)/1_synth.v $(BUILD)/1_synth.scopes.json flow/floorplan.py flow/engines.py flow/pins.py \
                    flow/scan_swap.py
floorplan_settings := $(KIT_VARS) $(FLOORPLAN_VARS)
pdn_inputs       := $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/supply_taps.py
pdn_settings     := $(PDN_VARS)
place_inputs     := $(BUILD)/3_pdn.odb $(SDC) flow/place.tcl flow/common.tcl flow/layer_rc.tcl flow/macro_buffers.tcl
place_settings   := $(KIT_VARS) $(PLACE_VARS) CAP_MAX CAP_MIN
grt_inputs       := $(BUILD)/4_place.odb $(SDC) flow/grt.tcl flow/common.tcl flow/layer_rc.tcl
grt_settings     := $(KIT_VARS) $(GRT_VARS) CAP_MAX CAP_MIN
channels_inputs  := $(BUILD)/5_grt.odb $(REPORTS)/floorplan.json flow/channels.py
channels_settings := MACRO_HALO ROUTING_TILE
image_inputs     := $(BUILD)/4_place.odb flow/image.tcl
image_settings   :=

$(BUILD)/%.hash: FORCE
	@mkdir -p $(BUILD) $(REPORTS) $(LOGS)
	@{ sha256sum /dev/null $($*_inputs); printf '%s\n' $(foreach v,$($*_settings),'$(v)=$($(v))'); } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(BUILD)/floorplan.hash: $(BUILD)/1_synth.v
$(BUILD)/pdn.hash:       $(BUILD)/2_floorplan.odb
$(BUILD)/place.hash:     $(BUILD)/3_pdn.odb
$(BUILD)/grt.hash:       $(BUILD)/4_place.odb
$(BUILD)/image.hash:     $(BUILD)/4_place.odb
$(BUILD)/channels.hash:  $(BUILD)/5_grt.odb

# Stages
$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	$(YOSYS) -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null
	python3 flow/synth_report.py $(REPORTS)/synth_stat.json $(SLOW_LIB) $(MACRO_SLOW_LIBS) | tee $(REPORTS)/synth_summary.txt

$(BUILD)/1_synth.scopes.json: $(BUILD)/1_synth.v

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.hash
	$(OPENROAD_PY) flow/floorplan.py 2>&1 | tee $(LOGS)/2_floorplan.log
	@test -s $@

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.hash
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log
	$(OPENROAD_PY) flow/supply_taps.py 2>&1 | tee -a $(LOGS)/3_pdn.log
	@test -s $@

$(BUILD)/4_place.odb: $(BUILD)/place.hash
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log
	@test -s $@

$(BUILD)/place.png: $(BUILD)/image.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | tee $(LOGS)/place_image.log
	@test -s $@

$(BUILD)/5_grt.odb: $(BUILD)/grt.hash
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/5_grt.log
	@test -s $@

$(REPORTS)/grt_channels.json: $(BUILD)/channels.hash
	$(OPENROAD_PY) flow/channels.py 2>&1 | tee $(LOGS)/5_grt_channels.log

clean-flow:
	rm -f $(BUILD)/1_synth.* $(BUILD)/2_floorplan.odb $(BUILD)/3_pdn.odb $(BUILD)/3_pdn_grid.odb \
	    $(BUILD)/4_place.odb $(BUILD)/5_grt.odb $(BUILD)/place.png $(BUILD)/supply_taps.json \
	    $(foreach stage,synth floorplan pdn place grt image channels,$(BUILD)/$(stage).hash)

# ---------------------------------------------------------------------------
# Continuous integration (make ci)
# ---------------------------------------------------------------------------
# Each step leaves its log in build/ci and passes only by finishing cleanly, so
# a step that can't run, or whose inputs failed, counts as failed.

CI       := build/ci
CI_JOBS  ?= 3
CI_CORES ?= $(shell nproc)
CI_STEPS := signoff model wake_proof wake_proof_fault flow early floorplan floorplan_fault engine_fault table_fault

.PHONY: ci
ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	@$(MAKE) --no-print-directory -k -j$(CI_JOBS) $(CI_STEPS:%=$(CI)/%.pass) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ -e $(CI)/$$step.pass ]; then \
	        echo "PASS  $$step"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$step ($(CI)/$$step.log)"; failed=$$((failed + 1)); \
	        tail -n 20 $(CI)/$$step.log 2>/dev/null | sed 's/^/      /'; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of the sources, the bench, its coverage and its mutants
$(CI)/signoff.pass:
	signoff run signoff/$(DESIGN).toml -j $(CI_CORES) --out $(CI)/signoff --only lock,design,bench,coverage,mutants > $(CI)/signoff.log 2>&1
	@touch $@

# Reference model self-test
$(CI)/model.pass:
	python3 -m pytest -q model/ > $(CI)/model.log 2>&1
	@touch $@

# The filter's wake equals port A's registered write in every cycle, by
# induction on the history and its clock gate; the copy with the wake never
# set must fail the same proof
WAKE_PROOF := MACRO_LIB=$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib yosys -q -c tests/proofs/filter_wake.tcl

$(CI)/wake_proof.pass:
	HISTORY=rtl/bpc_history.sv $(WAKE_PROOF) -l $(CI)/wake_proof.log > /dev/null
	grep -q 'Induction step proven: SUCCESS' $(CI)/wake_proof.log
	@touch $@

$(CI)/wake_proof_fault.pass:
	patch -p1 -s -o $(CI)/filter_wake_fault.sv rtl/bpc_history.sv < tests/faults/filter_wake_request.patch
	! HISTORY=$(CI)/filter_wake_fault.sv $(WAKE_PROOF) -l $(CI)/wake_proof_fault.log > /dev/null 2>&1
	grep -q 'model found for base case: FAIL' $(CI)/wake_proof_fault.log
	@touch $@

# Flow through global placement and scan stitching
$(CI)/flow.pass:
	$(MAKE) --no-print-directory place scan > $(CI)/flow.log 2>&1
	! grep -E 'WARNING STA-[0-9]+.* not found' $(LOGS)/4_place.log
	@touch $@

# Constraints of every mode on the placed database
$(CI)/early.pass: $(CI)/flow.pass
	signoff run signoff/$(DESIGN).toml -j $(CI_CORES) --out $(CI)/early --early $(BUILD)/4_1_scan.odb > $(CI)/early.log 2>&1
	@touch $@

# Floorplan and scan targets
$(CI)/floorplan.pass: $(CI)/flow.pass
	$(OPENROAD_PY) scripts/check_floorplan.py $(BUILD)/4_1_scan.odb > $(CI)/floorplan.log 2>&1
	@touch $@

# The same check, on a DEF with one ADC pin moved to the north edge, must fail
# on exactly that pin
$(CI)/floorplan_fault.pass: $(CI)/flow.pass
	$(OPENROAD_PY) tests/faults/moved_pin.py $(BUILD)/4_1_scan.odb $(CI)/moved_pin.def > $(CI)/floorplan_fault.log 2>&1
	! $(OPENROAD_PY) scripts/check_floorplan.py $(CI)/moved_pin.def >> $(CI)/floorplan_fault.log 2>&1
	grep -qE '^FAIL  pin sides +1 of [0-9]+ pins off their side: adc_beam\[0\] north' $(CI)/floorplan_fault.log
	@touch $@

# A register of ramp engine 2 moved into the north half of the core must fail
# the engine rule on that register alone
$(CI)/engine_fault.pass: $(CI)/flow.pass
	$(OPENROAD_PY) tests/faults/moved_engine_register.py $(BUILD)/4_1_scan.odb $(CI)/moved_engine_register.def > $(CI)/engine_fault.log 2>&1
	! $(OPENROAD_PY) scripts/check_floorplan.py $(CI)/moved_engine_register.def >> $(CI)/engine_fault.log 2>&1
	grep -qE '^FAIL  engines +1 of [0-9]+ ramp engine registers away from their tables \(.*\): g_ramp\[2\]\.u_ramp\.count\[0\][^ ]* at [0-9.]+, [0-9.]+ um, [0-9.]+ um from the pin edge of ramp table 2, at most [0-9.]+$$' $(CI)/engine_fault.log
	grep -qx '[0-9]* passed, 1 failed' $(CI)/engine_fault.log
	@touch $@

# Ramp table 3 lifted off the south core edge, with the cells in front of it,
# must fail the row rule on that table alone
$(CI)/table_fault.pass: $(CI)/flow.pass
	$(OPENROAD_PY) tests/faults/lifted_table.py $(BUILD)/4_1_scan.odb $(CI)/lifted_table.def > $(CI)/table_fault.log 2>&1
	! $(OPENROAD_PY) scripts/check_floorplan.py $(CI)/lifted_table.def >> $(CI)/table_fault.log 2>&1
	grep -qE '^FAIL  ramp rows +ramp table 3 stands [0-9.]+ um off the south core edge$$' $(CI)/table_fault.log
	grep -qx '[0-9]* passed, 1 failed' $(CI)/table_fault.log
	@touch $@

# ---------------------------------------------------------------------------
# Flow: scan chains, clock trees, routing, final files, ECO and views
# ---------------------------------------------------------------------------

include flow/backend.mk

OPENROAD_ROUTE := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
KLAYOUT        := klayout -zz
TIMED           = /usr/bin/time -a -o $(LOGS)/times.txt -f '%e s %M kB $(notdir $@)'
SDC_FILES      := $(SDC) constraints/kenitra_bpc.sdc
ROUTED         := $(BUILD)/6_final
RELEASE        := $(BUILD)/7_eco
CLOCK_ECO      := $(BUILD)/7_0_clock
VIEWS          := $(BUILD)/views
SIGNOFF_IR     := build/signoff/$(DESIGN)/ir
BACKEND_TCL    := flow/backend.tcl flow/layer_rc.tcl

.PHONY: scan cts route final eco views irmap picture unit-picture

scan:    $(BUILD)/4_1_scan.odb
cts:     $(BUILD)/5_2_cts_repair.odb
route:   $(BUILD)/6_2_route.odb
final:   $(ROUTED).odb $(ROUTED).gds
eco:     $(RELEASE).odb $(RELEASE).gds
views:   $(VIEWS)/readback.txt
irmap:   doc/images/ir_$(IR_MAP)_VDD.png
picture: doc/images/layout.jpg
unit-picture: doc/images/units.jpg

# Stage inputs
scan_inputs       := $(BUILD)/4_place.odb flow/scan_stitch.py
scan_settings     := PLACE_DISPLACEMENT
clock_inputs      := $(BUILD)/4_1_scan.odb flow/clock_trunk.py
clock_settings    := $(KIT_VARS) $(CLOCK_VARS)
cts_inputs        := $(BUILD)/5_0_clock_trunk.odb $(SDC_FILES) flow/cts.tcl $(BACKEND_TCL)
cts_settings      := $(KIT_VARS) $(CTS_VARS) DONT_USE
repair_inputs     := $(BUILD)/5_1_cts.odb $(SDC_FILES) flow/cts_repair.tcl $(BACKEND_TCL)
repair_settings   := $(KIT_VARS) $(REPAIR_VARS) DONT_USE
groute_inputs     := $(BUILD)/5_2_cts_repair.odb $(SDC_FILES) flow/global_route.tcl $(BACKEND_TCL)
groute_settings   := $(KIT_VARS) $(REPAIR_VARS) $(ROUTE_VARS) GROUTE_REPAIR_TNS GROUTE_WIRE_LENGTH ROUTE_THREADS DONT_USE
droute_inputs     := $(BUILD)/6_1_grt.odb flow/detail_route.tcl $(BACKEND_TCL)
droute_settings   := $(ROUTE_VARS) ROUTE_THREADS
fill_inputs       := $(BUILD)/6_2_route.odb flow/fill.tcl
fill_settings     :=
final_inputs      := $(BUILD)/6_3_fill.odb $(SDC_FILES) flow/final.tcl flow/net_names.tcl $(BACKEND_TCL)
final_settings    := $(KIT_VARS)
gds_inputs        := $(ROUTED).def flow/stream_gds.py
gds_settings      := GDS_FILES LAYER_MAP
extract_inputs    := $(ROUTED).odb flow/extract.tcl
extract_settings  := RCX_RULES CAP_MAX CAP_MIN
clockeco_inputs   := $(ROUTED).odb $(ROUTED).spef $(ROUTED)_max.spef $(ROUTED)_min.spef $(SDC_FILES) \
                     flow/eco_clock.tcl flow/clock_eco.tcl flow/eco_common.tcl $(BACKEND_TCL)
clockeco_settings := $(KIT_VARS) $(ROUTE_VARS) $(ECO_VARS) CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER PLACE_DISPLACEMENT ROUTE_THREADS DONT_USE
clockext_inputs   := $(CLOCK_ECO).odb flow/extract.tcl
clockext_settings := RCX_RULES CAP_MAX CAP_MIN
eco_inputs        := $(CLOCK_ECO).odb $(CLOCK_ECO).spef $(CLOCK_ECO)_max.spef $(CLOCK_ECO)_min.spef $(SDC_FILES) \
                     flow/eco.tcl flow/eco_common.tcl $(BACKEND_TCL)
eco_settings      := $(KIT_VARS) $(REPAIR_VARS) $(ROUTE_VARS) $(ECO_VARS) ROUTE_THREADS DONT_USE RCX_RULES HOLD_DRIVE_REACH
eco2_inputs       := $(BUILD)/7_1_eco.odb $(BUILD)/7_1_eco_extracted_max.spef $(BUILD)/7_1_eco_extracted_min.spef $(SDC_FILES) \
                     flow/eco.tcl flow/eco_common.tcl $(BACKEND_TCL)
eco2_settings     := $(eco_settings)
skew_inputs       := $(BUILD)/7_1_eco2.odb $(BUILD)/7_1_eco2_extracted_max.spef $(BUILD)/7_1_eco2_extracted_min.spef \
                     $(SDC_FILES) flow/eco_skew.tcl flow/clock_eco.tcl flow/eco_common.tcl $(BACKEND_TCL)
skew_settings     := $(KIT_VARS) $(REPAIR_VARS) $(ROUTE_VARS) $(ECO_VARS) ROUTE_THREADS DONT_USE RCX_RULES PORT_SKEW_LATE
names_inputs      := $(BUILD)/7_1_eco3.odb flow/names.tcl flow/net_names.tcl
names_settings    :=
release_inputs    := $(BUILD)/7_2_names.odb $(SDC_FILES) flow/final.tcl $(BACKEND_TCL)
release_settings  := $(KIT_VARS)
releasegds_inputs := $(RELEASE).def flow/stream_gds.py
releasegds_settings := GDS_FILES LAYER_MAP
views_inputs      := $(RELEASE).odb $(RELEASE).v $(RELEASE).gds $(SDC_FILES) flow/extract.tcl flow/views.tcl
views_settings    := $(KIT_VARS) RCX_RULES TYP_LIB MACRO_TYP_LIBS CAP_MAX CAP_MIN

$(BUILD)/scan.hash:       $(BUILD)/4_place.odb
$(BUILD)/clock.hash:      $(BUILD)/4_1_scan.odb
$(BUILD)/cts.hash:        $(BUILD)/5_0_clock_trunk.odb
$(BUILD)/repair.hash:     $(BUILD)/5_1_cts.odb
$(BUILD)/groute.hash:     $(BUILD)/5_2_cts_repair.odb
$(BUILD)/droute.hash:     $(BUILD)/6_1_grt.odb
$(BUILD)/fill.hash:       $(BUILD)/6_2_route.odb
$(BUILD)/final.hash:      $(BUILD)/6_3_fill.odb
$(BUILD)/gds.hash:        $(ROUTED).def
$(BUILD)/extract.hash:    $(ROUTED).odb
$(BUILD)/clockeco.hash:   $(ROUTED).odb $(ROUTED).spef
$(BUILD)/clockext.hash:   $(CLOCK_ECO).odb
$(BUILD)/eco.hash:        $(CLOCK_ECO).odb $(CLOCK_ECO).spef
$(BUILD)/eco2.hash:       $(BUILD)/7_1_eco.odb
$(BUILD)/skew.hash:       $(BUILD)/7_1_eco2.odb
$(BUILD)/names.hash:      $(BUILD)/7_1_eco3.odb
$(BUILD)/release.hash:    $(BUILD)/7_2_names.odb
$(BUILD)/releasegds.hash: $(RELEASE).def
$(BUILD)/views.hash:      $(RELEASE).odb $(RELEASE).gds

# Scan chains by location
$(BUILD)/4_1_scan.odb: $(BUILD)/scan.hash
	STAGE_IN=$(BUILD)/4_place.odb STAGE_OUT=$@ SCAN_CHAINS=$(BUILD)/scan_chains.json \
	    $(TIMED) $(OPENROAD_PY) flow/scan_stitch.py 2>&1 | tee $(LOGS)/4_1_scan.log
	@test -s $@

$(BUILD)/scan_chains.json: $(BUILD)/4_1_scan.odb

# Placed timing of the stitched design in each mode
.PHONY: place-modes
place-modes: $(BUILD)/4_1_scan.odb
	@rm -f $(REPORTS)/place_modes.txt
	for mode in func shift mbist; do \
	    STAGE_IN=$(BUILD)/4_1_scan.odb MODE=$$mode SDC=constraints/$$mode.sdc $(OPENROAD) flow/place_modes.tcl \
	        | grep '^place_modes:' | tee -a $(REPORTS)/place_modes.txt; \
	done
	test $$(wc -l < $(REPORTS)/place_modes.txt) -eq 3

# Clock trunks, root gates and macro branch, then the trees and their repair
$(BUILD)/5_0_clock_trunk.odb: $(BUILD)/clock.hash
	STAGE_IN=$(BUILD)/4_1_scan.odb STAGE_OUT=$@ CLOCK_NETS=$(BUILD)/clock_nets.txt CLOCK_ROOTS=$(BUILD)/clock_roots.txt \
	    $(TIMED) $(OPENROAD_PY) flow/clock_trunk.py 2>&1 | tee $(LOGS)/5_0_clock_trunk.log
	@test -s $@

$(BUILD)/5_1_cts.odb: $(BUILD)/cts.hash
	STAGE_IN=$(BUILD)/5_0_clock_trunk.odb STAGE_OUT=$@ CLOCK_NETS=$(BUILD)/clock_nets.txt CLOCK_ROOTS=$(BUILD)/clock_roots.txt \
	    $(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_1_cts.log
	@test -s $@

$(BUILD)/5_2_cts_repair.odb: $(BUILD)/repair.hash
	STAGE_IN=$(BUILD)/5_1_cts.odb STAGE_OUT=$@ \
	    $(TIMED) $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/5_2_cts_repair.log
	@test -s $@

# Routing and fill
$(BUILD)/6_1_grt.odb: $(BUILD)/groute.hash
	STAGE_IN=$(BUILD)/5_2_cts_repair.odb STAGE_OUT=$@ \
	    $(TIMED) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/6_1_grt.log
	@test -s $@

# Use of the ramp tables' pin edges and the row gaps on the global route
.PHONY: mouths ramp-counts congestion
mouths: $(REPORTS)/6_1_grt.mouths.json
congestion: $(REPORTS)/6_1_grt.congestion.png
ramp-counts: $(REPORTS)/ramp_counts.json

$(REPORTS)/6_1_grt.mouths.json: $(BUILD)/6_1_grt.odb $(REPORTS)/floorplan.json flow/channels.py
	CHANNELS_DB=$< CHANNELS_OUT=$@ $(OPENROAD_PY) flow/channels.py 2>&1 | tee $(LOGS)/6_1_grt_mouths.log

$(REPORTS)/6_1_grt.congestion.png: $(BUILD)/6_1_grt.odb flow/congestion_map.py
	CONGESTION_DB=$< CONGESTION_PNG=$@ $(OPENROAD_PY) flow/congestion_map.py

$(REPORTS)/ramp_counts.json: $(BUILD)/2_floorplan.odb $(REPORTS)/floorplan.json flow/ramp_counts.py flow/engines.py
	$(OPENROAD_PY) flow/ramp_counts.py 2>&1 | tee $(LOGS)/ramp_counts.log

$(BUILD)/6_2_route.odb: $(BUILD)/droute.hash
	STAGE_IN=$(BUILD)/6_1_grt.odb STAGE_OUT=$@ \
	    $(TIMED) $(OPENROAD_ROUTE) flow/detail_route.tcl 2>&1 | tee $(LOGS)/6_2_route.log
	@test -s $@

$(BUILD)/6_3_fill.odb: $(BUILD)/fill.hash
	STAGE_IN=$(BUILD)/6_2_route.odb STAGE_OUT=$@ \
	    $(TIMED) $(OPENROAD) flow/fill.tcl 2>&1 | tee $(LOGS)/6_3_fill.log
	@test -s $@

# Final files of the routed design
$(ROUTED).odb: $(BUILD)/final.hash
	STAGE_IN=$(BUILD)/6_3_fill.odb FINAL_STEM=$(ROUTED) \
	    $(TIMED) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log
	@test -s $@

$(ROUTED).def $(ROUTED).v $(ROUTED).sdc: $(ROUTED).odb

$(ROUTED).gds: $(BUILD)/gds.hash
	STREAM_DEF=$(ROUTED).def STREAM_GDS=$@ \
	    $(TIMED) $(KLAYOUT) -r flow/stream_gds.py 2>&1 | tee $(LOGS)/6_final_gds.log
	@test -s $@

# Nominal parasitics of a stage, with the copies for sign-off's slow and fast
# corners: $(call extract,STEM,LOG)
extract = STAGE_IN=$(1).odb SPEF_OUT=$(1).spef RC_CORNERS="$(1)_max.spef $(CAP_MAX) $(1)_min.spef $(CAP_MIN)" \
    $(TIMED) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/$(2).log && \
    test -s $(1).spef && test -s $(1)_max.spef && test -s $(1)_min.spef

$(ROUTED).spef: $(BUILD)/extract.hash
	$(call extract,$(ROUTED),6_final_extract)

$(ROUTED)_max.spef $(ROUTED)_min.spef: $(ROUTED).spef

# Clock-tree ECO on the routed database, and its extraction
$(CLOCK_ECO).odb: $(BUILD)/clockeco.hash
	STAGE_IN=$(ROUTED).odb STAGE_OUT=$@ SPEF_SLOW=$(ROUTED)_max.spef SPEF_FAST=$(ROUTED)_min.spef \
	    $(TIMED) $(OPENROAD_ROUTE) flow/eco_clock.tcl 2>&1 | tee $(LOGS)/7_0_clock.log
	@test -s $@

$(CLOCK_ECO).spef: $(BUILD)/clockext.hash
	$(call extract,$(CLOCK_ECO),7_0_clock_extract)

$(CLOCK_ECO)_max.spef $(CLOCK_ECO)_min.spef: $(CLOCK_ECO).spef

# ECO on the routed database for the last timing misses
$(BUILD)/7_1_eco.odb: $(BUILD)/eco.hash
	STAGE_IN=$(CLOCK_ECO).odb STAGE_OUT=$@ SPEF_SLOW=$(CLOCK_ECO)_max.spef SPEF_FAST=$(CLOCK_ECO)_min.spef ECO_STAGE=7_1_eco \
	    $(TIMED) $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(LOGS)/7_1_eco.log
	@test -s $@

$(BUILD)/7_1_eco_extracted_max.spef $(BUILD)/7_1_eco_extracted_min.spef: $(BUILD)/7_1_eco.odb

# A second round on the first round's routed extraction, whose repairs no
# longer carry the estimates of the nets that the first one rerouted
$(BUILD)/7_1_eco2.odb: $(BUILD)/eco2.hash
	STAGE_IN=$(BUILD)/7_1_eco.odb STAGE_OUT=$@ SPEF_SLOW=$(BUILD)/7_1_eco_extracted_max.spef \
	    SPEF_FAST=$(BUILD)/7_1_eco_extracted_min.spef ECO_STAGE=7_1_eco2 \
	    $(TIMED) $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(LOGS)/7_1_eco2.log
	@test -s $@

$(BUILD)/7_1_eco2_extracted_max.spef $(BUILD)/7_1_eco2_extracted_min.spef: $(BUILD)/7_1_eco2.odb

# Port-skew buffers taken out again ahead of late port registers
$(BUILD)/7_1_eco3.odb: $(BUILD)/skew.hash
	STAGE_IN=$(BUILD)/7_1_eco2.odb STAGE_OUT=$@ SPEF_SLOW=$(BUILD)/7_1_eco2_extracted_max.spef \
	    SPEF_FAST=$(BUILD)/7_1_eco2_extracted_min.spef ECO_STAGE=7_1_eco3 \
	    $(TIMED) $(OPENROAD_ROUTE) flow/eco_skew.tcl 2>&1 | tee $(LOGS)/7_1_eco3.log
	@test -s $@

# Nets that share a name with a cell are renamed ahead of the release
$(BUILD)/7_2_names.odb: $(BUILD)/names.hash
	STAGE_IN=$(BUILD)/7_1_eco3.odb STAGE_OUT=$@ \
	    $(TIMED) $(OPENROAD) flow/names.tcl 2>&1 | tee $(LOGS)/7_2_names.log
	@test -s $@

$(RELEASE).odb: $(BUILD)/release.hash
	STAGE_IN=$(BUILD)/7_2_names.odb FINAL_STEM=$(RELEASE) \
	    $(TIMED) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/7_eco.log
	@test -s $@

$(RELEASE).def $(RELEASE).v $(RELEASE).sdc: $(RELEASE).odb

$(RELEASE).gds: $(BUILD)/releasegds.hash
	STREAM_DEF=$(RELEASE).def STREAM_GDS=$@ \
	    $(TIMED) $(KLAYOUT) -r flow/stream_gds.py 2>&1 | tee $(LOGS)/7_eco_gds.log
	@test -s $@

# Hand-off views of the released design
# Each corner's model is written in a session of its own, on sign-off's
# parasitics for that corner: the nominal extraction at typical, capacitance
# x1.12 at slow and x0.88 at fast. Each mode's constraints are written with
# their reference registers resolved on the slow corner's parasitics.
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift mbist
VIEW_FILES   := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
                $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(c).lib $(VIEWS)/$(DESIGN)_$(c).spef) \
                $(foreach m,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(m).sdc)
VIEWS_CHECK  := scripts/views_check.tcl scripts/views_check.py

$(VIEWS)/$(DESIGN)_typ.spef: $(BUILD)/views.hash
	@mkdir -p $(VIEWS)
	STAGE_IN=$(RELEASE).odb SPEF_OUT=$@ \
	    RC_CORNERS="$(VIEWS)/$(DESIGN)_slow.spef $(CAP_MAX) $(VIEWS)/$(DESIGN)_fast.spef $(CAP_MIN)" \
	    $(TIMED) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/views_extract.log
	@test -s $@ && test -s $(VIEWS)/$(DESIGN)_slow.spef && test -s $(VIEWS)/$(DESIGN)_fast.spef

$(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef: $(VIEWS)/$(DESIGN)_typ.spef

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_typ.spef
	STAGE_IN=$(RELEASE).odb SPEF_IN=$(VIEWS)/$(DESIGN)_$*.spef VIEW_CORNER=$* LIB_OUT=$@ \
	    $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log
	@test -s $@

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_typ.spef constraints/%.sdc
	STAGE_IN=$(RELEASE).odb SPEF_IN=$(VIEWS)/$(DESIGN)_slow.spef VIEW_CORNER=slow VIEW_MODE=$* \
	    SDC=constraints/$*.sdc SDC_OUT=$@ \
	    $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*_sdc.log
	@test -s $@

$(VIEWS)/$(DESIGN).lef: $(BUILD)/views.hash
	@mkdir -p $(VIEWS)
	STAGE_IN=$(RELEASE).odb LEF_OUT=$@ $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_lef.log
	@test -s $@

$(VIEWS)/$(DESIGN).v: $(RELEASE).v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(RELEASE).gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Readback of every view by the tool that consumes it: OpenSTA for the
# models, the netlist and the parasitics, one corner a session, and for each
# mode's constraints at slow, one mode a session; OpenROAD and KLayout for
# the abstract and the layout
$(VIEWS)/readback.txt: $(VIEW_FILES) $(VIEWS_CHECK) $(RELEASE).odb
	@rm -f $@.new
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	    for part in block model; do \
	        VIEWS=$(VIEWS) VIEW_CORNER=$$corner VIEW_CHECK=$$part sta -no_init -no_splash -exit scripts/views_check.tcl \
	            2>&1 | tee -a $@.new || status=1; \
	    done; \
	done; \
	for mode in $(VIEW_MODES); do \
	    VIEWS=$(VIEWS) VIEW_CORNER=slow VIEW_CHECK=mode VIEW_MODE=$$mode sta -no_init -no_splash -exit scripts/views_check.tcl \
	        2>&1 | tee -a $@.new || status=1; \
	done; \
	$(OPENROAD_PY) scripts/views_check.py --odb $(RELEASE).odb --views $(VIEWS) 2>&1 | tee -a $@.new || status=1; \
	test $$status -eq 0
	mv $@.new $@

# The model readback on a copy of the views whose slow model is cut short
# must fail on that model alone
.PHONY: views-fault
views-fault: $(VIEWS)/readback.txt
	@rm -rf $(CHECK_WORK)/views_fault
	@mkdir -p $(CHECK_WORK)/views_fault/readback
	ln -s $(abspath $(filter-out %_slow.lib,$(VIEW_FILES))) $(CHECK_WORK)/views_fault/
	cp $(VIEWS)/readback/ports_slow.txt $(CHECK_WORK)/views_fault/readback/
	head -c 20000 $(VIEWS)/$(DESIGN)_slow.lib > $(CHECK_WORK)/views_fault/$(DESIGN)_slow.lib
	! VIEWS=$(CHECK_WORK)/views_fault VIEW_CORNER=slow VIEW_CHECK=model sta -no_init -no_splash -exit \
	    scripts/views_check.tcl > $(CHECK_WORK)/views_fault.log 2>&1
	grep -q '^FAIL  slow model: kenitra_bpc_slow.lib unreadable' $(CHECK_WORK)/views_fault.log
	test $$(grep -c '^FAIL' $(CHECK_WORK)/views_fault.log) -eq 1
	@echo "views fault caught: the cut slow model fails its readback"

# Pictures for the documents: the power-virus IR map of each rail from the
# last sign-off run, the released layout, and its placement by unit
doc/images/ir_$(IR_MAP)_VDD.png: $(wildcard $(SIGNOFF_IR)/*.voltage.csv) flow/ir_map.py
	@mkdir -p doc/images
	$(KLAYOUT) -r flow/ir_map.py -rd folder=$(SIGNOFF_IR) -rd out=doc/images/ir_$(IR_MAP) \
	    -rd supply=$(IR_SUPPLY) -rd limit=$(IR_LIMIT)
	@test -s $@

doc/images/layout.jpg: $(RELEASE).odb flow/layout_image.tcl
	@mkdir -p doc/images
	ODB_IN=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl
	@test -s $@

# Placement by unit with the ten worst setup paths at slow in func. The
# picture is drawn with Qt's fonts, which klayout -zz leaves out, so it
# runs as klayout -z on the offscreen display.
$(REPORTS)/units.json: $(RELEASE).odb flow/unit_map.py constraints/func.sdc constraints/kenitra_bpc.sdc
	@mkdir -p $(REPORTS) $(LOGS)
	UNIT_DB=$< UNIT_DATA=$@ SDC=constraints/func.sdc $(OPENROAD_PY) flow/unit_map.py 2>&1 | tee $(LOGS)/unit_map.log
	@test -s $@

doc/images/units.jpg: $(REPORTS)/units.json flow/unit_image.py
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/unit_image.py -rd data_file=$< -rd image_file=$@
	@test -s $@

# ---------------------------------------------------------------------------
# Project checks beside sign-off: scan shift, reset X, idle power, clocks
# ---------------------------------------------------------------------------
# Each check prints PASS or FAIL for every item and exits non-zero on a
# failure. Each has a fault target, which feeds it a deliberate fault from
# tests/faults and passes only when the check catches that fault.

CHECK_WORK    := build/scripts
CHECK_NETLIST ?= $(RELEASE).v
CHECK_ODB     ?= $(RELEASE).odb
CHECK_CHAINS  ?= $(BUILD)/scan_chains.json
CHECK_SPEF    ?= build/signoff/$(DESIGN)/parasitics/typ_1p20V_25C.spef

.PHONY: checks check-faults scan-shift reset-x idle-power clock-report \
        scan-shift-fault reset-x-fault idle-power-fault clock-report-fault

checks: scan-shift reset-x idle-power clock-report
check-faults: scan-shift-fault reset-x-fault idle-power-fault clock-report-fault views-fault

# Scan shift through all nine chains of the final netlist
scan-shift:
	@mkdir -p $(CHECK_WORK)
	python3 scripts/scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_WORK)/scan_shift \
	    2>&1 | tee $(CHECK_WORK)/scan_shift.log

scan-shift-fault:
	@mkdir -p $(CHECK_WORK)/scan_shift_fault
	python3 tests/faults/scan_skip.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_WORK)/scan_shift_fault/netlist.v
	! python3 scripts/scan_shift.py $(CHECK_WORK)/scan_shift_fault/netlist.v $(CHECK_CHAINS) \
	    $(CHECK_WORK)/scan_shift_fault > $(CHECK_WORK)/scan_shift_fault.log 2>&1
	grep -q '^FAIL  3 ' $(CHECK_WORK)/scan_shift_fault.log
	grep -q '(8 of 9 chains)' $(CHECK_WORK)/scan_shift_fault.log
	@echo "scan shift fault caught: chain 3 fails and the other chains pass"

# Four-state RTL simulation: no control output unknown after each reset
reset-x:
	@mkdir -p $(CHECK_WORK)
	python3 scripts/reset_x.py $(CHECK_WORK)/reset_x 2>&1 | tee $(CHECK_WORK)/reset_x.log

reset-x-fault:
	@mkdir -p $(CHECK_WORK)
	! python3 scripts/reset_x.py --swap tests/faults/bpc_reset_sync.sv $(CHECK_WORK)/reset_x_fault \
	    > $(CHECK_WORK)/reset_x_fault.log 2>&1
	grep -q '^FAIL  rst_n released dac0_data = x' $(CHECK_WORK)/reset_x_fault.log
	@echo "reset X fault caught: the DAC outputs stay unknown"

# Idle against power-virus standard-cell power, final netlist with parasitics
idle-power:
	@mkdir -p $(CHECK_WORK)
	python3 scripts/idle_power.py --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) $(CHECK_WORK)/idle_power \
	    2>&1 | tee $(CHECK_WORK)/idle_power.log

idle-power-fault:
	@mkdir -p $(CHECK_WORK)
	! python3 scripts/idle_power.py --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) \
	    --idle "$$(grep -v '^#' tests/faults/idle_power_busy.args)" $(CHECK_WORK)/idle_power \
	    > $(CHECK_WORK)/idle_power_fault.log 2>&1
	grep -q '^FAIL  idle standard-cell power is 100.00%' $(CHECK_WORK)/idle_power_fault.log
	@echo "idle power fault caught: a busy idle run breaks the 15% limit"

# Insertion delay and skew per clock at slow and fast, and utilization
clock-report:
	@mkdir -p $(CHECK_WORK)
	python3 scripts/clock_report.py --odb $(CHECK_ODB) $(CHECK_WORK)/clock_report \
	    2>&1 | tee $(CHECK_WORK)/clock_report.log

clock-report-fault:
	@mkdir -p $(CHECK_WORK)/clock_report_fault
	$(OPENROAD_PY) tests/faults/clock_cut.py $(CHECK_ODB) $(CHECK_WORK)/clock_report_fault/cut.odb \
	    > $(CHECK_WORK)/clock_report_fault.log 2>&1
	! python3 scripts/clock_report.py --odb $(CHECK_WORK)/clock_report_fault/cut.odb \
	    $(CHECK_WORK)/clock_report_fault >> $(CHECK_WORK)/clock_report_fault.log 2>&1
	grep -q '^FAIL  slow: clock link_clk reaches no flop' $(CHECK_WORK)/clock_report_fault.log
	@echo "clock report fault caught: the cut link_clk reaches no flop"

# ---------------------------------------------------------------------------
# Whole sign-off (make signoff)
# ---------------------------------------------------------------------------
# From a clean checkout: the flow to the ECO'd GDS, then the sign-off command
# on every level (this flat block is the only one) with its figures recorded
# in runs/signoff.csv, the hand-off views, the project's own checks and their
# fault cases, and the IR map. The verdict and every failing item are in
# build/signoff/$(DESIGN)/report.json; the target fails when sign-off or any
# own check does.

.PHONY: signoff
signoff: eco
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(shell nproc) --record 2>&1 | tee $(BUILD)/signoff.log || status=1; \
	$(MAKE) --no-print-directory -k views checks check-faults irmap || status=1; \
	exit $$status
