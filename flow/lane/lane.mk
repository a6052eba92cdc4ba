# ============================================================================
# lane.mk : lane partition build rules
# ============================================================================

LANE          := $(FLOW)/rfc_lane
LANE_SDC      := constraints/rfc_lane.func.sdc
LANE_SRAMS    := fakeregfile_128x64 fakeram_256x64

# The top reads the lane's LEF and Liberty from here
export LANE_VIEW := $(LANE)/rfc_lane

LANE_CORNERS  := slow typical fast
LANE_VIEWS    := $(LANE)/rfc_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE)/rfc_lane_$(corner).lib) \
                 $(LANE)/clock_latency.txt

.PHONY: flow-lane abstract-lane
flow-lane: $(LANE)/final.gds
abstract-lane: $(LANE_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Register enables become clock gates of up to 64 registers each, in place
# of a multiplexer a register.
LANE_SYNTH     = SYNTH_TOP=rfc_lane SYNTH_FILES=$(LANE_FILES) SYNTH_SDC=$(LANE_SDC) \
                 SYNTH_MACROS="$(LANE_SRAMS)" SYNTH_RESETS=rst_n \
                 SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R SYNTH_GATE_BITS=64

$(eval $(call content_stamp,$(LANE)/stamps/1_synth,$(call list_sources,$(LANE_FILES)) $(LANE_SDC) \
    $(SYNTH_SCRIPT),$(SYNTH_SETTINGS) $(LANE_SYNTH)))

$(LANE)/1_synth.v: $(LANE)/stamps/1_synth
	@mkdir -p $(LANE)/logs
	$(LANE_SYNTH) SYNTH_OUT=$@ SYNTH_REPORTS=$(LANE)/reports \
	    $(SYNTH_RUN) > $(LANE)/logs/1_synth.log 2>&1 || (tail -20 $(LANE)/logs/1_synth.log; false)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
$(eval $(call layout_stage,lane,$(LANE),2_floorplan,floorplan,$(LANE)/1_synth.v $(LANE_SDC)))
$(eval $(call layout_stage,lane,$(LANE),3_pdn,pdn,$(LANE)/2_floorplan.odb))
$(eval $(call layout_stage,lane,$(LANE),4_scan,scan_swap,$(LANE)/3_pdn.odb))
$(eval $(call layout_stage,lane,$(LANE),5_place,place,$(LANE)/4_scan.odb $(LANE_SDC)))
$(eval $(call layout_stage,lane,$(LANE),6_stitch,scan_stitch,$(LANE)/5_place.odb $(LANE_SDC)))
$(eval $(call layout_stage,lane,$(LANE),7_cts,cts,$(LANE)/6_stitch.odb $(LANE_SDC)))
$(eval $(call layout_stage,lane,$(LANE),7_spares,spares,$(LANE)/7_cts.odb flow/common/spares.tcl))
$(eval $(call layout_stage,lane,$(LANE),8_grt,global_route,$(LANE)/7_spares.odb $(LANE_SDC)))
$(eval $(call layout_stage,lane,$(LANE),9_route,route,$(LANE)/8_grt.odb $(LANE_SDC)))
$(eval $(call layout_stage,lane,$(LANE),10_eco,eco,$(LANE)/9_route.odb $(LANE_SDC)))
$(eval $(call layout_stage,lane,$(LANE),final,final,$(LANE)/10_eco.odb $(LANE_SDC)))

# The final stage also writes the netlist.
$(LANE)/final.def $(LANE)/final.v: $(LANE)/final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The SRAM views have no layout, so their cells stay empty in the GDS.
LANE_GDS_EMPTY := fake.*

$(eval $(call content_stamp,$(LANE)/stamps/final_gds,$(LANE)/final.def flow/common/merge_gds.py,\
    $(KLAYOUT) $(PLATFORM_DIR) $(LANE_SRAMS) $(LANE_GDS_EMPTY)))

$(LANE)/final.gds: $(LANE)/stamps/final_gds
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(LANE)/final.def -rd out=$@ \
	    -rd platform=$(PLATFORM_DIR) -rd macros="$(LANE_SRAMS)" -rd allow_empty="$(LANE_GDS_EMPTY)" \
	    > $(LANE)/logs/final_gds.log 2>&1 || (tail -20 $(LANE)/logs/final_gds.log; false)

# Picture of the routed lane
.PHONY: picture-lane
picture-lane: $(LANE)/final.png
$(LANE)/final.png: $(LANE)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_MACROS="$(LANE_SRAMS)" \
	    $(OPENROAD) -gui -exit flow/common/picture.tcl > $(LANE)/logs/picture.log 2>&1 \
	    || (tail -20 $(LANE)/logs/picture.log; false)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# One session a corner, from the routed database. The slow session also
# writes the LEF. Each session writes the tree's latency at its corner.
LANE_VIEW_STAGE ?= final

$(foreach corner,$(LANE_CORNERS),$(eval $(call content_stamp,$(LANE)/stamps/abstract_$(corner),\
    $(LANE)/$(LANE_VIEW_STAGE).odb flow/lane/abstract.tcl flow/lane/settings.tcl $(FLOW_COMMON) $(LANE_SDC),\
    $(PNR_SETTINGS) $(LANE_VIEW_STAGE))))

$(LANE)/rfc_lane_%.lib: $(LANE)/stamps/abstract_%
	FLOW_BUILD=$(LANE) ABSTRACT_CORNER=$* ABSTRACT_STAGE=$(LANE_VIEW_STAGE) \
	    $(PNR_RUN) flow/lane/abstract.tcl > $(LANE)/logs/abstract_$*.log 2>&1 \
	    || (tail -20 $(LANE)/logs/abstract_$*.log; false)

$(LANE)/rfc_lane.lef: $(LANE)/rfc_lane_slow.lib

# Latency of the lane's tree from its clock pin, in ps, for the top to
# balance to: the registers' mean, first and last, and the earliest SRAM
# clock pin
$(LANE)/clock_latency.txt: $(foreach corner,$(LANE_CORNERS),$(LANE)/rfc_lane_$(corner).lib)
	{ echo "# generated by the lane's abstract step"; \
	  printf '%-8s %9s %9s %9s %9s %9s\n' corner mean first last sram registers; \
	  cat $(foreach corner,$(LANE_CORNERS),$(LANE)/reports/clock_latency_$(corner).txt); } > $@
