# ============================================================================
# sources.mk : patched copies of the RTL and testbench for ECO 1
# ============================================================================

ECO_SOURCES   := $(GRADE_BUILD)/eco1
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH  := $(wildcard eco/tb.patch)

# Each copy is made whole in a scratch folder and moved into place, with
# every path of its file lists pointed into the copy.
$(eval $(call content_stamp,$(ECO_SOURCES)/stamps/rtl,$(shell find rtl -type f | sort) $(ECO_RTL_PATCH),))
$(eval $(call content_stamp,$(ECO_SOURCES)/stamps/tb,$(shell find tb -type f | sort) $(ECO_TB_PATCH),))

$(ECO_SOURCES)/rtl/breda_rfc.f: $(ECO_SOURCES)/stamps/rtl
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/scratch_rtl
	mkdir -p $(ECO_SOURCES)/scratch_rtl
	cp -r rtl $(ECO_SOURCES)/scratch_rtl/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCES)/scratch_rtl < $(ECO_RTL_PATCH)
	find $(ECO_SOURCES)/scratch_rtl/rtl -name '*.f' -exec sed -i 's#^\([ \t]*\(-f[ \t]*\)\{0,1\}\)rtl/#\1$(ECO_SOURCES)/rtl/#' {} +
	mv $(ECO_SOURCES)/scratch_rtl/rtl $(ECO_SOURCES)/rtl
	rmdir $(ECO_SOURCES)/scratch_rtl

$(ECO_SOURCES)/tb/breda_rfc_tb.f: $(ECO_SOURCES)/stamps/tb $(ECO_SOURCES)/rtl/breda_rfc.f
	rm -rf $(ECO_SOURCES)/tb $(ECO_SOURCES)/scratch_tb
	mkdir -p $(ECO_SOURCES)/scratch_tb
	cp -r tb $(ECO_SOURCES)/scratch_tb/
	$(if $(ECO_TB_PATCH),patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCES)/scratch_tb < $(ECO_TB_PATCH))
	sed -i 's#^\([ \t]*\(-f[ \t]*\)\{0,1\}\)\(rtl\|tb\)/#\1$(ECO_SOURCES)/\3/#' $(ECO_SOURCES)/scratch_tb/tb/breda_rfc_tb.f
	mv $(ECO_SOURCES)/scratch_tb/tb $(ECO_SOURCES)/tb
	rmdir $(ECO_SOURCES)/scratch_tb

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/rtl/breda_rfc.f $(ECO_SOURCES)/tb/breda_rfc_tb.f
