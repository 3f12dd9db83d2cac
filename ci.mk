# continuous integration: function checks, the flow through placement, and the early sign-off

SIGNOFF_CONFIG := signoff/tisza_mae.toml
CI_OUT := build/ci

.PHONY: ci ci-model ci-function ci-early

ci: ci-model ci-function place ci-early check-floorplan

ci-model:
	python3 -m unittest discover -s tests/model

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_OUT)/function

ci-early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb --out $(CI_OUT)/early
