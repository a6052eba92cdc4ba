// ============================================================================
// rfc_lane.f : lane partition sources of the 8K60 grade
// ============================================================================
rtl/common/rfc_params_pkg.sv
-f rtl/lane_units.f
