# Belfry-CPD build

DESIGN := belfry_cpd
FLOW := build/flow
THREADS := 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
export DESIGN THREADS PLATFORM_DIR

include tools/tools.mk

RTL_DIR ?= rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*))
FLOW_COMMON := flow/settings.tcl flow/setup.tcl tools/tools.mk
LIBERTY := $(sort $(filter-out %_FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: all synth floorplan place ci-flow ci ci-bench model-tests signoff own-checks checks equivalence early picture cts hold scan_hold route eco slew final \
	check-scripts clean-flow FORCE

all: place

# Content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a
# stage reruns when the content of its inputs changes and never for a date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(THREADS) $(PLATFORM_DIR)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) inputs changed"; fi
endef

# Stages of the flow
# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
$(FLOW)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))
# The RTL is copied first, so the equivalence reference reads exactly what synthesis read.
$(FLOW)/synth/$(DESIGN).synth.v: $(FLOW)/synth/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	rm -rf $(@D)/stages $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	STAGE_DIR=$(@D) RTL_FILES="$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES)))" BELFRY_CORNER=slow $(call RUN_SYNTH,$(@D))
	@$(call SYNTH_SUMMARY,$(@D))
synth: $(FLOW)/synth/$(DESIGN).synth.v

# Floorplan, power grid and scan swap
FLOORPLAN_INPUTS := $(FLOW)/synth/$(DESIGN).synth.v $(CONSTRAINTS) $(FLOW_COMMON) \
	flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl runs/handoff/footprint-1.0.txt
$(FLOW)/floorplan/inputs.sha256: $(FLOW)/synth/$(DESIGN).synth.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))
$(FLOW)/floorplan/$(DESIGN).odb: $(FLOW)/floorplan/inputs.sha256
	$(call RUN_PNR,$(@D),flow/floorplan.tcl)
	@cat $(@D)/floorplan.txt
floorplan: $(FLOW)/floorplan/$(DESIGN).odb

# Global placement, scan stitching and the placement checks
PLACE_INPUTS := $(FLOW)/floorplan/$(DESIGN).odb $(CONSTRAINTS) $(FLOW_COMMON) \
	flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report_timing.tcl flow/checks.tcl
$(FLOW)/place/inputs.sha256: $(FLOW)/floorplan/$(DESIGN).odb FORCE
	$(call content_stamp,$(PLACE_INPUTS))
$(FLOW)/place/$(DESIGN).def: $(FLOW)/place/inputs.sha256
	$(call RUN_PNR,$(@D),flow/place.tcl) || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/timing.txt
place: $(FLOW)/place/$(DESIGN).def

# Clock tree and setup repair against the built tree
CTS_INPUTS := $(FLOW)/place/$(DESIGN).def $(CONSTRAINTS) $(FLOW_COMMON) \
	flow/cts.tcl flow/report_timing.tcl flow/report_clock.tcl
$(FLOW)/cts/inputs.sha256: $(FLOW)/place/$(DESIGN).def FORCE
	$(call content_stamp,$(CTS_INPUTS))
$(FLOW)/cts/$(DESIGN).def: $(FLOW)/cts/inputs.sha256
	$(call RUN_PNR,$(@D),flow/cts.tcl) || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/timing.txt $(@D)/clock.txt
cts: $(FLOW)/cts/$(DESIGN).def

# Hold repair at FF
HOLD_INPUTS := $(FLOW)/cts/$(DESIGN).def $(CONSTRAINTS) $(FLOW_COMMON) flow/hold.tcl flow/report_timing.tcl
$(FLOW)/hold/inputs.sha256: $(FLOW)/cts/$(DESIGN).def FORCE
	$(call content_stamp,$(HOLD_INPUTS))
$(FLOW)/hold/$(DESIGN).def: $(FLOW)/hold/inputs.sha256
	BELFRY_CORNER=fast $(call RUN_PNR,$(@D),flow/hold.tcl) || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/timing.txt
