# Hand-off views of palpa_rrg for chip integration, written from the routed database.
# Included by the top Makefile, or run alone from the project's root with make -f flow/views.mk.

ROOT ?= $(abspath .)
BUILD ?= build
# FROZEN names the folder of the frozen design: backend (the detailed route), or final and final2
# (the two ECO passes).
FROZEN ?= final2
VIEWS_ODB ?= $(ROOT)/$(BUILD)/$(FROZEN)/final.odb
VIEWS_GDS ?= $(ROOT)/$(BUILD)/$(FROZEN)/final.gds
VIEWS_OUT ?= $(ROOT)/$(BUILD)/views
VIEWS_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS_SRAM_LIB := $(ROOT)/$(BUILD)/flow/lib/$(VIEWS_SRAM).lib
VIEWS_RCX_RULES ?= $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
VIEWS_CELL_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# The extraction rules hold a single process corner, which we take as nominal RC. So there is
# one SPEF, and the timing models of all three corners read it. Set VIEWS_SPEF empty to time
# a database without routing on estimated wires instead.
VIEWS_SPEF ?= $(VIEWS_OUT)/palpa_rrg.spef

# Each view is written in an OpenROAD session of its own on 4 threads.
# Tcl errors appear only on the console, which goes to logs/NAME.out.
define views_session
	@mkdir -p $(VIEWS_OUT)/logs
	cd $(VIEWS_OUT) && VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
	    VIEWS_CELL_LIB_DIR=$(abspath $(VIEWS_CELL_LIB_DIR)) $(3) \
	    openroad -exit -no_init -no_splash -threads 4 -log logs/$(1).log $(ROOT)/flow/$(2) \
	    >logs/$(1).out 2>&1
endef

.PHONY: views view-gds view-lef view-lib-ss view-lib-tt view-lib-ff view-netlist view-spef view-sdc

views: view-gds view-lef view-lib-ss view-lib-tt view-lib-ff view-netlist view-spef view-sdc

view-gds: $(VIEWS_OUT)/palpa_rrg.gds
view-lef: $(VIEWS_OUT)/palpa_rrg.lef
view-lib-ss: $(VIEWS_OUT)/palpa_rrg_ss_100C_1v60.lib
view-lib-tt: $(VIEWS_OUT)/palpa_rrg_tt_025C_1v80.lib
view-lib-ff: $(VIEWS_OUT)/palpa_rrg_ff_n40C_1v95.lib
view-netlist: $(VIEWS_OUT)/palpa_rrg.v $(VIEWS_OUT)/palpa_rrg.pg.v
view-spef: $(VIEWS_OUT)/palpa_rrg.spef
view-sdc: $(VIEWS_OUT)/palpa_rrg_func.sdc $(VIEWS_OUT)/palpa_rrg_shift.sdc

# Layout and abstract
$(VIEWS_OUT)/palpa_rrg.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/palpa_rrg.lef: $(VIEWS_ODB) $(ROOT)/flow/views_lef.tcl
	$(call views_session,lef,views_lef.tcl)

# Netlists
$(VIEWS_OUT)/palpa_rrg.v $(VIEWS_OUT)/palpa_rrg.pg.v &: $(VIEWS_ODB) $(ROOT)/flow/views_netlist.tcl
	$(call views_session,netlist,views_netlist.tcl)

# Parasitics
$(VIEWS_OUT)/palpa_rrg.spef: $(VIEWS_ODB) $(VIEWS_RCX_RULES) $(ROOT)/flow/views_spef.tcl
	$(call views_session,spef,views_spef.tcl,VIEWS_RCX_RULES=$(VIEWS_RCX_RULES))

# Timing models
# The model's constraints are func.sdc without set_driving_cell, because write_timing_model
# would add the buf_2 driver to every input arc, and at the chip the real driver takes its place.
$(VIEWS_OUT)/work/model.sdc: $(ROOT)/constraints/func.sdc
	@mkdir -p $(@D)
	@test $$(grep -c '^set_driving_cell ' $<) -eq 1 || { echo "expected one set_driving_cell line in $<" >&2; exit 1; }
	sed '/^set_driving_cell /d' $< >$@

# One session per corner. With several corners loaded, write_timing_model gave the fast
# model the clock-to-output delays of the slow corner.
$(VIEWS_OUT)/palpa_rrg_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_OUT)/work/model.sdc $(VIEWS_SRAM_LIB) \
    $(ROOT)/flow/views_lib.tcl
	$(call views_session,lib_$*,views_lib.tcl,VIEWS_CORNER=$* \
	    VIEWS_SDC=$(abspath $(VIEWS_OUT)/work/model.sdc) VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) SRAM_LIB=$(VIEWS_SRAM_LIB))

# Constraints as delivered, resolved on the routed database at the slow corner
$(VIEWS_OUT)/palpa_rrg_%.sdc: $(VIEWS_ODB) $(ROOT)/constraints/%.sdc $(VIEWS_SRAM_LIB) $(ROOT)/flow/views_sdc.tcl
	$(call views_session,sdc_$*,views_sdc.tcl,VIEWS_MODE=$* ROOT=$(ROOT) SRAM_LIB=$(VIEWS_SRAM_LIB))
