# ============================================================================
# targets.mk : checks of the targets that sign-off does not measure
# ============================================================================

CHECKS                ?= $(GRADE_BUILD)/checks
CHECK_SIGNOFF         ?= $(BUILD)/signoff
SIM_FOUR_STATE        ?= $(SIM_RUN)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Layouts, netlists and parasitics as sign-off last read and extracted them.
# Every path can be given on the command line.
CHECK_LANE_DEF        ?= $(CHECK_SIGNOFF)/$(LANE_NAME)/layout/final.def
CHECK_TOP_DEF         ?= $(CHECK_SIGNOFF)/$(TOP_NAME)/layout/final.def
CHECK_LANE_NETLIST    ?= $(CHECK_SIGNOFF)/$(LANE_NAME)/layout/final.v
CHECK_TOP_NETLIST     ?= $(CHECK_SIGNOFF)/$(TOP_NAME)/layout/final.v
CHECK_LANE_SPEF_SLOW  ?= $(CHECK_SIGNOFF)/$(LANE_NAME)/parasitics/SS.spef
CHECK_LANE_SPEF_FAST  ?= $(CHECK_SIGNOFF)/$(LANE_NAME)/parasitics/FF.spef
CHECK_TOP_SPEF_SLOW   ?= $(CHECK_SIGNOFF)/$(TOP_NAME)/parasitics/SS.spef
CHECK_TOP_SPEF_FAST   ?= $(CHECK_SIGNOFF)/$(TOP_NAME)/parasitics/FF.spef
CHECK_LANE_REPORT     ?= $(CHECK_SIGNOFF)/$(LANE_NAME)/report.json
CHECK_TOP_REPORT      ?= $(CHECK_SIGNOFF)/$(TOP_NAME)/report.json
CHECK_TOP_TIMING      ?= $(CHECK_SIGNOFF)/$(TOP_NAME)/timing
CHECK_LANE_ABSTRACT   ?= $(FLOW)/rfc_lane/rfc_lane.lef
CHECK_FUNC_SDC        ?= constraints/breda_rfc.func.sdc
CHECK_SHIFT_SDC       ?= constraints/breda_rfc.shift.sdc
CHECK_LANE_LIB_SLOW   ?= $(FLOW)/rfc_lane/rfc_lane_slow.lib
CHECK_LANE_LIB_FAST   ?= $(FLOW)/rfc_lane/rfc_lane_fast.lib
CHECK_LANE_LATENCY    ?= $(FLOW)/rfc_lane/clock_latency.txt
CHECK_LANE_FUNC_SDC   ?= constraints/rfc_lane.func.sdc
CHECK_LANE_SHIFT_SDC  ?= constraints/rfc_lane.shift.sdc

