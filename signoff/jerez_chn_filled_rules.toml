# The kit's extra rules and its density rules on release 1.5 of jerez_chn, the filled revision 0x02
# layout, the decks alone
include = ["signoff/jerez_chn.limits.toml", "signoff/implementation.toml"]
design = "$change/src/design.json"

[vars]
build = "build/jerez_chn"
change = "$build/eco_rev02"
filled = "$build/filled"

[files]
synth = "$change/synth/synth.v"
def = "$filled/filled.def"
gds = "$filled/filled.gds"

[decks]
density = true
extra_rules = true
