# ----------------------------------------------------------------------
# pdn.tcl
# Power grid of a block
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_db $::env(PNR_DIR)/1_floorplan.odb

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps and mesh of the block's settings, no signal above M7
proc strap {name} {
  lassign $::env($name) width spacing pitch offset
  return [list -width $width -spacing $spacing -pitch $pitch -offset $offset]
}
add_pdn_stripe -grid core -layer M5 {*}[strap GRID_M5]
add_pdn_stripe -grid core -layer M6 {*}[strap GRID_M6]
add_pdn_stripe -grid core -layer M7 {*}[strap GRID_M7]
add_pdn_stripe -grid core -layer M8 {*}[strap GRID_MESH]
add_pdn_stripe -grid core -layer M9 {*}[strap GRID_MESH]

# Vias
# The default via arrays on V6 to V8 stand closer than the rule deck allows
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# M5 straps across the supply pins of each SRAM, which lie on M4
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
if {[llength $sram_masters]} {
  set halo $::env(MACRO_HALO)
  define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid sram -layer M5 {*}[strap GRID_MACRO_M5]
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# ----------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PNR_DIR)/2_pdn.odb
