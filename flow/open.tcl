# ==============================================================================
# open.tcl : libraries, database and constraints for a stage
# ==============================================================================

proc open_stage {odb} {
  source $::env(PLATFORM_TCL)
  set_thread_count $::env(NUM_CORES)

  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }

  read_db $odb
  read_sdc $::env(SDC_FILE)
  if {[info exists ::env(FLOW_EXTRA_SDC)] && $::env(FLOW_EXTRA_SDC) ne ""} { read_sdc $::env(FLOW_EXTRA_SDC) }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The scan flops come from the floorplan's swap, so the resizer may size them.
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {*/SDFHx*}]
}
