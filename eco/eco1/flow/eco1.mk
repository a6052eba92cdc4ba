# ============================================================================
# eco1.mk : ECO 1 top, its synthesis, sign-off and checks
# ============================================================================

ECO           := $(FLOW)/breda_rfc_eco1
ECO_NAME      := $(TOP_NAME)_eco1
ECO_CONFIG    := signoff/$(ECO_NAME).toml
ECO_DESIGN    := designs/$(ECO_NAME).json

include flow/eco1/sources.mk

ECO_TOP_FILES := $(ECO_SOURCES)/$(TOP_FILES)

# ----------------------------------------------------------------------------
# Patched synthesis
# ----------------------------------------------------------------------------
# The top's own synthesis with the patched file list. The stamp hashes the
# released sources and the patch, from which the copy is made, because the
# copy may not exist yet when make reads this file.
ECO_SYNTH      = $(patsubst SYNTH_FILES=%,SYNTH_FILES=$(ECO_TOP_FILES),$(TOP_SYNTH))

$(eval $(call content_stamp,$(ECO)/stamps/1_synth,$(call list_sources,$(TOP_FILES)) $(ECO_RTL_PATCH) \
    flow/eco1/sources.mk $(TOP_SDC) $(SYNTH_SCRIPT) $(LANE)/rfc_lane_slow.lib,$(SYNTH_SETTINGS) $(ECO_SYNTH)))

$(ECO)/1_synth.v: $(ECO)/stamps/1_synth | $(ECO_SOURCES)/rtl/breda_rfc.f
	@mkdir -p $(ECO)/logs
	$(ECO_SYNTH) SYNTH_OUT=$@ SYNTH_REPORTS=$(ECO)/reports \
	    $(SYNTH_RUN) > $(ECO)/logs/1_synth.log 2>&1 || (tail -20 $(ECO)/logs/1_synth.log; false)

# Cells and registers against the release's synthesis of the grade
.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v $(TOP)/1_synth.v
	@awk '$$1 == "cells" || $$1 == "registers" { count[FILENAME, $$1] = $$2 } \
	    END { printf "synthesis of $(ECO_NAME): %d cells, %d registers; release: %d cells, %d registers (%+d, %+d)\n", \
	        count[ARGV[1], "cells"], count[ARGV[1], "registers"], count[ARGV[2], "cells"], count[ARGV[2], "registers"], \
	        count[ARGV[1], "cells"] - count[ARGV[2], "cells"], count[ARGV[1], "registers"] - count[ARGV[2], "registers"] }' \
	    $(ECO)/reports/synth_results.txt $(TOP)/reports/synth_results.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# The edit of the routed top, with flow-eco and check-eco-start
-include flow/eco1/stages.mk

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The checks of scripts/targets.mk, run in a make of their own on what the
# ECO level's sign-off read and extracted, with the release lane's. TOP and
# FLOW are never given there, since the top's layout rules would then build
# into the ECO folder. They read what the ECO flow and sign-off left and
# build nothing.
ECO_CHECKS    := $(GRADE_BUILD)/checks_eco1
ECO_SCAN      := $(GRADE_BUILD)/scan_eco1
ECO_SIGNOFF    = $(CHECK_SIGNOFF)/$(ECO_NAME)

ECO_CHECK_INPUTS = CHECK_TOP_DEF=$(ECO_SIGNOFF)/layout/final.def \
                   CHECK_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
                   CHECK_TOP_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/SS.spef \
                   CHECK_TOP_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/FF.spef \
                   CHECK_TOP_REPORT=$(ECO_SIGNOFF)/report.json \
                   CHECK_TOP_TIMING=$(ECO_SIGNOFF)/timing
ECO_TARGET_CHECKS := check-channel-width check-insertion-delay check-skew check-hold-buffer-share \
                     check-slvt-share check-ir-sum check-flat-timing check-lane-budgets flat-paths
ECO_RESET_CHECKS  := $(RESET_CHECKS:check-%=check-eco-%)

.PHONY: check-eco check-eco-targets check-eco-reset $(ECO_RESET_CHECKS) check-eco-scan \
        check-eco-bumps check-eco-mutant-proofs check-eco-floorplan
check-eco: check-eco-start check-eco-targets check-eco-reset check-eco-scan check-eco-bumps \
           check-eco-mutant-proofs check-eco-floorplan

check-eco-targets:
	$(MAKE) --no-print-directory -k CHECKS=$(ECO_CHECKS) $(ECO_CHECK_INPUTS) $(ECO_TARGET_CHECKS)

# Every chain of the ECO netlist with the release lane's, traced against
# the ECO stitch report
check-eco-scan:
	$(MAKE) --no-print-directory SCAN=$(ECO_SCAN) CHECK_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	    CHECK_TOP_SCAN_REPORT=$(ECO)/reports/scan_chains.txt check-scan-top

# Four-state reset of the patched RTL, from a copy of the test's file list
# that names the grade's patched top list
ECO_RESET_LIST := $(ECO_SOURCES)/tests/reset_tb.f

