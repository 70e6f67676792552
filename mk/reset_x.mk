RESET_X_DIR := build/reset_x
RESET_X_CHECK := $(PYTHON) scripts/check_reset_x.py

.PHONY: check-reset-x check-reset-x-selftest

check-reset-x:
	$(RESET_X_CHECK) --out $(RESET_X_DIR)/main

# each bad case must fail with its own message
# $(1) case, $(2) text that the failure must print, $(3) options
define reset_x_expect_failure
	@mkdir -p $(RESET_X_DIR)/selftest
	@if $(RESET_X_CHECK) --out $(RESET_X_DIR)/selftest/$(1) $(3) > $(RESET_X_DIR)/selftest/$(1).log 2>&1; then \
	  cat $(RESET_X_DIR)/selftest/$(1).log; echo "selftest $(1): the check passed a bad input"; exit 1; \
	elif ! grep -qF -- '$(2)' $(RESET_X_DIR)/selftest/$(1).log; then \
	  cat $(RESET_X_DIR)/selftest/$(1).log; echo "selftest $(1): the check failed without '$(2)'"; exit 1; \
	else \
	  grep -m 1 -F -- '$(2)' $(RESET_X_DIR)/selftest/$(1).log; echo "selftest $(1): fails as expected"; \
	fi
endef

check-reset-x-selftest:
	$(call reset_x_expect_failure,reset_x_store,reset_x: FAIL st_data is unknown,\
	  --probe tests/cases/reset_x_store_probe.sv)
	$(call reset_x_expect_failure,reset_x_missing,no_such_bench.sv: no such file,\
	  --bench tests/cases/no_such_bench.sv)
	$(call reset_x_expect_failure,reset_x_hang,simulation timed out after,\
	  --probe tests/cases/reset_x_hang_probe.sv --timeout 10)
