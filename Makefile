# ============================================================================
# Makefile : BREDA-RFC build
# ============================================================================

include tools/tools.mk

# Four threads a run, so that two runs fit the machine's share side by side
THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build

export THREADS PLATFORM_DIR

.PHONY: all ci
all: flow

# ============================================================================
# Physical flow
# ============================================================================
# Each layout stage of a level saves a database (.odb) and a DEF. The
# stages are 1_synth, 2_floorplan, 3_pdn, 4_scan, 5_place and 6_stitch. The
# lane is built first, and the top places it as a macro from its abstract.

FLOW          := $(BUILD)/flow
LANE          := $(FLOW)/rfc_lane
TOP           := $(FLOW)/breda_rfc
FLOW_COMMON   := flow/common/flow.tcl flow/common/scan.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

LANE_FILES    ?= rtl/rfc_lane.f
TOP_FILES     ?= rtl/breda_rfc.f
RTL_SOURCES   := $(wildcard rtl/*.f rtl/*/*.sv)
LANE_SRAMS    := fakeregfile_128x64 fakeram_256x64
TOP_SRAMS     := fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32

# The top reads the lane's LEF and Liberty from here
export LANE_VIEW := $(LANE)/rfc_lane

# Stage of the lane that its abstract is written from
LANE_VIEW_STAGE ?= 6_stitch
LANE_VIEWS    := $(LANE)/rfc_lane.lef $(LANE)/rfc_lane_slow.lib \
                 $(LANE)/rfc_lane_fast.lib $(LANE)/rfc_lane_typical.lib

.PHONY: flow flow-lane flow-top abstract-lane check-floorplan clean-flow
flow: flow-lane abstract-lane flow-top
flow-lane: $(LANE)/6_stitch.odb
flow-top: $(TOP)/6_stitch.odb
abstract-lane: $(LANE_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LANE)/1_synth.v: $(RTL_SOURCES) constraints/rfc_lane.func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(LANE)/logs
	SYNTH_TOP=rfc_lane SYNTH_FILES=$(LANE_FILES) SYNTH_SDC=constraints/rfc_lane.func.sdc \
	SYNTH_OUT=$@ SYNTH_REPORTS=$(LANE)/reports SYNTH_MACROS="$(LANE_SRAMS)" \
	SYNTH_RESETS=rst_n \
	    $(SYNTH_RUN) > $(LANE)/logs/1_synth.log 2>&1 || (tail -20 $(LANE)/logs/1_synth.log; false)

$(TOP)/1_synth.v: $(RTL_SOURCES) constraints/breda_rfc.func.sdc $(SYNTH_SCRIPT) \
                  $(LANE)/rfc_lane_slow.lib
	@mkdir -p $(TOP)/logs
	SYNTH_TOP=breda_rfc SYNTH_FILES=$(TOP_FILES) SYNTH_SDC=constraints/breda_rfc.func.sdc \
	SYNTH_OUT=$@ SYNTH_REPORTS=$(TOP)/reports SYNTH_MACROS="$(TOP_SRAMS)" \
	SYNTH_RESETS="rst_n por_n" SYNTH_BLACKBOXES=rfc_lane SYNTH_EXTRA_LIBS=$(LANE)/rfc_lane_slow.lib \
	    $(SYNTH_RUN) > $(TOP)/logs/1_synth.log 2>&1 || (tail -20 $(TOP)/logs/1_synth.log; false)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(1) level (lane or top), $(2) build folder, $(3) stage, $(4) script,
# $(5) input of the stage
define layout_stage
$(2)/$(3).odb: $(5) flow/$(1)/$(4).tcl flow/$(1)/settings.tcl $(FLOW_COMMON)
	@mkdir -p $(2)/logs
	FLOW_BUILD=$(2) $$(PNR_RUN) flow/$(1)/$(4).tcl > $(2)/logs/$(3).log 2>&1 \
	    || (tail -20 $(2)/logs/$(3).log; false)
endef

$(eval $(call layout_stage,lane,$(LANE),2_floorplan,floorplan,$(LANE)/1_synth.v))
$(eval $(call layout_stage,lane,$(LANE),3_pdn,pdn,$(LANE)/2_floorplan.odb))
$(eval $(call layout_stage,lane,$(LANE),4_scan,scan_swap,$(LANE)/3_pdn.odb))
$(eval $(call layout_stage,lane,$(LANE),5_place,place,$(LANE)/4_scan.odb))
$(eval $(call layout_stage,lane,$(LANE),6_stitch,scan_stitch,$(LANE)/5_place.odb))

$(eval $(call layout_stage,top,$(TOP),2_floorplan,floorplan,$(TOP)/1_synth.v $(LANE)/rfc_lane.lef))
$(eval $(call layout_stage,top,$(TOP),3_pdn,pdn,$(TOP)/2_floorplan.odb))
$(eval $(call layout_stage,top,$(TOP),4_scan,scan_swap,$(TOP)/3_pdn.odb))
$(eval $(call layout_stage,top,$(TOP),5_place,place,$(TOP)/4_scan.odb))
$(eval $(call layout_stage,top,$(TOP),6_stitch,scan_stitch,$(TOP)/5_place.odb))

# ----------------------------------------------------------------------------
# Lane abstract
# ----------------------------------------------------------------------------
# One session a corner. The slow session also writes the LEF.
$(LANE)/rfc_lane_%.lib: $(LANE)/$(LANE_VIEW_STAGE).odb flow/lane/abstract.tcl constraints/rfc_lane.func.sdc
	FLOW_BUILD=$(LANE) ABSTRACT_CORNER=$* ABSTRACT_STAGE=$(LANE_VIEW_STAGE) \
	    $(PNR_RUN) flow/lane/abstract.tcl > $(LANE)/logs/abstract_$*.log 2>&1 \
	    || (tail -20 $(LANE)/logs/abstract_$*.log; false)

$(LANE)/rfc_lane.lef: $(LANE)/rfc_lane_slow.lib

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
# Each run also breaks a copy of the design and expects every check to fail
# on it (CHECK_SELF_TEST).
.PHONY: check-floorplan-lane check-floorplan-top
check-floorplan: check-floorplan-lane check-floorplan-top
check-floorplan-lane: $(LANE)/6_stitch.odb
	CHECK_LEVEL=lane CHECK_DB=$< CHECK_SELF_TEST=1 $(PNR_RUN) scripts/check_floorplan.tcl
check-floorplan-top: $(TOP)/6_stitch.odb
	CHECK_LEVEL=top CHECK_DB=$< CHECK_SELF_TEST=1 $(PNR_RUN) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW)

# ============================================================================
# Continuous integration
# ============================================================================
ci: check-floorplan
