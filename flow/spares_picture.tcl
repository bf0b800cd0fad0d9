# Placed layout for the spare picture, drawn as flow/picture.tcl draws it but over exactly the die,
# so that scripts/draw_spares.py can mark the spares on it

source $::env(KIT_SETUP)
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $::env(PICTURE)
