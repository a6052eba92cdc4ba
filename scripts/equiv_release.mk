# ============================================================================
# equiv_release.mk : 8K60 netlists against the release RTL
# ============================================================================

# Release 1.1 is the 8K60 grade. Its RTL and file lists are taken from git,
# so that a change to today's file lists or sizing package is caught too.
RELEASE_COMMIT  ?= 94fe790
RELEASE_BUILD   := $(BUILD)/equiv_release
RELEASE_SOURCES := $(RELEASE_BUILD)/reference
RELEASE_WRONG   := $(RELEASE_BUILD)/wrong_sizing

RELEASE_TARGETS := equiv-release equiv-release-lane equiv-release-top \
                   equiv-release-bad equiv-release-bad-lane equiv-release-bad-top
.PHONY: $(RELEASE_TARGETS)

ifneq ($(GRADE),8k60)
$(RELEASE_TARGETS):
	@echo "$@ compares the 8k60 grade with the release, not $(GRADE)"; false
else

equiv-release: equiv-release-lane equiv-release-top
equiv-release-bad: equiv-release-bad-top

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The stamp holds the commit and its trees, so that a new RELEASE_COMMIT or
# a moved name takes the reference out again.
$(RELEASE_BUILD)/stamps/reference: FORCE
	@mkdir -p $(@D)
	@git rev-parse '$(RELEASE_COMMIT)^{commit}' '$(RELEASE_COMMIT):rtl' '$(RELEASE_COMMIT):macros' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "new reference: $(RELEASE_COMMIT)"; fi

$(RELEASE_SOURCES)/rtl/breda_rfc.f: $(RELEASE_BUILD)/stamps/reference
	rm -rf $(RELEASE_SOURCES) $(RELEASE_BUILD)/reference.tar
	mkdir -p $(RELEASE_SOURCES)
	git archive -o $(RELEASE_BUILD)/reference.tar $(RELEASE_COMMIT) rtl macros
	tar -xf $(RELEASE_BUILD)/reference.tar -C $(RELEASE_SOURCES)
	touch $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The check runs in the reference folder, where the release file lists find
# their sources. Only rst_n is held during the reset ticks, and por_n is left
# free, so that a power-on reset is covered as well.
# $(1) top, $(2) reference folder, $(3) netlist, $(4) hints, $(5) output
# folder, $(6) macros, $(7) black boxes
release_equiv = cd $(2) && EQUIV_RESET=rst_n=0 $(abspath $(EQUIV_SCRIPT)) $(1) rtl/$(1).f \
    $(abspath $(3)) $(abspath $(4)) $(abspath $(5)) "$(6)" $(7)

equiv-release-lane: $(LANE)/1_synth.v $(RELEASE_SOURCES)/rtl/breda_rfc.f
	$(call release_equiv,rfc_lane,$(RELEASE_SOURCES),$<,$(LANE)/reports/hints,$(RELEASE_BUILD)/lane,$(LANE_SRAMS))

equiv-release-top: $(TOP)/1_synth.v $(RELEASE_SOURCES)/rtl/breda_rfc.f
	$(call release_equiv,breda_rfc,$(RELEASE_SOURCES),$<,$(TOP)/reports/stages,$(RELEASE_BUILD)/top,$(TOP_SRAMS),rfc_lane)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The release with the 8K120 sizing package must be found different: the
# target passes only where the check ends in a difference (exit 1), never
# on no answer. The top takes about 20 s, the lane about five minutes.
$(RELEASE_WRONG)/rtl/breda_rfc.f: $(RELEASE_SOURCES)/rtl/breda_rfc.f rtl/grades/8k120/rfc_params_pkg.sv
	rm -rf $(RELEASE_WRONG)
	cp -r $(RELEASE_SOURCES) $(RELEASE_WRONG)
	cp rtl/grades/8k120/rfc_params_pkg.sv $(RELEASE_WRONG)/rtl/common/rfc_params_pkg.sv
	touch $@

equiv-release-bad-lane: $(LANE)/1_synth.v $(RELEASE_WRONG)/rtl/breda_rfc.f
	($(call release_equiv,rfc_lane,$(RELEASE_WRONG),$<,$(LANE)/reports/hints,$(RELEASE_BUILD)/bad_lane,$(LANE_SRAMS))) \
	    > $(RELEASE_BUILD)/bad_lane.log 2>&1; grep 'EQUIV rfc_lane FAIL (exit 1,' $(RELEASE_BUILD)/bad_lane.log \
	    || (tail -3 $(RELEASE_BUILD)/bad_lane.log; false)
	@echo "equiv-release-bad-lane: the wrong sizing is found different, as it must be"

equiv-release-bad-top: $(TOP)/1_synth.v $(RELEASE_WRONG)/rtl/breda_rfc.f
	($(call release_equiv,breda_rfc,$(RELEASE_WRONG),$<,$(TOP)/reports/stages,$(RELEASE_BUILD)/bad_top,$(TOP_SRAMS),rfc_lane)) \
	    > $(RELEASE_BUILD)/bad_top.log 2>&1; grep 'EQUIV breda_rfc FAIL (exit 1,' $(RELEASE_BUILD)/bad_top.log \
	    || (tail -3 $(RELEASE_BUILD)/bad_top.log; false)
	@echo "equiv-release-bad-top: the wrong sizing is found different, as it must be"

endif
