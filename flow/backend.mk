# clock tree
CTS_CLUSTER_SIZE := 16
CTS_CLUSTER_DIAMETER := 30
MACRO_CLOCK_DRIVER := BUFx12f_ASAP7_75t_L
MACRO_CLOCK_LEAF := BUFx8_ASAP7_75t_L
MACRO_CLOCK_LEAD := 50
MACRO_CLOCK_REACH := 80
MACRO_CLOCK_CHANNEL := 12
SETUP_MARGIN := 20
HOLD_MARGIN := 5

# routing, and the files that a grade's hooks read at the routing stage (none for release 1.0)
ROUTE_INPUTS ?=
ROUTING_ADJUSTMENTS := M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
ROUTE_ALLOW_CONGESTION := 0
SLEW_MARGIN := 30
DETAILED_ROUTE_ITERATIONS := 64
FILL_CELLS := $(foreach vt,L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

CTS_SETTINGS = $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(MACRO_CLOCK_DRIVER) $(MACRO_CLOCK_LEAF) \
    $(MACRO_CLOCK_LEAD) $(MACRO_CLOCK_REACH) $(MACRO_CLOCK_CHANNEL) $(SETUP_MARGIN) $(HOLD_MARGIN)
ROUTE_SETTINGS = $(ROUTING_ADJUSTMENTS) $(ROUTE_ALLOW_CONGESTION) $(SLEW_MARGIN) $(SETUP_MARGIN) $(DETAILED_ROUTE_ITERATIONS) $(FILL_CELLS) $(HOLD_MARGIN)

BACKEND_ENV = $(LAYOUT_ENV) SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(BACKEND_HOOKS) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
    CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) MACRO_CLOCK_DRIVER=$(MACRO_CLOCK_DRIVER) MACRO_CLOCK_LEAF=$(MACRO_CLOCK_LEAF) \
    MACRO_CLOCK_LEAD=$(MACRO_CLOCK_LEAD) \
    MACRO_CLOCK_REACH=$(MACRO_CLOCK_REACH) MACRO_CLOCK_CHANNEL=$(MACRO_CLOCK_CHANNEL) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
    ROUTING_ADJUSTMENTS='$(ROUTING_ADJUSTMENTS)' ROUTE_ALLOW_CONGESTION=$(ROUTE_ALLOW_CONGESTION) SLEW_MARGIN=$(SLEW_MARGIN) \
    DETAILED_ROUTE_ITERATIONS=$(DETAILED_ROUTE_ITERATIONS) FILL_CELLS='$(FILL_CELLS)'

define run_backend_stage
	$(BACKEND_ENV) $(3) $(LAYOUT) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

KLAYOUT_PYTHON := $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

.PHONY: cts route gds views clock-offsets backend route-picture timing-gap

# clock trees and timing repair behind them
$(LAYOUT_DIR)/6_cts.sha256: $(LAYOUT_DIR)/5_resize.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/5_resize.sha256 $(CONSTRAINTS) flow/cts.tcl flow/clock_arrival.tcl $(BACKEND_HOOKS),$(CTS_SETTINGS))

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/6_cts.sha256
	$(call run_backend_stage,flow/cts.tcl,6_cts)

cts: $(LAYOUT_DIR)/6_cts.odb

# global route, repair, detailed route
$(LAYOUT_DIR)/7_2_droute.sha256: $(LAYOUT_DIR)/6_cts.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/6_cts.sha256 flow/route.tcl flow/scenes.tcl $(BACKEND_HOOKS) $(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(LAYOUT_DIR)/7_2_droute.odb: $(LAYOUT_DIR)/7_2_droute.sha256
	$(call run_backend_stage,flow/route.tcl,7_2_droute)

# repair on the extracted routes, the routes of what it changed, filler; a grade
# may name a script of its own (the released builds keep flow/eco.tcl)
ECO_TCL ?= flow/eco.tcl
#
# Where PORT_HOLD_TARGET is set (ECO 2's builds), hold at FF is repaired once
# more (flow/eco2/port_hold.tcl) with each corner's port references, which a
# session of that corner alone picks (flow/eco2/port_pick.tcl), and the result
# is written out again as the routed layout.
PORT_HOLD_TARGET ?=
PORT_REFERENCE_WINDOW ?=
PORT_HOLD_INPUTS = $(if $(PORT_HOLD_TARGET),flow/eco2/port_hold.tcl flow/eco2/port_pick.tcl flow/eco2/port_reference.tcl \
    flow/eco1_reference.tcl flow/eco_place.tcl $(FUNC_SDC) $(SHIFT_SDC))
PORT_HOLD_SETTINGS = $(if $(PORT_HOLD_TARGET),$(PORT_HOLD_TARGET) $(PORT_REFERENCE_WINDOW))

# port_reference_sdc: copy of constraints $(1) that sources $(2) after the environment, as $(3)
define port_reference_sdc
	sed -e 's|^set constraints_dir .*|set constraints_dir $(abspath $(dir $(1)))|' \
	    -e '/environment.sdc\]$$/a source $(CURDIR)/$(2)' $(1) > $(3)
	grep -q '$(2)' $(3)
endef

define port_hold_stage
	mv -f $(LAYOUT_DIR)/7_route.odb $(LAYOUT_DIR)/7_3_eco.odb
	$(call port_reference_sdc,$(FUNC_SDC),flow/eco2/port_reference.tcl,$(LAYOUT_DIR)/func_port_reference.sdc)
	$(call port_reference_sdc,$(FUNC_SDC),flow/eco1_reference.tcl,$(LAYOUT_DIR)/func_fixed_reference.sdc)
	$(call port_reference_sdc,$(SHIFT_SDC),flow/eco1_reference.tcl,$(LAYOUT_DIR)/shift_fixed_reference.sdc)
	$(call run_backend_stage,flow/eco2/port_pick.tcl,7_4_pick_ss,CORNER=ss START_DB=$(LAYOUT_DIR)/7_3_eco.odb \
	    MODE_SDC=$(FUNC_SDC) REPORT=$(LAYOUT_DIR)/port_references_ss.txt)
	$(call run_backend_stage,flow/eco2/port_pick.tcl,7_4_pick_ff,CORNER=ff START_DB=$(LAYOUT_DIR)/7_3_eco.odb \
	    MODE_SDC=$(LAYOUT_DIR)/func_port_reference.sdc PORT_REFERENCE_WINDOW=$(PORT_REFERENCE_WINDOW) \
	    REPORT=$(LAYOUT_DIR)/port_references_ff.txt)
	$(call run_backend_stage,flow/eco2/port_hold.tcl,7_4_port_hold,START_DB=$(LAYOUT_DIR)/7_3_eco.odb \
	    HOLD_TARGET=$(PORT_HOLD_TARGET))
	grep -h '^port pick:\|^eco:' $(LAYOUT_DIR)/7_4_pick_ss.log $(LAYOUT_DIR)/7_4_pick_ff.log $(LAYOUT_DIR)/7_4_port_hold.log
endef

$(LAYOUT_DIR)/7_route.sha256: $(LAYOUT_DIR)/7_2_droute.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/7_2_droute.sha256 $(ECO_TCL) flow/scenes.tcl $(PORT_HOLD_INPUTS),$(PORT_HOLD_SETTINGS))

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/7_route.sha256
	$(call run_backend_stage,$(ECO_TCL),7_route)
	$(if $(PORT_HOLD_TARGET),$(port_hold_stage))

