# Flat timing of both levels

FLAT_OUT ?= build/flat
FLAT_THREADS ?= 2
FLAT_SLICE_DIR ?= build/flow/pmon_slice/views
FLAT_TOP_DIR ?= build/flow/pmon_top
FLAT_SDC ?= constraints/pmon_top.sdc
FLAT_TOP_SPEF := $(FLAT_OUT)/pmon_top.spef

.PHONY: flat-timing flat-timing-test

# The top's SPEF comes from the routed DEF, since the router's database
# cannot be shared with other tools.
$(FLAT_TOP_SPEF): $(FLAT_TOP_DIR)/final.def $(FLAT_SLICE_DIR)/pmon_slice.lef scripts/extract_top.tcl
	@test -n "$(LAYOUT_TOOL)" || { echo "flat: LAYOUT_TOOL is not set"; exit 1; }
	@mkdir -p $(FLAT_OUT)
	@echo "flat: extracting the top"
	@FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_TOP_SPEF=$@ \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(FLAT_THREADS) scripts/extract_top.tcl > $(FLAT_OUT)/extract_top.log 2>&1 \
	  || { tail -20 $(FLAT_OUT)/extract_top.log; exit 1; }
	@grep "^extract:" $(FLAT_OUT)/extract_top.log

# The top's port budgets count from the register that the top's constraints
# choose when the top is timed alone, with the slices as their views.
$(FLAT_OUT)/%/reference.txt: $(FLAT_TOP_SPEF) $(FLAT_TOP_DIR)/final.v $(FLAT_SLICE_DIR)/pmon_slice_%.lib \
  $(FLAT_SDC) scripts/top_reference.tcl
	@mkdir -p $(@D)
	@FLAT_CORNER=$* FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_REFERENCE_FILE=$@ \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(FLAT_THREADS) scripts/top_reference.tcl > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }
	@grep "^reference:" $(@D)/reference.log

# Each corner runs in a session of its own, and both are judged before the
# target fails.
flat-timing: $(FLAT_TOP_SPEF) $(FLAT_OUT)/SS/reference.txt $(FLAT_OUT)/FF/reference.txt
	@test -n "$(LAYOUT_TOOL)" || { echo "flat: LAYOUT_TOOL is not set"; exit 1; }
	@status=0; for corner in SS FF; do \
	  echo "flat: timing at $$corner"; start=$$(date +%s); \
	  FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) \
	    FLAT_REFERENCE_FILE=$(FLAT_OUT)/$$corner/reference.txt \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC=$(FLAT_SDC) \
	    $(LAYOUT_TOOL) -exit -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(FLAT_OUT)/flat_$$corner.log 2>&1 \
	    || status=1; \
	  grep "^flat:" $(FLAT_OUT)/flat_$$corner.log || tail -20 $(FLAT_OUT)/flat_$$corner.log; \
	  grep -q "^flat: PASS $$corner" $(FLAT_OUT)/flat_$$corner.log || status=1; \
	  echo "flat: $$corner took $$(( $$(date +%s) - start )) s"; done; \
	exit $$status

# The check must fail on a short period and on a missing SPEF
flat-timing-test: $(FLAT_TOP_SPEF) $(FLAT_OUT)/SS/reference.txt
	@test -n "$(LAYOUT_TOOL)" || { echo "flat: LAYOUT_TOOL is not set"; exit 1; }
	@FLAT_TOOL="$(LAYOUT_TOOL) -exit -no_splash -threads $(FLAT_THREADS)" FLAT_OUT=$(FLAT_OUT)/bad \
	  FLAT_REFERENCE_FILE=$(FLAT_OUT)/SS/reference.txt \
	  FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SDC=$(FLAT_SDC) tests/cases/flat_timing_bad.sh
