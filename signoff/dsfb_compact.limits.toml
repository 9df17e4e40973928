include = "signoff/dsfb.limits.toml"

# COMPACT DERIVATIVE
# The chip's cost-down floorplan gives each slice a 1.5:1 slot of at most 80%
# of the die of releases 1.0 to 1.4 (231.12 x 155.52 um).

[[goal]]
figure = "die_area_um2"
max = 28755
