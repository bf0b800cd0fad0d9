# Scan flops in place of plain ones, before the power grid. The chains are stitched by location
# after the first global placement.

source $::env(KIT_SETUP)
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_db $::env(BUILD)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}
set area_before [cell_area]

# The twin has the same pins plus SCD and SCE, which stay open until stitching. Cell swapping
# needs equal pins, so each flop is made anew under its old name.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {_df} [$master getName] {_sdf} twin_name]} continue
    while {$twin_name in $DONT_USE_CELLS && [regexp {^(.*_)(\d+)$} $twin_name -> stem drive]} {
        set twin_name $stem[expr {$drive + 1}]
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "no scan twin $twin_name for [$inst getName]" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} { error "$twin_name has no pin $pin" }
        $iterm connect $net
    }
    incr swapped
}

# Clock gates whose test enable synthesis tied low, directly or through buffers, would stay shut
# in shift, so they take scan_en. The buffers left without loads go.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
    set test [$inst findITerm SCE]
    if {$test eq "NULL" || [$inst findITerm GATE] eq "NULL" || [$test getNet] eq "NULL"} continue
    set source [driver [$test getNet]]
    while {$source ne "NULL" && [[$source getMTerm] getName] eq "X"} {
        set source [driver [[[$source getInst] findITerm A] getNet]]
    }
    if {$source ne "NULL" && [[$source getMTerm] getName] eq "L_LO"} {
        $test connect $scan_enable
        incr gates
    }
}
set dropped 0
set idle 1
while {$idle} {
    set idle 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$inst findITerm A] eq "NULL" || [llength [$inst getITerms]] > 4} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr dropped
        set idle 1
    }
}
puts "scan: $gates clock gates had their test enable tied low and now take scan_en, $dropped idle buffers dropped"

set left 0
foreach inst [$block getInsts] {
    if {[regexp {_df} [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "$left flops have no scan twin" }

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set area_after [cell_area]
puts [format "scan: %d flops swapped, cell area %.0f to %.0f um2 (+%.1f%%), utilization %.2f%%" \
    $swapped $area_before $area_after [expr {100 * ($area_after / $area_before - 1)}] \
    [expr {100 * ($area_after + $macro_area) / $core_area}]]

write_db $::env(BUILD)/2_scan.odb
write_def $::env(BUILD)/2_scan.def
