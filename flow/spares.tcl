# Spare cells and the metal revision's tie pairs, placed after the second global placement

# Grid: points at most SPARE_PITCH (x and y, from the level) apart, keeping every point whose
# column and row add up to an even number, and the four corners. No place is then farther from a
# point than the mean of the two pitches along x plus y, nor farther than the shorter one at the
# core's edge.
lassign $::env(SPARE_PITCH) spare_pitch_x spare_pitch_y

# Cluster: kinds and their cells, then four abutting rows from the bottom, centred on the grid
# point. Rows stay under 20 um, so that a cluster fits the mouths between replica macros.
# Every input takes the cluster's tie-low; a flop's scan enable joins scan_en.
set spare_masters {
    inv sg13g2_inv_2 buf sg13g2_buf_2 nand sg13g2_nand2_2 nor sg13g2_nor2_2 and sg13g2_and2_2
    or sg13g2_or2_2 xor sg13g2_xor2_1 mux sg13g2_mux2_2 aoi sg13g2_a21oi_2 oai sg13g2_o21ai_1
    flop sg13g2_sdfrbpq_2 tie sg13g2_tielo
}
set spare_rows {
    {flop0 inv0}
    {nand0 buf0 xor0 tie0 mux0 nand1}
    {nor0 oai0 and0 aoi0 or0 nor1}
    {inv1 flop1}
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Rows by height, and what is already taken in each
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}

proc free_spans {y} {
    if {![dict exists $::row_spans $y]} { return {} }
    set spans [lsort -integer -index 0 [lmap span [dict get $::row_spans $y] { lrange $span 0 1 }]]
    set busy [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    set busy [lsort -integer -index 0 $busy]
    set free {}
    foreach span $spans {
        lassign $span x1 x2
        foreach interval $busy {
            lassign $interval b1 b2
            if {$b2 <= $x1 || $b1 >= $x2} continue
            if {$b1 > $x1} { lappend free [list $x1 $b1] }
            set x1 [expr {max($x1, $b2)}]
        }
        if {$x2 > $x1} { lappend free [list $x1 $x2] }
    }
    return $free
}

# Nearest free place of a block of rows, each as wide as width, centred on the target: returns
# the lower left corner and the distance in DBU
proc nearest_spot {x y rows width} {
    set best {}
    set best_distance inf
    set bottoms [lsort -real -index 0 [lmap row_y [dict keys $::row_spans] {
        list [expr {abs($row_y + $rows * $::row_height / 2.0 - $y)}] $row_y
    }]]
    foreach candidate $bottoms {
        lassign $candidate dy bottom
        if {$dy >= $best_distance} break
        set allowed {{-1e12 1e12}}
        for {set index 0} {$index < $rows} {incr index} {
            set starts [lmap span [free_spans [expr {$bottom + $index * $::row_height}]] {
                lassign $span x1 x2
                if {$x2 - $x1 < $width} continue
                list $x1 [expr {$x2 - $width}]
            }]
            set next {}
            foreach a $allowed {
                foreach b $starts {
                    set low [expr {max([lindex $a 0], [lindex $b 0])}]
                    set high [expr {min([lindex $a 1], [lindex $b 1])}]
                    if {$low <= $high} { lappend next [list $low $high] }
                }
            }
            set allowed $next
        }
        set want [expr {$x - $width / 2.0}]
        foreach interval $allowed {
            lassign $interval low high
            set origin [lindex [dict get $::row_spans $bottom] 0 0]
            set start [expr {min(max($want, $low), $high)}]
            set start [expr {$origin + round(($start - $origin) / double($::site_width)) * $::site_width}]
            if {$start < $low} { incr start $::site_width }
            if {$start > $high} { incr start -$::site_width }
            if {$start < $low || $start > $high} continue
            set distance [expr {abs($start + $width / 2.0 - $x) + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $start $bottom $distance]
            }
        }
    }
    if {$best eq {}} { error "no free place for $rows rows of [expr {$width / double($::dbu)}] um near ($x, $y)" }
    return $best
}

proc take {x y width} { dict lappend ::taken $y [list $x [expr {$x + $width}]] }

proc row_orient {x y} {
    foreach span [dict get $::row_spans $y] {
        lassign $span x1 x2 orient
        if {$x >= $x1 && $x < $x2} { return $orient }
    }
    error "no row at ($x, $y)"
}

proc place_cell {inst x y} {
    $inst setOrient [row_orient $x $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Metal revision: each bit's tie pair, dont_touch since before the tie repair, stands side by side
# at the place that global placement gave the cell that drives the read logic
proc loads {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} { incr count }
        }
    }
    return $count
}

set revision_pairs {}
foreach inst [$block getInsts] {
    if {![string match *tie* [[$inst getMaster] getName]] || ![string match *revision* [$inst getName]]} continue
    if {![regexp {\\?\[(\d+)\\?\]|_(\d+)(?:_|$)} [$inst getName] -> bracket plain]} {
        error "revision cell [$inst getName] names no bit"
    }
    dict lappend revision_pairs [expr {$bracket ne "" ? $bracket : $plain}] $inst
}
set revision_cells 0
dict for {bit pair} $revision_pairs {
    if {[llength $pair] != 2} { error "revision bit $bit has [llength $pair] tie cells, not a pair" }
    set pair [lsort -command {apply {{a b} { expr {[loads $b] - [loads $a]}}}} $pair]
    lassign $pair loaded unloaded
    if {[loads $loaded] == 0 || [loads $unloaded] != 0} {
        error "revision bit $bit: [$loaded getName] drives [loads $loaded] pins and [$unloaded getName] [loads $unloaded]"
    }
    set width [expr {[[$loaded getMaster] getWidth] + [[$unloaded getMaster] getWidth]}]
    set box [$loaded getBBox]
    lassign [nearest_spot [$box xCenter] [$box yCenter] 1 $width] x y
    place_cell $loaded $x $y
    place_cell $unloaded [expr {$x + [[$loaded getMaster] getWidth]}] $y
    take $x $y $width
    incr revision_cells 2
}

