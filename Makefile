TOP := pagosa_l1d
BUILD ?= build
HALT_BITS ?= 8
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

KIT := $(BUILD)/kit
RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all kit synth synth-timing equiv versions FORCE strap-picture slack-check test-slack-check \
    route-drc-check test-route-drc-check reset-bound-report reset-bound-check test-reset-bound-check \
    ci ci-function ci-layout ci-early ci-layout-check ci-equiv ci-slack ci-checks ci-grade-function ci-grade-layout \
    ci-grade-early ci-grade-layout-check ci-grade-equiv ci-grade-slack signoff
all: synth

# content_stamp: the stamp $@ is rewritten only when the hash of the files $(1)
# or the settings $(2) changes, so a stage reruns on content and not on dates
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# technology
$(KIT)/inputs.sha256: FORCE
	$(call content_stamp,flow/tech_setup.py,FLOW_HOME=$(FLOW_HOME))

$(KIT)/kit.tcl: $(KIT)/inputs.sha256
	$(PYTHON) flow/tech_setup.py --out $(KIT) > $(KIT)/tech_setup.log

kit: $(KIT)/kit.tcl

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: $(KIT)/kit.tcl FORCE
	$(call content_stamp,$(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) scripts/count_cells.py $(KIT)/kit.tcl,HALT_BITS=$(HALT_BITS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	KIT=$(KIT) HALT_BITS=$(HALT_BITS) SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/count_cells.py $@ --liberty $(KIT)/lib/*_SS_*.lib $(KIT)/lib/fakeram*.lib \
	    --json $(SYNTH_DIR)/cells.json --max-slvt-share 0.32 > $(SYNTH_DIR)/cells.txt \
	    || { cat $(SYNTH_DIR)/cells.txt; exit 1; }
	cat $(SYNTH_DIR)/cells.txt

synth: $(SYNTH_NETLIST)

# timing of the synthesized netlist at the slow corner, ideal clocks and no wires
$(SYNTH_DIR)/timing.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) flow/synth_timing.tcl $(CONSTRAINTS))

$(SYNTH_DIR)/timing.rpt: $(SYNTH_DIR)/timing.sha256
	KIT=$(KIT) NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) REPORT=$@ $(LAYOUT) flow/synth_timing.tcl > $(SYNTH_DIR)/timing.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/timing.log; exit 1; }

synth-timing: $(SYNTH_DIR)/timing.rpt

# layout stages set LAST_NETLIST to the netlist of their last stage
-include flow/layout.mk
-include flow/backend.mk
include flow/handoff.mk
include flow/eco2.mk
ifdef GRADE_SETTINGS
include $(GRADE_SETTINGS)
endif
LAST_NETLIST ?= $(SYNTH_NETLIST)

# equivalence of the last netlist with the RTL
EQUIV_DIR := $(BUILD)/equiv

$(EQUIV_DIR)/inputs.sha256: $(LAST_NETLIST) FORCE
	$(call content_stamp,$(LAST_NETLIST) $(RTL) tools/equiv.sh tools/drop_ports.py,HALT_BITS=$(HALT_BITS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	KIT=$(KIT) HALT_BITS=$(HALT_BITS) RTL="$(RTL)" STAGES=$(SYNTH_DIR)/stages \
	    $(EQUIVALENCE) $(LAST_NETLIST) $(EQUIV_DIR)/run > $(EQUIV_DIR)/equiv.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	cp $< $@

equiv: $(EQUIV_DIR)/passed

versions:
	@$(TOOL_VERSIONS)

ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

ifneq ($(wildcard tests/checks.mk),)
include tests/checks.mk
endif

# pictures of the routed GDS with its supply straps: the whole die, and a corner
# of the macro field at strap scale
strap-picture: $(LAYOUT_DIR)/8_final.gds
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) scripts/layout_render.py $< $(LAYOUT_DIR)/straps.png
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) scripts/layout_render.py $< $(LAYOUT_DIR)/straps_detail.png \
	    --width 1000 --window 50 0 110 48

# slack at the end of the layout; a negative one passes only with its row in signoff/pending
LAYOUT_SLACK_REPORT ?= $(LAYOUT_DIR)/7_route_slack.rpt

slack-check:
	@$(PYTHON) scripts/check_slack.py $(LAYOUT_SLACK_REPORT) --pending signoff/pending

# the check must fail on negative setup slack that no pending row covers
test-slack-check:
	@$(PYTHON) scripts/check_slack.py tests/cases/slack_bad/slack.rpt --pending tests/cases/slack_bad/pending; \
	    if [ $$? -ne 1 ]; then echo "the check passed negative setup slack"; exit 1; fi
	@$(PYTHON) scripts/check_slack.py tests/cases/slack_bad/slack.rpt --pending tests/cases/slack_bad/pending_listed \
	    || { echo "the check failed slack that a pending row covers"; exit 1; }
	@echo "negative slack rejected as expected"

# violations left by the detailed router; they pass only with a pending row
ROUTE_DRC_REPORT ?= $(LAYOUT_DIR)/7_route_drc.rpt

route-drc-check:
	@$(PYTHON) scripts/check_route_drc.py $(ROUTE_DRC_REPORT) --pending signoff/pending

# the check must fail on violations that no pending row covers
test-route-drc-check:
	@$(PYTHON) scripts/check_route_drc.py tests/cases/route_drc_bad/7_route_drc.rpt --pending tests/cases/route_drc_bad/pending; \
	    if [ $$? -ne 1 ]; then echo "the check passed router violations"; exit 1; fi
	@$(PYTHON) scripts/check_route_drc.py tests/cases/route_drc_bad/7_route_drc.rpt --pending tests/cases/route_drc_bad/pending_listed \
	    || { echo "the check failed violations that a pending row covers"; exit 1; }
	@echo "router violations rejected as expected"

# The assertion of rst_n and presetn at the ready and valid gates, timed on the routed layout at each
# corner through the synchronizers' clear arcs. A miss passes only with its row in signoff/pending.
RESET_BOUND_CORNERS := ss ff
RESET_BOUND_HEADER := corner port gate arrival_ps required_ps slack_ps clear_pin

$(LAYOUT_DIR)/7_route_reset_bound.rpt: $(LAYOUT_DIR)/7_route.odb flow/reset_bound.tcl $(CONSTRAINTS)
	echo "$(RESET_BOUND_HEADER)" > $@.new
	for corner in $(RESET_BOUND_CORNERS); do \
	    KIT=$(KIT) CORNER=$$corner DATABASE=$(LAYOUT_DIR)/7_route.odb SPEF=$(LAYOUT_DIR)/7_route.spef MODE_SDC=$(FUNC_SDC) \
	    REPORT=$@.new PATHS=$(LAYOUT_DIR)/7_route_reset_paths_$$corner.rpt $(LAYOUT) flow/reset_bound.tcl \
	    > $(LAYOUT_DIR)/reset_bound_$$corner.log 2>&1 || { tail -20 $(LAYOUT_DIR)/reset_bound_$$corner.log; exit 1; }; \
	done
	mv $@.new $@

reset-bound-report: $(LAYOUT_DIR)/7_route_reset_bound.rpt

reset-bound-check: $(LAYOUT_DIR)/7_route_reset_bound.rpt
	@$(PYTHON) scripts/check_reset_bound.py $< --corners $(RESET_BOUND_CORNERS) --pending signoff/pending

# the check must fail on a bound cut to 10 ps and on gates that no path reaches with the clear arcs
# off, and pass a miss that a pending row covers
RESET_BOUND_BAD := $(LAYOUT_DIR)/reset_bound_bad

test-reset-bound-check: $(LAYOUT_DIR)/7_route.odb
	@mkdir -p $(RESET_BOUND_BAD)
	@for case in tight no_clear; do \
	    echo "$(RESET_BOUND_HEADER)" > $(RESET_BOUND_BAD)/$$case.rpt; \
	    KIT=$(KIT) CORNER=ss DATABASE=$(LAYOUT_DIR)/7_route.odb SPEF=$(LAYOUT_DIR)/7_route.spef \
	    MODE_SDC="$(FUNC_SDC) tests/cases/reset_bound_bad/$$case.sdc" REPORT=$(RESET_BOUND_BAD)/$$case.rpt \
	    PATHS=$(RESET_BOUND_BAD)/$${case}_paths.rpt $(LAYOUT) flow/reset_bound.tcl > $(RESET_BOUND_BAD)/$$case.log 2>&1 \
	    || { tail -20 $(RESET_BOUND_BAD)/$$case.log; exit 1; }; \
	done
	@$(PYTHON) scripts/check_reset_bound.py $(RESET_BOUND_BAD)/tight.rpt --corners ss --pending tests/cases/reset_bound_bad/pending \
	    > $(RESET_BOUND_BAD)/tight.txt; status=$$?; cat $(RESET_BOUND_BAD)/tight.txt; \
	    if [ $$status -ne 1 ]; then echo "the check passed a missed bound"; exit 1; fi; \
	    test "$$(grep -c '^FAIL ss .* misses the bound' $(RESET_BOUND_BAD)/tight.txt)" = 8 \
	        || { echo "the check did not fail every gate over the bound"; exit 1; }
	@$(PYTHON) scripts/check_reset_bound.py $(RESET_BOUND_BAD)/tight.rpt --corners ss \
	    --pending tests/cases/reset_bound_bad/pending_listed > /dev/null \
	    || { echo "the check failed a miss that a pending row covers"; exit 1; }
	@$(PYTHON) scripts/check_reset_bound.py $(RESET_BOUND_BAD)/no_clear.rpt --corners ss --pending signoff/pending \
	    > $(RESET_BOUND_BAD)/no_clear.txt; status=$$?; cat $(RESET_BOUND_BAD)/no_clear.txt; \
	    if [ $$status -ne 1 ]; then echo "the check passed gates with no timed path"; exit 1; fi; \
	    test "$$(grep -c '^FAIL ss .* no timed path' $(RESET_BOUND_BAD)/no_clear.txt)" = 8 \
	        || { echo "the check did not fail every untimed gate"; exit 1; }
	@echo "missed bound and untimed gates rejected as expected"

# continuous integration
# Each step is a make of its own, with its output in $(CI_DIR)/STEP.log. The steps go side by side as
# soon as their inputs are built, and a step whose inputs failed is skipped. The logs of failed steps
# come before the summary, which ends with the count of steps.
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_DIR := $(BUILD)/signoff
CI_DIR := $(BUILD)/ci
CI_STEPS := function halt2 layout early layout-check equiv slack checks \
    grade-function grade-layout grade-early grade-layout-check grade-equiv grade-slack
CI_SIGNOFF_JOBS ?= 4

# ECO 2 in the 1.05 GHz block: the sign-off command's function checks, the flow through detailed
# routing, early sign-off, floorplan and scan check, equivalence with the patched RTL, slack, router
# violations and the reset bound, and the own checks of the routed layout with their bad inputs
ci-function:
	signoff run $(ECO2_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/ci_function \
	    -j $(CI_SIGNOFF_JOBS)

# the workload run again on a copy of the patched RTL with two halt bits
ci-halt2: eco2-workload-halt2

ci-layout: eco2-route

ci-early: eco2-layout
	signoff run $(ECO2_CONFIG) --early $(ECO2_BLOCK_LAYOUT)/5_resize.def --out $(SIGNOFF_DIR)/ci_early \
	    -j $(CI_SIGNOFF_JOBS)

ci-layout-check: eco2-layout-check

ci-equiv: eco2-equiv

# every check runs and reports before the step fails
define ci_route_checks
	@status=0; \
	$(PYTHON) scripts/check_slack.py $(1)/7_route_slack.rpt --pending signoff/pending || status=1; \
	$(PYTHON) scripts/check_route_drc.py $(1)/7_route_drc.rpt --pending signoff/pending || status=1; \
	$(PYTHON) scripts/check_reset_bound.py $(1)/7_route_reset_bound.rpt --corners $(RESET_BOUND_CORNERS) \
	    --pending signoff/pending || status=1; \
	exit $$status
endef

ci-slack: eco2-route eco2-reset-bound-report test-slack-check test-route-drc-check eco2-test-reset-bound-check
	$(call ci_route_checks,$(ECO2_BLOCK_LAYOUT))

ci-checks: eco2-route
	+$(ECO2_MAKE) $(ECO2_HOLD) --output-sync=target scan-shift reset-sim reset-sim-layout gds-layers strap-share \
	    test-scan-shift test-reset-sim test-gds-layers test-strap-share test-floorplan-check \
	    SCAN_NETLIST=$(ECO2_BLOCK_LAYOUT)/7_route.v STRAP_DEF=$(ECO2_BLOCK_LAYOUT)/7_route.def

# ECO 2 in the 1150 MHz grade: the same, bench, mutants and coverage aside, since the RTL and bench
# are the block's
ci-grade-function:
	signoff run $(ECO2_GRADE_CONFIG) --only lock,design --out $(SIGNOFF_DIR)/ci_grade_function -j $(CI_SIGNOFF_JOBS)

ci-grade-layout: eco2-grade-route

ci-grade-early: eco2-grade-layout
	signoff run $(ECO2_GRADE_CONFIG) --early $(ECO2_GRADE_LAYOUT)/5_resize.def --out $(SIGNOFF_DIR)/ci_grade_early \
	    -j $(CI_SIGNOFF_JOBS)

ci-grade-layout-check: eco2-grade-layout-check

ci-grade-equiv: eco2-grade-equiv

ci-grade-slack: eco2-grade-route eco2-grade-reset-bound-report
	$(call ci_route_checks,$(ECO2_GRADE_LAYOUT))

# Only a layout step's make rewrites the content stamps, because two makes that rewrite one stamp at
# once can tear it and start the flow again. Every step holds the shared kit, the released floorplan
# and the patched sources, which ci makes first, and the other steps of a layout hold the stages that
# its layout step built, in their own make and in the sub-make.
CI_SHARED = -o $(KIT)/kit.tcl -o $(SYNTH_NETLIST) -o $(LAYOUT_DIR)/1_floorplan.odb -o $(ECO2_SRC)/applied
ECO2_PLACED = $(KIT)/kit.tcl $(ECO2_BLOCK_LAYOUT)/3_pdn.odb $(ECO2_BLOCK_LAYOUT)/5_resize.odb $(ECO2_BLOCK)/synth/$(TOP).v
ECO2_GRADE_PLACED = $(KIT)/kit.tcl $(ECO2_GRADE_LAYOUT)/3_pdn.odb $(ECO2_GRADE_LAYOUT)/5_resize.odb \
    $(ECO2_GRADE)/synth/$(TOP).v
CI_HOLD_function = -o $(ECO2_SRC)/applied
CI_HOLD_halt2 = -o $(ECO2_SRC)/applied
CI_HOLD_layout = $(CI_SHARED) ECO2_HOLD="-o $(KIT)/kit.tcl"
CI_HOLD_early = $(CI_SHARED) ECO2_HOLD="$(ECO2_PLACED:%=-o %)"
CI_HOLD_layout-check = $(CI_HOLD_early)
CI_HOLD_equiv = $(CI_SHARED) ECO2_HOLD="$(ECO2_PLACED:%=-o %) -o $(ECO2_BLOCK_LAYOUT)/7_route.odb"
CI_HOLD_slack = $(CI_HOLD_equiv)
CI_HOLD_checks = $(CI_HOLD_equiv)
CI_HOLD_grade-function = -o $(ECO2_SRC)/applied
CI_HOLD_grade-layout = $(CI_SHARED) ECO2_HOLD="-o $(KIT)/kit.tcl"
CI_HOLD_grade-early = $(CI_SHARED) ECO2_HOLD="$(ECO2_GRADE_PLACED:%=-o %)"
CI_HOLD_grade-layout-check = $(CI_HOLD_grade-early)
CI_HOLD_grade-equiv = $(CI_SHARED) ECO2_HOLD="$(ECO2_GRADE_PLACED:%=-o %) -o $(ECO2_GRADE_LAYOUT)/7_route.odb"
CI_HOLD_grade-slack = $(CI_HOLD_grade-equiv)

# ci_step: make target $(2) for step $(1), its output added to the step's log
define ci_step
	@test -f $(CI_DIR)/$(1).start || date +%s > $(CI_DIR)/$(1).start
	@echo "=== ci: $(2) started at $$(date +%T)"
	@$(MAKE) --no-print-directory --stop --output-sync=target $(2) $(CI_HOLD_$(1)) >> $(CI_DIR)/$(1).log 2>&1; status=$$?; \
	    echo $$(( $$(date +%s) - $$(cat $(CI_DIR)/$(1).start) )) > $(CI_DIR)/$(1).seconds; \
	    if [ $$status -eq 0 ]; then result=passed; else result=FAILED; fi; \
	    echo "=== ci: $(2) $$result at $$(date +%T)"; exit $$status
endef

# the layout step places first, so that the early sign-off and the floorplan check can start
$(CI_DIR)/placed.passed:
	$(call ci_step,layout,eco2-layout)
	@touch $@

$(CI_DIR)/layout.passed $(CI_DIR)/early.passed $(CI_DIR)/layout-check.passed: $(CI_DIR)/placed.passed
$(CI_DIR)/equiv.passed $(CI_DIR)/slack.passed $(CI_DIR)/checks.passed: $(CI_DIR)/layout.passed

$(CI_DIR)/grade-placed.passed:
	$(call ci_step,grade-layout,eco2-grade-layout)
	@touch $@

$(CI_DIR)/grade-layout.passed $(CI_DIR)/grade-early.passed $(CI_DIR)/grade-layout-check.passed: $(CI_DIR)/grade-placed.passed
$(CI_DIR)/grade-equiv.passed $(CI_DIR)/grade-slack.passed: $(CI_DIR)/grade-layout.passed

$(CI_DIR)/%.passed:
	$(call ci_step,$*,ci-$*)
	@touch $@

# the patched sources and the released floorplan, which both layouts start from and against whose
# supply grid stage their pins are frozen, are made once, ahead of the steps that read them side by side
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory eco2-src pdn > $(CI_DIR)/sources.log 2>&1 || { cat $(CI_DIR)/sources.log; exit 1; }
	@$(MAKE) --no-print-directory --keep-going -j $(words $(CI_STEPS)) $(CI_STEPS:%=$(CI_DIR)/%.passed) || true
	@passed=0; failed=0; summary=; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_DIR)/$$step.passed ]; then \
	        passed=$$((passed + 1)); result=passed; \
	    elif [ -f $(CI_DIR)/$$step.log ]; then \
	        failed=$$((failed + 1)); result=FAILED; \
	        echo "=== ci: $$step log"; cat $(CI_DIR)/$$step.log; \
	    else \
	        summary="$$summary|skipped $$step"; continue; \
	    fi; \
	    summary="$$summary|$$(printf '%-8s%-14s%6s s' $$result $$step "$$(cat $(CI_DIR)/$$step.seconds 2> /dev/null)")"; \
	done; \
	echo "=== ci summary"; \
	printf '%s\n' "$$summary" | tr '|' '\n' | sed '/^$$/d'; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full rebuild of ECO 2 in the block and in the grade to GDS and views, the whole sign-off of the
# two configurations one after the other, and the project's own checks and those of the views on
# both layouts; every step runs, and the target fails if any did
ECO2_SIGNOFF_DIR := $(SIGNOFF_DIR)/eco2
ECO2_GRADE_SIGNOFF_DIR := $(SIGNOFF_DIR)/eco2_$(GRADE)
SIGNOFF_ARGS ?= --record -j 6

signoff:
	@failed=; \
	$(MAKE) --no-print-directory eco2-src pdn || failed="$$failed sources"; \
	$(MAKE) --no-print-directory eco2-backend || failed="$$failed backend"; \
	signoff run $(ECO2_CONFIG) $(SIGNOFF_ARGS) --out $(ECO2_SIGNOFF_DIR) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory eco2-workload-halt2 || failed="$$failed halt2"; \
	$(MAKE) --no-print-directory eco2-checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory eco2-grade-backend || failed="$$failed grade-backend"; \
	signoff run $(ECO2_GRADE_CONFIG) $(SIGNOFF_ARGS) --out $(ECO2_GRADE_SIGNOFF_DIR) || failed="$$failed grade-sign-off"; \
	$(MAKE) --no-print-directory eco2-grade-checks || failed="$$failed grade-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
