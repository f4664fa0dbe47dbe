# Tools of the flow and how each step calls them

SYNTH_EXE    ?= gatesyn
LAYOUT_EXE   ?= laypnr
OPENROAD_EXE ?= openroad

# Synthesis runs the script in tools/ with the settings that the Makefile exports
SYNTH = $(SYNTH_EXE) tools/synth.tcl

# Layout steps take OpenROAD's command line and Tcl. Commands of the layout
# tool's own stand in the hooks file, which flow/setup.tcl sources.
LAYOUT       = $(LAYOUT_EXE) -exit -no_splash -threads $(NUM_CORES)
LAYOUT_HOOKS = tools/layout_hooks.tcl

# Pictures and the floorplan check read DEF in OpenROAD, because the layout
# tool's database is not OpenROAD's and the layout tool draws no picture
OPENROAD = QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -exit -no_splash -threads 2

TOOL_FILES = tools/tools.mk tools/synth.tcl $(LAYOUT_HOOKS)

# Four-state reset check in the simulator
FOUR_STATE = tools/four_state.sh

# Rate bench on the context-heavy cases in the simulator
RATE_BENCH = tools/rate_bench.sh
