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
    ci ci-function ci-layout ci-early ci-layout-check ci-equiv ci-slack ci-checks signoff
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
include flow/eco1.mk
include flow/grade.mk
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

# The routed DEFs of releases 1.0 and 1.1, rebuilt, must equal the released ones byte for byte.
# signoff/released_defs.sha256 holds their checksums as sha256sum printed them on the builds of
# runs final-2 and eco1-clean, with paths under the build folder.
.PHONY: released-defs-check test-released-defs-check

released-defs-check: $(LAYOUT_DIR)/7_route.def $(ECO1_LAYOUT)/7_route.def
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/signoff/released_defs.sha256

# the comparison must fail on a DEF with one coordinate changed
test-released-defs-check: $(LAYOUT_DIR)/7_route.def
	@rm -rf $(BUILD)/checks/released_bad && mkdir -p $(BUILD)/checks/released_bad/layout $(BUILD)/checks/released_bad/eco1/layout
	@sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(LAYOUT_DIR)/7_route.def > $(BUILD)/checks/released_bad/layout/7_route.def
	@! cmp -s $(LAYOUT_DIR)/7_route.def $(BUILD)/checks/released_bad/layout/7_route.def || { echo "the changed DEF was not made"; exit 1; }
	@ln -sf $(abspath $(ECO1_LAYOUT)/7_route.def) $(BUILD)/checks/released_bad/eco1/layout/7_route.def
	@cd $(BUILD)/checks/released_bad && sha256sum --check --strict $(CURDIR)/signoff/released_defs.sha256; \
	    if [ $$? -eq 0 ]; then echo "the comparison passed a changed DEF"; exit 1; fi
	@rm -rf $(BUILD)/checks/released_bad
	@echo "changed DEF rejected as expected"

# continuous integration
# Each step is a make of its own, with its output in $(CI_DIR)/STEP.log. The steps go side by side as
# soon as their inputs are built, and a step whose inputs failed is skipped. The logs of failed steps
# come before the summary, which ends with the count of steps.
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_DIR := $(BUILD)/signoff
CI_DIR := $(BUILD)/ci
CI_STEPS := function eco1-function eco2-function layout early layout-check equiv slack checks eco1 \
    grade-function grade-layout grade-early grade-layout-check grade-equiv grade-slack
CI_SIGNOFF_JOBS ?= 4

# Mutants and coverage run on the ECO's RTL and bench. The 1.0 step leaves them
# out while rtl/ and tb/ stand as released in 1.0, whose runs they passed.
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/ci_function -j $(CI_SIGNOFF_JOBS)

ci-eco1-function:
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/ci_eco1_function \
	    -j $(CI_SIGNOFF_JOBS)

