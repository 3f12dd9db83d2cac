DESIGN := tisza_mae
NUM_THREADS ?= 8
MULT_LANES ?= 32
VT ?= LVT
FLOW_DIR ?= build/flow$(if $(filter-out 32,$(MULT_LANES)),_lanes$(MULT_LANES))

VIEWS_DIR ?= build/views$(if $(filter-out 32,$(MULT_LANES)),_lanes$(MULT_LANES))

export DESIGN NUM_THREADS MULT_LANES VT FLOW_DIR VIEWS_DIR
export TMPDIR := /tmp

# openroad draws its layout pictures without a display
export QT_QPA_PLATFORM := offscreen

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
RTL_INC := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["inc"])')
RTL_HEADERS := $(wildcard $(addsuffix /*.svh,$(RTL_INC)))
export RTL_FILES RTL_INC

TOOLS := $(shell yosys -V) $(shell openroad -version 2>/dev/null | tail -1)
KIT := flow/kit.tcl scripts/liberty_views.py
SETTINGS = -- NUM_THREADS=$(NUM_THREADS) MULT_LANES=$(MULT_LANES) VT="$(VT)" TOOLS="$(TOOLS)"

# a stage's stamp keeps its date until the content of its inputs changes
STAMP = python3 scripts/stamp.py
RUN = scripts/run_stage.sh $(FLOW_DIR)

.PHONY: all synth floorplan place modes cts grt route eco final gds views check-slices clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
modes: $(FLOW_DIR)/3_place_modes.rpt
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
gds: $(FLOW_DIR)/6_final.gds
views: $(VIEWS_DIR)/$(DESIGN).lef

# synthesis; design.json's bench list is not an input
$(FLOW_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(RTL_HEADERS) flow/synth.tcl flow/abc.script $(KIT) constraints/func.sdc $(SETTINGS) \
	  RTL_INC="$(RTL_INC)"

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	$(RUN) 1_synth yosys -c flow/synth.tcl

# floorplan, pins, macros, taps and power grid
FLOORPLAN := flow/setup.tcl flow/checks.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl \
  flow/power_grid.tcl flow/scan_swap.tcl constraints/func.sdc constraints/crossings.sdc constraints/pin_order.txt

$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FLOORPLAN) $(KIT) $(SETTINGS)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(RUN) 2_floorplan openroad -exit -no_splash -no_init flow/floorplan.tcl

# byte slices, global placement, repair and detailed placement
PLACE := flow/setup.tcl flow/checks.tcl flow/reports.tcl flow/slice_bands.tcl flow/slices.tcl flow/spares.tcl flow/scan_stitch.tcl \
  flow/place.tcl constraints/func.sdc constraints/crossings.sdc

$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(PLACE) $(KIT) $(SETTINGS)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp
	$(RUN) 3_place openroad -exit -no_splash -no_init flow/place.tcl

# both modes' constraints on the scan netlist; the tree and routing read the functional one only
$(FLOW_DIR)/3_place_modes.stamp: $(FLOW_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/checks.tcl flow/check_mode.tcl constraints/func.sdc constraints/shift.sdc \
	  constraints/crossings.sdc $(KIT) $(SETTINGS)

$(FLOW_DIR)/3_place_modes.rpt: $(FLOW_DIR)/3_place_modes.stamp
	MODE=func $(RUN) 3_place_mode_func openroad -exit -no_splash -no_init flow/check_mode.tcl
	MODE=shift $(RUN) 3_place_mode_shift openroad -exit -no_splash -no_init flow/check_mode.tcl
	cat $(FLOW_DIR)/3_place_mode_func.rpt $(FLOW_DIR)/3_place_mode_shift.rpt > $@

# clock trees, timing repair at ss and ff, detailed placement, then scan-shift hold repair
ROUTED := flow/corners.tcl flow/checks.tcl flow/reports.tcl flow/slice_bands.tcl constraints/func.sdc \
  constraints/crossings.sdc
CTS := $(ROUTED) flow/port_registers.tcl flow/scan_order.tcl flow/clock_tree.tcl flow/cts.tcl flow/cts_shift.tcl \
  constraints/shift.sdc

$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< $(CTS) $(KIT) $(SETTINGS)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	$(RUN) 4_cts openroad -exit -no_splash -no_init flow/cts.tcl
	$(RUN) 4_cts_shift openroad -exit -no_splash -no_init flow/cts_shift.tcl

# global route on M2 to M7, repair in both modes, and a verdict before detailed routing
GRT := flow/global_route.tcl flow/global_route_shift.tcl flow/timing_check.tcl constraints/shift.sdc

$(FLOW_DIR)/5_1_grt.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(ROUTED) $(GRT) $(KIT) $(SETTINGS)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.stamp
	$(RUN) 5_1_grt openroad -exit -no_splash -no_init flow/global_route.tcl
	$(RUN) 5_1_grt_shift openroad -exit -no_splash -no_init flow/global_route_shift.tcl
	MODE=func TIMING_DB=5_1_grt_shift.odb TIMING_STAGE=5_1_grt_func_check SETUP_LIMIT=-50 \
	  $(RUN) 5_1_grt_func_check openroad -exit -no_splash -no_init flow/timing_check.tcl
	mv $(FLOW_DIR)/5_1_grt_shift.odb $@

# detailed route
$(FLOW_DIR)/5_2_route.stamp: $(FLOW_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(ROUTED) flow/detail_route.tcl flow/clock_trunk.tcl $(KIT) $(SETTINGS)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.stamp
	$(RUN) 5_2_route openroad -exit -no_splash -no_init flow/detail_route.tcl

# Post-route ECO on the flow's extracted parasitics: functional mode in three rounds, each after the
# first only where the round before it left a timing miss or a broken slew or capacitance limit,
# then shift mode in two such rounds, since a round that changes the netlist routes the whole block
# again. At the end, the functional timing and both modes' slew and capacitance limits.
ECO := flow/route_eco.tcl flow/electrical.tcl flow/electrical_check.tcl flow/clock_trunk.tcl \
  flow/timing_check.tcl constraints/shift.sdc
ECO_THREADS := 12
ECO_RUN = ECO_THREADS=$(ECO_THREADS) $(RUN)

$(FLOW_DIR)/5_3_eco.stamp: $(FLOW_DIR)/5_2_route.odb FORCE
	@$(STAMP) $@ $< $(ROUTED) $(ECO) $(KIT) $(SETTINGS) ECO_THREADS=$(ECO_THREADS)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.stamp
	ECO_MODE=func ECO_FROM=5_2_route ECO_TO=5_3_eco_func \
	  $(ECO_RUN) 5_3_eco_func openroad -exit -no_splash -no_init flow/route_eco.tcl
	ECO_MODE=func ECO_FROM=5_3_eco_func ECO_TO=5_3_eco_func2 ECO_ONLY_IF_MISSED=1 \
	  $(ECO_RUN) 5_3_eco_func2 openroad -exit -no_splash -no_init flow/route_eco.tcl
	ECO_MODE=func ECO_FROM=5_3_eco_func2 ECO_TO=5_3_eco_func3 ECO_ONLY_IF_MISSED=1 \
	  $(ECO_RUN) 5_3_eco_func3 openroad -exit -no_splash -no_init flow/route_eco.tcl
	ECO_MODE=shift ECO_FROM=5_3_eco_func3 ECO_TO=5_3_eco_shift ECO_ONLY_IF_MISSED=1 \
	  $(ECO_RUN) 5_3_eco_shift openroad -exit -no_splash -no_init flow/route_eco.tcl
	ECO_MODE=shift ECO_FROM=5_3_eco_shift ECO_TO=5_3_eco_shift2 ECO_ONLY_IF_MISSED=1 \
	  $(ECO_RUN) 5_3_eco_shift2 openroad -exit -no_splash -no_init flow/route_eco.tcl
	MODE=func TIMING_DB=5_3_eco_shift2.odb TIMING_SPEF=5_3_eco_shift2.spef TIMING_STAGE=5_3_eco_func_check \
	  $(RUN) 5_3_eco_func_check openroad -exit -no_splash -no_init flow/timing_check.tcl
	MODE=func CHECK_DB=5_3_eco_shift2.odb CHECK_SPEF=5_3_eco_shift2.spef CHECK_STAGE=5_3_eco_func_electrical \
	  $(RUN) 5_3_eco_func_electrical openroad -exit -no_splash -no_init flow/electrical_check.tcl
	MODE=shift CHECK_DB=5_3_eco_shift2.odb CHECK_SPEF=5_3_eco_shift2.spef CHECK_STAGE=5_3_eco_shift_electrical \
	  $(RUN) 5_3_eco_shift_electrical openroad -exit -no_splash -no_init flow/electrical_check.tcl
	cat $(FLOW_DIR)/5_3_eco_func.rpt $(FLOW_DIR)/5_3_eco_func2.rpt $(FLOW_DIR)/5_3_eco_func3.rpt \
	  $(FLOW_DIR)/5_3_eco_shift.rpt $(FLOW_DIR)/5_3_eco_shift2.rpt $(FLOW_DIR)/5_3_eco_func_check_summary.rpt \
	  $(FLOW_DIR)/5_3_eco_func_electrical.rpt $(FLOW_DIR)/5_3_eco_shift_electrical.rpt \
	  $(FLOW_DIR)/5_3_eco_*.time > $(FLOW_DIR)/5_3_eco.rpt
	mv $(FLOW_DIR)/5_3_eco_shift2.odb $@

# fill, final database, DEF, netlist and parasitics
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_3_eco.odb FORCE
	@$(STAMP) $@ $< $(ROUTED) flow/port_registers.tcl flow/final.tcl $(KIT) $(SETTINGS)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.stamp
	$(RUN) 6_final openroad -exit -no_splash -no_init flow/final.tcl

# GDS: the DEF merged with the kit's cells. The technology file names its LEFs relative to the
# DEF's folder, and the macros, which have no GDS, stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_TAGS := $(patsubst %VT,%,$(VT))
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fake(ram7|regfile)_.*' $(RUN) 6_gds klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(realpath $(FLOW_DIR))/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(FLOW_DIR)/6_gds.tmp.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py
	! grep -n ERROR $(FLOW_DIR)/6_gds.log
	mv $(FLOW_DIR)/6_gds.tmp.gds $@

# every prototype-path register in its column band, on any database
SLICE_DB ?= $(FLOW_DIR)/3_place.odb
check-slices: $(SLICE_DB)
	SLICE_DB=$(SLICE_DB) openroad -exit -no_splash -no_init flow/check_slices.tcl

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# project checks and continuous integration
include views.mk
include checks.mk
include ci.mk