# Cluster size
set cluster_width 0
foreach row $spare_rows {
    set width 0
    foreach cell $row {
        regexp {^([a-z]+)\d+$} $cell -> kind
        incr width [[$db findMaster [dict get $spare_masters $kind]] getWidth]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $spare_rows] * $row_height}]

# Grid points from the centre of a cluster at one core edge to that of one at the other
set grid_x [expr {[$core xMin] + $cluster_width / 2.0}]
set grid_y [expr {[$core yMin] + $cluster_height / 2.0}]
set grid_width [expr {[$core dx] - $cluster_width}]
set grid_height [expr {[$core dy] - $cluster_height}]
set columns [expr {int(ceil($grid_width / ($spare_pitch_x * double($dbu)))) + 1}]
set grid_rows [expr {int(ceil($grid_height / ($spare_pitch_y * double($dbu)))) + 1}]
set step_x [expr {$grid_width / double($columns - 1)}]
set step_y [expr {$grid_height / double($grid_rows - 1)}]

# Spare flops take scan_en from leaf buffers of their own. The stitched tree has 8 loads on most
# leaves, and its free slots lie up to 1 mm from some clusters, as in the east column.
set enable_master [$db findMaster sg13g2_buf_2]

# Clusters
set plan {}
set clusters 0
set spare_area 0.0
set enable_loads {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set corner [expr {$column in [list 0 [expr {$columns - 1}]] && $row in [list 0 [expr {$grid_rows - 1}]]}]
        if {($column + $row) % 2 && !$corner} continue
        set point_x [expr {$grid_x + $column * $step_x}]
        set point_y [expr {$grid_y + $row * $step_y}]
        lassign [nearest_spot $point_x $point_y [llength $spare_rows] $cluster_width] x0 y0
        set prefix spare_${column}_${row}
        set tie_net [odb::dbNet_create $block ${prefix}_tie]
        set cells {}
        set y $y0
        foreach cells_of_row $spare_rows {
            set x $x0
            foreach cell $cells_of_row {
                regexp {^([a-z]+)\d+$} $cell -> kind
                set master [$db findMaster [dict get $spare_masters $kind]]
                set inst [odb::dbInst_create $block $master ${prefix}_$cell]
                place_cell $inst $x $y
                lappend cells [list $kind $inst]
                incr x [$master getWidth]
                set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            }
            take $x0 $y $cluster_width
            incr y $row_height
        }
        foreach entry $cells {
            lassign $entry kind inst
            if {$kind eq "tie"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
                }
            } elseif {$kind eq "flop"} {
                foreach pin {D SCD CLK RESET_B} { [$inst findITerm $pin] connect $tie_net }
                lappend enable_loads [concat [location $inst] [$inst findITerm SCE]]
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                }
            }
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
            set location [$inst getLocation]
            lappend plan [list [$inst getName] [[$inst getMaster] getName] \
                [format %.2f [expr {[lindex $location 0] / double($dbu)}]] \
                [format %.2f [expr {[lindex $location 1] / double($dbu)}]] [$inst getOrient]]
        }
        $tie_net setDoNotTouch 1
        incr clusters
    }
}

# Their tree, built as the stitched one and joined to the stitched one's net with the most room
# near its root
set level 0
set enable_buffers 1
set loads $enable_loads
while {[llength $loads] > 8} {
    set next {}
    set group 0
    foreach cluster [clusters $loads] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 0 }]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]] / [llength $cluster]}]
        lassign [buffer_pins [new_buffer $enable_master scan_en_buffer_spare_${level}_$group $x $y]] from to
        set net [odb::dbNet_create $block scan_en_net_spare_${level}_$group]
        $to connect $net
        foreach load $cluster { [lindex $load 2] connect $net }
        lappend next [list $x $y $from]
        incr group
        incr enable_buffers
    }
    set loads $next
    incr level
}
set root_x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}]
set root_y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
lassign [buffer_pins [new_buffer $enable_master scan_en_buffer_spare_root $root_x $root_y]] from to
set net [odb::dbNet_create $block scan_en_net_spare_root]
$to connect $net
foreach load $loads { [lindex $load 2] connect $net }
set root ""
set root_distance inf
foreach net [$block getNets] {
    if {![string match scan_en_net_* [$net getName]] || [string match scan_en_net_spare_* [$net getName]]} continue
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    if {$count >= 8} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [location [$iterm getInst]] x y
        set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
        if {$distance < $root_distance} { set root $net; set root_distance $distance }
    }
}
if {$root eq ""} { error "no net of the scan_en tree has room for the spare flops' tree" }
$from connect $root
global_connect

# Plan and summary, against the standard cells that placement holds now
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set channel [open $::env(BUILD)/3_spares.tsv w]
puts $channel "# Generated by flow/spares.tcl: spare cells as placed, x and y of the lower left corner in um"
puts $channel "name\tmaster\tx\ty\torient"
foreach entry $plan { puts $channel [join $entry \t] }
close $channel
puts [format "spares: %d clusters on a grid of %d by %d points %.1f by %.1f um apart, %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $clusters $columns $grid_rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [llength $plan] $spare_area \
    [expr {100 * $spare_area / $cell_area}] $cell_area]
puts [format "spares: %d flops on scan_en through %d buffers of their own, joined to %s %.0f um from their root; %d revision cells in pairs at the read logic" \
    [llength $enable_loads] $enable_buffers [$root getName] $root_distance $revision_cells]
