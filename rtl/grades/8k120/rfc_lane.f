// ============================================================================
// rfc_lane.f : lane partition sources of the 8K120 grade
// ============================================================================
rtl/grades/8k120/rfc_params_pkg.sv
-f rtl/lane_units.f
