# A copy of a filled layout with one more fill square, laid on a wire of the first routed net of
# a path

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set channel [open $::env(PATH_NETS)]
set names [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#|^$}]
close $channel

set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "short fill: the layout has no net $name" }
    if {[$net getWire] eq "NULL"} continue
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia]} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set layer [$shape getTechLayer]
        odb::dbFill_create $block 0 0 $layer [expr {$x - 500}] [expr {$y - 500}] [expr {$x + 500}] [expr {$y + 500}]
        write_db $::env(TARGET_DB)
        puts "short fill: a 1 um square on [$layer getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um over net $name"
        exit 0
    }
}
error "short fill: no net of $::env(PATH_NETS) has a wire"
