# The 1150 MHz grade: release 1.1's RTL (the patched copies that make eco1-src
# writes) built again from synthesis with clk at 869 ps, on release 1.1's
# floorplan, under $(BUILD)/1150. Each grade target is a sub-make of this
# Makefile with the grade's build folder, sources and constraints; the settings
# in which the grade differs from release 1.0 stand in flow/1150/settings.mk,
# which only that sub-make reads. The released builds read none of these files.
GRADE := 1150
GRADE_BUILD := $(BUILD)/$(GRADE)
GRADE_SDC_DIR := constraints/$(GRADE)
GRADE_CONSTRAINTS := $(sort $(wildcard $(GRADE_SDC_DIR)/*.sdc))
GRADE_CONFIG := signoff/$(TOP)_$(GRADE).toml
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_PERIOD_NS := 0.869

# the released layout folder, whose floorplan plan the grade reads
RELEASED_LAYOUT := $(LAYOUT_DIR)

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) KIT=$(KIT) GRADE_SETTINGS=flow/$(GRADE)/settings.mk \
    RTL="$(ECO1_RTL)" FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc \
    CONSTRAINTS="$(CONSTRAINTS) $(GRADE_CONSTRAINTS)" RELEASED_LAYOUT=$(RELEASED_LAYOUT) \
    SIGNOFF_CONFIG=$(GRADE_CONFIG)

.PHONY: grade-src

# the grade's design description: the ECO's, with clk at the grade's period
$(GRADE_DESIGN): $(ECO1_SRC)/applied scripts/grade_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py $(ECO1_DESIGN) --clock clk --period-ns $(GRADE_PERIOD_NS) \
	    --sdc $(GRADE_SDC_DIR)/func.sdc > $@.new && mv $@.new $@

grade-src: $(ECO1_SRC)/applied $(GRADE_DESIGN)

# grade-TARGET makes TARGET of the grade, after the patched sources and the
# released floorplan that it starts from. GRADE_HOLD passes -o options to the
# sub-make, where side-by-side steps must not rewrite each other's stamps.
GRADE_HOLD ?=

ifndef GRADE_SETTINGS
grade-%: grade-src $(LAYOUT_DIR)/1_floorplan.odb FORCE
	+$(GRADE_MAKE) $(GRADE_HOLD) $*
endif

# SLVT share of the routed netlist, physical-only cells aside
.PHONY: slvt-check test-slvt-check

slvt-check: $(LAYOUT_DIR)/7_route.v
	$(PYTHON) scripts/count_cells.py $< --liberty $(KIT)/lib/*_SS_*.lib $(KIT)/lib/fakeram*.lib --max-slvt-share 0.32 \
	    | grep -E '^(standard_cells|vt|slvt_share)'

# the check must fail on a netlist with two of three cells SLVT
test-slvt-check: $(KIT)/kit.tcl
	@$(PYTHON) scripts/count_cells.py tests/cases/slvt_bad/netlist.v --liberty $(KIT)/lib/*_SS_*.lib \
	    --max-slvt-share 0.32 > /dev/null; if [ $$? -ne 1 ]; then echo "the check passed an SLVT share of 67%"; exit 1; fi
	@echo "SLVT share of 67% rejected as expected"

# the grade's layout, GDS, views and SRAM clock lead, as for release 1.0
GRADE_LAYOUT := $(GRADE_BUILD)/layout
GRADE_VIEWS := $(GRADE_BUILD)/views
GRADE_SIGNOFF_DIR := $(BUILD)/signoff/1150

.PHONY: grade-lef-check grade-checks

# The grade's abstract keeps release 1.1's footprint and pins.
grade-lef-check: grade-backend eco1-backend
	$(PYTHON) scripts/compare_lef.py $(ECO1_VIEWS_DIR)/$(TOP).lef $(GRADE_VIEWS)/$(TOP).lef

# the project's own checks on the grade's layout, each step run and reported
grade-checks: grade-backend
	@failed=; \
	$(GRADE_MAKE) checks SCAN_NETLIST=$(GRADE_LAYOUT)/7_route.v STRAP_DEF=$(GRADE_LAYOUT)/7_route.def \
	    CHECK_GDS=$(GRADE_LAYOUT)/8_final.gds || failed="$$failed checks"; \
	$(GRADE_MAKE) layout-check || failed="$$failed layout-check"; \
	$(GRADE_MAKE) slvt-check test-slvt-check || failed="$$failed slvt"; \
	$(GRADE_MAKE) equiv || failed="$$failed equiv"; \
	$(GRADE_MAKE) slack-check route-drc-check reset-bound-check || failed="$$failed route"; \
	$(GRADE_MAKE) handoff test-views-check || failed="$$failed hand-off"; \
	$(MAKE) --no-print-directory grade-lef-check || failed="$$failed lef-compare"; \
	if [ -n "$$failed" ]; then echo "grade-checks: failed:$$failed"; exit 1; fi; \
	echo "grade-checks: every step passed"

# Diagnosis, built by no other target: the hold gap at FF between the layout's
# timer and the grade's sign-off, after make signoff or a run of the slack
# check whose folder GRADE_GAP_SIGNOFF names
GRADE_GAP_SIGNOFF ?= $(GRADE_SIGNOFF_DIR)

.PHONY: grade-gap

grade-gap:
	@mkdir -p $(GRADE_BUILD)/gap
	KIT=$(KIT) DATABASE=$(GRADE_LAYOUT)/7_route.odb MODE_SDC=$(GRADE_SDC_DIR)/func.sdc REPORT=$(GRADE_BUILD)/gap/own.rpt \
	    $(LAYOUT) flow/eco1_ends.tcl > $(GRADE_BUILD)/gap/own.log 2>&1 || { tail -20 $(GRADE_BUILD)/gap/own.log; exit 1; }
	$(PYTHON) scripts/hold_gap.py $(GRADE_BUILD)/gap/own.rpt $(GRADE_GAP_SIGNOFF)/timing/func/FF/sta.tsv
