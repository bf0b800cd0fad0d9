# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# Revision 0x02: the gap rule and the lost-count flags from spares, by the gate list that
# eco/rev02/find_terms.py found in this level's base netlist, and the revision step

step_revision 0x01 0x02

# Objects of the base by the names that the netlist gives them
proc base_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "rev02: the layout has no net $name"
}

proc base_pin {path} {
    set pin [lindex [split $path /] end]
    set name [string range $path 0 end-[expr {[string length $pin] + 1}]]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} { return $iterm }
        }
    }
    error "rev02: the layout has no pin $path"
}

# Gate list
set plan {}
set channel [open $::env(CHANGE_PLAN)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend plan [split $line \t]
}
close $channel

# Spares by kind, from their names; each one taken leaves its cluster's tie net
set free {}
foreach inst [free_spares] {
    if {[regexp {^spare_\d+_\d+_([a-z]+)\d+$} [$inst getName] -> kind]} { dict lappend free $kind $inst }
}

proc take {kind place} {
    if {![dict exists $::free $kind] || ![llength [dict get $::free $kind]]} { error "rev02: no free spare $kind left" }
    set best ""
    set best_distance inf
    foreach inst [dict get $::free $kind] {
        set distance [distance [location $inst] $place]
        if {$distance < $best_distance || ($distance == $best_distance && [$inst getName] < [$best getName])} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    return $best
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "rev02: [$inst getName] has no output"
}

# New nets carry the plan's names
set new_nets {}
proc plan_net {name} {
    if {![string match new:* $name]} { return [base_net $name] }
    set name [string range $name 4 end]
    if {![dict exists $::new_nets $name]} { dict set ::new_nets $name [odb::dbNet_create $::block rev02_$name] }
    return [dict get $::new_nets $name]
}

set moves {}
foreach row $plan {
    if {[lindex $row 0] eq "move"} { dict lappend moves [lindex $row 2] [lindex $row 1] }
}

# Choice of spares. Each new gate and flag flop is an item on its nets, and the wire of a net is
# the half perimeter of the places of its base pins and its items. Each item first takes the free
# spare of its kind nearest its base pins; then items move to other spares of their kind, or swap
# places, while that shortens the total wire.
set items {}
set fixed {}
proc fix {net place} { dict lappend ::fixed $net $place }
foreach row $plan {
    switch [lindex $row 0] {
        gate {
            set connections [lmap connection [lrange $row 3 end] { lindex [split $connection =] 1 }]
            dict set items [lindex $row 2] [list [lindex $row 1] [concat [list [lindex $row 2]] $connections] {}]
        }
        flop {
            lassign $row what flag next counter
            set registers {}
            foreach inst [$block getInsts] {
                if {[string first "u_regs.$counter\[" [string map {\\ {}} [$inst getName]]] == 0 && [$inst findITerm SCD] ne "NULL"} {
                    lappend registers $inst
                }
            }
            if {[llength $registers] != 16} { error "rev02: [llength $registers] registers of $counter, not 16" }
            dict set items $flag [list flop [list $flag $next clock:$flag] $registers]
            fix clock:$flag [centre [lmap inst $registers { location $inst }]]
        }
    }
}
dict for {id item} $items {
    foreach net [lindex $item 1] {
        if {[string match new:* $net] || [string match clock:* $net] || [dict exists $fixed $net]} continue
        set source [driver [base_net $net]]
        if {$source ne ""} { fix $net [location [$source getInst]] }
    }
}
dict for {net paths} $moves {
    foreach path $paths { fix $net [location [[base_pin $path] getInst]] }
}
set members {}
dict for {id item} $items {
    foreach net [lindex $item 1] { dict lappend members $net $id }
}

set position {}
proc wire {net} {
    set points [expr {[dict exists $::fixed $net] ? [dict get $::fixed $net] : {}}]
    foreach id [dict get $::members $net] {
        if {[dict exists $::position $id]} { lappend points [location [dict get $::position $id]] }
    }
    if {[llength $points] < 2} { return 0.0 }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc item_wire {ids} {
    set nets [lsort -unique [concat {*}[lmap id $ids { lindex [dict get $::items $id] 1 }]]]
    tcl::mathop::+ 0.0 {*}[lmap net $nets { wire $net }]
}

set order [concat [lmap {id item} $items { if {[lindex $item 0] eq "flop"} { set id } else continue }] \
    [lmap {id item} $items { if {[lindex $item 0] ne "flop"} { set id } else continue }]]
foreach id $order {
    set points {}
    foreach net [lindex [dict get $items $id] 1] {
        if {[dict exists $fixed $net]} { lappend points {*}[dict get $fixed $net] }
        foreach other [dict get $members $net] {
            if {[dict exists $position $other]} { lappend points [location [dict get $position $other]] }
        }
    }
    if {![llength $points]} { error "rev02: $id has no placed pin" }
    dict set position $id [take [lindex [dict get $items $id] 0] [centre $points]]
}

set before_wire [item_wire [dict keys $items]]
for {set pass 0} {$pass < 20} {incr pass} {
    set moved 0
    foreach id $order {
        set kind [lindex [dict get $items $id] 0]
        set here [dict get $position $id]
        set holders [lmap other $order { if {$other ne $id && [lindex [dict get $items $other] 0] eq $kind} { set other } else continue }]
        set best_gain 0.5
        set best ""
        foreach spare [concat [dict get $free $kind] [lmap other $holders { dict get $position $other }]] {
            if {[distance [location $spare] [location $here]] > 600} continue
            set holder ""
            foreach other $holders {
                if {[dict get $position $other] eq $spare} { set holder $other }
            }
            set involved [concat [list $id] $holder]
            set was [item_wire $involved]
            dict set position $id $spare
            if {[llength $holder]} { dict set position $holder $here }
            set gain [expr {$was - [item_wire $involved]}]
            dict set position $id $here
            if {[llength $holder]} { dict set position $holder $spare }
            if {$gain > $best_gain} { set best_gain $gain; set best [list $spare $holder] }
        }
        if {$best eq ""} continue
        lassign $best spare holder
        if {[llength $holder]} {
            dict set position $holder $here
        } else {
            dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
            dict lappend free $kind $here
        }
        dict set position $id $spare
        incr moved
    }
    if {!$moved} break
}
note spare_wire_um "[format %.0f $before_wire] after the first choice, [format %.0f [item_wire [dict keys $items]]] after [expr {$pass + 1}] passes"

set taken {}
set flag_flops {}
foreach id $order {
    lassign [dict get $items $id] kind nets registers
    set spare [dict get $position $id]
    set points {}
    foreach net $nets {
        if {[string match clock:* $net]} continue
        if {[dict exists $fixed $net]} { lappend points {*}[dict get $fixed $net] }
        foreach other [dict get $members $net] {
            if {$other ne $id} { lappend points [location [dict get $position $other]] }
        }
    }
    if {$kind eq "flop"} {
        dict set flag_flops $id [list $spare [lindex $nets 1] $registers]
    } else {
        lappend taken [list $id $kind $spare [centre $points]]
    }
}

# Wiring of the gates and the moved pins
foreach item $taken {
    lassign $item output kind spare place
    set row [lsearch -inline -index 2 [lmap row $plan { if {[lindex $row 0] eq "gate"} { set row } else continue }] $output]
    foreach connection [lrange $row 3 end] {
        lassign [split $connection =] pin name
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "rev02: [$spare getName] has no pin $pin" }
        reconnect $iterm [plan_net $name]
    }
    reconnect [output_pin $spare] [plan_net $output]
    note spare_[string range $output 4 end] "[$spare getName] ($kind) [format %.1f [distance [location $spare] $place]] um from its pins' centre"
}
dict for {net paths} $moves {
    foreach path $paths {
        set iterm [base_pin $path]
        watch "moved [string range $net 4 end]" [list -through [list [pin_name $iterm]]]
        reconnect $iterm [plan_net $net]
    }
}

# Each flag joins a leaf of its counter's clock with a free slot and a net of the counter's reset
# tree with a free slot, both nearest the spare
foreach {flag item} $flag_flops {
    lassign $item spare next registers
    set place [location $spare]
    set leaves [lsort -unique [lmap inst $registers { [$inst findITerm CLK] getNet }]]
    set leaf [free_slot $leaves $place 1]
    if {$leaf eq ""} { error "rev02: no leaf of the clock of $flag has a free slot" }
    set resets [lsort -unique [lmap inst $registers { [$inst findITerm RESET_B] getNet }]]
    set reset_net [free_slot [tree_nets [tree_root [lindex $resets 0]]] $place]
    if {$reset_net eq ""} { error "rev02: no net of the reset tree of $flag has a free slot" }
    set leaf_sinks [llength [loads $leaf]]
    set q [plan_net $flag]
    reconnect [$spare findITerm Q] $q
    reconnect [$spare findITerm D] [plan_net $next]
    reconnect [$spare findITerm CLK] $leaf
    reconnect [$spare findITerm RESET_B] $reset_net
    dict set flag_flops $flag [list $spare $next $registers $leaf]
    set name [string range $flag 4 end]
    note flop_$name "[$spare getName] [format %.1f [distance $place [centre [lmap inst $registers { location $inst }]]]] um from its counter's centre"
    note clock_$name "[$leaf getName], $leaf_sinks sinks before, [format %.1f [distance $place [location [[driver $leaf] getInst]]]] um from its buffer"
    note reset_$name "[$reset_net getName] [format %.1f [distance $place [location [[driver $reset_net] getInst]]]] um from its driver"
    watch "$name flag" [list -to [list [pin_name [$spare findITerm D]]]]
}
watch "read bit 16" [list -to [list [pin_name [base_pin [lindex [dict get $moves new:rsp_rdata16_next] 0]]]]]

# Scan: each flag goes between two flops A and B of a chain that is shortest at its turn, so the
# 16 chains stay balanced within one. The links A to flag and flag to B are judged from the base's
# shift-mode hold at the fast corner: A's data reaches the flag about as it reached B, against the
# flag's clock, and the flag launches about as A did, by its own clock. In each chain the link with
# the most hold slack on both sides is taken, unless one with at least 0.3 ns, or within 0.15 ns
# of the best, adds less wire; the flags then take the chains that add the least wire in all.
set chains [read_chains $::env(SCAN_CHAINS)]
set scene shift_fast
set hold_paths {}
proc hold_path {inst} {
    set name [$inst getName]
    if {![dict exists $::hold_paths $name]} {
        set ends [find_timing_paths -to [list [pin_name [$inst findITerm SCD]]] -path_delay min -scenes $::scene -group_path_count 1]
        if {![llength $ends]} { error "rev02: no shift hold path ends at $name/SCD" }
        set end [lindex $ends 0]
        dict set ::hold_paths $name [list [get_property $end slack] [get_property $end required]]
    }
    return [dict get $::hold_paths $name]
}

set margin 0.15
set links {}
foreach {flag item} $flag_flops {
    lassign $item spare next registers leaf
    set sink [lindex [lmap iterm [loads $leaf] { if {[[$iterm getInst] findITerm SCD] ne "NULL" && [[$iterm getInst] getName] ne [$spare getName]} { $iterm getInst } else continue }] 0]
    lassign [hold_path $sink] sink_slack flag_required
    set place [location $spare]
    foreach chain $chains {
        lassign $chain index input output count length members
        set options {}
        for {set at 1} {$at < [llength $members]} {incr at} {
            set link_from [$block findInst [lindex $members [expr {$at - 1}]]]
            set link_to [$block findInst [lindex $members $at]]
            if {$link_from eq "NULL" || $link_to eq "NULL"} { error "rev02: chain $index names a flop that the layout lacks" }
            lassign [hold_path $link_to] slack required
            lassign [hold_path $link_from] from_slack from_required
            set into [expr {$slack + $required - $flag_required}]
            set out_of [expr {$slack + $flag_required - $from_required}]
            set detour [expr {[distance [location $link_from] $place] + [distance $place [location $link_to]] - [distance [location $link_from] [location $link_to]]}]
            lappend options [list [expr {min($into, $out_of)}] $detour $at $link_from $link_to $into $out_of]
        }
        set best [lindex [lsort -real -decreasing -index 0 $options] 0]
        set chosen $best
        foreach option [lsort -real -index 1 $options] {
            if {[lindex $option 0] >= min([lindex $best 0] - $margin, 2 * $margin)} { set chosen $option; break }
        }
        dict set links $flag $index $chosen
    }
}

# Chains for the four flags, each shortest at its turn and none taken twice
set flag_names [dict keys $flag_flops]
set best_route {}
set best_detour inf
proc route_flags {turn lengths used detour picks} {
    if {$detour >= $::best_detour} return
    if {$turn == [llength $::flag_names]} {
        set ::best_detour $detour
        set ::best_route $picks
        return
    }
    set flag [lindex $::flag_names $turn]
    set shortest inf
    dict for {index count} $lengths {
        if {$index ni $used && $count < $shortest} { set shortest $count }
    }
    dict for {index count} $lengths {
        if {$index in $used || $count != $shortest} continue
        set link [dict get $::links $flag $index]
        dict set lengths $index [expr {$count + 1}]
        route_flags [expr {$turn + 1}] $lengths [concat $used $index] [expr {$detour + [lindex $link 1]}] [concat $picks $index]
        dict set lengths $index $count
    }
}
set lengths {}
foreach chain $chains { dict set lengths [lindex $chain 0] [lindex $chain 3] }
route_flags 0 $lengths {} 0.0 {}
if {![llength $best_route]} { error "rev02: no chains found for the flags" }

foreach flag $flag_names index $best_route {
    lassign [dict get $flag_flops $flag] spare next registers leaf
    set name [string range $flag 4 end]
    lassign [dict get $links $flag $index] worst detour at link_from link_to into out_of

    # A spare buffer delays a link whose estimate leaves less than the margin
    set scan_source [[$link_to findITerm SCD] getNet]
    if {$into < $margin} {
        set delay [take buf [centre [list [location $link_from] [location $spare]]]]
        set delayed [odb::dbNet_create $block rev02_${name}_scan_delay]
        reconnect [lindex [lmap iterm [$delay getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] $scan_source
        reconnect [output_pin $delay] $delayed
        set scan_source $delayed
        note scan_delay_$name "[$delay getName] between [$link_from getName] and the flag"
    }
    if {$out_of < $margin} { error "rev02: the link for $name leaves the flag's own launch [format %.3f $out_of] ns of hold" }
    reconnect [$spare findITerm SCD] $scan_source
    reconnect [$link_to findITerm SCD] [plan_net $flag]
    watch "$name scan in" [list -to [list [pin_name [$spare findITerm SCD]]]]
    watch "$name scan out" [list -to [list [pin_name [$link_to findITerm SCD]]]]

    set chain_at [lsearch -index 0 $chains $index]
    lassign [lindex $chains $chain_at] index input output count length members
    set members [linsert $members $at [$spare getName]]
    lset chains $chain_at [list $index $input $output [expr {$count + 1}] [expr {round($length + $detour)}] $members]
    note scan_$name "chain $index ($count flops before), between [$link_from getName] and [$link_to getName], [format %.1f $detour] um more, estimated hold [format %.3f $into] ns in and [format %.3f $out_of] ns out"
}
write_chains ${out}_scan_chains.txt "with the four flags stitched in" $chains
set lengths [lmap chain $chains { lindex $chain 3 }]
note chain_lengths "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
