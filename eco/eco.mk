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
# RC and the scaled extraction rules, in one pass on the frozen design into build/eco2, the
# ECO'd design, with KIT_ECO_OPTIONS (record kit-eco). The repair rounds are judged with the
# frozen design's wiring extracted at the new capacitance. The first round uses every move and
# the next ones only resize, and the leaf delay stages of the paths that still fail are resized
# last. From -0.328 ns, sizing alone stalled at -0.292 ns judged and the stages took it to
# -0.272 ns (run kit-eco-sizing); with every move in the first round the rounds reached -0.097 ns
# and the stages +0.007 ns (run kit-eco-moves).
KIT_ECO_OUT := $(ROOT)/$(BUILD)/eco2
KIT_ECO_OPTIONS ?= ECO_REANNOTATE=1 ECO_WIRE_SCALE="1.0 1.5" ECO_CLOCK_STAGES=1
KIT_ECO_KIT := ECO_DONT_USE=$(ROOT)/$(KIT_UPDATE)/dont_use.txt ECO_LAYER_RC=$(ROOT)/$(KIT_UPDATE)/setRC.tcl \
    ECO_RCX_MAX=$(ROOT)/$(KIT_UPDATE)/rcx/rules.openrcx.sky130A.max.calibre \
    ECO_RCX_MIN=$(ROOT)/$(KIT_UPDATE)/rcx/rules.openrcx.sky130A.min.calibre

.PHONY: kit-eco eco-views

kit-eco: kit-update $(ROOT)/$(BUILD)/$(FROZEN)/final.gds
	$(MAKE) --no-print-directory eco-final $(KIT_ECO_KIT) ECO_OUT=$(KIT_ECO_OUT) \
	    ECO_INPUT=$(ROOT)/$(BUILD)/$(FROZEN)/final.odb $(KIT_ECO_OPTIONS)

# Views of the ECO'd design, timed with the kit update's Liberty and extraction rules
eco-views: kit-eco
	$(MAKE) --no-print-directory views VIEWS_ODB=$(KIT_ECO_OUT)/final.odb VIEWS_GDS=$(KIT_ECO_OUT)/final.gds \
	    VIEWS_OUT=$(ROOT)/$(BUILD)/eco_views VIEWS_CELL_LIB_DIR=$(ROOT)/$(KIT_UPDATE)/lib \
	    VIEWS_RCX_RULES=$(ROOT)/$(KIT_UPDATE)/rcx/rcx_patterns.rules