hold: $(FLOW)/hold/$(DESIGN).def

# Hold repair in scan shift at FF
SCAN_HOLD_INPUTS := $(FLOW)/hold/$(DESIGN).def $(CONSTRAINTS) $(FLOW_COMMON) flow/scan_hold.tcl flow/report_timing.tcl
$(FLOW)/scan_hold/inputs.sha256: $(FLOW)/hold/$(DESIGN).def FORCE
	$(call content_stamp,$(SCAN_HOLD_INPUTS))
$(FLOW)/scan_hold/$(DESIGN).def: $(FLOW)/scan_hold/inputs.sha256
	BELFRY_CORNER=fast $(call RUN_PNR,$(@D),flow/scan_hold.tcl) || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/shift_timing.txt
scan_hold: $(FLOW)/scan_hold/$(DESIGN).def

# Global and detailed routing, extraction and the routed reports
ROUTE_INPUTS := $(FLOW)/scan_hold/$(DESIGN).def $(CONSTRAINTS) $(FLOW_COMMON) tools/pnr_hooks.tcl \
	flow/route.tcl flow/report_timing.tcl flow/report_clock.tcl
$(FLOW)/route/inputs.sha256: $(FLOW)/scan_hold/$(DESIGN).def FORCE
	$(call content_stamp,$(ROUTE_INPUTS))
$(FLOW)/route/$(DESIGN).def: $(FLOW)/route/inputs.sha256
	$(call RUN_PNR,$(@D),flow/route.tcl) || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/timing.txt $(@D)/clock.txt
route: $(FLOW)/route/$(DESIGN).def

# Hold ECO at FF on the routed block
ECO_INPUTS := $(FLOW)/route/$(DESIGN).def $(CONSTRAINTS) $(FLOW_COMMON) tools/pnr_hooks.tcl \
	flow/eco.tcl flow/report_timing.tcl
$(FLOW)/eco/inputs.sha256: $(FLOW)/route/$(DESIGN).def FORCE
	$(call content_stamp,$(ECO_INPUTS))
$(FLOW)/eco/$(DESIGN).def: $(FLOW)/eco/inputs.sha256
	BELFRY_CORNER=fast $(call RUN_PNR,$(@D),flow/eco.tcl) || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/timing.txt
eco: $(FLOW)/eco/$(DESIGN).def

# Hold ECO in scan shift at FF on the routed block
SCAN_ECO_INPUTS := $(FLOW)/eco/$(DESIGN).def $(CONSTRAINTS) $(FLOW_COMMON) tools/pnr_hooks.tcl \
	flow/scan_eco.tcl flow/report_timing.tcl
$(FLOW)/scan_eco/inputs.sha256: $(FLOW)/eco/$(DESIGN).def FORCE
	$(call content_stamp,$(SCAN_ECO_INPUTS))
$(FLOW)/scan_eco/$(DESIGN).def: $(FLOW)/scan_eco/inputs.sha256
	BELFRY_CORNER=fast $(call RUN_PNR,$(@D),flow/scan_eco.tcl) || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/shift_timing.txt
scan_eco: $(FLOW)/scan_eco/$(DESIGN).def

# Slew ECO at SS on the routed block
SLEW_INPUTS := $(FLOW)/scan_eco/$(DESIGN).def $(CONSTRAINTS) $(FLOW_COMMON) tools/pnr_hooks.tcl \
	flow/slew.tcl flow/report_timing.tcl
$(FLOW)/slew/inputs.sha256: $(FLOW)/scan_eco/$(DESIGN).def FORCE
	$(call content_stamp,$(SLEW_INPUTS))
$(FLOW)/slew/$(DESIGN).def: $(FLOW)/slew/inputs.sha256
	$(call RUN_PNR,$(@D),flow/slew.tcl) || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/timing.txt
slew: $(FLOW)/slew/$(DESIGN).def

