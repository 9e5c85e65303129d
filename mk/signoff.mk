FINAL_DB ?= $(BUILD)/final.odb
FINAL_DEF ?= $(BUILD)/final.def
FINAL_GDS ?= $(BUILD)/final.gds
VIEWS ?= $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# GDS: the routed DEF with the kit's cell and macro layouts
STREAM_TECH := $(PLATFORM_DIR)/sky130hd.lyt
STREAM_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(MEMORY_KIT)/lef/$(MEMORY).lef
STREAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(MEMORY_KIT)/gds/$(MEMORY).gds

.PHONY: gds picture views signoff signoff-only

gds: $(FINAL_GDS)

$(STAMPS)/gds: $(FINAL_DEF) scripts/stream_gds.py $(STREAM_TECH) $(STREAM_LEFS) $(STREAM_GDS) FORCE
	@$(call stamp,$(FINAL_GDS))

$(FINAL_GDS): $(STAMPS)/gds
	@$(call run,gds,$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(FINAL_DEF) --tech $(STREAM_TECH) \
	  $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) --output $@)

# pictures for the README: the layout, and the clock nets and tree cells over the macros
picture: $(BUILD)/layout.png $(BUILD)/clock_tree.png

$(BUILD)/layout.png: $(FINAL_GDS) scripts/layout_picture.py
	@$(call run,picture,$(KLAYOUT_PYTHON) scripts/layout_picture.py $< --output $@)

$(BUILD)/clock_tree.png: $(FINAL_DB) scripts/clock_picture.tcl
	@$(call run,clock_picture,PICTURE_DB=$< PICTURE_OUT=$@ $(OPENROAD) -no_init -exit scripts/clock_picture.tcl)

# hand-off views
VIEW_MODES := func shift
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_ABSTRACT := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_CAPTURE := $(VIEWS)/$(DESIGN)_capture_budget.txt
VIEW_CHAINS := $(VIEWS)/$(DESIGN)_scan_chains.txt
HANDOFF_CHECK := $(REPORTS)/handoff_sdc.txt

views: $(VIEWS)/$(DESIGN).gds $(VIEW_ABSTRACT) $(VIEW_TIMING) $(VIEW_SDCS) $(VIEW_CAPTURE) $(VIEW_CHAINS) $(HANDOFF_CHECK)

$(STAMPS)/views_gds: $(FINAL_GDS) FORCE
	@$(call stamp,$(VIEWS))

$(VIEWS)/$(DESIGN).gds: $(STAMPS)/views_gds
	@mkdir -p $(VIEWS)
	cp $(FINAL_GDS) $@

$(STAMPS)/views: $(FINAL_DB) $(FLOW)/views.tcl $(FLOW)/cut_resistance.tcl $(FLOW)/setup.tcl $(MEMORY_VIEWS) FORCE
	@$(call stamp,$(VIEWS))

$(VIEW_ABSTRACT) &: $(STAMPS)/views
	@mkdir -p $(VIEWS)
	@$(call run,views_abstract,VIEW_DB=$(FINAL_DB) VIEW_DIR=$(VIEWS) VIEW_CORNER= \
	  $(OPENROAD) -no_init -exit $(FLOW)/views.tcl)

# parasitics, one session a corner
$(VIEWS)/$(DESIGN)_%.spef: $(STAMPS)/views
	@mkdir -p $(VIEWS)
	@$(call run,views_spef_$*,VIEW_DB=$(FINAL_DB) VIEW_DIR=$(VIEWS) VIEW_CORNER=$* \
	  $(OPENROAD) -no_init -exit $(FLOW)/views.tcl)

# timing model from the plain functional SDC
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_func_%.sdc $(VIEWS)/$(DESIGN)_%.spef
	@$(call run,views_lib_$*,VIEW_DB=$(FINAL_DB) VIEW_DIR=$(VIEWS) VIEW_CORNER=$* VIEW_SDC=$< \
	  $(OPENROAD) -no_init -exit $(FLOW)/views.tcl)

# plain SDC of each mode and corner, mean clock arrivals as numbers, and the port slacks of the SDC it came from
SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_SLACKS := $(REPORTS)/handoff_sdc
STA ?= sta

define view_sdc_rules
$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc $(HANDOFF_SLACKS)/$(1)_$(2)_block.txt &: constraints/$(DESIGN)_$(1).sdc $(SDC) \
    $(VIEWS)/$(DESIGN)_$(2).spef scripts/handoff_sdc.tcl scripts/port_slacks.tcl
	@mkdir -p $(HANDOFF_SLACKS)
	@$$(call run,views_sdc_$(1)_$(2),VIEW_DB=$(FINAL_DB) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$$< \
	  VIEW_SDC_HELPER=$(SDC_HELPER) VIEW_SPEF=$(VIEWS)/$(DESIGN)_$(2).spef VIEW_OUT=$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc \
	  VIEW_SLACKS=$(HANDOFF_SLACKS)/$(1)_$(2)_block.txt $(OPENROAD) -no_init -exit scripts/handoff_sdc.tcl)

