# Power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 over the SRAMs

source $::env(KIT_SETUP)
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_db $::env(BUILD)/2_scan.odb

# Supplies: the SRAMs' array and periphery supplies both join VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid. TopMetal2 straps are 10 um wide, so VDD and VSS keep 35 um apart, well over the
# 5 um that the kit asks of wide lines running side by side.
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 41.0 -pitch 90.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 35.0 -pitch 90.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 stripes across the upright Metal4 supply pins, up to TopMetal1
set srams [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getMaster] getName
}]]
define_pdn_grid -macro -name sram -cells $srams -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "grid: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected} { error "$unconnected supply pins are not connected" }

write_db $::env(BUILD)/2_pdn.odb
write_def $::env(BUILD)/2_pdn.def