# ECO 2's RTL and bench, whose layouts are built outside CI while they are closed
ci-eco2-function:
	signoff run $(ECO2_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/ci_eco2_function \
	    -j $(CI_SIGNOFF_JOBS)

# the ECO stage on the routed 1.0 database, its equivalence with the patched RTL, its slack and router violations
ci-eco1: eco1 eco1-equiv eco1-route-check

ci-layout: route

# the 1150 MHz grade: its flow through detailed routing, early sign-off, floorplan and scan check,
# equivalence with the patched RTL, slack and router violations; bench, mutants and coverage stay
# on the ECO 1 configuration, which has the same RTL and bench
ci-grade-function:
	signoff run $(GRADE_CONFIG) --only lock,design --out $(SIGNOFF_DIR)/ci_grade_function -j $(CI_SIGNOFF_JOBS)

ci-grade-layout: grade-route

ci-grade-early: grade-layout
	signoff run $(GRADE_CONFIG) --early $(GRADE_LAYOUT)/5_resize.def --out $(SIGNOFF_DIR)/ci_grade_early \
	    -j $(CI_SIGNOFF_JOBS)

ci-grade-layout-check: grade-layout-check

ci-grade-equiv: grade-equiv

ci-grade-slack: grade-route grade-reset-bound-report
	@status=0; \
	$(PYTHON) scripts/check_slack.py $(GRADE_LAYOUT)/7_route_slack.rpt --pending signoff/pending || status=1; \
	$(PYTHON) scripts/check_route_drc.py $(GRADE_LAYOUT)/7_route_drc.rpt --pending signoff/pending || status=1; \
	$(PYTHON) scripts/check_reset_bound.py $(GRADE_LAYOUT)/7_route_reset_bound.rpt --corners $(RESET_BOUND_CORNERS) \
	    --pending signoff/pending || status=1; \
	exit $$status

ci-early: layout
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_resize.def --out $(SIGNOFF_DIR)/ci_early -j $(CI_SIGNOFF_JOBS)

ci-layout-check: layout-check

ci-equiv: equiv

# every check runs and reports before the step fails
ci-slack: route $(LAYOUT_DIR)/7_route_reset_bound.rpt test-slack-check test-route-drc-check test-reset-bound-check
	@status=0; \
	$(PYTHON) scripts/check_slack.py $(LAYOUT_SLACK_REPORT) --pending signoff/pending || status=1; \
	$(PYTHON) scripts/check_route_drc.py $(ROUTE_DRC_REPORT) --pending signoff/pending || status=1; \
	$(PYTHON) scripts/check_reset_bound.py $(LAYOUT_DIR)/7_route_reset_bound.rpt --corners $(RESET_BOUND_CORNERS) \
	    --pending signoff/pending || status=1; \
	exit $$status

# own checks of the routed design, each with its bad input
ci-checks: route
	$(MAKE) --no-print-directory --output-sync=target scan-shift reset-sim reset-sim-layout gds-layers strap-share \
	    test-scan-shift test-reset-sim test-gds-layers test-strap-share test-floorplan-check \
	    SCAN_NETLIST=$(LAYOUT_DIR)/7_route.v $(CI_ROUTED)

# Only the layout step's make rewrites the content stamps, because two makes that rewrite one stamp at
# once can tear it and start the flow again. The other steps hold the stages it built with -o.
CI_PLACED = -o $(KIT)/kit.tcl -o $(SYNTH_NETLIST) -o $(LAYOUT_DIR)/3_pdn.odb -o $(LAYOUT_DIR)/5_resize.odb
CI_ROUTED = $(CI_PLACED) -o $(LAYOUT_DIR)/7_route.odb
CI_HOLD_early = $(CI_PLACED)
CI_HOLD_layout-check = $(CI_PLACED)
CI_HOLD_equiv = $(CI_ROUTED)
CI_HOLD_slack = $(CI_ROUTED)
CI_HOLD_checks = $(CI_ROUTED)
CI_HOLD_eco1 = $(CI_ROUTED) -o $(ECO1_SRC)/applied
CI_HOLD_eco1-function = -o $(ECO1_SRC)/applied
CI_HOLD_eco2-function = -o $(ECO2_SRC)/applied

# The grade's steps hold the released floorplan and the shared kit, in their own make and in the
# grade's, and only its layout step rewrites the grade's stamps.
GRADE_PLACED = $(KIT)/kit.tcl $(GRADE_LAYOUT)/3_pdn.odb $(GRADE_LAYOUT)/5_resize.odb $(GRADE_BUILD)/synth/$(TOP).v
CI_GRADE = -o $(KIT)/kit.tcl -o $(SYNTH_NETLIST) -o $(LAYOUT_DIR)/1_floorplan.odb -o $(ECO1_SRC)/applied -o $(GRADE_DESIGN)
CI_HOLD_grade-function = -o $(ECO1_SRC)/applied -o $(GRADE_DESIGN)
CI_HOLD_grade-layout = $(CI_GRADE) GRADE_HOLD="-o $(KIT)/kit.tcl"
CI_HOLD_grade-early = $(CI_GRADE) GRADE_HOLD="$(GRADE_PLACED:%=-o %)"
CI_HOLD_grade-layout-check = $(CI_HOLD_grade-early)
CI_HOLD_grade-equiv = $(CI_GRADE) GRADE_HOLD="$(GRADE_PLACED:%=-o %) -o $(GRADE_LAYOUT)/7_route.odb"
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
	$(call ci_step,layout,layout)
	@touch $@

$(CI_DIR)/layout.passed $(CI_DIR)/early.passed $(CI_DIR)/layout-check.passed: $(CI_DIR)/placed.passed
$(CI_DIR)/equiv.passed $(CI_DIR)/slack.passed $(CI_DIR)/checks.passed $(CI_DIR)/eco1.passed: $(CI_DIR)/layout.passed

$(CI_DIR)/grade-placed.passed:
	$(call ci_step,grade-layout,grade-layout)
	@touch $@

$(CI_DIR)/grade-layout.passed $(CI_DIR)/grade-early.passed $(CI_DIR)/grade-layout-check.passed: $(CI_DIR)/grade-placed.passed
$(CI_DIR)/grade-equiv.passed $(CI_DIR)/grade-slack.passed: $(CI_DIR)/grade-layout.passed

$(CI_DIR)/%.passed:
	$(call ci_step,$*,ci-$*)
	@touch $@

# the patched sources and the released floorplan, which the grade starts from, are made once,
# ahead of the steps that read them side by side
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory eco1-src eco2-src grade-src floorplan > $(CI_DIR)/sources.log 2>&1 || { cat $(CI_DIR)/sources.log; exit 1; }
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

# Full rebuild of release 1.0, ECO 1 and the 1150 MHz grade to GDS and views, the whole sign-off of the
# three configurations one after the other, the project's own checks and those of the views on every
# layout, and the rebuilt DEFs of the releases against the released ones; every step runs, and the
# target fails if any did
FULL_SIGNOFF_DIR := $(SIGNOFF_DIR)/full
ECO1_SIGNOFF_DIR := $(SIGNOFF_DIR)/eco1
SIGNOFF_ARGS ?= --record -j 6

signoff:
	@failed=; \
	$(MAKE) --no-print-directory backend || failed="$$failed backend"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(FULL_SIGNOFF_DIR) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory checks SCAN_NETLIST=$(LAYOUT_DIR)/7_route.v || failed="$$failed checks"; \
	$(MAKE) --no-print-directory layout-check || failed="$$failed layout-check"; \
	$(MAKE) --no-print-directory equiv || failed="$$failed equiv"; \
	$(MAKE) --no-print-directory slack-check route-drc-check reset-bound-check || failed="$$failed route"; \
	$(MAKE) --no-print-directory handoff test-views-check || failed="$$failed hand-off"; \
	$(MAKE) --no-print-directory eco1-backend || failed="$$failed eco1-backend"; \
	signoff run signoff/$(TOP)_eco1.toml $(SIGNOFF_ARGS) --out $(ECO1_SIGNOFF_DIR) || failed="$$failed eco1-sign-off"; \
	$(MAKE) --no-print-directory eco1-checks || failed="$$failed eco1-checks"; \
	$(MAKE) --no-print-directory released-defs-check test-released-defs-check || failed="$$failed released-defs"; \
	$(MAKE) --no-print-directory grade-backend || failed="$$failed grade-backend"; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) --out $(GRADE_SIGNOFF_DIR) || failed="$$failed grade-sign-off"; \
	$(MAKE) --no-print-directory grade-checks || failed="$$failed grade-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
