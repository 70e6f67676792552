OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 2
CHECK_PYTHON ?= $(OPENROAD) -python -no_splash -exit
CHECKS_DIR := build/checks

LANE_PLACED_ODB ?= build/vxu_lane/place.odb
TOP_PLACED_ODB ?= build/vxu/place.odb
TOP_SYNTH ?= build/vxu/synth.v
LANE_PLACE_TARGET ?= lane-place-global
TOP_SYNTH_TARGET ?= top-synth
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_LANE_ODB ?= build/vxu_lane/global.odb
LANE_CHAINS ?=
TOP_CHAINS ?=

.PHONY: check-slvt-lane check-slvt check-floorplan-lane check-floorplan-top check-selftest
.PHONY: ci ci-function-lane ci-function-top ci-layout

# slvt share
check-slvt-lane: $(LANE_PLACED_ODB)
	$(CHECK_PYTHON) scripts/check_slvt.py $(LANE_PLACED_ODB)

check-slvt: $(LANE_PLACED_ODB) $(TOP_PLACED_ODB)
	$(CHECK_PYTHON) scripts/check_slvt.py $(LANE_PLACED_ODB) $(TOP_PLACED_ODB)

# floorplan and flow settings
check-floorplan-lane: $(LANE_PLACED_ODB)
	$(CHECK_PYTHON) scripts/check_floorplan.py --level vxu_lane --odb $(LANE_PLACED_ODB) \
	  --settings flow/vxu_lane/settings.tcl $(if $(LANE_CHAINS),--chains $(LANE_CHAINS))

check-floorplan-top: $(TOP_PLACED_ODB)
	$(CHECK_PYTHON) scripts/check_floorplan.py --level vxu --odb $(TOP_PLACED_ODB) \
	  --settings flow/vxu/settings.tcl $(if $(TOP_CHAINS),--chains $(TOP_CHAINS))

# each check on its bad cases
# $(1) case, $(2) text that the failure must print, $(3) command
define expect_failure
	@mkdir -p $(CHECKS_DIR)/selftest
	@if $(3) > $(CHECKS_DIR)/selftest/$(1).log 2>&1; then \
	  cat $(CHECKS_DIR)/selftest/$(1).log; echo "selftest $(1): the check passed a bad input"; exit 1; \
	elif ! grep -qF -- '$(2)' $(CHECKS_DIR)/selftest/$(1).log; then \
	  cat $(CHECKS_DIR)/selftest/$(1).log; echo "selftest $(1): the check failed without '$(2)'"; exit 1; \
	else \
	  echo "selftest $(1): fails as expected"; \
	fi
endef

check-selftest: $(CHECKS_DIR)/cases/floorplan_tile.odb
	$(call expect_failure,slvt_over,50.0% over,\
	  $(CHECK_PYTHON) scripts/check_slvt.py tests/cases/slvt_over.v)
	$(call expect_failure,slvt_unparsed,unparsed statement in vxu_lane: always,\
	  $(CHECK_PYTHON) scripts/check_slvt.py tests/cases/slvt_unparsed.v)
	$(call expect_failure,slvt_missing,no such file,\
	  $(CHECK_PYTHON) scripts/check_slvt.py tests/cases/no_such_netlist.v)
	$(call expect_failure,floorplan_tile,FAIL$(comma) vxu_lane: utilization$(comma) pin sides$(comma) routing layers,\
	  $(CHECK_PYTHON) scripts/check_floorplan.py --level vxu_lane --odb $(CHECKS_DIR)/cases/floorplan_tile.odb \
	  --settings tests/cases/floorplan_tile_settings.tcl --spec tests/cases/floorplan_spec.rst)
	$(call expect_failure,floorplan_unparsed,floorplan_unparsed_settings.tcl:3: unparsed line,\
	  $(CHECK_PYTHON) scripts/check_floorplan.py --level vxu_lane --odb $(CHECKS_DIR)/cases/floorplan_tile.odb \
	  --settings tests/cases/floorplan_unparsed_settings.tcl --spec tests/cases/floorplan_spec.rst)
	$(call expect_failure,floorplan_missing,no_such_spec.rst: no such file,\
	  $(CHECK_PYTHON) scripts/check_floorplan.py --level vxu_lane --odb $(CHECKS_DIR)/cases/floorplan_tile.odb \
	  --settings tests/cases/floorplan_tile_settings.tcl --spec tests/cases/no_such_spec.rst)

comma := ,

$(CHECKS_DIR)/cases/floorplan_tile.odb: tests/cases/floorplan_tile.tcl tests/cases/floorplan_tile.v
	@mkdir -p $(dir $@)
	CASE_ODB=$@ $(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan_tile.tcl \
	  > $(CHECKS_DIR)/cases/floorplan_tile.log 2>&1 || { cat $(CHECKS_DIR)/cases/floorplan_tile.log; exit 1; }

# continuous integration
# The function checks of each level and the layout steps run side by side, and all run to their end.
# CI stops the tile's flow at global placement, so its checks read that database.
ci:
	$(MAKE) --output-sync=line --keep-going -j 3 ci-function-lane ci-function-top ci-layout

ci-function-lane:
	$(SIGNOFF) run signoff/vxu_lane.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff-ci-lane-function \
	  -j $(SIGNOFF_JOBS)

ci-function-top:
	$(SIGNOFF) run signoff/vxu.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff-ci-top-function \
	  -j $(SIGNOFF_JOBS)

ci-layout:
	$(MAKE) check-selftest gds-selftest check-scan-selftest check-sta-selftest
	$(MAKE) $(TOP_SYNTH_TARGET)
	$(SIGNOFF) run signoff/vxu.toml --early $(TOP_SYNTH) --out build/signoff-ci-top-early -j $(SIGNOFF_JOBS)
	$(MAKE) $(LANE_PLACE_TARGET)
	$(SIGNOFF) run signoff/vxu_lane.toml --early $(CI_LANE_ODB) --out build/signoff-ci-lane-early \
	  -j $(SIGNOFF_JOBS)
	$(MAKE) check-floorplan-lane check-slvt-lane LANE_PLACED_ODB=$(CI_LANE_ODB)
