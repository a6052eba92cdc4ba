# ============================================================================
# breda_rfc_eco1.toml : sign-off configuration of the 8K60 ECO 1 top
# ============================================================================
include  = "signoff/breda_rfc_eco1.limits.toml"
name     = "breda_rfc_eco1"
design   = "designs/breda_rfc_eco1.json"
patience = 4

[files]
synth = "build/flow/breda_rfc_eco1/1_synth.v"
def   = "build/flow/breda_rfc_eco1/final.def"
gds   = "build/flow/breda_rfc_eco1/final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The supply enters at the bumps alone, as derived in BREDA-RFC
# Implementation, section 4.1.
[power]
# Written by flow/top/bumps.py from the routed DEF: a 28.8 um bump array,
# rails in a checkerboard, 16 um pads, feed points 4 um apart
# on the M9 straps under each pad. Bumps: 31 VDD, 32 VSS.
sources.VDD = [["M9", 5.600, 52.635], ["M9", 5.600, 56.635], ["M9", 5.600, 60.635], ["M9", 5.600, 64.635], ["M9", 5.600, 110.235], ["M9", 5.600, 114.235], ["M9", 5.600, 118.235], ["M9", 5.600, 122.235], ["M9", 5.600, 167.835], ["M9", 5.600, 171.835], ["M9", 5.600, 175.835], ["M9", 5.600, 179.835], ["M9", 34.400, 23.835], ["M9", 34.400, 27.835], ["M9", 34.400, 31.835], ["M9", 34.400, 35.835], ["M9", 27.200, 23.835], ["M9", 27.200, 27.835], ["M9", 27.200, 31.835], ["M9", 27.200, 35.835], ["M9", 34.400, 81.435], ["M9", 34.400, 85.435], ["M9", 34.400, 89.435], ["M9", 34.400, 93.435], ["M9", 27.200, 81.435], ["M9", 27.200, 85.435], ["M9", 27.200, 89.435], ["M9", 27.200, 93.435], ["M9", 34.400, 139.035], ["M9", 34.400, 143.035], ["M9", 34.400, 147.035], ["M9", 34.400, 151.035], ["M9", 27.200, 139.035], ["M9", 27.200, 143.035], ["M9", 27.200, 147.035], ["M9", 27.200, 151.035], ["M9", 34.400, 196.635], ["M9", 34.400, 200.635], ["M9", 34.400, 204.635], ["M9", 34.400, 208.635], ["M9", 27.200, 196.635], ["M9", 27.200, 200.635], ["M9", 27.200, 204.635], ["M9", 27.200, 208.635], ["M9", 63.200, 52.635], ["M9", 63.200, 56.635], ["M9", 63.200, 60.635], ["M9", 63.200, 64.635], ["M9", 56.000, 52.635], ["M9", 56.000, 56.635], ["M9", 56.000, 60.635], ["M9", 56.000, 64.635], ["M9", 63.200, 110.235], ["M9", 63.200, 114.235], ["M9", 63.200, 118.235], ["M9", 63.200, 122.235], ["M9", 56.000, 110.235], ["M9", 56.000, 114.235], ["M9", 56.000, 118.235], ["M9", 56.000, 122.235], ["M9", 63.200, 167.835], ["M9", 63.200, 171.835], ["M9", 63.200, 175.835], ["M9", 63.200, 179.835], ["M9", 56.000, 167.835], ["M9", 56.000, 171.835], ["M9", 56.000, 175.835], ["M9", 56.000, 179.835], ["M9", 92.000, 23.835], ["M9", 92.000, 27.835], ["M9", 92.000, 31.835], ["M9", 92.000, 35.835], ["M9", 84.800, 23.835], ["M9", 84.800, 27.835], ["M9", 84.800, 31.835], ["M9", 84.800, 35.835], ["M9", 92.000, 81.435], ["M9", 92.000, 85.435], ["M9", 92.000, 89.435], ["M9", 92.000, 93.435], ["M9", 84.800, 81.435], ["M9", 84.800, 85.435], ["M9", 84.800, 89.435], ["M9", 84.800, 93.435], ["M9", 92.000, 139.035], ["M9", 92.000, 143.035], ["M9", 92.000, 147.035], ["M9", 92.000, 151.035], ["M9", 84.800, 139.035], ["M9", 84.800, 143.035], ["M9", 84.800, 147.035], ["M9", 84.800, 151.035], ["M9", 92.000, 196.635], ["M9", 92.000, 200.635], ["M9", 92.000, 204.635], ["M9", 92.000, 208.635], ["M9", 84.800, 196.635], ["M9", 84.800, 200.635], ["M9", 84.800, 204.635], ["M9", 84.800, 208.635], ["M9", 120.800, 52.635], ["M9", 120.800, 56.635], ["M9", 120.800, 60.635], ["M9", 120.800, 64.635], ["M9", 113.600, 52.635], ["M9", 113.600, 56.635], ["M9", 113.600, 60.635], ["M9", 113.600, 64.635], ["M9", 120.800, 110.235], ["M9", 120.800, 114.235], ["M9", 120.800, 118.235], ["M9", 120.800, 122.235], ["M9", 113.600, 110.235], ["M9", 113.600, 114.235], ["M9", 113.600, 118.235], ["M9", 113.600, 122.235], ["M9", 120.800, 167.835], ["M9", 120.800, 171.835], ["M9", 120.800, 175.835], ["M9", 120.800, 179.835], ["M9", 113.600, 167.835], ["M9", 113.600, 171.835], ["M9", 113.600, 175.835], ["M9", 113.600, 179.835], ["M9", 149.600, 23.835], ["M9", 149.600, 27.835], ["M9", 149.600, 31.835], ["M9", 149.600, 35.835], ["M9", 142.400, 23.835], ["M9", 142.400, 27.835], ["M9", 142.400, 31.835], ["M9", 142.400, 35.835], ["M9", 149.600, 81.435], ["M9", 149.600, 85.435], ["M9", 149.600, 89.435], ["M9", 149.600, 93.435], ["M9", 142.400, 81.435], ["M9", 142.400, 85.435], ["M9", 142.400, 89.435], ["M9", 142.400, 93.435], ["M9", 149.600, 139.035], ["M9", 149.600, 143.035], ["M9", 149.600, 147.035], ["M9", 149.600, 151.035], ["M9", 142.400, 139.035], ["M9", 142.400, 143.035], ["M9", 142.400, 147.035], ["M9", 142.400, 151.035], ["M9", 149.600, 196.635], ["M9", 149.600, 200.635], ["M9", 149.600, 204.635], ["M9", 149.600, 208.635], ["M9", 142.400, 196.635], ["M9", 142.400, 200.635], ["M9", 142.400, 204.635], ["M9", 142.400, 208.635], ["M9", 178.400, 52.635], ["M9", 178.400, 56.635], ["M9", 178.400, 60.635], ["M9", 178.400, 64.635], ["M9", 171.200, 52.635], ["M9", 171.200, 56.635], ["M9", 171.200, 60.635], ["M9", 171.200, 64.635], ["M9", 178.400, 110.235], ["M9", 178.400, 114.235], ["M9", 178.400, 118.235], ["M9", 178.400, 122.235], ["M9", 171.200, 110.235], ["M9", 171.200, 114.235], ["M9", 171.200, 118.235], ["M9", 171.200, 122.235], ["M9", 178.400, 167.835], ["M9", 178.400, 171.835], ["M9", 178.400, 175.835], ["M9", 178.400, 179.835], ["M9", 171.200, 167.835], ["M9", 171.200, 171.835], ["M9", 171.200, 175.835], ["M9", 171.200, 179.835], ["M9", 207.200, 23.835], ["M9", 207.200, 27.835], ["M9", 207.200, 31.835], ["M9", 207.200, 35.835], ["M9", 200.000, 23.835], ["M9", 200.000, 27.835], ["M9", 200.000, 31.835], ["M9", 200.000, 35.835], ["M9", 207.200, 81.435], ["M9", 207.200, 85.435], ["M9", 207.200, 89.435], ["M9", 207.200, 93.435], ["M9", 200.000, 81.435], ["M9", 200.000, 85.435], ["M9", 200.000, 89.435], ["M9", 200.000, 93.435], ["M9", 207.200, 139.035], ["M9", 207.200, 143.035], ["M9", 207.200, 147.035], ["M9", 207.200, 151.035], ["M9", 200.000, 139.035], ["M9", 200.000, 143.035], ["M9", 200.000, 147.035], ["M9", 200.000, 151.035], ["M9", 207.200, 196.635], ["M9", 207.200, 200.635], ["M9", 207.200, 204.635], ["M9", 207.200, 208.635], ["M9", 200.000, 196.635], ["M9", 200.000, 200.635], ["M9", 200.000, 204.635], ["M9", 200.000, 208.635], ["M9", 236.000, 52.635], ["M9", 236.000, 56.635], ["M9", 236.000, 60.635], ["M9", 236.000, 64.635], ["M9", 228.800, 52.635], ["M9", 228.800, 56.635], ["M9", 228.800, 60.635], ["M9", 228.800, 64.635], ["M9", 236.000, 110.235], ["M9", 236.000, 114.235], ["M9", 236.000, 118.235], ["M9", 236.000, 122.235], ["M9", 228.800, 110.235], ["M9", 228.800, 114.235], ["M9", 228.800, 118.235], ["M9", 228.800, 122.235], ["M9", 236.000, 167.835], ["M9", 236.000, 171.835], ["M9", 236.000, 175.835], ["M9", 236.000, 179.835], ["M9", 228.800, 167.835], ["M9", 228.800, 171.835], ["M9", 228.800, 175.835], ["M9", 228.800, 179.835]]
sources.VSS = [["M9", 9.200, 23.835], ["M9", 9.200, 27.835], ["M9", 9.200, 31.835], ["M9", 9.200, 35.835], ["M9", 2.000, 23.835], ["M9", 2.000, 27.835], ["M9", 2.000, 31.835], ["M9", 2.000, 35.835], ["M9", 9.200, 81.435], ["M9", 9.200, 85.435], ["M9", 9.200, 89.435], ["M9", 9.200, 93.435], ["M9", 2.000, 81.435], ["M9", 2.000, 85.435], ["M9", 2.000, 89.435], ["M9", 2.000, 93.435], ["M9", 9.200, 139.035], ["M9", 9.200, 143.035], ["M9", 9.200, 147.035], ["M9", 9.200, 151.035], ["M9", 2.000, 139.035], ["M9", 2.000, 143.035], ["M9", 2.000, 147.035], ["M9", 2.000, 151.035], ["M9", 9.200, 196.635], ["M9", 9.200, 200.635], ["M9", 9.200, 204.635], ["M9", 9.200, 208.635], ["M9", 2.000, 196.635], ["M9", 2.000, 200.635], ["M9", 2.000, 204.635], ["M9", 2.000, 208.635], ["M9", 38.000, 52.635], ["M9", 38.000, 56.635], ["M9", 38.000, 60.635], ["M9", 38.000, 64.635], ["M9", 30.800, 52.635], ["M9", 30.800, 56.635], ["M9", 30.800, 60.635], ["M9", 30.800, 64.635], ["M9", 38.000, 110.235], ["M9", 38.000, 114.235], ["M9", 38.000, 118.235], ["M9", 38.000, 122.235], ["M9", 30.800, 110.235], ["M9", 30.800, 114.235], ["M9", 30.800, 118.235], ["M9", 30.800, 122.235], ["M9", 38.000, 167.835], ["M9", 38.000, 171.835], ["M9", 38.000, 175.835], ["M9", 38.000, 179.835], ["M9", 30.800, 167.835], ["M9", 30.800, 171.835], ["M9", 30.800, 175.835], ["M9", 30.800, 179.835], ["M9", 66.800, 23.835], ["M9", 66.800, 27.835], ["M9", 66.800, 31.835], ["M9", 66.800, 35.835], ["M9", 59.600, 23.835], ["M9", 59.600, 27.835], ["M9", 59.600, 31.835], ["M9", 59.600, 35.835], ["M9", 66.800, 81.435], ["M9", 66.800, 85.435], ["M9", 66.800, 89.435], ["M9", 66.800, 93.435], ["M9", 59.600, 81.435], ["M9", 59.600, 85.435], ["M9", 59.600, 89.435], ["M9", 59.600, 93.435], ["M9", 66.800, 139.035], ["M9", 66.800, 143.035], ["M9", 66.800, 147.035], ["M9", 66.800, 151.035], ["M9", 59.600, 139.035], ["M9", 59.600, 143.035], ["M9", 59.600, 147.035], ["M9", 59.600, 151.035], ["M9", 66.800, 196.635], ["M9", 66.800, 200.635], ["M9", 66.800, 204.635], ["M9", 66.800, 208.635], ["M9", 59.600, 196.635], ["M9", 59.600, 200.635], ["M9", 59.600, 204.635], ["M9", 59.600, 208.635], ["M9", 95.600, 52.635], ["M9", 95.600, 56.635], ["M9", 95.600, 60.635], ["M9", 95.600, 64.635], ["M9", 88.400, 52.635], ["M9", 88.400, 56.635], ["M9", 88.400, 60.635], ["M9", 88.400, 64.635], ["M9", 95.600, 110.235], ["M9", 95.600, 114.235], ["M9", 95.600, 118.235], ["M9", 95.600, 122.235], ["M9", 88.400, 110.235], ["M9", 88.400, 114.235], ["M9", 88.400, 118.235], ["M9", 88.400, 122.235], ["M9", 95.600, 167.835], ["M9", 95.600, 171.835], ["M9", 95.600, 175.835], ["M9", 95.600, 179.835], ["M9", 88.400, 167.835], ["M9", 88.400, 171.835], ["M9", 88.400, 175.835], ["M9", 88.400, 179.835], ["M9", 124.400, 23.835], ["M9", 124.400, 27.835], ["M9", 124.400, 31.835], ["M9", 124.400, 35.835], ["M9", 117.200, 23.835], ["M9", 117.200, 27.835], ["M9", 117.200, 31.835], ["M9", 117.200, 35.835], ["M9", 124.400, 81.435], ["M9", 124.400, 85.435], ["M9", 124.400, 89.435], ["M9", 124.400, 93.435], ["M9", 117.200, 81.435], ["M9", 117.200, 85.435], ["M9", 117.200, 89.435], ["M9", 117.200, 93.435], ["M9", 124.400, 139.035], ["M9", 124.400, 143.035], ["M9", 124.400, 147.035], ["M9", 124.400, 151.035], ["M9", 117.200, 139.035], ["M9", 117.200, 143.035], ["M9", 117.200, 147.035], ["M9", 117.200, 151.035], ["M9", 124.400, 196.635], ["M9", 124.400, 200.635], ["M9", 124.400, 204.635], ["M9", 124.400, 208.635], ["M9", 117.200, 196.635], ["M9", 117.200, 200.635], ["M9", 117.200, 204.635], ["M9", 117.200, 208.635], ["M9", 153.200, 52.635], ["M9", 153.200, 56.635], ["M9", 153.200, 60.635], ["M9", 153.200, 64.635], ["M9", 146.000, 52.635], ["M9", 146.000, 56.635], ["M9", 146.000, 60.635], ["M9", 146.000, 64.635], ["M9", 153.200, 110.235], ["M9", 153.200, 114.235], ["M9", 153.200, 118.235], ["M9", 153.200, 122.235], ["M9", 146.000, 110.235], ["M9", 146.000, 114.235], ["M9", 146.000, 118.235], ["M9", 146.000, 122.235], ["M9", 153.200, 167.835], ["M9", 153.200, 171.835], ["M9", 153.200, 175.835], ["M9", 153.200, 179.835], ["M9", 146.000, 167.835], ["M9", 146.000, 171.835], ["M9", 146.000, 175.835], ["M9", 146.000, 179.835], ["M9", 182.000, 23.835], ["M9", 182.000, 27.835], ["M9", 182.000, 31.835], ["M9", 182.000, 35.835], ["M9", 174.800, 23.835], ["M9", 174.800, 27.835], ["M9", 174.800, 31.835], ["M9", 174.800, 35.835], ["M9", 182.000, 81.435], ["M9", 182.000, 85.435], ["M9", 182.000, 89.435], ["M9", 182.000, 93.435], ["M9", 174.800, 81.435], ["M9", 174.800, 85.435], ["M9", 174.800, 89.435], ["M9", 174.800, 93.435], ["M9", 182.000, 139.035], ["M9", 182.000, 143.035], ["M9", 182.000, 147.035], ["M9", 182.000, 151.035], ["M9", 174.800, 139.035], ["M9", 174.800, 143.035], ["M9", 174.800, 147.035], ["M9", 174.800, 151.035], ["M9", 182.000, 196.635], ["M9", 182.000, 200.635], ["M9", 182.000, 204.635], ["M9", 182.000, 208.635], ["M9", 174.800, 196.635], ["M9", 174.800, 200.635], ["M9", 174.800, 204.635], ["M9", 174.800, 208.635], ["M9", 210.800, 52.635], ["M9", 210.800, 56.635], ["M9", 210.800, 60.635], ["M9", 210.800, 64.635], ["M9", 203.600, 52.635], ["M9", 203.600, 56.635], ["M9", 203.600, 60.635], ["M9", 203.600, 64.635], ["M9", 210.800, 110.235], ["M9", 210.800, 114.235], ["M9", 210.800, 118.235], ["M9", 210.800, 122.235], ["M9", 203.600, 110.235], ["M9", 203.600, 114.235], ["M9", 203.600, 118.235], ["M9", 203.600, 122.235], ["M9", 210.800, 167.835], ["M9", 210.800, 171.835], ["M9", 210.800, 175.835], ["M9", 210.800, 179.835], ["M9", 203.600, 167.835], ["M9", 203.600, 171.835], ["M9", 203.600, 175.835], ["M9", 203.600, 179.835], ["M9", 239.600, 23.835], ["M9", 239.600, 27.835], ["M9", 239.600, 31.835], ["M9", 239.600, 35.835], ["M9", 232.400, 23.835], ["M9", 232.400, 27.835], ["M9", 232.400, 31.835], ["M9", 232.400, 35.835], ["M9", 239.600, 81.435], ["M9", 239.600, 85.435], ["M9", 239.600, 89.435], ["M9", 239.600, 93.435], ["M9", 232.400, 81.435], ["M9", 232.400, 85.435], ["M9", 232.400, 89.435], ["M9", 232.400, 93.435], ["M9", 239.600, 139.035], ["M9", 239.600, 143.035], ["M9", 239.600, 147.035], ["M9", 239.600, 151.035], ["M9", 232.400, 139.035], ["M9", 232.400, 143.035], ["M9", 232.400, 147.035], ["M9", 232.400, 151.035], ["M9", 239.600, 196.635], ["M9", 239.600, 200.635], ["M9", 239.600, 204.635], ["M9", 239.600, 208.635], ["M9", 232.400, 196.635], ["M9", 232.400, 200.635], ["M9", 232.400, 204.635], ["M9", 232.400, 208.635]]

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
report = "build/signoff/rfc_lane/report.json"
lib  = { slow = "build/flow/rfc_lane/rfc_lane_slow.lib", typical = "build/flow/rfc_lane/rfc_lane_typical.lib", fast = "build/flow/rfc_lane/rfc_lane_fast.lib" }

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

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The start is release 2.0's routed top of the grade as make rebuilds it.
[frozen]
start  = "build/flow/breda_rfc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates of the read data trees that the ECO's edit replaced by wider
# cells in place (flow/eco1/edit.tcl writes them in its report), then the
# new leaf clock buffer and the counter registers on it.
except = [
          "_27427_",
          "_27435_",
          "_27442_",
          "_27449_",
          "_27458_",
          "remap8604",
          "_27475_",
          "_27482_",
          "_27489_",
          "_27532_",
          "load_slew12660",
          "_27550_",
          "_27553_",
          "_27559_",
          "_27562_",
          "_27570_",
          "_27581_",
          "_27588_",
          "_27593_",
          "_27599_",
          "_27602_",
          "_27611_",
          "_27621_",
          "_27630_",
          "_27642_",
          "_27649_",
          "_27655_",
          "_27661_",
          "_27667_",
          "eco1_clock_leaf",
          "u_register_port.axi_errors*",
         ]
reason = "the reg_rdata gates that take the AXI_ERRORS term are replaced in place by wider or resized cells, so that no stage is added on the reg_addr path, and the 32 counter flops get a leaf clock buffer of their own, since 32 more sinks on the leaf of the BLOCKS_* counters would slow its other sinks by about 19 ps at SS"

# Size of the edit, set from its build before the first sign-off of the
# ECO: 291 cells added (the counter's 32 registers and their cone gates, the
# decode and input buffers, the merged read data gates and their terms, the
# leaf and the repair's buffers), 29 removed (the read data gates that
# wider cells replaced in place), no start cell moved, and the nets that
# the edit, the leaf, the chains and the repair touched (449). Cells added
# and nets may lie 2% over, for the repair's choices.
[[goal]]
figure = "cells_added"
max    = 297

[[goal]]
figure = "cells_removed"
max    = 29

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 458