# Final views: routed DEF and GDS, functional timing at SS, TT and FF, scan shift at SS and FF,
# the clock trunk and Vt reports
ROUTED := $(FLOW)/slew
TRUNK_NETS := $(FLOW)/route/trunk_nets.txt
FINAL := $(FLOW)/final
$(FINAL)/$(DESIGN).def: $(ROUTED)/$(DESIGN).def
	mkdir -p $(@D)
	cp $< $@
$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def flow/gds.py
	GDS_DEF=$< GDS_OUT=$@ $(RUN_LAYOUT_SCRIPT) flow/gds.py > $(FINAL)/gds.log 2>&1 || { tail -5 $(FINAL)/gds.log; exit 1; }
$(FINAL)/%_timing.txt: $(ROUTED)/$(DESIGN).def flow/report_corner.tcl
	mkdir -p $(@D)
	BELFRY_CORNER=$* $(call RUN_PNR,$(@D),flow/report_corner.tcl) || { tail -20 $(@D)/log.txt; exit 1; }
	mv $(@D)/log.txt $(@D)/$*_log.txt
$(FINAL)/shift_%_timing.txt: $(ROUTED)/$(DESIGN).def flow/report_corner.tcl
	mkdir -p $(@D)
	BELFRY_MODE=shift BELFRY_CORNER=$* $(call RUN_PNR,$(@D),flow/report_corner.tcl) || { tail -20 $(@D)/log.txt; exit 1; }
	mv $(@D)/log.txt $(@D)/shift_$*_log.txt
final: $(FINAL)/$(DESIGN).gds $(FINAL)/slow_timing.txt $(FINAL)/fast_timing.txt $(FINAL)/typical_timing.txt \
	$(FINAL)/shift_slow_timing.txt $(FINAL)/shift_fast_timing.txt
	cat $(FINAL)/slow_timing.txt $(FINAL)/fast_timing.txt
	python3 scripts/report_clock_trunk.py $(FINAL)/$(DESIGN).def $(TRUNK_NETS) | tee $(FINAL)/clock_trunk.txt
	python3 scripts/check_vt.py $(FINAL)/$(DESIGN).def

# Equivalence of the placed netlist with the RTL
EQUIV := $(FLOW)/equivalence
$(EQUIV)/inputs.sha256: $(FLOW)/place/$(DESIGN).def FORCE
	$(call content_stamp,$(FLOW)/place/$(DESIGN).v $(FLOW)/synth/$(DESIGN).synth.v $(EQUIV_JOB) tools/tools.mk flow/functional_netlist.tcl)
