# HAND-OFF VIEWS
# Every level, the ECO'd ones too: GDS, LEF, netlist, SPEF for each corner,
# Liberty for each corner in the functional mode, and an SDC for each of the
# functional and shift modes, gathered in build/handoff/LEVEL.
HANDOFF := build/handoff
HANDOFF_RUNS := func:ss func:tt func:ff shift:ss
.PHONY: handoff

# The bank views in a bank's views/ are written in the flow's own mode, with
# scan_en free, and the tops are built and signed off on them, so each level's
# hand-off is written apart, in its build folder's handoff/. Each session
# reads the SDC in one of the two modes that sign-off names, at one corner.
# Settings $(1), build folder $(2), SDC $(3), bank views $(4).
define level_handoff
$(2)/handoff/READY: $(2)/final.odb $(2)/final.spef $(FLOW_SCRIPTS)/handoff.tcl \
  $(if $(4),$(addprefix $(4)/,vma_bank.lef vma_bank_slow.lib vma_bank_typical.lib vma_bank_fast.lib))
	@mkdir -p $(2)/logs
	@rm -rf $(2)/handoff
	@for run in $(HANDOFF_RUNS); do \
	  mode=$$$${run%:*}; corner=$$$${run#*:}; log=$(2)/logs/7_handoff_$$$${mode}_$$$$corner.log; \
	  SIGNOFF_MODE=$$$$mode VIEW_CORNER=$$$$corner LEVEL=$(1) BUILD_DIR=$(2) HANDOFF_SDC=$(3) \
	    $(if $(4),BANK_VIEWS=$(4)) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/handoff.tcl > $$$$log 2>&1 || \
	    { tail -30 $$$$log; exit 1; }; \
	done
	touch $$@
endef
$(eval $(call level_handoff,vma_bank,$(BANK),$(BANK_SDC),))
$(eval $(call level_handoff,vma,$(TOP),$(TOP_SDC),$(BANK)/views))
$(eval $(call level_handoff,vma_bank,$(ECO_BANK),$(BANK_SDC),))
$(eval $(call level_handoff,vma,$(ECO_TOP),$(ECO_SRC)/flow/sdc/vma.sdc,$(ECO_BANK)/views))
$(eval $(call level_handoff,vma_bank_row,$(ROW_BANK),$(ROW_SRC)/flow/sdc/vma_bank.sdc,))
$(eval $(call level_handoff,vma_row,$(ROW_TOP),$(ROW_SRC)/flow/sdc/vma.sdc,$(ROW_BANK)/views))

# Level $(1): build folder $(2), design name $(3).
define gather
$(HANDOFF)/$(1)/READY: $(2)/final.gds $(2)/final.spef $(2)/handoff/READY
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(3).gds
	cp $(2)/handoff/$(3).lef $(2)/handoff/$(3).v $(2)/handoff/$(3)_func.sdc $(2)/handoff/$(3)_shift.sdc \
	  $(2)/handoff/$(3)_func_*.lib $(HANDOFF)/$(1)/
	@for role in slow typical fast; do cp $(2)/final.spef $(HANDOFF)/$(1)/$(3)_$$$$role.spef; done
	@for mode in func shift; do \
	  ! grep -q '^\s*source\b' $(HANDOFF)/$(1)/$(3)_$$$$mode.sdc || { echo "$(1): the $$$$mode SDC sources a file"; exit 1; }; \
	done
	@touch $$@
handoff: $(HANDOFF)/$(1)/READY
endef
$(eval $(call gather,vma_bank,$(BANK),vma_bank))
$(eval $(call gather,vma,$(TOP),vma))
$(eval $(call gather,vma_bank_eco,$(ECO_BANK),vma_bank))
$(eval $(call gather,vma_eco,$(ECO_TOP),vma))
$(eval $(call gather,vma_bank_row,$(ROW_BANK),vma_bank))
$(eval $(call gather,vma_row,$(ROW_TOP),vma))
