DESIGN := tisza_mae
NUM_THREADS ?= 8
MULT_LANES ?= 32
VT ?= LVT
FLOW_DIR ?= build/flow$(if $(filter-out 32,$(MULT_LANES)),_lanes$(MULT_LANES))

export DESIGN NUM_THREADS MULT_LANES VT FLOW_DIR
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

.PHONY: all synth floorplan place check-slices clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

# synthesis
$(FLOW_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ design.json $(RTL_FILES) $(RTL_HEADERS) flow/synth.tcl flow/abc.script $(KIT) constraints/func.sdc $(SETTINGS)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	$(RUN) 1_synth yosys -c flow/synth.tcl

# floorplan, pins, macros, taps and power grid
FLOORPLAN := flow/setup.tcl flow/checks.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl \
  flow/power_grid.tcl constraints/func.sdc constraints/crossings.sdc constraints/pin_order.txt

$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FLOORPLAN) $(KIT) $(SETTINGS)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(RUN) 2_floorplan openroad -exit -no_splash -no_init flow/floorplan.tcl

# byte slices, global placement, repair and detailed placement
PLACE := flow/setup.tcl flow/checks.tcl flow/reports.tcl flow/slice_bands.tcl flow/slices.tcl flow/place.tcl \
  constraints/func.sdc constraints/crossings.sdc

$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(PLACE) $(KIT) $(SETTINGS)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp
	$(RUN) 3_place openroad -exit -no_splash -no_init flow/place.tcl

# every prototype-path register in its column band, on any database
SLICE_DB ?= $(FLOW_DIR)/3_place.odb
check-slices: $(SLICE_DB)
	SLICE_DB=$(SLICE_DB) openroad -exit -no_splash -no_init flow/check_slices.tcl

clean:
	rm -rf $(FLOW_DIR)

FORCE:
