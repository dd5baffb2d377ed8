# Flat timing of both levels

FLAT_OUT ?= build/flat
FLAT_THREADS ?= 2
FLAT_SLICE_DIR ?= $(FLOW_BUILD)/pmon_slice/views
FLAT_TOP_DIR ?= $(FLOW_BUILD)/pmon_top
FLAT_SDC ?= constraints/pmon_top.sdc
# The slice's constraints hold the port budgets that the lanes are judged by
FLAT_SLICE_SDC ?= constraints/pmon_slice.sdc
FLAT_TOP_SPEF := $(FLAT_OUT)/pmon_top.spef
# Each mode is timed at each corner, in a session of its own; at most
# FLAT_JOBS sessions run at once.
FLAT_MODES ?= func scan_shift
FLAT_CORNERS ?= SS FF
FLAT_JOBS ?= 2
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner)))

.PHONY: flat-timing flat-timing-test

# The top's SPEF comes from the routed DEF, extracted as the layout flow
# and sign-off extract it.
FLAT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(FLAT_SLICE_DIR)/pmon_slice.lef

$(FLAT_TOP_SPEF): $(FLAT_TOP_DIR)/final.def $(FLAT_SLICE_DIR)/pmon_slice.lef flow/extract.tcl
	@test -n "$(EXTRACT_TOOL)" || { echo "flat: EXTRACT_TOOL is not set"; exit 1; }
	@mkdir -p $(FLAT_OUT)
	@echo "flat: extracting the top"
	@EXTRACT_LEFS="$(FLAT_LEFS)" EXTRACT_DEF=$(FLAT_TOP_DIR)/final.def EXTRACT_SPEF=$@ EXTRACT_PLATFORM=$(ASAP7_DIR) \
	  $(EXTRACT_TOOL) -exit -no_splash flow/extract.tcl > $(FLAT_OUT)/extract_top.log 2>&1 \
	  || { tail -20 $(FLAT_OUT)/extract_top.log; exit 1; }
	@grep "^extract:" $(FLAT_OUT)/extract_top.log

# The top's port budgets count from the register that the top's constraints
# choose when the top is timed alone, with the slices as their views, in the
# same mode: $(FLAT_OUT)/<mode>/<corner>/reference.txt.
flat_reference = @mkdir -p $(@D); \
	FLAT_MODE=$(1) FLAT_CORNER=$* FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC=$(FLAT_SDC) FLAT_REFERENCE_FILE=$@ \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(FLAT_THREADS) scripts/top_reference.tcl > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }; \
	grep "^reference:" $(@D)/reference.log
flat_reference_inputs = $(FLAT_TOP_SPEF) $(FLAT_TOP_DIR)/final.v $(FLAT_SLICE_DIR)/pmon_slice_%.lib $(FLAT_SDC) \
  scripts/top_reference.tcl

$(FLAT_OUT)/func/%/reference.txt: $(flat_reference_inputs)
	$(call flat_reference,func)

$(FLAT_OUT)/scan_shift/%/reference.txt: $(flat_reference_inputs)
	$(call flat_reference,scan_shift)

# Every mode runs at every corner, each in a session of its own and at most
# FLAT_JOBS at once, and all are judged before the target fails: a session
# passes only if its log holds its PASS line. Logs are
# $(FLAT_OUT)/flat_<mode>_<corner>.log, reports $(FLAT_OUT)/<mode>/<corner>.
flat-timing: $(FLAT_TOP_SPEF) $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/$(run)/reference.txt)
	@test -n "$(LAYOUT_TOOL)" || { echo "flat: LAYOUT_TOOL is not set"; exit 1; }
	@session() { \
	  local mode=$$1 corner=$$2 log=$(FLAT_OUT)/flat_$$1_$$2.log start=$$(date +%s); \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) \
	    FLAT_REFERENCE_FILE=$(FLAT_OUT)/$$mode/$$corner/reference.txt \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC=$(FLAT_SDC) FLAT_SLICE_SDC=$(FLAT_SLICE_SDC) \
	    $(LAYOUT_TOOL) -exit -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $$log 2>&1; \
	  echo "flat: $$mode $$corner took $$(( $$(date +%s) - start )) s" >> $$log; \
	}; \
	start=$$(date +%s); \
	for run in $(FLAT_RUNS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(FLAT_JOBS) ]; do wait -n; done; \
	  echo "flat: timing $${run%/*} mode at $${run#*/}"; \
	  session $${run%/*} $${run#*/} & \
	done; \
	wait; \
	status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%/*}; corner=$${run#*/}; log=$(FLAT_OUT)/flat_$${mode}_$${corner}.log; \
	  echo "flat: == $$mode mode at $$corner, log in $$log"; \
	  grep "^flat:" $$log || tail -20 $$log; \
	  grep -q "^flat: PASS $$mode $$corner$$" $$log || status=1; \
	done; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%/*}; corner=$${run#*/}; \
	  if grep -q "^flat: PASS $$mode $$corner$$" $(FLAT_OUT)/flat_$${mode}_$${corner}.log; then \
	    echo "flat: $$mode $$corner passes"; else echo "flat: $$mode $$corner fails"; fi; \
	done; \
	echo "flat: $(words $(FLAT_RUNS)) sessions, $(FLAT_JOBS) at a time, took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The check must fail on bad inputs: a short period, missing or wrong
# parasitics, a clock offset, a level over its share, slack in shift mode
# and slice constraints without port budgets.
flat-timing-test: $(FLAT_TOP_SPEF) $(FLAT_OUT)/func/SS/reference.txt $(FLAT_OUT)/scan_shift/SS/reference.txt
	@test -n "$(LAYOUT_TOOL)" || { echo "flat: LAYOUT_TOOL is not set"; exit 1; }
	@FLAT_TOOL="$(LAYOUT_TOOL) -exit -no_splash -threads $(FLAT_THREADS)" FLAT_OUT=$(FLAT_OUT)/bad \
	  FLAT_JOBS=$(FLAT_JOBS) FLAT_REFERENCE_FILE=$(FLAT_OUT)/func/SS/reference.txt \
	  FLAT_SHIFT_REFERENCE_FILE=$(FLAT_OUT)/scan_shift/SS/reference.txt \
	  FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_SLICE_SDC=$(FLAT_SLICE_SDC) tests/cases/flat_timing_bad.sh
