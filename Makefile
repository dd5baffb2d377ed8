# Escanaba-PMON

SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 4

# sources and build folders
SRC_ROOT :=
RTL_DIR := rtl
SYNTH_DIR := build/synth

# sources in compile order
RTL_COMMON := $(RTL_DIR)/common/pmon_pkg.sv $(filter-out $(RTL_DIR)/common/pmon_pkg.sv,$(sort $(wildcard $(RTL_DIR)/common/*.sv)))
RTL_SLICE := $(sort $(wildcard $(RTL_DIR)/slice/*.sv))
RTL_TOP := $(sort $(wildcard $(RTL_DIR)/top/*.sv))
BENCH := $(sort $(wildcard $(SRC_ROOT)model/*.sv)) $(sort $(wildcard $(SRC_ROOT)tb/*.sv))
SLICE_FILES := $(RTL_COMMON) $(RTL_SLICE)
TOP_FILES := $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)

# Hand-over paths between synthesis and layout. The layout flow sets the
# placed views, and these defaults hold only without it.
-include flow/flow.mk
SLICE_SYNTH := $(SYNTH_DIR)/pmon_slice/synth.v
TOP_SYNTH := $(SYNTH_DIR)/pmon_top/synth.v
SLICE_PLACED_DEF ?= build/flow/pmon_slice/ci/placed.def
SLICE_PLACED_NETLIST ?= build/flow/pmon_slice/ci/placed.v
TOP_PLACED_DEF ?= build/flow/pmon_top/4_detail_place.def

include tools/tools.mk
include tools/checks.mk
include tests/checks.mk
include tests/flat.mk
include tests/units.mk

.PHONY: help designs check-designs check-function early-slice early-top early ci ci-layout images handoff hold-report signoff record check-equiv-final

help:
	@echo "designs          regenerate designs/*.json from the source folders"
	@echo "synth-slice      synthesize pmon_slice into $(SLICE_SYNTH)"
	@echo "synth-top        synthesize pmon_top, slices as black boxes, into $(TOP_SYNTH)"
	@echo "equiv-slice      prove NETLIST (default $(SLICE_SYNTH)) equal to the slice RTL"
	@echo "equiv-slice-fault  show that equivalence refuses a netlist with one gate changed"
	@echo "check-designs    check that designs/*.json match the source folders"
	@echo "check-function   sign-off lock, design and bench checks of both levels"
	@echo "early-slice      early sign-off of the slice constraints"
	@echo "early-top        early sign-off of the top constraints"
	@echo "check-scan       scan shift through every chain of the placed slice and top"
	@echo "check-xprop      four-state runs: no control output unknown after reset"
	@echo "flat-timing      flat timing of the routed top with its eight slices, both modes at SS and FF"
	@echo "check-units      every unit bench in tests/unit"
	@echo "check-review     the directed runs of the review cases"
	@echo "check-review-test  each review run failing on a planted fault"
	@echo "images           the README's layout pictures of the routed slice and top"
	@echo "handoff          hand-off views of both routed levels in $(HANDOFF_DIR)"
	@echo "hold-report      hold buffers of both routed levels, by the ends they pad"
	@echo "signoff          both levels from synthesis to GDS, the sign-off command and the own checks"
	@echo "record           the figures of a release: the slice's whole sign-off and the top's figures, into runs/signoff.csv"
	@echo "check-equiv-final  prove the routed slice netlist equal to the RTL"
	@echo "check-latency    tap and alarm latency of the top RTL"
	@echo "ci               what continuous integration runs"

# design descriptions
json_list = $(subst $(space),$(comma) ,$(patsubst %,"%",$(strip $(1))))
space := $(subst ,, )
comma := ,

define design_json
{
  "generated": "by make designs from the source folders, not by hand",
  "top": "$(1)",
  "files": [$(call json_list,$(2))],
  "inc": [],
  "clocks": [$(3)],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},$(4)
  "bench": {"top": "pmon_tb", "files": [$(call json_list,$(5))], "inc": [], "data": [],
            "seconds": 40, "plusargs": [$(call json_list,$(BENCH_PLUSARGS))]$(6)},
  "spec": "doc/interface.rst",
  "model": $(if $(wildcard $(SRC_ROOT)model/*.sv),"$(firstword $(sort $(wildcard $(SRC_ROOT)model/*.sv)))",null),
  "macros": [$(7)],
  "platform": "asap7",
  "flow": {"config": $(if $(wildcard flow/$(1)/setup.tcl),"flow/$(1)/setup.tcl",null), "sdc": ["constraints/$(1).sdc"]},
  "goal": {"figure": "bench_slice_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
endef

CORE_CLOCK := {"port": "clk_core", "period_ns": 0.889, "target_ns": 0.889}
FABRIC_CLOCK := {"port": "clk_fab", "period_ns": 2.5, "target_ns": 2.5}
MEMORIES := "fakeregfile_128x64"
# one bench run for each test that the bench dispatches by name
BENCH_PLUSARGS ?= $(if $(wildcard $(SRC_ROOT)tb/pmon_tb.sv),$(shell sed -n 's/^ *"\([a-z0-9_]*\)": test_[a-z0-9_]*();.*/+test=\1/p' $(SRC_ROOT)tb/pmon_tb.sv))

# Write both descriptions from the folders, so that they list exactly the
# files that exist. Run it after adding or removing a source.
DESIGNS_DIR ?= designs

designs:
	@echo "designs: writing $(DESIGNS_DIR)$(shell mkdir -p $(DESIGNS_DIR))"
	$(file > $(DESIGNS_DIR)/pmon_slice.json,$(call design_json,pmon_slice,$(SLICE_FILES),$(CORE_CLOCK),,$(RTL_TOP) $(BENCH),$(comma) "instance": "dut.u_slice_rx0",$(MEMORIES)))
	$(file > $(DESIGNS_DIR)/pmon_top.json,$(call design_json,pmon_top,$(TOP_FILES),$(CORE_CLOCK)$(comma) $(FABRIC_CLOCK),$(newline)  "more_resets": [{"port": "rst_fab_n"$(comma) "active": "low"$(comma) "sync": false}]$(comma),$(BENCH),,$(MEMORIES)$(comma) "pmon_slice"))
	@echo "designs: $(words $(SLICE_FILES)) slice files, $(words $(TOP_FILES)) top files, $(words $(BENCH)) bench files"

define newline


endef

# sign-off checks of the sources
check-function:
	status=0; \
	for level in pmon_slice pmon_top; do \
	  signoff run signoff/$$level.toml -j $(THREADS) --only lock,design,bench --out build/signoff-function/$$level || status=1; \
	done; exit $$status

# Early sign-off reads the placed DEF once the layout flow has written it,
# and the synthesized netlist before that.
early-slice: $(if $(wildcard $(SLICE_PLACED_DEF)),,$(SLICE_SYNTH))
	signoff run signoff/pmon_slice.toml -j $(THREADS) --early $(firstword $(wildcard $(SLICE_PLACED_DEF)) $(SLICE_SYNTH)) --out build/signoff-early/pmon_slice

early-top: $(if $(wildcard $(TOP_PLACED_DEF)),,$(TOP_SYNTH))
	signoff run signoff/pmon_top.toml -j $(THREADS) --early $(firstword $(wildcard $(TOP_PLACED_DEF)) $(TOP_SYNTH)) --out build/signoff-early/pmon_top

early: early-slice early-top

# The committed descriptions must match the source folders
check-designs:
	rm -rf build/designs
	$(MAKE) --no-print-directory designs DESIGNS_DIR=build/designs
	for level in pmon_slice pmon_top; do \
	  diff designs/$$level.json build/designs/$$level.json || { echo "designs: out of step with the source folders, run make designs"; exit 1; }; \
	done
	@echo "designs: in step with the source folders"

# The README's pictures, of the routed slice and top
images:
	$(MAKE) --no-print-directory picture-slice picture-top PICTURE_STAGE=final
	mkdir -p doc/images
	convert $(SLICE_OUT)/reports/final.png -resize 400x -colors 64 doc/images/pmon_slice.png
	convert $(TOP_OUT)/reports/final.png -resize x600 -colors 64 doc/images/pmon_top.png
	$(PYTHON_EXE) scripts/gds_picture.py $(TOP_OUT)/final.gds $(TOP_OUT)/reports/assembled.png 320 800
	convert $(TOP_OUT)/reports/assembled.png -colors 64 doc/images/pmon_assembled.png
	@echo "images: doc/images/pmon_slice.png, pmon_top.png and pmon_assembled.png from the final stage of $(FLOW_BUILD)"

# Hand-off views of both levels
# Each level's folder holds its GDS, abstract LEF, Liberty of each corner,
# netlist, SPEF of each corner and SDC, with a list of their sums. The top's
# GDS has the eight slices merged into it. The slice's folder also holds the
# port budgets it was built against, and the plan folder the bus plan.
HANDOFF_DIR ?= build/handoff

handoff: gds-slice views-slice gds-top views-top
	rm -rf $(HANDOFF_DIR)
	for level in pmon_slice pmon_top; do \
	  mkdir -p $(HANDOFF_DIR)/$$level && \
	  cp $(FLOW_BUILD)/$$level/final.gds $(HANDOFF_DIR)/$$level/$$level.gds && \
	  cp $(FLOW_BUILD)/$$level/views/$$level.* $(FLOW_BUILD)/$$level/views/$${level}_*.lib \
	    $(FLOW_BUILD)/$$level/views/$${level}_*.spef $(HANDOFF_DIR)/$$level/ || exit 1; \
	  for kind in gds lef v sdc SS.lib TT.lib FF.lib SS.spef TT.spef FF.spef; do \
	    ls $(HANDOFF_DIR)/$$level/$$level[._]$$kind > /dev/null || exit 1; done; \
	done
	cp constraints/pmon_slice.sdc $(HANDOFF_DIR)/pmon_slice/pmon_slice_budgets.sdc
	mkdir -p $(HANDOFF_DIR)/plan
	cp doc/bus_plan.rst $(HANDOFF_DIR)/plan/
	cd $(HANDOFF_DIR) && find . -type f ! -name SUMS | sort | xargs md5sum > SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SUMS) views of both levels in $(HANDOFF_DIR)"

# Hold buffers of both routed levels, by the ends they pad
hold-report:
	@test -n "$(LAYOUT_TOOL)" || { echo "hold: LAYOUT_TOOL is not set"; exit 1; }
	@for level in pmon_slice pmon_top; do \
	  HOLD_DB=$(FLOW_BUILD)/$$level/final.odb $(LAYOUT_TOOL) -exit -no_splash scripts/hold_count.tcl \
	    > $(FLOW_BUILD)/$$level/reports/final.hold_buffers.rpt 2>&1 || { tail -5 $(FLOW_BUILD)/$$level/reports/final.hold_buffers.rpt; exit 1; }; \
	  grep "^hold:" $(FLOW_BUILD)/$$level/reports/final.hold_buffers.rpt || exit 1; \
	done

# Sign-off of both levels
# From a clean checkout this synthesizes and lays out both levels, writes
# their hand-off views, runs the sign-off command on each level and then the
# project's own checks on the routed layouts. Stages whose inputs have not
# changed are kept. Every step runs even after a failure, and the target fails if any
# did. SIGNOFF_LEVELS can name one level. Synthesis and layout keep their own
# pinned thread counts, so that the layout matches a build by the separate
# targets.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS ?= pmon_slice pmon_top
SIGNOFF_OUT := build/signoff
SIGNOFF_LOGS := build/signoff-logs
# own checks of the routed layouts, each with its test
SIGNOFF_OWN_CHECKS := check-equiv-final equiv-slice-fault check-units check-latency check-latency-test \
  check-review check-review-test flat-timing flat-timing-test check-scan check-scan-test check-xprop check-xprop-test \
  check-floorplan-slice check-floorplan-top check-floorplan-test check-floorplan-top-test

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory synth-slice synth-top
	$(MAKE) --no-print-directory handoff hold-report
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: $$level, log in $(SIGNOFF_LOGS)/$$level.log"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_LOGS)/$$level.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^ +fail |^ +figures|^SIGNOFF" $(SIGNOFF_LOGS)/$$level.log || status=1; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "signoff: own check $$check, log in $(SIGNOFF_LOGS)/$$check.log"; \
	  if $(MAKE) --no-print-directory $$check CHECK_STAGE=final CHECK_DEF_SLICE=$(SLICE_OUT)/final.def \
	    CHECK_DEF_TOP=$(TOP_OUT)/final.def > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    echo "signoff: PASS $$check"; else echo "signoff: FAIL $$check"; tail -5 $(SIGNOFF_LOGS)/$$check.log; status=1; fi; \
	done; \
	exit $$status

# Equivalence of the routed slice with the RTL
# The flow's own proof of the final netlist against the RTL. Sign-off's rtl check compares the same pair but leaves the
# CRC-32 registers to random runs; this proof decides every register.
check-equiv-final: $(SLICE_OUT)/final.odb
	$(MAKE) --no-print-directory equiv-slice NETLIST=$(SLICE_OUT)/final.v

# Figures of a release
# The slice's whole run comes first and writes its report where the top's
# run reads it: the top's levels check needs that report, and the top takes
# each slice's power from it. The top's figures then come from
# runs of the checks that give them, DRC aside. Commit runs/signoff.csv and
# run make signoff on a clean checkout of that commit (README, Releases).
RECORD_TOP_CHECKS ?= bench,size,placement,routing,power,slack,constrained,exceptions

record:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory synth-slice synth-top
	$(MAKE) --no-print-directory handoff
	signoff run signoff/pmon_slice.toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/pmon_slice \
	  > $(SIGNOFF_LOGS)/record-pmon_slice.log 2>&1 || { tail -30 $(SIGNOFF_LOGS)/record-pmon_slice.log; exit 1; }
	@tail -3 $(SIGNOFF_LOGS)/record-pmon_slice.log
	signoff run signoff/pmon_top.toml -j $(SIGNOFF_THREADS) --record --only $(RECORD_TOP_CHECKS) \
	  --out build/signoff-record/pmon_top > $(SIGNOFF_LOGS)/record-pmon_top.log 2>&1 || { tail -30 $(SIGNOFF_LOGS)/record-pmon_top.log; exit 1; }
	@tail -3 $(SIGNOFF_LOGS)/record-pmon_top.log
	@echo "record: figures of both levels in runs/signoff.csv"

# Continuous integration. The sign-off checks of the sources and the layout
# steps run side by side, each on its own threads, and each writes a log of its own in build/ci. The top's mutants
# take the longest, so they get six threads. The placed netlist is proved
# equal to the RTL, so the equivalence waits for the placement. The unit
# benches, latency check and review runs take seconds and go first in the
# layout lane.
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	$(MAKE) check-designs
	mkdir -p build/ci
	$(MAKE) -j 3 --no-print-directory ci-function-pmon_slice ci-function-pmon_top ci-layout; \
	  status=$$?; \
	  for log in build/ci/*.log; do echo "== $$log"; grep -E "^(PASS|FAIL|OPEN) |^SIGNOFF|^ci:|^check:|^check-|^equivalence:|FAIL" $$log | tail -40; done; \
	  exit $$status

ci-function-%:
	@echo "ci: sign-off checks $(CI_CHECKS) of signoff/$*.toml, log in build/ci/function-$*.log"
	signoff run signoff/$*.toml -j $(if $(filter pmon_top,$*),6,$(THREADS)) --only $(CI_CHECKS) --out build/signoff-function/$* > build/ci/function-$*.log 2>&1 || { tail -30 build/ci/function-$*.log; exit 1; }
	@tail -3 build/ci/function-$*.log

ci-layout:
	@echo "ci: unit, latency and review runs, synthesis, placement, early sign-off, floorplan check and equivalence, log in build/ci/layout.log"
	{ $(MAKE) --no-print-directory check-units check-latency check-latency-test check-review check-review-test && \
	  $(MAKE) --no-print-directory synth-slice synth-top && \
	  $(MAKE) --no-print-directory ci-place-slice && \
	  $(MAKE) --no-print-directory place-slice check-floorplan-slice check-floorplan-test && \
	  $(MAKE) --no-print-directory early-slice early-top && \
	  $(MAKE) --no-print-directory equiv-slice NETLIST=$(SLICE_PLACED_NETLIST); } > build/ci/layout.log 2>&1 || { tail -40 build/ci/layout.log; exit 1; }
	@echo "ci: layout steps passed"
