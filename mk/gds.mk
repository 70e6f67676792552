GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_SELFTEST_DIR := build/gds-selftest
GDS_KIT := $(FLOW_HOME)/platforms/asap7
GDS_TECH_LEF := $(GDS_KIT)/lef/asap7_tech_1x_201209.lef
GDS_CELL_LEFS := $(GDS_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(GDS_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GDS_CELL_LAYOUTS := $(GDS_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(GDS_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_STREAM = $(GDS_PYTHON) flow/gds.py --tech $(GDS_KIT)/KLayout/asap7.lyt
gds_comma := ,

.PHONY: gds-selftest

# $(1) case, $(2) text that the failure must print, $(3) options
define gds_expect_failure
	@if $(GDS_STREAM) $(3) --out $(GDS_SELFTEST_DIR)/$(1).gds > $(GDS_SELFTEST_DIR)/$(1).log 2>&1; then \
	  cat $(GDS_SELFTEST_DIR)/$(1).log; echo "selftest $(1): the stream passed a bad input"; exit 1; \
	elif ! grep -qF -- "$(2)" $(GDS_SELFTEST_DIR)/$(1).log; then \
	  cat $(GDS_SELFTEST_DIR)/$(1).log; echo "selftest $(1): the stream failed without '$(2)'"; exit 1; \
	elif [ -e $(GDS_SELFTEST_DIR)/$(1).gds ]; then \
	  echo "selftest $(1): the stream failed but left $(GDS_SELFTEST_DIR)/$(1).gds"; exit 1; \
	else \
	  grep -m 1 -F -- "$(2)" $(GDS_SELFTEST_DIR)/$(1).log; echo "selftest $(1): fails as expected"; \
	fi
endef

# the good case first, so that each bad one differs from a passing input in one point
gds-selftest:
	@rm -rf $(GDS_SELFTEST_DIR)
	@mkdir -p $(GDS_SELFTEST_DIR)
	@$(GDS_STREAM) --def tests/cases/gds_case.def --top gds_case --lef $(GDS_TECH_LEF) $(GDS_CELL_LEFS) \
	  --gds $(GDS_CELL_LAYOUTS) --out $(GDS_SELFTEST_DIR)/gds_case.gds > $(GDS_SELFTEST_DIR)/gds_case.log 2>&1 \
	  || { cat $(GDS_SELFTEST_DIR)/gds_case.log; echo "selftest gds_case: the stream failed a good input"; exit 1; }
	@grep -F "top gds_case, 4 cells placed, 1 via cells" $(GDS_SELFTEST_DIR)/gds_case.log
	@echo "selftest gds_case: passes as expected"
	@$(GDS_STREAM) --def tests/cases/gds_case.def --top gds_case --lef $(GDS_TECH_LEF) $(GDS_CELL_LEFS) \
	  --gds $(GDS_CELL_LAYOUTS) --patches tests/cases/gds_patches.txt --out $(GDS_SELFTEST_DIR)/gds_patches.gds \
	  > $(GDS_SELFTEST_DIR)/gds_patches.log 2>&1 \
	  || { cat $(GDS_SELFTEST_DIR)/gds_patches.log; echo "selftest gds_patches: the stream failed a good input"; exit 1; }
	@echo "selftest gds_patches: passes as expected"
	$(call gds_expect_failure,gds_patches_bad_layer,gds_patches_bad_layer.txt:2: not a wire piece on a known layer,\
	  --def tests/cases/gds_case.def --top gds_case --lef $(GDS_TECH_LEF) $(GDS_CELL_LEFS) --gds $(GDS_CELL_LAYOUTS) \
	  --patches tests/cases/gds_patches_bad_layer.txt)
	$(call gds_expect_failure,gds_no_layout,1 cell(s) without layout: gds_block,\
	  --def tests/cases/gds_no_layout.def --top gds_case --lef $(GDS_TECH_LEF) $(GDS_CELL_LEFS) tests/cases/gds_block.lef \
	  --gds $(GDS_CELL_LAYOUTS))
	$(call gds_expect_failure,gds_lost_via,Invalid via name: VIA12,\
	  --def tests/cases/gds_case.def --top gds_case --lef $(GDS_CELL_LEFS) --gds $(GDS_CELL_LAYOUTS))
	$(call gds_expect_failure,gds_unmapped,No mapping for layer 'Pad',\
	  --def tests/cases/gds_unmapped.def --top gds_case --lef $(GDS_TECH_LEF) $(GDS_CELL_LEFS) --gds $(GDS_CELL_LAYOUTS))
	$(call gds_expect_failure,gds_wrong_top,the design is gds_case$(gds_comma) not vxu_lane,\
	  --def tests/cases/gds_case.def --top vxu_lane --lef $(GDS_TECH_LEF) $(GDS_CELL_LEFS) --gds $(GDS_CELL_LAYOUTS))
	$(call gds_expect_failure,gds_missing_layout,no_such_layout.gds: no such file,\
	  --def tests/cases/gds_case.def --top gds_case --lef $(GDS_TECH_LEF) $(GDS_CELL_LEFS) \
	  --gds $(GDS_CELL_LAYOUTS) tests/cases/no_such_layout.gds)
