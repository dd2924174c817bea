# Own checks of the late kit-update ECO, included by the top Makefile (ROOT, BUILD)

ROOT ?= $(abspath .)
BUILD ?= build
ECO_CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_CHECKS_DIR := $(ROOT)/checks
ECO_CHECKS_CASES := $(ROOT)/tests/cases/eco
ECO_CHECKS_OUT ?= $(ROOT)/$(BUILD)/checks/eco
ECO_CHECKS_OPENROAD := openroad -python -exit -no_init -no_splash -threads 4

ECO_CHECK_DONT_USE ?= $(BUILD)/kit_update/dont_use.txt
ECO_CHECK_NETLIST ?= $(BUILD)/eco3/final.v
ECO_CHECK_REPORT ?= $(BUILD)/signoff_eco/report.json
FROZEN ?= final2
ECO_CHECK_FROZEN_ODB ?= $(BUILD)/$(FROZEN)/final.odb
ECO_CHECK_ODB ?= $(BUILD)/eco3/final.odb
ECO_CHECK_FROZEN_LEF ?= $(BUILD)/views/palpa_rrg.lef
ECO_CHECK_LEF ?= $(BUILD)/eco_views/palpa_rrg.lef
ECO_CHECK_FROZEN_NETLIST ?= $(BUILD)/$(FROZEN)/final.v

.PHONY: eco-checks check-eco-banned check-eco-changes check-eco-fixed check-eco-lef checks-eco-selftest

eco-checks:
	@failed=""; \
	for check in check-eco-banned check-eco-changes check-eco-fixed check-eco-lef; do \
	    $(MAKE) --no-print-directory -f $(ECO_CHECKS_MK) ROOT=$(ROOT) BUILD=$(BUILD) FROZEN=$(FROZEN) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO checks failed:$$failed"; exit 1; fi; \
	echo "ECO checks passed"

# Verdict of a script run (check, log)
# The script's status decides. Its first FAIL line, or else the status, becomes the reason.
eco_check_verdict = status=$$?; grep -v '^FAIL  ' $(2); \
    reason=$$(sed -n 's/^FAIL  //p' $(2) | head -1); \
    [ $$status -eq 0 ] || { echo "$(1): FAIL, $${reason:-exit status $$status, see $(2)}"; exit 1; }

# Banned cells
check-eco-banned:
	@dont_use=$(abspath $(ECO_CHECK_DONT_USE)); netlist=$(abspath $(ECO_CHECK_NETLIST)); \
	mkdir -p $(ECO_CHECKS_OUT); \
	test -f $$dont_use || { echo "check-eco-banned: FAIL, no banned list $$dont_use"; exit 1; }; \
	test -f $$netlist || { echo "check-eco-banned: FAIL, no netlist $$netlist"; exit 1; }; \
	echo "check-eco-banned: cells of $$netlist against $$dont_use"; \
	timeout 600 python3 $(ECO_CHECKS_DIR)/eco_banned.py $$dont_use $$netlist >$(ECO_CHECKS_OUT)/banned.log 2>&1; \
	$(call eco_check_verdict,check-eco-banned,$(ECO_CHECKS_OUT)/banned.log); \
	echo "check-eco-banned: passed"

# Changed cells
check-eco-changes:
	@report=$(abspath $(ECO_CHECK_REPORT)); \
	mkdir -p $(ECO_CHECKS_OUT); \
	test -f $$report || { echo "check-eco-changes: FAIL, no sign-off report $$report"; exit 1; }; \
	echo "check-eco-changes: frozen check of $$report"; \
	timeout 60 python3 $(ECO_CHECKS_DIR)/eco_changes.py $$report >$(ECO_CHECKS_OUT)/changes.log 2>&1; \
	$(call eco_check_verdict,check-eco-changes,$(ECO_CHECKS_OUT)/changes.log); \
	echo "check-eco-changes: passed"

# Macros, pins and outline
# A crash of the OpenROAD session can still exit 0, so the last line of the script must be there too.
check-eco-fixed:
	@frozen=$(abspath $(ECO_CHECK_FROZEN_ODB)); eco=$(abspath $(ECO_CHECK_ODB)); \
	mkdir -p $(ECO_CHECKS_OUT); \
	for file in $$frozen $$eco; do \
	    test -f $$file || { echo "check-eco-fixed: FAIL, no database $$file"; exit 1; }; \
	done; \
	echo "check-eco-fixed: $$eco against $$frozen"; \
	FROZEN_ODB=$$frozen ECO_ODB=$$eco timeout 900 $(ECO_CHECKS_OPENROAD) $(ECO_CHECKS_DIR)/eco_fixed.py >$(ECO_CHECKS_OUT)/fixed.log 2>&1; \
	$(call eco_check_verdict,check-eco-fixed,$(ECO_CHECKS_OUT)/fixed.log); \
	grep -q '^FIXED PASS' $(ECO_CHECKS_OUT)/fixed.log \
	    || { echo "check-eco-fixed: FAIL, the comparison did not finish (see $(ECO_CHECKS_OUT)/fixed.log)"; exit 1; }; \
	echo "check-eco-fixed: passed"

