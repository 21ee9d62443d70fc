# ECO 2: the repaired RTL and bench, eco/eco2_*.patch applied after ECO 1's
# patches to copies under $(ECO2_SRC), laid out from synthesis for the 1.05 GHz
# block (make eco2-TARGET, under $(ECO2)/block) and for the 1150 MHz grade
# (make eco2-grade-TARGET, under $(ECO2)/1150). Both sub-makes run the grade's
# layout flow on the released floorplan plan; the block keeps the released
# constraints and the grade its own. rtl/, tb/ and ECO 1's patches stay as
# released.
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh tb/*.f tb/models/*.sv))

GRADE := 1150
GRADE_SDC_DIR := constraints/$(GRADE)
GRADE_CONSTRAINTS := $(sort $(wildcard $(GRADE_SDC_DIR)/*.sdc))
GRADE_PERIOD_NS := 0.869

# the released floorplan stage, whose plan both layouts read
RELEASED_LAYOUT := $(LAYOUT_DIR)

ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2_*.patch))
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))
ECO2_DESIGN := $(ECO2)/design.json
ECO2_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_BLOCK := $(ECO2)/block
ECO2_BLOCK_LAYOUT := $(ECO2_BLOCK)/layout
ECO2_GRADE := $(ECO2)/$(GRADE)
ECO2_GRADE_LAYOUT := $(ECO2_GRADE)/layout
ECO2_GRADE_DESIGN := $(ECO2_GRADE)/design.json
ECO2_GRADE_CONFIG := signoff/$(TOP)_$(GRADE)_eco2.toml

.PHONY: eco2-src eco2-checks eco2-grade-checks eco2-lef-check slvt-check test-slvt-check

$(ECO2_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL) $(TB_FILES) $(ECO2_PATCHES) design.json scripts/eco_design.py scripts/grade_design.py,$(GRADE_PERIOD_NS))

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha256
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb
	cp -r rtl tb $(ECO2_SRC)/
	for p in $(ECO2_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $$p || { echo "eco2: $$p does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py design.json --prefix $(ECO2_SRC) > $(ECO2_DESIGN)
	@mkdir -p $(ECO2_GRADE)
	$(PYTHON) scripts/grade_design.py $(ECO2_DESIGN) --clock clk --period-ns $(GRADE_PERIOD_NS) \
	    --sdc $(GRADE_SDC_DIR)/func.sdc > $(ECO2_GRADE_DESIGN)
	cp $< $@

$(ECO2_DESIGN) $(ECO2_GRADE_DESIGN) $(ECO2_RTL): $(ECO2_SRC)/applied

eco2-src: $(ECO2_SRC)/applied

# the two sub-makes; ECO2_HOLD passes -o options to them, where side-by-side
# steps must not rewrite each other's stamps
ECO2_HOLD ?=

ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BLOCK) KIT=$(KIT) GRADE_SETTINGS=flow/eco2/block.mk \
    RTL="$(ECO2_RTL)" RELEASED_LAYOUT=$(RELEASED_LAYOUT) SIGNOFF_CONFIG=$(ECO2_CONFIG)

ECO2_GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_GRADE) KIT=$(KIT) GRADE_SETTINGS=flow/eco2/grade.mk \
    RTL="$(ECO2_RTL)" FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc \
    CONSTRAINTS="$(CONSTRAINTS) $(GRADE_CONSTRAINTS)" RELEASED_LAYOUT=$(RELEASED_LAYOUT) \
    SIGNOFF_CONFIG=$(ECO2_GRADE_CONFIG)

ifndef GRADE_SETTINGS
eco2-grade-%: eco2-src $(LAYOUT_DIR)/1_floorplan.odb FORCE
	+$(ECO2_GRADE_MAKE) $(ECO2_HOLD) $*

eco2-%: eco2-src $(LAYOUT_DIR)/1_floorplan.odb FORCE
	+$(ECO2_MAKE) $(ECO2_HOLD) $*
endif

# SLVT share of the routed netlist, physical-only cells aside
slvt-check: $(LAYOUT_DIR)/7_route.v
	$(PYTHON) scripts/count_cells.py $< --liberty $(KIT)/lib/*_SS_*.lib $(KIT)/lib/fakeram*.lib --max-slvt-share 0.32 \
	    | grep -E '^(standard_cells|vt|slvt_share)'

# the check must fail on a netlist with two of three cells SLVT
test-slvt-check: $(KIT)/kit.tcl
	@$(PYTHON) scripts/count_cells.py tests/cases/slvt_bad/netlist.v --liberty $(KIT)/lib/*_SS_*.lib \
	    --max-slvt-share 0.32 > /dev/null; if [ $$? -ne 1 ]; then echo "the check passed an SLVT share of 67%"; exit 1; fi
	@echo "SLVT share of 67% rejected as expected"

# The project's own checks on each layout, every step run and reported: scan
# shift, reset in four states, GDS layers, strap share, floorplan and scan,
# SLVT share, equivalence with the patched RTL, slack, router violations and
# the reset bound against signoff/pending, and the hand-off views.
define eco2_checks
	@failed=; \
	$(1) checks SCAN_NETLIST=$(2)/7_route.v STRAP_DEF=$(2)/7_route.def CHECK_GDS=$(2)/8_final.gds \
	    || failed="$$failed checks"; \
	$(1) layout-check || failed="$$failed layout-check"; \
	$(1) slvt-check test-slvt-check || failed="$$failed slvt"; \
	$(1) equiv || failed="$$failed equiv"; \
	$(1) slack-check route-drc-check reset-bound-check || failed="$$failed route"; \
	$(1) handoff test-views-check || failed="$$failed hand-off"; \
	$(3) \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: every step passed"
endef

eco2-checks: eco2-backend
	$(call eco2_checks,$(ECO2_MAKE),$(ECO2_BLOCK_LAYOUT))

eco2-grade-checks: eco2-grade-backend
	$(call eco2_checks,$(ECO2_GRADE_MAKE),$(ECO2_GRADE_LAYOUT),$(MAKE) --no-print-directory eco2-lef-check || failed="$$failed lef-compare";)

# the grade's abstract keeps the block's footprint and pins
eco2-lef-check: eco2-backend eco2-grade-backend
	$(PYTHON) scripts/compare_lef.py $(ECO2_BLOCK)/views/$(TOP).lef $(ECO2_GRADE)/views/$(TOP).lef
