# jerez_chn: eight lanes and twelve macros

TOP := jerez_chn
LANES := 8
RTL_DEFINES :=
DESIGN_FILE := design.json
SIGNOFF_CONFIG := signoff/jerez_chn.toml
VECTORS := tests/cases/jerez_chn
MACRO_COUNT := 12

# Outline, fixed from the netlist at RTL freeze by the specification's floorplan rule
DIE_AREA := 0 0 2669.76 1927.80
CORE_AREA := 30.24 30.24 2639.52 1897.56

# Spare cell grid pitch along x and y in um, the largest that keeps every row position within
# 150 um of a spare of each kind on this level's floorplan
SPARE_PITCH := 144 130

# Layer resistance and capacitance before routing, fitted on this level's own extraction
LAYER_RC_TABLE := flow/layer_rc.tcl

# No other level's layer table is measured on this level's route
CROSS_LAYER_RC_TABLE :=

# Hashes of this level's release: the netlists, the layout after the ECO stage, the fill and both
# GDS (make release-hashes writes them). runs/ keeps those of the earlier releases.
RELEASE_HASHES = runs/jerez_chn-$(RELEASE).sha256

# Ending of this level's keys in signoff/pending and of its pictures in doc/
LEVEL_SUFFIX :=