$(EQUIV)/passed: $(EQUIV)/inputs.sha256
	rm -rf $(EQUIV)/inputs $(EQUIV)/report.json $(EQUIV)/passed
	mkdir -p $(EQUIV)/inputs
	$(call RUN_REFERENCE,$(EQUIV)/inputs,$(LIBERTY),$(FLOW)/synth/rtl/*.sv)
	cp -r $(FLOW)/synth/stages $(EQUIV)/inputs/stages
	NETLIST_OUT=$(EQUIV)/inputs/netlist.v $(call RUN_PNR,$(EQUIV)/inputs,flow/functional_netlist.tcl)
	$(call RUN_EQUIV,$(EQUIV),$(LIBERTY))
	@tail -3 $(EQUIV)/log.txt
	touch $@
equivalence: $(EQUIV)/passed

# Early sign-off of the placed layout
early: $(FLOW)/place/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place/$(DESIGN).def

# Floorplan and scan targets
checks: $(FLOW)/place/$(DESIGN).def
	python3 scripts/check_floorplan.py $(FLOW)/place/$(DESIGN).def $(FLOW)/place/scan_chains.txt
	python3 scripts/check_vt.py $(FLOW)/place/$(DESIGN).def
	python3 scripts/check_utilization.py $(FLOW)/place/$(DESIGN).def

# Self-tests of the check scripts on bad inputs
check-scripts:
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_vt.py --self-test
	python3 scripts/check_utilization.py --self-test
	python3 scripts/check_spares.py --self-test
	python3 scripts/drc_windows.py --self-test
	python3 scripts/report_clock_trunk.py --self-test
	python3 scripts/check_insertion.py --self-test
	python3 scripts/worst_paths.py --self-test
	python3 scripts/macro_power.py --self-test
	python3 scripts/check_abstract.py --self-test
	python3 scripts/handoff.py --self-test
	python3 scripts/prove_value_mask.py --self-test
	python3 scripts/compare_abstract.py --self-test
	python3 scripts/boundary_sweep.py --self-test
	$(SIM_ENV) python3 scripts/reset_check.py --rtl $(RTL_DIR) --self-test --work $(DFT)/check_scripts

# Continuous integration part of the flow
ci-flow: place equivalence early checks

# Reference model self-tests
model-tests:
	python3 -m pytest model -q

# Sign-off groups that need only the sources; coverage joined at RTL freeze
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

ci: model-tests check-scripts ci-bench ci-flow

# Whole sign-off from a clean build
# The project's checks run even when the sign-off fails, and either failure fails the target.
# SIGNOFF_FLAGS passes options such as --record to the sign-off run.
SIGNOFF_FLAGS ?=
signoff: clean-flow
	$(MAKE) final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Project checks of the routed block
# Every check runs, and the target fails at the end if any of them failed.
OWN_CHECKS := scan-shift reset-check netlist-self-tests clock-stages footprint
PLACED_DEF := $(FLOW)/place/$(DESIGN).def
own-checks: final
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	python3 scripts/check_vt.py $(FINAL)/$(DESIGN).def || status=1; \
	python3 scripts/check_utilization.py $(FINAL)/$(DESIGN).def || status=1; \
	python3 scripts/check_spares.py $(PLACED_DEF) $(FINAL)/$(DESIGN).def || status=1; \
	python3 scripts/report_clock_trunk.py $(FINAL)/$(DESIGN).def $(TRUNK_NETS) || status=1; \
	exit $$status

# Clock tree stages at SS, TT and FF, and the insertion check
CLOCK_STAGES := $(foreach corner,slow typical fast,$(FINAL)/$(corner)_clock_stages.txt)
$(FINAL)/%_clock_stages.txt: $(ROUTED)/$(DESIGN).def flow/report_clock_stages.tcl
	mkdir -p $(@D)
	BELFRY_CORNER=$* $(call RUN_PNR,$(@D),flow/report_clock_stages.tcl) || { tail -20 $(@D)/log.txt; exit 1; }
	mv $(@D)/log.txt $(@D)/$*_stages_log.txt
# The chip balanced its neighbours against release 1.0's mean core insertion (run r32), so a
# later release keeps its mean within 10 ps of it at SS and FF.
RELEASE_INSERTION := slow=286.0,fast=168.8
clock-stages: $(CLOCK_STAGES)
	status=0; python3 scripts/check_insertion.py --release-mean $(RELEASE_INSERTION) $(CLOCK_STAGES) \
		> $(FINAL)/insertion.txt || status=1; \
		cat $(FINAL)/insertion.txt; exit $$status

# Gate-level checks: scan shift through every chain of the routed netlist, and no unknown
# control output after a reset from X, on the RTL and the routed netlist
DFT := build/dft
ROUTED_NETLIST := $(ROUTED)/$(DESIGN).v
SCAN_CHAINS := $(FLOW)/place/scan_chains.txt
SIM_SEED := 1
SIM_ENV = SIM_RUN='$(RUN_SIM)' SIM_ARGUMENTS='$(SIM_ARGUMENTS)' SIM_NETLIST_OPTIONS='$(SIM_NETLIST_OPTIONS)'
SIM_COMMON := scripts/netlist_sim.py tools/tools.mk rtl/models/fakeregfile_128x64.sv
.PHONY: scan-shift reset-check reset-check-rtl netlist-self-tests clock-stages

# The router writes the netlist together with its DEF
$(ROUTED_NETLIST): $(ROUTED)/$(DESIGN).def ;

$(DFT)/scan_shift/inputs.sha256: $(ROUTED_NETLIST) FORCE
	$(call content_stamp,$(ROUTED_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py $(SIM_COMMON))
$(DFT)/scan_shift/passed: $(DFT)/scan_shift/inputs.sha256
	$(SIM_ENV) python3 scripts/scan_shift.py $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) --work $(@D)/run --seed $(SIM_SEED)
	touch $@
scan-shift: $(DFT)/scan_shift/passed

CHECK_RTL_DIR ?= $(RTL_DIR)
$(DFT)/reset_rtl/inputs.sha256: FORCE
	$(call content_stamp,$(sort $(wildcard $(CHECK_RTL_DIR)/*.sv)) scripts/reset_check.py $(SIM_COMMON))
$(DFT)/reset_rtl/passed: $(DFT)/reset_rtl/inputs.sha256
	$(SIM_ENV) python3 scripts/reset_check.py --rtl $(CHECK_RTL_DIR) --work $(@D) --seed $(SIM_SEED)
	touch $@
reset-check-rtl: $(DFT)/reset_rtl/passed

$(DFT)/reset_netlist/inputs.sha256: $(ROUTED_NETLIST) FORCE
	$(call content_stamp,$(ROUTED_NETLIST) scripts/reset_check.py $(SIM_COMMON))
$(DFT)/reset_netlist/passed: $(DFT)/reset_netlist/inputs.sha256
	$(SIM_ENV) python3 scripts/reset_check.py --netlist $(ROUTED_NETLIST) --work $(@D) --seed $(SIM_SEED)
	touch $@
reset-check: reset-check-rtl $(DFT)/reset_netlist/passed

# Cut a chain and take a reset away in copies of the routed netlist; both checks must fail
$(DFT)/self_tests/inputs.sha256: $(ROUTED_NETLIST) FORCE
	$(call content_stamp,$(ROUTED_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py scripts/reset_check.py $(SIM_COMMON))
$(DFT)/self_tests/passed: $(DFT)/self_tests/inputs.sha256
	$(SIM_ENV) python3 scripts/scan_shift.py $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) --work $(@D)/scan \
		--seed $(SIM_SEED) --self-test
	$(SIM_ENV) python3 scripts/reset_check.py --netlist $(ROUTED_NETLIST) --work $(@D)/reset --seed $(SIM_SEED) --self-test
	touch $@
netlist-self-tests: $(DFT)/self_tests/passed

# Layout picture of the routed block
picture: $(FINAL)/$(DESIGN).def
	PICTURE_DEF=$(FINAL)/$(DESIGN).def PICTURE_PNG=$(FINAL)/layout.png QT_QPA_PLATFORM=offscreen \
		$(RUN_PICTURE) flow/picture.tcl > $(FINAL)/picture.log 2>&1
	convert $(FINAL)/layout.png -resize 800x -colors 64 doc/layout.png

# Block views for chip integration
# The views come from the routed, filled database and the sign-off extraction. Each corner's
# timing view is written in a session of its own, because with several corners loaded the
# fast view took the slow clock-to-output, which hides hold at the top.
VIEWS := build/views
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := SS TT FF
VIEW_CHECK_CORNERS := SS FF
VIEW_MODES := func shift
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics
ROUTED_DB := $(ROUTED)/$(DESIGN).odb
view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .odb .lef .v .pg.v \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).sdc)))
VIEW_CHECKS := $(VIEWS)/abstract_check.txt $(VIEWS)/footprint_check.txt \
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEWS)/view_check_$(corner).txt)
.PHONY: views handoff layout-views layout-handoff footprint

# Set the view threads
# THREADS is part of the stage stamps, so it changes for these targets alone and the routed
# stages are reused as they stand.
VIEW_THREADS := 4
$(VIEWS)/%: private THREADS = $(VIEW_THREADS)

# The router writes the database together with its DEF
$(ROUTED_DB): $(ROUTED)/$(DESIGN).def ;

$(VIEWS)/$(DESIGN).gds: $(FINAL)/$(DESIGN).gds
	mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(DESIGN).odb: $(ROUTED_DB)
	mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v &: $(ROUTED_DB) flow/write_abstract.tcl $(FLOW_COMMON)
	mkdir -p $(VIEW_WORK)/abstract
	VIEWS_DIR=$(VIEWS) $(call RUN_PNR,$(VIEW_WORK)/abstract,flow/write_abstract.tcl) || \
		{ tail -20 $(VIEW_WORK)/abstract/log.txt; exit 1; }
$(VIEWS)/abstract_check.txt: $(VIEWS)/$(DESIGN).lef $(FINAL)/$(DESIGN).def scripts/check_abstract.py
	python3 scripts/check_abstract.py $< $(FINAL)/$(DESIGN).def > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# Footprint of release 1.0
# The chip has placed four copies of 1.0, so every later abstract must keep its outline and
# each signal pin's layer, shape, edge and order. The reference is checked on broken copies
# of itself first, so that a check which cannot fail never passes.
FOOTPRINT := runs/handoff/footprint-1.0.txt
$(VIEWS)/footprint_check.txt: $(VIEWS)/$(DESIGN).lef $(FOOTPRINT) scripts/compare_abstract.py
	python3 scripts/compare_abstract.py --self-test $(FOOTPRINT) > $@.new || { cat $@.new; exit 1; }
	python3 scripts/compare_abstract.py $< $(FOOTPRINT) >> $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@
footprint: $(VIEWS)/footprint_check.txt

# Sign-off extraction
# The views take the sign-off's own SPEF. A missing one stops the build, as no other
# extraction may stand in for it.
$(SIGNOFF_SPEF)/%.spef:
	@echo "views: $@ is missing; the timing group of sign-off extracts it (signoff run $(SIGNOFF_CONFIG) --only parasitics -j 4 --out DIR, then make views SIGNOFF_OUT=DIR)"
	@exit 1
$(VIEWS)/$(DESIGN)_%.spef: $(SIGNOFF_SPEF)/%.spef
	mkdir -p $(@D)
	cp $< $@

# Timing views, one corner to a session
$(VIEWS)/$(DESIGN)_%.lib: $(ROUTED_DB) $(SIGNOFF_SPEF)/%.spef flow/write_liberty.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	mkdir -p $(VIEW_WORK)/liberty_$*
	BELFRY_CORNER=$(call view_corner,$*) VIEW_SPEF=$(SIGNOFF_SPEF)/$*.spef VIEWS_DIR=$(VIEWS) \
		$(call RUN_PNR,$(VIEW_WORK)/liberty_$*,flow/write_liberty.tcl) || { tail -20 $(VIEW_WORK)/liberty_$*/log.txt; exit 1; }

