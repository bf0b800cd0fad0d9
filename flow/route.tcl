# Global route with repair, antennas, detailed route and fill

source $::env(KIT_SETUP)
foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] { read_liberty $lib }
read_db $::env(BUILD)/4_cts.odb

# Functional and shift modes, each at the slow and the fast corner, behind the built tree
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

set reports $::env(BUILD)/5_route
set start [clock seconds]
set record {}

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
source $::env(LAYER_RC_TABLE)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# Global route. Metal1 carries the rails and the cells' pins, and a crowded Metal2 slows the
# detailed router most, so the lower layers keep the most room in hand.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing
set record [concat $record [stage_record global_unrepaired]]

# Repair with the global-route margin, the routes following each change. Slew and load keep 20%
# in hand for the difference between these estimates and extraction. Hold repair alone may take
# the delay cells.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.25
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.1
set_dont_use $delay_cells

# A buffer at every port that switches. Synthesis gave some inputs none, and repair can hang
# logic on a port net beside its buffer.
set port_buffer [lindex [lsort -real -index 0 [lmap cell [get_lib_cells *] {
    if {![get_property $cell is_buffer] || [get_property $cell dont_use]} continue
    list [get_property $cell area] [get_name $cell]
}]] 0 1]
set_mode func
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set diodes [masters CORE_ANTENNACELL]
set buffered 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {$name in $clock_sources || [sta::pin_case_logic_value $pin] ne "X"} continue
    set logic {}
    set buffers 0
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        if {[get_property $other is_port]} continue
        set cell [get_property [get_cells -of_objects $other] ref_name]
        if {$cell in $diodes} continue
        if {[get_property [lindex [get_lib_cells $cell] 0] is_buffer]} { incr buffers } else { lappend logic $other }
    }
    if {[get_property $port direction] eq "input" && [llength $logic]} {
        insert_buffer -buffer_cell $port_buffer -load_pins $logic -buffer_name port_buffer -net_name port_net
        incr buffered
    } elseif {[get_property $port direction] eq "output" && ([llength $logic] || $buffers != 1)} {
        insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer -net_name port_net
        incr buffered
    }
}
puts "ports: $buffered port buffers added"
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing
set record [concat $record [stage_record global] [area_record global]]
set correlation_scene [sta::find_scene func_slow]
set estimated [net_wire_capacitances $correlation_scene]

# Antennas, with room in hand for the wires that detailed routing makes longer
repair_antennas [lindex [masters CORE_ANTENNACELL] 0] -ratio_margin 30
check_antennas -report_file $reports.antenna_global.rpt

write_db $::env(BUILD)/5_1_grt.odb
write_def $::env(BUILD)/5_1_grt.def
lappend record global_runtime_s [expr {[clock seconds] - $start}]

detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
lappend record router_violations [count_violations $reports.drc.rpt]

# Fill from the kit's spacers without the decap cells, which break M1.b
set fillers [lsearch -all -inline -not [masters CORE_SPACER] *decap*]
filler_placement $fillers
global_connect
check_placement -verbose
drt::check_drc -output_file $reports.drc_filled.rpt
lappend record filled_violations [count_violations $reports.drc_filled.rpt]
lappend record antenna_violations [check_antennas -report_file $reports.antenna.rpt]

write_db $::env(BUILD)/5_route.odb
write_def $::env(BUILD)/5_route.def
file copy -force $::env(BUILD)/5_route.odb $::env(BUILD)/final.odb
file copy -force $::env(BUILD)/5_route.def $::env(BUILD)/final.def
write_verilog -remove_cells $fillers $::env(BUILD)/final.v
lappend record route_runtime_s [expr {[clock seconds] - $start}]

# Routed timing from extraction with the kit's rules
extract_parasitics -ext_model_file $KIT_ROOT/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $reports.spef
read_spef $reports.spef
set record [concat $record [stage_record routed]]

# Layer RC correlation of the estimate at global route with this extraction
set record [concat $record [rc_record $estimated $correlation_scene $reports.rc_nets.tsv]]
lappend record rc_wns_error_ns [format %.3f [expr {[dict get $record global_wns_ns] - [dict get $record routed_wns_ns]}]]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -scenes $scene -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports.$scene.max.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports.$scene.min.rpt
}
lappend record runtime_s [expr {[clock seconds] - $start}]
write_record $reports.summary.txt route.tcl $record
