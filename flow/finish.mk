# ==============================================================================
# finish.mk : routing, GDS, views, ECO and sign-off targets
# ==============================================================================

# Detailed routing results follow the thread count, so every routing stage
# runs on exactly eight
ROUTE_THREADS  = 8
ROUTE_OPENROAD = openroad -no_init -exit -threads $(ROUTE_THREADS)
KLAYOUT       ?= klayout

FINAL_DIR  = $(BUILD)/final
FINAL_ODB  = $(FINAL_DIR)/$(DESIGN_NAME).final.odb
FINAL_DEF  = $(FINAL_DIR)/$(DESIGN_NAME).final.def
FINAL_GDS  = $(FINAL_DIR)/$(DESIGN_NAME).gds
ROUTED_ODB = $(FINAL_DIR)/$(DESIGN_NAME).routed.odb
ROUTED_DEF = $(FINAL_DIR)/$(DESIGN_NAME).routed.def
CLOSED     = $(FINAL_DIR)/closure.done
VIEWS_DIR ?= $(BUILD)/views
SIGNOFF_OUT ?= build/signoff_full
# --release for the release run: nothing may be open
SIGNOFF_FLAGS ?=

.PHONY: route_global route_detail route gds views eco eco_vt closure signoff

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

# Filler and decap, largest first, in both flavours: a gap takes the flavour
# of its neighbours' implant
FILL_TYPES = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS = $(foreach flavour,L SL,$(addsuffix _ASAP7_75t_$(flavour),$(FILL_TYPES)))

# Typical corner, for the power view
export LIBS_TT      = $(call lib_files,LVT,TT) $(LIB_DIR)/fakeregfile_64x64.lib
export LIBS_TT_SLVT = $(call lib_files,SLVT,TT)

# GDS: the kit's cell layouts; the SRAM has none and stays an empty cell
export GDS_FILES       = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                         $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fakeregfile_.*
export KLAYOUT_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt
export RCX_RULES       = $(PLATFORM_DIR)/rcx_patterns.rules

VIEW_CORNERS = ss tt ff

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

route_global: $(BUILD)/route_global/$(DESIGN_NAME).route_global.odb
$(BUILD)/route_global/$(DESIGN_NAME).route_global.odb: $(BUILD)/hold_shift/$(DESIGN_NAME).hold_shift.odb \
    $(call content,flow/route_global.tcl flow/finish_load.tcl flow/endpoints.tcl flow/place.mk flow/repair.mk $(SDC_FUNC))
	$(call run_stage,route_global,$(ROUTE_OPENROAD) flow/route_global.tcl)
	sed -n '/GRT-0096/,/^Total/{p;/^Total/q}' $(BUILD)/route_global/route_global.log \
	  > $(BUILD)/route_global/congestion.txt
	cat $(BUILD)/route_global/congestion.txt

# The routed database is kept as it came from the router; the ECO rounds
# change the final one, which starts as its copy
route_detail: $(ROUTED_ODB)
$(ROUTED_ODB): $(BUILD)/route_global/$(DESIGN_NAME).route_global.odb \
    $(call content,flow/route_detail.tcl flow/finish_load.tcl flow/repair.mk)
	$(call run_stage,route_detail,$(ROUTE_OPENROAD) flow/route_detail.tcl)
	cp $(FINAL_ODB) $(ROUTED_ODB)
	cp $(FINAL_DEF) $(ROUTED_DEF)

$(FINAL_ODB): $(ROUTED_ODB)
	cp $(ROUTED_ODB) $(FINAL_ODB)
	cp $(ROUTED_DEF) $(FINAL_DEF)

route: route_detail

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_ODB) $(call content,scripts/gds.py)
	$(call run_stage,gds,$(KLAYOUT) -zz -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -r scripts/gds.py)

# ------------------------------------------------------------------------------
# Hand-off views, one session for each corner
# ------------------------------------------------------------------------------

# A trial run on an earlier database writes into a folder of its own:
#   make views BUILD=build/views_dev VIEWS_ODB=build/imp_mapper/cts/imp_mapper.cts.odb \
#     VIEWS_PARASITICS=placement VIEWS_CHAINS=build/imp_mapper/scan/chains.json VIEWS_GDS=
VIEWS_ODB        ?= $(FINAL_ODB)
VIEWS_GDS        ?= $(FINAL_GDS)
VIEWS_PARASITICS ?= extracted
VIEWS_CHAINS     ?= $(SCAN_DIR)/chains.json
VIEWS_THREADS    ?= $(ROUTE_THREADS)
VIEWS_OPENROAD    = openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_CHECK      ?= $(BUILD)/views_check
VIEWS_CASES       = tests/cases/views
VIEWS_COMMIT_DIR ?= views
export VIEWS_ODB VIEWS_DIR VIEWS_PARASITICS

