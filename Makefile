include flow/grade.mk
include flow/config.mk
include $(sort $(wildcard tools/*.mk))

FLOW = $(RESULTS_DIR)
PLACED_DEF = $(FLOW)/6_place.def
FINAL_DEF = $(FLOW)/11_final.def
FINAL_NETLIST = $(FLOW)/11_final.v

include checks.mk

.PHONY: model synth floorplan place cts route final gds views views-layout views-bad signoff \
  signoff-run vt-final check-final check-final-bad check-floorplan check-floorplan-bad early test test-rtl \
  picture clean FORCE
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

model:
	bash model/murphi/run.sh

# content stamps
# a stamp is rewritten only when the content of its inputs or a setting
# changes, so a fresh checkout with new file dates redoes nothing
SETTINGS = $(GRADE_SETTINGS) $(foreach name,DESIGN_NAME SYNTH_NETLIST_FILES SDC_FILE DIE_WIDTH PDN_TCL SCAN_CHAINS_CORE \
  SCAN_CHAINS_APB SCAN_MAX_FLOPS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN SPARES SPARE_TIE SPARE_CLUSTER SPARE_COLUMNS SPARE_ROWS SPARE_REACH SPARE_CONTROL_SHARE \
  SPARE_CLUSTERS_MIN SPARE_CLUSTERS_MAX DONT_USE_CELLS NUM_CORES SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ROUTING_LAYER_ADJUSTMENT RCX_RULES ECO_SLEW_MARGIN ECO_ROUNDS FILL_CELLS,$(name)=$($(name)))

define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(SETTINGS)$(if $(2), $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON_INPUTS = flow/config.mk flow/load.tcl flow/strict_queries.tcl $(PNR_SETUP) $(LIB_FILES)

$(FLOW)/1_floorplan.hash: $(SYNTH_NETLIST_FILES) $(EOL_LIB_DIR)/derived.txt FORCE
	$(call content_stamp,$(COMMON_INPUTS) $(SYNTH_NETLIST_FILES) $(SDC_FILE) flow/floorplan.py flow/init.tcl)
$(FLOW)/2_grid.hash: $(FLOW)/1_floorplan.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/grid.tcl flow/pdn.tcl flow/supply.tcl)
$(FLOW)/3_scan_swap.hash: $(FLOW)/2_grid.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/scan_swap.tcl flow/supply.tcl)
$(FLOW)/4_global_place.hash: $(FLOW)/3_scan_swap.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/global_place.tcl flow/supply.tcl $(SDC_FILE))
$(FLOW)/5_scan_stitch.hash: $(FLOW)/4_global_place.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/scan_stitch.tcl)
$(FLOW)/6_place.hash: $(FLOW)/5_scan_stitch.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/place.tcl flow/port_buffers.tcl flow/rows.tcl flow/spares.tcl flow/supply.tcl $(SDC_FILE))

$(FLOW)/7_cts.hash: $(FLOW)/6_place.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/cts.tcl flow/supply.tcl $(SDC_FILE) $(PNR_HOOKS) $(FAST_LIB_FILES))
$(FLOW)/8_global_route.hash: $(FLOW)/7_cts.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/global_route.tcl flow/port_buffers.tcl $(SDC_FILE))
$(FLOW)/9_route.hash: $(FLOW)/8_global_route.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/detail_route.tcl)
$(FLOW)/10_eco.hash: $(FLOW)/9_route.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/eco.tcl flow/port_hold.tcl flow/port_buffers.tcl flow/supply.tcl $(SDC_FILE),PORT_HOLD_GUARD=$(PORT_HOLD_GUARD))
$(FLOW)/11_final.hash: $(FLOW)/10_eco.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/finish.tcl flow/supply.tcl $(SDC_FILE))

# stages
$(FLOW)/1_floorplan.odb: $(FLOW)/1_floorplan.hash
	python3 flow/floorplan.py --width $(DIE_WIDTH) --out $(FLOORPLAN_TCL) \
	  --lef $(TECH_LEF) $(ADDITIONAL_LEFS)
	$(call pnr_stage,1_floorplan,flow/init.tcl)
$(FLOW)/2_grid.odb: $(FLOW)/2_grid.hash $(FLOW)/1_floorplan.odb
	$(call pnr_stage,2_grid,flow/grid.tcl)
$(FLOW)/3_scan_swap.odb: $(FLOW)/3_scan_swap.hash $(FLOW)/2_grid.odb
	$(call pnr_stage,3_scan_swap,flow/scan_swap.tcl)
$(FLOW)/4_global_place.odb: $(FLOW)/4_global_place.hash $(FLOW)/3_scan_swap.odb
	$(call pnr_stage,4_global_place,flow/global_place.tcl)
$(FLOW)/5_scan_stitch.odb: $(FLOW)/5_scan_stitch.hash $(FLOW)/4_global_place.odb
	$(call pnr_stage,5_scan_stitch,flow/scan_stitch.tcl)
$(FLOW)/6_place.odb: $(FLOW)/6_place.hash $(FLOW)/5_scan_stitch.odb
	$(call pnr_stage,6_place,flow/place.tcl)

$(FLOW)/7_cts.odb: $(FLOW)/7_cts.hash $(FLOW)/6_place.odb
	$(call pnr_stage,7_cts,flow/cts.tcl)
$(FLOW)/8_global_route.odb: $(FLOW)/8_global_route.hash $(FLOW)/7_cts.odb
	$(call pnr_stage,8_global_route,flow/global_route.tcl)
$(FLOW)/9_route.odb: $(FLOW)/9_route.hash $(FLOW)/8_global_route.odb
	$(call pnr_stage,9_route,flow/detail_route.tcl)
$(FLOW)/10_eco.odb: $(FLOW)/10_eco.hash $(FLOW)/9_route.odb
	$(call pnr_stage,10_eco,flow/eco.tcl)
$(FLOW)/11_final.odb: $(FLOW)/11_final.hash $(FLOW)/10_eco.odb
	$(call pnr_stage,11_final,flow/finish.tcl)

floorplan: $(FLOW)/2_grid.odb

place: $(FLOW)/6_place.odb

cts: $(FLOW)/7_cts.odb

route: $(FLOW)/9_route.odb

final: $(FLOW)/11_final.odb

# layout stream
# the macros are abstracts with no layout of their own
GDS = $(FLOW)/rxb.gds
define stream_gds
	python3 scripts/stream_gds.py --def $(1) --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --allow-empty 'fake(ram|regfile).*' --out $@.tmp
	mv $@.tmp $@
endef

$(GDS): $(FLOW)/11_final.odb scripts/stream_gds.py
	$(call stream_gds,$(FLOW)/11_final.def)

gds: $(GDS)

# hand-off views
# one session a mode and corner for the timing models and for the timing
# reports, two sessions at a time on two threads each
VIEW_MODES = func shift
VIEW_CORNERS = SS_EOL SS TT FF
KIT_LIBS = $(PLATFORM_DIR)/lib/NLDM
view_libs = $(foreach group,AO OA SIMPLE,$(KIT_LIBS)/asap7sc7p5t_$(group)_*VT_$(1)_nldm_211120.lib.gz) \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_*VT_$(1)_nldm_220122.lib.gz $(KIT_LIBS)/asap7sc7p5t_SEQ_*VT_$(1)_nldm_220123.lib
VIEW_LIBS_SS_EOL = $(EOL_LIB_DIR)/*.lib
VIEW_LIBS_SS = $(call view_libs,SS)
VIEW_LIBS_TT = $(call view_libs,TT)
VIEW_LIBS_FF = $(call view_libs,FF)
MACRO_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
VIEWS_DIR = $(FLOW)/views
VIEW_WORK = $(FLOW)/views_work
VIEW_THREADS = 2
VIEW_PNR = $(subst -threads $(PNR_THREADS),-threads $(VIEW_THREADS),$(PNR))
VIEW_STA = sta -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_OPENROAD = openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_SESSIONS = python3 scripts/view_sessions.py --jobs 2 --log-dir $(VIEW_WORK)/logs
VIEW_ENV = NUM_CORES=$(VIEW_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEW_WORK=$(VIEW_WORK)

# setup at SS_EOL and SS, hold at SS_EOL and FF, in each mode, and into the
# work folder the checks that these leave out, so that the models of each
# mode meet a routed figure of each kind at every corner
VIEW_TIMING = SS_EOL:setup+hold SS:setup FF:hold
VIEW_REFERENCE = SS:hold TT:setup+hold FF:setup
view_timing = "$(4)_$(1)_$(2)=env $(VIEW_ENV) VIEW_REPORTS=$(5) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
  VIEW_CHECKS='$(subst +, ,$(3))' VIEW_SDC=constraints/$(1).sdc LIB_FILES='$(VIEW_LIBS_$(2)) $(MACRO_VIEWS)' \
  $(VIEW_PNR) flow/view_timing.tcl"
view_item = $(call view_timing,$(1),$(firstword $(subst :, ,$(2))),$(lastword $(subst :, ,$(2))),$(3),$(4))

# timing models, rxb_CORNER_early.lib and _late.lib for func and
# rxb_shift_CORNER_early.lib and _late.lib for shift. each mode and corner is
# written in a session of its own, because with several corners loaded the
# fast corner's model gets the slow delays
view_model = rxb$(if $(filter-out func,$(1)),_$(1))
view_write = "write_$(1)_$(2)=env $(VIEW_ENV) VIEW_MODE=$(1) VIEW_MODEL=$(call view_model,$(1)) VIEW_CORNER=$(2) \
  SDC_FILE=$(VIEW_WORK)/$(1)_model.sdc LIB_FILES='$(VIEW_LIBS_$(2)) $(MACRO_VIEWS)' $(VIEW_PNR) flow/views.tcl"

# each model carries a guard band for the difference between the block's
# timer and a top level's reading of the model's tables, in ps
VIEW_MODEL_GUARD = 2.0

# the early input-to-output arcs, which only the resets have in shift, get
# the smallest early derate of the constraints, that of the macros, because
# their hold paths are false paths and no early delay can be measured
VIEW_THROUGH_EARLY = 0.90

# read-back of the early and late models of mode $(2) at corner $(3) from
# folder $(1) under a top level, with its port figures into folder $(4)
view_read_model = "model_$(2)_$(3)=env VIEW_READ=model VIEWS_DIR=$(1) VIEW_MODEL=$(call view_model,$(2)) \
  VIEW_CORNER=$(3) VIEW_LEF=$(VIEWS_DIR)/rxb.lef VIEW_NOTCH=$(VIEW_WORK)/notch.txt VIEW_TOP=$(VIEW_WORK)/rxb_top.v \
  VIEW_SDC=$(VIEW_WORK)/rxb_top_$(2).sdc VIEW_FIGURES=$(4)/model_$(2)_$(3).tsv \
  VIEW_LIBS='$(wildcard $(VIEW_LIBS_$(3)))' $(VIEW_OPENROAD) scripts/view_read.tcl"
view_read_routed = "$(1)=env VIEW_READ=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_DIR)/rxb_$(3).sdc \
  VIEW_LIBS='$(wildcard $(VIEW_LIBS_TT)) $(MACRO_VIEWS)' $(VIEW_STA) scripts/view_read.tcl"
view_read_reports = "reports=env VIEW_READ=report VIEW_REPORTS='$(1)' $(VIEW_STA) scripts/view_read.tcl"

VIEW_STAMP = $(FLOW)/11_final.hash
VIEW_EXCERPTS = _b0$(GRADE_SUFFIX)
VIEW_COMMAND = make views$(if $(GRADE_SUFFIX), GRADE=$(GRADE))

views: $(FLOW)/11_final.odb $(GDS)
	$(MAKE) views-layout

views-layout:
	$(if $(findstring -threads $(VIEW_THREADS),$(VIEW_PNR)),,$(error views: no thread count to set in '$(PNR)'))
	rm -rf $(VIEWS_DIR) $(VIEW_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)/reference
	$(foreach mode,$(VIEW_MODES),grep -q '^set_driving_cell' constraints/$(mode).sdc && \
	  grep -v '^set_driving_cell' constraints/$(mode).sdc > $(VIEW_WORK)/$(mode)_model.sdc &&) true
	$(VIEW_SESSIONS) --done written \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_write,$(mode),$(corner)))) \
	  $(foreach mode,$(VIEW_MODES),$(foreach item,$(VIEW_TIMING),$(call view_item,$(mode),$(item),timing,$(VIEWS_DIR)))) \
	  $(foreach mode,$(VIEW_MODES),$(foreach item,$(VIEW_REFERENCE),$(call view_item,$(mode),$(item),reference,$(VIEW_WORK)/reference)))
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),python3 scripts/view_model.py \
	  --model $(VIEW_WORK)/$(call view_model,$(mode))_$(corner)_written.lib \
	  --ratios $(VIEW_WORK)/$(call view_model,$(mode))_$(corner)_derates.tsv \
	  --through $(VIEW_WORK)/$(call view_model,$(mode))_$(corner)_through.tsv --through-early $(VIEW_THROUGH_EARLY) \
	  --mode $(mode) --name $(call view_model,$(mode)) --corner $(corner) --guard $(VIEW_MODEL_GUARD) --out-dir $(VIEWS_DIR) &&)) true
	python3 scripts/lef_outline.py --lef $(VIEW_WORK)/rxb_abstract.lef --def $(FINAL_DEF) \
	  --out $(VIEWS_DIR)/rxb.lef --notch-out $(VIEW_WORK)/notch.txt
	cp $(GDS) $(VIEWS_DIR)/rxb.gds
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/rxb.v
	cp $(FLOW)/scan_chains.txt $(VIEWS_DIR)/rxb_scan_chains.txt
	python3 scripts/spare_list.py --def $(FINAL_DEF) --out $(VIEWS_DIR)/rxb_spares.txt
	cp $(FLOW)/11_final.spef $(VIEWS_DIR)/rxb.spef
	python3 scripts/clock_layers.py --def $(FINAL_DEF) $(CLOCK_LAYERS_ARGS) --out $(VIEWS_DIR)/clock_layers.txt
	$(foreach mode,$(VIEW_MODES),python3 scripts/view_wrapper.py --netlist $(VIEWS_DIR)/rxb.v --sdc $(VIEWS_DIR)/rxb_$(mode).sdc \
	  --verilog-out $(VIEW_WORK)/rxb_top.v --sdc-out $(VIEW_WORK)/rxb_top_$(mode).sdc &&) true
	$(VIEW_SESSIONS) --done back --summary $(VIEWS_DIR)/readback.txt \
	  "gds=$(or $(PYTHON_EXE),python3) scripts/view_read_gds.py --gds $(VIEWS_DIR)/rxb.gds --def $(FINAL_DEF) \
	    --empty fakeram7_64x256 fakeregfile_128x64" \
	  $(call view_read_routed,netlist,netlist,func) $(call view_read_routed,spef,spef,func) \
	  $(call view_read_routed,sdc_func,sdc,func) $(call view_read_routed,sdc_shift,sdc,shift) \
	  $(call view_read_reports,$(VIEWS_DIR)/timing_*.rpt $(VIEW_WORK)/reference/timing_*.rpt) \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_read_model,$(VIEWS_DIR),$(mode),$(corner),$(VIEW_WORK))))
	python3 scripts/view_compare.py --routed $(VIEW_WORK) --models $(VIEW_WORK) --modes $(VIEW_MODES) --label 'rxb $(GRADE)' \
	  --out $(VIEWS_DIR)/model_check.txt
	python3 scripts/view_files.py --views $(VIEWS_DIR) --stamp $(VIEW_STAMP) --out $(VIEWS_DIR)/files.txt
	python3 scripts/view_excerpts.py --views $(VIEWS_DIR) --out-dir runs/excerpts --suffix '$(VIEW_EXCERPTS)' \
	  --command "$(VIEW_COMMAND)"

# bad inputs, each of which must fail: the model read-back on a copy of the
# SS_EOL late model cut short, the comparison on the SS_EOL model of each
# mode as the router wrote it, which has no early and late models drawn from
# it, and the report read-back on a copy of a report whose scan_in summary is
# moved off its printed path
BAD = $(VIEW_WORK)/bad

views-bad:
	rm -rf $(BAD)
	mkdir -p $(BAD)/cut $(BAD)/written $(BAD)/shift $(BAD)/report
	cp $(VIEWS_DIR)/rxb_SS_EOL_early.lib $(BAD)/cut/rxb_SS_EOL_early.lib
	head -c 3000000 $(VIEWS_DIR)/rxb_SS_EOL_late.lib > $(BAD)/cut/rxb_SS_EOL_late.lib
	! python3 scripts/view_sessions.py --jobs 1 --log-dir $(BAD)/cut --done back \
	  $(call view_read_model,$(BAD)/cut,func,SS_EOL,$(BAD)/cut)
	grep -H 'rxb_SS_EOL_late.lib' $(BAD)/cut/model_func_SS_EOL.log | grep -i 'error'
	cp $(VIEW_WORK)/rxb_SS_EOL_written.lib $(BAD)/written/rxb_SS_EOL_early.lib
	cp $(VIEW_WORK)/rxb_SS_EOL_written.lib $(BAD)/written/rxb_SS_EOL_late.lib
	python3 scripts/view_sessions.py --jobs 1 --log-dir $(BAD)/written --done back \
	  $(call view_read_model,$(BAD)/written,func,SS_EOL,$(BAD)/written)
	! python3 scripts/view_compare.py --routed $(VIEW_WORK) --models $(BAD)/written --modes func --corners SS_EOL \
	  --label 'rxb $(GRADE), model as written' --out $(BAD)/written/model_check.txt > $(BAD)/written/compare.log 2>&1
	grep -m 1 '^view_compare: .* optimistic by' $(BAD)/written/compare.log
	tail -n 1 $(BAD)/written/compare.log
	cp $(VIEW_WORK)/rxb_shift_SS_EOL_written.lib $(BAD)/shift/rxb_shift_SS_EOL_early.lib
	cp $(VIEW_WORK)/rxb_shift_SS_EOL_written.lib $(BAD)/shift/rxb_shift_SS_EOL_late.lib
	python3 scripts/view_sessions.py --jobs 1 --log-dir $(BAD)/shift --done back \
	  $(call view_read_model,$(BAD)/shift,shift,SS_EOL,$(BAD)/shift)
	! python3 scripts/view_compare.py --routed $(VIEW_WORK) --models $(BAD)/shift --modes shift --corners SS_EOL \
	  --label 'rxb $(GRADE), model as written' --out $(BAD)/shift/model_check.txt > $(BAD)/shift/compare.log 2>&1
	grep -m 1 '^view_compare: .* shift SS_EOL .* optimistic by' $(BAD)/shift/compare.log
	tail -n 1 $(BAD)/shift/compare.log
	awk '$$1 == "scan_in" && !moved { sub(/[-0-9.]+/, sprintf("%.1f", $$2 + 2.6)); moved = 1 } 1' \
	  $(VIEWS_DIR)/timing_shift_hold_FF.rpt > $(BAD)/report/timing_shift_hold_FF.rpt
	! env VIEW_READ=report VIEW_REPORTS=$(BAD)/report/timing_shift_hold_FF.rpt $(VIEW_STA) \
	  scripts/view_read.tcl > $(BAD)/report/read.log 2>&1
	grep -H 'in the summary but' $(BAD)/report/read.log

# the last stage writes its netlist beside the database
$(FLOW)/6_place.v: $(FLOW)/6_place.odb ;

# checks of the placed design
check-floorplan: $(FLOW)/6_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# bad inputs, each of which must fail the floorplan check: a cluster short
# of its XOR gate, a spare input taken off its tie net, a design with only
# its first cluster left, a spare flop clocked by core_clk, a spare flop
# whose data input hangs on a scan chain's input, and return buffer 0's
# clock gate moved 10 um east of its pin
FLOORPLAN_BAD = build/floorplan_bad$(GRADE_SUFFIX)
check_floorplan_bad = ! python3 scripts/check_floorplan.py --def $(FLOORPLAN_BAD)/$(1).def --config flow/config.mk \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) > $(FLOORPLAN_BAD)/$(1).log 2>&1 && grep -H '$(2)' $(FLOORPLAN_BAD)/$(1).log

check-floorplan-bad: $(FLOW)/6_place.odb
	rm -rf $(FLOORPLAN_BAD)
	mkdir -p $(FLOORPLAN_BAD)
	grep -v -E '^ *- spare_0_7_xor2 ' $(PLACED_DEF) > $(FLOORPLAN_BAD)/short.def
	$(call check_floorplan_bad,short,FAIL spare cluster 0 holds)
	sed -e 's/( spare_0_0_nand2 A )//' $(PLACED_DEF) > $(FLOORPLAN_BAD)/untied.def
	$(call check_floorplan_bad,untied,FAIL spare spare_0_0_nand2 pin A is on None)
	grep -v -E '^ *- spare_([1-9][0-9]*)_' $(PLACED_DEF) > $(FLOORPLAN_BAD)/sparse.def
	$(call check_floorplan_bad,sparse,from the nearest spare cluster)
	sed -e 's/ ( spare_0_9_dffhqn CLK )//' -e 's/^\( *- core_clk ( PIN core_clk )\)/\1 ( spare_0_9_dffhqn CLK )/' \
	  $(PLACED_DEF) > $(FLOORPLAN_BAD)/clocked.def
	$(call check_floorplan_bad,clocked,FAIL spare spare_0_9_dffhqn pin CLK is on clock net core_clk)
	sed -e 's/ ( spare_0_9_dffhqn D )//' -e 's/^\( *- scan_in\[0\] ( PIN scan_in\[0\] )\)/\1 ( spare_0_9_dffhqn D )/' \
	  $(PLACED_DEF) > $(FLOORPLAN_BAD)/chained.def
	$(call check_floorplan_bad,chained,FAIL spare spare_0_9_dffhqn pin D is on scan_in.0., not tied)
	awk '/^UNITS DISTANCE MICRONS/ { step = 10 * $$4 } \
	  !moved && $$2 ~ /g_proc\\?\[0\\?\]\.u_ret_lane\.u_buffer\.u_gate\.u_cell$$/ { \
	  for (i = 4; i < NF; i++) if ($$i == "(") { $$(i + 1) += step; break }; moved = 1 } 1' \
	  $(PLACED_DEF) > $(FLOORPLAN_BAD)/gate.def
	$(call check_floorplan_bad,gate,FAIL clock gate g_proc.0..u_ret_lane.u_buffer.u_gate.u_cell stands .* um from)

early: $(FLOW)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early$(GRADE_SUFFIX)

# CI: the lock and the RTL's checks once, the lock, design and bench of the
# 1 GHz configuration, and each grade's flow through placement with the
# placed netlist's equivalence, the early sign-off and the floorplan check.
# the parts run side by side, each into its own log, printed in
# turn; any part that fails fails the target. the end-of-life views, which
# both grades read, are derived first
TEST_PARTS = rtl grade-900mhz grade-1ghz
TEST_DIR = build/test

test:
	@rm -rf $(TEST_DIR)
	@mkdir -p $(TEST_DIR)
	$(MAKE) eol-lib
	@for part in $(TEST_PARTS); do \
	  { start=$$(date +%s); \
	    $(MAKE) test-$$part > $(TEST_DIR)/$$part.log 2>&1 && result=pass || result=FAIL; \
	    echo "$$part $$result $$(( $$(date +%s) - start )) s" > $(TEST_DIR)/$$part.result; } & \
	done; \
	wait; \
	status=0; \
	for part in $(TEST_PARTS); do \
	  echo "==== test-$$part"; cat $(TEST_DIR)/$$part.log; \
	done; \
	for part in $(TEST_PARTS); do \
	  cat $(TEST_DIR)/$$part.result 2>/dev/null || echo "$$part FAIL no result"; \
	  grep -q " pass " $(TEST_DIR)/$$part.result 2>/dev/null || status=1; \
	done; \
	exit $$status

test-rtl:
	signoff run signoff/rxb_b0.toml -j 7 --only lock,design,bench,coverage,mutants --out build/signoff/test_rtl
	python3 tests/grade_design.py --check && signoff run signoff/rxb_1ghz_b0.toml -j 2 --only lock,design,bench \
	  --out build/signoff/test_rtl_1ghz

test-grade-%:
	$(MAKE) GRADE=$* place
	$(MAKE) GRADE=$* equiv-place
	$(MAKE) GRADE=$* early
	$(MAKE) GRADE=$* check-floorplan
	$(MAKE) GRADE=$* check-floorplan-bad

# sign-off of the routed layout, with the project's own checks beside it
# each check runs even when another fails, and any failure fails the target
SIGNOFF_PARTS = signoff-run fourstate scan-shift clock-layers clock-tree vt-final check-final check-final-bad equiv-final equiv-final-bad
SIGNOFF_TIMES = $(REPORTS_DIR)/signoff_times.txt

# $(call signoff_parts,SETTINGS,TIMES[,PARTS]): every part with the given settings
define signoff_parts
	@mkdir -p $(dir $(2))
	@echo "layout to GDS done $$(date -u +%FT%TZ)" > $(2)
	@status=0; \
	for part in $(or $(3),$(SIGNOFF_PARTS)); do \
	  start=$$(date +%s); \
	  $(MAKE) $$part $(1) \
	    && result=pass || { result=FAIL; status=1; }; \
	  echo "$$part $$result $$(( $$(date +%s) - start )) s" >> $(2); \
	done; \
	cat $(2); \
	exit $$status
endef

signoff: $(GDS)
	$(call signoff_parts,NETLIST=$(FINAL_NETLIST) DEF=$(FINAL_DEF) CLOCK_TREE_DESIGN=$(FINAL_DEF) SPEF=$(FLOW)/11_final.spef,$(SIGNOFF_TIMES))

# sign-off's own cores, pinned so that runs compare
SIGNOFF_JOBS ?= 10
SIGNOFF_ARGS ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

vt-final:
	python3 scripts/count_vt.py $(FINAL_NETLIST) | tee $(REPORTS_DIR)/vt_final.txt

check-final:
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --stage routed --config flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# bad input, which must fail: the routed DEF with the first spare NAND2 moved
# from its tie net onto core_rst_n
FINAL_BAD = $(REPORTS_DIR)/floorplan_bad

check-final-bad: $(FLOW)/11_final.odb
	rm -rf $(FINAL_BAD)
	mkdir -p $(FINAL_BAD)
	spare=$$(awk '$$1 == "-" && $$2 ~ /^spare_[0-9]+_0_nand2$$/ { print $$2; exit }' $(FINAL_DEF)); \
	test -n "$$spare" && echo "$$spare A moved to core_rst_n" && \
	sed -e "s/ ( $$spare A )//" -e "s/^\( *- core_rst_n ( PIN core_rst_n )\)/\1 ( $$spare A )/" \
	  $(FINAL_DEF) > $(FINAL_BAD)/connected.def && \
	! python3 scripts/check_floorplan.py --def $(FINAL_BAD)/connected.def --stage routed --config flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) > $(FINAL_BAD)/connected.log 2>&1 && \
	grep -H "FAIL spare $$spare pin A is on core_rst_n, not tied" $(FINAL_BAD)/connected.log

# picture for the documents
# doc/layout.png is committed; make picture redraws it from the final DEF
picture: doc/layout.png

doc/layout.png: $(FLOW)/11_final.odb scripts/picture.py scripts/clock_layers.py
	python3 scripts/picture.py --def $(FINAL_DEF) --out $@ --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

clean:
	rm -rf build/*
