include = ["signoff/hulun_iboc.limits.toml", "signoff/feed_points.toml", "signoff/common.toml"]
name = "hulun_iboc-rehearsal"
design = "eco/base_design.json"
patience = 3

# The rehearsal keeps release 1.3's function on layout L14, so it is judged against
# release 1.3's RTL and the base's own synthesized netlist. The bench leaves out runs
# overrun and saturate, which expect the counts of release 1.4 to stop at 255.
[vars]
base = "build/base"
eco = "build/eco_flop"
synth = "build/synth"

[files]
synth = "$synth/hulun_iboc.v"
def = "$eco/5_final.def"
gds = "$eco/5_final.gds"

[frozen]
start = "$base/5_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "spare_c08_flop",
  "clk_dsp_leaf_468_net",
  "u_mpx_lowpass.pair_last",
  "u_mpx_lowpass.product_last",
  "net969",
  "net14939",
  "u_mpx_lowpass.partial_last",
  "spare_c08_lo",
]
reason = "The change list eco/rehearsal_flop.eco puts the spare flop spare_c08_flop in the place of u_mpx_lowpass.partial_last, so the clock tree gains that sink on the leaf net clk_dsp_leaf_468_net. The other names are the nets whose pins the list changes, the only nets that the change stage routes again: the register's data, scan, scan enable and reset nets, its output net and the tie net that the spare leaves. make eco checks these nets against the changed nets. Every other wire on mcon and the metal and via layers must equal the base."
