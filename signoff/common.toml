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
scheme = "other"
from = ["rst_dsp_n", "rst_ring_n"]
modes = ["shift"]
reason = "With test_mode at 1 each reset pin passes around its two reset_syncs, to the clear pins of its own domain and to the synchronous clears of the other. The constraints bound every such path to 10 ns, and the integration notes (section Test) give the window in which a tester may change a reset while test_mode is 1."

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
