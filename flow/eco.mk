# ECO on the routed database, from build/backend/final.odb to the views in build/final.
# Included by the top Makefile after flow/backend.mk, whose variables it uses.

ECO_OUT ?= $(ROOT)/$(BUILD)/final
ECO_INPUT ?= $(BACKEND_OUT)/final.odb
ECO_CORNERS := ss_100C_1v60 ff_n40C_1v95

# Kit parameters
# A kit update passes its banned cells as a don't-use file in the format of flow/dont_use.txt,
# and its extraction rules for the slow (maximum) and fast (minimum) corners.
ECO_DONT_USE ?= $(ROOT)/flow/dont_use.txt
ECO_RCX_MAX ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ECO_RCX_MIN ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
# ECO_LAYER_RC names a copy of the platform's setRC.tcl with the kit update's layer values.
ECO_LAYER_RC ?=
# ECO_WIRE_SCALE: capacitance and resistance factors on the estimate of the nets that the repair
# changes, and ECO_REANNOTATE = 1: setup repair in rounds with the extracted wiring of the
# nets that keep their pins (flow/eco.tcl). Both are off by default, as for the frozen design
# (runs eco-hold and eco-hold2). Run eco-reannotate set ECO_REANNOTATE = 1 and
# ECO_WIRE_SCALE = 1.0 1.5, the resistance factor from make eco-calibrate on the detailed
# route, where the extraction read 1.5 to 1.9 times the estimated resistance on nets of
# 0.05 pF and more.
# ECO_SIZING_ONLY = 1 with ECO_REANNOTATE = 1 limits every setup round to resizing cells.
ECO_WIRE_SCALE ?=
ECO_REANNOTATE ?= 0
ECO_SIZING_ONLY ?= 0
# ECO_CLOCK_STAGES = 1: after the setup rounds, the leaf delay stages in front of the failing
# endpoints' capture and launch leaves are resized where that raises the worst setup slack
# (flow/eco.tcl, leaf delay stages).
ECO_CLOCK_STAGES ?= 0
# ECO_SKEW_TRIM = 1: before the setup rounds, the per-tile clock skew trim of flow/eco_skew.tcl,
# and the leaf delay step then keeps every region within the trim's target. ECO_EXTRA_INPUTS
# names the scripts that only such a pass reads.
ECO_SKEW_TRIM ?= 0
ECO_SKEW_TARGET ?=
ECO_EXTRA_INPUTS ?=
ECO_ENV = FLOW_OUT=$(ECO_OUT) SRAM_LIB=$(BACKEND_SRAM_LIB) ECO_DONT_USE=$(ECO_DONT_USE) \
    ECO_RCX_MAX=$(ECO_RCX_MAX) ECO_RCX_MIN=$(ECO_RCX_MIN) ECO_LAYER_RC=$(ECO_LAYER_RC) \
    ECO_WIRE_SCALE="$(ECO_WIRE_SCALE)" ECO_REANNOTATE=$(ECO_REANNOTATE) ECO_SIZING_ONLY=$(ECO_SIZING_ONLY) \
    ECO_CLOCK_STAGES=$(ECO_CLOCK_STAGES) ECO_SKEW_TRIM=$(ECO_SKEW_TRIM) ECO_SKEW_TARGET=$(ECO_SKEW_TARGET)

# Extraction of both corners side by side, three threads each (tag, database). Each session
# extracts and times only, because write_db after extraction corrupts the routing.
define eco_extract
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	@start=$$(date +%s); cd $(ROOT) && pids=""; for corner in $(ECO_CORNERS); do \
	    $(ECO_ENV) ECO_DATABASE=$(2) ECO_TAG=$(1) ECO_CORNER=$$corner \
	    openroad -exit -no_init -no_splash -threads 3 -log $(ECO_OUT)/logs/extract_$(1)_$$corner.log \
	    flow/eco_extract.tcl >$(ECO_OUT)/logs/extract_$(1)_$$corner.out 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	echo "extract_$(1) $$(( $$(date +%s) - start )) s" >>$(ECO_OUT)/reports/runtime.txt; exit $$status
endef

.PHONY: eco eco-final

eco: $(foreach corner,$(ECO_CORNERS),$(ECO_OUT)/final_$(corner).spef)
eco-final: eco $(ECO_OUT)/final.gds

$(ECO_OUT)/input_ss_100C_1v60.spef: $(ECO_INPUT) $(ROOT)/flow/eco_extract.tcl $(ROOT)/constraints/func.sdc
	$(call eco_extract,input,$(ECO_INPUT))

$(ECO_OUT)/input_ff_n40C_1v95.spef: $(ECO_OUT)/input_ss_100C_1v60.spef

