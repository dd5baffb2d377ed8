# Synthesis and equivalence with gatesyn and eqcheck

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYOUT_TOOL = laypnr
ASAP7 := $(FLOW_HOME)/platforms/asap7
SS_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MEMORY_LIBS := $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib

.PHONY: synth-slice synth-top equiv-slice equiv-slice-fault

# synthesis
synth-slice: $(SYNTH_DIR)/pmon_slice/synth.v
synth-top: $(SYNTH_DIR)/pmon_top/synth.v

$(SYNTH_DIR)/pmon_slice/synth.v: $(SLICE_FILES) constraints/pmon_slice.sdc tools/synth.tcl
	mkdir -p $(@D)
	printf '%s\n' $(SLICE_FILES) > $(@D)/files.f
	SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl pmon_slice $(@D) $(@D)/files.f constraints/pmon_slice.sdc "" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp constraints/pmon_slice.sdc $(@D)/synth.sdc
	@grep '^synthesis:' $(@D)/synth.log
	@cat $(@D)/vt.rpt

# The top reads the slow view of the placed slice, so that synthesis times
# the paths into the slices. A clean build and a later one then give the
# same netlist.
SLICE_SLOW_VIEW := $(SLICE_OUT)/abstract/pmon_slice_SS.lib

$(SYNTH_DIR)/pmon_top/synth.v: $(TOP_FILES) constraints/pmon_top.sdc tools/synth.tcl $(SLICE_SLOW_VIEW)
	mkdir -p $(@D)
	printf '%s\n' $(TOP_FILES) > $(@D)/files.f
	SYNTH_BOX_LIBS="$(SLICE_SLOW_VIEW)" SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl pmon_top $(@D) $(@D)/files.f constraints/pmon_top.sdc pmon_slice > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp constraints/pmon_top.sdc $(@D)/synth.sdc
	@grep '^synthesis:' $(@D)/synth.log
	@cat $(@D)/vt.rpt

# Equivalence of a slice netlist with the RTL. The checker refuses a path
# through a link and inputs in its working folder, so it runs in the real
# build folder with its inputs one level down. The scan outputs leave both
# sides, since the chains exist only in the netlist.
NETLIST ?= $(SYNTH_DIR)/pmon_slice/synth.v
EQUIV_NAME ?= $(basename $(notdir $(NETLIST)))
EQUIV_ROOT ?= build/equiv
EQUIV_DIR = $(realpath $(dir $(EQUIV_ROOT)))/$(notdir $(EQUIV_ROOT))/pmon_slice/$(EQUIV_NAME)

equiv-slice: $(NETLIST) $(SYNTH_DIR)/pmon_slice/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist
	@echo "equivalence: reference of the slice RTL"
	$(GATESYN) ref --top pmon_slice $(addprefix --lib ,$(SS_LIBS) $(MEMORY_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/reference/findings.txt -o $(EQUIV_DIR)/reference/reference.v $(SLICE_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@echo "equivalence: netlist $(NETLIST) without its scan outputs"
	python3 tools/drop_output.py scan_out < $(NETLIST) > $(EQUIV_DIR)/netlist/netlist.v
	cp -r $(realpath $(SYNTH_DIR)/pmon_slice/stages) $(EQUIV_DIR)/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SS_LIBS) $(MEMORY_LIBS)))|' \
	  -e 's|@IGNORED@|$(if $(shell grep -l -E 'TAPCELL|FILLER|DECAP' $(NETLIST)),ignored_cells: [TAPCELL_ASAP7_75t_R$(comma) TAPCELL_ASAP7_75t_L$(comma) TAPCELL_ASAP7_75t_SL$(comma) FILLER*$(comma) DECAP*],)|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/equiv_slice.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: checking in $(EQUIV_DIR)"
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > check.log 2>&1; status=$$?; tail -15 check.log; \
	  echo "equivalence: exit $$status (0 is a proof)"; exit $$status

# The check must fail on a netlist with one gate changed: the first NAND2 of
# the slice netlist becomes a NOR2.
equiv-slice-fault: $(SYNTH_DIR)/pmon_slice/synth.v
	mkdir -p $(EQUIV_ROOT)/fault
	sed '0,/NAND2x1_ASAP7_75t_R /s//NOR2x1_ASAP7_75t_R /' $< > $(EQUIV_ROOT)/fault/one_gate.v
	@cmp -s $< $(EQUIV_ROOT)/fault/one_gate.v && { echo "equivalence: no gate was changed"; exit 1; } || true
	@if $(MAKE) --no-print-directory equiv-slice NETLIST=$(EQUIV_ROOT)/fault/one_gate.v; then \
	  echo "equivalence: FAIL, the changed netlist was proved equal"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_ROOT)/pmon_slice/one_gate/check.log || \
	  { echo "equivalence: FAIL, the check ended without finding the difference"; exit 1; }
	@echo "equivalence: the changed netlist was refused, as it must be"
