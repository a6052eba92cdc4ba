# ============================================================================
# top.mk : top level build rules
# ============================================================================

TOP           := $(FLOW)/breda_rfc
TOP_SDC       := constraints/breda_rfc.func.sdc
TOP_SRAMS     := fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32

# Every top stage reads the lane's abstract and both corners of its timing
TOP_LANE      := $(LANE_VIEWS)

.PHONY: flow-top
flow-top: $(TOP)/final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
TOP_SYNTH      = SYNTH_TOP=breda_rfc SYNTH_FILES=$(TOP_FILES) SYNTH_SDC=$(TOP_SDC) \
                 SYNTH_MACROS="$(TOP_SRAMS)" SYNTH_RESETS="rst_n por_n" \
                 SYNTH_BLACKBOXES=rfc_lane SYNTH_EXTRA_LIBS=$(LANE)/rfc_lane_slow.lib

$(eval $(call content_stamp,$(TOP)/stamps/1_synth,$(call list_sources,$(TOP_FILES)) $(TOP_SDC) \
    $(SYNTH_SCRIPT) $(LANE)/rfc_lane_slow.lib,$(SYNTH_SETTINGS) $(TOP_SYNTH)))

$(TOP)/1_synth.v: $(TOP)/stamps/1_synth
	@mkdir -p $(TOP)/logs
	$(TOP_SYNTH) SYNTH_OUT=$@ SYNTH_REPORTS=$(TOP)/reports \
	    $(SYNTH_RUN) > $(TOP)/logs/1_synth.log 2>&1 || (tail -20 $(TOP)/logs/1_synth.log; false)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# The stages after the tree share the timed session of timing.tcl. The ECO
# stage reads sign-off's parasitics when ECO_PARASITICS names their folder
# (SS.spef and FF.spef), else it extracts its own.
TOP_TIMED     := flow/top/timing.tcl $(TOP_SDC) $(TOP_LANE)
ECO_PARASITICS ?=
TOP_ECO_SPEF  := $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)

$(eval $(call layout_stage,top,$(TOP),2_floorplan,floorplan,$(TOP)/1_synth.v $(TOP_SDC) $(TOP_LANE)))
$(eval $(call layout_stage,top,$(TOP),3_pdn,pdn,$(TOP)/2_floorplan.odb $(TOP_LANE)))
$(eval $(call layout_stage,top,$(TOP),4_scan,scan_swap,$(TOP)/3_pdn.odb $(TOP_LANE)))
$(eval $(call layout_stage,top,$(TOP),5_place,place,$(TOP)/4_scan.odb $(TOP_SDC) $(TOP_LANE)))
$(eval $(call layout_stage,top,$(TOP),6_stitch,scan_stitch,$(TOP)/5_place.odb $(TOP_SDC) $(TOP_LANE)))
$(eval $(call layout_stage,top,$(TOP),7_cts,cts,$(TOP)/6_stitch.odb flow/top/clock.tcl $(TOP_TIMED)))
$(eval $(call layout_stage,top,$(TOP),7_spares,spares,$(TOP)/7_cts.odb flow/common/spares.tcl $(TOP_LANE)))
$(eval $(call layout_stage,top,$(TOP),8_grt,grt,$(TOP)/7_spares.odb $(TOP_TIMED)))
$(eval $(call layout_stage,top,$(TOP),9_route,route,$(TOP)/8_grt.odb $(TOP_TIMED)))
$(eval $(call layout_stage,top,$(TOP),10_eco,eco,$(TOP)/9_route.odb $(wildcard flow/top/eco_edits.tcl) \
    $(TOP_ECO_SPEF) $(TOP_TIMED),$(if $(ECO_PARASITICS),ECO_PARASITICS=$(ECO_PARASITICS))))
$(eval $(call layout_stage,top,$(TOP),final,final,$(TOP)/10_eco.odb $(TOP_TIMED)))

# The final stage also writes the netlist and the parasitics.
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The lane's GDS brings its own copies of the kit's cells, which are folded
# into the kit's. The spine SRAMs have no layout and stay empty.
TOP_GDS_EMPTY := fake.*
TOP_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(LANE)/rfc_lane.lef
TOP_CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(eval $(call content_stamp,$(TOP)/stamps/final_gds,$(TOP)/final.def flow/top/merge_gds.py \
    $(LANE)/final.gds $(LANE)/rfc_lane.lef,$(KLAYOUT) $(PLATFORM_DIR) $(TOP_SRAMS) $(TOP_GDS_EMPTY)))

$(TOP)/final.gds: $(TOP)/stamps/final_gds
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd def_file=$(TOP)/final.def -rd out_file=$@ \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_LEFS)" \
	    -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds=$(LANE)/final.gds \
	    -rd allow_empty="$(TOP_GDS_EMPTY)" \
	    > $(TOP)/logs/final_gds.log 2>&1 || (tail -20 $(TOP)/logs/final_gds.log; false)

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# The top's sign-off configuration feeds the supply at the bumps that
# flow/top/bumps.py writes from the routed DEF. The check fails when the
# configuration's sources are not those of the DEF, as after a new
# floorplan; the fix is to paste the script's output over them.
.PHONY: check-bumps
check-bumps: $(TOP)/final.def
	@mkdir -p $(TOP)/reports
	python3 flow/top/bumps.py --def $< --pitch $(BUMP_PITCH) > $(TOP)/reports/bumps.toml
	awk '/^# Written by flow\/top\/bumps.py/ {keep = 1} keep {print} /^sources.VSS/ {keep = 0}' \
	    $(TOP_CONFIG) > $(TOP)/reports/bumps_signoff.toml
	diff -q $(TOP)/reports/bumps.toml $(TOP)/reports/bumps_signoff.toml
