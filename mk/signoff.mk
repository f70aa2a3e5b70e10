# views of both levels and the hand-off views, then the sign-off command on each level and the project's own
# checks
.PHONY: views signoff signoff-own-checks handoff-views handoff-record

views: tile-views fabric-views handoff-views

signoff: views tile-feed-points
	signoff run signoff/hvr_tile.toml -j $(THREADS)
	signoff run signoff/hvr_fabric.toml -j $(THREADS)
	$(MAKE) signoff-own-checks

SIGNOFF_OWN_CHECKS := scan-shift scan-shift-fabric reset-four-state flat-timing clock-insertion ir-placement \
  check-scan-exceptions ir-own-cells tile-pins tile-retime vt-share

signoff-own-checks: $(SIGNOFF_OWN_CHECKS)

# The small hand-off views, each opening with a comment that says how it was made: the tile's LEF and
# Liberty (whose own comment names its limits), the top's LEF and Liberty, and the SDC of each mode of both
# levels. make handoff-record copies them into handoff/, where sign-off's rebuilt check compares them with
# these.
HANDOFF_BUILT := $(abspath $(BUILD))/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC := $(foreach mode,func shift,$(TILE_VIEWS)/hvr_tile_$(mode).sdc $(FABRIC_VIEWS)/hvr_fabric_$(mode).sdc)
HANDOFF_FILES := hvr_tile.lef $(foreach corner,$(HANDOFF_CORNERS),hvr_tile_$(corner).lib) hvr_tile_func.sdc \
  hvr_tile_shift.sdc hvr_fabric.lef $(foreach corner,$(HANDOFF_CORNERS),hvr_fabric_$(corner).lib) \
  hvr_fabric_func.sdc hvr_fabric_shift.sdc

$(HANDOFF_BUILT)/hvr_fabric.lef: $(TILE_VIEWS)/hvr_tile.lef $(FABRIC_VIEWS)/hvr_fabric.lef $(HANDOFF_SDC) \
    scripts/handoff_header.sh
	mkdir -p $(HANDOFF_BUILT)
	scripts/handoff_header.sh lef "write_abstract_lef on the tile (flow/tile/views.tcl)" \
	  <$(TILE_VIEWS)/hvr_tile.lef >$(HANDOFF_BUILT)/hvr_tile.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TILE_VIEWS)/hvr_tile_$$corner.lib $(HANDOFF_BUILT)/ && \
	  scripts/handoff_header.sh lib "write_timing_model on the top (flow/fabric/views.tcl), corner $$corner" \
	    <$(FABRIC_VIEWS)/hvr_fabric_$$corner.lib >$(HANDOFF_BUILT)/hvr_fabric_$$corner.lib || exit 1; \
	done
	for mode in func shift; do \
	  scripts/handoff_header.sh sdc "scripts/report_views_sdc.tcl on the tile, mode $$mode" \
	    <$(TILE_VIEWS)/hvr_tile_$$mode.sdc >$(HANDOFF_BUILT)/hvr_tile_$$mode.sdc && \
	  scripts/handoff_header.sh sdc "scripts/report_views_sdc.tcl on the top, mode $$mode" \
	    <$(FABRIC_VIEWS)/hvr_fabric_$$mode.sdc >$(HANDOFF_BUILT)/hvr_fabric_$$mode.sdc || exit 1; \
	done
	scripts/handoff_header.sh lef "write_abstract_lef on the top (flow/fabric/views.tcl)" \
	  <$(FABRIC_VIEWS)/hvr_fabric.lef >$@.new && mv $@.new $@
	ls -l $(HANDOFF_BUILT)

handoff-views: $(HANDOFF_BUILT)/hvr_fabric.lef

handoff-record: handoff-views
	mkdir -p handoff
	cd $(HANDOFF_BUILT) && cp $(HANDOFF_FILES) $(CURDIR)/handoff/
