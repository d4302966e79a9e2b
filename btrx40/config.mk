# ==============================================================================
# btrx40/config.mk : flow settings of the 40-tap derivative
# ==============================================================================
include flow/config.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The block's RTL with five channel-filter slices
export VERILOG_FILES           =  $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('btrx40/design.json'))['files']))")
export VERILOG_DEFINES         =  -DBTRX_CF_MACS=5

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Fixed from the first synthesis at five slices (13,988.8 um2 of cells and
# 3,033.6 um2 of macros at 54% of the L-shaped core)
export DIE_WIDTH               =  292.68
