# Layout flow

LAYOUT_TOOL ?=
EXTRACT_TOOL ?= openroad
PICTURE_TOOL ?= openroad
FLOW_THREADS ?= 4
FLOW_BUILD ?= build/flow
SLICE_NETLIST ?= $(SYNTH_DIR)/pmon_slice/synth.v
TOP_NETLIST ?= $(SYNTH_DIR)/pmon_top/synth.v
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
  FLOW_BLOCK=$(1) FLOW_OUT=$(2) FLOW_NETLIST=$(3) FLOW_SDC=$(4) FLOW_EXTRACT_TOOL=$(EXTRACT_TOOL) $(7) \
  $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS) $(5) > $(2)/$(6).log 2>&1 \
  || { tail -20 $(2)/$(6).log; exit 1; }; \
  grep -h "^[a-z0-9_]*: \|^scan:\|^ci:" $(2)/$(6).log || true; \
  echo "flow: $(1) $(6) took $$(( $$(date +%s) - start )) s"

slice_run = $(call flow_run,pmon_slice,$(SLICE_OUT),$(SLICE_NETLIST),$(SLICE_SDC),$(1),$(2),$(3))
top_run = $(call flow_run,pmon_top,$(TOP_OUT),$(TOP_NETLIST),$(TOP_SDC),$(1),$(2),FLOW_SLICE_DIR=$(TOP_SLICE_DIR) $(3))

.PHONY: place-slice place-top abstract-slice ci-place-slice check-floorplan-slice \
  cts-top global-route-top route-top eco-top finish-top gds-top views-top \
  cts-slice global-route-slice route-slice eco-slice finish-slice views-slice gds-slice \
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

# Slice clock tree, routing and finish
# These stages run on a pinned thread count, since the router and repair
# repeat a layout exactly only at the same count. It is kept from the
# stages before them, which run at FLOW_THREADS.
LATE_THREADS ?= 8
LATE_LIB := flow/corners.tcl flow/restitch.tcl flow/extract.tcl $(FLOW_LIB) flow/pmon_slice/setup.tcl flow/pmon_slice/clock.tcl
LATE_STAGES := 5_cts 6_global_route 7_route 8_eco final
$(foreach stage,$(LATE_STAGES),$(SLICE_OUT)/$(stage).odb) $(SLICE_OUT)/views/%: private FLOW_THREADS = $(LATE_THREADS)

$(SLICE_OUT)/5_cts.sum: FORCE $(SLICE_OUT)/4_detail_place.odb
	@$(call flow_sum,flow/cts.tcl $(LATE_LIB) $(SLICE_SDC) $(SLICE_OUT)/4_detail_place.odb)
$(SLICE_OUT)/5_cts.odb: $(SLICE_OUT)/5_cts.sum
	$(call slice_run,flow/cts.tcl,5_cts)

cts-slice: $(SLICE_OUT)/5_cts.odb

$(SLICE_OUT)/6_global_route.sum: FORCE $(SLICE_OUT)/5_cts.odb
	@$(call flow_sum,flow/global_route.tcl flow/pmon_slice/route.tcl $(LATE_LIB) $(SLICE_SDC) $(SLICE_OUT)/5_cts.odb)
$(SLICE_OUT)/6_global_route.odb: $(SLICE_OUT)/6_global_route.sum
	$(call slice_run,flow/global_route.tcl,6_global_route)

global-route-slice: $(SLICE_OUT)/6_global_route.odb

$(SLICE_OUT)/7_route.sum: FORCE $(SLICE_OUT)/6_global_route.odb
	@$(call flow_sum,flow/route.tcl flow/pmon_slice/route.tcl $(LATE_LIB) $(SLICE_SDC) $(SLICE_OUT)/6_global_route.odb)
$(SLICE_OUT)/7_route.odb: $(SLICE_OUT)/7_route.sum
	$(call slice_run,flow/route.tcl,7_route)

route-slice: $(SLICE_OUT)/7_route.odb

# The ECO extracts its own parasitics unless ECO_SPEF_DIR names the
# parasitics folder of a sign-off run on this same routed layout.
ECO_SPEF_DIR ?=

$(SLICE_OUT)/8_eco.sum: FORCE $(SLICE_OUT)/7_route.odb
	@$(call flow_sum,flow/eco.tcl flow/pmon_slice/eco.tcl flow/pmon_slice/route.tcl $(LATE_LIB) $(SLICE_SDC) \
	  $(SLICE_OUT)/7_route.odb $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef))
$(SLICE_OUT)/8_eco.odb: $(SLICE_OUT)/8_eco.sum
	$(call slice_run,flow/eco.tcl,8_eco,FLOW_ECO_SPEF_DIR=$(ECO_SPEF_DIR))

eco-slice: $(SLICE_OUT)/8_eco.odb

$(SLICE_OUT)/final.sum: FORCE $(SLICE_OUT)/8_eco.odb
	@$(call flow_sum,flow/finish.tcl flow/pmon_slice/route.tcl flow/pmon_slice/eco.tcl $(LATE_LIB) $(SLICE_SDC) $(SLICE_OUT)/8_eco.odb)
