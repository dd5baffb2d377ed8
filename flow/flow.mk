# Layout flow

LAYOUT_TOOL ?=
PICTURE_TOOL ?= openroad
FLOW_THREADS ?= 4
FLOW_BUILD ?= build/flow
SLICE_NETLIST ?= build/synth/pmon_slice/synth.v
TOP_NETLIST ?= build/synth/pmon_top/synth.v
SLICE_SDC ?= constraints/pmon_slice.sdc
TOP_SDC ?= constraints/pmon_top.sdc

SLICE_OUT := $(FLOW_BUILD)/pmon_slice
TOP_OUT := $(FLOW_BUILD)/pmon_top
FLOW_LIB := $(wildcard flow/lib/*.tcl)
SLICE_ABSTRACT := $(SLICE_OUT)/abstract/pmon_slice.lef $(SLICE_OUT)/abstract/pmon_slice_SS.lib \
  $(SLICE_OUT)/abstract/pmon_slice_TT.lib $(SLICE_OUT)/abstract/pmon_slice_FF.lib

# Placed views for the early sign-off and the equivalence check
SLICE_PLACED_DEF := $(SLICE_OUT)/ci/placed.def
SLICE_PLACED_NETLIST := $(SLICE_OUT)/ci/placed.v
TOP_PLACED_DEF := $(TOP_OUT)/4_detail_place.def

# A stage is redone only when the content of its inputs changes: each stage
# hangs on a list of sums that is rewritten only when a sum differs.
flow_sum = mkdir -p $(@D); md5sum $(1) > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call flow_run,block,out,netlist,sdc,script,log,extra environment)
flow_run = @test -n "$(LAYOUT_TOOL)" || { echo "flow: LAYOUT_TOOL is not set"; exit 1; }; \
  mkdir -p $(2); echo "flow: $(1) $(6)"; start=$$(date +%s); \
  FLOW_BLOCK=$(1) FLOW_OUT=$(2) FLOW_NETLIST=$(3) FLOW_SDC=$(4) $(7) \
  $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS) $(5) > $(2)/$(6).log 2>&1 \
  || { tail -20 $(2)/$(6).log; exit 1; }; \
  grep -h "^[a-z0-9_]*: \|^scan:\|^ci:" $(2)/$(6).log || true; \
  echo "flow: $(1) $(6) took $$(( $$(date +%s) - start )) s"

slice_run = $(call flow_run,pmon_slice,$(SLICE_OUT),$(SLICE_NETLIST),$(SLICE_SDC),$(1),$(2),$(3))
top_run = $(call flow_run,pmon_top,$(TOP_OUT),$(TOP_NETLIST),$(TOP_SDC),$(1),$(2),$(3))

.PHONY: place-slice place-top abstract-slice ci-place-slice check-floorplan-slice \
  check-floorplan-top check-floorplan-test check-floorplan-top-test ci-place-test report-slice report-top \
  picture-slice picture-top FORCE
FORCE:

# Slice stages
$(SLICE_OUT)/1_floorplan.sum: FORCE
	@$(call flow_sum,flow/floorplan.tcl $(FLOW_LIB) flow/pmon_slice/setup.tcl flow/pmon_slice/floorplan.tcl $(SLICE_NETLIST) $(SLICE_SDC))
$(SLICE_OUT)/1_floorplan.odb: $(SLICE_OUT)/1_floorplan.sum
	$(call slice_run,flow/floorplan.tcl,1_floorplan)

$(SLICE_OUT)/2_scan.sum: FORCE $(SLICE_OUT)/1_floorplan.odb
	@$(call flow_sum,flow/scan.tcl $(FLOW_LIB) flow/pmon_slice/setup.tcl $(SLICE_SDC) $(SLICE_OUT)/1_floorplan.odb)
$(SLICE_OUT)/2_scan.odb: $(SLICE_OUT)/2_scan.sum
	$(call slice_run,flow/scan.tcl,2_scan)

$(SLICE_OUT)/3_place.sum: FORCE $(SLICE_OUT)/2_scan.odb
	@$(call flow_sum,flow/place.tcl $(FLOW_LIB) flow/pmon_slice/setup.tcl $(SLICE_SDC) $(SLICE_OUT)/2_scan.odb)
$(SLICE_OUT)/3_place.odb: $(SLICE_OUT)/3_place.sum
	$(call slice_run,flow/place.tcl,3_place)

$(SLICE_OUT)/4_detail_place.sum: FORCE $(SLICE_OUT)/3_place.odb
	@$(call flow_sum,flow/detail_place.tcl $(FLOW_LIB) flow/pmon_slice/setup.tcl $(SLICE_SDC) $(SLICE_OUT)/3_place.odb)
$(SLICE_OUT)/4_detail_place.odb: $(SLICE_OUT)/4_detail_place.sum
	$(call slice_run,flow/detail_place.tcl,4_detail_place)

place-slice: $(SLICE_OUT)/4_detail_place.odb

# Slice abstract, one session a corner
$(SLICE_OUT)/abstract.sum: FORCE $(SLICE_OUT)/4_detail_place.odb
	@$(call flow_sum,flow/abstract.tcl $(FLOW_LIB) flow/pmon_slice/setup.tcl $(SLICE_SDC) $(SLICE_OUT)/4_detail_place.odb)
$(SLICE_OUT)/abstract/pmon_slice.lef: $(SLICE_OUT)/abstract.sum
	$(call slice_run,flow/abstract.tcl,abstract)
$(SLICE_OUT)/abstract/pmon_slice_%.lib: $(SLICE_OUT)/abstract.sum
	$(call slice_run,flow/abstract.tcl,abstract_$*,FLOW_CORNER=$*)

abstract-slice: $(SLICE_ABSTRACT)

# Placement checks for continuous integration, on the slice through global
# placement; they fail on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
ci-place-slice: $(SLICE_OUT)/3_place.odb
	@test -n "$(LAYOUT_TOOL)" || { echo "flow: LAYOUT_TOOL is not set"; exit 1; }
	@echo "flow: pmon_slice ci"; status=0; \
	FLOW_BLOCK=pmon_slice FLOW_OUT=$(SLICE_OUT) FLOW_NETLIST=$(SLICE_NETLIST) FLOW_SDC=$(SLICE_SDC) \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS) flow/ci.tcl > $(SLICE_OUT)/ci.log 2>&1 || status=1; \
	grep "^ci:" $(SLICE_OUT)/ci.log | head -20; \
	if grep -H "\(STA\|ORD\)-[0-9]*\] .*\(not found\|does nothing\|matches nothing\)" \
	  $(SLICE_OUT)/1_floorplan.log $(SLICE_OUT)/ci.log; then \
	  echo "ci: FAIL constraints that match nothing"; status=1; fi; \
	test -f $(SLICE_PLACED_DEF) && echo "ci: wrote $(SLICE_PLACED_NETLIST) and $(SLICE_PLACED_DEF)"; \
	exit $$status

check-floorplan-slice: $(SLICE_OUT)/4_detail_place.odb
	$(call slice_run,scripts/check_floorplan.tcl,check_floorplan)

# The check must fail on the bad layouts that the test case makes
check-floorplan-test: $(SLICE_OUT)/4_detail_place.odb
	$(call slice_run,tests/cases/check_floorplan_bad.tcl,check_floorplan_bad_def)
	@for case in pin macro chain counter utilization; do \
	  if FLOW_BLOCK=pmon_slice FLOW_OUT=$(SLICE_OUT) CHECK_DEF=$(SLICE_OUT)/check_bad/$$case.def \
	    $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
	    > $(SLICE_OUT)/check_bad/$$case.log 2>&1; then \
	    echo "check-floorplan-test: the check passed the bad $$case layout"; exit 1; fi; \
	  grep "check: FAIL" $(SLICE_OUT)/check_bad/$$case.log || \
	    { echo "check-floorplan-test: the check stopped before judging the bad $$case layout"; exit 1; }; done
	@echo "check-floorplan-test: the check failed every bad layout"

# Timing of the placed slice in each mode
report-slice: $(SLICE_OUT)/4_detail_place.odb
	$(call slice_run,flow/report.tcl,report_func,FLOW_MODE=func)
	$(call slice_run,flow/report.tcl,report_scan_shift,FLOW_MODE=scan_shift)

picture-slice: $(SLICE_OUT)/4_detail_place.odb
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=pmon_slice FLOW_OUT=$(SLICE_OUT) \
	  $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl > $(SLICE_OUT)/picture.log 2>&1

# Top stages
TOP_INPUTS := $(FLOW_LIB) flow/pmon_top/setup.tcl $(TOP_SDC) $(SLICE_ABSTRACT)

$(TOP_OUT)/1_floorplan.sum: FORCE $(SLICE_ABSTRACT)
	@$(call flow_sum,flow/floorplan.tcl flow/pmon_top/floorplan.tcl $(TOP_INPUTS) $(TOP_NETLIST))
$(TOP_OUT)/1_floorplan.odb: $(TOP_OUT)/1_floorplan.sum
	$(call top_run,flow/floorplan.tcl,1_floorplan)

$(TOP_OUT)/2_scan.sum: FORCE $(TOP_OUT)/1_floorplan.odb
	@$(call flow_sum,flow/scan.tcl $(TOP_INPUTS) $(TOP_OUT)/1_floorplan.odb)
$(TOP_OUT)/2_scan.odb: $(TOP_OUT)/2_scan.sum
	$(call top_run,flow/scan.tcl,2_scan)

$(TOP_OUT)/3_place.sum: FORCE $(TOP_OUT)/2_scan.odb
	@$(call flow_sum,flow/place.tcl $(TOP_INPUTS) $(TOP_OUT)/2_scan.odb)
$(TOP_OUT)/3_place.odb: $(TOP_OUT)/3_place.sum
	$(call top_run,flow/place.tcl,3_place)

$(TOP_OUT)/4_detail_place.sum: FORCE $(TOP_OUT)/3_place.odb
	@$(call flow_sum,flow/detail_place.tcl $(TOP_INPUTS) $(TOP_OUT)/3_place.odb)
$(TOP_OUT)/4_detail_place.odb: $(TOP_OUT)/4_detail_place.sum
	$(call top_run,flow/detail_place.tcl,4_detail_place)

place-top: $(TOP_OUT)/4_detail_place.odb

check-floorplan-top: $(TOP_OUT)/4_detail_place.odb
	$(call top_run,scripts/check_floorplan.tcl,check_floorplan)

report-top: $(TOP_OUT)/4_detail_place.odb
	$(call top_run,flow/report.tcl,report_func,FLOW_MODE=func)
	$(call top_run,flow/report.tcl,report_scan_shift,FLOW_MODE=scan_shift)

# The check must fail on a top with an edge register away from its pin
check-floorplan-top-test: $(TOP_OUT)/4_detail_place.odb
	$(call top_run,tests/cases/check_floorplan_bad_top.tcl,check_floorplan_bad_def)
	@if FLOW_BLOCK=pmon_top FLOW_OUT=$(TOP_OUT) CHECK_DEF=$(TOP_OUT)/check_bad/register.def \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
	  > $(TOP_OUT)/check_bad/register.log 2>&1; then \
	  echo "check-floorplan-top-test: the check passed the bad register layout"; exit 1; fi
	@grep -q "FAIL .*edge registers" $(TOP_OUT)/check_bad/register.log || \
	  { echo "check-floorplan-top-test: the check stopped before the edge registers"; exit 1; }
	@grep "FAIL" $(TOP_OUT)/check_bad/register.log
	@echo "check-floorplan-top-test: the check failed the bad layout"

picture-top: $(TOP_OUT)/4_detail_place.odb
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=pmon_top FLOW_OUT=$(TOP_OUT) \
	  $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl > $(TOP_OUT)/picture.log 2>&1

# The placement checks must fail on constraints with known faults, and for
# those faults alone, so that a run that stops early does not pass the test.
ci-place-test:
	@mkdir -p $(FLOW_BUILD)
	@if $(MAKE) --no-print-directory ci-place-slice FLOW_BUILD=$(FLOW_BUILD)/ci_test \
	  SLICE_SDC=tests/cases/ci_bad_constraints.sdc > $(FLOW_BUILD)/ci_test.log 2>&1; then \
	  echo "ci-place-test: the checks passed faulty constraints"; exit 1; fi
	@grep "FAIL" $(FLOW_BUILD)/ci_test.log | grep -v "ft_out\[[1-9]" | sort -u
	@grep -q "ci: FAIL unconstrained endpoint ft_out" $(FLOW_BUILD)/ci_test.log || \
	  { echo "ci-place-test: the unconstrained ft_out was not found"; exit 1; }
	@grep -q "ci: FAIL constraints that match nothing" $(FLOW_BUILD)/ci_test.log || \
	  { echo "ci-place-test: the constraint on no_such_port was not found"; exit 1; }
	@echo "ci-place-test: the checks failed the faulty constraints"