$(ECO_RESET_LIST): tests/reset/reset_tb.f $(ECO_SOURCES)/rtl/breda_rfc.f
	@mkdir -p $(@D)
	sed 's#^\([ \t]*-f[ \t]*\)rtl/breda_rfc\.f[ \t]*$$#\1$(ECO_TOP_FILES)#' $< > $@.new
	grep -q '^[ \t]*-f[ \t]*$(ECO_TOP_FILES)$$' $@.new || { echo "no top list in $<"; false; }
	mv $@.new $@

check-eco-reset: $(ECO_RESET_CHECKS)

$(ECO_RESET_CHECKS): CHECKS := $(ECO_CHECKS)
$(ECO_RESET_CHECKS): check-eco-reset-%: $(ECO_RESET_LIST)
	$(call run_check,reset_$*,$(SIM_FOUR_STATE) -f $(ECO_RESET_LIST) \
	    $(addprefix -v ,$(RESET_CELL_MODELS)) --top reset_tb +case=$*)

# Mutant proofs on the patched RTL. The proof script reads the grade's
# lists together with sources of its own under rtl/, which the patched
# lists would define twice, so it runs from a patched copy of the tree.
ECO_PROOF_TREE := $(ECO_CHECKS)/proof_tree

check-eco-mutant-proofs: CHECKS := $(ECO_CHECKS)
check-eco-mutant-proofs:
	rm -rf $(ECO_PROOF_TREE)
	mkdir -p $(ECO_PROOF_TREE)/tests
	cp -r rtl macros $(ECO_PROOF_TREE)/
	cp -r tests/formal $(ECO_PROOF_TREE)/tests/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_PROOF_TREE) < $(ECO_RTL_PATCH)
	$(call run_check,mutant_proofs,(cd $(ECO_PROOF_TREE) && $(MUTANT_PROOF) --lane-files $(LANE_FILES) \
	    --top-files $(TOP_FILES) --out $(abspath $(ECO_CHECKS))/mutant_proofs))

# Bumps of the ECO DEF against the ECO configuration's supply
check-eco-bumps:
	@mkdir -p $(ECO_CHECKS)
	python3 flow/top/bumps.py --def $(ECO)/final.def --pitch $(BUMP_PITCH) > $(ECO_CHECKS)/bumps.toml
	awk '/^# Written by flow\/top\/bumps.py/ {keep = 1} keep {print} /^sources.VSS/ {keep = 0}' \
	    $(ECO_CONFIG) > $(ECO_CHECKS)/bumps_signoff.toml
	diff -q $(ECO_CHECKS)/bumps.toml $(ECO_CHECKS)/bumps_signoff.toml

# Floorplan and scan targets on the final ECO database, with the check's
# self-test
check-eco-floorplan:
	@mkdir -p $(ECO_CHECKS)
	@CHECK_LEVEL=top CHECK_DB=$(ECO)/final.odb CHECK_SELF_TEST=1 $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(ECO_CHECKS)/floorplan.log 2>&1; status=$$?; \
	    sed -n '/^breda_rfc /,$$p' $(ECO_CHECKS)/floorplan.log; \
	    test $$status -eq 0 || { tail -n 3 $(ECO_CHECKS)/floorplan.log; \
	        echo "floorplan check failed (see $(ECO_CHECKS)/floorplan.log)"; false; }

# ----------------------------------------------------------------------------
# Sign-off of the ECO level
# ----------------------------------------------------------------------------
# For a build whose lane and base top are signed off. The patched copies of
# the RTL and testbench, which the ECO level's design description names,
# are made with its flow. Every part runs even where an earlier one fails,
# and the target fails at the end if any did.
.PHONY: signoff-eco
signoff-eco:
	start=$$(date +%s); \
	$(MAKE) --no-print-directory flow-eco eco-sources; flow=$$?; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); level=$$?; \
	$(MAKE) --no-print-directory -k check-eco; checks=$$?; \
	minutes=$$(( ($$(date +%s) - start) / 60 )); \
	echo "LEVEL $(ECO_NAME): flow $$flow, sign-off $$level, own checks $$checks (0 passes), $$minutes minutes"; \
	test $$flow -eq 0 && test $$level -eq 0 && test $$checks -eq 0

include flow/eco1/handoff.mk

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The west strip under the register port's pins, with the ECO's cells
# highlighted, from the ECO DEF of the grade (um: x1 y1 x2 y2). The 8K120
# lanes are wider, so its strip lies further east.
ECO_PICTURE      ?= doc/layout_$(subst breda_rfc_,,$(ECO_NAME)).png
ifeq ($(GRADE),8k120)
ECO_PICTURE_AREA ?= 92 178 114 232
else
ECO_PICTURE_AREA ?= 78 178 100 232
endif

.PHONY: picture-eco
picture-eco:
	@test -f $(ECO)/final.def || (echo "no $(ECO)/final.def, run make flow-eco first"; false)
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(ECO)/final.def PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	PICTURE_WIDTH=800 PICTURE_FILE=$(ECO_PICTURE) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_splash flow/eco1/picture.tcl > $(ECO)/logs/picture.log 2>&1 \
	    || (tail -5 $(ECO)/logs/picture.log; false)
	@grep '^picture:' $(ECO)/logs/picture.log
