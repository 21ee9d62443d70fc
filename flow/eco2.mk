# ECO 2: the repaired RTL and bench, eco/eco2_*.patch applied after ECO 1's
# patches to copies under $(ECO2_SRC), laid out again from synthesis for the
# 1.05 GHz block (make eco2-TARGET, under $(ECO2)/block) and for the 1150 MHz
# grade (make eco2-grade-TARGET, under $(ECO2)/1150). Both sub-makes run the
# grade's layout flow on release 1.1's floorplan plan; the block keeps the
# released constraints and the grade its own.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2_*.patch))
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))
ECO2_RUNS := +test=firststore +test=quarter
ECO2_DESIGN := $(ECO2)/design.json
ECO2_GRADE_DESIGN := $(ECO2)/1150/design.json
ECO2_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_GRADE_CONFIG := signoff/$(TOP)_1150_eco2.toml

.PHONY: eco2-src

$(ECO2_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL) $(TB_FILES) $(ECO2_PATCHES) design.json scripts/eco_design.py scripts/grade_design.py,$(ECO2_RUNS) $(GRADE_PERIOD_NS))

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha256
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb
	cp -r rtl tb $(ECO2_SRC)/
	for p in $(ECO2_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $$p || { echo "eco2: $$p does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py design.json --prefix $(ECO2_SRC) --runs $(ECO2_RUNS) > $(ECO2_DESIGN)
	@mkdir -p $(dir $(ECO2_GRADE_DESIGN))
	$(PYTHON) scripts/grade_design.py $(ECO2_DESIGN) --clock clk --period-ns $(GRADE_PERIOD_NS) \
	    --sdc $(GRADE_SDC_DIR)/func.sdc > $(ECO2_GRADE_DESIGN)
	cp $< $@

$(ECO2_DESIGN) $(ECO2_GRADE_DESIGN) $(ECO2_RTL): $(ECO2_SRC)/applied

eco2-src: $(ECO2_SRC)/applied

# the two sub-makes; ECO2_HOLD passes -o options, as GRADE_HOLD does for the grade
ECO2_HOLD ?=

ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2)/block KIT=$(KIT) GRADE_SETTINGS=flow/eco2/block.mk \
    RTL="$(ECO2_RTL)" RELEASED_LAYOUT=$(RELEASED_LAYOUT) SIGNOFF_CONFIG=$(ECO2_CONFIG)

ECO2_GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2)/1150 KIT=$(KIT) GRADE_SETTINGS=flow/$(GRADE)/settings.mk \
    RTL="$(ECO2_RTL)" FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc \
    CONSTRAINTS="$(CONSTRAINTS) $(GRADE_CONSTRAINTS)" RELEASED_LAYOUT=$(RELEASED_LAYOUT) \
    SIGNOFF_CONFIG=$(ECO2_GRADE_CONFIG)

ifndef GRADE_SETTINGS
eco2-grade-%: eco2-src $(LAYOUT_DIR)/1_floorplan.odb FORCE
	+$(ECO2_GRADE_MAKE) $(ECO2_HOLD) $*

eco2-%: eco2-src $(LAYOUT_DIR)/1_floorplan.odb FORCE
	+$(ECO2_MAKE) $(ECO2_HOLD) $*
endif
