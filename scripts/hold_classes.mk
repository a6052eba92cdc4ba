# ============================================================================
# hold_classes.mk : lane hold buffers by the endpoints they serve
# ============================================================================

HOLD_CLASSES_FROM  ?= $(LANE)
HOLD_CLASSES_STAGE ?= final
HOLD_CLASSES_OUT   ?= $(GRADE_BUILD)/hold_classes
HOLD_CLASSES_NAME  := $(HOLD_CLASSES_OUT)/rfc_lane.$(HOLD_CLASSES_STAGE)

# The database is read as it stands and never built from here, as for the
# cell table, and must be routed (9_route or later). Where the stage wrote
# its own report, the hold buffer counts must agree.
.PHONY: hold-classes
hold-classes:
	@mkdir -p $(HOLD_CLASSES_OUT)
	FLOW_BUILD=$(HOLD_CLASSES_FROM) HOLD_DB=$(HOLD_CLASSES_FROM)/$(HOLD_CLASSES_STAGE).odb \
	HOLD_STAGE_REPORT=$(wildcard $(HOLD_CLASSES_FROM)/reports/$(HOLD_CLASSES_STAGE).corners) \
	HOLD_REPORT=$(HOLD_CLASSES_NAME).txt \
	    $(PNR_RUN) scripts/hold_buffer_classes.tcl > $(HOLD_CLASSES_NAME).log 2>&1 \
	    || (tail -20 $(HOLD_CLASSES_NAME).log; false)
	@cat $(HOLD_CLASSES_NAME).txt
