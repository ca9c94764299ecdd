# Sign-off configuration of the 140 MHz grade of ambleside_fec, built from the same sources under build/grade_140
# Its targets come from the grade's locked limits; the footprint is held to the 120 MHz macro's final layout.
include = ["signoff/ambleside_fec_140.limits.toml", "signoff/ambleside_fec.implementation.toml", "$feed_points", "$decks"]
design = "design_140.json"

# Outputs of the grade's flow; -D final=FOLDER judges a saved copy
[vars]
clock_period = "7.142"
synth = "build/grade_140/synth"
final = "build/grade_140/final"
# -D feed_points=FILE judges another supply feed, -D decks=FILE other deck settings
feed_points = "signoff/ambleside_fec.power.toml"
decks = "signoff/ambleside_fec.decks.toml"
# The 120 MHz macro's final layout, which the grade's pins and outline must match
footprint = "build/final/ambleside_fec.def"

[files]
synth = "$synth/ambleside_fec.v"
def = "$final/ambleside_fec.def"
gds = "$final/ambleside_fec.gds"

# Same outline and pins as the 120 MHz macro, so that the chip takes either grade in the same place
[frozen]
start = "$footprint"
keep = ["pins", "pin_order", "outline"]
reason = "the 140 MHz grade replaces the 120 MHz macro in the same place on the chip"

# The grade's layout has the 120 MHz macro's grid, so both feeds are the same files
[[rebuilt]]
committed = "signoff/ambleside_fec.power.toml"
built = "build/grade_140/views/power_sources.toml"

[[rebuilt]]
committed = "signoff/ambleside_fec.power_ends.toml"
built = "build/grade_140/views/power_ends.toml"
