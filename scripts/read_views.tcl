# The hand-off LEF and Liberty as the layout tool and the timer read them, pin by pin

source $::env(KIT_SETUP)
set views $::env(VIEWS)

read_lef $TECH_LEF
read_lef $views/jerez_chn.lef
set master [[ord::get_db] findMaster jerez_chn]
if {$master eq "NULL"} { error "read_views: $views/jerez_chn.lef has no macro jerez_chn" }
foreach mterm [$master getMTerms] {
    puts "lef-pin [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
}

set libs [lsort [glob -nocomplain $views/jerez_chn_*.lib]]
if {![llength $libs]} { error "read_views: no Liberty in $views" }
foreach lib $libs {
    read_liberty $lib
    set library [file rootname [file tail $lib]]
    set cell [get_lib_cells -quiet $library/jerez_chn]
    if {$cell eq ""} { error "read_views: $lib has no cell jerez_chn in a library $library" }
    set pins [get_lib_pins $library/jerez_chn/*]
    foreach pin $pins {
        puts "lib-pin [file tail $lib] [get_full_name $pin] [get_property $pin direction]"
    }
    puts "read [file tail $lib]: library $library, cell jerez_chn, [llength $pins] pins"
}
