# Stage records of timing, area, clocks and layer RC, and the table of stage margins

# Setup and hold at every corner, as key and value pairs
proc stage_record {stage} {
    set record {}
    foreach {side key} {max "" min hold_} {
        set worst [sta::worst_slack -$side]
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            lappend record ${stage}_${key}wns_${scene}_ns [format %.3f [sta::worst_slack -$side -scene $scene]]
        }
        lappend record ${stage}_${key}wns_ns [format %.3f $worst]
        lappend record ${stage}_${key}tns_ns [format %.3f [sta::total_negative_slack -$side]]
        lappend record ${stage}_${key}violations [sta::endpoint_violation_count $side]
    }
    return $record
}

# Arrival of the clock at every register and macro clock pin, midway between early and late, by
# corner: the spread is the skew that the specification limits, the latest the insertion delay
proc clock_record {clock scenes} {
    set record {}
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {$clock in [lmap other [get_property $pin clocks] { get_name $other }]} { lappend pins $pin }
    }
    set head "([get_name [get_clocks $clock]] ^) r "
    foreach scene $scenes {
        set arrivals {}
        set missing 0
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                incr missing
                continue
            }
            lappend arrivals [expr {($early + $late) / 2}]
        }
        if {$missing} { error "$missing clock pins of $clock have no arrival in scene $scene" }
        set arrivals [lsort -real $arrivals]
        lappend record ${clock}_skew_${scene}_ns [format %.3f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        lappend record ${clock}_insertion_${scene}_ns [format %.3f [lindex $arrivals end]]
        lappend record ${clock}_earliest_${scene}_ns [format %.3f [lindex $arrivals 0]]
    }
    lappend record ${clock}_sinks [llength $pins]
    return $record
}

# Standard cells without fill, macros, and their share of the core
proc area_record {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    list ${stage}_cells $cells ${stage}_cell_area_um2 [format %.0f $cell_area] \
        ${stage}_utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# Capacitance of every net in pF, by name
proc net_capacitances {scene} {
    set capacitances {}
    foreach net [get_nets *] {
        dict set capacitances [get_full_name $net] [expr {1e12 * [sta::Net_capacitance $net $scene max]}]
    }
    return $capacitances
}

# Estimated against extracted capacitance on every net whose routed wire is over 50 um: the
# median and 95th percentile of the error, and the median with its sign
proc rc_record {estimated scene} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set errors {}
    foreach net [get_nets *] {
        set name [get_full_name $net]
        set wire [[sta::sta_to_db_net $net] getWire]
        if {![dict exists $estimated $name] || $wire eq "NULL" || [$wire getLength] <= 50 * $dbu} continue
        set extracted [expr {1e12 * [sta::Net_capacitance $net $scene max]}]
        if {$extracted > 0} { lappend errors [expr {100 * ([dict get $estimated $name] / $extracted - 1)}] }
    }
    set errors [lsort -real $errors]
    set sizes [lsort -real [lmap error $errors { expr {abs($error)} }]]
    list rc_nets [llength $errors] \
        rc_cap_error_median_pct [format %.1f [lindex $sizes [expr {[llength $sizes] / 2}]]] \
        rc_cap_error_p95_pct [format %.1f [lindex $sizes [expr {int(0.95 * [llength $sizes])}]]] \
        rc_cap_bias_median_pct [format %.1f [lindex $errors [expr {[llength $errors] / 2}]]]
}

# Wire length of a routed net on each layer, in um
proc layer_lengths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lengths {}
    set points {}
    set last {}
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step == $::odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$step == $::odb::dbWireDecoder_JUNCTION || $step == $::odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set last [dict get $points [$decoder getJunctionValue]]
        } elseif {$step == $::odb::dbWireDecoder_POINT || $step == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$step == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $last]} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths $layer $length
            }
            set last $point
            dict set points [$decoder getJunctionId] $point
        } elseif {$step == $::odb::dbWireDecoder_VIA || $step == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
            dict set points [$decoder getJunctionId] $last
        }
    }
    odb::delete_dbWireDecoder $decoder
    dict map {layer length} $lengths { expr {double($length) / $dbu} }
}

