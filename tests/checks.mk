LAYOUT_DIR ?= $(BUILD)/layout
CHECKS_DIR := $(BUILD)/checks
CHECK_PYTHON := $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
MACRO_MODELS := $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram7_256x34.v

RESET_NETLIST ?= $(SYNTH_NETLIST)
SCAN_NETLIST ?= $(LAYOUT_DIR)/5_resize.v
SCAN_REPORT ?= $(LAYOUT_DIR)/scan_chains.rpt
STRAP_DEF ?= $(LAYOUT_DIR)/3_pdn.def
CHECK_GDS ?= $(LAYOUT_DIR)/6_final.gds
TECH_LEF = $(KIT)/lef/asap7_tech_m7.lef

include tools/checks_tools.mk

.PHONY: checks test-checks scan-shift test-scan-shift reset-sim reset-sim-layout test-reset-sim \
    gds-layers test-gds-layers strap-share test-strap-share eco2-workload-halt2

checks: scan-shift reset-sim reset-sim-layout gds-layers strap-share
test-checks: test-scan-shift test-reset-sim test-gds-layers test-strap-share

# LVT and SLVT cell models for the simulator, from the kit's RVT models
$(CHECKS_DIR)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --models $(KIT_VERILOG)/stdcell $@

# sim_run: netlist $(1), testbench $(2), top $(3), run folder $(4), extra list lines $(5);
# the run passes only with a zero exit and the bench's PASS line
define sim_run
	@mkdir -p $(4)
	@printf '%s\n' $(5) $(CHECKS_DIR)/cells.v $(MACRO_MODELS) $(1) $(2) > $(4)/files.f
	@$(call sim_netlist,$(4)/files.f,$(3),$(4)/sim.log); status=$$?; \
	    grep -E '^(PASS|FAIL|ok|info|before|outputs|chain|ERROR|  *[0-9])' $(4)/sim.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS' $(4)/sim.log; then \
	        echo "simulation failed, see $(4)/sim.log"; exit 1; fi
endef

# scan shift through every chain of the stitched netlist; the simulation runs
# even when the trace finds a broken chain, so that both show the fault
scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECKS_DIR)/cells.v
	@mkdir -p $(CHECKS_DIR)/scan
	@$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --report $(SCAN_REPORT) --svh $(CHECKS_DIR)/scan/chains.svh \
	    > $(CHECKS_DIR)/scan/chains.txt; echo $$? > $(CHECKS_DIR)/scan/chains.status; cat $(CHECKS_DIR)/scan/chains.txt
	$(call sim_run,$(SCAN_NETLIST),tests/scan/scan_shift_tb.sv,scan_shift_tb,$(CHECKS_DIR)/scan,+incdir+$(CHECKS_DIR)/scan)
	@test "$$(cat $(CHECKS_DIR)/scan/chains.status)" = 0 || { echo "the chains do not trace"; exit 1; }

# the same check on a copy with one scan input cut must fail on that chain;
# the copy is checked by this file alone, so that no flow stage is remade
test-scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(CHECKS_DIR)/scan_cut
	$(PYTHON) tests/cases/scan_cut/cut_scan.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_cut/netlist.v --chain 3
	@$(MAKE) --no-print-directory -f tests/checks.mk scan-shift BUILD=$(BUILD) PYTHON=$(PYTHON) \
	    SCAN_NETLIST=$(CHECKS_DIR)/scan_cut/netlist.v SCAN_REPORT=$(SCAN_REPORT) \
	    CHECKS_DIR=$(CHECKS_DIR)/scan_cut > $(CHECKS_DIR)/scan_cut/check.txt 2>&1; status=$$?; \
	    cat $(CHECKS_DIR)/scan_cut/check.txt; \
	    if [ $$status -eq 0 ]; then echo "the scan check passed a cut chain"; exit 1; fi; \
	    grep -q '^FAIL chain 3: broken' $(CHECKS_DIR)/scan_cut/check.txt || { echo "the trace missed the cut"; exit 1; }; \
	    grep -q '^FAIL chain 3: [0-9]* of' $(CHECKS_DIR)/scan_cut/check.txt || { echo "the simulation missed the cut"; exit 1; }; \
	    echo "cut chain rejected as expected"

# four-state reset of the synthesized and the placed netlist
reset-sim: $(RESET_NETLIST) $(CHECKS_DIR)/cells.v
	$(call sim_run,$(RESET_NETLIST),tests/reset/reset_tb.sv,reset_tb,$(CHECKS_DIR)/reset)

reset-sim-layout: $(SCAN_NETLIST) $(CHECKS_DIR)/cells.v
	$(call sim_run,$(SCAN_NETLIST),tests/reset/reset_tb.sv,reset_tb,$(CHECKS_DIR)/reset_layout)

# a register left out of reset must show as an unknown ready
test-reset-sim: $(RESET_NETLIST) $(KIT)/kit.tcl
	@mkdir -p $(CHECKS_DIR)/reset_cut
	$(PYTHON) tests/cases/reset_cut/cut_reset.py $(RESET_NETLIST) $(CHECKS_DIR)/reset_cut/netlist.v \
	    --liberty $(wildcard $(KIT)/lib/*_SS_*.lib) --register 'u_queue.count[4]'
	@$(MAKE) --no-print-directory -f tests/checks.mk reset-sim BUILD=$(BUILD) PYTHON=$(PYTHON) \
	    RESET_NETLIST=$(CHECKS_DIR)/reset_cut/netlist.v \
	    CHECKS_DIR=$(CHECKS_DIR)/reset_cut > $(CHECKS_DIR)/reset_cut/check.txt 2>&1; status=$$?; \
	    cat $(CHECKS_DIR)/reset_cut/check.txt; \
	    if [ $$status -eq 0 ]; then echo "the reset check passed an unreset register"; exit 1; fi; \
	    grep -q '^FAIL core_req0_ready is' $(CHECKS_DIR)/reset_cut/check.txt || { echo "the reset check failed for another reason"; exit 1; }; \
	    echo "unreset register rejected as expected"

# no shape above M7 in the GDS
gds-layers: $(CHECK_GDS)
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_PYTHON) scripts/check_gds_layers.py $(CHECK_GDS) > $(CHECKS_DIR)/gds_layers.txt; status=$$?; \
	    cat $(CHECKS_DIR)/gds_layers.txt; exit $$status

# tests/cases/gds_bad/bad.gds is written by make_gds.py beside it
test-gds-layers:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_PYTHON) scripts/check_gds_layers.py tests/cases/gds_bad/bad.gds > $(CHECKS_DIR)/gds_layers_bad.txt; status=$$?; \
	    cat $(CHECKS_DIR)/gds_layers_bad.txt; \
	    if [ $$status -ne 1 ]; then echo "the check passed a GDS with M8"; exit 1; fi; \
	    for layer in V7 M8; do grep -q "^FAIL .* on $$layer " $(CHECKS_DIR)/gds_layers_bad.txt \
	        || { echo "the check missed $$layer"; exit 1; }; done; \
	    echo "GDS with V7 and M8 rejected as expected"

# share of the M6 and M7 tracks under the supply straps
strap-share: $(LAYOUT_DIR)/3_pdn.odb $(KIT)/kit.tcl
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/strap_share.py $(STRAP_DEF) --lef $(TECH_LEF) > $(CHECKS_DIR)/strap_share.txt; status=$$?; \
	    cat $(CHECKS_DIR)/strap_share.txt; exit $$status

test-strap-share: $(KIT)/kit.tcl
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/strap_share.py tests/cases/strap_bad/straps.def --lef $(TECH_LEF) \
	    > $(CHECKS_DIR)/strap_share_bad.txt; status=$$?; cat $(CHECKS_DIR)/strap_share_bad.txt; \
	    if [ $$status -ne 1 ]; then echo "the check passed a grid over the limit"; exit 1; fi; \
	    grep -q '^FAIL M7 straps take' $(CHECKS_DIR)/strap_share_bad.txt || { echo "the check missed the M7 share"; exit 1; }; \
	    echo "grid over the limit rejected as expected"

# ECO 2's workload run at HALT_BITS 2, the smallest accepted size. The testbench
# instantiates the cache with its default, so a copy of the patched RTL takes 2
# as its default and the testbench stays as the sign-off command runs it.
ECO2_HALT2 := $(ECO2)/halt2

eco2-workload-halt2: eco2-src $(CHECKS_DIR)/cells.v
	rm -rf $(ECO2_HALT2)
	mkdir -p $(ECO2_HALT2)/obj
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_HALT2)/
	sed -i 's/parameter int HALT_BITS = 8$$/parameter int HALT_BITS = 2/' $(ECO2_HALT2)/rtl/$(TOP).sv
	@grep -q 'parameter int HALT_BITS = 2$$' $(ECO2_HALT2)/rtl/$(TOP).sv \
	    || { echo "no HALT_BITS default of 8 in $(TOP).sv"; exit 1; }
	cd $(ECO2_HALT2) && $(call build_bench,$(TOP)_tb,obj,$(RTL) -v $(abspath $(CHECKS_DIR)/cells.v) -f tb/bench.f) \
	    || { tail -n 20 $(ECO2_HALT2)/obj/build.log; exit 1; }
	@cd $(ECO2_HALT2) && obj/bench +test=workload > workload.log 2>&1; \
	    grep -E '^(FIGURE|BENCH)' workload.log; \
	    grep -q '^BENCH PASS' workload.log && ! grep -q 'BENCH FAIL' workload.log \
	    || { echo "the workload run failed at HALT_BITS 2, see $(ECO2_HALT2)/workload.log"; exit 1; }
