REPORTS := $(BUILD)/reports
REPORT_THREADS ?= 2
REPORT_CORNERS := ss_100C_1v60 ff_n40C_1v95
REPORT_MODES := func shift

# extracted parasitics per corner, else estimates from placement
SPEF_SLOW ?=
SPEF_FAST ?=
SPEF_TYPICAL ?=
spef_of = $(if $(findstring ss_,$(1)),$(SPEF_SLOW),$(if $(findstring tt_,$(1)),$(SPEF_TYPICAL),$(SPEF_FAST)))

# one openroad session: environment, script, measurement file
measure = rm -f $(3); CHECK_DB=$(DB) CHECK_KIT=$(KIT) CHECK_THREADS=$(REPORT_THREADS) CHECK_OUT=$(3) $(1) \
  $(OPENROAD) -no_init -exit $(2) > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }

# capture budget per lane, one session a corner
capture-budget: DB ?= $(BUILD)/final.odb
capture-budget: $(foreach corner,$(REPORT_CORNERS),$(REPORTS)/capture_budget/$(corner).txt)
	$(PYTHON) scripts/capture_budget.py $^ --output $(REPORTS)/capture_budget.txt

$(REPORTS)/capture_budget/%.txt: FORCE
	@mkdir -p $(dir $@)
	@$(call measure,CHECK_CORNER=$* CHECK_SDC=constraints/$(DESIGN)_func.sdc CHECK_SPEF=$(call spef_of,$*),scripts/capture_budget.tcl,$@)

# clock insertion and skew, one session a mode and corner
clock-report: DB ?= $(BUILD)/final.odb
clock-report: $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORTS)/clocks/$(mode)_$(corner).txt)) \
    $(REPORTS)/clocks/func_tt_025C_1v80.txt
	$(PYTHON) scripts/clock_report.py $^ --output $(REPORTS)/clocks.txt

$(REPORTS)/clocks/%.txt: FORCE
	@mkdir -p $(dir $@)
	@mode=$(word 1,$(subst _, ,$*)); \
	$(call measure,CHECK_MODE=$$mode CHECK_CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) \
	  CHECK_SDC=constraints/$(DESIGN)_$$mode.sdc CHECK_SPEF=$(call spef_of,$*),scripts/clock_report.tcl,$@)

# floorplan and scan targets on the placed design and the flow settings
CHAINS ?= $(BUILD)/scan_chains.txt
FLOORPLAN_SETTINGS ?=

check-floorplan: DB ?= $(BUILD)/global_place.odb
check-floorplan: $(filter $(REPORTS)/cases/%,$(CHAINS))
	@mkdir -p $(REPORTS)
	CHECK_DB=$(DB) CHECK_CHAINS=$(CHAINS) CHECK_SETTINGS=$(FLOORPLAN_SETTINGS) CHECK_NETLIST=$(BUILD)/synth.v \
	  CHECK_UNITS=$(REPORTS)/synth_units.txt CHECK_THREADS=$(REPORT_THREADS) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check-floorplan|Error)' $(REPORTS)/check_floorplan.log; \
	  [ $$status -eq 0 ] || { echo "check-floorplan failed, log in $(REPORTS)/check_floorplan.log"; exit 1; }

# chain lists with a planted fault, made from the current list
$(REPORTS)/cases/%.txt: tests/cases/%.awk FORCE
	@mkdir -p $(dir $@)
	awk -f $< $(BUILD)/scan_chains.txt > $@

.PHONY: capture-budget clock-report check-floorplan