$(SLICE_OUT)/final.odb: $(SLICE_OUT)/final.sum
	$(call slice_run,flow/finish.tcl,final,FLOW_FINISH_FROM=8_eco)

finish-slice: $(SLICE_OUT)/final.odb

# Hand-off views of the routed slice, one session a corner
SLICE_VIEWS := $(SLICE_OUT)/views/pmon_slice.lef $(SLICE_OUT)/views/pmon_slice_SS.lib \
  $(SLICE_OUT)/views/pmon_slice_TT.lib $(SLICE_OUT)/views/pmon_slice_FF.lib

$(SLICE_OUT)/views.sum: FORCE $(SLICE_OUT)/final.odb
	@$(call flow_sum,flow/views.tcl $(FLOW_LIB) flow/pmon_slice/setup.tcl $(SLICE_SDC) $(SLICE_OUT)/final.odb)
$(SLICE_OUT)/views/pmon_slice.lef: $(SLICE_OUT)/views.sum
	$(call slice_run,flow/views.tcl,views)
$(SLICE_OUT)/views/pmon_slice_%.lib: $(SLICE_OUT)/views.sum
	$(call slice_run,flow/views.tcl,views_$*,FLOW_CORNER=$*)

views-slice: $(SLICE_VIEWS)

# Slice GDS
# KLayout reads the routed DEF with the kit's cells and merges their
# layouts. The memories have no layout in the kit, so their cells are let
# stand empty. The technology file finds its LEFs from the DEF's folder.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
SLICE_CELL_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_OUT)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SLICE_LEFS) --reference-dir $(realpath $(SLICE_OUT))

$(SLICE_OUT)/final.gds: $(SLICE_OUT)/final.odb $(SLICE_OUT)/klayout.lyt
	@echo "flow: pmon_slice gds"
	GDS_ALLOW_EMPTY='fakeregfile_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=pmon_slice \
	  -rd in_def=$(SLICE_OUT)/final.def -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(SLICE_OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_OUT)/gds.log 2>&1 || { tail -20 $(SLICE_OUT)/gds.log; exit 1; }
	@grep "ERROR\|WARNING" $(SLICE_OUT)/gds.log | sort | uniq -c || true

gds-slice: $(SLICE_OUT)/final.gds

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

# The floorplan checks judge the placed DEF unless CHECK_DEF_SLICE or
# CHECK_DEF_TOP names another, such as the routed one.
CHECK_DEF_SLICE ?=
CHECK_DEF_TOP ?=

check-floorplan-slice: $(if $(CHECK_DEF_SLICE),$(SLICE_OUT)/final.odb,$(SLICE_OUT)/4_detail_place.odb)
	$(call slice_run,scripts/check_floorplan.tcl,check_floorplan,$(if $(CHECK_DEF_SLICE),CHECK_DEF=$(CHECK_DEF_SLICE)))

# The check must fail on the bad layouts that the test case makes
check-floorplan-test: $(SLICE_OUT)/4_detail_place.odb
	$(call slice_run,tests/cases/check_floorplan_bad.tcl,check_floorplan_bad_def)
	@for case in pin macro chain counter utilization slvt; do \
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

# PICTURE_STAGE names the stage drawn, the placed one unless given
PICTURE_STAGE ?= 4_detail_place

picture-slice: $(SLICE_OUT)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=pmon_slice FLOW_OUT=$(SLICE_OUT) FLOW_STAGE=$(PICTURE_STAGE) \
	  $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl > $(SLICE_OUT)/picture.log 2>&1

# Top stages
# The top is laid out on the routed slice's views, whose clock insertion
# delay the top's tree is balanced against.
TOP_SLICE_DIR ?= $(SLICE_OUT)/views
TOP_SLICE_VIEWS := $(TOP_SLICE_DIR)/pmon_slice.lef $(foreach corner,SS TT FF,$(TOP_SLICE_DIR)/pmon_slice_$(corner).lib)
TOP_INPUTS := $(FLOW_LIB) flow/pmon_top/setup.tcl $(TOP_SDC) $(TOP_SLICE_VIEWS)

$(TOP_OUT)/1_floorplan.sum: FORCE $(TOP_SLICE_VIEWS)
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

# Top clock tree, routing and finish
# Like the slice's, these stages run on a pinned thread count, so that a
# rerun repeats the layout exactly.
TOP_LATE_THREADS ?= 4
TOP_LATE_LIB := flow/corners.tcl flow/restitch.tcl flow/extract.tcl $(TOP_INPUTS) flow/pmon_top/clock.tcl
TOP_LATE_STAGES := 5_cts 6_global_route 7_route 8_eco final
$(foreach stage,$(TOP_LATE_STAGES),$(TOP_OUT)/$(stage).odb): private FLOW_THREADS = $(TOP_LATE_THREADS)

$(TOP_OUT)/5_cts.sum: FORCE $(TOP_OUT)/4_detail_place.odb
	@$(call flow_sum,flow/top_cts.tcl $(TOP_LATE_LIB) $(TOP_OUT)/4_detail_place.odb)