$(LAYOUT_DIR)/7_route.def $(LAYOUT_DIR)/7_route.v $(LAYOUT_DIR)/7_route.spef: $(LAYOUT_DIR)/7_route.odb

route: $(LAYOUT_DIR)/7_route.odb

LAST_NETLIST := $(LAYOUT_DIR)/7_route.v

# GDS of the routed layout, the SRAMs as empty abstracts
$(LAYOUT_DIR)/8_final.sha256: $(LAYOUT_DIR)/7_route.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/7_route.sha256 flow/gds.py)

$(LAYOUT_DIR)/8_final.gds: $(LAYOUT_DIR)/8_final.sha256
	$(KLAYOUT_PYTHON) flow/gds.py --def $(LAYOUT_DIR)/7_route.def --lyt $(KIT)/klayout/asap7_m7.lyt \
	    $(foreach gds,$(shell sed -n 's/^KIT_CELL_GDS := //p' $(KIT)/kit.mk),--gds $(gds)) \
	    --top $(TOP) $@ > $(LAYOUT_DIR)/8_final.log 2>&1 || { tail -20 $(LAYOUT_DIR)/8_final.log; exit 1; }

gds: $(LAYOUT_DIR)/8_final.gds

CHECK_GDS ?= $(LAYOUT_DIR)/8_final.gds

# SRAM clock lead at every corner on the extracted layout
$(LAYOUT_DIR)/clock_offsets.rpt: $(LAYOUT_DIR)/7_route.odb flow/clock_offset.tcl flow/clock_arrival.tcl
	echo "corner registers_ps macros_ps lead_ps" > $@.new
	for corner in ss tt ff; do \
	    KIT=$(KIT) LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(FUNC_SDC) CORNER=$$corner DATABASE=$(LAYOUT_DIR)/7_route.odb \
	    SPEF=$(LAYOUT_DIR)/7_route.spef REPORT=$@.new $(LAYOUT) flow/clock_offset.tcl \
	    > $(LAYOUT_DIR)/clock_offset_$$corner.log 2>&1 || { tail -20 $(LAYOUT_DIR)/clock_offset_$$corner.log; exit 1; }; \
	done
	mv $@.new $@
	cat $@

clock-offsets: $(LAYOUT_DIR)/clock_offsets.rpt

backend: route gds views clock-offsets

# diagnosis only, built by no other target and run after a whole sign-off of
# the layout whose folder TIMING_GAP_SIGNOFF names: the layout's timer with the
# ECO's reading, with sign-off's extraction, and with the constraints read
# after that extraction
$(LAYOUT_DIR)/timing_gap.log: $(LAYOUT_DIR)/7_route.odb flow/timing_gap.tcl flow/timing_gap_ff.tcl flow/scenes.tcl
	KIT=$(KIT) LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	    SIGNOFF_SPEF=$(TIMING_GAP_SIGNOFF)/parasitics/SS.spef $(LAYOUT) flow/timing_gap.tcl > $@.new 2>&1 \
	    || { tail -20 $@.new; exit 1; }
	KIT=$(KIT) LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(FUNC_SDC) SIGNOFF_SPEF=$(TIMING_GAP_SIGNOFF)/parasitics/FF.spef \
	    $(LAYOUT) flow/timing_gap_ff.tcl >> $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	grep '^timing_gap:' $@

timing-gap: $(LAYOUT_DIR)/timing_gap.log

# picture of the routed placement
route-picture: $(LAYOUT_DIR)/7_route.def
	$(PYTHON) scripts/layout_picture.py $(CHECK_LEFS) --def $(LAYOUT_DIR)/7_route.def $(LAYOUT_DIR)/route.png
