include = "signoff/drr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/drr/synth.v"
odb = "build/drr/final.odb"
gds = "build/drr/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/drr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/drr_shift.sdc"]

# The flow's copies of the SRAM LEFs add the gate area of each input pin, so that the antenna
# check sees the gates behind the macros' pins. Geometry and pins are the kit's.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/drr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/drr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views ask 0.04 ns of slew on address and mask pins, which no sky130hd cell gives (buf_16 reaches 0.047 ns into 7.9 fF at ss); they are held to the SDC's 0.75 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties scan_out low and leaves scan_in open"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["buf_*", "link_*", "axi_*", "trig_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "trig_data[32]", "trig_data[33]", "trig_data[34]", "trig_data[35]", "trig_data[80]", "trig_data[81]", "trig_data[82]", "trig_data[83]"]
reason = "registers are word-aligned, so AXI address bits 1:0 are ignored; timestamp bits 3:0 lie below the smallest page (PAGE_SHIFT 4), so no slot uses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.write_pointer_gray", "u_ingress.u_fifo.read_pointer_gray", "u_ingress.u_fifo.read_flush"]
reason = "Gray pointers of the trigger FIFO, one bit changing per step, and the read side's flush flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.g_entry[*].storage"]
to = ["u_ingress.u_fifo.read_data"]
reason = "FIFO words, read only after their write pointer has passed the synchronizer, so they are steady when the read register takes them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "outside reset pin, asserted asynchronously and released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.first_stage", "u_axi_reset.second_stage", "u_axi_reset_core.first_stage", "u_axi_reset_core.second_stage"]
modes = ["func"]
reason = "outside reset pin, asserted asynchronously and released through a synchronizer on axi_clk and one on core_clk"

[[crossing]]
scheme = "reset"
from = ["ts_rst_n"]
to = ["u_ts_reset.first_stage", "u_ts_reset.second_stage"]
modes = ["func"]
reason = "outside reset pin, asserted asynchronously and released through the ts_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ts_reset.second_stage"]
to = ["u_ingress.u_fifo.u_write_reset_sync.first_stage"]
reason = "the synchronized ts_clk reset tells the core side of the FIFO through a synchronizer of its own"

[[crossing]]
scheme = "other"
from = ["u_ts_reset.second_stage"]
to = ["u_ingress.u_fifo.g_pointer_sync[*].u_write_pointer_sync.first_stage", "u_ingress.u_fifo.g_pointer_sync[*].u_write_pointer_sync.q", "u_ingress.u_fifo.read_pointer_gray"]
reason = "the FIFO pointers and their synchronizers are cleared only while both FIFO resets are asserted; the clear is released by whichever reset is released first, when every such flop already holds its reset value and its data input holds that value too, so the asynchronous release cannot change it"

[[crossing]]
scheme = "other"
from = ["u_core_reset.second_stage"]
to = ["u_ingress.u_fifo.g_pointer_sync[*].u_read_pointer_sync.first_stage", "u_ingress.u_fifo.g_pointer_sync[*].u_read_pointer_sync.q", "u_ingress.u_fifo.write_pointer_gray"]
reason = "the write pointer and the read-pointer synchronizers are cleared only while both FIFO resets are asserted; the clear is released by whichever reset is released first, when every such flop already holds its reset value and its data input holds that value too. The core reset clears no other ts_clk flop: the write side's open flag closes at a ts_clk edge from the flush's synchronizer"
