FLOW_HOME ?= /opt/orfs/flow
TILE_WORK := $(abspath $(BUILD))/tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/hvr_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_OUTLINE := $(TILE_WORK)/outline.mk
TILE_REPORTS := $(TILE_WORK)/project

# the platform's list replaces any from config.mk, so it goes on the command line; DFFHQx4 has no scan twin
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

TILE_ORFS_WITH = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(1) \
  WORK_HOME=$(TILE_WORK) \
  TILE_OUTLINE_FILE=$(TILE_OUTLINE) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_ORFS = $(call TILE_ORFS_WITH,flow/tile/config.mk)
# the stages from the clock tree on add their own settings
TILE_BACK_END := flow/tile/config_back_end.mk
TILE_BACK_END_ORFS = $(call TILE_ORFS_WITH,$(TILE_BACK_END))

TILE_VIEWS := $(TILE_WORK)/views

TILE_OPENROAD = openroad -exit -no_init -threads $(THREADS)

TILE_SETTINGS := threads=$(THREADS) dont_use=$(TILE_DONT_USE)

# a stage reruns when the content of its inputs changes: the hash file is rewritten only then
define tile_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo '$(TILE_SETTINGS)$(2)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

TILE_RTL := $(addprefix rtl/, hvr_pkg.sv hvr_clock_gate.sv hvr_key_xbar.sv hvr_wb_xbar.sv hvr_tenant_tables.sv hvr_tile.sv)
TILE_CONFIG := flow/tile/config.mk
TILE_SCAN := flow/common/scan.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-detail-place tile-cts tile-grt tile-route tile-views \
  tile-eco tile-picture tile-feed-points tile-timing tile-early check-tile-floorplan check-tile-floorplan-fails FORCE

tile-synth: $(TILE_WORK)/synth.v
tile-floorplan: $(TILE_WORK)/floorplan.odb
tile-place: $(TILE_WORK)/placed.odb
tile-detail-place: $(TILE_WORK)/detail_placed.odb
tile-cts: $(TILE_WORK)/cts.odb
tile-grt: $(TILE_WORK)/global_routed.odb
tile-route: $(TILE_WORK)/routed.odb
tile-views: $(TILE_VIEWS)/hvr_tile.lef

# synthesis
$(TILE_STAMPS)/synth.hash: FORCE
	$(call tile_hash,$(TILE_RTL) constraints/hvr_tile.sdc $(TILE_CONFIG))

$(TILE_WORK)/synth.v: $(TILE_STAMPS)/synth.hash
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TILE_RESULTS)/1_2_yosys.v $@

# floorplan: outline from the synthesized area, pins, scan swap, taps, grid
$(TILE_STAMPS)/floorplan.hash: $(TILE_WORK)/synth.v FORCE
	$(call tile_hash,$(TILE_WORK)/synth.v $(TILE_CONFIG) $(TILE_SCAN) \
	  flow/tile/outline.tcl flow/tile/pins.tcl flow/tile/post_floorplan.tcl flow/tile/pdn.tcl)

$(TILE_WORK)/floorplan.odb: $(TILE_STAMPS)/floorplan.hash
	mkdir -p $(TILE_REPORTS)
	TILE_ODB=$(TILE_RESULTS)/1_synth.odb TILE_OUTLINE=$(TILE_OUTLINE) TILE_RECORD=$(TILE_REPORTS)/outline.txt \
	  $(TILE_OPENROAD) flow/tile/outline.tcl
	$(TILE_ORFS) do-floorplan
	cp $(TILE_RESULTS)/2_floorplan.odb $@

# The fabric's M7 straps (flow/fabric/pdn.tcl) repeat every 10 um, VSS at 2.5 um and VDD at 7.5 um from
# the die's west edge, and tile k stands at 5 + 100k um, so VDD crosses the tile 2.5 um and VSS 7.5 um
# east of its west edge.
TILE_FEED := TILE_M7_PITCH=10.0 TILE_M7_VDD_OFFSET=2.5 TILE_M7_VSS_OFFSET=7.5

