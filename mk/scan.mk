SCAN_DIR := build/scan
SCAN_FLUSH := $(PYTHON) scripts/scan_flush.py
LANE_SCAN_ODB ?= build/vxu_lane/place.odb
TOP_SCAN_ODB ?= build/vxu/place.odb
LANE_SCAN_CHAINS := build/vxu_lane/reports/scan_chains.txt
TOP_SCAN_CHAINS := build/vxu/reports/scan_chains.txt
# model: each tile as one shift register a chain, of the length in its own chain list
# netlist: each tile as its stitched netlist, about 400,000 cells, which takes Icarus over 20 minutes and 6 GB
SCAN_TILES ?= model
SCAN_TIMEOUT ?= 3000

.PHONY: check-scan-lane check-scan-top check-scan-selftest

# shift through every chain
check-scan-lane: $(LANE_SCAN_ODB)
	$(SCAN_FLUSH) --level vxu_lane --odb $(LANE_SCAN_ODB) --chains $(LANE_SCAN_CHAINS) \
	  --out $(SCAN_DIR)/lane --timeout $(SCAN_TIMEOUT)

check-scan-top: $(TOP_SCAN_ODB) $(LANE_SCAN_ODB)
	$(SCAN_FLUSH) --level vxu --odb $(TOP_SCAN_ODB) --chains $(TOP_SCAN_CHAINS) \
	  --tile-odb $(LANE_SCAN_ODB) --tile-chains $(LANE_SCAN_CHAINS) --tiles $(SCAN_TILES) \
	  --out $(SCAN_DIR)/top-$(SCAN_TILES) --timeout $(SCAN_TIMEOUT)

# the correct case must pass, and each bad one fail with its own message
# $(1) case, $(2) text that the failure must print, $(3) options
define scan_expect_failure
	@mkdir -p $(SCAN_DIR)/selftest
	@if $(SCAN_FLUSH) --out $(SCAN_DIR)/selftest/$(1) $(3) > $(SCAN_DIR)/selftest/$(1).log 2>&1; then \
	  cat $(SCAN_DIR)/selftest/$(1).log; echo "selftest $(1): the check passed a bad input"; exit 1; \
	elif ! grep -qF -- '$(2)' $(SCAN_DIR)/selftest/$(1).log; then \
	  cat $(SCAN_DIR)/selftest/$(1).log; echo "selftest $(1): the check failed without '$(2)'"; exit 1; \
	else \
	  grep -m 1 -F -- '$(2)' $(SCAN_DIR)/selftest/$(1).log; echo "selftest $(1): fails as expected"; \
	fi
endef

SCAN_CASE := --level scan_case --chains tests/cases/scan_flush_chains.txt

check-scan-selftest:
	$(SCAN_FLUSH) $(SCAN_CASE) --netlist tests/cases/scan_flush_case.v --out $(SCAN_DIR)/selftest/scan_case
	$(call scan_expect_failure,scan_broken,errors in chain 1,\
	  $(SCAN_CASE) --netlist tests/cases/scan_flush_broken.v)
	$(call scan_expect_failure,scan_missing,no_such_netlist.v: no such file,\
	  $(SCAN_CASE) --netlist tests/cases/no_such_netlist.v)
	$(call scan_expect_failure,scan_timeout,timed out after,\
	  $(SCAN_CASE) --netlist tests/cases/scan_flush_case.v --timeout 0.01)
