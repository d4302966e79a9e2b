# ==============================================================================
# bad_utilization.mk : a utilization limit that the final layout breaks
# ==============================================================================
export CORE_UTIL_MAX     = 40
