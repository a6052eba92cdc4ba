# ============================================================================
# rfc_lane_8k120.toml : sign-off configuration of the 8K120 lane
# ============================================================================
include  = "signoff/rfc_lane_8k120.limits.toml"
design   = "designs/rfc_lane_8k120.json"
patience = 3

[files]
synth = "build/8k120/flow/rfc_lane/1_synth.v"
def   = "build/8k120/flow/rfc_lane/final.def"
gds   = "build/8k120/flow/rfc_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rfc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfc_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's (implementation.rst 6.2)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.01, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.01, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# The top's SRAMs, for the top-level bench that tests the lane in place
[[macro]]
name  = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
