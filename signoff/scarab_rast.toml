include = "signoff/scarab_rast.limits.toml"
design = "design.json"

[files]
synth = "build/scarab_rast/synth.v"
def = "build/scarab_rast/final.def"
gds = "build/scarab_rast/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scarab_rast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scarab_rast.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/scarab_rast.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "raster_slice"
lef = "build/raster_slice/raster_slice.lef"
gds = "build/raster_slice/final.gds"
lib = { slow = "build/raster_slice/raster_slice_slow.lib", typical = "build/raster_slice/raster_slice_typ.lib", fast = "build/raster_slice/raster_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "sg13g2_sdfrbp*/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the scan flops in after the floorplan and stitches the chains by placement. Their enable pins hang on the five scan-enable copies in u_clock_control, registers that take scan_en and so stay 0 in functional mode; the project's equivalence job proves that cone against all-zero enables. With scan_en and the enable pins low the design is the RTL's"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above 23 (FRAME_BASE holds a 24-bit word address), so the top byte of a write is ignored"

[[crossing]]
scheme = "static"
from = ["u_register_port.reg_ack", "u_register_port.reg_rdata"]
to = ["reg_ack", "reg_rdata"]
modes = ["shift", "capture"]
reason = "in test mode the register-port registers run on the top group's clock, and the test controller strobes neither reg_ack nor reg_rdata"

[[crossing]]
scheme = "static"
from = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["shift", "capture"]
reason = "in test mode the register-port domain runs on the top group's clock; its registers take scan data in shift, and the test controller holds these inputs through capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.pending", "u_register_port.done"]
reason = "the held request enters the core, and the core's done flag the register-port domain, through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_addr", "u_register_port.held_wdata", "u_register_port.core_rdata"]
reason = "the held access has no reset and is loaded only when an access starts, once the core's synchronized request has fallen (done seen low, or a register-port reset of its minimum length since), so it is stable while that request is high; the core's read data is loaded before done rises and kept until the request falls"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through reset_sync in its own domain. rst_n also clears u_core_running, a reset_sync on reg_clk whose output only blocks the acknowledge; where it falls at the acknowledge edge, reg_ack alone decides, and pending is cleared on the edge after reg_ack rises, long before a core reset of its minimum length ends"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers, so the ports drive the register resets directly; the test controller holds both high through shift and capture"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set before the first load and held through the whole test session"

[[coverage.exclude]]
module = "line_mover"
text = ["default: begin"]
reason = "the line move's state register holds one of its fourteen named states from reset on, and no input leads to the two unused codes"

[[coverage.exclude]]
module = "line_mover"
text = ["if (evict_free) begin"]
reason = "a low word's load never waits. A line move starts with the evict register empty, and after that the bank read of a low word ends at least four cycles after the word before it was loaded, while fill_evict raises evict_ready in the slice's slot of every fourth cycle as long as a line is partly sent, so that word has been taken. The text also picks the other three evict waits of the line move, which the bench reaches"

