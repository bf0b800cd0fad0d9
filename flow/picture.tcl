# Layout picture from a stage's DEF

source $::env(KIT_SETUP)
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
read_def $::env(PICTURE_DEF)

save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $::env(PICTURE)
