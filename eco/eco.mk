# Release 1.1: the MIN_SCORE register, built as an ECO on release 1.0's routed database. The RTL,
# model and bench differences are one patch, applied to a copy of main's sources under build/.

R11_DIR := build/release_1_1
R11_SRC := $(R11_DIR)/src
R11_FLOW := $(R11_DIR)/flow
R11_VIEWS := $(R11_DIR)/views
R11_PATCH := eco/release_1_1.patch
R11_SOURCES := design.json $(RTL_FILES) $(RTL_HEADERS) $(wildcard rtl/models/*.sv) tb/tisza_mae_tb.sv \
  model/mae_model.py tests/model/test_mae_model.py $(wildcard tests/cases/*.hex)

.PHONY: release-1.1-src release-1.1-synth

release-1.1-src: $(R11_DIR)/design.json

$(R11_DIR)/src.stamp: FORCE
	@$(STAMP) $@ $(R11_SOURCES) $(R11_PATCH) eco/design_paths.py

# the copy's design.json names its files from the project's root, as sign-off reads them
$(R11_DIR)/design.json: $(R11_DIR)/src.stamp
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	tar cf - $(R11_SOURCES) | tar xf - -C $(R11_SRC)
	patch -d $(R11_SRC) -p1 --no-backup-if-mismatch < $(R11_PATCH)
	python3 eco/design_paths.py $(R11_SRC) $@

R11_RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(R11_DIR)/design.json"))["files"])')
R11_RTL_INC = $(shell python3 -c 'import json; print(*json.load(open("$(R11_DIR)/design.json"))["inc"])')

# main's rules build the 1.1 folder's final stage and views in a make of their own
ifneq ($(FLOW_DIR),$(R11_FLOW))

# synthesis of the 1.1 RTL with main's script: the reference that equivalence compares the ECO with
release-1.1-synth: $(R11_FLOW)/1_synth.v

$(R11_FLOW)/1_synth.stamp: $(R11_DIR)/design.json FORCE
	@$(STAMP) $@ $< $(R11_RTL_FILES) flow/synth.tcl flow/abc.script $(KIT) constraints/func.sdc $(SETTINGS)

$(R11_FLOW)/1_synth.v: $(R11_FLOW)/1_synth.stamp
	FLOW_DIR=$(R11_FLOW) RTL_FILES="$(R11_RTL_FILES)" RTL_INC="$(R11_RTL_INC)" \
	  scripts/run_stage.sh $(R11_FLOW) 1_synth yosys -c flow/synth.tcl

# The ECO stages, on release 1.0's final database. Each stage runs in a session of its own and
# saves its database; the last one feeds main's final stage and views in the 1.1 folder.
# The ECO runs alone after release 1.0's flow, so it takes 12 threads, pinned like the flow's 8.
ECO_THREADS ?= 12
ECO_SETTINGS = -- NUM_THREADS=$(ECO_THREADS) MULT_LANES=$(MULT_LANES) VT="$(VT)" TOOLS="$(TOOLS)"
R11_RUN = FLOW_DIR=$(R11_FLOW) NUM_THREADS=$(ECO_THREADS) scripts/run_stage.sh $(R11_FLOW)
R11_OPENROAD := openroad -exit -no_splash -no_init
ECO_COMMON := flow/corners.tcl flow/kit.tcl flow/checks.tcl flow/reports.tcl constraints/func.sdc constraints/shift.sdc \
  constraints/crossings.sdc $(KIT)

.PHONY: release-1.1-eco release-1.1-final release-1.1-views

release-1.1-eco: $(R11_FLOW)/5_3_eco.odb


# new registers and gates, scan stitching, legal placement of the new cells and global routing
$(R11_FLOW)/5_4_eco_logic.stamp: $(FLOW_DIR)/6_final.odb FORCE
	@$(STAMP) $@ $< eco/min_score.tcl flow/scan_order.tcl flow/port_registers.tcl $(ECO_COMMON) $(ECO_SETTINGS)

$(R11_FLOW)/5_4_eco_logic.odb: $(R11_FLOW)/5_4_eco_logic.stamp
	ECO_START=$(FLOW_DIR)/6_final.odb ECO_TO=5_4_eco_logic \
	  $(R11_RUN) 5_4_eco_logic $(R11_OPENROAD) eco/min_score.tcl

# hold repair in each mode on placement estimates, ahead of the first detailed route
R11_REPAIR = ECO_START_CELLS=5_4_eco_logic_start_cells.txt \
  $(R11_RUN) $(1) $(R11_OPENROAD) eco/repair.tcl

$(R11_FLOW)/5_4_eco_repair.stamp: $(R11_FLOW)/5_4_eco_logic.odb FORCE
	@$(STAMP) $@ $< eco/repair.tcl $(ECO_COMMON) $(ECO_SETTINGS)

$(R11_FLOW)/5_4_eco_shift_early.odb: $(R11_FLOW)/5_4_eco_repair.stamp
	ECO_MODE=func ECO_FROM=5_4_eco_logic ECO_TO=5_4_eco_func_early ECO_HOLD_MARGIN=12 $(call R11_REPAIR,5_4_eco_func_early)
	ECO_MODE=shift ECO_FROM=5_4_eco_func_early ECO_TO=5_4_eco_shift_early ECO_HOLD_MARGIN=12 \
	  $(call R11_REPAIR,5_4_eco_shift_early)

# Detailed route of the new and changed nets, and extraction: a route a session, and a further
# session while a run asks for one (eco/route.tcl); $(1) from, $(2) to, $(3) more settings.
define R11_ROUTE
rm -f $(R11_FLOW)/$(2)_run*; \
for attempt in 1 2 3 4 5 6; do \
  rm -f $(R11_FLOW)/$(2).retry; \
  ECO_FROM=$(1) ECO_TO=$(2) ECO_ATTEMPT=$$attempt ECO_START_CELLS=5_4_eco_logic_start_cells.txt $(3) \
    $(R11_RUN) $(2)_run$$attempt $(R11_OPENROAD) eco/route.tcl && break; \
  test -f $(R11_FLOW)/$(2).retry || exit 1; \
done
endef

$(R11_FLOW)/5_5_eco_route.stamp: $(R11_FLOW)/5_4_eco_shift_early.odb FORCE
	@$(STAMP) $@ $< eco/route.tcl eco/hold_wires.tcl flow/slice_bands.tcl $(ECO_COMMON) $(ECO_SETTINGS)

$(R11_FLOW)/5_5_eco_route.odb: $(R11_FLOW)/5_5_eco_route.stamp
	$(call R11_ROUTE,5_4_eco_shift_early,5_5_eco_route,)

# repair in each mode on the extracted wires, the route again for what it touched, and a verdict
$(R11_FLOW)/5_7_eco_repair.stamp: $(R11_FLOW)/5_5_eco_route.odb FORCE
	@$(STAMP) $@ $< $(R11_FLOW)/5_5_eco_route.spef eco/repair.tcl eco/route.tcl eco/hold_wires.tcl flow/slice_bands.tcl \
	  flow/timing_check.tcl $(ECO_COMMON) $(ECO_SETTINGS)

$(R11_FLOW)/5_3_eco.odb: $(R11_FLOW)/5_7_eco_repair.stamp
	ECO_MODE=func ECO_FROM=5_5_eco_route ECO_TO=5_6_eco_func ECO_SPEF=5_5_eco_route.spef ECO_HOLD_MARGIN=4 \
	  $(call R11_REPAIR,5_6_eco_func)
	ECO_MODE=shift ECO_FROM=5_6_eco_func ECO_TO=5_7_eco_shift ECO_SPEF=5_5_eco_route.spef ECO_HOLD_MARGIN=4 \
	  $(call R11_REPAIR,5_7_eco_shift)
	$(call R11_ROUTE,5_7_eco_shift,5_8_eco_reroute,ECO_SPEF=5_5_eco_route.spef)
	for mode in func shift; do \
	  MODE=$$mode TIMING_DB=5_8_eco_reroute.odb TIMING_SPEF=5_8_eco_reroute.spef TIMING_STAGE=5_8_eco_$${mode}_check \
	    $(R11_RUN) 5_8_eco_$${mode}_check $(R11_OPENROAD) flow/timing_check.tcl || exit 1; \
	done
	cat $(R11_FLOW)/5_4_eco_logic.rpt $(R11_FLOW)/5_4_eco_func_early.rpt $(R11_FLOW)/5_4_eco_shift_early.rpt \
	  $(R11_FLOW)/5_5_eco_route.rpt $(R11_FLOW)/5_6_eco_func.rpt $(R11_FLOW)/5_7_eco_shift.rpt \
	  $(R11_FLOW)/5_8_eco_reroute.rpt $(R11_FLOW)/5_8_eco_*_check_summary.rpt $(R11_FLOW)/5_[4-8]_eco_*.time \
	  > $(R11_FLOW)/eco.rpt
	cp $(R11_FLOW)/5_8_eco_reroute.spef $(R11_FLOW)/5_3_eco.spef
	cp $(R11_FLOW)/5_8_eco_reroute.odb $@
endif

# fill, final database, netlist, parasitics and GDS by main's rules, then the views
release-1.1-final: $(R11_FLOW)/5_3_eco.odb
	$(MAKE) FLOW_DIR=$(R11_FLOW) NUM_THREADS=$(ECO_THREADS) -o $(R11_FLOW)/5_3_eco.odb $(R11_FLOW)/6_final.odb \
	  $(R11_FLOW)/6_final.gds

release-1.1-views: release-1.1-final
	$(MAKE) FLOW_DIR=$(R11_FLOW) VIEWS_DIR=$(R11_VIEWS) NUM_THREADS=$(ECO_THREADS) -o $(R11_FLOW)/5_3_eco.odb \
	  -o $(R11_FLOW)/6_final.odb -o $(R11_FLOW)/6_final.gds views

# the project's checks on the 1.1 database, views and RTL
R11_KEEP := -o $(R11_FLOW)/5_3_eco.odb -o $(R11_FLOW)/6_final.odb
R11_CHECKS := build/checks/release_1_1

.PHONY: release-1.1-model release-1.1-checks

release-1.1-model: $(R11_DIR)/design.json
	python3 -m unittest discover -s $(R11_SRC)/tests/model

release-1.1-checks:
	status=0; \
	  $(MAKE) check-floorplan CHECK_DB=$(R11_FLOW)/6_final.odb || status=1; \
	  $(MAKE) check-slices SLICE_DB=$(R11_FLOW)/6_final.odb || status=1; \
	  $(MAKE) check-lef LEF_VIEW=$(R11_VIEWS)/tisza_mae.lef || status=1; \
	  $(call reset_check,$(R11_SRC)/rtl,$(R11_CHECKS)/reset) || status=1; \
	  $(call scan_check,$(R11_FLOW)/6_final.v,$(R11_FLOW)/5_4_eco_logic_chains.rpt,tisza_mae,$(R11_CHECKS)/shift) || status=1; \
	  $(MAKE) check-vt VT_DESIGN=$(R11_FLOW)/6_final.odb || status=1; \
	  $(MAKE) check-clock CLOCK_DB=$(R11_FLOW)/6_final.odb CLOCK_SPEF=$(R11_FLOW)/6_final.spef || status=1; \
	  $(MAKE) report-clock-tree FLOW_DIR=$(R11_FLOW) CHECKS_DIR=$(R11_CHECKS) $(R11_KEEP) || status=1; \
	  $(MAKE) report-hold-cells FLOW_DIR=$(R11_FLOW) $(R11_KEEP) || status=1; \
	  exit $$status