CHECK_LANE_LEFS       := $(foreach sram,$(LANE_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
CHECK_TOP_LEFS        := $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(CHECK_LANE_ABSTRACT)
CHECK_SRAM_LIBS       := $(foreach sram,$(LANE_SRAMS) $(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

FLAT_INPUTS            = TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
                         MACRO_LIBS="$(CHECK_SRAM_LIBS)"

# Kit models of the clock gate and the REVISION ties, read in place with the
# latch primitive that the clock gate shares with the buffer models
RESET_CELL_MODELS     := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                         $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                         $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
# $(1) check, $(2) command. The log keeps the tool's output, and the result
# line is printed. A command that fails or prints no PASS line fails.
define run_check
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	    grep -h '^CHECK ' $(CHECKS)/$(1).log || echo "CHECK $(1) FAIL none (see $(CHECKS)/$(1).log)"; \
	    test $$status -eq 0 && ! grep -q '^CHECK [^ ]* FAIL' $(CHECKS)/$(1).log \
	        && grep -q '^CHECK [^ ]* PASS' $(CHECKS)/$(1).log
endef

# ============================================================================
# Checks
# ============================================================================
FLAT_TIMING_CHECKS := $(foreach mode,func shift,$(foreach corner,slow fast,check-flat-timing-$(mode)-$(corner)))
LANE_BUDGET_CHECKS := $(foreach mode,func shift,$(foreach corner,slow fast,check-lane-budgets-$(mode)-$(corner)))
RESET_CHECKS       := check-reset-running check-reset-stopped

.PHONY: check-targets check-lane-utilization check-channel-width check-insertion-delay \
        check-skew check-hold-buffer-share check-slvt-share check-ir-sum \
        check-flat-timing $(FLAT_TIMING_CHECKS) flat-paths check-reset $(RESET_CHECKS) check-targets-bad \
        check-scan check-scan-lane check-scan-top check-sram-pin-vias \
        check-lane-budgets $(LANE_BUDGET_CHECKS) check-mutant-proofs check-spares check-spares-lane \
        check-spares-top check-floorplan-final check-floorplan-final-lane check-floorplan-final-top

check-targets: check-lane-utilization check-channel-width check-insertion-delay check-skew \
               check-hold-buffer-share check-slvt-share check-ir-sum check-flat-timing check-reset \
               check-sram-pin-vias check-lane-budgets check-spares

check-lane-utilization:
	$(call run_check,lane_utilization,env MACRO_LEFS="$(CHECK_LANE_LEFS)" LANE_DEF=$(CHECK_LANE_DEF) \
	    $(PNR_RUN) scripts/targets/lane_utilization.tcl)

check-channel-width:
	$(call run_check,channel_width,env MACRO_LEFS="$(CHECK_TOP_LEFS)" TOP_DEF=$(CHECK_TOP_DEF) \
	    $(PNR_RUN) scripts/targets/channel_width.tcl)

check-insertion-delay:
	$(call run_check,insertion_delay,env $(FLAT_INPUTS) TOP_SPEF=$(CHECK_TOP_SPEF_SLOW) LANE_SPEF=$(CHECK_LANE_SPEF_SLOW) \
	    SDC_FILE=$(CHECK_FUNC_SDC) $(PNR_RUN) scripts/targets/insertion_delay.tcl)

check-skew:
	$(call run_check,skew,env $(FLAT_INPUTS) TOP_SPEF=$(CHECK_TOP_SPEF_SLOW) LANE_SPEF=$(CHECK_LANE_SPEF_SLOW) \
	    SDC_FILE=$(CHECK_FUNC_SDC) $(PNR_RUN) scripts/targets/skew.tcl)

check-hold-buffer-share:
	$(call run_check,hold_buffer_share,env $(FLAT_INPUTS) $(PNR_RUN) scripts/targets/hold_buffer_share.tcl)

check-slvt-share:
	$(call run_check,slvt_share,env $(FLAT_INPUTS) $(PNR_RUN) scripts/targets/slvt_share.tcl)

check-ir-sum:
	$(call run_check,ir_sum,scripts/targets/ir_sum.py --lane $(CHECK_LANE_REPORT) --top $(CHECK_TOP_REPORT))

# ----------------------------------------------------------------------------
# Flat timing, one session for each mode and corner
# ----------------------------------------------------------------------------
# Port budgets count from the register that the top's own sign-off took as
# their reference, found in the constraints that it wrote for the mode and
# corner.
check-flat-timing: $(FLAT_TIMING_CHECKS)

$(FLAT_TIMING_CHECKS): check-flat-timing-%:
	$(call run_check,flat_timing_$(subst -,_,$*),env $(FLAT_INPUTS) \
	    MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	    SDC_FILE=$(if $(filter func,$(word 1,$(subst -, ,$*))),$(CHECK_FUNC_SDC),$(CHECK_SHIFT_SDC)) \
	    TOP_SPEF=$(if $(filter slow,$(word 2,$(subst -, ,$*))),$(CHECK_TOP_SPEF_SLOW),$(CHECK_TOP_SPEF_FAST)) \
	    LANE_SPEF=$(if $(filter slow,$(word 2,$(subst -, ,$*))),$(CHECK_LANE_SPEF_SLOW),$(CHECK_LANE_SPEF_FAST)) \
	    TOP_REFERENCE_SDC=$(CHECK_TOP_TIMING)/$(subst -slow,/SS,$(subst -fast,/FF,$*))/effective.sdc \
	    REPORT_DIR=$(CHECKS)/flat_timing $(PNR_RUN) scripts/flat_timing.tcl)

# ----------------------------------------------------------------------------
# Lane boundary budgets, one session for each mode and corner
# ----------------------------------------------------------------------------
# The routed top with the lane's timing view of the corner, against the
# budgets that the lane's constraints publish
LANE_BUDGET_INPUTS     = TOP_NETLIST=$(CHECK_TOP_NETLIST) MACRO_LIBS="$(CHECK_SRAM_LIBS)" \
                         LANE_LATENCY=$(CHECK_LANE_LATENCY)

check-lane-budgets: $(LANE_BUDGET_CHECKS)

$(LANE_BUDGET_CHECKS): check-lane-budgets-%:
	$(call run_check,lane_budgets_$(subst -,_,$*),env $(LANE_BUDGET_INPUTS) \
	    MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	    SDC_FILE=$(if $(filter func,$(word 1,$(subst -, ,$*))),$(CHECK_FUNC_SDC),$(CHECK_SHIFT_SDC)) \
	    LANE_SDC=$(if $(filter func,$(word 1,$(subst -, ,$*))),$(CHECK_LANE_FUNC_SDC),$(CHECK_LANE_SHIFT_SDC)) \
	    TOP_SPEF=$(if $(filter slow,$(word 2,$(subst -, ,$*))),$(CHECK_TOP_SPEF_SLOW),$(CHECK_TOP_SPEF_FAST)) \
	    LANE_LIBERTY=$(if $(filter slow,$(word 2,$(subst -, ,$*))),$(CHECK_LANE_LIB_SLOW),$(CHECK_LANE_LIB_FAST)) \
	    REPORT_DIR=$(CHECKS)/lane_budgets $(PNR_RUN) scripts/targets/lane_budgets.tcl)

# Worst flat paths by class, a report for each mode and corner. It fails
# only when a session cannot run or finds no path.
flat-paths:
	@mkdir -p $(CHECKS)/flat_paths
	@for mode in func shift; do for corner in slow fast; do \
	    case $$mode in func) sdc=$(CHECK_FUNC_SDC);; *) sdc=$(CHECK_SHIFT_SDC);; esac; \
	    case $$corner in \
	        slow) top=$(CHECK_TOP_SPEF_SLOW); lane=$(CHECK_LANE_SPEF_SLOW); tag=SS;; \
	        *)    top=$(CHECK_TOP_SPEF_FAST); lane=$(CHECK_LANE_SPEF_FAST); tag=FF;; \
	    esac; \
	    log=$(CHECKS)/flat_paths/$${mode}_$$corner.log; \
	    env $(FLAT_INPUTS) MODE=$$mode CORNER=$$corner SDC_FILE=$$sdc TOP_SPEF=$$top LANE_SPEF=$$lane \
	        TOP_REFERENCE_SDC=$(CHECK_TOP_TIMING)/$$mode/$$tag/effective.sdc \
	        REPORT_DIR=$(CHECKS)/flat_paths $(PNR_RUN) scripts/flat_paths.tcl > $$log 2>&1 \
	        || { tail -n 3 $$log; echo "flat-paths $$mode $$corner failed (see $$log)"; exit 1; }; \
	    grep -h '^wrote ' $$log; \
	done; done

