export DESIGN_NAME = rxb
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR = build/flow$(GRADE_SUFFIX)
export NUM_CORES = 4

# netlist and constraints
export SYNTH_NETLIST_FILES = build/synth$(GRADE_SUFFIX)/rxb.v
export SDC_FILE = constraints/func.sdc

# libraries
# setup binds at end of life, so placement times the derived SS_EOL views
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export EOL_LIB_DIR ?= build/lib/SS_EOL
export LIB_FILES = $(EOL_LIB_DIR)/*.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
# flip-flops stay LVT, as synthesis gave them
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* \
                        DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

# floorplan
export DIE_WIDTH ?= 438.6
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export FLOORPLAN_TCL = $(RESULTS_DIR)/floorplan.tcl

# power grid
export PDN_TCL = flow/pdn.tcl

# scan
export SCAN_CHAINS_CORE = 23
export SCAN_CHAINS_APB = 1
export SCAN_MAX_FLOPS = 1000

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0

# spare cells, inserted once the placement stage's repairs are done
# a cluster serves a typical control fix. the kit has no 2:1 multiplexer,
# so AO22 with the second inverter stands in for one. SPARES=0 leaves them
# out, for a run to compare with
export SPARES ?= 1
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_CLUSTER = NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L \
                       AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
export SPARE_COLUMNS = 15
export SPARE_ROWS = 8
export SPARE_REACH = 28
export SPARE_CONTROL_SHARE = 0.5
export SPARE_CLUSTERS_MIN = 110
export SPARE_CLUSTERS_MAX = 150

# clock tree and routing
# the fast corner joins the slow one from the clock tree on, for hold
export FAST_LIB_FILES = $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*VT_FF_nldm_211120.lib.gz) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ROUTING_LAYER_ADJUSTMENT = 0.3
# the rows are filled with decap cells first, then fillers, in each Vt
# flavour (the filler placer fills beside each flavour with its own). fill of
# FILLER and FILLERxp5 alone came to about 1.4 million cells, and the
# routing check of sign-off took over two hours on them
export FILL_CELLS = DECAPx10_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_R DECAPx6_ASAP7_75t_L DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_R DECAPx4_ASAP7_75t_L DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_R DECAPx2_ASAP7_75t_L DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_R DECAPx1_ASAP7_75t_L DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# the ECO stage repairs slew with a margin, in rounds on the routed design
export ECO_SLEW_MARGIN = 20
export ECO_ROUNDS = 1
