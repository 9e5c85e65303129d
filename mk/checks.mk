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

# scan inputs idle in functional mode, the proof behind their exceptions in that mode
SCAN_IDLE_DATABASE ?= $(BUILD)/final.odb
SCAN_IDLE_FAULT ?=

scan-idle:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(SCAN_IDLE_DATABASE) CHECK_FAULT=$(SCAN_IDLE_FAULT) $(OPENROAD) -no_init -exit scripts/scan_idle.tcl \
	  > $(CHECKS)/scan_idle$(if $(SCAN_IDLE_FAULT),_$(SCAN_IDLE_FAULT)).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|planted|scan-idle|Error)' $(CHECKS)/scan_idle$(if $(SCAN_IDLE_FAULT),_$(SCAN_IDLE_FAULT)).log; \
	  exit $$status

# the bench's reset_release and restart runs on copies of the RTL with FIFO_DEPTH at 8 and 16, built and run
# as sign-off runs the bench, because the bench cannot override the package's depth of 32
FIFO_DEPTHS ?= 8 16
FIFO_DEPTH_TESTS ?= reset_release restart
FIFO_DEPTH_WORK ?= $(CHECKS)/fifo_depths
FIFO_DEPTH_THREADS ?= 2

fifo-depths:
	$(PYTHON) scripts/fifo_depths.py --depths $(FIFO_DEPTHS) --tests $(FIFO_DEPTH_TESTS) --work $(FIFO_DEPTH_WORK) \
	  --threads $(FIFO_DEPTH_THREADS)

.PHONY: scan-sim reset-sim scan-idle fifo-depths
