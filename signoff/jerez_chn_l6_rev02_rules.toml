# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# The kit's extra rules and its density rules on release 1.3 of jerez_chn_l6 (revision 0x02, unfilled),
# before any fill: the files of the revision's own configuration, the decks alone
include = ["signoff/jerez_chn_l6.limits.toml", "signoff/implementation.toml"]
design = "$change/src/design.json"

[vars]
build = "build/jerez_chn_l6"
change = "$build/eco_rev02"

[files]
synth = "$change/synth/synth.v"
def = "$change/rev02.def"
gds = "$change/rev02.gds"

[decks]
extra_rules = true
density = true
