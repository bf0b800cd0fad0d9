# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# Revision 0x02 of jerez_chn_l6, a metal-only change on its release 1.2 layout, released as 1.3
include = ["signoff/jerez_chn_l6.limits.toml", "signoff/implementation.toml"]
design = "$change/src/design.json"

[vars]
build = "build/jerez_chn_l6"
change = "$build/eco_rev02"
def = "$change/rev02.def"

# The netlist that synthesis makes of the patched RTL, and the layout after the change
[files]
synth = "$change/synth/synth.v"
def = "$def"
gds = "$change/rev02.gds"

# Wiring alone changes on the signed-off layout. Metal1 and Metal5 carry signal wires beside the
# grid, so the change stage itself stops on any change to a supply net's special wires, and the
# grid and drop checks judge the grid again. TopMetal1 and TopMetal2 carry no signal.
[frozen]
start = "$build/6_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The extra rules run on one core for hours at this size; a release leaves them out too. They
# run on their own, in the configurations named *_rules and in the filled layout's sign-off.
[decks]
extra_rules = false
