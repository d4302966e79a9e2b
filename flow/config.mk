# ==============================================================================
# flow/config.mk : btrx settings for ORFS and the own stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export PLATFORM                =  asap7
export DESIGN_NAME             =  btrx
export DESIGN_NICKNAME         =  btrx
export VERILOG_FILES           ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files']))")
export SDC_FILE                =  constraints/flow.sdc

export NUM_CORES               =  8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT gives the flops, clock buffers and most logic, and SLVT is left for
# paths that need it (at most 35% of the instances).
export ASAP7_USE_VT            =  LVT SLVT
export CORNER                  =  WC

# The macros ship one typical view, which stands in for both corners and
# carries the 10% derate in the SDC.
MACROS                         =  fakeregfile_32x46 fakeram7_64x21 fakeram7_128x64
MACRO_LIBS                     =  $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS         =  $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS         =  $(MACRO_LIBS)
export GDS_ALLOW_EMPTY         =  fake.*

# Tap cells are RVT, like the buffer views below that serve as port driver.
export ADDITIONAL_LEFS         += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_GDS          += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export TAP_CELL_NAME           =  TAPCELL_ASAP7_75t_R

# The SDC's port driver is an RVT buffer, so the RVT buffer views are read
# for timing only and every RVT cell is left out of mapping and repair.
PORT_DRIVER_SLOW               =  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
PORT_DRIVER_FAST               =  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

export CORNERS                 =  slow fast
export SLOW_LIB_FILES          =  $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PORT_DRIVER_SLOW)
export FAST_LIB_FILES          =  $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PORT_DRIVER_FAST)

# The typical corner serves only the hand-off timing view (views.tcl).
PORT_DRIVER_TYP                =  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
export TYP_LIB_FILES           =  $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PORT_DRIVER_TYP)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The stock FAx1/HAxp5 adder map is left out, so that ABC maps adders for delay.
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  =  941
# yosys's generic ABC pass is skipped: the Liberty pass maps every gate for
# delay anyway, and the generic one took most of the run on the multipliers.
export SYNTH_ARGS              =  -noabc
export SYNTH_HIERARCHICAL      =  0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export DIE_WIDTH               ?=
export CORE_UTIL_PLAN          =  54
export CORE_UTIL_MAX           =  66
export OUTLINE_GRID            =  1.08
export CORE_MARGIN             =  0.54
export PIN_LAYER_H             =  M4
export PIN_LAYER_V             =  M5
export MACRO_HALO              =  1.08
export MACRO_CHANNEL           =  6.48
export TAP_DISTANCE            =  25

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER       =  M2
export MIN_CLK_ROUTING_LAYER   =  M4
export MAX_ROUTING_LAYER       =  M7
export PLACE_DENSITY           =  0.66
export SCAN_CHAINS_ADC         =  6
export SCAN_CHAINS_CFG         =  1
export SCAN_CHAINS_BT          =  1

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Extra hold margin at the macro inputs, read by every stage after synthesis
export FLOW_EXTRA_SDC          =  flow/macro_hold.sdc
