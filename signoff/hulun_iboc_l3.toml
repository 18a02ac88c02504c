include = ["signoff/hulun_iboc_l3.limits.toml", "signoff/feed_points_l3.toml", "signoff/common.toml"]
design = "design_l3.json"
patience = 3

# The three-lane derivative hulun_iboc_l3: the released hulun_iboc RTL with
# LANES = 3 under its own top, laid out from its own floorplan description.
[vars]
flow = "build/l3/flow"
synth = "build/l3/synth"

[files]
synth = "$synth/hulun_iboc_l3.v"
def = "$flow/5_final.def"
gds = "$flow/5_final.gds"

# Crossings and retimed registers, by the instance names of this level
[[crossing]]
scheme = "synchroniser"
from = ["u_iboc.u_ring_node.request_toggle", "u_iboc.u_ring_node.request_seen", "u_iboc.u_ring_node.snapshot_toggle", "u_iboc.u_ring_node.snapshot_seen"]
reason = "Request and acknowledge toggles of the configuration copy and of the status snapshot, each into a two-flop sync_cell."

[[crossing]]
scheme = "qualified"
from = ["u_iboc.u_ring_node.transfer_config", "u_iboc.u_ring_node.transfer_restore"]
reason = "The ring-side transfer set is loaded only while no copy is in flight and holds until the acknowledge returns. The dsp shadows load it on the synchronized request toggle."

[[crossing]]
scheme = "qualified"
from = ["u_iboc.u_ring_node.snapshot_status"]
reason = "The status snapshot holds until its acknowledge returns. The ring side loads it on the synchronized snapshot toggle."

[[retimed]]
registers = ["u_iboc.u_pass_sequencer.*", "u_iboc.u_ring_node.snapshot_status*"]
reason = "Synthesis re-encodes the sequencer's per-tuner copy state and merges snapshot bits that are constant or equal from reset on, which the register match cannot follow. The equivalence checker proves the synthesized netlist equal to the RTL (Hulun-IBOC checks, section Equivalence)."