VIEWS_NETLIST = $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEWS_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(foreach side,early late,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner)_$(side).lib))
VIEWS_SCAN    = $(VIEWS_DIR)/$(DESIGN_NAME)_scan.json

# Copies kept in the repository, which sign-off compares with a fresh build
# The netlists stay out, as every netlist does: the top takes them from a build
VIEWS_COMMITTED = $(DESIGN_NAME).lef $(notdir $(VIEWS_LIBS)) \
                  $(notdir $(SDC_FUNC) $(SDC_SHIFT)) $(DESIGN_NAME)_scan.json $(DESIGN_NAME)_scan.txt

.PHONY: views_check views_cases views_commit

# The GDS is the flow's own, streamed from the final DEF with its fill
views: $(VIEWS_NETLIST) $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_LIBS) $(VIEWS_SCAN) $(VIEWS_GDS)

# Netlists, DEF, raw abstract and SDC copies
$(VIEWS_NETLIST): $(VIEWS_ODB) $(call content,flow/views.tcl flow/views_stamp.tcl flow/shift_case.tcl $(SDC_FUNC) $(SDC_SHIFT))
	$(call run_stage,views_common,env VIEW_CORNER=none $(VIEWS_OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN_NAME)_physical.v $(VIEWS_DIR)/$(DESIGN_NAME).def: $(VIEWS_NETLIST) ;
$(addprefix $(VIEWS_DIR)/,$(notdir $(SDC_FUNC) $(SDC_SHIFT))): $(VIEWS_NETLIST) ;

# The tool covers each layer whole, pins too, so the pins get cut-outs, and
# the abstract is kept only if its check passes
$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_NETLIST) $(call content,scripts/lef_abstract.py scripts/check_lef_abstract.py)
	$(PYTHON) scripts/lef_abstract.py $(BUILD)/views_common/$(DESIGN_NAME).raw.lef $(TECH_LEF) $@.new \
	  --header "$(DESIGN_NAME).lef : generated by make views (flow/views.tcl, scripts/lef_abstract.py) from $(notdir $(VIEWS_ODB)), do not edit"
	$(PYTHON) scripts/check_lef_abstract.py $@.new --verilog $(VIEWS_NETLIST) \
	  > $(BUILD)/views_common/lef_check.txt; status=$$?; cat $(BUILD)/views_common/lef_check.txt; test $$status -eq 0
	mv $@.new $@

# Parasitics and input slews, then the early and late timing models, each
# corner alone
view_slews = $(BUILD)/views_$(1)_parasitics/input_slews.sdc

# The extractions are kept: the ECO rounds and the views check read them
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEWS_ODB) $(call content,flow/views.tcl flow/views_stamp.tcl flow/finish_load.tcl $(SDC_FUNC))
	$(call run_stage,views_$*_parasitics,env VIEW_CORNER=$* \
	  VIEW_SLEWS=$(call view_slews,$*) $(VIEWS_OPENROAD) flow/views.tcl)

# One session writes both models of a corner
$(VIEWS_DIR)/$(DESIGN_NAME)_%_early.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%_late.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef \
    $(call content,flow/views_model.tcl flow/views_stamp.tcl flow/finish_load.tcl scripts/liberty_views.py $(SDC_FUNC))
	$(call run_stage,views_$*,env VIEW_CORNER=$* \
	  VIEW_SLEWS=$(call view_slews,$*) $(VIEWS_OPENROAD) flow/views_model.tcl)

# Scan chains of the final netlist for the top's test insertion
$(SCAN_DIR)/chains.json: $(SCAN_ODB) ;

$(VIEWS_SCAN): $(VIEWS_NETLIST) $(VIEWS_CHAINS) $(call content,scripts/scan_description.py scripts/scan_report.py $(SDC_SHIFT))
	$(PYTHON) scripts/scan_description.py $(VIEWS_NETLIST) --sdc $(SDC_SHIFT) --chains $(VIEWS_CHAINS) \
	  --json $@ --text $(VIEWS_DIR)/$(DESIGN_NAME)_scan.txt

$(VIEWS_DIR)/$(DESIGN_NAME)_scan.txt: $(VIEWS_SCAN) ;

# ------------------------------------------------------------------------------
# Checks and repository copies of the views
# ------------------------------------------------------------------------------

# Models against the flat netlist and its SPEF, port by port at each corner,
# both with the SDC's derates
views_check: views
	mkdir -p $(VIEWS_CHECK)
	$(PYTHON) scripts/check_liberty_model.py --views $(VIEWS_DIR) --out $(VIEWS_CHECK) \
	  --corners $(VIEW_CORNERS) --threads $(VIEWS_THREADS) > $(VIEWS_CHECK)/report.txt; \
	  status=$$?; cat $(VIEWS_CHECK)/report.txt; exit $$status

