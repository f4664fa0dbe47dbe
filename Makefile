DESIGN      = maribo_cabac
BUILD_DIR   = build/$(DESIGN)
REPORT_DIR  = $(BUILD_DIR)/reports
LOG_DIR     = $(BUILD_DIR)/logs
NUM_CORES  ?= 8

include tools/tools.mk

# Sources and constraints
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC   ?= constraints/$(DESIGN).flow.sdc
ENGINES    ?=

# Kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS    = LVT RVT SLVT
CELL_GROUPS   = AO INVBUF OA SEQ SIMPLE
corner_libs   = $(foreach group,$(CELL_GROUPS),$(foreach vt,$(VT_FLAVORS),\
                  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))
LIB_SLOW      = $(call corner_libs,SS)
LIB_FAST      = $(call corner_libs,FF)
MACROS        = fakeregfile_64x64 fakeram_256x64
LIB_MACRO     = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF      = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF     = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# SLVT is held to its share of the cells by barring it from these cells
SYNTH_DONT_USE ?=

export DESIGN BUILD_DIR REPORT_DIR NUM_CORES RTL_FILES FLOW_SDC ENGINES PLATFORM_DIR \
       LIB_SLOW LIB_FAST LIB_MACRO TECH_LEF CELL_LEF MACRO_LEF SYNTH_DONT_USE LAYOUT_HOOKS
export SYNTH_DIR = $(BUILD_DIR)

KIT_FILES  = $(LIB_SLOW) $(LIB_FAST) $(LIB_MACRO) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
FLOW_SETUP = flow/setup.tcl flow/config.tcl flow/bumps.tcl $(LAYOUT_HOOKS)

.PHONY: all synth floorplan place cts route gds handoff check-floorplan check-route check-handoff clean FORCE
all: place

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_3_pdn.odb $(REPORT_DIR)/2_4_ir.rpt
place:     $(BUILD_DIR)/3_place.def $(REPORT_DIR)/2_4_ir.rpt runs/$(DESIGN)_place.png
cts:       $(BUILD_DIR)/4_cts.odb
route:     $(BUILD_DIR)/5_2_detail_route.odb
gds:       $(BUILD_DIR)/6_final.gds runs/$(DESIGN)_route.png

# A stage is redone only when the content of its inputs changes. Each stamp
# holds the hashes of a stage's inputs and is rewritten only when they differ,
# so make sees a new stamp only after a real change.
define stamp
	@mkdir -p $(@D) $(REPORT_DIR) $(LOG_DIR)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each layout step logs to its own file, and a failure shows the end of it
define run_step
	@echo "$(2): $(1)"
	@start=$$(date +%s); \
	if $(1) > $(LOG_DIR)/$(2).log 2>&1; then \
	  echo "$(2): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 40 $(LOG_DIR)/$(2).log; echo "$(2): failed, see $(LOG_DIR)/$(2).log"; exit 1; \
	fi
endef

# Synthesis
$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_SDC) $(TOOL_FILES) $(LIB_SLOW) $(LIB_MACRO) $(TECH_LEF) $(CELL_LEF),\
	  $(ENGINES) $(SYNTH_DONT_USE))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(call run_step,$(SYNTH),1_synth)

# Floorplan, scan flop swap, power grid and drop estimate
$(BUILD_DIR)/2_1_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< $(FLOW_SDC) $(FLOW_SETUP) flow/floorplan.tcl $(KIT_FILES))

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/2_1_floorplan.stamp
	$(call run_step,$(LAYOUT) flow/floorplan.tcl,2_1_floorplan)

$(BUILD_DIR)/2_2_scan.stamp: $(BUILD_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/scan_swap.tcl)

$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_2_scan.stamp
	$(call run_step,$(LAYOUT) flow/scan_swap.tcl,2_2_scan)

$(BUILD_DIR)/2_3_pdn.stamp: $(BUILD_DIR)/2_2_scan.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/pdn.tcl)

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_3_pdn.stamp
	$(call run_step,$(LAYOUT) flow/pdn.tcl,2_3_pdn)

$(BUILD_DIR)/2_4_ir.stamp: $(BUILD_DIR)/2_3_pdn.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/ir.tcl)

$(REPORT_DIR)/2_4_ir.rpt: $(BUILD_DIR)/2_4_ir.stamp
	$(call run_step,$(LAYOUT) flow/ir.tcl,2_4_ir)

# Global placement, scan stitching by location, then repair and legal placement
$(BUILD_DIR)/3_1_global_place.stamp: $(BUILD_DIR)/2_3_pdn.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FLOW_SETUP) flow/global_place.tcl)

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/3_1_global_place.stamp
	$(call run_step,$(LAYOUT) flow/global_place.tcl,3_1_global_place)

$(BUILD_DIR)/3_2_scan_stitch.stamp: $(BUILD_DIR)/3_1_global_place.odb FORCE
	$(call stamp,$< $(FLOW_SETUP) flow/scan_stitch.tcl)

$(BUILD_DIR)/3_2_scan_stitch.odb: $(BUILD_DIR)/3_2_scan_stitch.stamp
	$(call run_step,$(LAYOUT) flow/scan_stitch.tcl,3_2_scan_stitch)

