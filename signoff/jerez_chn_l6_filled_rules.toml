# The kit's extra rules and its density rules on release 2.0 of jerez_chn_l6, the filled layout after the
# ECO stage, the decks alone
include = ["signoff/jerez_chn_l6.limits.toml", "signoff/implementation.toml"]
design = "designs/jerez_chn_l6.json"

[vars]
build = "build/jerez_chn_l6"
filled = "$build/filled"

[files]
synth = "$build/synth.v"
def = "$filled/filled.def"
gds = "$filled/filled.gds"

[decks]
density = true
extra_rules = true
