# ============================================================================
# ntd.toml : sign-off configuration of the ntd hard macro
# ============================================================================
include = "signoff/ntd.limits.toml"
design  = "design.json"

[files]
synth = "build/ntd/synth.v"
def   = "build/ntd/final.def"
gds   = "build/ntd/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ntd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ntd_shift.sdc"]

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
