# Scan shift and unknown-value checks

CHECKS_OUT ?= build/checks
CHECK_STAGE ?= 4_detail_place
CHECK_MEMORIES := macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv

.PHONY: check-scan check-scan-slice check-scan-top check-scan-test check-xprop check-xprop-rtl \
  check-xprop-slice check-xprop-test check-tools

check-tools:
	@test -n "$(LAYOUT_TOOL)" || { echo "checks: LAYOUT_TOOL is not set"; exit 1; }
	@test -n "$(call check_simulate,bench,files)" || { echo "checks: no simulator command, include tools/checks.mk"; exit 1; }

# Write a level's netlist from its placed database, since the layout flow
# keeps only the database and the DEF of that stage.
define check_write_netlist
	@test -f $(FLOW_BUILD)/$(1)/$(CHECK_STAGE).odb || { echo "checks: no $(FLOW_BUILD)/$(1)/$(CHECK_STAGE).odb"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/netlists
	@CHECK_DATABASE=$(FLOW_BUILD)/$(1)/$(CHECK_STAGE).odb CHECK_NETLIST=$(CHECKS_OUT)/netlists/$(1).v \
	  $(LAYOUT_TOOL) -exit -no_splash -threads 1 tests/scan/write_netlist.tcl > $(CHECKS_OUT)/netlists/$(1).log 2>&1 \
	  || { tail -5 $(CHECKS_OUT)/netlists/$(1).log; exit 1; }
	@grep "^netlist:" $(CHECKS_OUT)/netlists/$(1).log
endef

# $(call check_scan_run,LEVEL,NETLIST,FOLDER)
check_scan_run = SIMULATE="$(call check_simulate_gates,$(1)_scan_tb,$(3)/files.f)" tests/scan/check_scan.sh $(1) $(2) $(3)

# $(call check_xprop_rtl_run,RTL FOLDER,FOLDER)
check_xprop_rtl_run = mkdir -p $(2) && \
  printf '%s\n' $(patsubst $(RTL_DIR)/%,$(1)/%,$(TOP_FILES)) $(CHECK_MEMORIES) tests/models/ICGx1_ASAP7_75t_R.sv \
    tests/xprop/pmon_top_xprop_tb.sv > $(2)/files.f && \
  SIMULATE="$(call check_simulate,pmon_top_xprop_tb,$(2)/files.f)" \
    tests/xprop/check_xprop.sh pmon_top_xprop_tb $(2)/files.f $(2)/simulation.log

# $(call check_xprop_gates_run,NETLIST,FOLDER)
check_xprop_gates_run = mkdir -p $(2) && \
  python3 tests/scan/kit_cells.py --output $(2)/cells.v $(1) && \
  printf '%s\n' tests/xprop/pmon_slice_xprop_tb.sv $(2)/cells.v $(CHECK_MEMORIES) $(1) > $(2)/files.f && \
  SIMULATE="$(call check_simulate_gates,pmon_slice_xprop_tb,$(2)/files.f)" \
    tests/xprop/check_xprop.sh pmon_slice_xprop_tb $(2)/files.f $(2)/simulation.log

# Scan shift through every chain of the placed netlists
check-scan: check-scan-slice check-scan-top

check-scan-slice: check-tools
	$(call check_write_netlist,pmon_slice)
	@$(call check_scan_run,pmon_slice,$(CHECKS_OUT)/netlists/pmon_slice.v,$(CHECKS_OUT)/scan/pmon_slice)

check-scan-top: check-tools
	$(call check_write_netlist,pmon_top)
	@$(call check_scan_run,pmon_top,$(CHECKS_OUT)/netlists/pmon_top.v,$(CHECKS_OUT)/scan/pmon_top)

# The scan check must fail on a slice with a chain cut (seen by the trace
# and the shift) and on one with a flop unclocked (seen by the shift alone).
check-scan-test: check-tools
	$(call check_write_netlist,pmon_slice)
	@mkdir -p $(CHECKS_OUT)/cases
	@python3 tests/scan/kit_cells.py --output $(CHECKS_OUT)/cases/cells.v $(CHECKS_OUT)/netlists/pmon_slice.v
	@for fault in broken:1 unclocked:2; do \
	  case=$${fault%:*}; chain=$${fault#*:}; \
	  python3 tests/cases/bad_netlist.py $$case $(CHECKS_OUT)/netlists/pmon_slice.v $(CHECKS_OUT)/cases/cells.v \
	    $(CHECKS_OUT)/cases/$$case.v || exit 1; \
	  if $(call check_scan_run,pmon_slice,$(CHECKS_OUT)/cases/$$case.v,$(CHECKS_OUT)/cases/scan_$$case) \
	    > $(CHECKS_OUT)/cases/scan_$$case.log 2>&1; then \
	    echo "check-scan-test: the check passed the $$case netlist"; exit 1; fi; \
	  grep -E "FAIL|fails" $(CHECKS_OUT)/cases/scan_$$case.log; \
	  grep -q "scan: chain $$chain fails" $(CHECKS_OUT)/cases/scan_$$case.log || \
	    { echo "check-scan-test: the shift did not fail chain $$chain of the $$case netlist"; exit 1; }; \
	done
	@echo "check-scan-test: the check failed both bad netlists"

# Outputs known after reset, in the top RTL and in the placed slice netlist
check-xprop: check-xprop-rtl check-xprop-slice

check-xprop-rtl: check-tools
	@$(call check_xprop_rtl_run,$(RTL_DIR),$(CHECKS_OUT)/xprop/rtl)

check-xprop-slice: check-tools
	$(call check_write_netlist,pmon_slice)
	@$(call check_xprop_gates_run,$(CHECKS_OUT)/netlists/pmon_slice.v,$(CHECKS_OUT)/xprop/pmon_slice)

# The check must fail on RTL copies with a reset removed and on a slice
# netlist whose alarm flop keeps its unknown start.
check-xprop-test: check-tools
	$(call check_write_netlist,pmon_slice)
	@mkdir -p $(CHECKS_OUT)/cases
	@for case in alarm sequence; do \
	  RTL_DIR=$(RTL_DIR) tests/cases/bad_rtl.sh $$case $(CHECKS_OUT)/cases/rtl_$$case || exit 1; \
	  if $(call check_xprop_rtl_run,$(CHECKS_OUT)/cases/rtl_$$case,$(CHECKS_OUT)/cases/xprop_$$case) \
	    > $(CHECKS_OUT)/cases/xprop_$$case.log 2>&1; then \
	    echo "check-xprop-test: the check passed the $$case RTL"; exit 1; fi; \
	  grep -E "FAIL|ERROR" $(CHECKS_OUT)/cases/xprop_$$case.log | head -4; \
	done
	@python3 tests/scan/kit_cells.py --output $(CHECKS_OUT)/cases/cells.v $(CHECKS_OUT)/netlists/pmon_slice.v
	@python3 tests/cases/bad_netlist.py held $(CHECKS_OUT)/netlists/pmon_slice.v $(CHECKS_OUT)/cases/cells.v \
	  $(CHECKS_OUT)/cases/held.v
	@if $(call check_xprop_gates_run,$(CHECKS_OUT)/cases/held.v,$(CHECKS_OUT)/cases/xprop_held) \
	  > $(CHECKS_OUT)/cases/xprop_held.log 2>&1; then \
	  echo "check-xprop-test: the check passed the held netlist"; exit 1; fi
	@grep -E "FAIL|ERROR" $(CHECKS_OUT)/cases/xprop_held.log | head -4
	@grep -q "alarm_out x" $(CHECKS_OUT)/cases/xprop_held.log || \
	  { echo "check-xprop-test: the held netlist failed without an unknown alarm"; exit 1; }
	@echo "check-xprop-test: the check failed every bad input"
