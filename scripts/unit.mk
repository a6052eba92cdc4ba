# ============================================================================
# unit.mk : unit testbenches of the lane and the top
# ============================================================================

UNIT             := $(BUILD)/unit
UNIT_SEED        ?= 1
UNIT_THREADS     ?= 4
UNIT_TIME_LIMIT  ?= 300
UNIT_BENCHES     := block_writer lane_coder lane_front spine
UNIT_TARGETS     := $(addprefix unit-,$(UNIT_BENCHES))

# Kit models of the clock gate and ties, with the buffer file of the latch
UNIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# File list, top module and the line that the bench prints when it passes
UNIT_LIST_block_writer := tests/unit/block_writer/block_writer.f
UNIT_TOP_block_writer  := block_writer_tb
UNIT_PASS_block_writer := ^PASS$$

UNIT_LIST_lane_coder   := tests/unit/lane_coder/tb.f
UNIT_TOP_lane_coder    := tb_lane_coder
UNIT_PASS_lane_coder   := ^blocks [0-9]+, errors 0$$

UNIT_LIST_lane_front   := tests/unit/lane_front/lane_front.f
UNIT_TOP_lane_front    := lane_front_tb
UNIT_PASS_lane_front   := ^LANE FRONT PASS

UNIT_LIST_spine        := tests/unit/spine/spine_tb.f
UNIT_TOP_spine         := spine_tb
UNIT_PASS_spine        := ^SPINE PASS$$

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every bench runs even where an earlier one fails, one after the other, and
# the verdicts are listed at the end. A bench passes when the simulator ends
# without error and the log holds the bench's own pass line.
.PHONY: unit $(UNIT_TARGETS)

unit:
	@rm -f $(UNIT)/*.result
	@$(MAKE) --no-print-directory -k $(UNIT_TARGETS); status=$$?; \
	    echo "unit benches, seed $(UNIT_SEED):"; \
	    for bench in $(UNIT_BENCHES); do \
	        cat $(UNIT)/$$bench.result 2>/dev/null || echo "  $$bench NOT RUN"; \
	    done; \
	    exit $$status

$(UNIT_TARGETS): unit-%:
	@mkdir -p $(UNIT)
	@start=$$(date +%s); \
	    timeout $(UNIT_TIME_LIMIT) $(call SIM_SEEDED,$(UNIT_THREADS),$(UNIT_SEED)) -f $(UNIT_LIST_$*) \
	        $(addprefix -v ,$(UNIT_CELL_MODELS)) --top $(UNIT_TOP_$*) +seed=$(UNIT_SEED) \
	        > $(UNIT)/$*.log 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if test $$status -eq 0 && grep -Eq '$(UNIT_PASS_$*)' $(UNIT)/$*.log; \
	    then verdict=PASS; else verdict=FAIL; fi; \
	    echo "  $* $$verdict in $$seconds s (exit $$status, $(UNIT)/$*.log)" | tee $(UNIT)/$*.result; \
	    test $$verdict = PASS
