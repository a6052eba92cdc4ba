# ============================================================================
# breda_rfc_8k120_eco1.toml : sign-off configuration of the 8K120 ECO 1 top
# ============================================================================
include  = "signoff/breda_rfc_8k120_eco1.limits.toml"
name     = "breda_rfc_8k120_eco1"
design   = "designs/breda_rfc_8k120_eco1.json"
patience = 4

[files]
synth = "build/8k120/flow/breda_rfc_eco1/1_synth.v"
def   = "build/8k120/flow/breda_rfc_eco1/final.def"
gds   = "build/8k120/flow/breda_rfc_eco1/final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The supply enters at the bumps alone, as derived in BREDA-RFC
# Implementation, section 4.1.
[power]
# Written by flow/top/bumps.py from the routed DEF: a 28.8 um bump array,
# rails in a checkerboard, 16 um pads, feed points 4 um apart
# on the M9 straps under each pad. Bumps: 31 VDD, 32 VSS.
sources.VDD = [["M9", 20.000, 52.635], ["M9", 20.000, 56.635], ["M9", 20.000, 60.635], ["M9", 20.000, 64.635], ["M9", 12.800, 52.635], ["M9", 12.800, 56.635], ["M9", 12.800, 60.635], ["M9", 12.800, 64.635], ["M9", 20.000, 110.235], ["M9", 20.000, 114.235], ["M9", 20.000, 118.235], ["M9", 20.000, 122.235], ["M9", 12.800, 110.235], ["M9", 12.800, 114.235], ["M9", 12.800, 118.235], ["M9", 12.800, 122.235], ["M9", 20.000, 167.835], ["M9", 20.000, 171.835], ["M9", 20.000, 175.835], ["M9", 20.000, 179.835], ["M9", 12.800, 167.835], ["M9", 12.800, 171.835], ["M9", 12.800, 175.835], ["M9", 12.800, 179.835], ["M9", 48.800, 23.835], ["M9", 48.800, 27.835], ["M9", 48.800, 31.835], ["M9", 48.800, 35.835], ["M9", 41.600, 23.835], ["M9", 41.600, 27.835], ["M9", 41.600, 31.835], ["M9", 41.600, 35.835], ["M9", 48.800, 81.435], ["M9", 48.800, 85.435], ["M9", 48.800, 89.435], ["M9", 48.800, 93.435], ["M9", 41.600, 81.435], ["M9", 41.600, 85.435], ["M9", 41.600, 89.435], ["M9", 41.600, 93.435], ["M9", 48.800, 139.035], ["M9", 48.800, 143.035], ["M9", 48.800, 147.035], ["M9", 48.800, 151.035], ["M9", 41.600, 139.035], ["M9", 41.600, 143.035], ["M9", 41.600, 147.035], ["M9", 41.600, 151.035], ["M9", 48.800, 196.635], ["M9", 48.800, 200.635], ["M9", 48.800, 204.635], ["M9", 48.800, 208.635], ["M9", 41.600, 196.635], ["M9", 41.600, 200.635], ["M9", 41.600, 204.635], ["M9", 41.600, 208.635], ["M9", 77.600, 52.635], ["M9", 77.600, 56.635], ["M9", 77.600, 60.635], ["M9", 77.600, 64.635], ["M9", 70.400, 52.635], ["M9", 70.400, 56.635], ["M9", 70.400, 60.635], ["M9", 70.400, 64.635], ["M9", 77.600, 110.235], ["M9", 77.600, 114.235], ["M9", 77.600, 118.235], ["M9", 77.600, 122.235], ["M9", 70.400, 110.235], ["M9", 70.400, 114.235], ["M9", 70.400, 118.235], ["M9", 70.400, 122.235], ["M9", 77.600, 167.835], ["M9", 77.600, 171.835], ["M9", 77.600, 175.835], ["M9", 77.600, 179.835], ["M9", 70.400, 167.835], ["M9", 70.400, 171.835], ["M9", 70.400, 175.835], ["M9", 70.400, 179.835], ["M9", 106.400, 23.835], ["M9", 106.400, 27.835], ["M9", 106.400, 31.835], ["M9", 106.400, 35.835], ["M9", 99.200, 23.835], ["M9", 99.200, 27.835], ["M9", 99.200, 31.835], ["M9", 99.200, 35.835], ["M9", 106.400, 81.435], ["M9", 106.400, 85.435], ["M9", 106.400, 89.435], ["M9", 106.400, 93.435], ["M9", 99.200, 81.435], ["M9", 99.200, 85.435], ["M9", 99.200, 89.435], ["M9", 99.200, 93.435], ["M9", 106.400, 139.035], ["M9", 106.400, 143.035], ["M9", 106.400, 147.035], ["M9", 106.400, 151.035], ["M9", 99.200, 139.035], ["M9", 99.200, 143.035], ["M9", 99.200, 147.035], ["M9", 99.200, 151.035], ["M9", 106.400, 196.635], ["M9", 106.400, 200.635], ["M9", 106.400, 204.635], ["M9", 106.400, 208.635], ["M9", 99.200, 196.635], ["M9", 99.200, 200.635], ["M9", 99.200, 204.635], ["M9", 99.200, 208.635], ["M9", 135.200, 52.635], ["M9", 135.200, 56.635], ["M9", 135.200, 60.635], ["M9", 135.200, 64.635], ["M9", 128.000, 52.635], ["M9", 128.000, 56.635], ["M9", 128.000, 60.635], ["M9", 128.000, 64.635], ["M9", 135.200, 110.235], ["M9", 135.200, 114.235], ["M9", 135.200, 118.235], ["M9", 135.200, 122.235], ["M9", 128.000, 110.235], ["M9", 128.000, 114.235], ["M9", 128.000, 118.235], ["M9", 128.000, 122.235], ["M9", 135.200, 167.835], ["M9", 135.200, 171.835], ["M9", 135.200, 175.835], ["M9", 135.200, 179.835], ["M9", 128.000, 167.835], ["M9", 128.000, 171.835], ["M9", 128.000, 175.835], ["M9", 128.000, 179.835], ["M9", 164.000, 23.835], ["M9", 164.000, 27.835], ["M9", 164.000, 31.835], ["M9", 164.000, 35.835], ["M9", 156.800, 23.835], ["M9", 156.800, 27.835], ["M9", 156.800, 31.835], ["M9", 156.800, 35.835], ["M9", 164.000, 81.435], ["M9", 164.000, 85.435], ["M9", 164.000, 89.435], ["M9", 164.000, 93.435], ["M9", 156.800, 81.435], ["M9", 156.800, 85.435], ["M9", 156.800, 89.435], ["M9", 156.800, 93.435], ["M9", 164.000, 139.035], ["M9", 164.000, 143.035], ["M9", 164.000, 147.035], ["M9", 164.000, 151.035], ["M9", 156.800, 139.035], ["M9", 156.800, 143.035], ["M9", 156.800, 147.035], ["M9", 156.800, 151.035], ["M9", 164.000, 196.635], ["M9", 164.000, 200.635], ["M9", 164.000, 204.635], ["M9", 164.000, 208.635], ["M9", 156.800, 196.635], ["M9", 156.800, 200.635], ["M9", 156.800, 204.635], ["M9", 156.800, 208.635], ["M9", 192.800, 52.635], ["M9", 192.800, 56.635], ["M9", 192.800, 60.635], ["M9", 192.800, 64.635], ["M9", 185.600, 52.635], ["M9", 185.600, 56.635], ["M9", 185.600, 60.635], ["M9", 185.600, 64.635], ["M9", 192.800, 110.235], ["M9", 192.800, 114.235], ["M9", 192.800, 118.235], ["M9", 192.800, 122.235], ["M9", 185.600, 110.235], ["M9", 185.600, 114.235], ["M9", 185.600, 118.235], ["M9", 185.600, 122.235], ["M9", 192.800, 167.835], ["M9", 192.800, 171.835], ["M9", 192.800, 175.835], ["M9", 192.800, 179.835], ["M9", 185.600, 167.835], ["M9", 185.600, 171.835], ["M9", 185.600, 175.835], ["M9", 185.600, 179.835], ["M9", 221.600, 23.835], ["M9", 221.600, 27.835], ["M9", 221.600, 31.835], ["M9", 221.600, 35.835], ["M9", 214.400, 23.835], ["M9", 214.400, 27.835], ["M9", 214.400, 31.835], ["M9", 214.400, 35.835], ["M9", 221.600, 81.435], ["M9", 221.600, 85.435], ["M9", 221.600, 89.435], ["M9", 221.600, 93.435], ["M9", 214.400, 81.435], ["M9", 214.400, 85.435], ["M9", 214.400, 89.435], ["M9", 214.400, 93.435], ["M9", 221.600, 139.035], ["M9", 221.600, 143.035], ["M9", 221.600, 147.035], ["M9", 221.600, 151.035], ["M9", 214.400, 139.035], ["M9", 214.400, 143.035], ["M9", 214.400, 147.035], ["M9", 214.400, 151.035], ["M9", 221.600, 196.635], ["M9", 221.600, 200.635], ["M9", 221.600, 204.635], ["M9", 221.600, 208.635], ["M9", 214.400, 196.635], ["M9", 214.400, 200.635], ["M9", 214.400, 204.635], ["M9", 214.400, 208.635], ["M9", 250.400, 52.635], ["M9", 250.400, 56.635], ["M9", 250.400, 60.635], ["M9", 250.400, 64.635], ["M9", 243.200, 52.635], ["M9", 243.200, 56.635], ["M9", 243.200, 60.635], ["M9", 243.200, 64.635], ["M9", 250.400, 110.235], ["M9", 250.400, 114.235], ["M9", 250.400, 118.235], ["M9", 250.400, 122.235], ["M9", 243.200, 110.235], ["M9", 243.200, 114.235], ["M9", 243.200, 118.235], ["M9", 243.200, 122.235], ["M9", 250.400, 167.835], ["M9", 250.400, 171.835], ["M9", 250.400, 175.835], ["M9", 250.400, 179.835], ["M9", 243.200, 167.835], ["M9", 243.200, 171.835], ["M9", 243.200, 175.835], ["M9", 243.200, 179.835]]
sources.VSS = [["M9", 23.600, 23.835], ["M9", 23.600, 27.835], ["M9", 23.600, 31.835], ["M9", 23.600, 35.835], ["M9", 16.400, 23.835], ["M9", 16.400, 27.835], ["M9", 16.400, 31.835], ["M9", 16.400, 35.835], ["M9", 23.600, 81.435], ["M9", 23.600, 85.435], ["M9", 23.600, 89.435], ["M9", 23.600, 93.435], ["M9", 16.400, 81.435], ["M9", 16.400, 85.435], ["M9", 16.400, 89.435], ["M9", 16.400, 93.435], ["M9", 23.600, 139.035], ["M9", 23.600, 143.035], ["M9", 23.600, 147.035], ["M9", 23.600, 151.035], ["M9", 16.400, 139.035], ["M9", 16.400, 143.035], ["M9", 16.400, 147.035], ["M9", 16.400, 151.035], ["M9", 23.600, 196.635], ["M9", 23.600, 200.635], ["M9", 23.600, 204.635], ["M9", 23.600, 208.635], ["M9", 16.400, 196.635], ["M9", 16.400, 200.635], ["M9", 16.400, 204.635], ["M9", 16.400, 208.635], ["M9", 52.400, 52.635], ["M9", 52.400, 56.635], ["M9", 52.400, 60.635], ["M9", 52.400, 64.635], ["M9", 45.200, 52.635], ["M9", 45.200, 56.635], ["M9", 45.200, 60.635], ["M9", 45.200, 64.635], ["M9", 52.400, 110.235], ["M9", 52.400, 114.235], ["M9", 52.400, 118.235], ["M9", 52.400, 122.235], ["M9", 45.200, 110.235], ["M9", 45.200, 114.235], ["M9", 45.200, 118.235], ["M9", 45.200, 122.235], ["M9", 52.400, 167.835], ["M9", 52.400, 171.835], ["M9", 52.400, 175.835], ["M9", 52.400, 179.835], ["M9", 45.200, 167.835], ["M9", 45.200, 171.835], ["M9", 45.200, 175.835], ["M9", 45.200, 179.835], ["M9", 81.200, 23.835], ["M9", 81.200, 27.835], ["M9", 81.200, 31.835], ["M9", 81.200, 35.835], ["M9", 74.000, 23.835], ["M9", 74.000, 27.835], ["M9", 74.000, 31.835], ["M9", 74.000, 35.835], ["M9", 81.200, 81.435], ["M9", 81.200, 85.435], ["M9", 81.200, 89.435], ["M9", 81.200, 93.435], ["M9", 74.000, 81.435], ["M9", 74.000, 85.435], ["M9", 74.000, 89.435], ["M9", 74.000, 93.435], ["M9", 81.200, 139.035], ["M9", 81.200, 143.035], ["M9", 81.200, 147.035], ["M9", 81.200, 151.035], ["M9", 74.000, 139.035], ["M9", 74.000, 143.035], ["M9", 74.000, 147.035], ["M9", 74.000, 151.035], ["M9", 81.200, 196.635], ["M9", 81.200, 200.635], ["M9", 81.200, 204.635], ["M9", 81.200, 208.635], ["M9", 74.000, 196.635], ["M9", 74.000, 200.635], ["M9", 74.000, 204.635], ["M9", 74.000, 208.635], ["M9", 110.000, 52.635], ["M9", 110.000, 56.635], ["M9", 110.000, 60.635], ["M9", 110.000, 64.635], ["M9", 102.800, 52.635], ["M9", 102.800, 56.635], ["M9", 102.800, 60.635], ["M9", 102.800, 64.635], ["M9", 110.000, 110.235], ["M9", 110.000, 114.235], ["M9", 110.000, 118.235], ["M9", 110.000, 122.235], ["M9", 102.800, 110.235], ["M9", 102.800, 114.235], ["M9", 102.800, 118.235], ["M9", 102.800, 122.235], ["M9", 110.000, 167.835], ["M9", 110.000, 171.835], ["M9", 110.000, 175.835], ["M9", 110.000, 179.835], ["M9", 102.800, 167.835], ["M9", 102.800, 171.835], ["M9", 102.800, 175.835], ["M9", 102.800, 179.835], ["M9", 138.800, 23.835], ["M9", 138.800, 27.835], ["M9", 138.800, 31.835], ["M9", 138.800, 35.835], ["M9", 131.600, 23.835], ["M9", 131.600, 27.835], ["M9", 131.600, 31.835], ["M9", 131.600, 35.835], ["M9", 138.800, 81.435], ["M9", 138.800, 85.435], ["M9", 138.800, 89.435], ["M9", 138.800, 93.435], ["M9", 131.600, 81.435], ["M9", 131.600, 85.435], ["M9", 131.600, 89.435], ["M9", 131.600, 93.435], ["M9", 138.800, 139.035], ["M9", 138.800, 143.035], ["M9", 138.800, 147.035], ["M9", 138.800, 151.035], ["M9", 131.600, 139.035], ["M9", 131.600, 143.035], ["M9", 131.600, 147.035], ["M9", 131.600, 151.035], ["M9", 138.800, 196.635], ["M9", 138.800, 200.635], ["M9", 138.800, 204.635], ["M9", 138.800, 208.635], ["M9", 131.600, 196.635], ["M9", 131.600, 200.635], ["M9", 131.600, 204.635], ["M9", 131.600, 208.635], ["M9", 167.600, 52.635], ["M9", 167.600, 56.635], ["M9", 167.600, 60.635], ["M9", 167.600, 64.635], ["M9", 160.400, 52.635], ["M9", 160.400, 56.635], ["M9", 160.400, 60.635], ["M9", 160.400, 64.635], ["M9", 167.600, 110.235], ["M9", 167.600, 114.235], ["M9", 167.600, 118.235], ["M9", 167.600, 122.235], ["M9", 160.400, 110.235], ["M9", 160.400, 114.235], ["M9", 160.400, 118.235], ["M9", 160.400, 122.235], ["M9", 167.600, 167.835], ["M9", 167.600, 171.835], ["M9", 167.600, 175.835], ["M9", 167.600, 179.835], ["M9", 160.400, 167.835], ["M9", 160.400, 171.835], ["M9", 160.400, 175.835], ["M9", 160.400, 179.835], ["M9", 196.400, 23.835], ["M9", 196.400, 27.835], ["M9", 196.400, 31.835], ["M9", 196.400, 35.835], ["M9", 189.200, 23.835], ["M9", 189.200, 27.835], ["M9", 189.200, 31.835], ["M9", 189.200, 35.835], ["M9", 196.400, 81.435], ["M9", 196.400, 85.435], ["M9", 196.400, 89.435], ["M9", 196.400, 93.435], ["M9", 189.200, 81.435], ["M9", 189.200, 85.435], ["M9", 189.200, 89.435], ["M9", 189.200, 93.435], ["M9", 196.400, 139.035], ["M9", 196.400, 143.035], ["M9", 196.400, 147.035], ["M9", 196.400, 151.035], ["M9", 189.200, 139.035], ["M9", 189.200, 143.035], ["M9", 189.200, 147.035], ["M9", 189.200, 151.035], ["M9", 196.400, 196.635], ["M9", 196.400, 200.635], ["M9", 196.400, 204.635], ["M9", 196.400, 208.635], ["M9", 189.200, 196.635], ["M9", 189.200, 200.635], ["M9", 189.200, 204.635], ["M9", 189.200, 208.635], ["M9", 225.200, 52.635], ["M9", 225.200, 56.635], ["M9", 225.200, 60.635], ["M9", 225.200, 64.635], ["M9", 218.000, 52.635], ["M9", 218.000, 56.635], ["M9", 218.000, 60.635], ["M9", 218.000, 64.635], ["M9", 225.200, 110.235], ["M9", 225.200, 114.235], ["M9", 225.200, 118.235], ["M9", 225.200, 122.235], ["M9", 218.000, 110.235], ["M9", 218.000, 114.235], ["M9", 218.000, 118.235], ["M9", 218.000, 122.235], ["M9", 225.200, 167.835], ["M9", 225.200, 171.835], ["M9", 225.200, 175.835], ["M9", 225.200, 179.835], ["M9", 218.000, 167.835], ["M9", 218.000, 171.835], ["M9", 218.000, 175.835], ["M9", 218.000, 179.835], ["M9", 254.000, 23.835], ["M9", 254.000, 27.835], ["M9", 254.000, 31.835], ["M9", 254.000, 35.835], ["M9", 246.800, 23.835], ["M9", 246.800, 27.835], ["M9", 246.800, 31.835], ["M9", 246.800, 35.835], ["M9", 254.000, 81.435], ["M9", 254.000, 85.435], ["M9", 254.000, 89.435], ["M9", 254.000, 93.435], ["M9", 246.800, 81.435], ["M9", 246.800, 85.435], ["M9", 246.800, 89.435], ["M9", 246.800, 93.435], ["M9", 254.000, 139.035], ["M9", 254.000, 143.035], ["M9", 254.000, 147.035], ["M9", 254.000, 151.035], ["M9", 246.800, 139.035], ["M9", 246.800, 143.035], ["M9", 246.800, 147.035], ["M9", 246.800, 151.035], ["M9", 254.000, 196.635], ["M9", 254.000, 200.635], ["M9", 254.000, 204.635], ["M9", 254.000, 208.635], ["M9", 246.800, 196.635], ["M9", 246.800, 200.635], ["M9", 246.800, 204.635], ["M9", 246.800, 208.635]]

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

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The start is release 2.0's routed top of the grade as make rebuilds it.
[frozen]
start  = "build/8k120/flow/breda_rfc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates of the read data trees that the ECO's edit replaced by wider
# cells in place (flow/eco1/edit.tcl writes them in its report), then the
# new leaf clock buffer and the counter registers on it.
except = [
          "_27402_",
          "_27409_",
          "_27416_",
          "_27423_",
          "_27431_",
          "remap6524",
          "hold14080",
          "_27453_",
          "_27460_",
          "remap6653",
          "_27484_",
          "_27490_",
          "_27497_",
          "_27503_",
          "hold14453",
          "hold13826",
          "hold13825",
          "_27522_",
          "_27528_",
          "hold7319",
          "_27535_",
          "hold14337",
          "_27546_",
          "hold14064",
          "hold14608",
          "_27563_",
          "_27568_",
          "hold7332",
          "remap13714",
          "remap13754",
          "hold14097",
          "_27591_",
          "eco1_clock_leaf",
          "u_register_port.axi_errors*",
         ]
reason = "the reg_rdata gates that take the AXI_ERRORS term are replaced in place by wider or resized cells, so that no stage is added on the reg_addr path, and the 32 counter flops get a leaf clock buffer of their own, since 32 more sinks on the leaf of the BLOCKS_* counters would slow its other sinks by about 19 ps at SS"

# Size of the edit, set from its build before the first sign-off of the
# ECO: 289 cells added (the counter's 32 registers and their cone gates, the
# decode and input buffers, the merged read data gates and their terms, the
# leaf and the repair's buffers), 32 removed (the read data gates that
# wider cells replaced in place), no start cell moved, and the nets that
# the edit, the leaf, the chains and the repair touched (467). Cells added
# and nets may lie 2% over, for the repair's choices.
[[goal]]
figure = "cells_added"
max    = 295

[[goal]]
figure = "cells_removed"
max    = 32

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 476
