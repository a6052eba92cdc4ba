// ============================================================================
// breda_rfc.f : design sources of the 8K120 grade in compile order
// ============================================================================
-f rtl/grades/8k120/rfc_lane.f
-f rtl/top_units.f