# The checks on planted faults, each of which must fail with exit 1. The
# Liberty cases reuse the flat tables of views_check where they exist.
views_cases: views
	@mkdir -p $(VIEWS_CHECK)/case; \
	faults=$$($(PYTHON) -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["faults"]))' \
	  $(VIEWS_CASES)/lef_faults.json) || exit 1; \
	for fault in $$(seq 0 $$((faults - 1))); do \
	  $(PYTHON) scripts/check_lef_abstract.py $(VIEWS_DIR)/$(DESIGN_NAME).lef --verilog $(VIEWS_NETLIST) \
	    --case $(VIEWS_CASES)/lef_faults.json --fault $$fault > $(VIEWS_CHECK)/case/lef_case.txt; status=$$?; \
	  grep -E '^(case|MISS)' $(VIEWS_CHECK)/case/lef_case.txt; \
	  test $$status -eq 1 || { echo "views_cases: LEF fault $$fault not caught (exit $$status)"; exit 1; }; \
	done; echo "views_cases: all $$faults LEF faults are caught"
	$(PYTHON) scripts/scan_description.py $(VIEWS_NETLIST) --sdc $(SDC_SHIFT) --chains $(VIEWS_CHAINS) \
	  --json $(VIEWS_CHECK)/case/scan.json --text $(VIEWS_CHECK)/case/scan.txt \
	  --case $(VIEWS_CASES)/scan_order_swapped.json > $(VIEWS_CHECK)/case/scan_case.txt; \
	  test $$? -eq 1 && echo "views_cases: the reordered chain is caught"
	$(PYTHON) scripts/check_liberty_model.py --views $(VIEWS_DIR) --out $(VIEWS_CHECK)/case --corners ss \
	  --threads $(VIEWS_THREADS) --case $(VIEWS_CASES)/liberty_min_arc_late.json --flat-from $(VIEWS_CHECK) \
	  > $(VIEWS_CHECK)/case/report_min_arc.txt; status=$$?; cat $(VIEWS_CHECK)/case/report_min_arc.txt; \
	  test $$status -eq 1 && echo "views_cases: the min arc from the late arrival is caught"
	$(PYTHON) scripts/check_liberty_model.py --views $(VIEWS_DIR) --out $(VIEWS_CHECK)/case --corners ss \
	  --threads $(VIEWS_THREADS) --case $(VIEWS_CASES)/liberty_arc_shifted.json --flat-from $(VIEWS_CHECK) \
	  > $(VIEWS_CHECK)/case/report_shifted.txt; status=$$?; cat $(VIEWS_CHECK)/case/report_shifted.txt; \
	  test $$status -eq 1 && echo "views_cases: the shifted arc is caught"

# Every committed view starts with its generated-by line
views_commit: views
	mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(VIEWS_COMMIT_DIR)/
	@for view in $(VIEWS_COMMITTED); do \
	  head -n 2 $(VIEWS_COMMIT_DIR)/$$view | grep -q 'generated by make views' \
	    || { echo "views_commit: $$view has no generated-by line"; exit 1; }; \
	done; echo "views_commit: $(words $(VIEWS_COMMITTED)) views in $(VIEWS_COMMIT_DIR)/"

# ------------------------------------------------------------------------------
# Scripted ECO on the routed block
# ------------------------------------------------------------------------------

include flow/eco.mk

# Parasitics of the database being changed, by default the hand-off SPEF
ECO_SPEF_SS ?= $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef
ECO_SPEF_FF ?= $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef
export ECO_SPEF_SS ECO_SPEF_FF

# The patched database replaces the final one, whose last copy is kept as
# *.pre_eco.*, so the GDS and views follow it
eco: $(FINAL_ODB) $(ECO_SPEF_SS) $(ECO_SPEF_FF)
	$(call run_stage,eco,$(ROUTE_OPENROAD) flow/eco.tcl)
	cp $(FINAL_ODB) $(FINAL_DIR)/$(DESIGN_NAME).pre_eco.odb
	cp $(FINAL_DEF) $(FINAL_DIR)/$(DESIGN_NAME).pre_eco.def
	cp $(BUILD)/eco/$(DESIGN_NAME).eco.def $(FINAL_DEF)
	cp $(BUILD)/eco/$(DESIGN_NAME).eco.odb $(FINAL_ODB)

eco_vt: $(FINAL_ODB) $(ECO_SPEF_SS) $(ECO_SPEF_FF)
	$(call run_stage,eco_vt,$(ROUTE_OPENROAD) flow/eco_vt.tcl)
	cp $(FINAL_ODB) $(FINAL_DIR)/$(DESIGN_NAME).pre_eco_vt.odb
	cp $(FINAL_DEF) $(FINAL_DIR)/$(DESIGN_NAME).pre_eco_vt.def
	cp $(BUILD)/eco_vt/$(DESIGN_NAME).eco_vt.def $(FINAL_DEF)
	cp $(BUILD)/eco_vt/$(DESIGN_NAME).eco_vt.odb $(FINAL_ODB)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The project's own checks of what the command does not measure: clock
