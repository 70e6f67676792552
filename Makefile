SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 6
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
STAMP := $(PYTHON) scripts/stamp.py

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_LIB_DIR := build/kit/lib
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

LANE_RTL ?= rtl/vxu_pkg.sv rtl/vxu_clock_gate.sv $(sort $(wildcard rtl/vxu_lane*.sv))
LANE_SDC ?= constraints/vxu_lane.sdc
TOP_RTL ?= rtl/vxu_pkg.sv $(sort $(filter-out rtl/vxu_pkg.sv,$(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/vxu.sdc

FLOW_COMMON := flow/kit.tcl flow/session.tcl

.PHONY: all lane top FORCE
all: lane top

# unzipped liberty for abc and the timing views
$(KIT_LIB_DIR)/.unpacked:
	mkdir -p $(KIT_LIB_DIR)
	for lib in $(KIT_NLDM)/asap7sc7p5t_*_{LVT,SLVT}_{SS,TT,FF}_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then gunzip -c $$lib > $(KIT_LIB_DIR)/$$name; else cp $$lib $(KIT_LIB_DIR)/$$name; fi; \
	done
	touch $@

# run one stage with its log and wall time
# $(1) level dir, $(2) stage, $(3) tool command
define run_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "== $(notdir $(1)) $(2)"
	@start=$$(date +%s); \
	$(3) > $(1)/logs/$(2).log 2>&1; rc=$$?; \
	echo "elapsed $$(( $$(date +%s) - start )) s, exit $$rc" | tee -a $(1)/logs/$(2).log; \
	exit $$rc
endef

# stages of one level
# $(1) short name, $(2) design, $(3) rtl, $(4) sdc, $(5) extra inputs of every stage from the floorplan,
# $(6) extra inputs of the ECO stages, $(7) the stage whose database finish reads (eco_fix where empty)
define level_rules
$(1)_ENV = DESIGN=$(2) BUILD_DIR=build/$(2) FLOW_DIR=flow THREADS=$(THREADS) \
  KIT_LIB_DIR=$(KIT_LIB_DIR) SDC=$(4) YOSYS_MAX_THREADS=$(THREADS)
$(1)_OPENROAD = env $$($(1)_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-place-global $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-eco-fix $(1)-final $(1)-clean
$(1)-synth: build/$(2)/synth.v
$(1)-floorplan: build/$(2)/floorplan.odb
$(1)-place-global: build/$(2)/global.odb
$(1)-place: build/$(2)/place.odb build/$(2)/place.png
$(1)-cts: build/$(2)/cts.odb
$(1)-route: build/$(2)/route.odb build/$(2)/reports/route_setup.rpt
$(1)-eco: build/$(2)/eco.odb
$(1)-eco-fix: build/$(2)/eco_fix.odb
$(1)-final: build/$(2)/final.odb build/$(2)/final.gds
$(1)-clean:
	rm -rf build/$(2)

build/$(2)/stamps/synth.sha: FORCE $(KIT_LIB_DIR)/.unpacked
	@$(STAMP) $$@ $(3) flow/synth.tcl flow/kit.tcl flow/abc_delay.script flow/$(2)/settings.tcl

build/$(2)/synth.v: build/$(2)/stamps/synth.sha
	rm -f $$@
	$$(call run_stage,build/$(2),synth,env $$($(1)_ENV) RTL="$(3)" $(YOSYS) -c flow/synth.tcl)
	mv build/$(2)/synth.v.tmp $$@

build/$(2)/stamps/floorplan.sha: FORCE build/$(2)/synth.v $(5)
	@$(STAMP) $$@ build/$(2)/synth.v $(4) flow/floorplan.tcl flow/scan_swap.tcl flow/pin_procs.tcl \
	  $(FLOW_COMMON) $$(sort $$(filter-out %/backend.tcl %/clock.tcl %/scan.tcl %/eco_clock.tcl %/eco_fix_clock.tcl %/tile_view.tcl %/eco_settings.tcl,$$(wildcard flow/$(2)/*.tcl))) $(5)

build/$(2)/floorplan.odb: build/$(2)/stamps/floorplan.sha
	rm -f $$@
	$$(call run_stage,build/$(2),floorplan,$$($(1)_OPENROAD) flow/floorplan.tcl)

build/$(2)/stamps/global.sha: FORCE build/$(2)/floorplan.odb $(5)
	@$(STAMP) $$@ build/$(2)/floorplan.odb $(4) flow/global_place.tcl flow/stage_report.tcl \
	  $(FLOW_COMMON) flow/$(2)/settings.tcl $(5)

build/$(2)/global.odb: build/$(2)/stamps/global.sha
	rm -f $$@
	$$(call run_stage,build/$(2),global,$$($(1)_OPENROAD) flow/global_place.tcl)

build/$(2)/stamps/place.sha: FORCE build/$(2)/global.odb $(5)
	@$(STAMP) $$@ build/$(2)/global.odb $(4) flow/place.tcl flow/scan_stitch.tcl flow/$(2)/scan.tcl \
	  flow/census.tcl flow/stage_report.tcl \
	  $(FLOW_COMMON) flow/$(2)/settings.tcl $(5)

build/$(2)/place.odb: build/$(2)/stamps/place.sha
	rm -f $$@
	$$(call run_stage,build/$(2),place,$$($(1)_OPENROAD) flow/place.tcl)

build/$(2)/stamps/cts.sha: FORCE build/$(2)/place.odb $(5)
	@$(STAMP) $$@ build/$(2)/place.odb $(4) flow/cts.tcl flow/hold_fix.tcl flow/stage_report.tcl \
	  $(FLOW_COMMON) flow/$(2)/settings.tcl flow/$(2)/backend.tcl $$(wildcard flow/$(2)/clock.tcl flow/$(2)/tile_view.tcl) $(5)

build/$(2)/cts.odb: build/$(2)/stamps/cts.sha
	rm -f $$@
	$$(call run_stage,build/$(2),cts,CORNERS="SS FF" $$($(1)_OPENROAD) flow/cts.tcl)

build/$(2)/stamps/route.sha: FORCE build/$(2)/cts.odb $(5)
	@$(STAMP) $$@ build/$(2)/cts.odb $(4) flow/route.tcl flow/hold_fix.tcl flow/stage_report.tcl \
	  $(FLOW_COMMON) flow/$(2)/settings.tcl flow/$(2)/backend.tcl $(5)

build/$(2)/route.odb: build/$(2)/stamps/route.sha
	rm -f $$@
	$$(call run_stage,build/$(2),route,CORNERS="SS FF" $$($(1)_OPENROAD) flow/route.tcl)

build/$(2)/reports/route_setup.rpt: build/$(2)/route.odb flow/route_report.tcl
	$$(call run_stage,build/$(2),route_report,CORNERS="SS FF" $$($(1)_OPENROAD) flow/route_report.tcl)

build/$(2)/stamps/eco.sha: FORCE build/$(2)/route.odb $(5) $(6)
	@$(STAMP) $$@ build/$(2)/route.odb $(4) flow/eco.tcl flow/eco_procs.tcl flow/hold_fix.tcl flow/stage_report.tcl \
	  flow/early_views.tcl $(FLOW_COMMON) flow/$(2)/settings.tcl flow/$(2)/backend.tcl \
	  $$(wildcard flow/$(2)/eco_clock.tcl flow/$(2)/tile_view.tcl flow/$(2)/eco_settings.tcl) $(5) $(6)

build/$(2)/eco.odb: build/$(2)/stamps/eco.sha
	rm -f $$@
	$$(call run_stage,build/$(2),eco,CORNERS="SS FF" $$($(1)_OPENROAD) flow/eco.tcl)

build/$(2)/stamps/eco_fix.sha: FORCE build/$(2)/eco.odb $(5) $(6)
	@$(STAMP) $$@ build/$(2)/eco.odb build/$(2)/eco.spef $(4) flow/eco_fix.tcl flow/eco_procs.tcl \
	  flow/hold_fix.tcl flow/stage_report.tcl flow/early_views.tcl $(FLOW_COMMON) flow/$(2)/settings.tcl \
	  flow/$(2)/backend.tcl $$(wildcard flow/$(2)/eco_clock.tcl flow/$(2)/eco_fix_clock.tcl flow/$(2)/tile_view.tcl \
	  flow/$(2)/eco_settings.tcl) $(5) $(6)

build/$(2)/eco_fix.odb: build/$(2)/stamps/eco_fix.sha
	rm -f $$@
	$$(call run_stage,build/$(2),eco_fix,CORNERS="SS FF" $$($(1)_OPENROAD) flow/eco_fix.tcl)

build/$(2)/stamps/finish.sha: FORCE build/$(2)/$(or $(7),eco_fix).odb $(5)
	@$(STAMP) $$@ build/$(2)/$(or $(7),eco_fix).odb $(4) flow/finish.tcl flow/gds.py \
	  $(FLOW_COMMON) flow/$(2)/settings.tcl flow/$(2)/backend.tcl $(5)

build/$(2)/final.odb build/$(2)/final.gds build/$(2)/final.def build/$(2)/final.v &: build/$(2)/stamps/finish.sha
	rm -f build/$(2)/final.odb build/$(2)/final.gds build/$(2)/final.def build/$(2)/final.v
	$$(call run_stage,build/$(2),finish,FINISH_FROM=$(or $(7),eco_fix) $$($(1)_OPENROAD) flow/finish.tcl)

# the gui draws only on a display, so the picture is taken under xvfb
build/$(2)/place.png build/$(2)/final.png: build/$(2)/%.png: build/$(2)/%.odb flow/image.tcl
	$$(call run_stage,build/$(2),image_$$*,env $$($(1)_ENV) STAGE=$$* timeout 600 \
	  xvfb-run -a $(OPENROAD) -gui -no_init flow/image.tcl)
endef

$(eval $(call level_rules,lane,vxu_lane,$(LANE_RTL),$(LANE_SDC),))

# tile abstract for the top
LANE_VIEWS := build/vxu_lane/views/vxu_lane.lef build/vxu_lane/views/vxu_lane_ss.lib \
  build/vxu_lane/views/vxu_lane_tt.lib build/vxu_lane/views/vxu_lane_ff.lib build/vxu_lane/views/vxu_lane.gds
.PHONY: lane-views
lane-views: $(LANE_VIEWS)
lane: lane-place lane-views

build/vxu_lane/stamps/views.sha: FORCE build/vxu_lane/final.odb build/vxu_lane/final.gds
	@$(STAMP) $@ build/vxu_lane/final.odb build/vxu_lane/final.gds $(LANE_SDC) flow/views.tcl $(FLOW_COMMON)

$(LANE_VIEWS) &: build/vxu_lane/stamps/views.sha
	rm -f $(LANE_VIEWS)
	mkdir -p build/vxu_lane/views
	cp build/vxu_lane/final.gds build/vxu_lane/views/vxu_lane.gds
	$(call run_stage,build/vxu_lane,views_ss,CORNER=SS $(lane_OPENROAD) flow/views.tcl)
	$(call run_stage,build/vxu_lane,views_tt,CORNER=TT $(lane_OPENROAD) flow/views.tcl)
	$(call run_stage,build/vxu_lane,views_ff,CORNER=FF $(lane_OPENROAD) flow/views.tcl)

# Early views: each output arc at the earliest arrival (views_early.tcl), read by the top's ECO
# stages for hold
LANE_EARLY_VIEWS := build/vxu_lane/views/vxu_lane_ss_early.lib build/vxu_lane/views/vxu_lane_tt_early.lib \
  build/vxu_lane/views/vxu_lane_ff_early.lib
lane-views: $(LANE_EARLY_VIEWS)

build/vxu_lane/stamps/views_early.sha: FORCE $(LANE_VIEWS)
	@$(STAMP) $@ build/vxu_lane/final.odb $(LANE_SDC) flow/views_early.tcl $(FLOW_COMMON) \
	  $(filter %.lib,$(LANE_VIEWS)) $(patsubst %.lib,%.spef,$(filter %.lib,$(LANE_VIEWS)))

$(LANE_EARLY_VIEWS) &: build/vxu_lane/stamps/views_early.sha
	rm -f $(LANE_EARLY_VIEWS)
	$(call run_stage,build/vxu_lane,views_early_ss,CORNER=SS $(lane_OPENROAD) flow/views_early.tcl)
	$(call run_stage,build/vxu_lane,views_early_tt,CORNER=TT $(lane_OPENROAD) flow/views_early.tcl)
	$(call run_stage,build/vxu_lane,views_early_ff,CORNER=FF $(lane_OPENROAD) flow/views_early.tcl)

$(eval $(call level_rules,top,vxu,$(TOP_RTL),$(TOP_SDC),$(LANE_VIEWS),$(LANE_EARLY_VIEWS),eco_skew))
top: top-place

# The top's last electrical misses on eco_fix's routed database, by threshold swaps that keep every
# wire (eco_trim.tcl), then those that need a new cell or a clock driver's swap (eco_patch.tcl),
# then threshold swaps for the falling edge's flat skew (eco_skew.tcl), whose database finish reads.
.PHONY: top-eco-trim top-eco-patch top-eco-skew
top-eco-trim: build/vxu/eco_trim.odb
top-eco-patch: build/vxu/eco_patch.odb
top-eco-skew: build/vxu/eco_skew.odb

build/vxu/stamps/eco_trim.sha: FORCE build/vxu/eco_fix.odb $(LANE_VIEWS) $(LANE_EARLY_VIEWS)
	@$(STAMP) $@ build/vxu/eco_fix.odb build/vxu/eco_fix.spef $(TOP_SDC) flow/eco_trim.tcl flow/eco_procs.tcl \
	  flow/clock_slew.tcl flow/stage_report.tcl flow/early_views.tcl $(FLOW_COMMON) flow/vxu/settings.tcl \
	  flow/vxu/backend.tcl $(wildcard flow/vxu/tile_view.tcl flow/vxu/eco_settings.tcl) $(LANE_VIEWS) \
	  $(LANE_EARLY_VIEWS)

build/vxu/eco_trim.odb: build/vxu/stamps/eco_trim.sha
	rm -f $@
	$(call run_stage,build/vxu,eco_trim,CORNERS="SS TT FF" $(top_OPENROAD) flow/eco_trim.tcl)

build/vxu/stamps/eco_patch.sha: FORCE build/vxu/eco_trim.odb $(LANE_VIEWS) $(LANE_EARLY_VIEWS)
	@$(STAMP) $@ build/vxu/eco_trim.odb build/vxu/eco_fix.spef $(TOP_SDC) flow/eco_patch.tcl flow/eco_procs.tcl \
	  flow/clock_slew.tcl flow/stage_report.tcl flow/early_views.tcl $(FLOW_COMMON) flow/vxu/settings.tcl \
	  flow/vxu/backend.tcl $(wildcard flow/vxu/tile_view.tcl flow/vxu/eco_settings.tcl) $(LANE_VIEWS) \
	  $(LANE_EARLY_VIEWS)

build/vxu/eco_patch.odb: build/vxu/stamps/eco_patch.sha
	rm -f $@
	$(call run_stage,build/vxu,eco_patch,CORNERS="SS TT FF" $(top_OPENROAD) flow/eco_patch.tcl)

build/vxu/stamps/eco_skew.sha: FORCE build/vxu/eco_patch.odb $(LANE_VIEWS) $(LANE_EARLY_VIEWS)
	@$(STAMP) $@ build/vxu/eco_patch.odb build/vxu/eco_patch.spef $(TOP_SDC) flow/eco_skew.tcl flow/eco_procs.tcl \
	  flow/clock_slew.tcl flow/stage_report.tcl flow/early_views.tcl $(FLOW_COMMON) flow/vxu/settings.tcl \
	  flow/vxu/backend.tcl flow/vxu/eco_clock.tcl $(wildcard flow/vxu/tile_view.tcl flow/vxu/eco_settings.tcl) \
	  $(LANE_VIEWS) $(LANE_EARLY_VIEWS)

build/vxu/eco_skew.odb: build/vxu/stamps/eco_skew.sha
	rm -f $@
	$(call run_stage,build/vxu,eco_skew,CORNERS="SS TT FF" $(top_OPENROAD) flow/eco_skew.tcl)

# the top's abstract and timing models for the chip, one corner a session, from its final database
TOP_VIEWS := build/vxu/views/vxu.lef build/vxu/views/vxu_ss.lib build/vxu/views/vxu_ff.lib
.PHONY: top-views
top-views: $(TOP_VIEWS)

build/vxu/stamps/views.sha: FORCE build/vxu/final.odb $(LANE_VIEWS)
	@$(STAMP) $@ build/vxu/final.odb $(TOP_SDC) flow/views.tcl $(FLOW_COMMON) flow/vxu/settings.tcl \
	  flow/vxu/backend.tcl $(wildcard flow/vxu/tile_view.tcl) $(LANE_VIEWS)

$(TOP_VIEWS) &: build/vxu/stamps/views.sha
	rm -f $(TOP_VIEWS)
	mkdir -p build/vxu/views
	$(call run_stage,build/vxu,views_ss,CORNER=SS SIGNOFF_MODE=func $(top_OPENROAD) flow/views.tcl)
	$(call run_stage,build/vxu,views_ff,CORNER=FF SIGNOFF_MODE=func $(top_OPENROAD) flow/views.tcl)

# Report of the rise-to-fall lag along the top's clock tree (scripts/clock_edge_report.tcl), on a
# database after the tree: CLOCK_DB, with CLOCK_SPEF for a routed one. No limit is judged.
CLOCK_DB ?= build/vxu/cts.odb
CLOCK_SPEF ?=
.PHONY: report-clock-edges
report-clock-edges:
	env $(top_ENV) CORNERS=SS CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD) -no_init -no_splash \
	  -threads $(THREADS) -exit scripts/clock_edge_report.tcl

FORCE:

# checks and continuous integration
-include mk/*.mk
