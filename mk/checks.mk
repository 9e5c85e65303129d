CHECKS := build/checks
CHECK_THREADS ?= 4

# scan shift through every chain of the placed design
SCAN_DATABASE ?= $(BUILD)/place.odb
CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_EDIT ?=

# the checks read what the flow left and fail on a missing file, so they name no flow stage as a prerequisite
scan-sim: $(filter $(CHECKS)/cases/%,$(CHAINS))
	$(PYTHON) scripts/scan_sim.py --database $(SCAN_DATABASE) --chains $(CHAINS) \
	  $(if $(SCAN_EDIT),--edit $(SCAN_EDIT)) --work $(CHECKS)/scan_sim --threads $(CHECK_THREADS)

# chain lists with a planted fault, made from the current list
$(CHECKS)/cases/%.txt: tests/cases/%.awk FORCE
	mkdir -p $(dir $@)
	awk -f $< $(BUILD)/scan_chains.txt > $@

# four-state reset on the RTL and the synthesized netlist
RESET_NETLIST ?= $(BUILD)/synth.v
RESET_PLUSARGS ?=

reset-sim:
	$(PYTHON) scripts/reset_sim.py --rtl --netlist $(RESET_NETLIST) --work $(CHECKS)/reset_sim \
	  $(if $(RESET_PLUSARGS),--plusargs "$(RESET_PLUSARGS)")

.PHONY: scan-sim reset-sim
