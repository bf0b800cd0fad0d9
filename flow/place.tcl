# Placement: global placement, scan stitching, repair and legalization, then slow-corner timing

source $::env(KIT_SETUP)
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_db $::env(BUILD)/2_pdn.odb
read_sdc $::env(SDC)
source $::env(BUILD)/2_regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD)/3_place

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Wire estimate from the layer values fitted to extraction of this block
source $::env(LAYER_RC_TABLE)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# Synthesis buffered without places, and repair buffers again once cells have them. Buffers
# that drive ports stay, because removing one joins its port to the net behind it.
set buffers {}
foreach inst [$block getInsts] {
    if {![string match *_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getBTerms]] == 0} { lappend buffers [$inst getName] }
}
if {[llength $buffers]} { remove_buffers $buffers }

# First global placement, with the scan pins still open
set density 0.70
global_placement -density $density

# Scan chains by location on the first placement
source [file join [file dirname [info script]] scan_stitch.tcl]

# Ties next to their loads. The metal revision's tie pairs are dont_touch, so the repair leaves
# both cells of each bit where a change of wiring can reach them.
foreach inst [$block getInsts] {
    if {[string match *tie* [[$inst getMaster] getName]] && [string match *revision* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[string match *tie* $master]} {
        set output [get_lib_pins -of_objects [get_lib_cells $master] -filter "direction == output"]
        repair_tie_fanout -separation 1.0 $master/[get_name $output]
    }
}

# Second global placement, timing driven, from the first
global_placement -incremental -timing_driven -density $density

# Spare cells and the revision pairs, fixed for every later stage
source [file join [file dirname [info script]] spares.tcl]

# Region densities: cell area by centre over the free area of each region
foreach region [array names region_bounds] { set region_cells($region) 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set bbox [$inst getBBox]
    set x [expr {double([$bbox xCenter]) / $dbu}]
    set y [expr {double([$bbox yCenter]) / $dbu}]
    foreach region [array names region_bounds] {
        lassign $region_bounds($region) x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set region_cells($region) [expr {$region_cells($region) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
}
set density_report {}
foreach region {west middle east} {
    lappend density_report [format "density %-6s %5.1f%% after global placement (%.0f of %.0f um2)" $region \
        [expr {100 * $region_cells($region) / $region_free($region)}] $region_cells($region) $region_free($region)]
}
puts [join $density_report \n]

# Port buffers: every switching port meets a buffer, so its load and drive are the
# buffer's and not those of the logic behind it
buffer_ports -inputs -outputs

# Repair: design rules with headroom for routed wires, then setup with the placement margin
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.8

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supplies of the cells that placement added
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "$unconnected supply pins are not connected" }
foreach net {VDD VSS} { check_power_grid -net $net }

# Slow-corner timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports.paths.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.rules.rpt

# Worst read path of each SRAM port, from its clock pin
set macro_report [open $reports.macros.rpt w]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach clock [get_pins -of_objects $macro -filter "name =~ *_CLK"] {
        foreach path [find_timing_paths -path_delay max -from $clock -group_path_count 1] {
            puts $macro_report [format "%-46s %-5s slack %6.3f ns to %s" [get_full_name $macro] [get_name $clock] \
                [get_property $path slack] [get_full_name [$path endpoint]]]
        }
    }
}
close $macro_report

set core [$block getCoreArea]
set area 0.0
set scan_flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
    if {[$inst findITerm GATE] ne "NULL"} { incr gates }
}
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set summary [open $reports.summary.txt w]
puts $summary "# Generated by flow/place.tcl"
puts $summary "instances [llength [$block getInsts]]"
puts $summary "scan_flops $scan_flops"
puts $summary "clock_gates $gates"
puts $summary [format "utilization_pct %.2f" [expr {100 * $area / ([$core dx] * [$core dy] / $dbu / $dbu)}]]
puts $summary [format "spare_utilization_pct %.2f" [expr {100 * $spare_area * $dbu * $dbu / ([$core dx] * [$core dy])}]]
puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "worst_path [get_full_name [$worst startpoint]] -> [get_full_name [$worst endpoint]]"
puts $summary [join $density_report \n]
close $summary
puts [exec cat $reports.summary.txt]

write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
