# Extraction of a filled layout: without its fill, with the fill as drawn, or with every fill
# shape made a wire of the ground net

source $::env(KIT_SETUP)
read_db $::env(FILL_DB)
set block [ord::get_db_block]
set treatment $::env(FILL)
if {$treatment ni {none drawn grounded}} { error "fill extraction: FILL is $treatment, not none, drawn or grounded" }

# Fill shapes by layer
set fills [$block getFills]
set counts {}
foreach fill $fills { dict incr counts [[$fill getTechLayer] getName] }
set by_layer [join [lmap {layer count} $counts { list $layer $count }] ", "]
puts "fill extraction: [llength $fills] fill shapes in $::env(FILL_DB)[expr {$by_layer eq "" ? "" : ": $by_layer"}]"

# A fill shape is taken as a ground wire, so that the extraction counts a net's coupling to it
# as capacitance to ground and lets it shield the nets on either side
if {$treatment eq "grounded"} {
    if {![llength $fills]} { error "fill extraction: $::env(FILL_DB) holds no fill to ground" }
    set ground [$block findNet VSS]
    if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} { error "fill extraction: the layout has no ground net VSS" }
    set wire [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
        set rect [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
        odb::dbFill_destroy $fill
    }
    write_db $::env(GROUNDED_DB)
    puts "fill extraction: [llength [$wire getWires]] ground shapes in $::env(GROUNDED_DB)"
} elseif {$treatment eq "none"} {
    foreach fill $fills { odb::dbFill_destroy $fill }
}

extract_parasitics -ext_model_file $KIT_ROOT/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
puts "fill extraction: $treatment, [llength [$block getFills]] fill shapes left, parasitics in $::env(SPEF)"
