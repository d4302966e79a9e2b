# ==============================================================================
# bad_utilization.mk : a planned utilization the floorplan breaks
# ==============================================================================
export CORE_UTIL_PLAN    = 40
export OUTLINE_GRID      = 1.08
export CORE_MARGIN       = 0.54