$(BUILD_DIR)/3_place.stamp: $(BUILD_DIR)/3_2_scan_stitch.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FLOW_SETUP) flow/place.tcl)

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.stamp
	$(call run_step,$(LAYOUT) flow/place.tcl,3_place)

# Clock trees, then timing repair on the built trees
$(BUILD_DIR)/4_cts.stamp: $(BUILD_DIR)/3_place.def FORCE
	$(call stamp,$(BUILD_DIR)/3_place.odb $(FLOW_SDC) $(FLOW_SETUP) flow/cts.tcl)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp
	$(call run_step,$(LAYOUT) flow/cts.tcl,4_cts)

# Global route with repair on its wires, then detailed route
$(BUILD_DIR)/5_1_global_route.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FLOW_SETUP) flow/global_route.tcl)

$(BUILD_DIR)/5_1_global_route.odb: $(BUILD_DIR)/5_1_global_route.stamp
	$(call run_step,$(LAYOUT) flow/global_route.tcl,5_1_global_route)

$(BUILD_DIR)/5_2_detail_route.stamp: $(BUILD_DIR)/5_1_global_route.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FLOW_SETUP) flow/detail_route.tcl)

$(BUILD_DIR)/5_2_detail_route.odb: $(BUILD_DIR)/5_2_detail_route.stamp
	$(call run_step,$(LAYOUT) flow/detail_route.tcl,5_2_detail_route)

# Timing repair on the routed wires, as an ECO that reroutes what it changed
$(BUILD_DIR)/5_3_eco.stamp: $(BUILD_DIR)/5_2_detail_route.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FLOW_SETUP) flow/eco.tcl)

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_3_eco.stamp
	$(call run_step,$(LAYOUT) flow/eco.tcl,5_3_eco)

# Fill, the final netlist and the timing on extracted wires
$(BUILD_DIR)/6_final.stamp: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FLOW_SETUP) flow/finish.tcl)

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_final.stamp
	$(call run_step,$(LAYOUT) flow/finish.tcl,6_final)

# GDS: the routed DEF merged with the cells' layouts. The SRAMs have no
# layout in the platform, so they stay empty cells.
KLAYOUT_TECH = $(BUILD_DIR)/klayout.lyt
CELL_GDS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(KLAYOUT_TECH)
	$(call run_step,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,6_gds)

runs/$(DESIGN)_route.png: $(BUILD_DIR)/6_final.def flow/picture_route.tcl
	$(call run_step,$(OPENROAD) flow/picture_route.tcl,6_picture)

# Hand-off views of the routed block
HANDOFF_DIR     = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift bist tap capture
HANDOFF_SDC     = $(BUILD_DIR)/handoff_func.sdc
LIB_TYPICAL     = $(call corner_libs,TT)
PIN_ORDER       = $(BUILD_DIR)/$(DESIGN)_pin_order.csv

# Chain and BIST description for the test controller, written from the
# final layout by the chain check and completed with the capture
# simulation's signature; check-handoff fails while it is missing.
HANDOFF_CHAINS  = $(HANDOFF_DIR)/scan_chains.json
HANDOFF_VIEWS   = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v .spef .lef _pin_order.csv \
                    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
                  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/$(DESIGN).$(mode).sdc) \
                  $(HANDOFF_CHAINS)
export HANDOFF_DIR HANDOFF_SDC LIB_TYPICAL

