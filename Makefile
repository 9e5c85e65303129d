SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := ctap
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
KIT := $(BUILD)/kit
FLOW := flow/$(DESIGN)

THREADS ?= 4
FLOW_SDC ?= constraints/$(DESIGN)_flow.sdc
CHECK_SDCS ?= $(FLOW_SDC) $(wildcard constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc)
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

export FLOW_THREADS := $(THREADS)
export FLOW_SDC
# abc hangs with a long TMPDIR
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

# inputs by content
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SETUP := $(FLOW)/setup.tcl $(wildcard flow/lib/*.tcl)
SDC := $(wildcard $(dir $(FLOW_SDC))*.sdc) /opt/signoff/sdc.tcl

MEMORY := sky130_sram_2kbyte_1rw1r_32x512_8
MEMORY_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MEMORY_VIEWS := $(KIT)/$(MEMORY).lef $(KIT)/$(MEMORY)_TT_1p8V_25C.lib
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
WIRE_RC := $(KIT)/wire_rc_slow.tcl
KIT_FILES := $(MEMORY_VIEWS) $(WIRE_RC)

# a stage's stamp changes only with the content of its inputs
stamp = $(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) --value "$(1)"
# run a tool into its log, keeping the stage's run time
run = start=$$(date +%s); mkdir -p $(LOGS) $(BUILD)/reports; \
  $(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

.PHONY: synth scan floorplan pdn global_place place cts global_route route eco_first eco eco_timing final ci-place clean-flow FORCE
FORCE:

synth: $(BUILD)/synth.v
scan: $(BUILD)/scan.odb
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
eco_first: $(BUILD)/eco_first.odb
eco: $(BUILD)/eco.odb
eco_timing: $(BUILD)/eco_timing.odb
final: $(BUILD)/final.odb

# run-time views
$(STAMPS)/kit: scripts/macro_views.py scripts/wire_rc.py $(MEMORY_KIT)/lef/$(MEMORY).lef \
    $(MEMORY_KIT)/lib/$(MEMORY)_TT_1p8V_25C.lib $(RC_RULES).max.calibre FORCE
	@$(call stamp)

$(KIT_FILES) &: $(STAMPS)/kit
	mkdir -p $(KIT)
	$(PYTHON) scripts/macro_views.py --lef $(MEMORY_KIT)/lef/$(MEMORY).lef $(KIT)/$(MEMORY).lef \
	  --lib $(MEMORY_KIT)/lib/$(MEMORY)_TT_1p8V_25C.lib $(KIT)/$(MEMORY)_TT_1p8V_25C.lib
	$(PYTHON) scripts/wire_rc.py --corner slow $(RC_RULES).max.calibre > $(WIRE_RC)

# synthesis
$(STAMPS)/synth: design.json $(RTL) $(FLOW)/synth.tcl $(FLOW)/setup.tcl scripts/unit_report.py FORCE
	@$(call stamp)

$(BUILD)/synth.v: $(STAMPS)/synth
	@$(call run,synth,$(YOSYS) -c $(FLOW)/synth.tcl)

# scan flops
$(STAMPS)/scan: $(BUILD)/synth.v $(FLOW)/scan.tcl $(SETUP) $(KIT_FILES) FORCE
	@$(call stamp)

$(BUILD)/scan.odb: $(STAMPS)/scan
	@$(call run,scan,$(OPENROAD) -no_init -exit $(FLOW)/scan.tcl)

# floorplan, pins, macros, taps
$(STAMPS)/floorplan: $(BUILD)/scan.odb $(FLOW)/floorplan.tcl $(SETUP) FORCE
	@$(call stamp)

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	@$(call run,floorplan,$(OPENROAD) -no_init -exit $(FLOW)/floorplan.tcl)

# power grid
$(STAMPS)/pdn: $(BUILD)/floorplan.odb $(FLOW)/pdn.tcl $(SETUP) FORCE
	@$(call stamp)

$(BUILD)/pdn.odb: $(STAMPS)/pdn
	@$(call run,pdn,$(OPENROAD) -no_init -exit $(FLOW)/pdn.tcl)

# global placement and scan chains
$(STAMPS)/global_place: $(BUILD)/pdn.odb $(FLOW)/global_place.tcl $(SETUP) $(SDC) FORCE
	@$(call stamp,$(FLOW_SDC))

$(BUILD)/global_place.odb: $(STAMPS)/global_place
	@$(call run,global_place,$(OPENROAD) -no_init -exit $(FLOW)/global_place.tcl)

# repair and detailed placement
$(STAMPS)/place: $(BUILD)/global_place.odb $(FLOW)/place.tcl $(SETUP) $(SDC) FORCE
	@$(call stamp,$(FLOW_SDC))

$(BUILD)/place.odb: $(STAMPS)/place
	@$(call run,place,$(OPENROAD) -no_init -exit $(FLOW)/place.tcl)

# fast corner wires, for the stages from the clock tree on
FAST_WIRE_RC := $(KIT)/wire_rc_fast.tcl
$(STAMPS)/fast_rc: scripts/wire_rc.py $(RC_RULES).min.calibre FORCE
	@$(call stamp)

$(FAST_WIRE_RC): $(STAMPS)/fast_rc
	mkdir -p $(KIT)
	$(PYTHON) scripts/wire_rc.py --corner fast $(RC_RULES).min.calibre > $@

LATE_SETUP := $(FLOW)/corners.tcl $(FAST_WIRE_RC)

# clock tree, lane capture paths and repair at both corners
$(STAMPS)/cts: $(BUILD)/place.odb $(FLOW)/cts.tcl $(SETUP) $(LATE_SETUP) $(SDC) FORCE
	@$(call stamp,$(FLOW_SDC))

$(BUILD)/cts.odb: $(STAMPS)/cts
	@$(call run,cts,$(OPENROAD) -no_init -exit $(FLOW)/cts.tcl)

# global route, repair on its parasitics, antennas
$(STAMPS)/global_route: $(BUILD)/cts.odb $(FLOW)/global_route.tcl $(FLOW)/antenna_repair.tcl $(SETUP) $(LATE_SETUP) $(SDC) FORCE
	@$(call stamp,$(FLOW_SDC))

$(BUILD)/global_route.odb: $(STAMPS)/global_route
	@$(call run,global_route,$(OPENROAD) -no_init -exit $(FLOW)/global_route.tcl)

# detailed route
$(STAMPS)/route: $(BUILD)/global_route.odb $(FLOW)/route.tcl $(FLOW)/antenna_repair.tcl $(SETUP) $(LATE_SETUP) FORCE
	@$(call stamp)

$(BUILD)/route.odb: $(STAMPS)/route
	@$(call run,route,$(OPENROAD) -no_init -exit $(FLOW)/route.tcl)

# typical corner wires, for hold repair on the routed database
TYPICAL_WIRE_RC := $(KIT)/wire_rc_typical.tcl
$(STAMPS)/typical_rc: scripts/wire_rc.py $(RC_RULES).nom.calibre FORCE
	@$(call stamp)

$(TYPICAL_WIRE_RC): $(STAMPS)/typical_rc
	mkdir -p $(KIT)
	$(PYTHON) scripts/wire_rc.py --corner typical $(RC_RULES).nom.calibre > $@

# repair of what routing left, in two sessions (eco.tcl): the first on the routed database, the second
# (eco_second.tcl) on the first one's, each a stage of its own so that a change to the second reruns only it
$(STAMPS)/eco_first: $(BUILD)/route.odb $(FLOW)/eco.tcl $(FLOW)/clock_balance.tcl $(FLOW)/antenna_repair.tcl $(FLOW)/cut_resistance.tcl $(SETUP) $(LATE_SETUP) $(TYPICAL_WIRE_RC) $(SDC) FORCE
	@$(call stamp,$(FLOW_SDC))

$(BUILD)/eco_first.odb: $(STAMPS)/eco_first
	@$(call run,eco,ECO_SESSION=first $(OPENROAD) -no_init -exit $(FLOW)/eco.tcl)

$(STAMPS)/eco: $(BUILD)/eco_first.odb $(FLOW)/eco.tcl $(FLOW)/clock_balance.tcl $(FLOW)/antenna_repair.tcl $(FLOW)/eco_second.tcl $(FLOW)/port_branches.tcl $(FLOW)/cut_resistance.tcl $(SETUP) $(LATE_SETUP) $(TYPICAL_WIRE_RC) \
  $(SDC) FORCE
	@$(call stamp,$(FLOW_SDC))

$(BUILD)/eco.odb: $(STAMPS)/eco
	@$(call run,eco_second,ECO_SESSION=second $(OPENROAD) -no_init -exit $(FLOW)/eco.tcl)

# a sizing round on the second session's database for what its route left in the clock groups
$(STAMPS)/eco_timing: $(BUILD)/eco.odb $(FLOW)/eco_timing.tcl $(FLOW)/eco.tcl $(FLOW)/clock_balance.tcl \
  $(FLOW)/port_branches.tcl $(FLOW)/antenna_repair.tcl $(FLOW)/cut_resistance.tcl $(SETUP) $(LATE_SETUP) $(TYPICAL_WIRE_RC) $(SDC) FORCE
	@$(call stamp,$(FLOW_SDC))

$(BUILD)/eco_timing.odb: $(STAMPS)/eco_timing
	@$(call run,eco_timing,$(OPENROAD) -no_init -exit $(FLOW)/eco_timing.tcl)

# fill, supplies, final database and DEF
$(STAMPS)/final: $(BUILD)/eco_timing.odb $(FLOW)/finish.tcl scripts/min_area_patches.py $(SETUP) $(LATE_SETUP) FORCE
	@$(call stamp)

$(BUILD)/final.odb $(BUILD)/final.def &: $(STAMPS)/final
	@$(call run,final,KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) $(OPENROAD) -no_init -exit $(FLOW)/finish.tcl)

# the continuous-integration run stops after global placement
ci-place: $(BUILD)/global_place.odb
	@status=0; for sdc in $(CHECK_SDCS); do \
	  CHECK_SDC=$$sdc $(OPENROAD) -no_init -exit $(FLOW)/ci_place.tcl > $(LOGS)/ci_place_$$(basename $$sdc .sdc).log 2>&1; \
	  result=$$?; sed -n '/^ci-place/,$$p' $(LOGS)/ci_place_$$(basename $$sdc .sdc).log; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status

clean-flow:
	rm -rf $(BUILD)

# own checks and reports
include mk/checks.mk
include mk/reports.mk
include mk/signoff.mk

# continuous integration: sign-off of the function, the flow through global placement and the bench at the
# smaller FIFO depths, side by side
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: ci ci-function ci-layout
ci:
	$(MAKE) -j3 ci-function ci-layout fifo-depths

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

ci-layout: ci-place
	$(MAKE) check-floorplan DB=$(BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global_place.odb
