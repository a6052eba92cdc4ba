# ============================================================================
# handoff.mk : hand-off views of the ECO 1 top
# ============================================================================

HANDOFF_ECO   := $(GRADE_BUILD)/handoff_eco1

.PHONY: handoff-eco1 handoff-eco1-lane handoff-eco1-top handoff-eco1-flat
handoff: handoff-eco1
handoff-eco1: handoff-eco1-lane handoff-eco1-top handoff-eco1-flat

# ----------------------------------------------------------------------------
# Views a corner
# ----------------------------------------------------------------------------
# The release's script on the ECO database: parasitics, Liberty, LEF and
# port budgets of the top, one session a corner
define eco_handoff_view
$(call content_stamp,$(HANDOFF_ECO)/stamps/top_$(1),$(ECO)/final.odb flow/common/handoff.tcl \
    flow/top/settings.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_LANE),$(PNR_SETTINGS))
$(HANDOFF_ECO)/breda_rfc/breda_rfc_budgets_$(1).txt: $(HANDOFF_ECO)/stamps/top_$(1)
	@mkdir -p $(HANDOFF_ECO)/logs
	FLOW_BUILD=$(ECO) HANDOFF_LEVEL=top HANDOFF_CORNER=$(1) HANDOFF_OUT=$(HANDOFF_ECO)/breda_rfc \
	    $$(PNR_RUN) flow/common/handoff.tcl > $(HANDOFF_ECO)/logs/top_$(1).log 2>&1 \
	    || (tail -20 $(HANDOFF_ECO)/logs/top_$(1).log; false)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco_handoff_view,$(corner))))

# ----------------------------------------------------------------------------
# Packages
# ----------------------------------------------------------------------------
# The ECO top beside release 2.0's lane, whose folder is copied whole from
# the release's hand-off with its list of hashes.
ECO_HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO)/breda_rfc/breda_rfc_budgets_$(corner).txt)

handoff-eco1-lane: handoff-lane
	rm -rf $(HANDOFF_ECO)/rfc_lane
	@mkdir -p $(HANDOFF_ECO)
	cp -r $(HANDOFF)/rfc_lane $(HANDOFF_ECO)/rfc_lane
	cd $(HANDOFF_ECO)/rfc_lane && sha256sum --quiet -c SHA256SUMS
	@echo "hand-off of rfc_lane in $(HANDOFF_ECO)/rfc_lane"

handoff-eco1-top: $(ECO)/final.gds $(ECO)/final.v $(ECO_HANDOFF_VIEWS)
	cp $(ECO)/final.gds $(HANDOFF_ECO)/breda_rfc/breda_rfc.gds
	cp $(ECO)/final.v $(HANDOFF_ECO)/breda_rfc/breda_rfc.v
	cp constraints/breda_rfc.func.sdc constraints/breda_rfc.shift.sdc $(HANDOFF_ECO)/breda_rfc/
	cd $(HANDOFF_ECO)/breda_rfc && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "hand-off of the ECO top in $(HANDOFF_ECO)/breda_rfc"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The ECO checks' flat reports of the last make signoff. Missing reports
# stop the target, since this step never times.
ECO_HANDOFF_FLAT = $(foreach mode,func shift,$(foreach corner,slow fast,\
                      $(ECO_CHECKS)/flat_timing/$(mode)_$(corner).summary \
                      $(ECO_CHECKS)/flat_timing/$(mode)_$(corner).setup \
                      $(ECO_CHECKS)/flat_timing/$(mode)_$(corner).hold \
                      $(ECO_CHECKS)/flat_paths/$(mode)_$(corner).txt))

handoff-eco1-flat:
	@for report in $(ECO_HANDOFF_FLAT); do \
	    test -s $$report || { echo "no flat timing report $$report: run make signoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_ECO)/flat
	@mkdir -p $(HANDOFF_ECO)/flat
	cp $(filter %.summary %.setup %.hold,$(ECO_HANDOFF_FLAT)) $(HANDOFF_ECO)/flat/
	for report in $(filter %.txt,$(ECO_HANDOFF_FLAT)); do cp $$report $(HANDOFF_ECO)/flat/paths_$$(basename $$report); done
	cd $(HANDOFF_ECO)/flat && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "flat timing of the ECO top in $(HANDOFF_ECO)/flat"
