SYNTH_DIR ?= build/synth$(GRADE_SUFFIX)
EOL_LIB_DIR ?= build/lib/SS_EOL
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_THREADS ?= 4

DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
MACRO_LIBS = $(KIT_LIB_DIR)/fakeram7_64x256.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib
CELL_LIBS = $(sort $(wildcard $(EOL_LIB_DIR)/*_LVT_*.lib)) $(sort $(wildcard $(EOL_LIB_DIR)/*_RVT_*.lib)) \
            $(sort $(wildcard $(EOL_LIB_DIR)/*_SLVT_*.lib))

.PHONY: eol-lib synth eqcheck equiv-place equiv-final equiv-final-bad

# end-of-life liberty
eol-lib: $(EOL_LIB_DIR)/derived.txt

$(EOL_LIB_DIR)/derived.txt: scripts/derive_eol_lib.py
	mkdir -p $(EOL_LIB_DIR)
	python3 scripts/derive_eol_lib.py --out $(EOL_LIB_DIR) > $@.tmp
	mv $@.tmp $@

# synthesis
synth: $(SYNTH_DIR)/rxb.v

$(SYNTH_DIR)/rxb.v: $(EOL_LIB_DIR)/derived.txt $(GRADE_STAMP) tools/synth.tcl constraints/func.sdc $(DESIGN_JSON) $(RTL_FILES)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(EOL_LIB_DIR) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	python3 scripts/count_vt.py $@ | tee $(SYNTH_DIR)/vt.txt

# equivalence of the netlist with the rtl
# the checker refuses links and inputs in its own folder, so it runs in the
# real build folder with every input one level below it
EQ_DIR = $(SYNTH_DIR)/eq

$(EQ_DIR)/ref.v: $(EOL_LIB_DIR)/derived.txt $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(EQ_DIR)
	gatesyn ref --top rxb $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --threads $(SYNTH_THREADS) \
	  --findings $(EQ_DIR)/findings.txt -o $@ $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

EQ_LIBS = $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(realpath $(lib))', )

$(EQ_DIR)/job.yaml: tools/eqcheck.yaml.in $(EOL_LIB_DIR)/derived.txt
	mkdir -p $(EQ_DIR)
	sed -e "s|@LIBS@|$(EQ_LIBS)|" \
	    -e "s|, \]|]|" -e "s|@DIR@|$(notdir $(realpath $(SYNTH_DIR)))|g" -e "s|@THREADS@|$(SYNTH_THREADS)|" $< > $@

eqcheck: $(SYNTH_DIR)/rxb.v $(EQ_DIR)/ref.v $(EQ_DIR)/job.yaml
	cd $(realpath $(SYNTH_DIR)/..) && eqcheck --config $(notdir $(realpath $(SYNTH_DIR)))/eq/job.yaml

# equivalence of the placed netlist with the rtl
# scan_en is held at 0. the chains drive the scan outputs, which the rtl
# ties low, so they are taken off the reference and off a copy of the netlist.
# the job runs in the real folder above the flow results.
PLACE_NETLIST ?= $(RESULTS_DIR)/6_place.v
PLACE_EQ_DIR ?= $(RESULTS_DIR)/eq
PLACE_EQ_BUDGET ?= 1200

$(PLACE_EQ_DIR)/ref.v: $(EOL_LIB_DIR)/derived.txt $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(@D)
	gatesyn ref --top rxb $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --threads $(SYNTH_THREADS) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

$(PLACE_EQ_DIR)/rxb.v: $(PLACE_NETLIST) scripts/remove_ports.py
	mkdir -p $(@D)
	python3 scripts/remove_ports.py $< --top rxb --port scan_out --out $@

$(PLACE_EQ_DIR)/job.yaml: tools/eqcheck_place.yaml.in $(EOL_LIB_DIR)/derived.txt FORCE
	mkdir -p $(@D)
	root=$$(realpath $(RESULTS_DIR)/..); \
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|, \]|]|" \
	    -e "s|@EQ@|$$(realpath --relative-to=$$root $(@D))|g" \
	    -e "s|@STAGES@|$$(realpath --relative-to=$$root $(SYNTH_DIR)/stages)|" \
	    -e "s|@THREADS@|$(SYNTH_THREADS)|" -e "s|@BUDGET@|$(PLACE_EQ_BUDGET)|" $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the timeout only stops a checker that overruns its own budget
equiv-place: $(PLACE_EQ_DIR)/ref.v $(PLACE_EQ_DIR)/rxb.v $(PLACE_EQ_DIR)/job.yaml
	cd $(realpath $(RESULTS_DIR)/..) && timeout $$(( $(PLACE_EQ_BUDGET) + 120 )) \
	  eqcheck --config $$(realpath --relative-to=. $(realpath $(PLACE_EQ_DIR)))/job.yaml

# equivalence of the routed netlist with the rtl
# as for the placed netlist, once the clock tree's clock-gate copies are
# merged back into their originals, each copy shown first to take the same
# clock, enable and test enable through buffers and inverters alone. where
# the repair rebuilt a copy's enable on its own cells, the two enables are
# proved the same function, with the cell functions read from the kit's
# liberty. with the copies left in, eqcheck found no partner for them and
# gave no answer in three runs of 1,200 s, the second with cloned_gates:
# allow and the third with clock_gates: as_enables as well
FINAL_EQ_DIR ?= $(RESULTS_DIR)/eq_final
MERGE_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) $(MACRO_LIBS)
MERGE = python3 scripts/merge_gate_copies.py --top rxb $(addprefix --lib ,$(MERGE_LIBS))

equiv-final:
	mkdir -p $(FINAL_EQ_DIR)
	$(MERGE) $(RESULTS_DIR)/11_final.v --out $(FINAL_EQ_DIR)/11_final_merged.v
	$(MAKE) equiv-place PLACE_NETLIST=$(FINAL_EQ_DIR)/11_final_merged.v PLACE_EQ_DIR=$(FINAL_EQ_DIR)

# bad input, which must fail: the routed netlist with an AND2 behind the
# first enable proved equal as a function, through its buffers, swapped for
# an OR2 (the first enable whose cone starts with an AND2)
FINAL_EQ_BAD = $(FINAL_EQ_DIR)/bad

equiv-final-bad:
	rm -rf $(FINAL_EQ_BAD)
	mkdir -p $(FINAL_EQ_BAD)
	$(MERGE) $(RESULTS_DIR)/11_final.v --out $(FINAL_EQ_BAD)/good.v > $(FINAL_EQ_BAD)/good.log
	swapped=; \
	for net in $$(sed -n 's/^merge_gate_copies: \([^ ]*\) equals .*/\1/p' $(FINAL_EQ_BAD)/good.log); do \
	  if python3 scripts/swap_enable_gate.py $(RESULTS_DIR)/11_final.v --net $$net --out $(FINAL_EQ_BAD)/swapped.v; then \
	    swapped=$$net; break; \
	  fi; \
	done; \
	test -n "$$swapped" && \
	! $(MERGE) $(FINAL_EQ_BAD)/swapped.v --out $(FINAL_EQ_BAD)/swapped_merged.v > $(FINAL_EQ_BAD)/swapped.log 2>&1 && \
	grep -H "FAIL, $$swapped and .* differ at" $(FINAL_EQ_BAD)/swapped.log
