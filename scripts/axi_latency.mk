# ============================================================================
# axi_latency.mk : write response latency that each OUTSTANDING sustains
# ============================================================================

# The frozen testbench sets neither the response delay nor AXI_CTRL from its
# run options, so a copy of it is patched in the build folder. The runs are
# outside sign-off and stand as a check of the integration notes' figures.
AXI_LATENCY           := $(BUILD)/axi_latency/$(GRADE)
AXI_LATENCY_PATCH     := tests/axi_latency/run_options.patch
AXI_LATENCY_BENCH     ?= tb
AXI_LATENCY_CASES     ?= $(CASES)
AXI_LATENCY_WORKLOAD  ?= 1-15
AXI_LATENCY_STRESS    ?= 8,15
AXI_LATENCY_JOBS      ?= 4

AXI_LATENCY_MACROS    := $(addprefix macros/,$(addsuffix .sv,$(LANE_SRAMS) $(TOP_SRAMS)))
AXI_LATENCY_TB_FILES   = $(shell python3 -c "import json; \
    print(' '.join(json.load(open('$(TOP_DESIGN)'))['bench']['files']))")
AXI_LATENCY_CELLS     := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                         $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                         $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

.PHONY: axi-latency
axi-latency:
	rm -rf $(AXI_LATENCY)
	mkdir -p $(AXI_LATENCY)
	cp -r $(AXI_LATENCY_BENCH) $(AXI_LATENCY)/tb

	patch -d $(AXI_LATENCY) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	    < $(AXI_LATENCY_PATCH) > $(AXI_LATENCY)/patch.log 2>&1 \
	    || { cat $(AXI_LATENCY)/patch.log; echo "axi-latency FAIL: $(AXI_LATENCY_PATCH) does not apply"; false; }

	$(call SIM_PROGRAM,$(AXI_LATENCY_JOBS),$(AXI_LATENCY)/obj) --top-module breda_rfc_tb \
	    -f $(TOP_FILES) $(AXI_LATENCY_MACROS) $(addprefix -v ,$(AXI_LATENCY_CELLS)) \
	    $(addprefix $(AXI_LATENCY)/,$(AXI_LATENCY_TB_FILES)) > $(AXI_LATENCY)/build.log 2>&1 \
	    || { tail -20 $(AXI_LATENCY)/build.log; echo "axi-latency FAIL: bench build"; false; }

	tests/axi_latency/sustained_latency.py --bench $(AXI_LATENCY)/obj/bench --cases $(AXI_LATENCY_CASES) \
	    --workload $(AXI_LATENCY_WORKLOAD) --stress $(AXI_LATENCY_STRESS) --jobs $(AXI_LATENCY_JOBS) \
	    --log $(AXI_LATENCY)/runs.log --table $(AXI_LATENCY)/table.txt
