# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# Edits for the change stage's bad case: one Metal1 rail shape of the ground net goes, which the
# stage must refuse before it routes anything

set ground ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND"} { set ground $net; break }
}
if {$ground eq ""} { error "cut_supply_wire: no ground net" }
foreach swire [$ground getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1"} {
            odb::dbSBox_destroy $box
            puts "cut_supply_wire: removed one Metal1 shape of [$ground getName]"
            return
        }
    }
}
error "cut_supply_wire: no Metal1 shape on [$ground getName]"
