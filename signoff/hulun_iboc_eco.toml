include = ["signoff/hulun_iboc.limits.toml", "signoff/feed_points.toml", "signoff/common.toml"]
name = "hulun_iboc-eco"
design = "design.json"
patience = 3

[vars]
base = "build/flow"
eco = "build/eco"
synth = "build/synth"

[files]
synth = "$synth/hulun_iboc.v"
def = "$eco/5_final.def"
gds = "$eco/5_final.gds"

[frozen]
start = "$base/5_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = ["net6719_inverted", "net6719_repeated", "spare_c77_lo", "net6719", "_022471_", "spare_c78_hi", "_022469_", "_022470_"]
reason = "These are the nets whose pins the change list (eco/rehearsal.eco) changes, the only nets that the change stage routes again; every other wire on mcon and the metal and via layers must equal the base."