# insertion and skew, the trunk and its gates, the SLVT share, the floorplan,
# the scan chains and their shift simulation, and the four-state simulation
OWN_CHECKS ?= clock_reports_final trunk_mc check scan_report scan_sim xprop_sim views_check views_cases

# Routing, then the ECOs on the routed block, each from the parasitics
# extracted after the one before: Vt swaps for setup, the clock tree's slow
# nets split, hold and slew in func mode, hold at the scan inputs in shift
# mode, and Vt swaps again for what the hold cells took. A second func round
# and Vt round follow, since the wires routed for the first round's hold
# cells can leave a path short of its hold estimate (R17: one SRAM address
# pin 16 ps under it, at -6.3 ps at FF). Then the GDS and the hand-off views
# of the final database.
# The rounds run once for each routed database and set of ECO files: each
# starts again from the router's database, and a second make finds them done.
ECO_FILES = flow/eco.mk flow/eco.tcl flow/eco_vt.tcl flow/eco_clock_split.tcl flow/net_names.tcl \
            flow/endpoints.tcl flow/finish_load.tcl flow/repair.mk flow/views.tcl flow/views_stamp.tcl \
            flow/shift_case.tcl

$(CLOSED): $(ROUTED_ODB) $(call content,$(ECO_FILES) $(SDC_FUNC) $(SDC_SHIFT))
	rm -f $@
	cp $(ROUTED_ODB) $(FINAL_ODB)
	cp $(ROUTED_DEF) $(FINAL_DEF)
	$(MAKE) --no-print-directory eco_vt
	$(MAKE) --no-print-directory eco ECO_MODE=clock
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco ECO_MODE=shift
	$(MAKE) --no-print-directory eco_vt
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco_vt
	touch $@

closure: $(CLOSED)
	$(MAKE) --no-print-directory views gds

# Every check runs, and the target fails if any of them does
signoff: closure
	@status=0; \
	signoff run signoff/$(DESIGN_NAME).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Scan inputs in the flow's own shift sessions
# ------------------------------------------------------------------------------

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# with the shift SDC as it stands the registers behind the regional gates
# lose their clock. The probe times the scan inputs and counts the hold
# endpoints with that SDC, then with the copy that the flow's shift sessions
# read (flow/shift_case.tcl), each in a session of its own.
.PHONY: shift_probe
shift_probe: $(FINAL_ODB) $(ECO_SPEF_SS)
	$(call run_stage,shift_probe_sdc,env PROBE_SDC=sdc $(ROUTE_OPENROAD) flow/shift_probe.tcl)
	$(call run_stage,shift_probe_flow,env PROBE_SDC=flow $(ROUTE_OPENROAD) flow/shift_probe.tcl)
	cat $(BUILD)/shift_probe_sdc/report_sdc.txt $(BUILD)/shift_probe_flow/report_flow.txt

# ------------------------------------------------------------------------------
# Placement wire RC against the routed extraction
# ------------------------------------------------------------------------------

CALIBRATE_DIR = $(BUILD)/calibrate
CAL_R_SCALES ?= 1.0 1.5 2.0
CAL_C_SCALES ?= 1.0 1.2 1.4
export CAL_R_SCALES CAL_C_SCALES

.PHONY: calibrate
calibrate: $(FINAL_ODB) $(ECO_SPEF_SS)
	mkdir -p $(CALIBRATE_DIR)
	STAGE_DIR=$(CALIBRATE_DIR) BUILD_DIR=$(BUILD) CAL_MODE=routed \
	  $(ROUTE_OPENROAD) flow/calibrate_rc.tcl > $(CALIBRATE_DIR)/routed.log 2>&1
	STAGE_DIR=$(CALIBRATE_DIR) BUILD_DIR=$(BUILD) CAL_MODE=estimate \
	  $(ROUTE_OPENROAD) flow/calibrate_rc.tcl > $(CALIBRATE_DIR)/estimate.log 2>&1
	grep "^calibrate_rc:" $(CALIBRATE_DIR)/estimate.log
	$(PYTHON) scripts/slack_table.py --count 10 \
	  $(foreach r,$(CAL_R_SCALES),$(foreach c,$(CAL_C_SCALES),r$(r)c$(c)=$(CALIBRATE_DIR)/endpoints_r$(r)_c$(c).txt)) \
	  routed=$(CALIBRATE_DIR)/endpoints_routed.txt | tee $(CALIBRATE_DIR)/table.txt
