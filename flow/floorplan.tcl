# Floorplan of a jerez_chn level: outline, macros, keep-outs and pins

source $::env(KIT_SETUP)
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Signal pin edge of a master in R0, from its LEF pin shapes
proc pin_edge {master} {
    set box [odb::Rect]
    $box mergeInit
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] { $box merge [$shape getBox] }
        }
    }
    set width [$master getWidth]
    set height [$master getHeight]
    if {[$box yMax] <= $height / 10} { return south }
    if {[$box yMin] >= $height * 9 / 10} { return north }
    if {[$box xMax] <= $width / 10} { return west }
    if {[$box xMin] >= $width * 9 / 10} { return east }
    error "[$master getName] has signal pins on more than one edge"
}

# The scan twin of a flop (s before df, the next drive where the twin is not to be used), else
# the master itself
proc scan_master {master} {
    if {![regsub {_df} [$master getName] {_sdf} name]} { return $master }
    while {$name in $::DONT_USE_CELLS && [regexp {^(.*_)(\d+)$} $name -> stem drive]} {
        set name $stem[expr {$drive + 1}]
    }
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL"} { error "no scan twin $name for [$master getName]" }
    return $twin
}

# Area after scan insertion: every flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_master $master]
    if {$twin ne $master} { incr flops }
    set cell_area [expr {$cell_area + [master_area $twin]}]
}

# Outline
foreach lib [$db getLibs] {
    foreach site [$lib getSites] {
        if {[$site getClass] eq "CORE"} { set core_site $site }
    }
}
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {double([$core_site getWidth]) / $dbu}]
set row_height [expr {double([$core_site getHeight]) / $dbu}]

# The level fixes its outline at the size for its frozen netlist, so that later netlist changes
# leave the floorplan where it is. The die margin of eight rows holds the pins and the strap ends.
set die_area $::env(DIE_AREA)
set core_box $::env(CORE_AREA)
set die_width [lindex $die_area 2]
set die_height [lindex $die_area 3]
set margin [lindex $core_box 0]
initialize_floorplan -site [$core_site getName] -die_area $die_area -core_area $core_box
make_tracks

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "outline: core %.2f x %.2f um (aspect %.3f), die %.2f x %.2f um" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
    [expr {($core_right - $core_left) / ($core_top - $core_bottom)}] $die_width $die_height]
