# ============================================================================
# handoff.mk : hand-off views of both levels
# ============================================================================

HANDOFF          := $(GRADE_BUILD)/handoff
HANDOFF_CORNERS  := slow typical fast

.PHONY: handoff handoff-lane handoff-top handoff-flat
handoff: handoff-lane handoff-top handoff-flat

# ----------------------------------------------------------------------------
# Views a corner
# ----------------------------------------------------------------------------
# Parasitics, the port budgets and, at the top, the Liberty and LEF. One
# session a corner, from the final database and the SDC without drivers.
# $(1) level, $(2) build folder, $(3) design, $(4) inputs
define handoff_views
$(foreach corner,$(HANDOFF_CORNERS),$(call content_stamp,$(HANDOFF)/stamps/$(1)_$(corner),\
    $(2)/final.odb flow/common/handoff.tcl flow/$(1)/settings.tcl $(FLOW_COMMON) $(4),$(PNR_SETTINGS))
$(HANDOFF)/$(3)/$(3)_budgets_$(corner).txt: $(HANDOFF)/stamps/$(1)_$(corner)
	@mkdir -p $(HANDOFF)/logs
	FLOW_BUILD=$(2) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(corner) HANDOFF_OUT=$(HANDOFF)/$(3) \
	    $$(PNR_RUN) flow/common/handoff.tcl > $(HANDOFF)/logs/$(1)_$(corner).log 2>&1 \
	    || (tail -20 $(HANDOFF)/logs/$(1)_$(corner).log; false)
)
endef

$(eval $(call handoff_views,lane,$(LANE),rfc_lane,$(LANE_SDC)))
$(eval $(call handoff_views,top,$(TOP),breda_rfc,$(TOP_SDC) $(TOP_LANE)))

# ----------------------------------------------------------------------------
# Packages
# ----------------------------------------------------------------------------
# Each level's folder holds its GDS, LEF, Liberty and parasitics for each
# corner, netlist, SDCs and port budgets, with a list of their hashes. The
# lane adds the latency of its tree, which the top balances to.
LANE_HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rfc_lane/rfc_lane_budgets_$(corner).txt)
TOP_HANDOFF_VIEWS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/breda_rfc/breda_rfc_budgets_$(corner).txt)

handoff-lane: $(LANE)/final.gds $(LANE_VIEWS) $(LANE)/final.v $(LANE_HANDOFF_VIEWS)
	cp $(LANE)/final.gds $(HANDOFF)/rfc_lane/rfc_lane.gds
	cp $(LANE)/final.v $(HANDOFF)/rfc_lane/rfc_lane.v
	cp $(LANE_VIEWS) $(HANDOFF)/rfc_lane/
	mv $(HANDOFF)/rfc_lane/clock_latency.txt $(HANDOFF)/rfc_lane/rfc_lane_clock_latency.txt
	cp constraints/rfc_lane.func.sdc constraints/rfc_lane.shift.sdc $(HANDOFF)/rfc_lane/
	cd $(HANDOFF)/rfc_lane && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "hand-off of rfc_lane in $(HANDOFF)/rfc_lane"

handoff-top: $(TOP)/final.gds $(TOP)/final.v $(TOP_HANDOFF_VIEWS)
	cp $(TOP)/final.gds $(HANDOFF)/breda_rfc/breda_rfc.gds
	cp $(TOP)/final.v $(HANDOFF)/breda_rfc/breda_rfc.v
	cp constraints/breda_rfc.func.sdc constraints/breda_rfc.shift.sdc $(HANDOFF)/breda_rfc/
	cd $(HANDOFF)/breda_rfc && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "hand-off of breda_rfc in $(HANDOFF)/breda_rfc"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both levels' netlists with sign-off's parasitics, both modes at SS and FF,
# as the flat checks and the path report of the last make signoff wrote
# them. Missing reports stop the target, since this step never times.
HANDOFF_FLAT  = $(foreach mode,func shift,$(foreach corner,slow fast,\
                   $(CHECKS)/flat_timing/$(mode)_$(corner).summary $(CHECKS)/flat_timing/$(mode)_$(corner).setup \
                   $(CHECKS)/flat_timing/$(mode)_$(corner).hold $(CHECKS)/flat_paths/$(mode)_$(corner).txt))

handoff-flat:
	@for report in $(HANDOFF_FLAT); do \
	    test -s $$report || { echo "no flat timing report $$report: run make signoff first"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF)/flat
	cp $(filter %.summary %.setup %.hold,$(HANDOFF_FLAT)) $(HANDOFF)/flat/
	for report in $(filter %.txt,$(HANDOFF_FLAT)); do cp $$report $(HANDOFF)/flat/paths_$$(basename $$report); done
	cd $(HANDOFF)/flat && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "flat timing in $(HANDOFF)/flat"
