# Sign-off configuration of the ECO releases at 120 MHz: the base's final layout with status bit 13 phase_limit made
# from spare cells by metal alone (release 1.5), and the noise victims spaced and the trunk tapers widened (1.6)
# (make eco). The targets are the grade's locked limits, the change's own below.
include = ["signoff/ambleside_fec.limits.toml", "signoff/ambleside_fec.implementation.toml", "$feed_points", "$decks"]
design = "$source/design.json"

# -D base=FOLDER names the build folder of the base layout, -D eco=FOLDER that of the ECO made on it, and
# -D source=FOLDER the patched RTL, model and bench with their design descriptions (make eco-source)
[vars]
clock_period = "8.333"
base = "build"
eco = "build/eco"
source = "build/eco_source"
feed_points = "signoff/ambleside_fec.power.toml"
decks = "signoff/ambleside_fec.decks.toml"

# The patched RTL resynthesized, and the ECO's layout
[files]
synth = "$eco/synth/ambleside_fec.v"
def = "$eco/final/ambleside_fec.def"
gds = "$eco/final/ambleside_fec.gds"

# Every cell, fill cells too, where the base has it, and the same pins and outline
[frozen]
start = "$base/final/ambleside_fec.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the base layers are on masks, so the change may touch metal and via layers alone"

# The supply grid is the base's, so the committed feed points hold for the ECO's views (make eco-views)
[[rebuilt]]
committed = "signoff/ambleside_fec.power.toml"
built = "$eco/views/power_sources.toml"

[[rebuilt]]
committed = "signoff/ambleside_fec.power_ends.toml"
built = "$eco/views/power_ends.toml"

# The change takes spare cells and adds, removes, resizes and moves none
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
