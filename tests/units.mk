# Unit benches and review runs

UNITS_OUT := build/units
REVIEW_OUT := build/review
UNIT_BENCHES := $(basename $(notdir $(sort $(wildcard tests/unit/*_tb.sv))))
# alarm_disable also runs here, as the control of its planted faults in check-review-test
REVIEW_TESTS = $(shell sed -n 's/^ *"\(review_[a-z0-9_]*\)": review_[a-z0-9_]*();.*/\1/p' tb/pmon_tb.sv) alarm_disable
UNITS_SOURCES = $(TOP_FILES) $(sort $(wildcard macros/*.sv)) tests/models/ICGx1_ASAP7_75t_R.sv
REVIEW_RUN = tests/review/run_bench.sh

.PHONY: check-units check-review check-review-test check-units-tools

check-units-tools:
	@test -n "$(call check_simulate_zero,bench,files)" || { echo "units: no simulator command, include tools/checks.mk"; exit 1; }

# $(call units_list,FILE,SOURCES,BENCH FILE)
units_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) $(3) > $(1)

# $(call units_sources,RTL FOLDER): the sources with the RTL taken from another folder
units_sources = $(patsubst rtl/%,$(1)/%,$(UNITS_SOURCES))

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

# The review tests of the top bench, alarm_disable and the worst-case deskew runs
check-review: check-units-tools
	@test -n "$(REVIEW_TESTS)" || { echo "check-review: no review test in tb/pmon_tb.sv"; exit 1; }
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
# 16 entries a lane in a copy of the RTL, since its depth is a local parameter. The bench's
# alarm_disable run must fail on a slice whose alarm flop ignores ENABLE (release 1.0) and on one
# that masks a cycle late, in its cycle-by-cycle comparison of the alarm pins.
check-review-test: check-units-tools
	@mkdir -p $(REVIEW_OUT)/cases
	@tests/review/bad_rtl.sh depth16 $(REVIEW_OUT)/cases/rtl_depth16 > $(REVIEW_OUT)/cases/depth16.diff
	@head -1 $(REVIEW_OUT)/cases/depth16.diff
	@$(call units_list,$(REVIEW_OUT)/cases/deskew16.f,$(call units_sources,$(REVIEW_OUT)/cases/rtl_depth16),tests/unit/pmon_deskew_tb.sv)
	@SIMULATE="$(call check_simulate_zero,pmon_deskew_tb,$(REVIEW_OUT)/cases/deskew16.f,$(call check_bench_parameter,DEPTH_100G,16) $(call check_bench_parameter,DEPTH_40G,32) +case=worst_100g)" \
	  $(REVIEW_RUN) --expect-failure "100G worst 180 ns: lost alignment .* buffer full on lane 19$$" deskew_depth16 $(REVIEW_OUT)/cases/deskew16.log
	@grep -h "behind lane" $(REVIEW_OUT)/cases/deskew16.log
	@for fault in "keep_answer:review_abandoned_read:MISMATCH: OCTETS_ALL read after an abandoned FRAMES_ALL read" \
	  "phase_reset:review_first_fabric_cycle:MISMATCH: mode 0: ALARM_MASK after a first-cycle write" \
	  "no_mask:alarm_disable:MISMATCH: alarm pins of slice [0-9] in cycle [0-9]+: 011, expected 000 \(ENABLE 0 in cycle [0-9]+, pin at W\+5 " \
	  "late_mask:alarm_disable:MISMATCH: alarm pins of slice [0-9] in cycle [0-9]+: 011, expected 000 \(ENABLE 0 in cycle [0-9]+, pin at W\+4 "; do \
	  case=$${fault%%:*}; rest=$${fault#*:}; test=$${rest%%:*}; line=$${rest#*:}; \
	  tests/review/bad_rtl.sh $$case $(REVIEW_OUT)/cases/rtl_$$case > $(REVIEW_OUT)/cases/$$case.diff || exit 1; \
	  head -1 $(REVIEW_OUT)/cases/$$case.diff; \
	  $(call units_list,$(REVIEW_OUT)/cases/$$case.f,$(call units_sources,$(REVIEW_OUT)/cases/rtl_$$case),$(BENCH)); \
	  SIMULATE="$(call check_simulate_zero,pmon_tb,$(REVIEW_OUT)/cases/$$case.f,+test=$$test)" \
	    $(REVIEW_RUN) --expect-failure "$$line" $$test.$$case $(REVIEW_OUT)/cases/$$case.log || exit 1; \
	done
	@$(call units_list,$(REVIEW_OUT)/cases/pmon_tb.f,$(UNITS_SOURCES),$(BENCH))
	@SIMULATE="$(call check_simulate_zero,pmon_tb,$(REVIEW_OUT)/cases/pmon_tb.f,+test=review_tick_release +review_release_delay=30)" \
	  $(REVIEW_RUN) --expect-failure "MISMATCH: slice 4 register 0x0c" review_tick_release.late_slice $(REVIEW_OUT)/cases/late_slice.log
	@echo "check-review-test: every review check failed on its planted fault"
