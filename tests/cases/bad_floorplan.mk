# ==============================================================================
# bad_floorplan.mk : flow settings that the placed layout breaks
# ==============================================================================
export CORE_UTIL_PLAN    = 75
export CORE_UTIL_MAX     = 80
export PIN_LAYER_H       = M6
export PIN_LAYER_V       = M5
export MACRO_HALO        = 4.32
export MAX_ROUTING_LAYER = M9
export SCAN_CHAINS_ADC   = 5
export SCAN_CHAINS_CFG   = 1
export SCAN_CHAINS_BT    = 2
