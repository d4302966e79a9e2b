# ==============================================================================
# pdn.tcl : M1/M2 rails, M8/M9 mesh, macro grids
# ==============================================================================
source flow/open.tcl
open_stage $::env(FLOW_BUILD)/floorplan.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The M9 straps are the block's supply pins. Rails reach the mesh through M7:
# a stack straight to M9 can't pass an M8 strap that lies along a rail of the
# other supply, so each M7 strap takes a via stack from every rail it crosses.
# The M7 pitch is below the narrowest macro's width (5.51 um), so every macro
# grid meets both supplies on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
# pdngen's default arrays break the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# M5 straps across the macros' M4 supply pins and M6 straps across those, tied
# to the core's M7 straps above. Macro obstructions stop at M4.
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeregfile_32x46 fakeram7_64x21 fakeram7_128x64} \
  -orient {R0 MY} -halo [list $halo $halo $halo $halo]

add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.96  -pitch 2.16 -offset 0.756
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} { error "$unconnected supply pins are on no net" }

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_BUILD)/pdn.odb
