# ============================================================================
# ci.mk : continuous integration
# ============================================================================

CI             := $(BUILD)/ci
CI_8K120       := $(CI)/8k120
SIGNOFF        ?= signoff
CI_BENCH       ?= lock,design,bench,coverage,mutants

# Cores of each grade's set, 15 together
CI_CORES_8K60  ?= 13
CI_CORES_8K120 ?= 2

.PHONY: ci ci-8k60 ci-model ci-bench ci-bench-lane ci-bench-top ci-placed ci-floorplan \
        ci-equiv ci-early ci-early-lane ci-early-top \
        ci-8k120 ci-8k120-design-lane ci-8k120-design-top ci-8k120-bench ci-8k120-early

# ----------------------------------------------------------------------------
# Both grades
# ----------------------------------------------------------------------------
# The gate of every landing, aimed at 20 minutes. GRADE is read when make
# parses, so each grade's set runs in a make of its own, the two at once,
# each step after step with its cores pinned. The 8K120 set's log is printed
# when both have ended, and ci fails when either set does.
ci:
	@mkdir -p $(CI_8K120)
	@$(MAKE) --no-print-directory -j1 -k GRADE=8k120 THREADS=$(CI_CORES_8K120) ci-8k120 \
	    > $(CI_8K120)/ci.log 2>&1 & set_8k120=$$!; \
	$(MAKE) --no-print-directory -j1 GRADE=8k60 ci-8k60; status_8k60=$$?; \
	wait $$set_8k120; status_8k120=$$?; \
	echo "8K120 set ($(CI_8K120)/ci.log):"; cat $(CI_8K120)/ci.log; \
	echo "ci: 8K60 set exit $$status_8k60, 8K120 set exit $$status_8k120 (0 passes)"; \
	test $$status_8k60 -eq 0 && test $$status_8k120 -eq 0

ci-8k60: ci-model unit ci-bench ci-placed ci-floorplan ci-equiv ci-early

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
	$(SIGNOFF) run signoff/rfc_lane.toml --only $(CI_BENCH) -j $(CI_CORES_8K60) --out $(CI)/bench_lane
ci-bench-top:
	$(SIGNOFF) run signoff/breda_rfc.toml --only $(CI_BENCH) -j $(CI_CORES_8K60) --out $(CI)/bench_top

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
	$(SIGNOFF) run signoff/rfc_lane.toml --early $(LANE)/6_stitch.def -j $(CI_CORES_8K60) --out $(CI)/early_lane

$(CI)/breda_rfc/1_synth.v: $(call list_sources,$(TOP_FILES)) $(TOP_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)/logs
	SYNTH_TOP=breda_rfc SYNTH_FILES=$(TOP_FILES) SYNTH_SDC=$(TOP_SDC) SYNTH_MACROS="$(TOP_SRAMS)" \
	SYNTH_RESETS="rst_n por_n" SYNTH_BLACKBOXES=rfc_lane SYNTH_OUT=$@ SYNTH_REPORTS=$(@D)/reports \
	    $(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)

ci-early-top: $(CI)/breda_rfc/1_synth.v
	$(SIGNOFF) run signoff/breda_rfc.toml --early $< -j $(CI_CORES_8K60) --out $(CI)/early_top

# ----------------------------------------------------------------------------
# 8K120 grade, reduced set
# ----------------------------------------------------------------------------
# Lock, design descriptions, the workload and stress runs, and the lane's
# synthesis with its early check, which elaborate the two-sample branches.
# The full bench, coverage and mutants are left to the grade's sign-off.
ifeq ($(GRADE),8k120)

ci-8k120: ci-8k120-design-lane ci-8k120-design-top ci-8k120-bench ci-8k120-early

ci-8k120-design-lane:
	$(SIGNOFF) run $(LANE_CONFIG) --only lock,design -j $(CI_CORES_8K120) --out $(CI_8K120)/design_lane
ci-8k120-design-top:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design -j $(CI_CORES_8K120) --out $(CI_8K120)/design_top

# The bench's runs are part of the design description, and --only bench
# runs every one. CI therefore writes a copy of the grade's description
# that keeps only the workload and stress runs, which a configuration of
# its own reads with the grade's locked limits.
CI_TOP_DESIGN := $(CI_8K120)/breda_rfc_8k120_ci.json
CI_TESTS      := +test=workload +test=stress

$(CI_TOP_DESIGN): $(TOP_DESIGN) FORCE
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	runs = [run for run in design["bench"]["plusargs"] if run.split()[0] in sys.argv[2:]]; \
	len(runs) == len(sys.argv[2:]) or sys.exit("bench runs missing from " + sys.argv[1]); \
	design["bench"]["plusargs"] = runs; json.dump(design, sys.stdout, indent=2)' \
	    $< $(CI_TESTS) > $@.new
	mv $@.new $@

# The grade's goals are left to its sign-off too: the die-area goal needs
# the routed top, which CI does not build.
ci-8k120-bench: $(CI_TOP_DESIGN)
	$(SIGNOFF) run signoff/breda_rfc_8k120_ci.toml --only bench -j $(CI_CORES_8K120) --out $(CI_8K120)/bench_top

# The lane from its synthesized netlist, since CI places no 8K120 lane
ci-8k120-early: $(LANE)/1_synth.v
	$(SIGNOFF) run $(LANE_CONFIG) --early $< -j $(CI_CORES_8K120) --out $(CI_8K120)/early_lane

endif
