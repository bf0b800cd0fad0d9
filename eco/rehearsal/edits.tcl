# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# Rehearsal: the revision step, a spare inverter pair in a control net and a spare flop as a
# register's clone, all found by query on the base layout

set control_units {u_regs. u_sweep.}

proc in_control {name} {
    foreach prefix $::control_units {
        if {[string match $prefix* $name]} { return 1 }
    }
    return 0
}

proc is_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"}
}

# Spare clusters: each spare gate or flop sits on its cluster's tie net until it is taken
proc cluster_of {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_tie [$net getName]]} { return [$net getName] }
    }
    return ""
}

# Revision step

step_revision 0x01 0x02

# Spare inverter pair in a control net far from its nearest cluster. The net must feed only
# data inputs of cells in the control units, and its loads' centre must lie 100 to 150 um from
# the nearest cluster with two free inverters; of those, the one nearest 125 um with 1.5 ns of
# setup slack in hand is taken.

set inverter_clusters {}
foreach inst [free_spares] {
    if {[get_property [lib_cell $inst] is_inverter]} { dict lappend inverter_clusters [cluster_of $inst] $inst }
}
set pairs {}
dict for {cluster cells} $inverter_clusters {
    if {$cluster ne "" && [llength $cells] >= 2} {
        set cells [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $cells]
        lappend pairs [list [lrange $cells 0 1] [centre [lmap inst [lrange $cells 0 1] { location $inst }]]]
    }
}
if {![llength $pairs]} { error "rehearsal: no cluster with two free spare inverters" }

set barred_pins {CLK GATE RESET_B SCD SCE}
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set source [driver $net]
    if {$source eq "" || ![in_control [[$source getInst] getName]]} continue
    set sinks [loads $net]
    if {![llength $sinks] || [llength $sinks] > 4} continue
    set fit 1
    foreach iterm [concat [list $source] $sinks] {
        set inst [$iterm getInst]
        if {![in_control [$inst getName]] || [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock] ||
            [[$iterm getMTerm] getName] in $barred_pins || [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
            set fit 0
            break
        }
    }
    if {!$fit} continue
    set place [centre [lmap iterm $sinks { location [$iterm getInst] }]]
    set nearest ""
    set reach inf
    foreach pair $pairs {
        set distance [distance [lindex $pair 1] $place]
        if {$distance < $reach} { set reach $distance; set nearest $pair }
    }
    if {$reach < 100 || $reach > 150} continue
    lappend candidates [list [expr {abs($reach - 125)}] [$net getName] $net $nearest $reach]
}
set chosen ""
foreach candidate [lsort -real -index 0 [lsort -index 1 $candidates]] {
    lassign $candidate offset name net pair reach
    set slack [get_property [sta::db_to_sta_pin [driver $net]] slack_max]
    if {$slack >= 1.5} { set chosen $candidate; break }
}
if {$chosen eq ""} { error "rehearsal: none of [llength $candidates] control nets 100 to 150 um from a cluster has 1.5 ns in hand" }
lassign $chosen offset name net pair reach
lassign [lindex $pair 0] first second
set source [driver $net]
set sinks [loads $net]
watch "control net" [list -through [list [pin_name $source]]]

proc inverter_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    list $input $output
}

lassign [inverter_pins $first] first_in first_out
lassign [inverter_pins $second] second_in second_out
set middle [odb::dbNet_create $block ${name}_spare_inverted]
set restored [odb::dbNet_create $block ${name}_spare_restored]
reconnect $first_in $net
reconnect $first_out $middle
reconnect $second_in $middle
reconnect $second_out $restored
foreach iterm $sinks { reconnect $iterm $restored }
note inverter_net $name
note inverter_cells "[$first getName] [$second getName]"
note inverter_loads [llength $sinks]
note inverter_reach_um [format %.1f $reach]
note inverter_driver_um [format %.1f [distance [location [$source getInst]] [location $first]]]

# Spare flop as the clone of a control register behind a clock gate. The clone shares the
# register's data net, joins a leaf of the same gate and a net of the same reset tree, each with
# a free slot, and takes the loads that lie nearer to it than to the register. It is stitched
# into a shortest chain where that adds the least wire.

set chains [read_chains $::env(SCAN_CHAINS)]
set shortest [tcl::mathfunc::min {*}[lmap chain $chains { lindex $chain 3 }]]

proc stitch_place {spare_place} {
    set best {}
    foreach chain $::chains {
        lassign $chain index input output count length names
        if {$count != $::shortest} continue
        set previous ""
        foreach name $names {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { error "rehearsal: chain $index names $name, which the layout lacks" }
            set place [location $inst]
            if {$previous ne ""} {
                lassign $previous before before_place
                set detour [expr {[distance $before_place $spare_place] + [distance $spare_place $place] - [distance $before_place $place]}]
                if {![llength $best] || $detour < [lindex $best 0]} { set best [list $detour $index $before $inst] }
            }
            set previous [list $inst $place]
        }
    }
    return $best
}

