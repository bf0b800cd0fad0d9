# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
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

# Procedures for the change's edits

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

# Each cell is in the slow and the fast library, and the first one serves
proc lib_cell {inst} {
    lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0
}

proc is_buffer {inst} {
    set cell [lib_cell $inst]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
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

# Nets of one signal's buffer tree: up from a net through buffers to the root, then down
proc tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set source [driver $net]
        if {$source eq "" || ![is_buffer [$source getInst]] ||
            [get_property [lib_cell [$source getInst]] is_inverter]} { return $net }
        set inputs [lmap iterm [[$source getInst] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set net [[lindex $inputs 0] getNet]
    }
    error "$::change: no root above [$net getName] within 32 buffers"
}

proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [loads [lindex $nets $index]] {
            set inst [$iterm getInst]
            if {![is_buffer $inst] || [get_property [lib_cell $inst] is_inverter]} continue
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
            }
        }
    }
    return $nets
}

# The net of a tree with a free slot under the fanout limit nearest a place, a leaf of the
# tree where asked
set fanout_limit 8
proc free_slot {nets place {leaves_only 0}} {
    set best ""
    set best_distance inf
    foreach net $nets {
        set sinks [loads $net]
        if {[llength $sinks] >= $::fanout_limit} continue
        if {$leaves_only && [llength [lmap iterm $sinks { if {[is_buffer [$iterm getInst]]} { set iterm } else continue }]]} continue
        set source [driver $net]
        if {$source eq ""} continue
        set distance [distance [location [$source getInst]] $place]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    return $best
}

# Metal revision: each bit's read net moves between the tie-high and tie-low cell of its pair
proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "$::change: [$inst getName] has no output"
}

proc step_revision {from to} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[string match *u_metal_revision.g_bit* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] != 16} { error "$::change: [llength $cells] metal revision tie cells, not 16" }

    # The database keeps the escapes of the bit's brackets in the cell names
    set pairs {}
    foreach inst $cells {
        if {![regexp {g_bit\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
            error "$::change: [$inst getName] names no bit"
        }
        dict set pairs $bit [expr {[string match *tiehi* [[$inst getMaster] getName]] ? "high" : "low"}] $inst
    }

    set stepped {}
    for {set bit 0} {$bit < 8} {incr bit} {
        if {![dict exists $pairs $bit] || [dict size [dict get $pairs $bit]] != 2} {
            error "$::change: revision bit $bit has no tie-high and tie-low pair"
        }
        set pair [dict get $pairs $bit]
        set was [expr {($from >> $bit) & 1 ? "high" : "low"}]
        set now [expr {($to >> $bit) & 1 ? "high" : "low"}]
        set old [tie_output [dict get $pair $was]]
        set new [tie_output [dict get $pair $now]]
        if {[$old getNet] eq "NULL" || ![llength [loads [$old getNet]]]} {
            error "$::change: revision bit $bit is not driven by its tie-$was cell on the base"
        }
        if {$was eq $now} continue

        # The loads' net changes driver; the other cell's own net, if it has one, goes to the old driver
        set read_net [$old getNet]
        set spare_net [$new getNet]
        reconnect $old NULL
        reconnect $new $read_net
        if {$spare_net ne "NULL"} { reconnect $old $spare_net }
        lappend stepped "$bit:$was>$now"
    }
    note revision_step "$from to $to, bits [join $stepped { }]"
}

# Scan chain lists: index, scan input, scan output, flop count, length and the flops in order
proc read_chains {path} {
    set chains {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 6 || [llength [lindex $line 5]] != [lindex $line 3]} {
            error "$::change: unread chain line [string range $line 0 60]"
        }
        lappend chains $line
    }
    close $channel
    return $chains
}

proc write_chains {path what chains} {
    set channel [open $path w]
    puts $channel "# Generated by eco/$::change/edits.tcl from $::env(SCAN_CHAINS), $what"
    foreach chain $chains { puts $channel [list {*}$chain] }
    close $channel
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

# Cloned registers, for the equivalence of a netlist with each clone folded back into its register
set channel [open $out.clones.txt w]
puts $channel "# Generated by eco/change.tcl: clone and register"
close $channel
proc clone_of {clone register} {
    set channel [open $::out.clones.txt a]
    puts $channel "[$clone getName] [$register getName]"
    close $channel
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

# Edits only change connections, and the router mends antennas by a change of layers alone
# (CHANGE_ROUTE_ARGS), since a diode or a buffer would change the base layers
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

# Special wires of the supply nets, which no change may touch: the grid's Metal1 rails and
# Metal5 stripes share their layers with signal wires, so the frozen layers cannot hold them
proc supply_wires {} {
    set shapes {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set layer [[$box getTechLayer] getName]
                } elseif {[$box getTechVia] ne "NULL"} {
                    set layer [[$box getTechVia] getName]
                } else {
                    set layer [[$box getBlockVia] getName]
                }
                lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    return [lsort $shapes]
}

proc check_supply {step} {
    set now [supply_wires]
    if {$now ne $::supply_before} {
        set gone [lmap shape $::supply_before { if {$shape ni $now} { set shape } else continue }]
        set added [lmap shape $now { if {$shape ni $::supply_before} { set shape } else continue }]
        error "$::change: $step changed the supply wires ([llength $gone] shapes gone, [llength $added] added): [lrange [concat $gone $added] 0 2]"
    }
}
set supply_before [supply_wires]
note supply_shapes [llength $supply_before]

global_route -start_incremental
source $::env(CHANGE_EDITS)
check_cells "the edits"
check_supply "the edits"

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
    -top_routing_layer $MAX_ROUTING_LAYER {*}$::env(CHANGE_ROUTE_ARGS) -verbose 1
check_cells "routing and its antenna cure"
check_supply "routing and its antenna cure"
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