# Repair, legalization, route, antenna diodes and fill (final.odb, final.def, final.v)
$(ECO_OUT)/final.odb: $(foreach corner,$(ECO_CORNERS),$(ECO_OUT)/input_$(corner).spef) \
        $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_droute.tcl $(ROOT)/flow/spef_keep.py $(ROOT)/flow/eco_hold.tcl $(ROOT)/flow/common.tcl $(ROOT)/flow/npc_padding.tcl \
        $(ECO_DONT_USE) $(ECO_EXTRA_INPUTS)
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	@start=$$(date +%s); cd $(ROOT) && $(ECO_ENV) ECO_INPUT=$(ECO_INPUT) \
	    openroad -exit -no_init -no_splash -threads 6 -log $(ECO_OUT)/logs/eco.log flow/eco.tcl \
	    >$(ECO_OUT)/logs/eco.out 2>&1 || exit 1; \
	    echo "eco $$(( $$(date +%s) - start )) s" >>$(ECO_OUT)/reports/runtime.txt

$(ECO_OUT)/final_ss_100C_1v60.spef: $(ECO_OUT)/final.odb $(ROOT)/flow/eco_extract.tcl
	$(call eco_extract,final,$(ECO_OUT)/final.odb)

$(ECO_OUT)/final_ff_n40C_1v95.spef: $(ECO_OUT)/final_ss_100C_1v60.spef

