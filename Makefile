include flow/config.mk
include $(sort $(wildcard tools/*.mk))

FLOW = $(RESULTS_DIR)
PLACED_DEF = $(FLOW)/6_place.def
FINAL_DEF = $(FLOW)/11_final.def
FINAL_NETLIST = $(FLOW)/11_final.v

include checks.mk

.PHONY: model synth floorplan place cts route final gds views signoff signoff-run vt-final check-final check-floorplan early test picture clean FORCE
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

model:
	bash model/murphi/run.sh

# content stamps
# a stamp is rewritten only when the content of its inputs or a setting
# changes, so a fresh checkout with new file dates redoes nothing
SETTINGS = $(foreach name,DESIGN_NAME SYNTH_NETLIST_FILES SDC_FILE DIE_WIDTH PDN_TCL SCAN_CHAINS_CORE \
  SCAN_CHAINS_APB SCAN_MAX_FLOPS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN DONT_USE_CELLS NUM_CORES HOLD_SLACK_MARGIN ROUTING_LAYER_ADJUSTMENT RCX_RULES ECO_SLEW_MARGIN ECO_ROUNDS FILL_CELLS,$(name)=$($(name)))

define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON_INPUTS = flow/config.mk flow/load.tcl $(PNR_SETUP) $(LIB_FILES)

$(FLOW)/1_floorplan.hash: $(SYNTH_NETLIST_FILES) $(EOL_LIB_DIR)/derived.txt FORCE
	$(call content_stamp,$(COMMON_INPUTS) $(SYNTH_NETLIST_FILES) $(SDC_FILE) flow/floorplan.py flow/init.tcl)
$(FLOW)/2_grid.hash: $(FLOW)/1_floorplan.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/grid.tcl flow/pdn.tcl flow/supply.tcl)
$(FLOW)/3_scan_swap.hash: $(FLOW)/2_grid.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/scan_swap.tcl flow/supply.tcl)
$(FLOW)/4_global_place.hash: $(FLOW)/3_scan_swap.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/global_place.tcl $(SDC_FILE))
$(FLOW)/5_scan_stitch.hash: $(FLOW)/4_global_place.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/scan_stitch.tcl)
$(FLOW)/6_place.hash: $(FLOW)/5_scan_stitch.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/place.tcl $(SDC_FILE))

$(FLOW)/7_cts.hash: $(FLOW)/6_place.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/cts.tcl flow/supply.tcl $(SDC_FILE) $(PNR_HOOKS) $(FAST_LIB_FILES))
$(FLOW)/8_global_route.hash: $(FLOW)/7_cts.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/global_route.tcl $(SDC_FILE))
$(FLOW)/9_route.hash: $(FLOW)/8_global_route.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/detail_route.tcl)
$(FLOW)/10_eco.hash: $(FLOW)/9_route.hash FORCE
	$(call content_stamp,$(COMMON_INPUTS) $< flow/eco.tcl flow/supply.tcl $(SDC_FILE))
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
$(GDS): $(FLOW)/11_final.odb scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $(FLOW)/11_final.def --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --allow-empty 'fake(ram|regfile).*' --out $@.tmp
	mv $@.tmp $@

gds: $(GDS)

# hand-off views
# one session a corner, so that each timing model holds only its own delays
VIEW_CORNERS = SS_EOL SS TT FF
KIT_LIBS = $(PLATFORM_DIR)/lib/NLDM
view_libs = $(foreach group,AO OA SIMPLE,$(KIT_LIBS)/asap7sc7p5t_$(group)_*VT_$(1)_nldm_211120.lib.gz) \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_*VT_$(1)_nldm_220122.lib.gz $(KIT_LIBS)/asap7sc7p5t_SEQ_*VT_$(1)_nldm_220123.lib
VIEW_LIBS_SS_EOL = $(EOL_LIB_DIR)/*.lib
VIEW_LIBS_SS = $(call view_libs,SS)
VIEW_LIBS_TT = $(call view_libs,TT)
VIEW_LIBS_FF = $(call view_libs,FF)
MACRO_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

views: $(FLOW)/11_final.odb $(GDS)
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS_EOL) libs="$(VIEW_LIBS_SS_EOL)";; SS) libs="$(VIEW_LIBS_SS)";; TT) libs="$(VIEW_LIBS_TT)";; FF) libs="$(VIEW_LIBS_FF)";; esac; \
	  echo "views $$corner"; \
	  LIB_FILES="$$libs $(MACRO_VIEWS)" VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(FLOW)/views_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW)/views_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_NETLIST) $(FLOW)/11_final.spef $(GDS) $(FLOW)/views/
	ls $(FLOW)/views

# the last stage writes its netlist beside the database
$(FLOW)/6_place.v: $(FLOW)/6_place.odb ;

# checks of the placed design
check-floorplan: $(FLOW)/6_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

early: $(FLOW)/6_place.odb
	signoff run signoff/rxb.toml --early $(PLACED_DEF)

test: place
	signoff run signoff/rxb.toml --only lock,design,bench,coverage,mutants
	$(MAKE) equiv-place
	$(MAKE) early
	$(MAKE) check-floorplan

# sign-off of the routed layout, with the project's own checks beside it
# each check runs even when another fails, and any failure fails the target
SIGNOFF_PARTS = signoff-run fourstate scan-shift clock-layers clock-tree vt-final check-final equiv-final
SIGNOFF_TIMES = build/reports/signoff_times.txt

signoff: $(GDS)
	@mkdir -p $(dir $(SIGNOFF_TIMES))
	@echo "layout to GDS done $$(date -u +%FT%TZ)" > $(SIGNOFF_TIMES)
	@status=0; \
	for part in $(SIGNOFF_PARTS); do \
	  start=$$(date +%s); \
	  $(MAKE) $$part NETLIST=$(FINAL_NETLIST) DEF=$(FINAL_DEF) CLOCK_TREE_DESIGN=$(FINAL_DEF) SPEF=$(FLOW)/11_final.spef \
	    && result=pass || { result=FAIL; status=1; }; \
	  echo "$$part $$result $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_TIMES); \
	done; \
	cat $(SIGNOFF_TIMES); \
	exit $$status

# sign-off's own cores, pinned so that runs compare
SIGNOFF_JOBS ?= 10
SIGNOFF_ARGS ?=

signoff-run:
	signoff run signoff/rxb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

vt-final:
	python3 scripts/count_vt.py $(FINAL_NETLIST) | tee build/reports/vt_final.txt

check-final:
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --stage routed --config flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# picture for the documents
# doc/layout.png is committed; make picture redraws it from the final DEF
picture: doc/layout.png

doc/layout.png: $(FLOW)/11_final.odb scripts/picture.py scripts/clock_layers.py
	python3 scripts/picture.py --def $(FINAL_DEF) --out $@ --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

clean:
	rm -rf build/*
