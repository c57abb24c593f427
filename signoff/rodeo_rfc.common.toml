# ============================================================================
# rodeo_rfc.common.toml : modes, macros, ports and structure of the block
# ============================================================================
# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Ports without a budget in the specification
# ----------------------------------------------------------------------------
# The resets are synchronized inside the block; each takes the budget of
# its clock's slowest interface.
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name     = "presetn"
modes    = ["func"]
input_ns = [0.0, 1.8]

# Scan pins are static in functional mode; they get the slicer's budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# The tester drives and strobes every pin at 3 ns in the 10 ns shift cycle.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the two low address bits are ignored"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ack_toggle", "u_apb.req_toggle", "u_sweep.ready"]
reason = "request and acknowledge toggles and the core-ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.pc_write", "u_apb.pc_addr", "u_apb.pc_wdata_upper", "u_apb.pc_wdata_lower", "u_apb.stage"]
to     = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata_upper", "u_apb.req_wdata_lower", "u_apb.req_chdata"]
reason = "request words are held from the request toggle until the acknowledge; the core takes them once the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.core_chdata", "u_apb.core_err", "u_apb.core_rdata"]
to     = ["u_apb.stage", "u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "answer words are held from the acknowledge toggle until the next request; the bridge takes them once the synchronized acknowledge has changed"
