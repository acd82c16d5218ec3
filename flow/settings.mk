# Layout settings of aquifer_dgr, by stage of the flow

export DESIGN_NAME = aquifer_dgr
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Libraries at the slow corner (SS, 0.63 V, 100 C)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(ram).lef)
export LIB_FILES = $(foreach vt,RVT LVT SLVT, \
  $(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
export ADDITIONAL_LIBS = $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# From the clock tree on, setup is repaired at SS and hold at SS and at FF (0.77 V, 0 C).
# The SRAMs have a typical view only, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(foreach vt,RVT LVT SLVT, \
  $(foreach group,AO_$(vt)_FF_nldm_211120 INVBUF_$(vt)_FF_nldm_220122 OA_$(vt)_FF_nldm_211120 SIMPLE_$(vt)_FF_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) $(ADDITIONAL_LIBS)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells that repair may not add; flops stay on LVT and RVT
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

# Floorplan
export PLACE_SITE = asap7sc7p5t
# Frozen outline: 62% utilization, counted as the plan counts it (standard cells with scan,
# taps, clock tree and repair, and the macros, over the core less the 40 x 40 um keep-out),
# as a 4:3 rectangle on whole sites and rows. The frozen RTL synthesizes to 29,859 um2 with
# the macros; its first routed layout (on a trial outline of 257.58 x 193.32 um) held
# 32,678 um2, so 32,678 / 0.62 + 1,600 = 54,306 um2, and 269.082 x 201.96 um (4,983 sites,
# 748 rows), 54,345 um2. The die is the core.
export CORE_WIDTH = 269.082
export CORE_HEIGHT = 201.96
export CORE_UTILIZATION_TARGET = 62
export KEEP_OUT_AREA = 0 0 40 40
export KEEP_OUT_LAYERS = M1 M2 M3 M4

# Macros
export MACRO_CHANNEL = 12.0
export MACRO_PAIR_GAP = 4.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export MACRO_KEEP_OUT_GAP = 6.0

# Pins, as shares of the core height on the west and east edges
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_FILL_RANGE = 0.23 0.56
export PIN_VIS_RANGE = 0.56 0.76
export PIN_PRED_RANGE = 0.51 0.81

# Power grid
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PDN_RAIL_WIDTH = 0.018
export PDN_M8_WIDTH = 0.12
export PDN_M8_PITCH = 5.4
export PDN_M9_WIDTH = 0.4
export PDN_M9_PITCH = 8.0
export PDN_MACRO_STRAP_WIDTH = 0.312
export PDN_MACRO_STRAP_PITCH = 6.0

# Scan
export SCAN_CHAINS = 18

# Spare cells: one cluster in each square of the grid that has room on its rows. Gates are tied
# off, flops clocked and scanned. The second flop of a cluster over the register port takes cfg_clk.
export SPARE_PITCH = 22
export SPARE_CELLS = flop:SDFHx1_ASAP7_75t_R:2 clock_gate:ICGx1_ASAP7_75t_R:1 nand:NAND2x1_ASAP7_75t_R:2 \
  nor:NOR2x1_ASAP7_75t_R:2 xor:XOR2x2_ASAP7_75t_R:1 xnor:XNOR2x2_ASAP7_75t_R:1 and_or:AO21x1_ASAP7_75t_R:1 \
  or_and:OA21x2_ASAP7_75t_R:1 inv:INVx2_ASAP7_75t_R:2 buf:BUFx2_ASAP7_75t_R:1
export SPARE_TIES = TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
export SPARE_CFG_AREA = 50 140 120 201.96
# Largest distance, along x plus along y, from any row site to a spare of each kind
export SPARE_REACH = 25
# Largest distance from a spare to the pins that a metal-only change connects to it
export ECO_SPARE_REACH = 40
# Layers of the global route's guides for a metal-only change's wires
export ECO_ROUTING_LAYERS = M2-M4

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.70
export TNS_END_PERCENT = 100

# Clock tree
export CLOCK_LAYER = M5
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
export SRAM_CLOCK_GATE = ICGx8DC_ASAP7_75t_R
export CLOCK_HANG_RADIUS = 60
export SRAM_NET_BUFFER = BUFx12f_ASAP7_75t_R
# A leaf buffer later than the leaves' mean by more than this moves to an earlier branch net.
export CLOCK_LEAF_WINDOW = 10
# The SRAM clocks lead the registers' mean, which the 50 ps hold time of the SRAM inputs needs
# more than their setup, since the read paths out of the SRAMs had 230 ps or more to spare.
export SRAM_CLOCK_ADVANCE = 20
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Hold repair may use the delay cells that DONT_USE_CELLS bars elsewhere. With buffers alone
# it added about 11,000 cells, and with the delay cells 7,191, of which 3,132 pad scan inputs
# and 1,731 SRAM write data. With the SRAM clocks ahead it adds 5,987 (runs/clock_tree.rst).
export HOLD_CELLS = $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)

# Routing
export MIN_CLOCK_ROUTING_LAYER = M4
# Global routing takes every track. At the platform's 20% it ended 90 gcell edges over the
# reduced capacity, and detailed routing closed without the reserve.
export ROUTING_LAYER_ADJUSTMENT = 0

# Metal-only change trial: the net that two spare inverters in series split
export ECO_TRIAL_NET = _000276_

# Fill, in every threshold flavour, because each gap must match its neighbours' implant
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# Extraction
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS: the cells' own layouts; the SRAMs have none in the platform and stay empty cells.
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fakeram.*

