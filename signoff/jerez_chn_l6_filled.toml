# Release 1.4 of jerez_chn_l6: the revision 0x02 layout of release 1.3 with its fill, signed off with the
# kit's density rules
include = ["signoff/jerez_chn_l6.limits.toml", "signoff/implementation.toml"]
design = "$change/src/design.json"

[vars]
build = "build/jerez_chn_l6"
change = "$build/eco_rev02"
filled = "$build/filled"

[files]
synth = "$change/synth/synth.v"
def = "$filled/filled.def"
gds = "$filled/filled.gds"

# Fill alone is added to the signed-off layout of revision 0x02: the netlist, the cells and every
# wire stay as they are
[frozen]
start = "$change/rev02.def"
keep = ["netlist", "base_layers", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "nets_rerouted"
max = 0

# The extra rules run on their own, in jerez_chn_l6_filled_rules
[decks]
density = true
extra_rules = false
