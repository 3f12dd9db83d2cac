# continuous integration: function checks, the flow through placement, the early sign-off and the
# placed floorplan and spare set

SIGNOFF_CONFIG := signoff/tisza_mae.toml
CI_OUT := build/ci

.PHONY: ci ci-model ci-function ci-early bench-lanes16

ci: ci-model ci-function place ci-early check-floorplan check-spares bench-lanes16

ci-model:
	python3 -m unittest discover -s tests/model

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb --out $(CI_OUT)/early

# the top-level bench on a 16-lane copy of the RTL: pass rate and workload at 200 cycles a pass
bench-lanes16:
	tests/bench/lanes16.sh

# full sign-off: the whole flow to GDS and views, the sign-off command, then the project's own checks
.PHONY: signoff signoff-checks

signoff: final views
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/tisza_mae; \
	  status=$$?; \
	  $(MAKE) signoff-checks || status=1; \
	  exit $$status

# every check runs, and any failure fails the target
signoff-checks:
	status=0; \
	  $(MAKE) check-floorplan CHECK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	  $(MAKE) check-spares CHECK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	  $(MAKE) check-slices SLICE_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	  $(MAKE) check-lef LEF_VIEW=$(VIEWS_DIR)/tisza_mae.lef || status=1; \
	  $(MAKE) check-reset-x || status=1; \
	  $(MAKE) check-scan-shift SCAN_NETLIST=$(FLOW_DIR)/6_final.v || status=1; \
	  $(MAKE) check-vt VT_DESIGN=$(FLOW_DIR)/6_final.odb || status=1; \
	  $(MAKE) check-clock CLOCK_DB=$(FLOW_DIR)/6_final.odb CLOCK_SPEF=$(FLOW_DIR)/6_final.spef || status=1; \
	  $(MAKE) check-clock-loads CLOCK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	  $(MAKE) check-clock-insertion CLOCK_DB=$(FLOW_DIR)/6_final.odb CLOCK_SPEF=$(FLOW_DIR)/6_final.spef || status=1; \
	  $(MAKE) check-scan-enable CLOCK_DB=$(FLOW_DIR)/6_final.odb CLOCK_SPEF=$(FLOW_DIR)/6_final.spef || status=1; \
	  $(MAKE) report-clock-tree || status=1; \
	  $(MAKE) report-hold-cells || status=1; \
	  $(MAKE) report-clock-power || status=1; \
	  exit $$status
