# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# The rehearsal of a metal-only change on the layout of jerez_chn_l6, judged but not released
include = ["signoff/jerez_chn_l6.limits.toml", "signoff/implementation.toml"]
design = "$change/src/design.json"

[vars]
build = "build/jerez_chn_l6"
change = "$build/eco_rehearsal"
def = "$change/rehearsal.def"

# The netlist that synthesis makes of the patched RTL, and the layout after the change
[files]
synth = "$change/synth/synth.v"
def = "$def"
gds = "$change/rehearsal.gds"

# A change of wiring alone on the layout that sign-off judged. It may rewire Metal1 to Metal5
# and their vias, and the layers of the power grid above them stay as they are.
[frozen]
start = "$build/6_eco.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The extra rules run on one core for hours at this size; a release leaves them out too. They
# run on their own, in the configurations named *_rules and in the filled layout's sign-off.
[decks]
extra_rules = false
