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
