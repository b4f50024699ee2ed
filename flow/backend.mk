# ==============================================================================
# backend.mk : clock tree stage and clock reports
# ==============================================================================

# The tree stage runs on four threads, whatever the other stages use
CTS_OPENROAD ?= openroad -no_init -exit -threads 4

.PHONY: cts repair_tree hold_func hold_shift clock_reports clock_reports_final

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(BUILD)/cts/$(DESIGN_NAME).cts.odb
$(BUILD)/cts/$(DESIGN_NAME).cts.odb: $(BUILD)/place_detail/$(DESIGN_NAME).place_detail.odb \
    $(call content,flow/cts.tcl flow/clock_trunk.tcl $(SDC_FUNC))
	$(call run_stage,cts,$(CTS_OPENROAD) flow/cts.tcl)

# Setup repair at the slow corner on the built tree
repair_tree: $(BUILD)/repair_tree/$(DESIGN_NAME).repair_tree.odb
$(BUILD)/repair_tree/$(DESIGN_NAME).repair_tree.odb: $(BUILD)/cts/$(DESIGN_NAME).cts.odb \
    $(call content,flow/repair_tree.tcl flow/finish_load.tcl flow/endpoints.tcl flow/repair.mk $(SDC_FUNC))
	$(call run_stage,repair_tree,$(CTS_OPENROAD) flow/repair_tree.tcl)

# Hold repair at both corners, func mode first, then shift
hold_func: $(BUILD)/hold_func/$(DESIGN_NAME).hold_func.odb
$(BUILD)/hold_func/$(DESIGN_NAME).hold_func.odb: $(BUILD)/repair_tree/$(DESIGN_NAME).repair_tree.odb \
    $(call content,flow/repair_hold.tcl flow/finish_load.tcl flow/repair.mk $(SDC_FUNC))
	$(call run_stage,hold_func,env HOLD_MODE=func $(CTS_OPENROAD) flow/repair_hold.tcl)

hold_shift: $(BUILD)/hold_shift/$(DESIGN_NAME).hold_shift.odb
$(BUILD)/hold_shift/$(DESIGN_NAME).hold_shift.odb: $(BUILD)/hold_func/$(DESIGN_NAME).hold_func.odb \
    $(call content,flow/repair_hold.tcl flow/shift_case.tcl flow/finish_load.tcl flow/repair.mk $(SDC_SHIFT))
	$(call run_stage,hold_shift,env HOLD_MODE=shift $(CTS_OPENROAD) flow/repair_hold.tcl)

# ------------------------------------------------------------------------------
# Clock reports at SS
# ------------------------------------------------------------------------------

# One session for each mode, with the slow corner alone, so that early and
# late arrivals are both the slow corner's
define clock_dump
	mkdir -p $(3)
	STAGE_DIR=$(3) BUILD_DIR=$(BUILD) CLOCK_MODE=$(1) CLOCK_SDC=$(2) CLOCK_ODB=$(4) CLOCK_SPEF=$(5) \
	  /usr/bin/time -f "clock_dump_$(1) %e s %M kB" -o $(3)/time_dump_$(1).txt \
	  $(CTS_OPENROAD) flow/clock_dump.tcl > $(3)/clock_dump_$(1).log 2>&1 \
	  || (tail -30 $(3)/clock_dump_$(1).log; exit 1)
	cat $(3)/time_dump_$(1).txt
endef

# Every report runs on one folder's dumps, and fails if any of them misses
define clock_report_set
	@status=0; \
	$(PYTHON) scripts/clock_report.py $(1)/clock_func.tsv > $(1)/clock_report.txt || status=1; \
	cat $(1)/clock_report.txt; \
	$(PYTHON) scripts/trunk_report.py $(1)/clock_func.tsv $(1)/clock_shift.tsv > $(1)/trunk_report.txt || status=1; \
	cat $(1)/trunk_report.txt; \
	$(PYTHON) scripts/slvt_share.py $(1)/clock_func.tsv > $(1)/slvt_share.txt || status=1; \
	cat $(1)/slvt_share.txt; \
	exit $$status
endef

CLOCK_DUMPS = $(BUILD)/cts/clock_func.tsv $(BUILD)/cts/clock_shift.tsv

$(BUILD)/cts/clock_func.tsv: $(BUILD)/cts/$(DESIGN_NAME).cts.odb $(call content,flow/clock_dump.tcl $(SDC_FUNC))
	$(call clock_dump,func,$(SDC_FUNC),$(BUILD)/cts,,)

$(BUILD)/cts/clock_shift.tsv: $(BUILD)/cts/$(DESIGN_NAME).cts.odb $(call content,flow/clock_dump.tcl $(SDC_SHIFT))
	$(call clock_dump,shift,$(SDC_SHIFT),$(BUILD)/cts,,)

clock_reports: $(CLOCK_DUMPS)
	$(call clock_report_set,$(BUILD)/cts)

# The same reports on the routed block, with the extracted SS parasitics
CLOCK_FINAL = $(BUILD)/clock_final
CLOCK_SPEF  = $(BUILD)/views/$(DESIGN_NAME)_ss.spef

$(CLOCK_FINAL)/clock_func.tsv: $(BUILD)/final/$(DESIGN_NAME).final.odb $(CLOCK_SPEF) $(call content,flow/clock_dump.tcl $(SDC_FUNC))
	$(call clock_dump,func,$(SDC_FUNC),$(CLOCK_FINAL),$(BUILD)/final/$(DESIGN_NAME).final.odb,$(CLOCK_SPEF))

$(CLOCK_FINAL)/clock_shift.tsv: $(BUILD)/final/$(DESIGN_NAME).final.odb $(CLOCK_SPEF) $(call content,flow/clock_dump.tcl $(SDC_SHIFT))
	$(call clock_dump,shift,$(SDC_SHIFT),$(CLOCK_FINAL),$(BUILD)/final/$(DESIGN_NAME).final.odb,$(CLOCK_SPEF))

clock_reports_final: $(CLOCK_FINAL)/clock_func.tsv $(CLOCK_FINAL)/clock_shift.tsv
	$(call clock_report_set,$(CLOCK_FINAL))