# Constraints of each mode, written whole at each corner
define view_sdc
$(VIEWS)/$(DESIGN)_$(1)_%.sdc: $(ROUTED_DB) $(SIGNOFF_SPEF)/%.spef flow/write_sdc.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	mkdir -p $(VIEW_WORK)/sdc_$(1)_$$*
	BELFRY_MODE=$(1) BELFRY_CORNER=$$(call view_corner,$$*) VIEW_SPEF=$(SIGNOFF_SPEF)/$$*.spef VIEWS_DIR=$(VIEWS) \
		$$(call RUN_PNR,$(VIEW_WORK)/sdc_$(1)_$$*,flow/write_sdc.tcl) || { tail -20 $(VIEW_WORK)/sdc_$(1)_$$*/log.txt; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))

# View check
# The block's port slack on its routed database, then the view as a black box with the same
# budgets, and the same check on a copy of the view with one arc shifted, which must fail.
$(VIEW_WORK)/check/block_%.txt: $(ROUTED_DB) $(SIGNOFF_SPEF)/%.spef flow/check_views.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	mkdir -p $(@D)
	BELFRY_CORNER=$(call view_corner,$*) VIEW_SPEF=$(SIGNOFF_SPEF)/$*.spef VIEW_CHECK_OUT=$@ \
		$(call RUN_PNR,$(VIEW_WORK)/check,flow/check_views.tcl) || { tail -20 $(VIEW_WORK)/check/log.txt; exit 1; }
	mv $(VIEW_WORK)/check/log.txt $(VIEW_WORK)/check/block_$*.log
