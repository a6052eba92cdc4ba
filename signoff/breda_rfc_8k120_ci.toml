# ============================================================================
# breda_rfc_8k120_ci.toml : 8K120 top, workload and stress runs
# ============================================================================
# For CI alone. Its design description is the grade's, written by make ci
# with only the workload and stress runs kept, because --only bench would
# run every run of the grade's own. signoff/breda_rfc_8k120.toml still runs
# them all.
include = "signoff/breda_rfc_8k120.limits.toml"
design  = "build/ci/8k120/breda_rfc_8k120_ci.json"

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
