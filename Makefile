# ============================================================================
# Makefile : BREDA-RFC build
# ============================================================================

include tools/tools.mk

# Four threads a run, so that two runs fit the machine's share side by side
THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build
# Grade of the design: 8k60 (one sample a lane cycle, release 1.1) or 8k120
# (two). It picks the sizing package, the design descriptions, the build
# folders and the sign-off configurations. Without GRADE, make signoff
# signs off both grades, and every other target takes 8k60.
ifeq ($(origin GRADE),undefined)
ALL_GRADES   := 1
endif
GRADE        ?= 8k60
KLAYOUT      ?= klayout
OPENROAD     ?= openroad

export THREADS PLATFORM_DIR

ifeq ($(wildcard flow/grades/$(GRADE).mk),)
$(error unknown grade $(GRADE), expected one of: $(basename $(notdir $(wildcard flow/grades/*.mk))))
endif
include flow/grades/$(GRADE).mk

.PHONY: all ci FORCE
all: flow

# ============================================================================
# Content stamps
# ============================================================================
# Every build step depends on a stamp that holds one hash of its inputs'
# content and of its settings, and on nothing else. The stamp is rewritten
# only when that hash changes, so a new checkout, whose files all carry new
# dates, rebuilds exactly the steps whose inputs differ. Kit files are
# named by their folder, not hashed.

# Sources of a file list, with the lists that it nests and the list itself
list_sources = $(1) $(foreach entry,$(shell sed -e 's://.*$$::' -e 's/^[ \t]*-f[ \t]*/@/' \
    -e 's/^[ \t]*+incdir+/%/' $(1)),$(if $(filter @%,$(entry)),$(call list_sources,$(entry:@%=%)),$(if \
    $(filter %%,$(entry)),$(wildcard $(entry:%%=%)/*),$(entry))))

# $(1) stamp, $(2) input files, $(3) settings
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(strip $(3))'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "new inputs: $$@"; fi
endef

# ============================================================================
# Physical flow
# ============================================================================
# Each layout stage of a level saves a database (.odb) and a DEF. The lane
# is built first, and the top places it as a macro from its abstract.

FLOW_COMMON   := flow/common/flow.tcl flow/common/scan.tcl flow/common/clock.tcl \
                 $(wildcard $(FLOW_HOOKS)/*.tcl)
PNR_SETTINGS   = $(PNR_VERSION) $(PLATFORM_DIR)
SYNTH_SETTINGS = $(SYNTH_VERSION) $(PLATFORM_DIR)

# $(1) level (lane or top), $(2) build folder, $(3) stage, $(4) script,
# $(5) inputs of the stage, $(6) settings of the stage
define layout_stage
$(call content_stamp,$(2)/stamps/$(3),$(5) flow/$(1)/$(4).tcl flow/$(1)/settings.tcl $(FLOW_COMMON),$(PNR_SETTINGS) $(6))
$(2)/$(3).odb: $(2)/stamps/$(3)
	@mkdir -p $(2)/logs
	FLOW_BUILD=$(2) $(6) $$(PNR_RUN) flow/$(1)/$(4).tcl > $(2)/logs/$(3).log 2>&1 \
	    || (tail -20 $(2)/logs/$(3).log; false)
endef

.PHONY: flow clean-flow
flow: flow-lane abstract-lane flow-top

include flow/lane/lane.mk
include flow/top/top.mk
include flow/handoff.mk

clean-flow:
	rm -rf $(FLOW)

# ============================================================================
# Floorplan and scan check
# ============================================================================
# Each run also breaks a copy of the design and expects every check to fail
# on it (CHECK_SELF_TEST).
.PHONY: check-floorplan check-floorplan-lane check-floorplan-top
check-floorplan: check-floorplan-lane check-floorplan-top
check-floorplan-lane: $(LANE)/6_stitch.odb
	CHECK_LEVEL=lane CHECK_DB=$< CHECK_SELF_TEST=1 $(PNR_RUN) scripts/check_floorplan.tcl
check-floorplan-top: $(TOP)/6_stitch.odb
	CHECK_LEVEL=top CHECK_DB=$< CHECK_SELF_TEST=1 $(PNR_RUN) scripts/check_floorplan.tcl

# ============================================================================
# Layout picture of the README
# ============================================================================
# Drawn from the top's merged GDS, so each lane shows its own cells and
# routes. The target reads a finished build and never starts the flow, so a
# picture can be drawn from any build folder (BUILD=...). The spare cells of
# both levels are drawn in yellow over the routing.
PICTURE       ?= doc/layout.png
PICTURE_WIDTH ?= 1200

.PHONY: picture
picture:
	@test -f $(TOP)/final.gds || (echo "no $(TOP)/final.gds, run make flow first"; false)
	$(KLAYOUT) -zz -r flow/common/picture.py -rd gds_file=$(TOP)/final.gds -rd out_file=$(PICTURE) \
	    -rd lef_files="$(foreach sram,$(TOP_SRAMS) $(LANE_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)" \
	    -rd pixels=$(PICTURE_WIDTH) -rd spare_defs="$(TOP)/final.def $(LANE)/final.def"

# ============================================================================
# Own checks and continuous integration
# ============================================================================
include scripts/targets.mk
include scripts/cell_table.mk
include scripts/ci.mk
include scripts/unit.mk
include scripts/equiv_release.mk
include scripts/axi_latency.mk
include scripts/hold_classes.mk

# ============================================================================
# Sign-off of every level
# ============================================================================
# Every level from its sources to GDS, the sign-off command on the lane and
# the top, and the project's own checks of the targets that the command does
# not measure. One whole sign-off at a time.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-grade signoff-lane signoff-top
SIGNOFF_CHECKS := check-targets check-reset check-scan check-bumps check-mutant-proofs flat-paths \
                  check-floorplan-final

# Both grades side by side, each in a make of its own with its own build
# folder, threads and sign-off cores. Each grade's log is printed when both
# have ended, and the target fails when either grade does.
ifdef ALL_GRADES
signoff:
	@mkdir -p $(BUILD)/8k120
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory GRADE=8k120 signoff-grade > $(BUILD)/8k120/signoff.log 2>&1 & grade_8k120=$$!; \
	$(MAKE) --no-print-directory GRADE=8k60 signoff-grade > $(BUILD)/signoff.log 2>&1; status_8k60=$$?; \
	wait $$grade_8k120; status_8k120=$$?; \
	echo "8K60 grade ($(BUILD)/signoff.log):"; cat $(BUILD)/signoff.log; \
	echo "8K120 grade ($(BUILD)/8k120/signoff.log):"; cat $(BUILD)/8k120/signoff.log; \
	grep -h '^SIGNOFF ' $(BUILD)/signoff.log $(BUILD)/8k120/signoff.log; \
	grep -h '^LEVEL ' $(BUILD)/signoff.log $(BUILD)/8k120/signoff.log; \
	echo "sign-off of both grades: 8K60 exit $$status_8k60, 8K120 exit $$status_8k120 (0 passes),\
	      $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$status_8k60 -eq 0 && test $$status_8k120 -eq 0
else
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-grade; status=$$?; \
	minutes=$$(( ($$(date +%s) - start) / 60 )); \
	echo "sign-off of $(GRADE): exit $$status (0 passes), $$minutes minutes"; \
	test $$status -eq 0
endif

# Every part runs even where an earlier one fails, and the target fails at
# the end if any did.
signoff-grade: flow-lane abstract-lane flow-top
	start=$$(date +%s); \
	$(SIGNOFF) run $(LANE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); lane=$$?; \
	echo "LEVEL $(LANE_NAME): sign-off $$lane (0 passes), $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	start=$$(date +%s); \
	$(SIGNOFF) run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); top=$$?; \
	$(MAKE) -k $(SIGNOFF_CHECKS); checks=$$?; \
	echo "LEVEL $(TOP_NAME): sign-off $$top, own checks $$checks (0 passes), $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	echo "sign-off of $(GRADE): lane $$lane, top $$top, own checks $$checks (0 passes)"; \
	test $$lane -eq 0 && test $$top -eq 0 && test $$checks -eq 0

signoff-lane: flow-lane abstract-lane
	$(SIGNOFF) run $(LANE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-lane flow-top
	$(SIGNOFF) run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ============================================================================
# Placed timing
# ============================================================================
# Setup at SS on each level's stitched placement, ideal clocks and placement
# estimates, in both modes.
PLACED_TIMING := $(GRADE_BUILD)/placed_timing
PLACED_STAGE  ?= 6_stitch

.PHONY: placed-timing
placed-timing: $(foreach level,lane top,$(foreach mode,func shift,$(PLACED_TIMING)/$(level).$(mode).summary))
	@cat $^

$(PLACED_TIMING)/lane.%.summary: $(LANE)/$(PLACED_STAGE).odb scripts/placed_timing.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(LANE) TIMING_LEVEL=lane TIMING_MODE=$* TIMING_STAGE=$(PLACED_STAGE) \
	TIMING_OUT=$(PLACED_TIMING)/lane.$* $(PNR_RUN) scripts/placed_timing.tcl > $(PLACED_TIMING)/lane.$*.log 2>&1 \
	    || (tail -20 $(PLACED_TIMING)/lane.$*.log; false)

$(PLACED_TIMING)/top.%.summary: $(TOP)/$(PLACED_STAGE).odb scripts/placed_timing.tcl $(TOP_LANE)
	@mkdir -p $(@D)
	FLOW_BUILD=$(TOP) TIMING_LEVEL=top TIMING_MODE=$* TIMING_STAGE=$(PLACED_STAGE) \
	TIMING_OUT=$(PLACED_TIMING)/top.$* $(PNR_RUN) scripts/placed_timing.tcl > $(PLACED_TIMING)/top.$*.log 2>&1 \
	    || (tail -20 $(PLACED_TIMING)/top.$*.log; false)
