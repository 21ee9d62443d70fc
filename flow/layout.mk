LAYOUT_DIR := $(BUILD)/layout

# floorplan
WEST_STRIP_SHARE := 0.68
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLK_ROUTING_LAYER := M4

# stage scripts that a speed grade may replace, and the files they read beside
# their inputs (none for release 1.0)
FLOORPLAN_TCL ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=
PDN_TCL ?= flow/pdn.tcl
PDN_INPUTS ?=

# placement
PLACE_DENSITY := 0.70
STRIP_EDGE_KEEPOUT ?= 0
SCAN_CHAINS := 8
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7*

LAYOUT_ENV = KIT=$(KIT) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) \
    LAYOUT_HOOKS=$(LAYOUT_HOOKS) WEST_STRIP_SHARE=$(WEST_STRIP_SHARE) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
    MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
    PLACE_DENSITY=$(PLACE_DENSITY) STRIP_EDGE_KEEPOUT=$(STRIP_EDGE_KEEPOUT) SCAN_CHAINS=$(SCAN_CHAINS) \
    DONT_USE_CELLS='$(DONT_USE_CELLS)'

# run_stage: one Tcl stage with its log, the tail of which is shown on failure
define run_stage
	$(LAYOUT_ENV) $(LAYOUT) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

.PHONY: floorplan scan pdn place resize layout layout-check layout-congestion layout-picture power-sources test-floorplan-check

# floorplan, macros and pins
$(LAYOUT_DIR)/1_floorplan.sha256: $(SYNTH_NETLIST) $(KIT)/kit.tcl FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(KIT)/kit.tcl $(FLOORPLAN_TCL) flow/floorplan.py $(FLOORPLAN_INPUTS) $(LAYOUT_HOOKS),$(WEST_STRIP_SHARE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call run_stage,$(FLOORPLAN_TCL),1_floorplan)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

# scan flops
$(LAYOUT_DIR)/2_scan.sha256: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/1_floorplan.sha256 flow/scan_swap.tcl)

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/2_scan.sha256
	$(call run_stage,flow/scan_swap.tcl,2_scan)

scan: $(LAYOUT_DIR)/2_scan.odb

# taps and power grid
$(LAYOUT_DIR)/3_pdn.sha256: $(LAYOUT_DIR)/2_scan.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/2_scan.sha256 $(PDN_TCL) $(PDN_INPUTS))

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/3_pdn.sha256
	$(call run_stage,$(PDN_TCL),3_pdn)

pdn: $(LAYOUT_DIR)/3_pdn.odb

# global placement, scan stitching, electrical repair, legal placement
$(LAYOUT_DIR)/4_place.sha256: $(LAYOUT_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/3_pdn.sha256 $(FUNC_SDC) flow/place.tcl flow/scan_stitch.tcl,$(PLACE_DENSITY) $(SCAN_CHAINS) $(DONT_USE_CELLS)$(if $(filter-out 0,$(STRIP_EDGE_KEEPOUT)), $(STRIP_EDGE_KEEPOUT)))

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_place.sha256
	$(call run_stage,flow/place.tcl,4_place)

place: $(LAYOUT_DIR)/4_place.odb

# setup repair at the slow corner
$(LAYOUT_DIR)/5_resize.sha256: $(LAYOUT_DIR)/4_place.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/4_place.sha256 flow/resize.tcl)

$(LAYOUT_DIR)/5_resize.odb: $(LAYOUT_DIR)/5_resize.sha256
	$(call run_stage,flow/resize.tcl,5_resize)

$(LAYOUT_DIR)/5_resize.def $(LAYOUT_DIR)/5_resize.v: $(LAYOUT_DIR)/5_resize.odb

resize: $(LAYOUT_DIR)/5_resize.odb

layout: resize

LAST_NETLIST := $(LAYOUT_DIR)/5_resize.v

# congestion of the placed design by a trial global route
layout-congestion: $(LAYOUT_DIR)/5_resize.odb
	$(call run_stage,flow/congestion.tcl,congestion)
	@grep -E "GRT-0096|GRT-0097|Total|^M[0-9]|worst slack|tns" $(LAYOUT_DIR)/congestion.log

# supply feed points on the M7 straps, for the sign-off configuration
power-sources: $(LAYOUT_DIR)/3_pdn.odb
	@$(PYTHON) scripts/power_sources.py $(LAYOUT_DIR)/3_pdn.def

# floorplan and scan targets of the placed design
CHECK_LEFS = $(foreach lef,$(KIT)/lef/asap7_tech_m7.lef $(wildcard $(KIT)/lef/asap7sc7p5t_*.lef) $(wildcard $(KIT)/lef/fakeram*.lef),--lef $(lef))

layout-check: $(LAYOUT_DIR)/5_resize.def
	@$(PYTHON) scripts/check_floorplan.py $(CHECK_LEFS) --def $(LAYOUT_DIR)/5_resize.def \
	    --pre-repair $(LAYOUT_DIR)/3_pdn.def --settings $(LAYOUT_DIR)/layout_settings.txt \
	    > $(LAYOUT_DIR)/check_floorplan.txt; status=$$?; cat $(LAYOUT_DIR)/check_floorplan.txt; exit $$status

# the check must fail on a floorplan that breaks its targets
test-floorplan-check: $(KIT)/kit.tcl
	@mkdir -p $(LAYOUT_DIR)
	@$(PYTHON) scripts/check_floorplan.py $(CHECK_LEFS) --def tests/cases/floorplan_bad/placed.def \
	    --pre-repair tests/cases/floorplan_bad/placed.def --settings tests/cases/floorplan_bad/settings.txt \
	    > $(LAYOUT_DIR)/check_floorplan_bad.txt; status=$$?; cat $(LAYOUT_DIR)/check_floorplan_bad.txt; \
	    if [ $$status -ne 1 ]; then echo "the check passed a bad floorplan"; exit 1; fi; \
	    for item in outline utilization "macro orientation" "pin sides" "routing layers" "scan chains"; do \
	        grep -q "^FAIL $$item:" $(LAYOUT_DIR)/check_floorplan_bad.txt \
	            || { echo "the check missed the bad $$item"; exit 1; }; \
	    done; echo "bad floorplan rejected as expected"

# picture for the README
layout-picture: $(LAYOUT_DIR)/5_resize.def
	$(PYTHON) scripts/layout_picture.py $(CHECK_LEFS) --def $(LAYOUT_DIR)/5_resize.def $(LAYOUT_DIR)/layout.png
