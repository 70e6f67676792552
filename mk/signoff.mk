SIGNOFF_RUN_JOBS ?= 4

.PHONY: signoff signoff-build signoff-lane signoff-top signoff-scripts handoff

# every level from a clean checkout to GDS, then the sign-off and the project's own checks
# Each part runs to its end, so that one miss does not hide the others.
signoff:
	$(MAKE) signoff-build
	$(MAKE) --keep-going signoff-lane signoff-top signoff-scripts

signoff-build:
	$(MAKE) lane-final lane-views
	$(MAKE) top-final

signoff-lane:
	$(SIGNOFF) run signoff/vxu_lane.toml -j $(SIGNOFF_RUN_JOBS)

# the top's levels check reads the tile's run, so the tile goes first
signoff-top: signoff-lane
	$(SIGNOFF) run signoff/vxu.toml -j $(SIGNOFF_RUN_JOBS)

signoff-scripts:
	$(MAKE) --keep-going \
	  check-scan-lane LANE_SCAN_ODB=build/vxu_lane/final.odb \
	  check-scan-top TOP_SCAN_ODB=build/vxu/final.odb LANE_SCAN_ODB=build/vxu_lane/final.odb \
	  check-slvt LANE_PLACED_ODB=build/vxu_lane/final.odb TOP_PLACED_ODB=build/vxu/final.odb \
	  check-floorplan-lane check-floorplan-top LANE_PLACED_ODB=build/vxu_lane/final.odb \
	  TOP_PLACED_ODB=build/vxu/final.odb LANE_CHAINS=4 TOP_CHAINS=17 \
	  check-reset-x check-flat-timing check-skew check-regfile

# hand-off views: the tile's GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF and
# constraints; the top's GDS, LEF, Liberty at SS and FF, netlist, the sign-off run's SPEF and
# constraints
HANDOFF_DIR := build/handoff
handoff: $(LANE_VIEWS) $(LANE_EARLY_VIEWS) $(TOP_VIEWS) build/vxu/final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/vxu_lane $(HANDOFF_DIR)/vxu
	cp build/vxu_lane/views/vxu_lane.lef build/vxu_lane/views/vxu_lane_*.lib build/vxu_lane/views/vxu_lane.gds \
	  build/vxu_lane/views/vxu_lane.v build/vxu_lane/views/vxu_lane.spef $(LANE_SDC) $(HANDOFF_DIR)/vxu_lane/
	cp build/vxu/final.gds build/vxu/final.v $(TOP_VIEWS) $(TOP_SDC) $(HANDOFF_DIR)/vxu/
	cp build/signoff/vxu/parasitics/*.spef $(HANDOFF_DIR)/vxu/
