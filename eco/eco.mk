# Late kit update, included by the top Makefile (ROOT, BUILD)

KIT_UPDATE := $(BUILD)/kit_update
KIT_UPDATE_SCRIPT := $(ROOT)/eco/kit_update.py
KIT_UPDATE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_UPDATE_SOURCES := \
    $(foreach corner,$(KIT_UPDATE_CORNERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
    $(foreach rc,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre) \
    $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules \
    $(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

.PHONY: kit-update kit-update-selftest

kit-update: $(KIT_UPDATE)/changes.txt

# changes.txt is written last, and only once the copy has passed its own verification.
$(KIT_UPDATE)/changes.txt: $(KIT_UPDATE_SCRIPT) $(KIT_UPDATE_SOURCES)
	python3 $(KIT_UPDATE_SCRIPT) build $(KIT_UPDATE)

# A banned cell left in one Liberty copy, and met2 left unscaled in one rules copy
kit-update-selftest: $(KIT_UPDATE)/changes.txt
	rm -rf $(BUILD)/h_kit/banned_cell $(BUILD)/h_kit/unscaled_layer
	python3 $(KIT_UPDATE_SCRIPT) selftest $(KIT_UPDATE) $(BUILD)/h_kit

# ECO of the kit update on the frozen routed database (FROZEN)
# The stage of flow/eco.mk runs again with the banned cells as don't-use, the scaled placement
# RC and the scaled extraction rules, in three passes, each on the one before (record kit-eco).
# Every setup round is judged with the input's wiring extracted at the new capacitance.
# Pass 1 (build/eco, KIT_ECO_OPTIONS) uses every move in its first round and only resizes in the
# next ones, and resizes the leaf delay stages of the paths that still fail last. From
# -0.328 ns, sizing alone stalled at -0.292 ns judged and the stages took it to -0.272 ns (run
# kit-eco-sizing); with every move in the first round the rounds reached -0.097 ns and the
# stages +0.007 ns (run kit-eco-moves), but its new nets and its antenna nets came out longer
# once routed and its extraction read -0.423 ns.
# Passes 2 and 3 (build/eco2, build/eco3, KIT_ECO2_OPTIONS, the frozen design's second-pass
# options) repair the result before them with every net extracted, by resizing only, and then
# the leaf delay stages. Pass 2 judged +0.044 ns, but the three nets of its antenna round were
# routed again in full and one of them grew from 0.096 to 0.243 pF, so it read -0.845 ns (run
# kit-eco-pass2); pass 3 read +0.047 ns at ss and hold +0.058 ns at ff (run kit-eco-pass3).
# build/eco3 is the ECO'd design.
KIT_ECO_OUT1 := $(ROOT)/$(BUILD)/eco
KIT_ECO_OUT2 := $(ROOT)/$(BUILD)/eco2
KIT_ECO_OUT := $(ROOT)/$(BUILD)/eco3
KIT_ECO_OPTIONS ?= ECO_REANNOTATE=1 ECO_WIRE_SCALE="1.0 1.5" ECO_CLOCK_STAGES=1
KIT_ECO2_OPTIONS ?= $(ECO2_OPTIONS)
KIT_ECO_KIT := ECO_DONT_USE=$(ROOT)/$(KIT_UPDATE)/dont_use.txt ECO_LAYER_RC=$(ROOT)/$(KIT_UPDATE)/setRC.tcl \
    ECO_RCX_MAX=$(ROOT)/$(KIT_UPDATE)/rcx/rules.openrcx.sky130A.max.calibre \
    ECO_RCX_MIN=$(ROOT)/$(KIT_UPDATE)/rcx/rules.openrcx.sky130A.min.calibre

.PHONY: kit-eco eco-views eco-own-checks

kit-eco: kit-update $(ROOT)/$(BUILD)/$(FROZEN)/final.gds
	$(MAKE) --no-print-directory eco-final $(KIT_ECO_KIT) ECO_OUT=$(KIT_ECO_OUT1) \
	    ECO_INPUT=$(ROOT)/$(BUILD)/$(FROZEN)/final.odb $(KIT_ECO_OPTIONS)
	$(MAKE) --no-print-directory eco-final $(KIT_ECO_KIT) ECO_OUT=$(KIT_ECO_OUT2) \
	    ECO_INPUT=$(KIT_ECO_OUT1)/final.odb $(KIT_ECO2_OPTIONS)
	$(MAKE) --no-print-directory eco-final $(KIT_ECO_KIT) ECO_OUT=$(KIT_ECO_OUT) \
	    ECO_INPUT=$(KIT_ECO_OUT2)/final.odb $(KIT_ECO2_OPTIONS)

# Views of the ECO'd design, timed with the kit update's Liberty and extraction rules
eco-views: kit-eco
	$(MAKE) --no-print-directory views VIEWS_ODB=$(KIT_ECO_OUT)/final.odb VIEWS_GDS=$(KIT_ECO_OUT)/final.gds \
	    VIEWS_OUT=$(ROOT)/$(BUILD)/eco_views VIEWS_CELL_LIB_DIR=$(ROOT)/$(KIT_UPDATE)/lib \
	    VIEWS_RCX_RULES=$(ROOT)/$(KIT_UPDATE)/rcx/rcx_patterns.rules

# The own checks of the frozen design (scan shift, four-state reset on the RTL and the netlist,
# targets, clock tree) on the ECO'd design, the clock tree timed with the kit update's Liberty
# and extraction rules, into build/checks_eco
eco-own-checks:
	$(MAKE) --no-print-directory own-checks CHECKS_OUT=$(ROOT)/$(BUILD)/checks_eco \
	    SCAN_NETLIST=$(KIT_ECO_OUT)/final.v RESET_NETLIST=$(KIT_ECO_OUT)/final.v \
	    TARGET_ODB=$(KIT_ECO_OUT)/final.odb CLOCK_ODB=$(KIT_ECO_OUT)/final.odb \
	    CLOCK_RCX_RULES=$(ROOT)/$(KIT_UPDATE)/rcx/rcx_patterns.rules CLOCK_CELL_LIB_DIR=$(ROOT)/$(KIT_UPDATE)/lib