# Markers of the top's DRC tool row against the lane SRAMs' outlines, from
# the last sign-off. A report for the pending row, which fails when one lies
# outside every lane SRAM.
.PHONY: drc-markers
drc-markers:
	python3 scripts/drc_markers_by_sram.py $(CHECK_TOP_DEF) $(CHECK_LANE_DEF) \
	    $(CHECK_SIGNOFF)/$(TOP_NAME)/drc/violations.txt $(PLATFORM_DIR)/lef M4.W.3

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Read from the final databases, which keep dont_touch. The clock tree
# stage's database has no spares yet and serves as a bad input.
CHECK_LANE_LAYOUT     ?= $(LANE)/final.odb
CHECK_TOP_LAYOUT      ?= $(TOP)/final.odb
CHECK_LANE_BARE       ?= $(LANE)/7_cts.odb

check-spares: check-spares-lane check-spares-top

check-spares-lane check-spares-top: check-spares-%:
	$(call run_check,spares_$*,env LEVEL=$* \
	    LAYOUT=$(if $(filter lane,$*),$(CHECK_LANE_LAYOUT),$(CHECK_TOP_LAYOUT)) \
	    REPORT_DIR=$(CHECKS)/spares $(PNR_RUN) scripts/targets/spares.tcl)

# ----------------------------------------------------------------------------
# Floorplan of the final layouts
# ----------------------------------------------------------------------------
# The placed check again, on the routed databases. Spares are counted apart
# and reported, and fill and decap do not count.
check-floorplan-final: check-floorplan-final-lane check-floorplan-final-top

