[[mode]]
name = "func"
sdc = ["constraints/hulun_iboc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hulun_iboc_shift.sdc"]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["model/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM view limits these pins to 0.04 ns of slew, which no cell of the kit can drive. The layout holds them to 0.40 ns through a run-time copy of the view."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps the flops for scan flops and stitches them into 16 chains. The RTL ties scan_out low."

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_ring_n"]
modes = ["func"]
reason = "Asynchronous reset pins, each taken through a reset_sync into both clock domains."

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

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[retimed]]
registers = ["u_pass_sequencer.*", "u_ring_node.snapshot_status*"]
reason = "Synthesis re-encodes the sequencer's per-tuner copy state and merges snapshot bits that are constant or equal from reset on, which the register match cannot follow. The equivalence checker proves the synthesized netlist equal to the RTL (Hulun-IBOC checks, section Equivalence)."