.SECONDARY: $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_WORK)/check/block_$(corner).txt)
VIEW_CHECK_ARGS = --corner $* --liberty $(VIEWS)/$(DESIGN)_$*.lib --block $(VIEW_WORK)/check/block_$*.txt \
	--driver-liberty $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$*_nldm_*.lib*)) \
	--config $(SIGNOFF_CONFIG)
$(VIEWS)/view_check_%.txt: $(VIEWS)/$(DESIGN)_%.lib $(VIEW_WORK)/check/block_%.txt scripts/check_views.py \
		$(SIGNOFF_CONFIG) signoff/$(DESIGN).limits.toml constraints/grade.tcl
	python3 scripts/check_views.py $(VIEW_CHECK_ARGS) --work $(VIEW_WORK)/check/$* --report $@.new
	python3 scripts/check_views.py $(VIEW_CHECK_ARGS) --work $(VIEW_WORK)/check/self_test_$* --self-test \
		> $(VIEW_WORK)/check/self_test_$*.log || { tail -5 $(VIEW_WORK)/check/self_test_$*.log; exit 1; }
	@tail -1 $(VIEW_WORK)/check/self_test_$*.log
	mv $@.new $@

# The sign-off SPEF is named here, so that make never takes a missing one for an
# intermediate file and skips it.
layout-views: $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_SPEF)/$(corner).spef) $(VIEW_FILES) $(VIEW_CHECKS)
	@ls -l $(VIEW_FILES) | awk '{ printf "views: %-40s %12d bytes\n", $$9, $$5 }'