set spare_flops [lmap inst [free_spares] { if {[is_flop $inst]} { set inst } else continue }]
if {![llength $spare_flops]} { error "rehearsal: no free spare flop" }

set clones {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![in_control $name] || ![is_flop $inst] || [string match spare_* $name]} continue
    set q [[$inst findITerm Q] getNet]
    set d [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set reset [[$inst findITerm RESET_B] getNet]
    if {$q eq "NULL" || $d eq "NULL" || $clock eq "NULL" || $reset eq "NULL"} continue
    if {[llength [loads $d]] >= $fanout_limit} continue
    set functional [lmap iterm [loads $q] { if {[[$iterm getMTerm] getName] ne "SCD"} { set iterm } else continue }]
    if {[llength $functional] < 2} continue

    # Clock gate above the register's leaf
    set root [tree_root $clock]
    set gate [driver $root]
    if {$gate eq "" || [[$gate getInst] findITerm GATE] eq "NULL"} continue

    set place [location $inst]
    set spare ""
    set spare_distance inf
    foreach flop $spare_flops {
        set distance [distance [location $flop] $place]
        if {$distance < $spare_distance} { set spare $flop; set spare_distance $distance }
    }
    set spare_place [location $spare]
    set moved [lmap iterm $functional {
        set at [location [$iterm getInst]]
        if {[distance $at $spare_place] < [distance $at $place]} { set iterm } else continue
    }]
    if {![llength $moved] || [llength $moved] == [llength $functional] || [llength $moved] >= $fanout_limit} continue
    set leaf [free_slot [tree_nets $root] $spare_place 1]
    set reset_net [free_slot [tree_nets [tree_root $reset]] $spare_place]
    if {$leaf eq "" || $reset_net eq ""} continue
    set stitch [stitch_place $spare_place]
    set wire [expr {[distance [location [[driver $leaf] getInst]] $spare_place] +
        [distance [location [[driver $reset_net] getInst]] $spare_place] +
        [distance [location [[driver $d] getInst]] $spare_place] + [lindex $stitch 0]}]
    lappend clones [list $wire $name $inst $spare $moved $leaf $reset_net $stitch [[$gate getInst] getName]]
}
if {![llength $clones]} { error "rehearsal: no control register behind a clock gate can take a spare flop as its clone" }
lassign [lindex [lsort -real -index 0 [lsort -index 1 $clones]] 0] wire name register spare moved leaf reset_net stitch gate
lassign $stitch detour chain stitch_from stitch_to

set leaf_sinks [lmap iterm [loads $leaf] { $iterm getInst }]
watch "clone launch" [list -through [list [pin_name [$register findITerm Q]] [pin_name [$spare findITerm Q]]]]
watch "clone capture" [list -to [list [pin_name [$register findITerm D]] [pin_name [$spare findITerm D]]]]
watch "clock leaf" [list -to [lmap inst $leaf_sinks { if {[is_flop $inst]} { pin_name [$inst findITerm D] } else continue }]]
watch "scan stitch" [list -to [list [pin_name [$stitch_to findITerm SCD]] [pin_name [$spare findITerm SCD]]]]

set register_loads [llength [loads [[$register findITerm Q] getNet]]]
set clone_net [[$spare findITerm Q] getNet]
if {$clone_net eq "NULL"} {
    set clone_net [odb::dbNet_create $block [$spare getName]_q]
    reconnect [$spare findITerm Q] $clone_net
}
reconnect [$spare findITerm D] [[$register findITerm D] getNet]
reconnect [$spare findITerm CLK] $leaf
reconnect [$spare findITerm RESET_B] $reset_net
foreach iterm $moved { reconnect $iterm $clone_net }
reconnect [$spare findITerm SCD] [[$stitch_to findITerm SCD] getNet]
reconnect [$stitch_to findITerm SCD] $clone_net

clone_of $spare $register
note clone_register [$register getName]
note clone_spare [$spare getName]
note clone_gate $gate
note clone_leaf "[$leaf getName] [llength $leaf_sinks] sinks before"
note clone_reset_net [$reset_net getName]
note clone_loads "[llength $moved] of $register_loads taken"
note clone_spare_um [format %.1f [distance [location $register] [location $spare]]]
note clone_stitch "chain $chain, between [$stitch_from getName] and [$stitch_to getName], [format %.1f $detour] um more"

# Chain list with the clone in its place
set at [lsearch -index 0 $chains $chain]
lassign [lindex $chains $at] index input output count length names
set names [linsert $names [expr {[lsearch -exact $names [$stitch_from getName]] + 1}] [$spare getName]]
lset chains $at [list $index $input $output [expr {$count + 1}] [expr {round($length + $detour)}] $names]
write_chains ${out}_scan_chains.txt "with the clone stitched in" $chains
