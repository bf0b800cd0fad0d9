# The hand-off LEF and Liberty as the layout tool and the timer read them, pin by pin

source $::env(KIT_SETUP)
set views $::env(VIEWS)
set top $::env(TOP)

read_lef $TECH_LEF
read_lef $views/${top}.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "read_views: $views/${top}.lef has no macro $top" }
foreach mterm [$master getMTerms] {
    puts "lef-pin [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
}

set libs [lsort [glob -nocomplain $views/${top}_*.lib]]
if {![llength $libs]} { error "read_views: no Liberty in $views" }
foreach lib $libs {
    read_liberty $lib
    set library [file rootname [file tail $lib]]
    set cell [get_lib_cells -quiet $library/$top]
    if {$cell eq ""} { error "read_views: $lib has no cell $top in a library $library" }
    set pins [get_lib_pins $library/$top/*]
    foreach pin $pins {
        puts "lib-pin [file tail $lib] [get_full_name $pin] [get_property $pin direction]"
    }
    puts "read [file tail $lib]: library $library, cell $top, [llength $pins] pins"
}
