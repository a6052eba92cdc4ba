# ============================================================================
# breda_rfc_8k120.toml : sign-off configuration of the 8K120 top
# ============================================================================
include  = "signoff/breda_rfc_8k120.limits.toml"
design   = "designs/breda_rfc_8k120.json"
patience = 4

[files]
synth = "build/8k120/flow/breda_rfc/1_synth.v"
def   = "build/8k120/flow/breda_rfc/final.def"
gds   = "build/8k120/flow/breda_rfc/final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The supply enters at the bumps alone, as derived in BREDA-RFC
# Implementation, section 4.1.
[power]
# Written by flow/top/bumps.py from the routed DEF: a 28.8 um bump array,
# rails in a checkerboard, 16 um pads, feed points 4 um apart
# on the M9 straps under each pad. Bumps: 31 VDD, 32 VSS.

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
lef  = "build/8k120/flow/rfc_lane/rfc_lane.lef"
gds  = "build/8k120/flow/rfc_lane/final.gds"
report = "build/signoff/rfc_lane_8k120/report.json"
lib  = { slow = "build/8k120/flow/rfc_lane/rfc_lane_slow.lib", typical = "build/8k120/flow/rfc_lane/rfc_lane_typical.lib", fast = "build/8k120/flow/rfc_lane/rfc_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_awburst", "axi_awlock", "axi_awqos", "axi_awsize"]
reason = "AXI fields that the interface fixes: INCR bursts of 16-byte beats, no lock and no QoS"

[[allow]]
what   = "unread_input"
names  = ["axi_bid", "axi_bresp[0]", "reg_addr[0]", "reg_addr[1]",
             "smp_data[10]", "smp_data[11]", "smp_data[12]", "smp_data[13]", "smp_data[14]", "smp_data[15]",
             "smp_data[26]", "smp_data[27]", "smp_data[28]", "smp_data[29]", "smp_data[30]", "smp_data[31]",
             "smp_data[42]", "smp_data[43]", "smp_data[44]", "smp_data[45]", "smp_data[46]", "smp_data[47]",
             "smp_data[58]", "smp_data[59]", "smp_data[60]", "smp_data[61]", "smp_data[62]", "smp_data[63]",
             "smp_data[74]", "smp_data[75]", "smp_data[76]", "smp_data[77]", "smp_data[78]", "smp_data[79]",
             "smp_data[90]", "smp_data[91]", "smp_data[92]", "smp_data[93]", "smp_data[94]", "smp_data[95]",
             "smp_data[106]", "smp_data[107]", "smp_data[108]", "smp_data[109]", "smp_data[110]", "smp_data[111]",
             "smp_data[122]", "smp_data[123]", "smp_data[124]", "smp_data[125]", "smp_data[126]", "smp_data[127]",
             "smp_tag[43]", "smp_tag[44]", "smp_tag[45]", "smp_tag[46]", "smp_tag[47]", "smp_tag[48]",
             "smp_tag[49]", "smp_tag[50]", "smp_tag[51]", "smp_tag[52]", "smp_tag[53]", "smp_tag[54]",
             "smp_tag[55]", "smp_tag[56]", "smp_tag[57]", "smp_tag[58]", "smp_tag[59]", "smp_tag[60]",
             "smp_tag[61]", "smp_tag[62]", "smp_tag[63]",
         ]
reason = "ignored by the interface: the single write ID, OKAY against EXOKAY, the byte offset of a register, the six upper bits of each sample field and the tag's reserved bits"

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