# Hand-off folder
# The views, the timing of each mode at each corner, the static drop of each rail, the power by
# group and the clock trunk, with a manifest. Every part is gathered even when one fails, and the
# target fails at the end. Short excerpts go to runs/handoff/ for the record.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_RECORD := runs/handoff-3.1
HANDOFF_BUILD ?= unnamed build
HANDOFF_TIMING := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_FILES := $(addprefix views/,$(notdir $(VIEW_FILES) $(VIEW_CHECKS))) \
	$(foreach run,$(HANDOFF_TIMING),$(foreach part,setup hold clocks ports,timing/$(run)/$(part).rpt)) \
	ir_drop.txt power.txt clock_trunk.txt sources.txt $(notdir $(HANDOFF_EXTRA))
HANDOFF_EXTRA :=
$(HANDOFF_WORK)/%: private THREADS = $(VIEW_THREADS)

# Time each mode at each corner on the sign-off SPEF
define handoff_timing
$(HANDOFF_WORK)/$(1)_%/ports.rpt: $(ROUTED_DB) $(SIGNOFF_SPEF)/%.spef flow/report_handoff.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	mkdir -p $$(@D)
	BELFRY_MODE=$(1) BELFRY_CORNER=$$(call view_corner,$$*) VIEW_SPEF=$(SIGNOFF_SPEF)/$$*.spef HANDOFF_TIMING_DIR=$$(@D) \
		$$(call RUN_PNR,$$(@D),flow/report_handoff.tcl) || { tail -20 $$(@D)/log.txt; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_timing,$(mode))))

