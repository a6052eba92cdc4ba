# ============================================================================
# cell_table.mk : cells by unit and by layout stage
# ============================================================================

CELL_TABLE_FLOW   ?= $(FLOW)
CELL_TABLE_OUT    ?= $(GRADE_BUILD)/cell_table
CELL_TABLE_LEVELS := $(notdir $(LANE)) $(notdir $(TOP))
CELL_TABLE_STAGES := 2_floorplan 3_pdn 4_scan 5_place 6_stitch 7_cts 7_spares 8_grt 9_route 10_eco final

# The databases are read as they stand and never built from here, so that
# the table can describe a finished build that make would otherwise rebuild.
.PHONY: cell-table
cell-table:
	@mkdir -p $(CELL_TABLE_OUT)/logs
	@for level in $(CELL_TABLE_LEVELS); do \
	    for stage in $(CELL_TABLE_STAGES); do \
	        CELL_DB=$(CELL_TABLE_FLOW)/$$level/$$stage.odb CELL_LIST=$(CELL_TABLE_OUT)/$$level.$$stage.cells \
	            $(PNR_RUN) scripts/cell_table.tcl > $(CELL_TABLE_OUT)/logs/$$level.$$stage.log 2>&1 \
	            || { tail -20 $(CELL_TABLE_OUT)/logs/$$level.$$stage.log; exit 1; }; \
	    done; \
	done
	CELL_LISTS=$(CELL_TABLE_OUT) CELL_LEVELS="$(notdir $(LANE)) lane $(notdir $(TOP)) top" CELL_STAGES="$(CELL_TABLE_STAGES)" \
	CELL_TABLE=$(CELL_TABLE_OUT)/cell_table.rst \
	    $(PNR_RUN) scripts/cell_table.tcl > $(CELL_TABLE_OUT)/logs/table.log 2>&1 \
	    || (tail -20 $(CELL_TABLE_OUT)/logs/table.log; false)
	@echo "wrote $(CELL_TABLE_OUT)/cell_table.rst"