# Abstract
check-eco-lef:
	@frozen=$(abspath $(ECO_CHECK_FROZEN_LEF)); eco=$(abspath $(ECO_CHECK_LEF)); \
	mkdir -p $(ECO_CHECKS_OUT); \
	for file in $$frozen $$eco; do \
	    test -f $$file || { echo "check-eco-lef: FAIL, no abstract $$file"; exit 1; }; \
	done; \
	echo "check-eco-lef: $$eco against $$frozen"; \
	timeout 120 python3 $(ECO_CHECKS_DIR)/eco_lef.py $$frozen $$eco >$(ECO_CHECKS_OUT)/lef.log 2>&1; \
	$(call eco_check_verdict,check-eco-lef,$(ECO_CHECKS_OUT)/lef.log); \
	echo "check-eco-lef: passed"

# Self-test
# Each check runs on good inputs, where it must pass, and on broken ones, where it must fail
# with the line that names the fault. The broken inputs are copies of the frozen design's
# netlist, database and abstract, made here, and the report fixtures of tests/cases/eco.
ECO_SELFTEST := $(ECO_CHECKS_OUT)/selftest
ECO_SELFTEST_RUN = $(MAKE) --no-print-directory -f $(ECO_CHECKS_MK) ROOT=$(ROOT) BUILD=$(BUILD)

# (log name, check, variables, input, expected line)
define eco_expect_failure
	@echo "checks-eco-selftest: $(2) on $(4)"; \
	if $(ECO_SELFTEST_RUN) $(2) $(3) ECO_CHECKS_OUT=$(ECO_SELFTEST)/$(1) >$(ECO_SELFTEST)/$(1).log 2>&1; then \
	    echo "checks-eco-selftest: FAIL, $(2) passed on $(4)"; exit 1; \
	fi; \
	grep -E -e '$(5)' $(ECO_SELFTEST)/$(1).log >$(ECO_SELFTEST)/$(1).found \
	    || { echo "checks-eco-selftest: FAIL, $(2) failed without the line '$(5)'"; tail -5 $(ECO_SELFTEST)/$(1).log; exit 1; }; \
	echo "    $$(grep -m1 '^$(2): FAIL' $(ECO_SELFTEST)/$(1).log)"
endef

# (log name, check, variables, input)
define eco_expect_pass
	@echo "checks-eco-selftest: $(2) on $(4)"; \
	$(ECO_SELFTEST_RUN) $(2) $(3) ECO_CHECKS_OUT=$(ECO_SELFTEST)/$(1) >$(ECO_SELFTEST)/$(1).log 2>&1 \
	    || { echo "checks-eco-selftest: FAIL, $(2) failed on $(4)"; tail -5 $(ECO_SELFTEST)/$(1).log; exit 1; }; \
	echo "    $$(tail -1 $(ECO_SELFTEST)/$(1).log)"
endef