# the same ports in a fresh session on the views alone
$(HANDOFF_SLACKS)/$(1)_$(2)_views.txt: $(VIEWS)/$(DESIGN)_$(1)_$(2).sdc $(VIEWS)/$(DESIGN)_$(2).spef $(VIEW_ABSTRACT) \
    scripts/handoff_check.tcl scripts/port_slacks.tcl
	@$$(call run,views_check_$(1)_$(2),VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$$< VIEW_NETLIST=$(VIEWS)/$(DESIGN).v \
	  VIEW_MEMORY_LIB=$(MEMORY_KIT)/lib/$(MEMORY)_TT_1p8V_25C.lib VIEW_SPEF=$(VIEWS)/$(DESIGN)_$(2).spef \
	  VIEW_SLACKS=$$@ $(STA) -no_init -threads $(THREADS) -exit scripts/handoff_check.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_rules,$(mode),$(corner)))))

# every port slack the same with and without the helper
$(HANDOFF_CHECK): scripts/compare_port_slacks.py \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,block views,$(HANDOFF_SLACKS)/$(mode)_$(corner)_$(side).txt)))
	$(PYTHON) $^ --output $@

# capture budget on the views' parasitics and plain SDC
$(REPORTS)/capture_budget/views_%.txt: DB = $(FINAL_DB)
$(REPORTS)/capture_budget/views_%.txt: $(VIEWS)/$(DESIGN)_func_%.sdc $(VIEWS)/$(DESIGN)_%.spef \
    scripts/capture_budget.tcl scripts/corner_session.tcl
	@mkdir -p $(dir $@)
	@$(call measure,CHECK_CORNER=$* CHECK_SDC=$< CHECK_SPEF=$(VIEWS)/$(DESIGN)_$*.spef,scripts/capture_budget.tcl,$@)

# a missed budget still gives the view, which the capture-budget check then fails
$(VIEW_CAPTURE): scripts/capture_budget.py $(foreach corner,$(REPORT_CORNERS),$(REPORTS)/capture_budget/views_$(corner).txt)
	$(PYTHON) $^ --output $@ > /dev/null || [ $$? -eq 1 ]

# chain order as stitched
$(VIEW_CHAINS): $(BUILD)/scan_chains.txt
	@mkdir -p $(VIEWS)
	{ echo "# generated by $(FLOW)/global_place.tcl, order 0 next to scan_in"; cat $<; } > $@

# sign-off: the command and the project's own checks, each run even when an earlier one failed
SIGNOFF_LOGS := $(LOGS)/signoff
SIGNOFF_SPEFS := SPEF_SLOW=$(VIEWS)/$(DESIGN)_ss_100C_1v60.spef SPEF_FAST=$(VIEWS)/$(DESIGN)_ff_n40C_1v95.spef \
  SPEF_TYPICAL=$(VIEWS)/$(DESIGN)_tt_025C_1v80.spef
# views come from the final database and GDS as they stand
KEEP_LAYOUT := -o $(FINAL_DB) -o $(FINAL_DEF) -o $(FINAL_GDS)

define signoff_checks
mkdir -p $(SIGNOFF_LOGS); failed=""; summary=""; \
check() { \
  name=$$1; shift; log=$(SIGNOFF_LOGS)/$$name.log; start=$$(date +%s); echo "signoff: $$name, log in $$log"; \
  if "$$@" > $$log 2>&1; then result=PASS; else result=FAIL; failed="$$failed $$name"; tail -15 $$log; fi; \
  summary="$$summary$$(printf '%-16s %s %6d s  %s' $$name $$result $$(( $$(date +%s) - start )) $$log)\n"; \
}; \
verdict() { signoff run $(SIGNOFF_CONFIG) --record && grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff-run.log; }; \
check views $(MAKE) --no-print-directory -j4 $(KEEP_LAYOUT) views; \
check signoff-run verdict; \
check scan-sim $(MAKE) --no-print-directory scan-sim SCAN_DATABASE=$(FINAL_DB); \
check scan-idle $(MAKE) --no-print-directory scan-idle SCAN_IDLE_DATABASE=$(FINAL_DB); \
check reset-sim $(MAKE) --no-print-directory reset-sim RESET_NETLIST=$(VIEWS)/$(DESIGN).v; \
check capture-budget $(MAKE) --no-print-directory capture-budget DB=$(FINAL_DB) $(SIGNOFF_SPEFS); \
check clock-report $(MAKE) --no-print-directory clock-report DB=$(FINAL_DB) $(SIGNOFF_SPEFS); \
check check-floorplan $(MAKE) --no-print-directory check-floorplan DB=$(FINAL_DB); \
echo; grep -h '^SIGNOFF [A-Z]*' $(SIGNOFF_LOGS)/signoff-run.log | tail -1; printf "$$summary"; \
if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; echo "signed off"
endef

signoff: final gds
	@$(signoff_checks)

signoff-only:
	@$(signoff_checks)
