// ============================================================================
// breda_rfc.f : design sources of the 8K60 grade in compile order
// ============================================================================
-f rtl/rfc_lane.f
-f rtl/top_units.f
