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
# Timing repair
# ------------------------------------------------------------------------------
# Extra hold margin at the macro inputs, read by every stage after synthesis
export FLOW_EXTRA_SDC          =  btrx40/macro_hold.sdc
