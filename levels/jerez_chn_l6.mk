# jerez_chn_l6: the six-lane derivative with the ten macros of the memory plan

TOP := jerez_chn_l6
LANES := 6
RTL_DEFINES := JEREZ_CHN_L6
DESIGN_FILE := designs/jerez_chn_l6.json
SIGNOFF_CONFIG := signoff/jerez_chn_l6.toml
VECTORS := tests/cases/jerez_chn_l6
MACRO_COUNT := 10

# Outline, fixed from the derivative's first netlist by the specification's floorplan rule
DIE_AREA := 0 0 2501.28 1803.06
CORE_AREA := 30.24 30.24 2471.04 1772.82

# Spare cell grid pitch along x and y in um, the largest that keeps every row position within
# 150 um of a spare of each kind on this level's floorplan
SPARE_PITCH := 144 135

# Layer resistance and capacitance before routing, fitted on this level's own extraction
LAYER_RC_TABLE := flow/layer_rc_l6.tcl

# jerez_chn's layer table, measured on this level's route for its run record
CROSS_LAYER_RC_TABLE := flow/layer_rc.tcl

# Hashes of this level's release: the netlists, the layout after the ECO stage, the fill and both
# GDS (make release-hashes writes them). runs/ keeps those of the earlier releases.
RELEASE_HASHES = runs/jerez_chn_l6-$(RELEASE).sha256

# Ending of this level's keys in signoff/pending and of its pictures in doc/
LEVEL_SUFFIX := _l6