check-floorplan-final-lane check-floorplan-final-top: check-floorplan-final-%:
	@mkdir -p $(CHECKS)/floorplan
	CHECK_LEVEL=$* CHECK_FINAL=1 CHECK_DB=$(if $(filter lane,$*),$(CHECK_LANE_LAYOUT),$(CHECK_TOP_LAYOUT)) \
	    CHECK_REPORT_DIR=$(CHECKS)/floorplan $(PNR_RUN) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
check-reset: $(RESET_CHECKS)

$(RESET_CHECKS): check-reset-%:
	$(call run_check,reset_$*,$(SIM_FOUR_STATE) -f tests/reset/reset_tb.f \
	    $(addprefix -v ,$(RESET_CELL_MODELS)) --top reset_tb +case=$*)

# ----------------------------------------------------------------------------
# Lane grid vias on the SRAM pins
# ----------------------------------------------------------------------------
# The top's DRC reads the lane's SRAMs as empty cells, not as their pins, so
# the lane grid's vias onto them stand alone there. This check holds every
# M4 shape inside a lane SRAM to that SRAM's own M4 pins.
CHECK_LANE_GDS        ?= $(LANE)/final.gds
SRAM_PIN_VIAS          = scripts/targets/sram_pin_vias.py --def $(CHECK_LANE_DEF) \
                         --lef $(foreach sram,$(LANE_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

check-sram-pin-vias:
	$(call run_check,sram_pin_vias,$(SRAM_PIN_VIAS) --gds $(CHECK_LANE_GDS))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# A random pattern is flushed through every chain of the routed netlists,
# the top together with the lane's netlist. Each chain's length and polarity
# are traced from scan_in to scan_out through the netlist under test. The
# stitch reports are only printed beside them, because the top's report is
# written before the clock tree stage stitches its chains again. The kit has
# cell models of the regular threshold only, so the low and super-low
# threshold cells run on copies renamed for them.
SCAN                   := $(GRADE_BUILD)/scan
SCAN_BAD               := $(SCAN)/bad
CHECK_LANE_SCAN_REPORT ?= $(LANE)/reports/scan_chains.txt
CHECK_TOP_SCAN_REPORT  ?= $(TOP)/reports/scan_chains.txt

SCAN_CELL_DIR          := $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_MODELS        := $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*.v)
SCAN_MODELS            := $(SCAN_KIT_MODELS) \
                          $(foreach vt,L SL,$(addprefix $(SCAN)/models/$(vt)_,$(notdir $(SCAN_KIT_MODELS))))
SCAN_TRACE             := tests/scan/trace_chains.py

# $(1) lane netlist, $(2) traced chain list
SCAN_LANE_FLUSH         = $(SIM_NETLIST) -f tests/scan/scan_lane_tb.f $(addprefix -v ,$(SCAN_MODELS)) \
                          --top scan_lane_tb +chains=$(2) $(1)
SCAN_LANE_RUN           = ($(SCAN_TRACE) --level lane --netlist $(1) --report $(CHECK_LANE_SCAN_REPORT) --out $(2) \
                          && $(call SCAN_LANE_FLUSH,$(1),$(2)))

$(SCAN)/models/L_%.v: $(SCAN_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed '/^module /s/_ASAP7_75t_R (/_ASAP7_75t_L (/' $< > $@

$(SCAN)/models/SL_%.v: $(SCAN_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed '/^module /s/_ASAP7_75t_R (/_ASAP7_75t_SL (/' $< > $@

check-scan: check-scan-lane check-scan-top

check-scan-lane check-scan-top: CHECKS := $(SCAN)

check-scan-lane: $(SCAN_MODELS)
	$(call run_check,scan_lane,$(call SCAN_LANE_RUN,$(CHECK_LANE_NETLIST),$(SCAN)/lane_chains.txt))

check-scan-top: $(SCAN_MODELS)
	$(call run_check,scan_top,($(SCAN_TRACE) --level top --netlist $(CHECK_TOP_NETLIST) \
	    --lane-netlist $(CHECK_LANE_NETLIST) --report $(CHECK_TOP_SCAN_REPORT) \
	    --lane-report $(CHECK_LANE_SCAN_REPORT) --out $(SCAN)/top_chains.txt \
	    && $(SIM_NETLIST) -f tests/scan/scan_top_tb.f $(addprefix -v ,$(SCAN_MODELS)) \
	    --top scan_top_tb +chains=$(SCAN)/top_chains.txt $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)))

# ----------------------------------------------------------------------------
# Mutants that no input reaches
# ----------------------------------------------------------------------------
# Each such mutant of the design review is proved equal to the RTL under
# conditions that the rest of the design holds, and each condition is proved
# on the units that produce it. A proof that fails or gives no answer within
# its limit fails the check. The grade's file lists give the sizing package.
MUTANT_PROOFS         := $(GRADE_BUILD)/mutant_proofs
MUTANT_PROOF          := tests/formal/mutant_proof.py

.PHONY: check-mutant-proofs
check-mutant-proofs:
	$(call run_check,mutant_proofs,$(MUTANT_PROOF) --lane-files $(LANE_FILES) --top-files $(TOP_FILES) \
	    --out $(MUTANT_PROOFS))

# The register port's hand-made mutants at both grades: the unmutated RTL
# passes every bench run, and each mutant fails at least one run at each
# grade. About 36 minutes at four threads, so it stands outside the
# sign-off target and CI.
.PHONY: check-register-port-mutants
check-register-port-mutants:
	@mkdir -p $(CHECKS)
	THREADS=$(THREADS) MUTANT_BUILD=$(BUILD)/register_port_mutants tests/register_port/run_mutants.sh \
	    > $(CHECKS)/register_port_mutants.log 2>&1 || (tail -30 $(CHECKS)/register_port_mutants.log; false)
	tail -20 $(CHECKS)/register_port_mutants.log

check-targets-bad: $(SCAN_MODELS)

# ============================================================================
# Bad inputs
# ============================================================================
# Each check is run once on an input that misses its target, and must fail.
# The reset test runs on a copy of the design in which the AXI master's
# bready has lost its reset. The scan flush runs on copies of the lane's
# netlist in which chain 2 is cut in the middle and continues from chain 1,
# and in which the middle flop of chain 2 is taken off its chain. A copy in
# which that flop moves into chain 1 is a legal chain order whose lengths
# differ from the stitch report's. It must pass, and its flush must fail
# with the lengths of the unchanged netlist, which are the report's.
# The lane budgets are read from a copy of the lane's functional constraints
# whose top-side share is cut below the clock-to-output time of the strip
# registers at SS (BAD_SHARE, in ps). The bit packer's mutant proof runs
# without the condition that a lane reset lasts two edges, and must end in a
# counterexample. The spare check reads a copy of the final lane in which
# one spare inverter drives another, and the lane's clock tree stage, which
# holds no spares.
BAD          := $(CHECKS)/bad
BAD_SHARE    := 40
RESET_FAULT  := $(BAD)/reset
SCAN_EDITED   = $(call SCAN_LANE_RUN,$(SCAN_BAD)/lane_$(1).v,$(SCAN_BAD)/lane_$(1)_chains.txt)
BAD_FLAT      = TOP_DESIGN=flat_top TOP_NETLIST=$(BAD)/flat_top.v LANE_NETLIST=$(BAD)/flat_lane.v \
                TOP_SPEF=$(BAD)/flat_top.spef LANE_SPEF=$(BAD)/flat_lane.spef \
                MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# $(1) check, $(2) command
define expect_fail
	@mkdir -p $(BAD)
	@if $(2) > $(BAD)/$(1).log 2>&1; then \
	    echo "$(1) passed a bad input"; exit 1; fi; \
	    grep -h '^CHECK ' $(BAD)/$(1).log
endef

check-targets-bad:
	@mkdir -p $(BAD)
	tests/cases/targets/flat_case.py --out $(BAD)
	$(call expect_fail,lane_utilization,env LANE_DEF=tests/cases/targets/lane_sparse.def \
	    $(PNR_RUN) scripts/targets/lane_utilization.tcl)
	$(call expect_fail,channel_width,env MACRO_LEFS=tests/cases/targets/lane_block.lef \
	    TOP_DEF=tests/cases/targets/top_wide_channel.def $(PNR_RUN) scripts/targets/channel_width.tcl)
	$(call expect_fail,insertion_delay,env $(BAD_FLAT) SDC_FILE=$(BAD)/flat_func.sdc \
	    $(PNR_RUN) scripts/targets/insertion_delay.tcl)
	$(call expect_fail,skew,env $(BAD_FLAT) SDC_FILE=$(BAD)/flat_func.sdc \
	    $(PNR_RUN) scripts/targets/skew.tcl)
	$(call expect_fail,hold_buffer_share,env $(BAD_FLAT) $(PNR_RUN) scripts/targets/hold_buffer_share.tcl)
	$(call expect_fail,slvt_share,env $(BAD_FLAT) $(PNR_RUN) scripts/targets/slvt_share.tcl)
	$(call expect_fail,ir_sum,scripts/targets/ir_sum.py --lane tests/cases/targets/ir_lane_report.json \
	    --top tests/cases/targets/ir_top_report.json)
	$(call expect_fail,flat_timing,env $(BAD_FLAT) SDC_FILE=$(BAD)/flat_func.sdc MODE=func CORNER=fast \
	    REPORT_DIR=$(BAD) $(PNR_RUN) scripts/flat_timing.tcl)
	sed -E 's/^(set top_side +)[0-9.]+$$/\1$(BAD_SHARE)/' $(CHECK_LANE_FUNC_SDC) > $(BAD)/lane_narrow_share.sdc
	! cmp -s $(CHECK_LANE_FUNC_SDC) $(BAD)/lane_narrow_share.sdc
	$(call expect_fail,lane_budgets,env $(LANE_BUDGET_INPUTS) MODE=func CORNER=slow SDC_FILE=$(CHECK_FUNC_SDC) \
	    LANE_SDC=$(BAD)/lane_narrow_share.sdc TOP_SPEF=$(CHECK_TOP_SPEF_SLOW) LANE_LIBERTY=$(CHECK_LANE_LIB_SLOW) \
	    REPORT_DIR=$(BAD)/lane_budgets $(PNR_RUN) scripts/targets/lane_budgets.tcl)
	rm -rf $(RESET_FAULT)
	mkdir -p $(RESET_FAULT)/tests
	cp -r rtl macros $(RESET_FAULT)/
	cp -r tests/reset $(RESET_FAULT)/tests/
	sed -i "/axi_bready *<= *1'b0;/d" $(RESET_FAULT)/rtl/top/axi_write_master.sv
	! cmp -s rtl/top/axi_write_master.sv $(RESET_FAULT)/rtl/top/axi_write_master.sv
	$(call expect_fail,reset_running,(cd $(RESET_FAULT) && $(SIM_FOUR_STATE) -f tests/reset/reset_tb.f \
	    $(addprefix -v ,$(RESET_CELL_MODELS)) --top reset_tb +case=running))
	mkdir -p $(SCAN_BAD)
	tests/scan/break_chain.py --edit cut $(CHECK_LANE_NETLIST) $(SCAN_BAD)/lane_cut.v
	! cmp -s $(CHECK_LANE_NETLIST) $(SCAN_BAD)/lane_cut.v
	$(call expect_fail,scan_lane,$(call SCAN_EDITED,cut))
	tests/scan/break_chain.py --edit drop $(CHECK_LANE_NETLIST) $(SCAN_BAD)/lane_drop.v
	$(call expect_fail,scan_lane_drop,$(call SCAN_EDITED,drop))
	tests/scan/break_chain.py --edit move $(CHECK_LANE_NETLIST) $(SCAN_BAD)/lane_move.v
	@$(call SCAN_EDITED,move) > $(BAD)/scan_lane_move.log 2>&1 \
	    && grep -q '^CHECK scan_lane PASS' $(BAD)/scan_lane_move.log \
	    || { echo "scan_lane failed a legal chain order (see $(BAD)/scan_lane_move.log)"; exit 1; }
	@grep -h 'differs\|^CHECK ' $(BAD)/scan_lane_move.log
	$(SCAN_TRACE) --level lane --netlist $(CHECK_LANE_NETLIST) --out $(SCAN_BAD)/lane_chains.txt > /dev/null
	$(call expect_fail,scan_lane_stale,$(call SCAN_LANE_FLUSH,$(SCAN_BAD)/lane_move.v,$(SCAN_BAD)/lane_chains.txt))
	tests/cases/targets/shifted_vias.py $(CHECK_LANE_GDS) $(BAD)/lane_shifted_vias.gds
	$(call expect_fail,sram_pin_vias,$(SRAM_PIN_VIAS) --gds $(BAD)/lane_shifted_vias.gds)
	$(call expect_fail,mutant_proofs,$(MUTANT_PROOF) --out $(BAD)/mutant_proofs --drop reset_length \
	    mutant_bit_packer_53)
	grep -q '^CHECK mutant_bit_packer_53 FAIL counterexample' $(BAD)/mutant_proofs.log
	SPARE_BREAK=$(BAD)/lane_loaded_spare.odb LAYOUT=$(CHECK_LANE_LAYOUT) $(PNR_RUN) scripts/targets/spares.tcl
	$(call expect_fail,spares_loaded,env LEVEL=lane LAYOUT=$(BAD)/lane_loaded_spare.odb \
	    REPORT_DIR=$(BAD)/spares $(PNR_RUN) scripts/targets/spares.tcl)
	grep -q '^CHECK spares_lane_outputs FAIL 1 ' $(BAD)/spares_loaded.log
	$(call expect_fail,spares_bare,env LEVEL=lane LAYOUT=$(CHECK_LANE_BARE) \
	    REPORT_DIR=$(BAD)/spares $(PNR_RUN) scripts/targets/spares.tcl)
	grep -q '^CHECK spares_lane_clusters FAIL 0 ' $(BAD)/spares_bare.log
