# Own sign-off checks, included by the top Makefile (ROOT, BUILD)

CHECKS_TOP := $(abspath $(firstword $(MAKEFILE_LIST)))
CHECKS_DIR := $(ROOT)/checks
CHECKS_OUT ?= $(ROOT)/$(BUILD)/checks
CHECKS_KIT := $(PDK_ROOT)/sky130A/libs.ref
CHECKS_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
CHECKS_SRAM_MODEL := $(CHECKS_OUT)/models/$(CHECKS_SRAM).v
CHECKS_SRAM_LIB := $(CHECKS_OUT)/models/$(CHECKS_SRAM)_TT_1p8V_25C.lib
CHECKS_CELLS := $(CHECKS_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(CHECKS_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CHECKS_IVERILOG := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1
CHECKS_OPENROAD := openroad -exit -no_init -no_splash -threads 4

FROZEN ?= final2
SCAN_NETLIST ?= $(BUILD)/$(FROZEN)/final.v
RESET_NETLIST ?=
RESET_RTL_ROOT ?= $(ROOT)
TARGET_ODB ?= $(BUILD)/$(FROZEN)/final.odb
FLOORPLAN_ODB ?= $(BUILD)/flow/2_floorplan.odb
CLOCK_ODB ?= $(BUILD)/$(FROZEN)/final.odb
CLOCK_SPEF ?=
CLOCK_RCX_RULES ?= $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
CLOCK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_CELL_LIB_DIR ?=

.PHONY: own-checks check-scan-shift check-reset check-targets check-clock checks-selftest

own-checks:
	@failed=""; \
	for check in check-scan-shift check-reset check-targets check-clock; do \
	    $(MAKE) --no-print-directory -f $(CHECKS_TOP) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Kit models
# Icarus 13 rejects the kit's SRAM model, which uses its mem array before declaring it. The
# copy declares it with the parameters and turns off the model's printing of every access.
$(CHECKS_SRAM_MODEL): $(CHECKS_KIT)/sky130_sram_macros/verilog/$(CHECKS_SRAM).v
	@mkdir -p $(@D)
	awk 'NR == 1 {print "// Run-time copy of the kit model made by checks/checks.mk, mem declared before use"} \
	    /^reg \[DATA_WIDTH-1:0\] +mem / {next} \
	    {sub(/parameter VERBOSE = 1/, "parameter VERBOSE = 0"); print} \
	    /parameter T_HOLD/ {print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' $< >$@.$$PPID
	test "$$(grep -c 'reg \[DATA_WIDTH-1:0\] mem \[' $@.$$PPID)" = 1
	test "$$(grep -c 'parameter VERBOSE = 0' $@.$$PPID)" = 1
	mv $@.$$PPID $@

$(CHECKS_SRAM_LIB): $(CHECKS_KIT)/sky130_sram_macros/lib/$(CHECKS_SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	cp $< $@

# Scan shift
check-scan-shift: $(CHECKS_SRAM_MODEL)
	@out=$(CHECKS_OUT)/scan_shift; netlist=$(abspath $(SCAN_NETLIST)); \
	rm -rf $$out; mkdir -p $$out; \
	test -f $$netlist || { echo "check-scan-shift: FAIL, no netlist $$netlist"; exit 1; }; \
	echo "check-scan-shift: tracing the chains of $$netlist"; \
	SCAN_NETLIST=$$netlist SCAN_OUT=$$out timeout 900 $(CHECKS_OPENROAD) $(CHECKS_DIR)/scan_chains.tcl \
	    >$$out/trace.log 2>&1; status=$$?; \
	cat $$out/chains.rpt 2>/dev/null; \
	[ $$status -eq 0 ] || { echo "check-scan-shift: FAIL, trace (see $$out/trace.log)"; tail -5 $$out/trace.log; exit 1; }; \
	$(CHECKS_IVERILOG) -s scan_shift_tb -o $$out/shift.vvp $(CHECKS_CELLS) $(CHECKS_SRAM_MODEL) $$netlist \
	    $(CHECKS_DIR)/scan_shift_tb.sv >$$out/compile.log 2>&1 \
	    || { echo "check-scan-shift: FAIL, compile (see $$out/compile.log)"; tail -5 $$out/compile.log; exit 1; }; \
	timeout 1800 vvp -n $$out/shift.vvp $$(cat $$out/chains.args) >$$out/shift.log 2>&1; status=$$?; \
	grep -E '^(chain|FAIL|SCAN SHIFT)' $$out/shift.log; \
	[ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $$out/shift.log \
	    || { echo "check-scan-shift: FAIL (status $$status, see $$out/shift.log)"; exit 1; }; \
	echo "check-scan-shift: passed"

# Reset
# Icarus 13 cannot elaborate some packed-array selects of the RTL, so Yosys (slang front end,
# as in synthesis) elaborates it first, with processes turned into plain registers and muxes.
CHECKS_RTL_FILES = $(addprefix $(RESET_RTL_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))

check-reset: $(CHECKS_SRAM_MODEL)
	@out=$(CHECKS_OUT)/reset; rm -rf $$out; mkdir -p $$out; failed=0; \
	for file in $(CHECKS_RTL_FILES); do \
	    test -f $$file || { echo "check-reset: FAIL, no RTL file $$file"; exit 1; }; \
	done; \
	TMPDIR=/tmp yosys -q -l $$out/elaborate.log -p "read_verilog -lib $(CHECKS_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v; \
	    read_verilog -lib $(CHECKS_SRAM_MODEL); read_slang --top palpa_rrg $(CHECKS_RTL_FILES); \
	    hierarchy -check -top palpa_rrg; proc; bwmuxmap; opt_clean; write_verilog -noattr $$out/rtl.v" >/dev/null 2>&1 \
	    || { echo "check-reset: FAIL, elaboration (see $$out/elaborate.log)"; tail -5 $$out/elaborate.log; exit 1; }; \
	designs="rtl:$$out/rtl.v"; \
	if [ -n "$(RESET_NETLIST)" ]; then designs="$$designs netlist:$(abspath $(RESET_NETLIST))"; fi; \
	for entry in $$designs; do \
	    name=$${entry%%:*}; source=$${entry#*:}; \
	    test -f $$source || { echo "check-reset: FAIL, no $$name $$source"; exit 1; }; \
	    $(CHECKS_IVERILOG) -s reset_tb -o $$out/$$name.vvp $(CHECKS_CELLS) $(CHECKS_SRAM_MODEL) $$source \
	        $(CHECKS_DIR)/reset_tb.sv >$$out/$$name.compile.log 2>&1 \
	        || { echo "check-reset: FAIL, compile of $$name (see $$out/$$name.compile.log)"; exit 1; }; \
	    for reset in core apb both; do \
	        log=$$out/$$name.$$reset.log; \
	        timeout 600 vvp -n $$out/$$name.vvp +reset=$$reset >$$log 2>&1; status=$$?; \
	        grep -E '^reset|RESET' $$log | sed "s/^/$$name: /"; \
	        [ $$status -eq 0 ] && grep -q "^RESET PASS $$reset" $$log || failed=1; \
	    done; \
	done; \
	[ $$failed -eq 0 ] || { echo "check-reset: FAIL"; exit 1; }; \
	echo "check-reset: passed"

# Targets
check-targets:
	@out=$(CHECKS_OUT)/targets; rm -rf $$out; mkdir -p $$out; \
	for file in $(abspath $(TARGET_ODB)) $(abspath $(FLOORPLAN_ODB)); do \
	    test -f $$file || { echo "check-targets: FAIL, no database $$file"; exit 1; }; \
	done; \
	TARGET_ODB=$(abspath $(TARGET_ODB)) FLOORPLAN_ODB=$(abspath $(FLOORPLAN_ODB)) TARGET_REPORT=$$out/targets.rpt \
	    timeout 900 $(CHECKS_OPENROAD) $(CHECKS_DIR)/targets.tcl >$$out/targets.log 2>&1; status=$$?; \
	cat $$out/targets.rpt 2>/dev/null; \
	[ $$status -eq 0 ] || { echo "check-targets: FAIL (see $$out/targets.log)"; grep -E '^(Error|targets:)' $$out/targets.log; exit 1; }; \
	echo "check-targets: passed"

# Clock tree
# CLOCK_SPEF names a SPEF to read instead of a fresh extraction. The value "placement"
# estimates parasitics on an unrouted database, for development only.
check-clock: $(CHECKS_SRAM_LIB)
	@out=$(CHECKS_OUT)/clock; rm -rf $$out; mkdir -p $$out; failed=0; \
	odb=$(abspath $(CLOCK_ODB)); \
	test -f $$odb || { echo "check-clock: FAIL, no database $$odb"; exit 1; }; \
	parasitics="$(CLOCK_SPEF)"; \
	if [ -z "$$parasitics" ]; then \
	    parasitics=$$out/extracted.spef; \
	    CLOCK_ODB=$$odb CLOCK_RCX_RULES=$(CLOCK_RCX_RULES) CLOCK_SPEF_OUT=$$parasitics \
	        timeout 1800 $(CHECKS_OPENROAD) $(CHECKS_DIR)/extract.tcl >$$out/extract.log 2>&1 \
	        || { echo "check-clock: FAIL, extraction (see $$out/extract.log)"; tail -3 $$out/extract.log; exit 1; }; \
	elif [ "$$parasitics" != placement ]; then \
	    parasitics=$(abspath $(CLOCK_SPEF)); \
	    test -f $$parasitics || { echo "check-clock: FAIL, no SPEF $$parasitics"; exit 1; }; \
	fi; \
	for corner in $(CLOCK_CORNERS); do \
	    CLOCK_ODB=$$odb CLOCK_CORNER=$$corner CLOCK_PARASITICS=$$parasitics CLOCK_SRAM_LIB=$(CHECKS_SRAM_LIB) \
	        CLOCK_CELL_LIB_DIR=$(CLOCK_CELL_LIB_DIR) \
	        CLOCK_REPORT=$$out/$$corner.rpt timeout 1200 $(CHECKS_OPENROAD) $(CHECKS_DIR)/clock.tcl \
	        >$$out/$$corner.log 2>&1 || failed=1; \
	    test -f $$out/$$corner.rpt && awk '!/^over / || ++shown <= 10' $$out/$$corner.rpt || { echo "no report at $$corner"; failed=1; }; \
	    grep -E '^Error' $$out/$$corner.log; \
	    echo; \
	done; \
	[ $$failed -eq 0 ] || { echo "check-clock: FAIL"; exit 1; }; \
	echo "check-clock: passed"

# Self-tests
# Each check runs once more on a broken copy of its input and must fail with the line that
# names the fault.
CHECKS_SELFTEST := $(CHECKS_OUT)/selftest

define checks_expect_failure
	@echo "checks-selftest: $(2) on $(4)"; \
	if $(MAKE) --no-print-directory -f $(CHECKS_TOP) $(2) $(3) >$(CHECKS_SELFTEST)/$(1).log 2>&1; then \
	    echo "checks-selftest: FAIL, $(2) passed on $(4)"; exit 1; \
	fi; \
	grep -h -E -e "$(5)" $(or $(6),$(CHECKS_SELFTEST)/$(1).log) >$(CHECKS_SELFTEST)/$(1).found \
	    || { echo "checks-selftest: FAIL, $(2) failed without the line '$(5)'"; tail -5 $(CHECKS_SELFTEST)/$(1).log; exit 1; }; \
	echo "checks-selftest: $(2) failed as it must: $$(head -1 $(CHECKS_SELFTEST)/$(1).found)"
endef

checks-selftest: $(CHECKS_SRAM_MODEL)
	rm -rf $(CHECKS_SELFTEST)
	mkdir -p $(CHECKS_SELFTEST)/scan $(CHECKS_SELFTEST)/rtl

	SCAN_NETLIST=$(abspath $(SCAN_NETLIST)) SCAN_OUT=$(CHECKS_SELFTEST)/scan SCAN_BREAK_CHAIN=5 SCAN_BREAK_PIN=SCD \
	    SCAN_BREAK_NETLIST=$(CHECKS_SELFTEST)/scan/open_scd.v \
	    timeout 900 $(CHECKS_OPENROAD) $(CHECKS_DIR)/scan_chains.tcl >$(CHECKS_SELFTEST)/scan/break_scd.log 2>&1
	$(call checks_expect_failure,scan_trace,check-scan-shift,SCAN_NETLIST=$(CHECKS_SELFTEST)/scan/open_scd.v CHECKS_OUT=$(CHECKS_SELFTEST)/scan_trace,a netlist with an open SCD in chain 5,FAIL chain 5 open)

	SCAN_NETLIST=$(abspath $(SCAN_NETLIST)) SCAN_OUT=$(CHECKS_SELFTEST)/scan SCAN_BREAK_CHAIN=3 SCAN_BREAK_PIN=SCE \
	    SCAN_BREAK_NETLIST=$(CHECKS_SELFTEST)/scan/open_sce.v \
	    timeout 900 $(CHECKS_OPENROAD) $(CHECKS_DIR)/scan_chains.tcl >$(CHECKS_SELFTEST)/scan/break_sce.log 2>&1
	$(call checks_expect_failure,scan_shift,check-scan-shift,SCAN_NETLIST=$(CHECKS_SELFTEST)/scan/open_sce.v CHECKS_OUT=$(CHECKS_SELFTEST)/scan_shift,a netlist with an open SCE in chain 3,FAIL chain 3: )

	cp -r $(ROOT)/rtl $(CHECKS_SELFTEST)/rtl/
	sed -i "/^      req_valid <= 1'b0;$$/d" $(CHECKS_SELFTEST)/rtl/rtl/request_out.sv
	test "$$(grep -c "req_valid <= 1'b0" $(CHECKS_SELFTEST)/rtl/rtl/request_out.sv)" = 0
	$(call checks_expect_failure,reset,check-reset,RESET_RTL_ROOT=$(CHECKS_SELFTEST)/rtl RESET_NETLIST= CHECKS_OUT=$(CHECKS_SELFTEST)/reset,RTL without the reset of req_valid,RESET FAIL core.*req_valid)

	TARGET_ODB=$(abspath $(TARGET_ODB)) BROKEN_ODB=$(CHECKS_SELFTEST)/targets.odb \
	    timeout 900 $(CHECKS_OPENROAD) $(CHECKS_DIR)/break_database.tcl >$(CHECKS_SELFTEST)/break_database.log 2>&1
	$(call checks_expect_failure,targets,check-targets,TARGET_ODB=$(CHECKS_SELFTEST)/targets.odb CHECKS_OUT=$(CHECKS_SELFTEST)/targets,a database with a clkbuf_16 and a 12:1 outline,FAIL  banned cells 1 sky130_fd_sc_hd__clkbuf_16)
	grep -q '^FAIL  outline' $(CHECKS_SELFTEST)/targets.log

	CLOCK_ODB=$(abspath $(CLOCK_ODB)) BROKEN_ODB=$(CHECKS_SELFTEST)/clock.odb BROKEN_BUFFER=$(CHECKS_SELFTEST)/clock_buffer.txt \
	    timeout 900 $(CHECKS_OPENROAD) $(CHECKS_DIR)/break_clock.tcl >$(CHECKS_SELFTEST)/break_clock.log 2>&1
# The weak buffer's pins no longer meet the routed trunk wires, so an extraction of the broken
# copy leaves its output net out. The copy is timed with the parasitics of the good database.
	CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_RCX_RULES=$(CLOCK_RCX_RULES) CLOCK_SPEF_OUT=$(CHECKS_SELFTEST)/clock_good.spef \
	    timeout 1800 $(CHECKS_OPENROAD) $(CHECKS_DIR)/extract.tcl >$(CHECKS_SELFTEST)/clock_extract.log 2>&1
	$(call checks_expect_failure,clock,check-clock,CLOCK_ODB=$(CHECKS_SELFTEST)/clock.odb CLOCK_SPEF=$(CHECKS_SELFTEST)/clock_good.spef CLOCK_CORNERS=ss_100C_1v60 CHECKS_OUT=$(CHECKS_SELFTEST)/clock,a database with its most loaded clk leaf buffer weakened,^over   $$(cat $(CHECKS_SELFTEST)/clock_buffer.txt)/X ,$(CHECKS_SELFTEST)/clock/clock/ss_100C_1v60.rpt)

	@echo "checks-selftest: passed"
