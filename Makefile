# Escanaba-PMON

SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 4

# sources in compile order
RTL_COMMON := rtl/common/pmon_pkg.sv $(filter-out rtl/common/pmon_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
BENCH := $(sort $(wildcard model/*.sv)) $(sort $(wildcard tb/*.sv))
SLICE_FILES := $(RTL_COMMON) $(RTL_SLICE)
TOP_FILES := $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)

# Hand-over paths between synthesis and layout. The layout flow sets the
# placed views, and these defaults hold only without it.
-include flow/flow.mk
SLICE_SYNTH := build/synth/pmon_slice/synth.v
TOP_SYNTH := build/synth/pmon_top/synth.v
SLICE_PLACED_DEF ?= build/flow/pmon_slice/ci/placed.def
SLICE_PLACED_NETLIST ?= build/flow/pmon_slice/ci/placed.v
TOP_PLACED_DEF ?= build/flow/pmon_top/4_detail_place.def

include tools/tools.mk
include tools/checks.mk
include tests/checks.mk
include tests/flat.mk
include tests/units.mk

.PHONY: help designs check-designs check-function early-slice early-top early ci ci-layout images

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
	@echo "flat-timing      flat timing of the routed top with its eight slices, at SS and FF"
	@echo "images           the README's layout picture from the placed slice"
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
  "model": $(if $(wildcard model/*.sv),"$(firstword $(sort $(wildcard model/*.sv)))",null),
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
BENCH_PLUSARGS ?= $(if $(wildcard tb/pmon_tb.sv),$(shell sed -n 's/^ *"\([a-z0-9_]*\)": test_[a-z0-9_]*();.*/+test=\1/p' tb/pmon_tb.sv))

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
	$(MAKE) --no-print-directory designs DESIGNS_DIR=build/designs
	diff -r designs build/designs || { echo "designs: out of step with the source folders, run make designs"; exit 1; }
	@echo "designs: in step with the source folders"

# The README's picture, from the placed slice
images: picture-slice
	mkdir -p doc/images
	convert $(SLICE_OUT)/reports/4_detail_place.png -resize 400x -colors 64 doc/images/pmon_slice.png
	@echo "images: doc/images/pmon_slice.png from $(SLICE_OUT)/reports/4_detail_place.png"

# Continuous integration. The sign-off checks of the sources and the layout
# steps run side by side, each on its own threads, and each writes a log of
# its own in build/ci. The top's mutants take the longest, about half an
# hour, so they get six threads. The placed netlist is proved equal to the RTL, so the
# equivalence waits for the placement.
CI_CHECKS ?= lock,design,bench,mutants

ci:
	$(MAKE) check-designs
	mkdir -p build/ci
	$(MAKE) -j 3 --no-print-directory ci-function-pmon_slice ci-function-pmon_top ci-layout; \
	  status=$$?; \
	  for log in build/ci/*.log; do echo "== $$log"; grep -E "^(PASS|FAIL|OPEN) |^SIGNOFF|^ci:|^check:|^check-floorplan|^equivalence:|FAIL" $$log | tail -40; done; \
	  exit $$status

ci-function-%:
	@echo "ci: sign-off checks $(CI_CHECKS) of $*, log in build/ci/function-$*.log"
	signoff run signoff/$*.toml -j $(if $(filter pmon_top,$*),6,$(THREADS)) --only $(CI_CHECKS) --out build/signoff-function/$* > build/ci/function-$*.log 2>&1 || { tail -30 build/ci/function-$*.log; exit 1; }
	@tail -3 build/ci/function-$*.log

ci-layout:
	@echo "ci: synthesis, placement, early sign-off, floorplan check and equivalence, log in build/ci/layout.log"
	{ $(MAKE) --no-print-directory synth-slice synth-top && \
	  $(MAKE) --no-print-directory ci-place-slice && \
	  $(MAKE) --no-print-directory place-slice check-floorplan-slice check-floorplan-test && \
	  $(MAKE) --no-print-directory early-slice early-top && \
	  $(MAKE) --no-print-directory equiv-slice NETLIST=$(SLICE_PLACED_NETLIST); } > build/ci/layout.log 2>&1 || { tail -40 build/ci/layout.log; exit 1; }
	@echo "ci: layout steps passed"
