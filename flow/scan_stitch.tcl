# Scan chains stitched by location on the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {object} {
    set box [$object getBBox]
    list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]
}

proc bit {name} {
    if {![regexp {\[(\d+)\]$} $name -> index]} { error "$name is no bus bit" }
    return $index
}

# Buffers by size, the smallest first
set buffers [lmap entry [lsort -real -index 0 [lmap cell [get_lib_cells *] {
    if {![get_property $cell is_buffer] || [get_property $cell dont_use]} continue
    list [get_property $cell area] [get_name $cell]
}]] { lindex $entry 1 }]
set port_buffer [[ord::get_db] findMaster [lindex $buffers 0]]

proc new_buffer {master name x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc buffer_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    list $input $output
}

# Scan flops are the cells with a scan data and a scan enable pin; a clock gate has the enable only
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { lappend flops $inst }
}
if {![llength $flops]} { error "no scan flops to stitch" }

# Clock domain of each flop in functional mode. All of them shift on clk, but flops of another
# clock are kept together at the start of their chain, so that a chain crosses between clock
# trees once at most and hold repair has few paths to mend there, and so that no scan output,
# which func times on clk, shows a flop of another clock.
set domain_size {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach cell [all_registers -cells -clock $clock] { set domain([[sta::sta_to_db_inst $cell] getName]) $name }
    dict incr domain_size $name 0
}
foreach inst $flops {
    set name [$inst getName]
    if {![info exists domain($name)]} { set domain($name) none }
    dict incr domain_size $domain($name)
}
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]
puts "scan: [llength $flops] flops by clock: $domain_size"

# A synchronizer's first stage takes its data through no logic from another domain, a port or a
# tie, and must never drive a scan output
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 1 }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {![llength $inputs]} { return 1 }
        if {[$driver findITerm SCD] ne "NULL"} {
            return [expr {$::domain([$driver getName]) ne $::domain([$inst getName])}]
        }
        if {[llength $inputs] != 1 || ![get_property [get_lib_cells [[$driver getMaster] getName]] is_buffer]} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

set first_stages {}
foreach inst $flops {
    if {[first_stage $inst]} { lappend first_stages [$inst getName] }
}
puts "scan: [llength $first_stages] first stages of synchronizers: [lrange $first_stages 0 19]"

# A flop that loads a memory output, through buffers at most, holds an unknown value after
# reset until the memory is written and read, so it must not end a chain either: in func its
# output would show at a scan output
proc loads_memory {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[[$driver getMaster] isBlock]} { return 1 }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1 || ![get_property [get_lib_cells [[$driver getMaster] getName]] is_buffer]} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

set unfit_ends $first_stages
foreach inst $flops {
    if {[loads_memory $inst]} { lappend unfit_ends [$inst getName] }
}
puts "scan: [expr {[llength $unfit_ends] - [llength $first_stages]}] flops load a memory output"
foreach inst $flops {
    if {$domain([$inst getName]) ne $main_domain} { lappend unfit_ends [$inst getName] }
}
set unfit_ends [lsort -unique $unfit_ends]

# Ports of each chain, matched to the bands from the bottom up in the order of their scan inputs
set inputs [lsort -dictionary [lmap port [get_ports scan_in*] { get_name $port }]]
set outputs [lsort -dictionary [lmap port [get_ports scan_out*] { get_name $port }]]
set chains [llength $inputs]
if {$chains == 0 || [llength $outputs] != $chains} {
    error "[llength $inputs] scan inputs and [llength $outputs] scan outputs"
}
set ports [lsort -real -index 0 [lmap input $inputs {
    list [lindex [location [$block findBTerm $input]] 1] $input scan_out\[[bit $input]\]
}]]

