# ============================================================================
# stages.mk : ECO 1 layout stages on the released routed top
# ============================================================================

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The start is release 2.0's routed top of the grade as make rebuilds it.
# Its GDS holds the writer's time, so the start is proved by the digest of
# its DEF, which is committed with the ECO.
ECO_START_DIGEST := eco/start_$(GRADE).sha256

.PHONY: check-eco-start check-eco-start-bad eco-start-digest

# $(1) routed DEF
define eco_start_check
expected=$$(grep -v '^#' $(ECO_START_DIGEST) | cut -d' ' -f1); \
actual=$$(sha256sum $(1) | cut -d' ' -f1); \
if [ -n "$$expected" ] && [ "$$expected" = "$$actual" ]; then \
    echo "CHECK eco_start PASS $(TOP_NAME) routed DEF $$actual"; \
else \
    echo "CHECK eco_start FAIL $(TOP_NAME) routed DEF $$actual, release 2.0's is $$expected"; exit 1; \
fi
endef

check-eco-start: $(TOP)/final.def
	@$(call eco_start_check,$<)

# The check on a copy of the DEF with one cell moved, which it must fail
check-eco-start-bad: $(TOP)/final.def
	@mkdir -p $(ECO)/bad
	sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1\1 /' $< > $(ECO)/bad/final.def
	! cmp -s $< $(ECO)/bad/final.def
	@if ( $(call eco_start_check,$(ECO)/bad/final.def) ) > $(ECO)/bad/eco_start.log 2>&1; then \
	    echo "check-eco-start passed a changed start"; exit 1; fi; cat $(ECO)/bad/eco_start.log

# Written once from release 2.0's build (tag release-2.0)
eco-start-digest: $(TOP)/final.def
	{ echo "# Written by make eco-start-digest from release 2.0's routed DEF of the $(GRADE) grade"; \
	  sha256sum $< | sed 's|  .*|  breda_rfc/final.def|'; } > $(ECO_START_DIGEST)

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
$(ECO)/cones.tcl: $(ECO)/1_synth.v flow/eco1/cones.py
	python3 flow/eco1/cones.py --netlist $< --registers 'u_register_port.axi_errors[*' --out $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage saves a database. The stages share the top's settings and
# timed session, and the ECO's procedures.
ECO_SCRIPTS   := flow/eco1/procs.tcl flow/eco1/merge.tcl flow/top/settings.tcl flow/top/timing.tcl \
                 flow/common/scan.tcl $(wildcard $(ECO_HOOKS)/*.tcl)
ECO_ENV       := ECO_START=$(TOP)/final.odb ECO_CONES=$(ECO)/cones.tcl \
                 ECO_SCAN_REPORT=$(TOP)/reports/scan_chains.txt

$(eval $(call layout_stage,eco1,$(ECO),1_start,start,$(TOP)/final.odb $(ECO_START_DIGEST) $(ECO_SCRIPTS) \
    $(TOP_LANE),$(ECO_ENV)))
$(eval $(call layout_stage,eco1,$(ECO),2_edit,edit,$(ECO)/1_start.odb $(ECO)/cones.tcl $(ECO_SCRIPTS) \
    $(TOP_SDC) $(TOP_LANE),$(ECO_ENV)))
$(eval $(call layout_stage,eco1,$(ECO),3_place,place,$(ECO)/2_edit.odb $(ECO_SCRIPTS) $(TOP_LANE),$(ECO_ENV)))
$(eval $(call layout_stage,eco1,$(ECO),4_clock,clock,$(ECO)/3_place.odb $(ECO_SCRIPTS) $(TOP_LANE),$(ECO_ENV)))
$(eval $(call layout_stage,eco1,$(ECO),5_scan,scan,$(ECO)/4_clock.odb $(TOP)/reports/scan_chains.txt \
    $(ECO_SCRIPTS) $(TOP_LANE),$(ECO_ENV)))
$(eval $(call layout_stage,eco1,$(ECO),6_route,route,$(ECO)/5_scan.odb $(ECO_SCRIPTS) $(TOP_LANE),$(ECO_ENV)))
$(eval $(call layout_stage,eco1,$(ECO),7_repair,repair,$(ECO)/6_route.odb $(ECO_SCRIPTS) $(TOP_SDC) \
    $(TOP_LANE),$(ECO_ENV)))
$(eval $(call layout_stage,eco1,$(ECO),final,final,$(ECO)/7_repair.odb $(ECO_SCRIPTS) $(TOP_SDC) \
    $(TOP_LANE),$(ECO_ENV)))

# The start stage is taken only from a proved start.
$(ECO)/1_start.odb: | check-eco-start

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef $(ECO)/reports/scan_chains.txt: $(ECO)/final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,$(ECO)/stamps/final_gds,$(ECO)/final.def flow/top/merge_gds.py \
    $(LANE)/final.gds $(LANE)/rfc_lane.lef,$(KLAYOUT) $(PLATFORM_DIR) $(TOP_SRAMS) $(TOP_GDS_EMPTY)))

$(ECO)/final.gds: $(ECO)/stamps/final_gds
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd def_file=$(ECO)/final.def -rd out_file=$@ \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_LEFS)" \
	    -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds=$(LANE)/final.gds \
	    -rd allow_empty="$(TOP_GDS_EMPTY)" \
	    > $(ECO)/logs/final_gds.log 2>&1 || (tail -20 $(ECO)/logs/final_gds.log; false)

.PHONY: flow-eco
flow-eco: $(ECO)/final.gds