# The functional constraints without the input drivers, which the timing
# model would add to every arc from the clock port
$(HANDOFF_SDC): constraints/$(DESIGN).func.sdc $(wildcard constraints/*.tcl)
	@mkdir -p $(@D)
	! grep -l set_driving_cell $(filter-out constraints/ports.tcl,$^)
	grep -v set_driving_cell constraints/ports.tcl > $(BUILD_DIR)/handoff_ports.tcl
	sed 's|constraints/ports.tcl|$(BUILD_DIR)/handoff_ports.tcl|' $< > $@
	grep -q handoff_ports.tcl $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/6_final.def $(HANDOFF_SDC) $(FLOW_SETUP) flow/handoff.tcl
	$(call run_step,env HANDOFF_VIEW=$* $(LAYOUT) flow/handoff.tcl,7_handoff_$*)

$(HANDOFF_DIR)/$(DESIGN).lef: $(BUILD_DIR)/6_final.def $(FLOW_SETUP) flow/handoff.tcl
	$(call run_step,env HANDOFF_VIEW=abstract $(LAYOUT) flow/handoff.tcl,7_handoff_abstract)

# Each mode's constraints written flat on the final database
$(HANDOFF_DIR)/constraints/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc $(BUILD_DIR)/6_final.def \
                                            $(wildcard constraints/*.tcl) $(FLOW_SETUP) flow/handoff.tcl
	$(call run_step,env HANDOFF_VIEW=constraints HANDOFF_MODE=$* $(LAYOUT) flow/handoff.tcl,7_handoff_$*)

# Written by the final step with the DEF
$(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final.sdc: $(BUILD_DIR)/6_final.def ;

$(HANDOFF_DIR)/$(DESIGN).%: $(BUILD_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Pin order by edge, from the pins of the final DEF
.PHONY: pin-order
pin-order: $(PIN_ORDER)

$(PIN_ORDER): $(BUILD_DIR)/6_final.def scripts/pin_order.tcl
	$(call run_step,env PIN_DEF=$< PIN_ORDER=$@ $(OPENROAD) scripts/pin_order.tcl,7_pin_order)

$(HANDOFF_DIR)/$(DESIGN)_pin_order.csv: $(PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

handoff: $(filter-out $(HANDOFF_CHAINS),$(HANDOFF_VIEWS))
	$(MAKE) --no-print-directory scan-capture CHAIN_DESCRIPTION=$(HANDOFF_CHAINS)
	@$(MAKE) --no-print-directory check-handoff

# Every view present, and each one's pins, ports and names those of the DEF
check-handoff:
	timeout 900 env CHECK_DEF=$(BUILD_DIR)/6_final.def HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
	  $(OPENROAD) scripts/check_handoff.tcl

# Picture of the placed block, drawn from the DEF
runs/$(DESIGN)_place.png: $(BUILD_DIR)/3_place.def flow/picture.tcl
	$(call run_step,$(OPENROAD) flow/picture.tcl,3_picture)

# Floorplan and scan rules on the placed block
check-floorplan: $(BUILD_DIR)/3_place.def
	$(OPENROAD) scripts/check_floorplan.tcl

# Routing rules and slack on the final layout
check-route: $(BUILD_DIR)/6_final.def
	$(OPENROAD) scripts/check_route.tcl

# Free tracks at every gcell edge that global routing left over its adjusted capacity
.PHONY: congestion-tracks
congestion-tracks: $(BUILD_DIR)/6_final.def
	python3 scripts/congestion_tracks.py $(REPORT_DIR)/5_1_congestion.rpt

# Unit centres and pin channel fill on a placed DEF, the flow's own unless
# MEASURE_DEF names another
MEASURE_DEF ?= $(BUILD_DIR)/3_place.def

.PHONY: module-centres channel-fill
module-centres: $(MEASURE_DEF)
	timeout 600 env CHECK_DEF=$(MEASURE_DEF) $(OPENROAD) scripts/module_centres.tcl

channel-fill: $(MEASURE_DEF)
	timeout 600 env CHECK_DEF=$(MEASURE_DEF) $(OPENROAD) scripts/channel_fill.tcl

include tools/scan.mk
include tools/equiv.mk

# The last netlist of the flow against the RTL
.PHONY: equiv-final
equiv-final: $(BUILD_DIR)/6_final.def
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD_DIR)/6_final.v

clean:
	rm -rf $(BUILD_DIR)

# Checks
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
CHECK_DIR      = build/checks
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test model-test function early four-state rate-bench ci
test: ci

model-test:
	python3 -m pytest -q tests/test_model.py
	python3 tests/cases/generate.py --check
	python3 tests/cases/rate/generate.py --check

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(CHECK_DIR)/function

early: $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out $(CHECK_DIR)/early

four-state:
	$(FOUR_STATE)

# Bins a cycle on the context-heavy cases, against 16
rate-bench:
	$(RATE_BENCH)

# Targets that sign-off does not measure, on the final layout
.PHONY: check-clock check-targets signoff-run signoff
check-clock: $(BUILD_DIR)/6_final.def
	timeout 1500 env $(OPENROAD) scripts/clock_insertion.tcl

check-targets: $(BUILD_DIR)/6_final.def
	timeout 600 env $(OPENROAD) scripts/check_targets.tcl

# Clock arrival at the stream ports' registers against the mean of all clk registers, at SS
.PHONY: port-clocks
port-clocks: $(BUILD_DIR)/6_final.def
	timeout 900 env $(OPENROAD) scripts/port_clocks.tcl

# Feed points of the drop analysis, from the bumps over the routed grid
signoff/power_sources.toml: scripts/power_sources.tcl flow/config.tcl flow/bumps.tcl | $(BUILD_DIR)/6_final.def
	timeout 600 env $(OPENROAD) scripts/power_sources.tcl

# The whole sign-off on four cores, since every mode at three corners of
# the routed block takes most of the machine's memory
# A release run adds --record here, and its runs/signoff.csv is committed
SIGNOFF_ARGS ?=

signoff-run: $(BUILD_DIR)/6_final.gds signoff/power_sources.toml
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS)

# Every check runs, even after one fails, and the last line counts them
define run_steps
	@passed=0; failed=0; failures=""; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$(2): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

CI_STEPS = model-test function rate-bench place early check-floorplan gds check-route congestion-tracks check-targets scan-shift equiv-final four-state
# The hand-off views come before the sign-off run, whose faults check plants
# a fault in the abstract and runs check-handoff on a copy of the build
SIGNOFF_STEPS = model-test rate-bench gds handoff signoff-run check-floorplan check-route congestion-tracks scan-shift scan-capture four-state check-targets check-clock

ci:
	$(call run_steps,$(CI_STEPS),ci)

signoff:
	$(call run_steps,$(SIGNOFF_STEPS),signoff)