# Gather the folder
# The sign-off's own path reports are taken where its run left them, and the flow's otherwise;
# sources.txt says which.
layout-handoff: layout-views $(foreach run,$(HANDOFF_TIMING),$(HANDOFF_WORK)/$(run)/ports.rpt)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/views
	cp $(VIEW_FILES) $(VIEW_CHECKS) $(HANDOFF)/views/
	$(if $(HANDOFF_EXTRA),cp $(HANDOFF_EXTRA) $(HANDOFF)/)
	status=0; \
	for run in $(HANDOFF_TIMING); do \
		mode=$${run%_*}; corner=$${run#*_}; folder=$(HANDOFF)/timing/$$run; mkdir -p $$folder; \
		for part in setup hold; do \
			signed=$(SIGNOFF_OUT)/timing/$$mode/$$corner/$$part.rpt; \
			if [ -s $$signed ]; then cp $$signed $$folder/; echo "timing/$$run/$$part.rpt sign-off $$signed"; \
			else cp $(HANDOFF_WORK)/$$run/$$part.rpt $$folder/; \
				echo "timing/$$run/$$part.rpt flow/report_handoff.tcl, as $$signed is missing"; fi; \
		done; \
		cp $(HANDOFF_WORK)/$$run/clocks.rpt $(HANDOFF_WORK)/$$run/ports.rpt $$folder/; \
		echo "timing/$$run/clocks.rpt flow/report_handoff.tcl"; echo "timing/$$run/ports.rpt flow/report_handoff.tcl"; \
	done > $(HANDOFF)/sources.txt; \
	python3 scripts/handoff.py ir $(SIGNOFF_OUT)/ir $(HANDOFF)/ir_drop.txt || status=1; \
	python3 scripts/handoff.py power $(SIGNOFF_OUT) $(HANDOFF)/power.txt || status=1; \
	python3 scripts/report_clock_trunk.py $(FINAL)/$(DESIGN).def $(TRUNK_NETS) > $(HANDOFF)/clock_trunk.txt || status=1; \
	printf '%s\n' "ir_drop.txt $(SIGNOFF_OUT)/ir" "power.txt $(SIGNOFF_OUT)/report.json" \
		"clock_trunk.txt scripts/report_clock_trunk.py $(FINAL)/$(DESIGN).def" >> $(HANDOFF)/sources.txt; \
	python3 scripts/handoff.py manifest $(HANDOFF) $(HANDOFF_FILES) || status=1; \
	python3 scripts/handoff.py excerpts $(HANDOFF) $(HANDOFF_RECORD) --build "$(HANDOFF_BUILD)" || status=1; \
	exit $$status

# Views and hand-off of the release
views: layout-views
handoff: layout-handoff

# Full boundary sweep
# The bench's sweep (every width in both encodings and as six columns, with no nulls and at each
# null density, then 60 mixed and 200 hybrid trial sets) runs on the current RTL and on the RTL
# of release 1.0, taken from its commit, each in its own folder with a summary. The bench
# expects the ID version of the RTL it runs, 1 for release 1.0. It fails when the
# simulator fails, a log line is not understood or the figure is missing; lost cycles are its
# result and fail nothing. Neither CI nor sign-off runs it. The two RTLs run at once, one
# simulation each.
BOUNDARY_SWEEP := build/boundary_sweep
BOUNDARY_SWEEP_SEED := 1
RELEASE_1_0 := e182cb7
.PHONY: boundary-sweep
boundary-sweep:
	rm -rf $(BOUNDARY_SWEEP)/sources
	mkdir -p $(BOUNDARY_SWEEP)/sources
	git archive $(RELEASE_1_0) rtl | tar -x -C $(BOUNDARY_SWEEP)/sources
	$(SIM_ENV) python3 scripts/boundary_sweep.py --design design.json --rtl current=$(RTL_DIR) \
		--rtl release_1.0=$(BOUNDARY_SWEEP)/sources/rtl --plusarg release_1.0=+id_version=1 \
		--work $(BOUNDARY_SWEEP) --seed $(BOUNDARY_SWEEP_SEED) --jobs 2

clean-flow:
	rm -rf $(FLOW)/synth $(FLOW)/floorplan $(FLOW)/place $(FLOW)/cts $(FLOW)/hold $(FLOW)/scan_hold $(FLOW)/route $(FLOW)/eco $(FLOW)/scan_eco $(FLOW)/slew $(FINAL) $(EQUIV)

.DELETE_ON_ERROR:

FORCE:
