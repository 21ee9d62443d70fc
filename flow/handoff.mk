VIEWS_DIR := $(BUILD)/views
VIEWS_TCL ?= flow/views.tcl
VIEW_CORNERS := ss tt ff
VIEWS_ENV = KIT=$(KIT) LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) TOP=$(TOP) SDC=$(FUNC_SDC)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner)_clocks.txt) \
    $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP).sdc \
    $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEWS_DIR)/$(TOP)_scan.txt

.PHONY: views handoff views-check scan-load-check scan-load-check-flipped test-views-check lef-readback liberty-readback \
    views-gds views-lef views-liberty views-netlist views-sdc views-scan

$(VIEWS_DIR)/inputs.sha256: $(LAYOUT_DIR)/7_route.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/7_route.sha256 $(VIEWS_TCL) $(CONSTRAINTS))

# abstract, constraints, netlists and parasitics
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/inputs.sha256
	$(VIEWS_ENV) VIEW=abstract $(LAYOUT) $(VIEWS_TCL) > $(VIEWS_DIR)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

$(VIEWS_DIR)/$(TOP).sdc $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v $(VIEWS_DIR)/$(TOP).spef: $(VIEWS_DIR)/$(TOP).lef

# timing models, one corner a session
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/inputs.sha256
	$(VIEWS_ENV) VIEW=$* $(LAYOUT) $(VIEWS_TCL) > $(VIEWS_DIR)/liberty_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/liberty_$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_%_clocks.txt: $(VIEWS_DIR)/$(TOP)_%.lib
	@test -f $@

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/8_final.gds
	mkdir -p $(@D)
	cp $< $@

# constraints of each mode in one file, for the integrator
$(VIEWS_DIR)/$(TOP)_%.sdc: $(dir $(FUNC_SDC))%.sdc $(CONSTRAINTS) scripts/handoff_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py $< --top $(TOP) > $@

# scan chains in shift order, for the tester
$(VIEWS_DIR)/$(TOP)_scan.txt: $(VIEWS_DIR)/$(TOP).v $(SHIFT_SDC) scripts/scan_description.py scripts/scan_chains.py
	$(PYTHON) scripts/scan_description.py $(VIEWS_DIR)/$(TOP).v --shift-sdc $(SHIFT_SDC) \
	    --hold rst_n=1 --hold presetn=1 --capture scan_en=0 --capture scan_mode=1 --out $@

views: $(VIEW_FILES)

views-gds: $(VIEWS_DIR)/$(TOP).gds
views-lef: $(VIEWS_DIR)/$(TOP).lef
views-liberty: $(VIEW_LIBS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner)_clocks.txt)
views-netlist: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v $(VIEWS_DIR)/$(TOP).spef
views-sdc: $(VIEWS_DIR)/$(TOP).sdc $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
views-scan: $(VIEWS_DIR)/$(TOP)_scan.txt

# pins, supplies and obstructions of the abstract, and the arcs of every timing model
views-check: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEW_LIBS) $(VIEWS_DIR)/$(TOP)_scan.txt
	$(PYTHON) scripts/check_lef_pins.py $(VIEWS_DIR)/$(TOP).lef --netlist $(VIEWS_DIR)/$(TOP).v --top $(TOP)
	$(PYTHON) scripts/check_liberty_arcs.py $(VIEW_LIBS) --netlist $(VIEWS_DIR)/$(TOP).v --top $(TOP) \
	    --allow $(SIGNOFF_CONFIG) --sdc $(FUNC_SDC) --scan $(VIEWS_DIR)/$(TOP)_scan.txt

# Every chain is loaded with a random pattern in the simulator, and each flop
# must then hold the bit and polarity that the scan description gives it.
define scan_load
	@mkdir -p $(2)
	$(PYTHON) scripts/scan_load_bench.py $(1) $(VIEWS_DIR)/$(TOP).v $(2)/scan_load_tb.sv --top $(TOP)
	@printf '%s\n' $(BUILD)/checks/cells.v $(MACRO_MODELS) $(VIEWS_DIR)/$(TOP).v $(2)/scan_load_tb.sv > $(2)/files.f
	@$(call sim_netlist,$(2)/files.f,scan_load_tb,$(2)/sim.log); status=$$?; \
	    grep -E '^(PASS|FAIL|checked)' $(2)/sim.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS' $(2)/sim.log; then echo "simulation failed, see $(2)/sim.log"; exit 1; fi
endef

scan-load-check: $(VIEWS_DIR)/$(TOP)_scan.txt $(VIEWS_DIR)/$(TOP).v $(BUILD)/checks/cells.v scripts/scan_load_bench.py
	$(call scan_load,$(VIEWS_DIR)/$(TOP)_scan.txt,$(VIEWS_DIR)/scan_load)

handoff: views views-check scan-load-check

# each check must reject its bad input
BAD_VIEWS_DIR := $(VIEWS_DIR)/bad

test-views-check: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_tt.lib $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_scan.txt \
    $(BUILD)/checks/cells.v
	@mkdir -p $(BAD_VIEWS_DIR)
	$(PYTHON) tests/cases/lef_pin_moved/move_pin.py $(VIEWS_DIR)/$(TOP).lef $(BAD_VIEWS_DIR)/moved.lef
	@$(PYTHON) scripts/check_lef_pins.py $(BAD_VIEWS_DIR)/moved.lef --netlist $(VIEWS_DIR)/$(TOP).v --top $(TOP) \
	    > $(BAD_VIEWS_DIR)/lef_pins.txt; status=$$?; cat $(BAD_VIEWS_DIR)/lef_pins.txt; \
	    if [ $$status -ne 1 ]; then echo "the pin check passed a moved pin"; exit 1; fi; \
	    grep -q '^FAIL l2_req_ready: on the west edge' $(BAD_VIEWS_DIR)/lef_pins.txt \
	        || { echo "the pin check missed the moved pin"; exit 1; }; \
	    echo "moved pin rejected as expected"
	$(PYTHON) tests/cases/lib_arc_dropped/drop_arc.py $(VIEWS_DIR)/$(TOP)_tt.lib $(BAD_VIEWS_DIR)/dropped.lib
	@$(PYTHON) scripts/check_liberty_arcs.py $(BAD_VIEWS_DIR)/dropped.lib --netlist $(VIEWS_DIR)/$(TOP).v --top $(TOP) \
	    --allow $(SIGNOFF_CONFIG) --sdc $(FUNC_SDC) --scan $(VIEWS_DIR)/$(TOP)_scan.txt \
	    > $(BAD_VIEWS_DIR)/liberty_arcs.txt; status=$$?; cat $(BAD_VIEWS_DIR)/liberty_arcs.txt; \
	    if [ $$status -ne 1 ]; then echo "the arc check passed a missing arc"; exit 1; fi; \
	    grep -q 'FAIL .*: core_ret0_valid: no arc from the rising edge of clk' $(BAD_VIEWS_DIR)/liberty_arcs.txt \
	        || { echo "the arc check missed the missing arc"; exit 1; }; \
	    echo "missing arc rejected as expected"
	$(PYTHON) tests/cases/scan_load_flipped/flip_load.py $(VIEWS_DIR)/$(TOP)_scan.txt $(BAD_VIEWS_DIR)/flipped_scan.txt
	@$(MAKE) --no-print-directory scan-load-check-flipped > $(BAD_VIEWS_DIR)/scan_load.txt 2>&1; status=$$?; \
	    cat $(BAD_VIEWS_DIR)/scan_load.txt; \
	    if [ $$status -eq 0 ]; then echo "the scan load check passed a turned-over flop"; exit 1; fi; \
	    grep -q '^checked [0-9]* flops, 1 wrong' $(BAD_VIEWS_DIR)/scan_load.txt \
	        || { echo "the scan load check missed the turned-over flop"; exit 1; }; \
	    echo "turned-over flop rejected as expected"

scan-load-check-flipped: $(BUILD)/checks/cells.v
	$(call scan_load,$(BAD_VIEWS_DIR)/flipped_scan.txt,$(BAD_VIEWS_DIR)/scan_load)

# read-backs into the layout tool, in a top that instantiates the block
READBACK_DIR := $(VIEWS_DIR)/readback

$(READBACK_DIR)/wrapper.v: $(VIEWS_DIR)/$(TOP).v scripts/block_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/block_wrapper.py $< $@ --top $(TOP)

# every port routed from the die edge to its pin, and both supplies joined
lef-readback: $(VIEWS_DIR)/$(TOP).lef $(READBACK_DIR)/wrapper.v
	KIT=$(KIT) VIEWS_DIR=$(VIEWS_DIR) OUT_DIR=$(READBACK_DIR)/lef TOP=$(TOP) WRAPPER=$(READBACK_DIR)/wrapper.v \
	    $(LAYOUT) flow/readback_lef.tcl > $(READBACK_DIR)/lef.log 2>&1 || { tail -20 $(READBACK_DIR)/lef.log; exit 1; }
	cat $(READBACK_DIR)/lef/readback.txt

# worst slack of each port group on the timing models, with the port budgets
liberty-readback: $(VIEW_LIBS) $(READBACK_DIR)/wrapper.v
	rm -f $(READBACK_DIR)/liberty.txt
	for corner in $(VIEW_CORNERS); do \
	    KIT=$(KIT) VIEWS_DIR=$(VIEWS_DIR) TOP=$(TOP) CORNER=$$corner CONSTRAINTS_DIR=$(dir $(FUNC_SDC)) \
	    WRAPPER=$(READBACK_DIR)/wrapper.v REPORT=$(READBACK_DIR)/liberty.txt $(LAYOUT) flow/readback_liberty.tcl \
	    > $(READBACK_DIR)/liberty_$$corner.log 2>&1 || { tail -20 $(READBACK_DIR)/liberty_$$corner.log; exit 1; }; \
	done
	cat $(READBACK_DIR)/liberty.txt
