# ECO 1: the error log keeps an uncorrectable event, and hold margin at FF.
# rtl/ and tb/ stay as released in 1.0; the patches in eco/ apply to copies
# under $(ECO1_SRC), in the order listed, and every ECO 1 stage reads those.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_DESIGN := $(ECO1)/design.json
TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh tb/*.f tb/models/*.sv))

.PHONY: eco1-src eco1-synth

$(ECO1_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL) $(TB_FILES) $(ECO1_PATCHES) design.json scripts/eco_design.py)

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp -r rtl tb $(ECO1_SRC)/
	for p in $(ECO1_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$p || { echo "eco1: $$p does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py design.json --prefix $(ECO1_SRC) > $(ECO1_DESIGN)
	cp $< $@

$(ECO1_DESIGN) $(ECO1_RTL): $(ECO1_SRC)/applied

eco1-src: $(ECO1_SRC)/applied

# synthesis of the patched RTL, with the script and settings of 1.0
ECO1_SYNTH_DIR := $(ECO1)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_SRC)/applied $(KIT)/kit.tcl FORCE
	$(call content_stamp,$(ECO1_RTL) $(CONSTRAINTS) tools/synth.tcl scripts/count_cells.py $(KIT)/kit.tcl,HALT_BITS=$(HALT_BITS))

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO1_SYNTH_DIR)/stages
	KIT=$(KIT) HALT_BITS=$(HALT_BITS) SYNTH_OUT=$(ECO1_SYNTH_DIR) SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTHESIZE) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/count_cells.py $@ --liberty $(KIT)/lib/*_SS_*.lib $(KIT)/lib/fakeram*.lib \
	    --json $(ECO1_SYNTH_DIR)/cells.json --max-slvt-share 0.32 > $(ECO1_SYNTH_DIR)/cells.txt \
	    || { cat $(ECO1_SYNTH_DIR)/cells.txt; exit 1; }
	cat $(ECO1_SYNTH_DIR)/cells.txt

eco1-synth: $(ECO1_SYNTH_NETLIST)

# the functional patch on the routed, hold-repaired database of 1.0
ECO1_LAYOUT := $(ECO1)/layout
ECO1_ENV = $(BACKEND_ENV) LAYOUT_DIR=$(ECO1_LAYOUT)
ECO1_REGISTERS := (log_valid_q|log_info_q|missed_q)\b

define run_eco1_stage
	$(ECO1_ENV) $(1) $(LAYOUT) $(2) > $(ECO1_LAYOUT)/$(3).log 2>&1 \
	    || { tail -20 $(ECO1_LAYOUT)/$(3).log; exit 1; }
endef

.PHONY: eco1-edits eco1-patch eco1

$(ECO1_LAYOUT)/edits.sha256: $(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) $(LAYOUT_DIR)/7_route.v FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) $(LAYOUT_DIR)/7_route.v flow/eco1_patch.py,$(ECO1_REGISTERS))

$(ECO1_LAYOUT)/eco1_edits.tcl: $(ECO1_LAYOUT)/edits.sha256
	$(PYTHON) flow/eco1_patch.py --old $(SYNTH_NETLIST) --new $(ECO1_SYNTH_NETLIST) --routed $(LAYOUT_DIR)/7_route.v \
	    --liberty $(KIT)/lib/asap7sc7p5t_*_SS_*.lib --module u_apb. --registers '$(ECO1_REGISTERS)' --out $@ \
	    > $(ECO1_LAYOUT)/eco1_edits.log || { cat $(ECO1_LAYOUT)/eco1_edits.log; exit 1; }
	grep -v '^eco1_patch: changed' $(ECO1_LAYOUT)/eco1_edits.log

eco1-edits: $(ECO1_LAYOUT)/eco1_edits.tcl

$(ECO1_LAYOUT)/7_1_patch.sha256: $(ECO1_LAYOUT)/eco1_edits.tcl $(LAYOUT_DIR)/7_route.odb FORCE
	$(call content_stamp,$(ECO1_LAYOUT)/eco1_edits.tcl $(LAYOUT_DIR)/7_route.sha256 flow/eco1.tcl flow/eco_place.tcl,$(ROUTE_SETTINGS))

$(ECO1_LAYOUT)/7_1_patch.odb: $(ECO1_LAYOUT)/7_1_patch.sha256
	$(call run_eco1_stage,START_DB=$(LAYOUT_DIR)/7_route.odb ECO_EDITS=$(ECO1_LAYOUT)/eco1_edits.tcl,flow/eco1.tcl,7_1_patch)

eco1-patch: $(ECO1_LAYOUT)/7_1_patch.odb

# Repair on the routed patch, each corner alone: slews and loads at SS, with
# 10% in hand for the difference between this extraction and sign-off's, then
# hold at FF in the functional mode and in the shift mode.  The hold target is
# the ECO's goal of 4 ps plus 3 ps, the most by which this timer read an end
# better than sign-off at FF on release 1.0 (2.92 ps), among the ends that it
# read under 10 ps with sign-off's port references (make eco1-gap).
ECO1_SLEW_MARGIN := 10
ECO1_HOLD_TARGET := 7
ECO1_REPAIR_SETTINGS = $(ROUTE_SETTINGS) $(ECO1_SLEW_MARGIN) $(ECO1_HOLD_TARGET) $(ECO1_PORT_REFERENCES)

$(ECO1_LAYOUT)/7_2_design.sha256: $(ECO1_LAYOUT)/7_1_patch.odb $(ECO1_LAYOUT)/func_reference.sdc $(ECO1_LAYOUT)/shift_reference.sdc FORCE
	$(call content_stamp,$(ECO1_LAYOUT)/7_1_patch.sha256 flow/eco1_repair.tcl flow/eco_place.tcl flow/eco1_reference.tcl $(CONSTRAINTS),$(ECO1_REPAIR_SETTINGS))

$(ECO1_LAYOUT)/7_2_design.odb: $(ECO1_LAYOUT)/7_2_design.sha256
	$(call run_eco1_stage,STAGE=7_2_design REPAIR=design START_DB=$(ECO1_LAYOUT)/7_1_patch.odb MODE_SDC=$(FUNC_SDC) ECO_SLEW_MARGIN=$(ECO1_SLEW_MARGIN),flow/eco1_repair.tcl,7_2_design)
	grep '^eco:' $(ECO1_LAYOUT)/7_2_design.log

$(ECO1_LAYOUT)/7_3_hold.sha256: $(ECO1_LAYOUT)/7_2_design.odb FORCE
	$(call content_stamp,$(ECO1_LAYOUT)/7_2_design.sha256)

$(ECO1_LAYOUT)/7_3_hold.odb: $(ECO1_LAYOUT)/7_3_hold.sha256
	$(call run_eco1_stage,STAGE=7_3_hold REPAIR=hold START_DB=$(ECO1_LAYOUT)/7_2_design.odb MODE_SDC=$(ECO1_LAYOUT)/func_reference.sdc PORT_REFERENCES='$(ECO1_PORT_REFERENCES)' HOLD_TARGET=$(ECO1_HOLD_TARGET),flow/eco1_repair.tcl,7_3_hold)
	grep '^eco:' $(ECO1_LAYOUT)/7_3_hold.log

$(ECO1_LAYOUT)/7_4_hold.sha256: $(ECO1_LAYOUT)/7_3_hold.odb FORCE
	$(call content_stamp,$(ECO1_LAYOUT)/7_3_hold.sha256)

$(ECO1_LAYOUT)/7_4_hold.odb: $(ECO1_LAYOUT)/7_4_hold.sha256
	$(call run_eco1_stage,STAGE=7_4_hold REPAIR=hold START_DB=$(ECO1_LAYOUT)/7_3_hold.odb MODE_SDC=$(ECO1_LAYOUT)/shift_reference.sdc PORT_REFERENCES='$(ECO1_PORT_REFERENCES)' FREE_PORTS=scan_en HOLD_TARGET=$(ECO1_HOLD_TARGET),flow/eco1_repair.tcl,7_4_hold)
	grep '^eco:' $(ECO1_LAYOUT)/7_4_hold.log

# The routed ECO database, its netlist and parasitics, and each corner alone.
# A sub-make that takes the ECO's layout folder as its own uses the 1.0 rules
# for what follows from the routed database, so these stand only outside it.
ifneq ($(LAYOUT_DIR),$(ECO1_LAYOUT))
$(ECO1_LAYOUT)/7_route.sha256: $(ECO1_LAYOUT)/7_4_hold.odb FORCE
	$(call content_stamp,$(ECO1_LAYOUT)/7_4_hold.sha256 flow/eco1_final.tcl flow/eco1_corner.tcl flow/scenes.tcl)

$(ECO1_LAYOUT)/7_route.odb: $(ECO1_LAYOUT)/7_route.sha256
	$(call run_eco1_stage,START_DB=$(ECO1_LAYOUT)/7_4_hold.odb,flow/eco1_final.tcl,7_route)
	rm -f $(ECO1_LAYOUT)/7_route_corners.rpt
	for corner in ss ff; do for mode in func shift; do \
	    $(ECO1_ENV) CORNER=$$corner MODE=$$mode MODE_SDC=constraints/$$mode.sdc REPORT=$(ECO1_LAYOUT)/7_route_corners.rpt \
	    $(LAYOUT) flow/eco1_corner.tcl > $(ECO1_LAYOUT)/7_route_$${corner}_$$mode.log 2>&1 \
	    || { tail -20 $(ECO1_LAYOUT)/7_route_$${corner}_$$mode.log; exit 1; }; \
	done; done
	cat $(ECO1_LAYOUT)/7_1_patch_drc.rpt $(wildcard $(ECO1_LAYOUT)/7_2_design_drc.rpt $(ECO1_LAYOUT)/7_3_hold_drc.rpt $(ECO1_LAYOUT)/7_4_hold_drc.rpt) \
	    > $(ECO1_LAYOUT)/7_route_drc.rpt
	cat $(ECO1_LAYOUT)/7_route_slack.rpt $(ECO1_LAYOUT)/7_route_corners.rpt

$(ECO1_LAYOUT)/7_route.def $(ECO1_LAYOUT)/7_route.v $(ECO1_LAYOUT)/7_route.spef: $(ECO1_LAYOUT)/7_route.odb
endif

eco1: $(ECO1_LAYOUT)/7_route.odb

# constraints of the hold repair, with sign-off's port references
ECO1_PORT_REFERENCES := clk {u_stage_a.u_halt.g_bank[4].u_bank.g_row[31].g_way[3].valid_q$$_SDFF_PP0_/CLK} \
    pclk {u_apb.log_info_q[2]$$_SDFFE_PP0P_/CLK}

$(ECO1_LAYOUT)/%_reference.sdc: constraints/%.sdc flow/eco1_reference.tcl
	@mkdir -p $(@D)
	sed -e 's|^set constraints_dir .*|set constraints_dir $(CURDIR)/constraints|' \
	    -e '/environment.sdc\]$$/a source $(CURDIR)/flow/eco1_reference.tcl' $< > $@
	grep -q 'eco1_reference.tcl' $@

# GDS, views and the project's own checks on the ECO layout: the 1.0 targets
# with the ECO's layout, netlist, RTL and configuration in place of 1.0's
ECO1_VIEWS_DIR := $(ECO1)/views
ECO1_CHECKS_DIR := $(ECO1)/checks
ECO1_MAKE = $(MAKE) --no-print-directory -o $(ECO1_LAYOUT)/7_route.odb \
    LAYOUT_DIR=$(ECO1_LAYOUT) VIEWS_DIR=$(ECO1_VIEWS_DIR) SIGNOFF_CONFIG=signoff/$(TOP)_eco1.toml

.PHONY: eco1-backend eco1-checks eco1-equiv eco1-route-check eco1-views-check test-eco1-views-check

ifneq ($(LAYOUT_DIR),$(ECO1_LAYOUT))
$(ECO1_LAYOUT)/8_final.sha256: $(ECO1_LAYOUT)/7_route.odb FORCE
	$(call content_stamp,$(ECO1_LAYOUT)/7_route.sha256 flow/gds.py)

$(ECO1_LAYOUT)/8_final.gds: $(ECO1_LAYOUT)/8_final.sha256
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO1_LAYOUT)/7_route.def --lyt $(KIT)/klayout/asap7_m7.lyt \
	    $(foreach gds,$(shell sed -n 's/^KIT_CELL_GDS := //p' $(KIT)/kit.mk),--gds $(gds)) \
	    --top $(TOP) $@ > $(ECO1_LAYOUT)/8_final.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/8_final.log; exit 1; }
endif

eco1-backend: $(ECO1_LAYOUT)/8_final.gds
	$(ECO1_MAKE) views clock-offsets

# equivalence of the ECO netlist with the patched RTL
eco1-equiv: $(ECO1_LAYOUT)/7_route.odb $(ECO1_SRC)/applied
	$(ECO1_MAKE) equiv LAST_NETLIST=$(ECO1_LAYOUT)/7_route.v RTL="$(ECO1_RTL)" SYNTH_DIR=$(ECO1_SYNTH_DIR) \
	    EQUIV_DIR=$(ECO1)/equiv

# slack, router violations and the reset bound at the gates of the ECO layout, against signoff/pending
eco1-route-check: $(ECO1_LAYOUT)/7_route.odb
	@status=0; \
	$(PYTHON) scripts/check_slack.py $(ECO1_LAYOUT)/7_route_slack.rpt --pending signoff/pending || status=1; \
	$(PYTHON) scripts/check_route_drc.py $(ECO1_LAYOUT)/7_route_drc.rpt --pending signoff/pending || status=1; \
	$(ECO1_MAKE) reset-bound-check || status=1; \
	exit $$status

# the ECO's abstract keeps the released footprint and pins; its timing models
# list the arcs that the ECO changed
eco1-views-check: eco1-backend views
	$(PYTHON) scripts/compare_lef.py $(VIEWS_DIR)/$(TOP).lef $(ECO1_VIEWS_DIR)/$(TOP).lef
	for corner in $(VIEW_CORNERS); do \
	    $(PYTHON) scripts/compare_liberty.py $(VIEWS_DIR)/$(TOP)_$$corner.lib $(ECO1_VIEWS_DIR)/$(TOP)_$$corner.lib \
	    || exit 1; \
	done > $(ECO1_VIEWS_DIR)/changed_arcs.txt
	grep 'tables,' $(ECO1_VIEWS_DIR)/changed_arcs.txt

# the comparison must fail on a pin moved by one track
test-eco1-views-check: $(ECO1_VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(ECO1_VIEWS_DIR)/bad
	@sed '/PIN l2_req_ready/,/END l2_req_ready/s/RECT  275.991 96.816 276.075 96.84/RECT  275.991 96.864 276.075 96.888/' \
	    $< > $(ECO1_VIEWS_DIR)/bad/moved_pin.lef
	@! cmp -s $< $(ECO1_VIEWS_DIR)/bad/moved_pin.lef || { echo "the bad abstract was not made"; exit 1; }
	@$(PYTHON) scripts/compare_lef.py $< $(ECO1_VIEWS_DIR)/bad/moved_pin.lef; \
	    if [ $$? -ne 1 ]; then echo "the comparison passed a moved pin"; exit 1; fi
	@echo "moved pin rejected as expected"

eco1-checks: eco1-backend $(ECO1_SRC)/applied
	@failed=; \
	$(ECO1_MAKE) checks CHECKS_DIR=$(ECO1_CHECKS_DIR) SCAN_NETLIST=$(ECO1_LAYOUT)/7_route.v \
	    SCAN_REPORT=$(LAYOUT_DIR)/scan_chains.rpt RESET_NETLIST=$(ECO1_SYNTH_NETLIST) \
	    STRAP_DEF=$(ECO1_LAYOUT)/7_route.def CHECK_GDS=$(ECO1_LAYOUT)/8_final.gds -o $(LAYOUT_DIR)/3_pdn.odb \
	    || failed="$$failed checks"; \
	$(MAKE) --no-print-directory eco1-equiv || failed="$$failed equiv"; \
	$(MAKE) --no-print-directory eco1-route-check || failed="$$failed route"; \
	$(ECO1_MAKE) handoff test-views-check || failed="$$failed hand-off"; \
	$(MAKE) --no-print-directory eco1-views-check test-eco1-views-check || failed="$$failed views-compare"; \
	if [ -n "$$failed" ]; then echo "eco1-checks: failed:$$failed"; exit 1; fi; \
	echo "eco1-checks: every step passed"

# Diagnosis, built by no other target: the hold gap at FF between the ECO's
# repair session and sign-off on the routed 1.0 layout, after a sign-off of
# 1.0 (make signoff, or signoff run --only slack with --out in GAP_SIGNOFF).
GAP_SIGNOFF ?= $(FULL_SIGNOFF_DIR)

.PHONY: eco1-gap

eco1-gap: $(LAYOUT_DIR)/7_route.odb $(ECO1_LAYOUT)/func_reference.sdc
	@mkdir -p $(ECO1)/gap
	for setting in own:$(FUNC_SDC) reference:$(ECO1_LAYOUT)/func_reference.sdc; do \
	    KIT=$(KIT) DATABASE=$(LAYOUT_DIR)/7_route.odb MODE_SDC=$${setting#*:} PORT_REFERENCES='$(ECO1_PORT_REFERENCES)' \
	    REPORT=$(ECO1)/gap/$${setting%%:*}.rpt $(LAYOUT) flow/eco1_ends.tcl > $(ECO1)/gap/$${setting%%:*}.log 2>&1 \
	    || { tail -20 $(ECO1)/gap/$${setting%%:*}.log; exit 1; }; \
	    echo "== port references: $${setting%%:*}"; \
	    $(PYTHON) scripts/hold_gap.py $(ECO1)/gap/$${setting%%:*}.rpt $(GAP_SIGNOFF)/timing/func/FF/sta.tsv || exit 1; \
	done