$(TILE_REPORTS)/feed_points.toml: $(TILE_WORK)/floorplan.odb flow/tile/feed_points.tcl mk/flow_tile.mk
	mkdir -p $(TILE_REPORTS)
	$(TILE_FEED) TILE_ODB=$< TILE_FEED_POINTS=$@ $(TILE_OPENROAD) flow/tile/feed_points.tcl

# the sign-off configuration includes the committed copy, so that it reads without a build
signoff/hvr_tile_sources.toml: $(TILE_REPORTS)/feed_points.toml
	{ echo '# written by make tile-feed-points from flow/tile/feed_points.tcl on the tile'"'"'s floorplan'; cat $<; } >$@

tile-feed-points: signoff/hvr_tile_sources.toml
	cat $<

# global placement, with the chains stitched by location
$(TILE_STAMPS)/place.hash: $(TILE_WORK)/floorplan.odb FORCE
	$(call tile_hash,$(TILE_WORK)/floorplan.odb $(TILE_CONFIG) $(TILE_SCAN) flow/tile/post_global_place.tcl \
	  constraints/hvr_tile.sdc)

$(TILE_WORK)/placed.odb: $(TILE_STAMPS)/place.hash
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TILE_RESULTS)/3_3_place_gp.odb $@
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/report_timing.tcl RUN_LOG_NAME_STEM=3_3_timing \
	  TILE_ODB=$@ TILE_TIMING=$(TILE_REPORTS)/placed_timing.txt >/dev/null
	grep -E '^(wns|tns|whs|endpoints|from)' $(TILE_REPORTS)/placed_timing.txt

# repair and detailed placement
$(TILE_STAMPS)/detail_place.hash: $(TILE_WORK)/placed.odb FORCE
	$(call tile_hash,$(TILE_WORK)/placed.odb $(TILE_CONFIG) constraints/hvr_tile.sdc)

$(TILE_WORK)/detail_placed.odb: $(TILE_STAMPS)/detail_place.hash
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TILE_RESULTS)/3_place.odb $@
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/report_timing.tcl RUN_LOG_NAME_STEM=3_5_timing \
	  TILE_ODB=$@ TILE_TIMING=$(TILE_REPORTS)/detail_placed_timing.txt >/dev/null
	grep -E '^(wns|tns|whs|endpoints|from)' $(TILE_REPORTS)/detail_placed_timing.txt

# clock tree from the south pin, then repair against budgets that follow the tree
$(TILE_STAMPS)/cts.hash: $(TILE_WORK)/detail_placed.odb FORCE
	$(call tile_hash,$(TILE_WORK)/detail_placed.odb $(TILE_CONFIG) $(TILE_BACK_END) constraints/hvr_tile.sdc \
	  flow/tile/pre_cts.tcl flow/tile/post_cts.tcl)

$(TILE_WORK)/cts.odb: $(TILE_STAMPS)/cts.hash
	$(TILE_BACK_END_ORFS) do-4_1_cts do-4_cts
	cp $(TILE_RESULTS)/4_cts.odb $@
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/report_timing.tcl RUN_LOG_NAME_STEM=4_timing \
	  TILE_ODB=$@ TILE_TREE=1 TILE_TIMING=$(TILE_REPORTS)/cts_timing.txt >/dev/null
	grep -E '^(wns|tns|whs|endpoints|from|clock)' $(TILE_REPORTS)/cts_timing.txt

# global route, repair on its parasitics, antennas
$(TILE_STAMPS)/grt.hash: $(TILE_WORK)/cts.odb FORCE
	$(call tile_hash,$(TILE_WORK)/cts.odb $(TILE_CONFIG) $(TILE_BACK_END) flow/tile/pre_global_route.tcl)