checks-eco-selftest:
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)

	$(call eco_expect_pass,banned_good,check-eco-banned,ECO_CHECK_NETLIST=$(abspath $(ECO_CHECK_FROZEN_NETLIST)),the frozen netlist)
	sed -e '0,/^ *sky130_fd_sc_hd__clkbuf_8 /s//    sky130_fd_sc_hd__clkbuf_16 /' \
	    -e '0,/^ *sky130_fd_sc_hd__buf_2 /s//    sky130_fd_sc_hd__dlygate4sd3_1 /' \
	    $(abspath $(ECO_CHECK_FROZEN_NETLIST)) >$(ECO_SELFTEST)/banned.v
	test "$$(grep -c -E '^ *sky130_fd_sc_hd__(clkbuf_16|dlygate4sd3_1) ' $(ECO_SELFTEST)/banned.v)" = 2
	$(call eco_expect_failure,banned_cells,check-eco-banned,ECO_CHECK_NETLIST=$(ECO_SELFTEST)/banned.v,a netlist with a clkbuf_16 and a dlygate4sd3_1,^check-eco-banned: FAIL, 2 instances of 2 banned cells$$)
	$(call eco_expect_failure,banned_missing,check-eco-banned,ECO_CHECK_NETLIST=$(ECO_SELFTEST)/none.v,a missing netlist,FAIL. no netlist)

	$(call eco_expect_pass,changes_good,check-eco-changes,ECO_CHECK_REPORT=$(ECO_CHECKS_CASES)/report_under.json,a report with 3.46 % changed)
	$(call eco_expect_failure,changes_over,check-eco-changes,ECO_CHECK_REPORT=$(ECO_CHECKS_CASES)/report_over.json,a report with 5.12 % changed,^check-eco-changes: FAIL, 5.12 % of the standard cells changed$$)
	sed 's/"cells_moved"/"cells_shifted"/' $(ECO_CHECKS_CASES)/report_under.json >$(ECO_SELFTEST)/no_figure.json
	$(call eco_expect_failure,changes_figure,check-eco-changes,ECO_CHECK_REPORT=$(ECO_SELFTEST)/no_figure.json,a report without cells_moved,no figure cells_moved in the frozen check)
	sed 's/"value": 1630,/"value": "1630",/' $(ECO_CHECKS_CASES)/report_under.json >$(ECO_SELFTEST)/text_figure.json
	$(call eco_expect_failure,changes_text,check-eco-changes,ECO_CHECK_REPORT=$(ECO_SELFTEST)/text_figure.json,a report with cells_resized as text,cells_resized of the frozen check is .1630.. not a count)
	$(call eco_expect_failure,changes_missing,check-eco-changes,ECO_CHECK_REPORT=$(ECO_SELFTEST)/none.json,a missing report,FAIL. no sign-off report)

	$(call eco_expect_pass,fixed_good,check-eco-fixed,ECO_CHECK_ODB=$(abspath $(ECO_CHECK_FROZEN_ODB)),the frozen database against itself)
	SOURCE_ODB=$(abspath $(ECO_CHECK_FROZEN_ODB)) BROKEN_ODB=$(ECO_SELFTEST)/macro.odb SHIFT=macro \
	    timeout 900 $(ECO_CHECKS_OPENROAD) $(ECO_CHECKS_DIR)/eco_shift.py >$(ECO_SELFTEST)/shift_macro.log 2>&1
	$(call eco_expect_failure,fixed_macro,check-eco-fixed,ECO_CHECK_ODB=$(ECO_SELFTEST)/macro.odb,a database with one macro shifted by a site,^check-eco-fixed: FAIL. macro .* at .* is .* at )
	SOURCE_ODB=$(abspath $(ECO_CHECK_FROZEN_ODB)) BROKEN_ODB=$(ECO_SELFTEST)/pin.odb SHIFT=pin \
	    timeout 900 $(ECO_CHECKS_OPENROAD) $(ECO_CHECKS_DIR)/eco_shift.py >$(ECO_SELFTEST)/shift_pin.log 2>&1
	$(call eco_expect_failure,fixed_pin,check-eco-fixed,ECO_CHECK_ODB=$(ECO_SELFTEST)/pin.odb,a database with one pin shifted by a site,^check-eco-fixed: FAIL. pin .* was .* is )
	$(call eco_expect_failure,fixed_missing,check-eco-fixed,ECO_CHECK_ODB=$(ECO_SELFTEST)/none.odb,a missing database,FAIL. no database)

# The obstruction may change, so the good copy has its first OBS rectangle removed.
	awk '/^ *OBS *$$/ {obstruction = 1} obstruction && /^ *RECT / && !removed {removed = 1; next} {print}' \
	    $(abspath $(ECO_CHECK_FROZEN_LEF)) >$(ECO_SELFTEST)/obstruction.lef
	test "$$(wc -l <$(abspath $(ECO_CHECK_FROZEN_LEF)))" -eq "$$(($$(wc -l <$(ECO_SELFTEST)/obstruction.lef) + 1))"
	$(call eco_expect_pass,lef_good,check-eco-lef,ECO_CHECK_LEF=$(ECO_SELFTEST)/obstruction.lef,the frozen abstract with less obstruction)
	awk '/^ *PIN / && !pin {pin = $$2} pin && /^ *RECT / && !moved {$$3 += 0.46; $$5 += 0.46; moved = 1; print "        " $$0; next} {print}' \
	    $(abspath $(ECO_CHECK_FROZEN_LEF)) >$(ECO_SELFTEST)/pin.lef
	$(call eco_expect_failure,lef_pin,check-eco-lef,ECO_CHECK_LEF=$(ECO_SELFTEST)/pin.lef,an abstract with one pin shape shifted,^check-eco-lef: FAIL. pin .* lost .* and 1 more$$)
	sed 's/^\( *SIZE [0-9.]*\) BY /\1 BY 1/' $(abspath $(ECO_CHECK_FROZEN_LEF)) >$(ECO_SELFTEST)/size.lef
	$(call eco_expect_failure,lef_size,check-eco-lef,ECO_CHECK_LEF=$(ECO_SELFTEST)/size.lef,an abstract of another height,^check-eco-lef: FAIL. macro .* SIZE was )
	$(call eco_expect_failure,lef_unparsed,check-eco-lef,ECO_CHECK_FROZEN_LEF=$(ECO_CHECKS_CASES)/unparsed_pin.lef ECO_CHECK_LEF=$(ECO_CHECKS_CASES)/unparsed_pin.lef,an abstract with an unknown pin statement,cannot parse .ANTENNADIFFAREA)
	$(call eco_expect_failure,lef_missing,check-eco-lef,ECO_CHECK_LEF=$(ECO_SELFTEST)/none.lef,a missing abstract,FAIL. no abstract)

	@echo "checks-eco-selftest: passed"
