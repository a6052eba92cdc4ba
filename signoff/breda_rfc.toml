# ============================================================================
# breda_rfc.toml : sign-off configuration of the top level
# ============================================================================
include  = "signoff/breda_rfc.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/breda_rfc/1_synth.v"
def   = "build/flow/breda_rfc/final.def"
gds   = "build/flow/breda_rfc/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/breda_rfc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/breda_rfc.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "rfc_lane"
lef  = "build/flow/rfc_lane/rfc_lane.lef"
gds  = "build/flow/rfc_lane/final.gds"
lib  = { slow = "build/flow/rfc_lane/rfc_lane_slow.lib", typical = "build/flow/rfc_lane/rfc_lane_typical.lib", fast = "build/flow/rfc_lane/rfc_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Resets and scan
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "warm reset pin, asynchronous to clk; both edges pass a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["por_n"]
modes  = ["func"]
reason = "power-on reset pin; asserted asynchronously, released through a two-flop synchronizer"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched after placement; the lanes' chains are wired in the RTL"