# Bands of equal count by height, each a snake of columns from west to east. A column as wide as
# the root of three times the band's area per flop gives the shortest chain.
set flops [lsort -real -index 1 [lmap inst $flops { concat [location $inst] $inst }]]
set scan_enable_loads {}
set chain_report {}
set total_length 0.0
set moved_ends 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * [llength $flops] / $chains}] \
        [expr {($chain + 1) * [llength $flops] / $chains - 1}]]
    set xs [lsort -real [lmap flop $band { lindex $flop 0 }]]
    set ys [lsort -real [lmap flop $band { lindex $flop 1 }]]
    set area [expr {max(1.0, ([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0]))}]
    set width [expr {sqrt(3.0 * $area / [llength $band])}]
    set order {}
    foreach group {other main} {
        set members {}
        foreach flop $band {
            lassign $flop x y inst
            if {($domain([$inst getName]) eq $main_domain) != ($group eq "main")} continue
            set column [expr {int(($x - [lindex $xs 0]) / $width)}]
            lappend members [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
        set members [lsort -integer -index 0 [lsort -real -index 1 $members]]
        set order [concat $order [lmap member $members { lindex $member 2 }]]
    }

    # The last flop that is neither a first stage, a memory capture nor of another clock moves
    # to the end
    if {[[lindex $order end] getName] in $unfit_ends} {
        for {set last [expr {[llength $order] - 2}]} {$last >= 0} {incr last -1} {
            if {[[lindex $order $last] getName] ni $unfit_ends} break
        }
        if {$last < 0} { error "chain $chain has no flop fit to end it" }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        incr moved_ends
    }

    lassign [lindex $ports $chain] port_y input output

    # Scan input through a buffer at its port
    set port [$block findBTerm $input]
    lassign [buffer_pins [new_buffer $port_buffer scan_in_buffer_[bit $input] {*}[location $port]]] from to
    $from connect [$port getNet]
    set previous [odb::dbNet_create $block scan_in_net_[bit $input]]
    $to connect $previous

    set length 0.0
    lassign [location $port] last_x last_y
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        lappend scan_enable_loads [$inst findITerm SCE]
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            $q connect $previous
        }
        lassign [location $inst] x y
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y] last_x last_y
    }

    # Scan output through a buffer of its own. The tie that held it low, with any buffers
    # between, goes once nothing else reads it.
    set port [$block findBTerm $output]
    set old [$port getNet]
    set net [odb::dbNet_create $block scan_out_net_[bit $output]]
    $port disconnect
    $port connect $net
    lassign [buffer_pins [new_buffer $port_buffer scan_out_buffer_[bit $output] {*}[location $port]]] from to
    $from connect $previous
    $to connect $net
    while {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} break
        set drivers [lmap iterm [$old getITerms] { $iterm getInst }]
        set next "NULL"
        foreach driver $drivers {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
        set old $next
    }
    lassign [location $port] x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]

    set total_length [expr {$total_length + $length}]
    lappend chain_report [list $chain $input $output [llength $order] [format %.0f $length] \
        [lmap inst $order { $inst getName }]]
}

# Scan enable on a buffer tree built bottom up: each level splits its loads by location into as
# few groups of at most 8, the fanout limit, as will hold them, with a buffer at the middle of
# each group, until the port's own buffer drives what is left
proc clusters {loads} {
    if {[llength $loads] <= 8} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -real -index $index $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set half [expr {[llength $loads] * ($groups / 2) / $groups}]
    concat [clusters [lrange $loads 0 [expr {$half - 1}]]] [clusters [lrange $loads $half end]]
}

set port [$block findBTerm [get_name [get_ports scan_en]]]
set port_net [$port getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend scan_enable_loads $iterm }
}
set loads [lmap iterm $scan_enable_loads { concat [location [$iterm getInst]] $iterm }]
set level 0
set tree_buffers 0
while {[llength $loads] > 8} {
    set master [[ord::get_db] findMaster [lindex $buffers [expr {$level == 0 ? 0 : 1}]]]
    set next {}
    set group 0
    foreach cluster [clusters $loads] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 0 }]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]] / [llength $cluster]}]
        lassign [buffer_pins [new_buffer $master scan_en_buffer_${level}_$group $x $y]] from to
        set net [odb::dbNet_create $block scan_en_net_${level}_$group]
        $to connect $net
        foreach load $cluster { [lindex $load 2] connect $net }
        lappend next [list $x $y $from]
        incr group
        incr tree_buffers
    }
    set loads $next
    incr level
}
lassign [buffer_pins [new_buffer $port_buffer scan_en_buffer_port {*}[location $port]]] from to
$from connect $port_net
set net [odb::dbNet_create $block scan_en_net_port]
$to connect $net
foreach load $loads { [lindex $load 2] connect $net }

# Chains for the shift simulation and the floorplan check
set lengths [lmap chain $chain_report { lindex $chain 3 }]
set channel [open $::env(BUILD)/3_scan_chains.txt w]
puts $channel "# Generated by flow/scan_stitch.tcl: chain, scan input, scan output, flops, length in um, flops from input to output"
foreach chain $chain_report { puts $channel $chain }
close $channel
puts [format "scan: %d chains of %d to %d flops, %.1f mm of chain, %d chain ends moved off first stages and memory captures" \
    $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {$total_length / 1000}] $moved_ends]
puts "scan: scan_en drives [llength $scan_enable_loads] pins through [expr {$tree_buffers + 1}] buffers in [expr {$level + 1}] levels"
