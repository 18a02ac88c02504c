include = ["signoff/hulun_iboc.limits.toml", "signoff/feed_points.toml", "signoff/common.toml"]
design = "design.json"
patience = 3

[vars]
flow = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/hulun_iboc.v"
def = "$flow/5_final.def"
gds = "$flow/5_final.gds"
