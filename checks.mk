# project checks beyond the sign-off command, with their outputs under build/checks

FLOW_DIR ?= build/flow
VT ?= LVT
CHECKS_DIR := build/checks
OPENROAD := openroad -exit -no_splash -no_init

.PHONY: report-hold-causes check-clock-loads check-clock-insertion report-clock-power report-hold-cells report-clock-tree check-floorplan check-spares check-reset-x check-scan-shift check-vt check-clock check-scan-sample check-lef check-selftest check-scan-enable

floorplan_check = env CHECK_DB=$(1) $(OPENROAD) scripts/check_floorplan.tcl
reset_check = python3 scripts/check_reset_x.py --rtl $(1) --out $(2)
scan_check = python3 scripts/check_scan_shift.py --netlist $(1) --chains $(2) --top $(3) --out $(4) \
  --models $(wildcard rtl/models/*.sv)
vt_check = env CHECK_VT=$(1) CHECK_TOP=$(2) $(OPENROAD) scripts/check_vt.tcl
clock_check = env CHECK_CLOCK_DB=$(1) CHECK_CLOCK_SPEF=$(2) FLOW_DIR=$(CHECKS_DIR) VT="$(VT)" $(OPENROAD) scripts/check_clock.tcl
lef_check = python3 scripts/check_lef.py $(1) $(2)
slice_check = env SLICE_DB=$(1) SLICE_PATH=$(2) SLICE_REPORT=$(3) $(OPENROAD) flow/check_slices.tcl

# floorplan and scan targets on the placed database and the flow's settings
CHECK_DB ?= $(FLOW_DIR)/3_place.odb

check-floorplan: $(CHECK_DB)
	$(call floorplan_check,$(CHECK_DB))

# the spare set (specification, Spare cells) on the same database
spares_check = env CHECK_DB=$(1) $(OPENROAD) scripts/check_spares.tcl

check-spares: $(CHECK_DB)
	$(call spares_check,$(CHECK_DB))

# four-state reset of the rtl from an unknown state
check-reset-x:
	$(call reset_check,rtl,$(CHECKS_DIR)/reset)

# scan shift through every chain of the stitched netlist, the final one once it exists
SCAN_CHAINS ?= $(FLOW_DIR)/3_place_chains.rpt
SCAN_NETLIST ?= $(if $(wildcard $(FLOW_DIR)/6_final.v),$(FLOW_DIR)/6_final.v,$(CHECKS_DIR)/scan/3_place.v)

check-scan-shift: $(SCAN_NETLIST)
	$(call scan_check,$(SCAN_NETLIST),$(SCAN_CHAINS),tisza_mae,$(CHECKS_DIR)/scan/shift)

$(CHECKS_DIR)/scan/3_place.v: $(FLOW_DIR)/3_place.odb
	mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@.tmp' > $(@D)/write_netlist.tcl
	$(OPENROAD) $(@D)/write_netlist.tcl
	mv $@.tmp $@

# SLVT share of the latest netlist or database
VT_DESIGN ?= $(lastword $(wildcard $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/4_cts.odb \
  $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/6_final.odb))

check-vt:
	$(call vt_check,$(VT_DESIGN),tisza_mae)

# port registers against the mean clock arrival, on the clock tree stage
CLOCK_DB ?= $(FLOW_DIR)/4_cts.odb

CLOCK_SPEF ?=

check-clock:
	$(call clock_check,$(CLOCK_DB),$(CLOCK_SPEF))

# clock-tree cells that drive nothing; clk insertion at ss and the tree cells' threshold flavours
CLOCK_INSERTION_LIMIT ?= 300
clock_tree_check = env CHECK_CLOCK_TREE=$(1) CHECK_CLOCK_TREE_DB=$(2) CHECK_CLOCK_TREE_SPEF=$(3) \
  CHECK_CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) FLOW_DIR=$(CHECKS_DIR) VT="$(VT)" $(OPENROAD) scripts/check_clock_tree.tcl

check-clock-loads:
	$(call clock_tree_check,loads,$(CLOCK_DB))

check-clock-insertion:
	$(call clock_tree_check,insertion,$(CLOCK_DB),$(CLOCK_SPEF))

# scan_en from its pin to every scan-flop and clock-gate enable at ss, against the shift-mode budget,
# on the clock checks' database and parasitics
scan_enable_check = env SCAN_ENABLE_DB=$(1) SCAN_ENABLE_SPEF=$(2) FLOW_DIR=$(CHECKS_DIR) VT="$(VT)" \
  $(OPENROAD) scripts/check_scan_enable.tcl

check-scan-enable:
	$(call scan_enable_check,$(CLOCK_DB),$(CLOCK_SPEF))

# LEF abstract against the pin order, supply and obstruction layers, the committed one by default
LEF_VIEW ?= views/tisza_mae.lef

check-lef: $(LEF_VIEW)
	$(call lef_check,$(LEF_VIEW),constraints/pin_order.txt)

# levels and stage delays of the clk tree on the final database, with its extraction
report-clock-tree: $(FLOW_DIR)/6_final.odb
	mkdir -p $(CHECKS_DIR)
	env CLOCK_TREE_DB=$< CLOCK_TREE_SPEF=$(FLOW_DIR)/6_final.spef FLOW_DIR=$(CHECKS_DIR) VT="$(VT)" \
	  $(OPENROAD) scripts/report_clock_tree.tcl > $(CHECKS_DIR)/clock_tree.rpt; \
	  status=$$?; grep -v '^\[' $(CHECKS_DIR)/clock_tree.rpt | head -40; exit $$status

# hold-repair cells of the final database, by where their paths continue, against release 1.2's limit
HOLD_CELLS_LIMIT ?= 1198
hold_cells_check = env HOLD_CELLS_DB=$(1) HOLD_CELLS_LIMIT=$(HOLD_CELLS_LIMIT) $(OPENROAD) scripts/report_hold_cells.tcl

report-hold-cells: $(FLOW_DIR)/6_final.odb
	mkdir -p $(CHECKS_DIR)
	$(call hold_cells_check,$<) > $(CHECKS_DIR)/hold_cells.rpt; \
	  status=$$?; grep -v '^\[' $(CHECKS_DIR)/hold_cells.rpt; exit $$status

# what the hold cells of the final database make up for, on a sample: leaf skew, OCV, margin and the rest
HOLD_CAUSES_DIR := $(CHECKS_DIR)/hold

report-hold-causes: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef
	mkdir -p $(HOLD_CAUSES_DIR)
	env HOLD_CAUSES_DB=$< HOLD_CAUSES_SPEF=$(FLOW_DIR)/6_final.spef HOLD_CAUSES_DIR=$(HOLD_CAUSES_DIR) FLOW_DIR=$(CHECKS_DIR) \
	  VT="$(VT)" NUM_THREADS=4 $(OPENROAD) scripts/report_hold_causes.tcl > $(HOLD_CAUSES_DIR)/hold_causes.log; \
	  status=$$?; grep -v '^\[' $(HOLD_CAUSES_DIR)/hold_causes.log; exit $$status

# clock group power of the final database at tt with the workload's activity, split by part of the tree
CLOCK_POWER_DB ?= $(FLOW_DIR)/6_final.odb
CLOCK_POWER_SPEF ?= $(FLOW_DIR)/6_final.spef
CLOCK_POWER_ACTIVITY ?= build/signoff/tisza_mae/activity/activity.tcl
clock_power_report = env CLOCK_POWER_DB=$(1) CLOCK_POWER_SPEF=$(2) CLOCK_POWER_ACTIVITY=$(3) FLOW_DIR=$(CHECKS_DIR) \
  VT="$(VT)" NUM_THREADS=4 $(OPENROAD) scripts/report_clock_power.tcl

report-clock-power:
	mkdir -p $(CHECKS_DIR)
	$(call clock_power_report,$(CLOCK_POWER_DB),$(CLOCK_POWER_SPEF),$(CLOCK_POWER_ACTIVITY)) > $(CHECKS_DIR)/clock_power.rpt; \
	  status=$$?; grep -v '^\[' $(CHECKS_DIR)/clock_power.rpt; exit $$status

# The scan bench on a small netlist stitched here, for use before the flow's own netlist exists:
# the configuration crossings, with two chains on clk and one on ring_clk.
SAMPLE_DIR := $(CHECKS_DIR)/scan_sample
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(CHECKS_DIR)/lib/views.stamp:
	mkdir -p $(@D)
	python3 scripts/liberty_views.py $(@D) $(foreach group,AO INVBUF OA SIMPLE SEQ,\
	  $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_LVT_SS_nldm_*)) > $@

$(SAMPLE_DIR)/synth.v: rtl/mae_sync.sv rtl/mae_config_sync.sv $(CHECKS_DIR)/lib/views.stamp
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang --top mae_config_sync --ignore-assertions $(filter %.sv,$^); \
	  synth -flatten -top mae_config_sync; \
	  dfflibmap -liberty $(foreach lib,$(file < $(CHECKS_DIR)/lib/views.stamp),$(if $(findstring _SEQ_,$(lib)),$(lib))) \
	    -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*; \
	  abc $(foreach lib,$(file < $(CHECKS_DIR)/lib/views.stamp),-liberty $(lib)) \
	    -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*; \
	  opt_clean -purge; hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L; \
	  add -input scan_en 1; add -input scan_in 3; add -output scan_out 3; write_verilog -noattr $@"

$(SAMPLE_DIR)/stitched.v: $(SAMPLE_DIR)/synth.v scripts/check_scan_sample.tcl
	SAMPLE_IN=$< SAMPLE_TOP=mae_config_sync SAMPLE_OUT=$(SAMPLE_DIR)/stitched SAMPLE_CHAINS="clk 2 ring_clk 1" \
	  FLOW_DIR=$(CHECKS_DIR) VT=LVT $(OPENROAD) scripts/check_scan_sample.tcl > $(SAMPLE_DIR)/stitch.log

check-scan-sample: $(SAMPLE_DIR)/stitched.v
	$(call scan_check,$<,$(SAMPLE_DIR)/stitched_chains.rpt,mae_config_sync,$(SAMPLE_DIR)/shift)

# every check fails on its own bad input from tests/cases, and says why
CASES := $(CHECKS_DIR)/cases
EXPECT = python3 scripts/check_expect.py $(CASES)

$(CASES)/floorplan_faults.odb: $(FLOW_DIR)/3_place.odb tests/cases/floorplan_faults.tcl
	mkdir -p $(@D)
	CASE_IN=$< CASE_OUT=$@ $(OPENROAD) tests/cases/floorplan_faults.tcl > $(@D)/floorplan_faults.log

$(CASES)/spares_faults.odb: $(FLOW_DIR)/3_place.odb tests/cases/spares_faults.tcl
	mkdir -p $(@D)
	CASE_IN=$< CASE_OUT=$@ $(OPENROAD) tests/cases/spares_faults.tcl > $(@D)/spares_faults.log

$(CASES)/rtl_open_proto_ready: tests/cases/reset_x_open_proto_ready.patch $(wildcard rtl/*.sv rtl/*.svh rtl/models/*.sv)
	rm -rf $@ && mkdir -p $@
	cp -r rtl/. $@
	patch -s -p2 -d $@ < $<

$(CASES)/scan_short_chain.v: $(SAMPLE_DIR)/stitched.v tests/cases/scan_short_chain.tcl
	mkdir -p $(@D)
	CASE_IN=$(SAMPLE_DIR)/stitched.odb CASE_OUT=$@ $(OPENROAD) tests/cases/scan_short_chain.tcl > $(@D)/scan_short_chain.log

# The case takes the flow's clock tree database when there is one and otherwise builds a tree of its own.
$(CASES)/clock_late_port_register.odb: tests/cases/clock_late_port_register.tcl
	mkdir -p $(@D)
	CASE_IN=$(if $(wildcard $(CLOCK_DB)),$(CLOCK_DB),$(FLOW_DIR)/3_place.odb) CASE_OUT=$@ FLOW_DIR=$(CHECKS_DIR) VT="$(VT)" \
	  NUM_THREADS=4 $(OPENROAD) tests/cases/clock_late_port_register.tcl > $(@D)/clock_late_port_register.log

$(CASES)/slices_moved_register.odb: $(FLOW_DIR)/3_place.odb tests/cases/slices_moved_register.tcl
	mkdir -p $(@D)
	CASE_IN=$< CASE_OUT=$@ $(OPENROAD) tests/cases/slices_moved_register.tcl > $(@D)/slices_moved_register.log

$(CASES)/slices_flat_block.odb: $(FLOW_DIR)/3_place.odb tests/cases/slices_flat_block.tcl
	mkdir -p $(@D)
	CASE_IN=$< CASE_OUT=$@ CASE_PATH=npu/mae CASE_ORIENT=MY $(OPENROAD) tests/cases/slices_flat_block.tcl > $(@D)/slices_flat_block.log

$(CASES)/clock_power_truncated_activity.tcl: $(CLOCK_POWER_ACTIVITY) tests/cases/clock_power_truncated_activity.tcl
	mkdir -p $(@D)
	CASE_IN=$< CASE_OUT=$@ $(OPENROAD) tests/cases/clock_power_truncated_activity.tcl > $(@D)/clock_power_truncated_activity.log

# the post-route stage's closing check of slew and capacitance, on the final database with one net's driver weakened
# and the final extraction beside it
$(CASES)/electrical_weak_driver.odb: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef tests/cases/electrical_weak_driver.tcl
	mkdir -p $(@D)
	CASE_IN=$< CASE_OUT=$@ $(OPENROAD) tests/cases/electrical_weak_driver.tcl > $(@D)/electrical_weak_driver.log
	ln -sf $(abspath $(FLOW_DIR)/6_final.spef) $(CASES)/electrical_weak_driver.spef

$(CASES)/clock_tree_faults.odb: tests/cases/clock_tree_faults.tcl
	mkdir -p $(@D)
	CASE_IN=$(if $(wildcard $(CLOCK_DB)),$(CLOCK_DB),$(FLOW_DIR)/3_place.odb) CASE_OUT=$@ FLOW_DIR=$(CHECKS_DIR) VT="$(VT)" \
	  NUM_THREADS=4 $(OPENROAD) tests/cases/clock_tree_faults.tcl > $(@D)/clock_tree_faults.log

$(CASES)/hold_cells_over_limit.odb: $(FLOW_DIR)/3_place.odb tests/cases/hold_cells_over_limit.tcl
	mkdir -p $(@D)
	CASE_IN=$< CASE_OUT=$@ $(OPENROAD) tests/cases/hold_cells_over_limit.tcl > $(@D)/hold_cells_over_limit.log

$(CASES)/scan_enable_slow.odb: $(FLOW_DIR)/3_place.odb tests/cases/scan_enable_slow.tcl
	mkdir -p $(@D)
	CASE_IN=$< CASE_OUT=$@ $(OPENROAD) tests/cases/scan_enable_slow.tcl > $(@D)/scan_enable_slow.log

check-selftest: $(CASES)/hold_cells_over_limit.odb $(CASES)/clock_tree_faults.odb $(CASES)/clock_power_truncated_activity.tcl $(CASES)/floorplan_faults.odb $(CASES)/spares_faults.odb $(CASES)/rtl_open_proto_ready $(CASES)/scan_short_chain.v \
  $(CASES)/clock_late_port_register.odb $(CASES)/slices_moved_register.odb $(CASES)/slices_flat_block.odb \
  $(CASES)/scan_enable_slow.odb $(CASES)/electrical_weak_driver.odb check-scan-sample
	@$(EXPECT) floorplan 'read pins do not face north' 'the pin order gives' 'shapes on M8' \
	  'not the frozen outline' 'not 54% within one point' -- \
	  $(call floorplan_check,$(CASES)/floorplan_faults.odb)
	@$(EXPECT) spares 'group config: 19 flop clk, the plan has 20' 'group ring: 1 cells more than 20 um' \
	  'spare_ingest_invx1_0 drives a net while its inputs are tied' 'spare_ingest_flop_clk_1 is in no scan chain' \
	  'group ingest: 1 flop ring_clk, the plan has 0' -- $(call spares_check,$(CASES)/spares_faults.odb)
	@$(EXPECT) reset-x 'proto_ready is x' -- $(call reset_check,$(CASES)/rtl_open_proto_ready,$(CASES)/reset)
	@$(EXPECT) scan-shift 'chain 0 .*bits wrong from shift [0-9]+, pattern seen after [0-9]+ shifts' -- \
	  $(call scan_check,$(CASES)/scan_short_chain.v,$(SAMPLE_DIR)/stitched_chains.rpt,mae_config_sync,$(CASES)/scan)
	@$(EXPECT) vt 'SLVT is 50.0% of the cells' -- $(call vt_check,tests/cases/vt_slvt_heavy.v,vt_slvt_heavy)
	@$(EXPECT) clock-without-tree 'no clock tree yet' -- $(call clock_check,$(FLOW_DIR)/3_place.odb)
	@$(EXPECT) clock 'more than 30 ps from the mean' -- $(call clock_check,$(CASES)/clock_late_port_register.odb)
	@$(EXPECT) lef 'north pin 0 from the west is data\[1\]' 'VSS has a shape on M6' 'obstruction on M8' -- \
	  $(call lef_check,tests/cases/lef_faults.lef,tests/cases/lef_faults_pin_order.txt)
	@$(EXPECT) slices '1 of [0-9]+ registers outside the band' -- \
	  $(call slice_check,$(CASES)/slices_moved_register.odb,,$(CASES)/slices_moved_register.rpt)
	@$(EXPECT) slices-flat '[0-9]+ of [0-9]+ registers outside the band of their slice, block under npu/mae upright and mirrored' -- \
	  $(call slice_check,$(CASES)/slices_flat_block.odb,npu/mae,$(CASES)/slices_flat_block.rpt)
	@$(EXPECT) hold-cells '1199 hold cells, above the limit of 1198' -- $(call hold_cells_check,$(CASES)/hold_cells_over_limit.odb)
	@$(EXPECT) clock-loads '1 of [0-9]+ clock-tree cells drive nothing' -- \
	  $(call clock_tree_check,loads,$(CASES)/clock_tree_faults.odb)
	@$(EXPECT) clock-insertion 'case_idle_clock_buffer' 'cells are RVT' 'over the [0-9]+ ps limit' -- \
	  $(call clock_tree_check,insertion,$(CASES)/clock_tree_faults.odb)
	@$(EXPECT) clock-power 'pins on the clock nets have no activity' -- \
	  $(call clock_power_report,$(CLOCK_POWER_DB),$(CLOCK_POWER_SPEF),$(CASES)/clock_power_truncated_activity.tcl)
	@$(EXPECT) scan-enable 'scan_en takes [0-9.]+ ps at ss, over the 5500 ps budget' -- \
	  $(call scan_enable_check,$(CASES)/scan_enable_slow.odb)
	@$(EXPECT) electrical 'func mode breaks [0-9]+ slew or capacitance limits' -- \
	  env FLOW_DIR=$(CASES) MODE=func CHECK_DB=electrical_weak_driver.odb CHECK_SPEF=electrical_weak_driver.spef \
	  CHECK_STAGE=electrical_weak_driver NUM_THREADS=4 $(OPENROAD) flow/electrical_check.tcl
	@echo "check-selftest: pass, every check failed on its bad input"
