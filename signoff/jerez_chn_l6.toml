include = ["signoff/jerez_chn_l6.limits.toml", "signoff/implementation.toml"]
design = "designs/jerez_chn_l6.json"

[vars]
build = "build/jerez_chn_l6"

# The layout after the ECO stage, which repairs the last violations on the routed database
[files]
synth = "$build/synth.v"
def = "$build/6_eco.def"
gds = "$build/6_eco.gds"

# The extra rules run on one core for hours at this size; a release leaves them out too. They
# run on their own, in the configurations named *_rules and in the filled layout's sign-off.
[decks]
extra_rules = false
