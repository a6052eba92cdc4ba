# ============================================================================
# 8k60.mk : 8K60 grade, one sample a lane cycle (release 1.1)
# ============================================================================

GRADE_BUILD   := $(BUILD)
FLOW          := $(GRADE_BUILD)/flow
LANE_FILES    := rtl/rfc_lane.f
TOP_FILES     := rtl/breda_rfc.f
LANE_DESIGN   := designs/rfc_lane.json
TOP_DESIGN    := design.json
LANE_CONFIG   := signoff/rfc_lane.toml
TOP_CONFIG    := signoff/breda_rfc.toml
LANE_NAME     := rfc_lane
TOP_NAME      := breda_rfc
CASES         := tests/cases

# Bump array pitch, in M9 strap pitches of 7.2 um
BUMP_PITCH    := 4

# Layout picture of the README
PICTURE       := doc/layout.png
