# Metal-only change on the signed-off layout: the change's own edits, then the touched nets routed again

source $::env(KIT_SETUP)
foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] { read_liberty $lib }
read_db $::env(BASE)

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
source [file join [file dirname [info script]] .. flow stage_margins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set change $::env(CHANGE)
set out [file join $::env(CHANGE_DIR) $change]
set scenes [lmap scene [sta::scenes] { $scene name }]
set start [clock seconds]
set record {}

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
source $::env(LAYER_RC_TABLE)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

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

# Helpers for the change's edits

proc location {inst} {
    set box [$inst getBBox]
    list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc centre {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 0 }]] / $count}] \
        [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    expr {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# Spares whose outputs load nothing, optionally of one master prefix
proc free_spares {{prefix ""}} {
    set free {}
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || ![string match $prefix* [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]]} { set used 1 }
        }
        if {!$used} { lappend free $inst }
    }
    return $free
}

# A connection change that dont_touch would refuse: the mark is lifted for the edit and set again
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    set nets [lsearch -all -inline -not [list [$iterm getNet] $net] NULL]
    set held_nets [lmap other $nets { if {[$other isDoNotTouch]} { set other } else continue }]
    $inst setDoNotTouch 0
    foreach other $held_nets { $other setDoNotTouch 0 }
    $iterm disconnect
    if {$net ne "NULL"} { $iterm connect $net }
    $inst setDoNotTouch $held
    foreach other $held_nets { $other setDoNotTouch 1 }
}

# Worst setup and hold slack of the paths that a find_timing_paths selection gives, by scene,
# before the edits and again on the routed change
set watched {}
proc slacks {selection} {
    set values {}
    foreach scene $::scenes {
        foreach side {max min} {
            set worst ""
            foreach end [find_timing_paths {*}$selection -path_delay $side -scenes $scene -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend values [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
        }
    }
    return $values
}

proc watch {label selection} {
    lappend ::watched [list $label $selection [slacks $selection]]
}

proc note {key value} {
    lappend ::record $key $value
    puts "$::change: $key $value"
}

# Parasitics of the base, from our own extraction with the kit's rules
set rules $KIT_ROOT/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out.base.spef
read_spef $out.base.spef
set record [concat $record [stage_record base]]

# Cells and connections before the edits
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
foreach inst [$block getInsts] { set before([$inst getName]) [cell_state $inst] }
foreach net [$block getNets] {
    set pins_before([$net getName]) [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
}
set nets_before [llength [$block getNets]]

# Edits only change connections; a layer change alone mends antennas, since a diode or a
# buffer would change the base layers
proc check_cells {step} {
    set problems {}
    set insts [$::block getInsts]
    if {[llength $insts] != [array size ::before]} {
        lappend problems "[llength $insts] instances, not [array size ::before]"
    }
    foreach inst $insts {
        set name [$inst getName]
        if {![info exists ::before($name)]} {
            lappend problems "$name is new"
        } elseif {[cell_state $inst] ne $::before($name)} {
            lappend problems "$name changed from {$::before($name)} to {[cell_state $inst]}"
        }
    }
    if {[llength $problems]} {
        error "$::change: $step changed cells, which a metal-only change must not: [lrange $problems 0 4]"
    }
}

global_route -start_incremental
source $::env(CHANGE_EDITS)
check_cells "the edits"

# Nets whose pins changed are routed anew
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists pins_before($name)] ||
        [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]] ne $pins_before($name)} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
note nets_added [expr {[llength [$block getNets]] - $nets_before}]
note nets_rerouted [dict size $touched]

detailed_route -output_drc $out.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -bridge_antennas -verbose 1
check_cells "routing and its antenna cure"
note router_violations [count_violations $out.drc.rpt]
drt::check_drc -output_file $out.drc_check.rpt
note checked_violations [count_violations $out.drc_check.rpt]
note antenna_violations [check_antennas -report_file $out.antenna.rpt]

# Routed length of every touched net
set channel [open $out.nets.tsv w]
puts $channel "# Generated by eco/change.tcl: routed length of each net that the change touched"
puts $channel "net\trouted_um\tpins"
dict for {name net} $touched {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    puts $channel [format "%s\t%.1f\t%d" $name $length [llength [$net getITerms]]]
}
close $channel

# Outputs are written ahead of extraction, which drops the router's patches
set fillers [lsearch -all -inline -not [masters CORE_SPACER] *decap*]
write_db $out.odb
write_def $out.def
write_verilog -remove_cells $fillers $out.v

extract_parasitics -ext_model_file $rules
write_spef $out.spef
read_spef $out.spef
set record [concat $record [stage_record $change]]

# Touched paths before and after
set channel [open $out.timing.txt w]
puts $channel "# Generated by eco/change.tcl: worst setup and hold slack in ns of the touched paths, before and after"
puts $channel [format "%-18s %-11s %8s %8s %8s %8s" item scene setup_was setup_now hold_was hold_now]
foreach item $watched {
    lassign $item label selection was
    set now [slacks $selection]
    foreach scene $scenes {setup_was hold_was} $was {setup_now hold_now} $now {
        puts $channel [format "%-18s %-11s %8s %8s %8s %8s" $label $scene $setup_was $setup_now $hold_was $hold_now]
    }
}
close $channel

foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $out.$scene.max.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $out.$scene.min.rpt
}
lappend record runtime_s [expr {[clock seconds] - $start}]
set channel [open $out.summary.txt w]
puts $channel "# Generated by eco/change.tcl with eco/$change/edits.tcl"
foreach {key value} $record { puts $channel "$key $value" }
close $channel
