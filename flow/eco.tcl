# Timing ECO on the routed layout: repair of the last setup and hold misses, routed incrementally

source $::env(KIT_SETUP)
foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] { read_liberty $lib }
read_db $::env(BUILD)/final.odb

set modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
foreach {mode sdc} $modes { set_mode $mode }
foreach {mode sdc} $modes {
    define_scene ${mode}_slow -mode $mode -liberty $SLOW_LIB_FILES
    define_scene ${mode}_fast -mode $mode -liberty $FAST_LIB_FILES
}
set ::clock_tree_built 1
foreach {mode sdc} $modes {
    set_mode $mode
    read_sdc $sdc
}
source [file join [file dirname [info script]] stage_margins.tcl]

set block [ord::get_db_block]
set reports $::env(BUILD)/6_eco
set start [clock seconds]

proc masters {type} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq $type} { lappend names [$master getName] }
        }
    }
    return [lsort $names]
}

proc count_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
# Wire estimate from the layer values fitted to extraction of this block
source $::env(LAYER_RC_TABLE)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# Parasitics of a sign-off run where ECO_SPEF_DIR names its folder of them, one file a corner,
# else our own extraction with the kit's rules
if {[info exists ::env(ECO_SPEF_DIR)]} {
    foreach corner {slow fast} {
        set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/*$corner*.spef]
        if {[llength $spef] != 1} { error "no single $corner parasitics file in $::env(ECO_SPEF_DIR): $spef" }
        foreach mode {func shift} { read_spef -corner ${mode}_$corner [lindex $spef 0] }
    }
} else {
    extract_parasitics -ext_model_file $KIT_ROOT/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $reports.before.spef
    read_spef $reports.before.spef
}
set record [stage_record eco_start]

# Cells and connections before the edits, to find what the repair touched
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

remove_fillers
global_route -start_incremental

# Slew and load with 15% in hand, since the sign-off extraction takes 12% more capacitance at the
# slow corner than these nominal rules. Then setup down to zero slack, and hold with a margin of
# 0.05 ns, which is enough on extracted wires. Hold repair may take the delay cells, which are
# barred from everything else.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.0
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.05
set_dont_use $delay_cells

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![info exists before($name)]} continue
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $before($name)} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed or moved are routed anew
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] &&
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] eq $before($name)} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists pins_before($name)] ||
        [lsort [lmap iterm [$net getITerms] { $iterm getName }]] ne $pins_before($name)} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
lappend record eco_cells_changed $changed
lappend record eco_nets_rerouted [dict size $touched]

# Rerouted nets can break antenna rules again, so antennas are mended ahead of the route
repair_antennas [lindex [masters CORE_ANTENNACELL] 0] -ratio_margin 30
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
lappend record router_violations [count_violations $reports.drc.rpt]

set fillers [lsearch -all -inline -not [masters CORE_SPACER] *decap*]
filler_placement $fillers
global_connect
check_placement -verbose
drt::check_drc -output_file $reports.drc_filled.rpt
lappend record filled_violations [count_violations $reports.drc_filled.rpt]
lappend record antenna_violations [check_antennas -report_file $reports.antenna.rpt]

write_db $::env(BUILD)/6_eco.odb
write_def $::env(BUILD)/6_eco.def
write_verilog -remove_cells $fillers $::env(BUILD)/6_eco.v

extract_parasitics -ext_model_file $KIT_ROOT/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $reports.spef
read_spef $reports.spef
set record [concat $record [stage_record eco] [area_record eco]]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -scenes $scene -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports.$scene.max.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports.$scene.min.rpt
}
lappend record runtime_s [expr {[clock seconds] - $start}]
write_record $reports.summary.txt eco.tcl $record
