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
# released floorplan that it starts from
ifndef GRADE_SETTINGS
grade-%: grade-src $(LAYOUT_DIR)/1_floorplan.odb FORCE
	+$(GRADE_MAKE) $*
endif
