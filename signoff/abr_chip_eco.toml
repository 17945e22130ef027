# Sign-off configuration of abr_chip after the metal-only ECO on the release 1.1 layout

include = ["signoff/abr_chip.limits.toml", "signoff/abr_chip.common.toml"]
name = "abr_chip"
design = "build/eco/src.design.json"

[vars]
build = "build/eco"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The release 1.1 layout as the ECO's start: every cell in its place, the clock tree, the ports and pins, the outline
[frozen]
start = "$build/base.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "A metal-only ECO: spare cells are rewired to the changed logic and only the touched nets are routed again, so every base layer stays as taped out"

# A metal-only ECO adds, removes, moves and resizes no cell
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
