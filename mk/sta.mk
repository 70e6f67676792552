STA ?= sta
STA_DIR := build/sta
STA_THREADS ?= 2
STA_CORNERS ?= SS FF

# both levels as the sign-off runs leave them
FLAT_LANE_DIR ?= build/signoff/vxu_lane
FLAT_TOP_DIR ?= build/signoff/vxu
FLAT_LANE_NETLIST ?= $(FLAT_LANE_DIR)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_LANE_SPEF_DIR ?= $(FLAT_LANE_DIR)/parasitics
FLAT_TOP_SPEF_DIR ?= $(FLAT_TOP_DIR)/parasitics
FLAT_SDC ?= constraints/vxu.sdc

# negative slack fails check-flat-timing; 0 only reports it
FLAT_TIMING_STRICT ?= 1

.PHONY: check-flat-timing check-skew check-regfile check-sta-selftest

# one script at one corner, as a single shell command
# $(1) script, $(2) corner, $(3) report, $(4) environment that overrides the flat inputs
define sta_command
env KIT_LIB_DIR=$(KIT_LIB_DIR) FLOW_HOME=$(FLOW_HOME) THREADS=$(STA_THREADS) CORNER=$(2) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$(2).spef LANE_SPEF=$(FLAT_LANE_SPEF_DIR)/$(2).spef \
  TOP_SDC=$(FLAT_SDC) REPORT=$(3) $(4) $(STA) -no_init -no_splash -exit scripts/$(1).tcl
endef

# every corner runs, and the target fails if any did
# $(1) script, $(2) environment
define sta_corners
	@mkdir -p $(STA_DIR)
	@status=0; \
	for corner in $(STA_CORNERS); do \
	  log=$(STA_DIR)/$(1)_$$corner.log; \
	  $(call sta_command,$(1),$$corner,$(STA_DIR)/$(1)_$$corner.rpt,$(2)) > $$log 2>&1 || status=1; \
	  grep -E '^$(1): ' $$log || tail -n 20 $$log; \
	done; \
	exit $$status
endef

check-flat-timing: $(KIT_LIB_DIR)/.unpacked
	$(call sta_corners,flat_timing,STRICT=$(FLAT_TIMING_STRICT))

check-skew: $(KIT_LIB_DIR)/.unpacked
	$(call sta_corners,clock_skew,)

check-regfile: $(KIT_LIB_DIR)/.unpacked
	$(call sta_corners,regfile_table,)

# each script on the small two-tile case and on a missing input
sta_comma := ,
STA_CASES := $(STA_DIR)/cases
STA_CASE := TOP_NETLIST=tests/cases/sta_top.v LANE_NETLIST=tests/cases/sta_lane.v \
  TOP_SPEF=$(STA_CASES)/top.spef LANE_SPEF=$(STA_CASES)/lane.spef TOP_SDC=tests/cases/sta_case.sdc

# $(1) case, $(2) text that the failure must print, $(3) script, $(4) environment
define sta_expect_failure
	@mkdir -p $(STA_DIR)/selftest
	@if $(call sta_command,$(3),SS,$(STA_DIR)/selftest/$(1).rpt,$(STA_CASE) $(4)) \
	    > $(STA_DIR)/selftest/$(1).log 2>&1; then \
	  cat $(STA_DIR)/selftest/$(1).log; echo "selftest $(1): the check passed a bad input"; exit 1; \
	elif ! grep -qF -- '$(2)' $(STA_DIR)/selftest/$(1).log; then \
	  cat $(STA_DIR)/selftest/$(1).log; echo "selftest $(1): the check failed without '$(2)'"; exit 1; \
	else \
	  grep -m 1 -F -- '$(2)' $(STA_DIR)/selftest/$(1).log; echo "selftest $(1): fails as expected"; \
	fi
endef

check-sta-selftest: $(KIT_LIB_DIR)/.unpacked $(STA_CASES)/lane.spef $(STA_CASES)/top.spef \
    $(STA_CASES)/top_missing_net.spef
	$(call sta_expect_failure,flat_unannotated,drivers with loads but missing parasitics: 1,flat_timing,\
	  TOP_SPEF=$(STA_CASES)/top_missing_net.spef)
	$(call sta_expect_failure,flat_negative,flat_timing: FAIL$(sta_comma) negative slack at SS,flat_timing,STRICT=1)
	$(call sta_expect_failure,flat_missing,missing input TOP_NETLIST,flat_timing,\
	  TOP_NETLIST=tests/cases/no_such_netlist.v)
	$(call sta_expect_failure,skew_over,over the 100 ps limit,clock_skew,)
	$(call sta_expect_failure,skew_missing,missing input LANE_SPEF,clock_skew,LANE_SPEF=$(STA_CASES)/no_such.spef)
	$(call sta_expect_failure,regfile_negative,16 port slacks at SS are not positive,regfile_table,)
	$(call sta_expect_failure,regfile_missing,missing input TOP_SDC,regfile_table,TOP_SDC=tests/cases/no_such.sdc)

# parasitics of the small case, with one loaded net of the top left out for the annotation check
# $(1) netlists, $(2) top module, $(3) net to leave out
define sta_case_spef
	@mkdir -p $(dir $@)
	env KIT_LIB_DIR=$(KIT_LIB_DIR) FLOW_HOME=$(FLOW_HOME) CASE_NETLISTS="$(1)" CASE_TOP=$(2) CASE_DROP=$(3) \
	  CASE_SPEF=$@ $(STA) -no_init -no_splash -exit tests/cases/sta_spef.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
endef

$(STA_CASES)/lane.spef: tests/cases/sta_spef.tcl tests/cases/sta_lane.v $(KIT_LIB_DIR)/.unpacked
	$(call sta_case_spef,tests/cases/sta_lane.v,vxu_lane,)

$(STA_CASES)/top.spef: tests/cases/sta_spef.tcl tests/cases/sta_lane.v tests/cases/sta_top.v $(KIT_LIB_DIR)/.unpacked
	$(call sta_case_spef,tests/cases/sta_lane.v tests/cases/sta_top.v,vxu,)

$(STA_CASES)/top_missing_net.spef: tests/cases/sta_spef.tcl tests/cases/sta_lane.v tests/cases/sta_top.v \
    $(KIT_LIB_DIR)/.unpacked
	$(call sta_case_spef,tests/cases/sta_lane.v tests/cases/sta_top.v,vxu,iss_valid)
