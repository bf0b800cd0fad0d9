# Release 2.0 of jerez_chn: the layout after the ECO stage with its fill, Metal2 to Metal4 filled by
# shape, signed off with the kit's density rules
include = ["signoff/jerez_chn.limits.toml", "signoff/implementation.toml"]
design = "design.json"

[vars]
build = "build/jerez_chn"
filled = "$build/filled"

[files]
synth = "$build/synth.v"
def = "$filled/filled.def"
gds = "$filled/filled.gds"

# Fill alone is added to the layout after the ECO stage: the netlist, the cells and every wire stay
# as they are
[frozen]
start = "$build/6_eco.def"
keep = ["netlist", "base_layers", "ports", "pins", "pin_order", "outline"]

# The frozen check compares the fill on each layer too and gathers all of it under one net, named
# fill, so the fill itself is the one rerouted net; make fill-wires shows every signal and supply
# net, cell and pin of the layout after the ECO stage unchanged
[[goal]]
figure = "nets_rerouted"
max = 1

# The extra rules run on their own, in jerez_chn_filled_rules
[decks]
density = true
extra_rules = false