$(TILE_WORK)/global_routed.odb: $(TILE_STAMPS)/grt.hash
	$(TILE_BACK_END_ORFS) do-5_1_grt
	cp $(TILE_RESULTS)/5_1_grt.odb $@
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/report_timing.tcl RUN_LOG_NAME_STEM=5_1_timing \
	  TILE_ODB=$@ TILE_TREE=1 TILE_PARASITICS=global_routing TILE_TIMING=$(TILE_REPORTS)/grt_timing.txt >/dev/null
	grep -E '^(wns|tns|whs|endpoints|from|clock)' $(TILE_REPORTS)/grt_timing.txt
	grep -A 12 GRT-0096 $(TILE_WORK)/logs/asap7/hvr_tile/base/5_1_grt.log | grep -E '^(Layer|M[0-9]|Total)' | tail -8

# detailed route, filler cells on every row, routed database and GDS
$(TILE_STAMPS)/route.hash: $(TILE_WORK)/global_routed.odb FORCE
	$(call tile_hash,$(TILE_WORK)/global_routed.odb $(TILE_CONFIG) $(TILE_BACK_END))

$(TILE_WORK)/routed.odb: $(TILE_STAMPS)/route.hash
	$(TILE_BACK_END_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $(TILE_RESULTS)/6_final.gds $(TILE_WORK)/routed.gds
	cp $(TILE_RESULTS)/6_final.odb $@

# setup repair at the slow corner alone on the extracted wires, then hold at the fast corner alone on the
# wires extracted again, the changed nets routed again in each round, final database and GDS. Hold is
# repaired only where it misses: with a margin of 3 ps the round also buffered the inputs cfg_context[0],
# cfg_context[2] and cfg_commit, whose setup at the slow corner it cannot see, and their setup arcs in the
# tile's views grew by up to 18 ps at the fast corner.
TILE_ECO_RESULTS := $(TILE_WORK)/results/asap7/hvr_tile/eco
TILE_ECO_HOLD_MARGIN := 0

$(TILE_STAMPS)/eco_setup.hash: $(TILE_WORK)/routed.odb FORCE
	$(call tile_hash,$(TILE_WORK)/routed.odb $(TILE_CONFIG) $(TILE_BACK_END) constraints/hvr_tile.sdc \
	  flow/tile/eco.tcl flow/common/eco.tcl flow/common/extract.tcl flow/common/clock_sinks.tcl \
	  flow/tile/pre_global_route.tcl)

$(TILE_ECO_RESULTS)/eco_setup.odb: $(TILE_STAMPS)/eco_setup.hash
	mkdir -p $(TILE_ECO_RESULTS)
	$(TILE_BACK_END_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_extract ECO_ODB=$(TILE_WORK)/routed.odb ECO_SPEF=$(TILE_ECO_RESULTS)/routed.spef >/dev/null
	$(TILE_BACK_END_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/tile/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_ODB=$(TILE_WORK)/routed.odb ECO_SPEF=$(TILE_ECO_RESULTS)/routed.spef >/dev/null
	grep -E 'FLW-093[0178]' $(TILE_WORK)/logs/asap7/hvr_tile/eco/6_0_eco.log
	mv $(TILE_ECO_RESULTS)/6_1_fill.odb $@

$(TILE_STAMPS)/eco.hash: $(TILE_ECO_RESULTS)/eco_setup.odb FORCE
	$(call tile_hash,$(TILE_ECO_RESULTS)/eco_setup.odb $(TILE_CONFIG) $(TILE_BACK_END) constraints/hvr_tile.sdc \
	  flow/tile/eco_hold.tcl flow/common/eco.tcl flow/common/extract.tcl flow/tile/pre_global_route.tcl,hold_margin=$(TILE_ECO_HOLD_MARGIN))

$(TILE_WORK)/final.odb: $(TILE_STAMPS)/eco.hash
	$(TILE_BACK_END_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_extract_hold ECO_ODB=$(TILE_ECO_RESULTS)/eco_setup.odb \
	  ECO_SPEF=$(TILE_ECO_RESULTS)/eco_setup.spef >/dev/null
	$(TILE_BACK_END_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/tile/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold \
	  ECO_ODB=$(TILE_ECO_RESULTS)/eco_setup.odb ECO_SPEF=$(TILE_ECO_RESULTS)/eco_setup.spef \
	  TILE_ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) >/dev/null
	grep -E 'FLW-093[01]' $(TILE_WORK)/logs/asap7/hvr_tile/eco/6_0_eco_hold.log
	cp $(TILE_ECO_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	$(TILE_BACK_END_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TILE_ECO_RESULTS)/6_final.gds $(TILE_WORK)/final.gds
	cp $(TILE_ECO_RESULTS)/6_final.odb $@
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/report_timing.tcl RUN_LOG_NAME_STEM=6_timing \
	  TILE_ODB=$@ TILE_TREE=1 TILE_PARASITICS=extraction TILE_TIMING=$(TILE_REPORTS)/final_timing.txt >/dev/null
	grep -E '^(wns|tns|whs|endpoints|from|clock)' $(TILE_REPORTS)/final_timing.txt

tile-eco: $(TILE_WORK)/final.odb

# views for the fabric: Liberty one corner a session, so that each corner keeps its own clock-to-output
$(TILE_VIEWS)/hvr_tile.lef: $(TILE_WORK)/final.odb constraints/hvr_tile.sdc flow/tile/views.tcl
	mkdir -p $(TILE_VIEWS)
	for corner in slow fast typical; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    TILE_ODB=$< TILE_CORNER=$$corner TILE_VIEWS=$(TILE_VIEWS) >/dev/null || exit 1; \
	done
	cp $(TILE_WORK)/final.gds $(TILE_VIEWS)/hvr_tile.gds
	cp constraints/hvr_tile.sdc $(TILE_VIEWS)/hvr_tile.sdc
	cd $(TILE_VIEWS) && test -s hvr_tile.v && grep -q 'PIN VDD' hvr_tile.lef && \
	  for corner in slow fast typical; do test -s hvr_tile_$$corner.lib && test -s hvr_tile_$$corner.spef || exit 1; done
	ls -l $(TILE_VIEWS)

# layout picture for the README
tile-picture: $(TILE_WORK)/final.gds
	$(PYTHON_EXE) flow/common/picture.py $< runs/hvr_tile.png 800 764
	test -s runs/hvr_tile.png

# floorplan and scan targets, held on the placed tile
check-tile-floorplan: $(TILE_WORK)/placed.odb
	CHECK_ODB=$(TILE_WORK)/placed.odb CHECK_FLOORPLAN_ODB=$(TILE_WORK)/floorplan.odb \
	  CHECK_SETTINGS=$(TILE_CONFIG) $(TILE_OPENROAD) scripts/check_floorplan.tcl

# a small layout with hv_out_data[0] on the north edge, a header bit off level and a pin on M7 must fail
check-tile-floorplan-fails:
	mkdir -p $(TILE_WORK)
	! FLOW_HOME=$(FLOW_HOME) CHECK_DEF=tests/cases/tile_pins_misplaced.def CHECK_SETTINGS=$(TILE_CONFIG) \
	  $(TILE_OPENROAD) scripts/check_floorplan.tcl >$(TILE_WORK)/check_fails.txt 2>&1
	grep -F 'FAIL pin hv_out_data[0] is on the north edge' $(TILE_WORK)/check_fails.txt
	grep -F 'FAIL pin hv_in_data[1] is not level' $(TILE_WORK)/check_fails.txt
	grep -F 'FAIL pin key_data[0] is on M7' $(TILE_WORK)/check_fails.txt

CHECK_FAILURE_TARGETS += check-tile-floorplan-fails

tile-early: $(TILE_WORK)/placed.odb
	signoff run signoff/hvr_tile.toml --early $(TILE_WORK)/placed.odb --out $(BUILD)/signoff_early_tile

FORCE:
