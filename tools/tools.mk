# synthesis: gatesyn runs a Tcl script, reading its settings from the environment
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTH_SCRIPT)

# layout, timing and sign-off views: laypnr runs an OpenROAD Tcl script
LAYOUT = laypnr -no_init -no_splash -threads 8 -exit
LAYOUT_LOG = -log
LAYOUT_HOOKS = tools/layout_hooks.tcl
BACKEND_HOOKS = tools/backend_hooks.tcl

# simulation: poppy compiles and runs in four states
SIMULATE = poppy sim
VERILATE = poppy verilate

# the testbench as one binary from Verilator's options, which poppy verilate takes;
# $(call build_bench,TOP,FOLDER,FILES) writes FOLDER/bench and FOLDER/build.log
build_bench = $(VERILATE) --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module $(1) \
    --Mdir $(2) -o bench $(3) > $(2)/build.log 2>&1

# equivalence: eqcheck against the RTL, scan outputs taken off both sides
EQUIVALENCE = tools/equiv.sh

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