# Capacitance per um of each signal layer in pF, fitted by least squares to the extracted wire
# capacitance of every routed net over 50 um, written as set_layer_rc and set_wire_rc lines with
# the technology's resistance. Net capacitance counts coupling as ground, as timing does.
proc write_layer_fit {path scene} {
    set block [ord::get_db_block]
    set layers [lmap layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 5} continue
        $layer getName
    }]
    set size [llength $layers]
    for {set i 0} {$i < $size} {incr i} {
        lappend normal [lrepeat [expr {$size + 1}] 0.0]
    }
    set totals [dict create signal {} clock {}]
    set nets 0
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        set wire [$db_net getWire]
        if {$wire eq "NULL"} continue
        set lengths [layer_lengths $wire]
        set kind [expr {[$db_net getSigType] eq "CLOCK" ? "clock" : "signal"}]
        dict for {layer length} $lengths {
            set sum [expr {[dict exists $totals $kind $layer] ? [dict get $totals $kind $layer] : 0.0}]
            dict set totals $kind $layer [expr {$sum + $length}]
        }
        if {[tcl::mathop::+ 0.0 {*}[dict values $lengths]] <= 50} continue
        set row [lmap layer $layers { expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0} }]
        lappend row [expr {1e12 * [sta::Net_wire_capacitance $net $scene max]}]
        for {set i 0} {$i < $size} {incr i} {
            for {set j 0} {$j <= $size} {incr j} {
                lset normal $i $j [expr {[lindex $normal $i $j] + [lindex $row $i] * [lindex $row $j]}]
            }
        }
        incr nets
    }

    # Gaussian elimination; a layer without wire keeps no equation of its own
    for {set i 0} {$i < $size} {incr i} {
        if {[lindex $normal $i $i] == 0} { lset normal $i $i 1.0 }
        for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
            set factor [expr {[lindex $normal $k $i] / [lindex $normal $i $i]}]
            for {set j $i} {$j <= $size} {incr j} {
                lset normal $k $j [expr {[lindex $normal $k $j] - $factor * [lindex $normal $i $j]}]
            }
        }
    }
    set capacitance [lrepeat $size 0.0]
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum [lindex $normal $i $size]
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - [lindex $normal $i $j] * [lindex $capacitance $j]}]
        }
        lset capacitance $i [expr {$sum / [lindex $normal $i $i]}]
    }

    # Resistance per um from the sheet resistance and the width of each layer, in kohm as the
    # timing libraries count it
    set channel [open $path w]
    puts $channel "# Generated by flow/route.tcl: capacitance fitted to the extraction of $nets nets over 50 um"
    foreach layer $layers value $capacitance {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set width [expr {double([$tech_layer getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        set resistance($layer) [expr {[$tech_layer getResistance] / $width / 1000.0}]
        set fitted($layer) [expr {max($value, 0.0)}]
        puts $channel [format "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" \
            $layer $resistance($layer) $fitted($layer)]
    }
    foreach kind {signal clock} {
        set length 0.0
        set r 0.0
        set c 0.0
        dict for {layer part} [dict get $totals $kind] {
            if {![info exists fitted($layer)]} continue
            set length [expr {$length + $part}]
            set r [expr {$r + $part * $resistance($layer)}]
            set c [expr {$c + $part * $fitted($layer)}]
        }
        if {$length > 0} {
            puts $channel [format "set_wire_rc -%s -resistance %.4e -capacitance %.4e" $kind \
                [expr {$r / $length}] [expr {$c / $length}]]
        }
    }
    close $channel
}

proc write_record {path generator record} {
    set channel [open $path w]
    puts $channel "# Generated by flow/$generator"
    foreach {key value} $record { puts $channel "$key $value" }
    close $channel
    puts [join [lmap {key value} $record { format "%-34s %s" $key $value }] \n]
}

# Run on its own, the margin table of one run
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    if {[llength $::argv] != 1} {
        puts stderr "usage: tclsh flow/stage_margins.tcl BUILD_DIR"
        exit 2
    }
    set build [lindex $::argv 0]

    # Every value that the table needs must be in its record, or the table can't be made
    set values {}
    foreach stage {4_cts 5_route} {
        set path [file join $build $stage.summary.txt]
        if {![file isfile $path]} {
            puts stderr "stage_margins: no record $path"
            exit 2
        }
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            if {$line eq "" || [string index $line 0] eq "#"} continue
            if {[llength $line] != 2} {
                puts stderr "stage_margins: unreadable line in $path: $line"
                exit 2
            }
            dict set values {*}$line
        }
        close $channel
    }

    # Stage, its margin, the slack it closed with, and the slack at the start of the next stage
    set stages {
        placement  0.80 placement_wns_ns tree_unrepaired_wns_ns
        tree       0.50 tree_wns_ns      global_unrepaired_wns_ns
        global     0.25 global_wns_ns    routed_wns_ns
    }
    set lines [list "# Generated by flow/stage_margins.tcl from the records of $build" \
        [format "%-10s %7s %10s %6s %10s %6s" stage margin closed met next held]]
    set missed 0
    foreach {stage margin closed next} $stages {
        foreach key [list $closed $next] {
            if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
                puts stderr "stage_margins: the records have no number for $key"
                exit 2
            }
        }
        set met [expr {[dict get $values $closed] >= $margin ? "yes" : "no"}]
        set held [expr {[dict get $values $next] >= 0.0 ? "yes" : "no"}]
        if {$met eq "no" || $held eq "no"} { incr missed }
        lappend lines [format "%-10s %7.2f %10.3f %6s %10.3f %6s" $stage $margin \
            [dict get $values $closed] $met [dict get $values $next] $held]
    }
    set channel [open [file join $build stage_margins.txt] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    exit [expr {$missed ? 1 : 0}]
}
