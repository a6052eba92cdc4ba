# ============================================================================
# 8k120.mk : 8K120 grade, two samples a lane cycle
# ============================================================================

GRADE_BUILD   := $(BUILD)/8k120
FLOW          := $(GRADE_BUILD)/flow
LANE_FILES    := rtl/grades/8k120/rfc_lane.f
TOP_FILES     := rtl/grades/8k120/breda_rfc.f
LANE_DESIGN   := designs/rfc_lane_8k120.json
TOP_DESIGN    := designs/breda_rfc_8k120.json
LANE_CONFIG   := signoff/rfc_lane_8k120.toml
TOP_CONFIG    := signoff/breda_rfc_8k120.toml
LANE_NAME     := rfc_lane_8k120
TOP_NAME      := breda_rfc_8k120
CASES         := tests/cases/spc2

# Bump array pitch, in M9 strap pitches of 7.2 um
BUMP_PITCH    := 4

# Layout picture of the README
PICTURE       := doc/layout_8k120.png
