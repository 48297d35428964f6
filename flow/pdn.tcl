# ----------------------------------------------------------------------
# pdn.tcl
# Power grid of frevo_tnr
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

# Straps
# M5 runs at half the platform's pitch. At 5.4 um the rails and their via
# stacks up to M5 took most of the static drop under the SAD logic.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000

# Mesh, no signal above M7
# M8 and M9 are at the deck's largest width and its wide-metal spacing, since
# their drop between bumps dominated at 1.6 um on a 10.8 um pitch. The pitch
# divides the bump steps (25 um in a row, 50 um between rows), so all bumps of
# a rail move by the same amount onto their crossings and stay 50 um apart.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.125 -pitch 6.25  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.125 -pitch 6.25  -offset 2.000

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
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PNR_DIR)/2_pdn.odb
