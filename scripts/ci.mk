# ============================================================================
# ci.mk : continuous integration
# ============================================================================
# The gate of every landing, aimed at 20 minutes: the model's tests, the
# unit benches, the design, bench, coverage and mutant checks of sign-off on
# both levels, the lane's flow to scan stitching with its placed-design
# checks, the equivalence of that netlist with the RTL, and sign-off's early
# checks of both levels.

CI            := $(BUILD)/ci
SIGNOFF       ?= signoff
CI_BENCH      ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-bench ci-bench-lane ci-bench-top ci-placed ci-floorplan \
        ci-equiv ci-early ci-early-lane ci-early-top

ci: ci-model unit ci-bench ci-placed ci-floorplan ci-equiv ci-early

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
ci-model:
	python3 -m unittest model.test_model

# ----------------------------------------------------------------------------
# Sign-off: design description, lock and bench
# ----------------------------------------------------------------------------
ci-bench: ci-bench-lane ci-bench-top
ci-bench-lane:
	$(SIGNOFF) run signoff/rfc_lane.toml --only $(CI_BENCH) --out $(CI)/bench_lane
ci-bench-top:
	$(SIGNOFF) run signoff/breda_rfc.toml --only $(CI_BENCH) --out $(CI)/bench_top

# ----------------------------------------------------------------------------
# Lane flow to scan stitching
# ----------------------------------------------------------------------------
# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or a supply pin off its net, in both modes. Each check is
# also shown to fail on a damaged input.
ci-placed: $(LANE)/6_stitch.odb
	FLOW_BUILD=$(CI)/placed CHECK_LEVEL=lane CHECK_DB=$< CHECK_SELF_TEST=1 \
	CHECK_SDC="constraints/rfc_lane.func.sdc constraints/rfc_lane.shift.sdc" \
	    $(PNR_RUN) scripts/check_placed.tcl

ci-floorplan: check-floorplan-lane

# ----------------------------------------------------------------------------
# Equivalence of the stitched lane netlist with the RTL
# ----------------------------------------------------------------------------
$(CI)/equiv/rfc_lane.v: $(LANE)/6_stitch.odb
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl > $(@D)/netlist.log 2>&1

ci-equiv: $(CI)/equiv/rfc_lane.v
	EQUIV_RESET=rst_n=0 $(EQUIV_SCRIPT) rfc_lane $(LANE_FILES) $< $(LANE)/reports/hints $(CI)/equiv/lane "$(LANE_SRAMS)"

# ----------------------------------------------------------------------------
# Early sign-off of both levels
# ----------------------------------------------------------------------------
# The lane from its placed DEF. The top from a synthesis of its own with the
# lane as a box of its RTL's ports, since CI places no top.
ci-early: ci-early-lane ci-early-top
ci-early-lane: $(LANE)/6_stitch.odb
	$(SIGNOFF) run signoff/rfc_lane.toml --early $(LANE)/6_stitch.def --out $(CI)/early_lane

$(CI)/breda_rfc/1_synth.v: $(call list_sources,$(TOP_FILES)) $(TOP_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)/logs
	SYNTH_TOP=breda_rfc SYNTH_FILES=$(TOP_FILES) SYNTH_SDC=$(TOP_SDC) SYNTH_MACROS="$(TOP_SRAMS)" \
	SYNTH_RESETS="rst_n por_n" SYNTH_BLACKBOXES=rfc_lane SYNTH_OUT=$@ SYNTH_REPORTS=$(@D)/reports \
	    $(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)

ci-early-top: $(CI)/breda_rfc/1_synth.v
	$(SIGNOFF) run signoff/breda_rfc.toml --early $< --out $(CI)/early_top