# GDS
# The technology file names its LEFs relative to the DEF's folder, so KLayout runs there.
$(ECO_OUT)/klayout.lyt: $(BACKEND_PLATFORM)/sky130hd.lyt
	$(BACKEND_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(BACKEND_LEFS) --reference-dir $(ECO_OUT)

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb $(ECO_OUT)/klayout.lyt
	cd $(ECO_OUT) && klayout -zz -rd design_name=palpa_rrg -rd in_def=final.def \
	    -rd in_files="$(BACKEND_GDS)" -rd seal_file="" -rd out_file=final.gds \
	    -rd tech_file=klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >$(ECO_OUT)/logs/gds.log 2>&1
	klayout -zz -rd gds=$@ -r $(ROOT)/flow/gds_pins.py >>$(ECO_OUT)/logs/gds.log 2>&1

$(ECO_OUT)/reports/routed.png: $(ECO_OUT)/final.gds $(ROOT)/flow/routed_image.py
	klayout -zz -rd gds=$< -rd layers=$(BACKEND_PLATFORM)/sky130hd.lyp -rd png=$@ \
	    -r $(ROOT)/flow/routed_image.py >$(ECO_OUT)/logs/routed_image.log 2>&1

# Second pass on the first pass's result (build/final2)
# The first pass estimates the nets it changes from placement, and on some long nets that
# estimate fell short of the extracted wiring (run eco-route-renet: -0.019 ns in its own view,
# -0.507 ns at sign-off). The second pass repairs with those nets extracted, in rounds judged
# with the kept nets' extraction, every round only resizing cells (ECO2_OPTIONS; run
# eco-sizing2, -0.494 to -0.161 ns extracted). With every move in the first round the pass read
# -0.225 ns (run eco-size2), and with the options off -0.324 ns at sign-off (run eco-hold2).
# The leaf delay stages of the paths that still fail are resized after the sizing rounds
# (ECO_CLOCK_STAGES, record clock-stages).
ECO2_OPTIONS ?= ECO_REANNOTATE=1 ECO_WIRE_SCALE="1.0 1.5" ECO_SIZING_ONLY=1 ECO_CLOCK_STAGES=1
ifeq ($(ECO_OUT),$(ROOT)/$(BUILD)/final)
ECO2_OUT := $(ROOT)/$(BUILD)/final2
ECO2_VARS := ECO_OUT=$(ECO2_OUT) ECO_INPUT=$(ECO_OUT)/final.odb $(ECO2_OPTIONS)

$(ECO2_OUT)/final.gds: $(ECO_OUT)/final.gds
	$(MAKE) --no-print-directory eco-final $(ECO2_VARS)

$(ECO2_OUT)/reports/routed.png: $(ECO2_OUT)/final.gds $(ROOT)/flow/routed_image.py
	$(MAKE) --no-print-directory $@ $(ECO2_VARS)

# Third pass on the second pass's result (build/final3)
# The per-tile clock skew trim (record skew-trim), then the second pass's sizing rounds and
# leaf delay step, which now keeps the skew within the trim's target.
ECO3_OPTIONS ?= $(ECO2_OPTIONS) ECO_SKEW_TRIM=1 ECO_EXTRA_INPUTS=$(ROOT)/flow/eco_skew.tcl
ECO3_OUT := $(ROOT)/$(BUILD)/final3
ECO3_VARS := ECO_OUT=$(ECO3_OUT) ECO_INPUT=$(ECO2_OUT)/final.odb $(ECO3_OPTIONS)

$(ECO3_OUT)/final.gds: $(ECO2_OUT)/final.gds $(ROOT)/flow/eco_skew.tcl
	$(MAKE) --no-print-directory eco-final $(ECO3_VARS)

$(ECO3_OUT)/reports/routed.png: $(ECO3_OUT)/final.gds $(ROOT)/flow/routed_image.py
	$(MAKE) --no-print-directory $@ $(ECO3_VARS)

# Fourth pass on the third pass's result (build/final4)
# The trim again on the third pass's extraction, resizing only and with a 0.43 ns target: the
# third pass's reconnected nets came out other than judged, and the own clock check's nominal
# extraction read up to 39 ps more skew in a region than the stage's view (record skew-trim).
ECO4_OPTIONS ?= $(ECO2_OPTIONS) ECO_SKEW_TRIM=resize ECO_SKEW_TARGET=0.43 ECO_EXTRA_INPUTS=$(ROOT)/flow/eco_skew.tcl
ECO4_OUT := $(ROOT)/$(BUILD)/final4
ECO4_VARS := ECO_OUT=$(ECO4_OUT) ECO_INPUT=$(ECO3_OUT)/final.odb $(ECO4_OPTIONS)

$(ECO4_OUT)/final.gds: $(ECO3_OUT)/final.gds $(ROOT)/flow/eco_skew.tcl
	$(MAKE) --no-print-directory eco-final $(ECO4_VARS)

$(ECO4_OUT)/reports/routed.png: $(ECO4_OUT)/final.gds $(ROOT)/flow/routed_image.py
	$(MAKE) --no-print-directory $@ $(ECO4_VARS)
endif

# Self-test of the trunk hold on the ECO's input database
# The hold must give back every trunk wire unchanged, and must stop when one was replaced.
.PHONY: eco-hold-selftest
eco-hold-selftest: $(ECO_INPUT)
	@mkdir -p $(ECO_OUT)/hold_selftest
	cd $(ROOT) && HOLD_DATABASE=$(ECO_INPUT) HOLD_CASE=unchanged openroad -exit -no_init -no_splash -threads 1 \
	    flow/eco_hold_selftest.tcl >$(ECO_OUT)/hold_selftest/unchanged.log 2>&1 \
	    || { echo "eco-hold-selftest: FAIL, the unchanged trunk did not pass"; tail -3 $(ECO_OUT)/hold_selftest/unchanged.log; exit 1; }
	grep -q "^eco-hold-selftest: released unchanged" $(ECO_OUT)/hold_selftest/unchanged.log
	@echo "eco-hold-selftest: $$(grep -m1 'trunk nets held' $(ECO_OUT)/hold_selftest/unchanged.log), given back unchanged"
	cd $(ROOT) && if HOLD_DATABASE=$(ECO_INPUT) HOLD_CASE=replaced openroad -exit -no_init -no_splash -threads 1 \
	    flow/eco_hold_selftest.tcl >$(ECO_OUT)/hold_selftest/replaced.log 2>&1; then \
	    echo "eco-hold-selftest: FAIL, a replaced trunk wire passed"; exit 1; fi
	grep -q "^eco: trunk wiring changed on " $(ECO_OUT)/hold_selftest/replaced.log
	@echo "eco-hold-selftest: replaced wire stopped the release: $$(grep -m1 '^eco: trunk wiring changed' $(ECO_OUT)/hold_selftest/replaced.log)"
	@echo "eco-hold-selftest: passed"

# Calibration of the estimate for the nets that the repair changes
# The placement estimate of every net of the ECO's input against its extraction at ss
# (run record "ECO route", third stage); ECO_WIRE_SCALE takes its factors from this table.
.PHONY: eco-calibrate
eco-calibrate: $(ECO_OUT)/input_ss_100C_1v60.spef
	@mkdir -p $(ECO_OUT)/calibrate
	cd $(ROOT) && FLOW_OUT=$(ECO_OUT)/calibrate SRAM_LIB=$(BACKEND_SRAM_LIB) CAL_DATABASE=$(ECO_INPUT) \
	    openroad -exit -no_init -no_splash -threads 2 flow/eco_calibrate.tcl >$(ECO_OUT)/calibrate/estimate.log 2>&1
	python3 $(ROOT)/flow/eco_calibrate.py $(ECO_OUT)/calibrate/estimate_ss_100C_1v60.spef \
	    $(ECO_OUT)/input_ss_100C_1v60.spef | tee $(ECO_OUT)/calibrate/ratio_ss.txt
