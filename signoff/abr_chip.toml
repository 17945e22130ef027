# Sign-off configuration of abr_chip, one flat level with its pad ring, built by the full flow

include = ["signoff/abr_chip.limits.toml", "signoff/abr_chip.common.toml"]
design = "design.json"

# Stage of the judged database, for example -D stage=place before routing
[vars]
stage = "final"
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"
