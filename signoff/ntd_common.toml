# ============================================================================
# ntd_common.toml : layout, macros and exceptions of both speed grades
# ============================================================================
# Both configurations judge the one final layout, so each includes this
# file beside its own limits, design file and mode variables.
[files]
synth = "build/ntd/synth.v"
def   = "build/ntd/final.def"
gds   = "build/ntd/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's models OR a write into the old word, so each macro is simulated
# with its own model, which overwrites.
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched in layout"

# Budget of the chip's scan route at 200 MHz (design plan, section 10)
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
  "req_data[14]", "req_data[15]", "req_data[29]", "req_data[30]", "req_data[31]", "req_data[46]",
  "req_data[47]", "req_data[61]", "req_data[62]", "req_data[63]", "req_data[75]", "req_data[76]",
  "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]",
  "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]",
  "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]",
  "req_data[95]"
]
reason = "the window is 64 columns by 32 rows, so coordinate bits above the window (u 15:14, v 15:13 of each grid) are never read, and request bits 95 to 75 are reserved (interface specification, sections 3.1 and 5.1)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_fill_cdc.rd_gray_q", "u_fill_cdc.wr_gray_q"]
reason = "Gray-coded pointers of the fill FIFO, each sampled by a synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fill_n"]
reason = "each reset port reaches only its reset synchronizers in both domains, which assert at once and release through three stages"

[[crossing]]
scheme = "qualified"
from   = ["u_fill_cdc.g_entry[*].entry_q"]
to     = ["u_fill_cdc.out_q"]
reason = "FIFO words are written in the fill domain and read in the core domain only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
modes  = ["shift"]
from   = ["req_valid", "req_data[*]", "ret_ready", "fill_tvalid", "fill_tlast", "fill_tdata[*]"]
reason = "while the chains shift the tester holds the request, return and fill inputs still, and no transfer takes place, so in the shift mode they carry no clock and are bounded by one core period (constraints of the shift mode); the func mode times them against their clocks"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "ntd_interp"
text   = ["result[9:7] != 3'b000", "result[9:7] != 3'b111"]
reason = "INT8 saturation never acts, because the bilinear weights sum to at most 254 and a rounded sum lies within -127 to 126 (interface specification, section 6.3)"

[[coverage.exclude]]
module = "ntd_weight_seq"
text   = ["default: begin"]
reason = "state_q holds one of three coded states from reset on, so no input leads to the unused fourth code"
