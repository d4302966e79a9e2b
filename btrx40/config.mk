# ==============================================================================
# btrx40/config.mk : flow settings of the 40-tap derivative
# ==============================================================================
include flow/config.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# ECO 1's patched copy of the RTL, with five channel-filter slices
export VERILOG_FILES           =  $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('btrx40/design.json'))['files']))")
export VERILOG_DEFINES         =  -DBTRX_CF_MACS=5

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Fixed from the first synthesis at five slices (13,988.8 um2 of cells and
# 3,033.6 um2 of macros at 54% of the L-shaped core)
export DIE_WIDTH               =  292.68

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Extra hold margin at the macro inputs, read by every stage after synthesis
export FLOW_EXTRA_SDC          =  btrx40/macro_hold.sdc