puts [format "outline: cells %.0f um2 after scan (%d flops), macros %.0f um2, utilization %.2f%%" \
    $cell_area $flops $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Macros by kind, lane and band from their names
set replicas {}
set alignments {}
set table {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    switch -glob [$master getName] {
        *_1P_256x32_* {
            if {![regexp {lane\D*(\d+)} $name -> lane]} { error "no lane index in $name" }
            lappend replicas [list $lane $inst]
        }
        *_2P_512x32_* {
            if {![regexp {align\D*(\d+)} $name -> band]} { error "no band index in $name" }
            lappend alignments [list $band $inst]
        }
        *_1P_256x48_* { set table $inst }
        default { error "no place planned for macro $name" }
    }
}
set replicas [lmap pair [lsort -integer -index 0 $replicas] { lindex $pair 1 }]
set alignments [lmap pair [lsort -integer -index 0 $alignments] { lindex $pair 1 }]
if {[llength $alignments] != 3 || $table eq ""} { error "expected three alignment macros and one table" }

# Orientation that turns the master's pin edge to the given side
proc facing {inst side} {
    set edge [pin_edge [$inst getMaster]]
    if {$edge eq $side} { return R0 }
    if {[lsort [list $edge $side]] eq {north south}} { return MX }
    error "[$inst getName] has its pins on the $edge edge and can't face $side unrotated"
}

proc macro_size {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Lower-left corner snapped down to the site and row grid, so that no macro leaves the core
set placed {}
proc put {inst x y orient} {
    set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
    set y [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend ::placed $inst
}

proc box {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bbox [$inst getBBox]
    lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { expr {double($value) / $dbu} }
}

set halo 20.0
set channel 80.0
set mouth 60.0

# East column: table in the corner, the alignment stack below it, lower two facing one channel
lassign [macro_size [lindex $alignments 0]] align_width align_height
set column_width [expr {max(705.0, $align_width + $halo)}]
set column_left [expr {$core_right - $column_width}]
lassign [macro_size $table] table_width table_height
put $table [expr {$core_right - $table_width}] [expr {$core_top - $table_height}] [facing $table south]
set top [expr {[lindex [box $table] 1] - $channel}]
foreach inst $alignments side {south south north} {
    put $inst [expr {$core_right - $align_width}] [expr {$top - $align_height}] [facing $inst $side]
    set top [expr {[lindex [box $inst] 1] - $channel}]
}

# Replica rows: even lanes north, odd lanes south, packed against the east column
lassign [macro_size [lindex $replicas 0]] replica_width replica_height
set columns [expr {([llength $replicas] + 1) / 2}]
set lane 0
foreach inst $replicas {
    set column [expr {$lane / 2}]
    set x [expr {$column_left - $halo - ($columns - $column) * $replica_width - ($columns - 1 - $column) * $mouth}]
    if {$lane % 2 == 0} {
        put $inst $x [expr {$core_top - $replica_height}] [facing $inst south]
    } else {
        put $inst $x $core_bottom [facing $inst north]
    }
    incr lane
}

proc clip {x1 y1 x2 y2} {
    list [expr {max($x1, $::core_left)}] [expr {max($y1, $::core_bottom)}] \
        [expr {min($x2, $::core_right)}] [expr {min($y2, $::core_top)}]
}

# Halos: no rows within them. Pin channels get soft blockages, which keep global placement out
# and still let capture flops, ties and repair buffers in.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $placed {
    lassign [box $inst] x1 y1 x2 y2
    set edge [pin_edge [$inst getMaster]]
    if {[$inst getOrient] eq "MX"} { set edge [expr {$edge eq "south" ? "north" : "south"}] }
    if {$edge eq "south"} {
        create_blockage -soft -region [clip [expr {$x1 - $halo}] [expr {$y1 - $channel}] [expr {$x2 + $halo}] $y1]
    } else {
        create_blockage -soft -region [clip [expr {$x1 - $halo}] $y2 [expr {$x2 + $halo}] [expr {$y2 + $channel}]]
    }
}

# Mouths: the gaps between neighbours in a row, down to the end of their channels
foreach inst $placed {
    lassign [box $inst] x1 y1 x2 y2
    foreach other $placed {
        lassign [box $other] u1 v1 u2 v2
        if {$u1 <= $x2 || $u1 - $x2 > 2 * $channel || $v2 <= $y1 || $v1 >= $y2} continue
        set low [expr {max($y1, $v1) - ($y1 > $core_bottom ? $channel : 0)}]
        set high [expr {min($y2, $v2) + ($y2 < $core_top ? $channel : 0)}]
        create_blockage -soft -region [clip $x2 $low $u1 $high]
    }
}

# Lane beside the alignment stack. Metal1 to Metal4 are blocked over the macros and Metal5 runs
# east-west, so the wires between the stack's pin channels and the logic south of it all pass the
# stack's west side or the die margin east of it. The lane keeps a strip along the west side
# free of cells for them, from the table's channel down to the end of the lowest channel.
set lane 100.0
set lowest [lindex [lsort -real [lmap inst $alignments { lindex [box $inst] 1 }]] 0]
set lane_bottom [expr {$lowest - $channel}]
set lane_top [expr {[lindex [box $table] 1] - $channel}]
create_blockage -soft -region [clip [expr {$column_left - $lane}] $lane_bottom $column_left $lane_top]

# Groups of units by region
set groups {
    west {u_mix* u_dec*}
    middle {u_corr*}
    east {u_eq* u_align* u_blend* u_table*}
}

# Free area by sampling on a 10 um grid: in a row and outside every blockage
set row_spans {}
foreach row [$block getRows] {
    set bbox [$row getBBox]
    dict lappend row_spans [$bbox yMin] [list [expr {double([$bbox xMin]) / $dbu}] [expr {double([$bbox xMax]) / $dbu}]]
}
set keepouts {}
foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    lappend keepouts [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { expr {double($value) / $dbu} }]
}
set step 10.0
proc free_column {x} {
    set free 0
    for {set y [expr {$::core_bottom + $::step / 2}]} {$y < $::core_top} {set y [expr {$y + $::step}]} {
        set row_y [expr {[$::core yMin] + int(($y - $::core_bottom) / $::row_height) * [$::core_site getHeight]}]
        if {![dict exists $::row_spans $row_y]} continue
        set open 0
        foreach span [dict get $::row_spans $row_y] {
            lassign $span u1 u2
            if {$x > $u1 && $x < $u2} { set open 1; break }
        }
        foreach keepout $::keepouts {
            if {!$open} break
            lassign $keepout u1 v1 u2 v2
            if {$x > $u1 && $x < $u2 && $y > $v1 && $y < $v2} { set open 0 }
        }
        incr free $open
    }
    expr {$free * $::step * $::step}
}
set column_free {}
for {set x [expr {$core_left + $step / 2}]} {$x < $core_right} {set x [expr {$x + $step}]} {
    lappend column_free $x [free_column $x]
}
proc free_between {x1 x2} {
    set free 0.0
    foreach {x area} $::column_free {
        if {$x > $x1 && $x < $x2} { set free [expr {$free + $area}] }
    }
    return $free
}

# Cells take their unit's group by name. Top-level cells, which have no unit in their name, take
# the group of the first named cell that they feed, found backwards from all of them at once.
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *.* $name]} continue
    set member($name) other
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set member($name) $group }
        }
    }
    lappend queue $inst
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set group $member([$inst getName])
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set source_name [$source getName]
                if {[info exists member($source_name)]} continue
                set member($source_name) $group
                lappend next $source
            }
        }
    }
    set queue $next
}
foreach {group patterns} $groups { set group_area($group) 0.0 }
set group_area(other) 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master [scan_master $master]
    set group other
    if {[info exists member([$inst getName])]} { set group $member([$inst getName]) }
    set group_area($group) [expr {$group_area($group) + [master_area $master]}]
}

