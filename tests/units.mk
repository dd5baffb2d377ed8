# Unit benches and review runs

UNITS_OUT ?= build/units
REVIEW_OUT ?= build/review
UNIT_BENCHES := $(basename $(notdir $(sort $(wildcard tests/unit/*_tb.sv))))
# the planted faults of the review checks, and each bench test that a fault names
REVIEW_FAULTS := $(SRC_ROOT)tests/review/faults.txt
REVIEW_BAD_RTL := $(SRC_ROOT)tests/review/bad_rtl.sh
REVIEW_TESTS_TB = $(shell sed -n 's/^ *"\(review_[a-z0-9_]*\)": review_[a-z0-9_]*();.*/\1/p' $(SRC_ROOT)tb/pmon_tb.sv)
REVIEW_TESTS_FAULTS = $(shell sed -n 's/^\([a-z0-9_]*\) \([a-z0-9_]*\) .*/\2/p' $(REVIEW_FAULTS))
REVIEW_TESTS = $(REVIEW_TESTS_TB) $(filter-out $(REVIEW_TESTS_TB),$(sort $(REVIEW_TESTS_FAULTS)))
UNITS_SOURCES = $(TOP_FILES) $(sort $(wildcard macros/*.sv)) tests/models/ICGx1_ASAP7_75t_R.sv
REVIEW_RUN = tests/review/run_bench.sh

.PHONY: check-units check-review check-review-test check-units-tools check-latency check-latency-test

check-units-tools:
	@test -n "$(call check_simulate_zero,bench,files)" || { echo "units: no simulator command, include tools/checks.mk"; exit 1; }

# $(call units_list,FILE,SOURCES,BENCH FILE)
units_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) $(3) > $(1)

# $(call units_sources,RTL FOLDER): the sources with the RTL taken from another folder
units_sources = $(patsubst $(RTL_DIR)/%,$(1)/%,$(UNITS_SOURCES))

# Every unit bench in tests/unit, each built and run on its own
check-units: check-units-tools
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  $(call units_list,$(UNITS_OUT)/$$bench.f,$(UNITS_SOURCES),tests/unit/$$bench.sv); \
	  if SIMULATE="$(call check_simulate_zero,$$bench,$(UNITS_OUT)/$$bench.f)" \
	    $(REVIEW_RUN) $$bench $(UNITS_OUT)/$$bench.log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-units: $$passed passed, $$failed failed"; \
	test $$passed -gt 0 && test $$failed -eq 0

# The review tests of the top bench, the bench tests that a planted fault
# names (as the fault's control) and the worst-case deskew runs
check-review: check-units-tools
	@test -n "$(REVIEW_TESTS_TB)" || { echo "check-review: no review test in $(SRC_ROOT)tb/pmon_tb.sv"; exit 1; }
	@passed=0; failed=0; \
	$(call units_list,$(REVIEW_OUT)/pmon_tb.f,$(UNITS_SOURCES),$(BENCH)); \
	for test in $(REVIEW_TESTS); do \
	  if SIMULATE="$(call check_simulate_zero,pmon_tb,$(REVIEW_OUT)/pmon_tb.f,+test=$$test)" \
	    $(REVIEW_RUN) $$test $(REVIEW_OUT)/$$test.log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	$(call units_list,$(REVIEW_OUT)/pmon_deskew_tb.f,$(UNITS_SOURCES),tests/unit/pmon_deskew_tb.sv); \
	if SIMULATE="$(call check_simulate_zero,pmon_deskew_tb,$(REVIEW_OUT)/pmon_deskew_tb.f,+case=worst)" \
	  $(REVIEW_RUN) deskew_worst $(REVIEW_OUT)/deskew_worst.log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	grep -h "behind lane" $(REVIEW_OUT)/deskew_worst.log; \
	echo "check-review: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each review check must fail on a planted fault, on the line that names it. The deskew holds
# 16 entries a lane in a copy of the RTL, since its depth is a local parameter. The faults of
# the top bench's tests are listed in tests/review/faults.txt, a line each: the case of
# tests/review/bad_rtl.sh, the bench test and the failure line (an extended regular expression).
check-review-test: check-units-tools
	@mkdir -p $(REVIEW_OUT)/cases
	@test -n "$(REVIEW_TESTS_FAULTS)" || { echo "check-review-test: no fault in $(REVIEW_FAULTS)"; exit 1; }
	@RTL_DIR=$(RTL_DIR) $(REVIEW_BAD_RTL) depth16 $(REVIEW_OUT)/cases/rtl_depth16 > $(REVIEW_OUT)/cases/depth16.diff
	@head -1 $(REVIEW_OUT)/cases/depth16.diff
	@$(call units_list,$(REVIEW_OUT)/cases/deskew16.f,$(call units_sources,$(REVIEW_OUT)/cases/rtl_depth16),tests/unit/pmon_deskew_tb.sv)
	@SIMULATE="$(call check_simulate_zero,pmon_deskew_tb,$(REVIEW_OUT)/cases/deskew16.f,$(call check_bench_parameter,DEPTH_100G,16) $(call check_bench_parameter,DEPTH_40G,32) +case=worst_100g)" \
	  $(REVIEW_RUN) --expect-failure "100G worst 180 ns: lost alignment .* buffer full on lane 19$$" deskew_depth16 $(REVIEW_OUT)/cases/deskew16.log
	@grep -h "behind lane" $(REVIEW_OUT)/cases/deskew16.log
	@grep -v '^#' $(REVIEW_FAULTS) | while read -r case test line; do \
	  test -n "$$line" || { echo "check-review-test: unreadable line in $(REVIEW_FAULTS): $$case $$test"; exit 1; }; \
	  RTL_DIR=$(RTL_DIR) $(REVIEW_BAD_RTL) $$case $(REVIEW_OUT)/cases/rtl_$$case > $(REVIEW_OUT)/cases/$$case.diff || exit 1; \
	  head -1 $(REVIEW_OUT)/cases/$$case.diff; \
	  $(call units_list,$(REVIEW_OUT)/cases/$$case.f,$(call units_sources,$(REVIEW_OUT)/cases/rtl_$$case),$(BENCH)); \
	  SIMULATE="$(call check_simulate_zero,pmon_tb,$(REVIEW_OUT)/cases/$$case.f,+test=$$test)" \
	    $(REVIEW_RUN) --expect-failure "$$line" $$test.$$case $(REVIEW_OUT)/cases/$$case.log || exit 1; \
	done
	@$(call units_list,$(REVIEW_OUT)/cases/pmon_tb.f,$(UNITS_SOURCES),$(BENCH))
	@SIMULATE="$(call check_simulate_zero,pmon_tb,$(REVIEW_OUT)/cases/pmon_tb.f,+test=review_tick_release +review_release_delay=30)" \
	  $(REVIEW_RUN) --expect-failure "MISMATCH: slice 4 register 0x0c" review_tick_release.late_slice $(REVIEW_OUT)/cases/late_slice.log
	@echo "check-review-test: every review check failed on its planted fault"

# Tap and alarm latency of the top RTL: the bench probes the stations, the
# slices' input registers and the alarm return, and passes only with its
# LATENCY PASS line. LATENCY_RTL names another copy of the RTL.
LATENCY_RTL ?= $(RTL_DIR)
LATENCY_OUT = $(UNITS_OUT)/latency$(if $(filter-out $(RTL_DIR),$(LATENCY_RTL)),_$(notdir $(LATENCY_RTL)))

check-latency: check-units-tools
	@$(call units_list,$(LATENCY_OUT)/files.f,$(call units_sources,$(LATENCY_RTL)) $(firstword $(sort $(wildcard $(SRC_ROOT)model/*.sv))),tests/latency/pmon_tap_latency_tb.sv)
	@echo "check-latency: $(LATENCY_RTL), log in $(LATENCY_OUT)/simulation.log"
	@$(call check_simulate_zero,pmon_tap_latency_tb,$(LATENCY_OUT)/files.f) > $(LATENCY_OUT)/simulation.log 2>&1; status=$$?; \
	  grep -E "^slice [0-9]: input|comparisons|LATENCY|latency" $(LATENCY_OUT)/simulation.log | head -12; \
	  if [ $$status -eq 0 ] && grep -q "^LATENCY PASS$$" $(LATENCY_OUT)/simulation.log && \
	    ! grep -q "LATENCY FAIL" $(LATENCY_OUT)/simulation.log; then echo "check-latency: PASS"; \
	  else echo "check-latency: FAIL (exit $$status)"; exit 1; fi

# The check must fail on an RTL copy whose tap stations skip their middle
# register, so that the tap reaches the slices a cycle early
check-latency-test: check-units-tools
	@RTL_DIR=$(RTL_DIR) tests/cases/bad_rtl.sh short_station $(UNITS_OUT)/cases/rtl_short_station
	@if $(MAKE) --no-print-directory check-latency LATENCY_RTL=$(UNITS_OUT)/cases/rtl_short_station \
	  > $(UNITS_OUT)/cases/short_station.log 2>&1; then \
	  cat $(UNITS_OUT)/cases/short_station.log; echo "check-latency-test: the check passed the short station"; exit 1; fi
	@grep -q "input register is not the south-edge register three cycles before" $(UNITS_OUT)/latency_rtl_short_station/simulation.log || \
	  { tail -5 $(UNITS_OUT)/cases/short_station.log; echo "check-latency-test: the check failed without finding the early tap"; exit 1; }
	@grep -m 2 "slice 0" $(UNITS_OUT)/latency_rtl_short_station/simulation.log; grep "FAIL" $(UNITS_OUT)/cases/short_station.log
	@echo "check-latency-test: the check failed the short station"
