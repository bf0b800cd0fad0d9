# Metal fill of the GDS into the routed database, so that the routing check traces it

source $::env(KIT_SETUP)
read_db $::env(BASE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[llength [$block getFills]]} {
    puts "fill-db: $::env(BASE) already holds fill"
    exit 1
}

# Shapes file: layer and box in the fill script's units, which must be the database's
set handle [open $::env(FILL_SHAPES)]
gets $handle header
if {![regexp {units of ([0-9.e-]+) um} $header -> unit]
    || abs([$block getDbUnitsPerMicron] * $unit - 1.0) > 1e-9} {
    puts "fill-db: the shapes file's unit is not the database's: $header"
    exit 1
}
set counts [dict create]
while {[gets $handle line] >= 0} {
    if {$line eq ""} { continue }
    lassign [split $line "\t"] name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $y2 eq ""} {
        puts "fill-db: unreadable line '$line'"
        exit 1
    }
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
    dict incr counts $name
}
close $handle

set total 0
dict for {name count} $counts {
    puts "fill-db: $name $count shapes"
    incr total $count
}
if {$total != [llength [$block getFills]]} {
    puts "fill-db: $total shapes read, [llength [$block getFills]] in the database"
    exit 1
}

write_db $::env(FILLED_DB)
write_def $::env(FILLED_DEF)
puts "fill-db: $total fill shapes in $::env(FILLED_DB)"