$(TOP_OUT)/5_cts.odb: $(TOP_OUT)/5_cts.sum
	$(call top_run,flow/top_cts.tcl,5_cts)

cts-top: $(TOP_OUT)/5_cts.odb

$(TOP_OUT)/6_global_route.sum: FORCE $(TOP_OUT)/5_cts.odb
	@$(call flow_sum,flow/top_global_route.tcl flow/pmon_top/route.tcl $(TOP_LATE_LIB) $(TOP_OUT)/5_cts.odb)
$(TOP_OUT)/6_global_route.odb: $(TOP_OUT)/6_global_route.sum
	$(call top_run,flow/top_global_route.tcl,6_global_route)

global-route-top: $(TOP_OUT)/6_global_route.odb

$(TOP_OUT)/7_route.sum: FORCE $(TOP_OUT)/6_global_route.odb
	@$(call flow_sum,flow/route.tcl flow/pmon_top/route.tcl $(TOP_LATE_LIB) $(TOP_OUT)/6_global_route.odb)
$(TOP_OUT)/7_route.odb: $(TOP_OUT)/7_route.sum
	$(call top_run,flow/route.tcl,7_route)

route-top: $(TOP_OUT)/7_route.odb

$(TOP_OUT)/8_eco.sum: FORCE $(TOP_OUT)/7_route.odb
	@$(call flow_sum,flow/top_eco.tcl flow/pmon_top/eco.tcl flow/pmon_top/route.tcl $(TOP_LATE_LIB) \
	  $(TOP_OUT)/7_route.odb $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef))
$(TOP_OUT)/8_eco.odb: $(TOP_OUT)/8_eco.sum
	$(call top_run,flow/top_eco.tcl,8_eco,FLOW_ECO_SPEF_DIR=$(ECO_SPEF_DIR))

eco-top: $(TOP_OUT)/8_eco.odb

$(TOP_OUT)/final.sum: FORCE $(TOP_OUT)/8_eco.odb
	@$(call flow_sum,flow/finish.tcl flow/pmon_top/route.tcl flow/pmon_top/eco.tcl $(TOP_LATE_LIB) $(TOP_OUT)/8_eco.odb)
$(TOP_OUT)/final.odb: $(TOP_OUT)/final.sum
	$(call top_run,flow/finish.tcl,final,FLOW_FINISH_FROM=8_eco)

finish-top: $(TOP_OUT)/final.odb

# Top GDS, with the routed slice's layout merged in
TOP_SLICE_GDS ?= $(SLICE_OUT)/final.gds

$(TOP_OUT)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(TOP_SLICE_DIR)/pmon_slice.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SLICE_LEFS) $(realpath $(TOP_SLICE_DIR)/pmon_slice.lef) --reference-dir $(realpath $(TOP_OUT))

$(TOP_OUT)/final.gds: $(TOP_OUT)/final.odb $(TOP_OUT)/klayout.lyt $(TOP_SLICE_GDS)
	@echo "flow: pmon_top gds"
	GDS_ALLOW_EMPTY='fakeregfile_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=pmon_top \
	  -rd in_def=$(TOP_OUT)/final.def -rd in_files="$(SLICE_CELL_GDS) $(TOP_SLICE_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(TOP_OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_OUT)/gds.log 2>&1 || { tail -20 $(TOP_OUT)/gds.log; exit 1; }
	@grep "ERROR\|WARNING" $(TOP_OUT)/gds.log | sort | uniq -c || true

gds-top: $(TOP_OUT)/final.gds

# Hand-off views of the routed top, one session a corner
TOP_VIEWS := $(TOP_OUT)/views/pmon_top.lef $(foreach corner,SS TT FF,$(TOP_OUT)/views/pmon_top_$(corner).lib)
$(TOP_OUT)/views/%: private FLOW_THREADS = $(TOP_LATE_THREADS)

$(TOP_OUT)/views.sum: FORCE $(TOP_OUT)/final.odb
	@$(call flow_sum,flow/views.tcl $(TOP_INPUTS) $(TOP_OUT)/final.odb)
$(TOP_OUT)/views/pmon_top.lef: $(TOP_OUT)/views.sum
	$(call top_run,flow/views.tcl,views)
$(TOP_OUT)/views/pmon_top_%.lib: $(TOP_OUT)/views.sum
	$(call top_run,flow/views.tcl,views_$*,FLOW_CORNER=$*)

views-top: $(TOP_VIEWS)

check-floorplan-top: $(if $(CHECK_DEF_TOP),$(TOP_OUT)/final.odb,$(TOP_OUT)/4_detail_place.odb)
	$(call top_run,scripts/check_floorplan.tcl,check_floorplan,$(if $(CHECK_DEF_TOP),CHECK_DEF=$(CHECK_DEF_TOP)))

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

picture-top: $(TOP_OUT)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=pmon_top FLOW_OUT=$(TOP_OUT) FLOW_STAGE=$(PICTURE_STAGE) \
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
