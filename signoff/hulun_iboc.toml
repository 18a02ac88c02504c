include = ["signoff/hulun_iboc.limits.toml", "signoff/feed_points.toml", "signoff/common.toml"]
design = "design.json"
patience = 3

# Release 1.8 is release 1.3's layout with the metal-only changes of releases 1.4
# (eco/saturate.eco) and 1.7 (eco/snapshot.eco) and the clock buffer of release 1.8
# (flow/eco_clock.tcl), judged against the current RTL and its synthesized netlist.
[vars]
base = "build/flow"
release = "build/eco_clock"
synth = "build/synth_rtl"

[files]
synth = "$synth/hulun_iboc.v"
def = "$release/5_final.def"
gds = "$release/5_final.gds"

[frozen]
start = "$base/5_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "hold_ov0_n01",
  "hold_ov0_q2_n",
  "hold_ov0_q3_n",
  "hold_ov0_n45",
  "hold_ov0_n67",
  "hold_ov0_a23",
  "hold_ov0_a03",
  "hold_ov0_a47",
  "hold_ov0_enable_n",
  "hold_ov0_enable_held",
  "spare_c66_hi",
  "u_input_stage.overruns[0][0]",
  "u_input_stage.overruns[0][1]",
  "spare_c66_lo",
  "u_input_stage.overruns[0][2]",
  "spare_c67_hi",
  "u_input_stage.overruns[0][3]",
  "spare_c67_lo",
  "u_input_stage.overruns[0][4]",
  "u_input_stage.overruns[0][5]",
  "u_input_stage.overruns[0][6]",
  "u_input_stage.overruns[0][7]",
  "net27396",
  "hold_ov1_n01",
  "hold_ov1_q2_n",
  "hold_ov1_q3_n",
  "hold_ov1_q3_n_repeated",
  "hold_ov1_q4_n",
  "hold_ov1_q5",
  "hold_ov1_a67",
  "hold_ov1_a23",
  "hold_ov1_a45",
  "hold_ov1_n47",
  "hold_ov1_a0147",
  "hold_ov1_enable_n",
  "hold_ov1_enable_gated",
  "hold_ov1_enable_held",
  "u_input_stage.overruns[1][0]",
  "u_input_stage.overruns[1][1]",
  "u_input_stage.overruns[1][2]",
  "u_input_stage.overruns[1][3]",
  "u_input_stage.overruns[1][4]",
  "u_input_stage.overruns[1][5]",
  "u_input_stage.overruns[1][7]",
  "u_input_stage.overruns[1][6]",
  "spare_c65_hi",
  "spare_c65_lo",
  "net18675",
  "hold_rs0_n01",
  "hold_rs0_n23",
  "hold_rs0_q5",
  "hold_rs0_n45",
  "hold_rs0_n67",
  "hold_rs0_a03",
  "hold_rs0_a47",
  "hold_rs0_full",
  "hold_rs0_stop",
  "spare_c68_hi",
  "u_pass_sequencer.restores[0][0]",
  "spare_c68_lo",
  "u_pass_sequencer.restores[0][1]",
  "u_pass_sequencer.restores[0][2]",
  "u_pass_sequencer.restores[0][3]",
  "u_pass_sequencer.restores[0][5]",
  "u_pass_sequencer.restores[0][4]",
  "u_pass_sequencer.restores[0][6]",
  "u_pass_sequencer.restores[0][7]",
  "spare_c69_lo",
  "net5532",
  "spare_c69_hi",
  "hold_rs1_q0_n",
  "hold_rs1_q1_n",
  "hold_rs1_q2_n",
  "hold_rs1_q3_n",
  "hold_rs1_n45_local",
  "hold_rs1_n45",
  "hold_rs1_n67",
  "hold_rs1_a01",
  "hold_rs1_a23",
  "hold_rs1_a47",
  "hold_rs1_n03",
  "hold_rs1_n47",
  "hold_rs1_restore",
  "hold_rs1_stop_local",
  "hold_rs1_stop",
  "u_pass_sequencer.restores[1][0]",
  "u_pass_sequencer.restores[1][1]",
  "u_pass_sequencer.restores[1][2]",
  "u_pass_sequencer.restores[1][3]",
  "u_pass_sequencer.restores[1][4]",
  "u_pass_sequencer.restores[1][5]",
  "u_pass_sequencer.restores[1][6]",
  "u_pass_sequencer.restores[1][7]",
  "snapshot_load_gated",
  "snapshot_load_gated_buffered",
  "snapshot_load_gated_n",
  "net21658",
  "_022391_",
  "_022388_",
  "spare_c93_lo",
  "clk_dsp_root_net",
  "clk_dsp_centre_feed_net",
  "clk_dsp_centre_feed",
  "clk_dsp_centre_feed_fill_0",
  "FILLER_414_2785",
  "FILLER_414_2793",
  "FILLER_414_2801",
  "clk_dsp_centre_south_outer",
  "clk_dsp_centre_south_inner",
  "clk_dsp_centre_north_inner",
  "clk_dsp_centre_north_outer"
]
reason = "The metal-only changes eco/saturate.eco and eco/snapshot.eco route again only the nets whose pins they change: the spares' new nets, the counter bits, enables and reset branch that they tap, the enable pins, NOR inputs and inverter inputs that move, and the tie nets that the used spares leave. The clock change of flow/eco_clock.tcl places the clock buffer clk_dsp_centre_feed and a fill cell in place of three fill cells in one row at the spine's centre (base layers and clock tree), moves the inputs of the four centre inverters from the root's run to the buffer (clock tree), and routes the root's run to the buffer and the buffer's net to the four inverters. make eco-clock checks that this list holds exactly the changed nets of both stages and no name but the cells that they edit, place or remove. Every other cell, and every other wire on mcon and the metal and via layers, must equal the base."

# Crossings and retimed registers, by the instance names of this level
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.request_seen", "u_ring_node.snapshot_toggle", "u_ring_node.snapshot_seen"]
reason = "Request and acknowledge toggles of the configuration copy and of the status snapshot, each into a two-flop sync_cell."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.transfer_config", "u_ring_node.transfer_restore"]
reason = "The ring-side transfer set is loaded only while no copy is in flight and holds until the acknowledge returns. The dsp shadows load it on the synchronized request toggle."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_status"]
reason = "The status snapshot holds until its acknowledge returns. The ring side loads it on the synchronized snapshot toggle."

[[retimed]]
registers = ["u_pass_sequencer.*", "u_ring_node.snapshot_status*"]
reason = "Synthesis re-encodes the sequencer's per-tuner copy state and merges snapshot bits that are constant or equal from reset on, which the register match cannot follow. The equivalence checker proves the synthesized netlist equal to the RTL (Hulun-IBOC checks, section Equivalence)."