# Region bounds: the east column holds the alignment stack and the table; the west region
# reaches from the west edge as far as the front end needs at the core's mean density
set total_free [free_between $core_left $core_right]
set mean [expr {$cell_area / $total_free}]
set west_need [expr {$group_area(west) / $mean}]
set west_edge $core_left
foreach {x area} $column_free {
    if {$x > $column_left || [free_between $core_left $west_edge] >= $west_need} break
    set west_edge [expr {$x + $step / 2}]
}
set regions [list \
    west [list $core_left $core_bottom $west_edge $core_top] \
    middle [list $west_edge $core_bottom $column_left $core_top] \
    east [list $column_left $core_bottom $core_right $core_top]]
foreach {region bounds} $regions {
    lassign $bounds x1 y1 x2 y2
    set free_area($region) [free_between $x1 $x2]
}
puts [format "regions: mean density %.1f%% over %.0f um2 outside macros and keep-outs" [expr {100 * $mean}] $total_free]
foreach {region bounds} $regions {
    lassign $bounds x1 y1 x2 y2
    puts [format "region %-6s x %7.1f to %7.1f um  free %8.0f um2  its units %8.0f um2  at their own density %5.1f%%" \
        $region $x1 $x2 $free_area($region) $group_area($region) [expr {100 * $group_area($region) / $free_area($region)}]]
}
puts [format "region other units (ring, registers, control) %8.0f um2, placed where they are needed" $group_area(other)]
puts [format "region west: ends at x = %.1f um, where the free area left of it holds the front end at the mean density" $west_edge]

set regions_file [open $::env(BUILD)/2_regions.tcl w]
puts $regions_file "# Generated by flow/floorplan.tcl: region bounds and free areas in um"
foreach {region bounds} $regions {
    puts $regions_file [list set region_bounds($region) $bounds]
    puts $regions_file [list set region_free($region) $free_area($region)]
}
close $regions_file

# Pins: interfaces by edge, kept off the edge stretches that macros and their channels take
set east_end $core_top
set north_spans {}
foreach inst $placed {
    lassign [box $inst] x1 y1 x2 y2
    if {$y2 >= $core_top - $row_height} { lappend north_spans [list $x1 $x2] }
    if {$x2 >= $core_right - $site_width} { set east_end [expr {min($east_end, $y1 - $channel)}] }
}

# Ring pins go in the widest stretch of the north edge that no macro takes
set north_gap [list $core_left $core_left]
set edge $core_left
foreach span [lsort -real -index 0 $north_spans] {
    lassign $span x1 x2
    if {$x1 - $edge > [lindex $north_gap 1] - [lindex $north_gap 0]} { set north_gap [list $edge $x1] }
    set edge [expr {max($edge, $x2)}]
}
if {$core_right - $edge > [lindex $north_gap 1] - [lindex $north_gap 0]} { set north_gap [list $edge $core_right] }
lassign $north_gap north_start north_end
puts [format "pins: ring pins on the north edge from x = %.1f to %.1f um" $north_start $north_end]

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Chains are stitched in horizontal bands from the bottom up, so scan input i sits at the height
# of band i on the west edge and scan output i at the same rank on the free part of the east edge
set scan_inputs [port_names scan_in*]
set band_height [expr {($core_top - $core_bottom) / [llength $scan_inputs]}]
set out_step [expr {($east_end - $core_bottom) / [llength $scan_inputs]}]
foreach port $scan_inputs {
    regexp {\[(\d+)\]} $port -> index
    place_pin -pin_name $port -layer Metal3 -pin_size {0.72 0.2} -force_to_die_boundary \
        -location [list 0 [expr {$core_bottom + ($index + 0.5) * $band_height}]]
    place_pin -pin_name scan_out\[$index\] -layer Metal3 -pin_size {0.72 0.2} -force_to_die_boundary \
        -location [list $die_width [expr {$core_bottom + ($index + 0.5) * $out_step}]]
}

set middle [expr {$die_height / 2}]
set_io_pin_constraint -region left:[expr {$middle - 10}]-[expr {$middle + 10}] -pin_names clk
set_io_pin_constraint -region left:[expr {$middle - 300}]-[expr {$middle + 300}] -group -order \
    -pin_names [concat [port_names adc_i*] [port_names adc_q*] [port_names adc_valid] \
                    [port_names trig_*] [port_names rst_n]]
set_io_pin_constraint -region left:* -pin_names [port_names {scan_en scan_mode}]
set_io_pin_constraint -region right:0-$east_end -pin_names [port_names det_*]
set_io_pin_constraint -region top:[expr {$north_start + $halo}]-[expr {$north_end - $halo}] -pin_names [port_names ring_*]
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance $margin

write_db $::env(BUILD)/2_floorplan.odb
write_def $::env(BUILD)/2_floorplan.def
