FLOW_HOME ?= /opt/orfs/flow
FABRIC_WORK := $(abspath $(BUILD))/fabric
FABRIC_RESULTS := $(FABRIC_WORK)/results/asap7/hvr_fabric/base
FABRIC_LOGS := $(FABRIC_WORK)/logs/asap7/hvr_fabric/base
FABRIC_STAMPS := $(FABRIC_WORK)/stamps
FABRIC_OUTLINE := $(FABRIC_WORK)/outline.mk
FABRIC_REPORTS := $(FABRIC_WORK)/project
FABRIC_ABSTRACT := $(FABRIC_WORK)/abstract

# the fabric runs on a fixed number of threads whatever THREADS says, so that its runs repeat exactly:
# four up to placement, ten for the clock tree and global route, fourteen for detailed route, which takes
# most of the top's time
FABRIC_THREADS := 4
FABRIC_ROUTE_THREADS := 10
FABRIC_DRT_THREADS := 14

# the platform's list replaces any from config.mk, so it goes on the command line; DFFHQx4 has no scan twin
FABRIC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

FABRIC_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/fabric/config.mk \
  WORK_HOME=$(FABRIC_WORK) \
  FABRIC_OUTLINE_FILE=$(FABRIC_OUTLINE) \
  NUM_CORES=$(FABRIC_THREADS) \
  DONT_USE_CELLS='$(FABRIC_DONT_USE)'

FABRIC_OPENROAD = openroad -exit -no_init -threads $(FABRIC_THREADS)

FABRIC_SETTINGS := threads=$(FABRIC_THREADS) route_threads=$(FABRIC_ROUTE_THREADS) dont_use=$(FABRIC_DONT_USE)

# the routed tile's views, Liberty written one corner a session with the limits at the tile's pins; the
# tile flow makes them when asked
FABRIC_TILE_VIEWS ?= $(abspath $(BUILD))/tile/views
FABRIC_TILE_ODB ?= $(abspath $(BUILD))/tile/final.odb

define fabric_hash
	@mkdir -p $(dir $@)
	@for file in $(1); do test -f $$file || { echo "$@: missing input $$file"; exit 1; }; done
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo '$(FABRIC_SETTINGS)$(2)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

FABRIC_RTL := $(addprefix rtl/, hvr_pkg.sv hvr_clock_gate.sv hvr_sync.sv hvr_reset_sync.sv hvr_reset_register.sv hvr_ahb_slave.sv \
  hvr_reg_bridge.sv hvr_reg_bus.sv hvr_staging.sv hvr_commit_ctrl.sv hvr_block_counters.sv hvr_key_xbar.sv \
  hvr_wb_xbar.sv hvr_tenant_tables.sv hvr_tile.sv hvr_fabric.sv)
FABRIC_CONFIG := flow/fabric/config.mk flow/fabric/canonicalize.tcl
FABRIC_SCAN := flow/common/scan.tcl
FABRIC_FLOORPLAN_SCRIPTS := flow/fabric/scan_swap.tcl flow/fabric/outline.tcl flow/fabric/floorplan.tcl \
  flow/fabric/post_floorplan.tcl flow/fabric/pdn.tcl
FABRIC_ABSTRACT_VIEWS := $(FABRIC_ABSTRACT)/hvr_tile.lef $(FABRIC_ABSTRACT)/hvr_tile_slow.lib \
  $(FABRIC_ABSTRACT)/hvr_tile_typical.lib $(FABRIC_ABSTRACT)/hvr_tile_fast.lib

.PHONY: fabric-eco fabric-picture fabric-sources-record fabric-views fabric-synth fabric-abstract fabric-floorplan fabric-place fabric-cts fabric-grt fabric-route fabric-early fabric-sources fabric-grid-sizing \
  check-fabric-floorplan check-fabric-floorplan-fails check-fabric-grid-sizing-fails FORCE

fabric-synth: $(FABRIC_WORK)/synth.v
fabric-abstract: $(FABRIC_ABSTRACT)/hvr_tile.lef
fabric-floorplan: $(FABRIC_WORK)/floorplan.odb
fabric-place: $(FABRIC_WORK)/placed.odb
fabric-cts: $(FABRIC_WORK)/cts.odb
fabric-grt: $(FABRIC_WORK)/global_routed.odb
fabric-route: $(FABRIC_WORK)/routed.odb

# synthesis of the top's own logic, the tiles as black boxes
$(FABRIC_STAMPS)/synth.hash: FORCE
	$(call fabric_hash,$(FABRIC_RTL) constraints/hvr_fabric.sdc $(FABRIC_CONFIG))

$(FABRIC_WORK)/synth.v: $(FABRIC_STAMPS)/synth.hash
	mkdir -p $(FABRIC_REPORTS)
	$(FABRIC_ORFS) do-yosys-canonicalize do-yosys
	cp $(FABRIC_RESULTS)/1_2_yosys.v $@
	tclsh scripts/fabric_cell_count.tcl $@ | tee $(FABRIC_REPORTS)/synth_cells.txt

# the tile's views as the top reads them; the top's repairs hold the nets into and out of the tiles to the
# limits in their Liberty
$(FABRIC_STAMPS)/abstract.hash: $(FABRIC_TILE_VIEWS)/hvr_tile.lef FORCE
	$(call fabric_hash,$(addprefix $(FABRIC_TILE_VIEWS)/,hvr_tile.lef hvr_tile_slow.lib hvr_tile_typical.lib \
	  hvr_tile_fast.lib))

$(FABRIC_ABSTRACT)/hvr_tile.lef: $(FABRIC_STAMPS)/abstract.hash
	mkdir -p $(FABRIC_ABSTRACT)
	cp $(addprefix $(FABRIC_TILE_VIEWS)/,hvr_tile_slow.lib hvr_tile_typical.lib hvr_tile_fast.lib) $(FABRIC_ABSTRACT)
	cp $(FABRIC_TILE_VIEWS)/hvr_tile.lef $@
	grep -c 'PIN VDD\|PIN VSS' $@
	grep -c 'max_clock_tree_path' $(FABRIC_ABSTRACT)/hvr_tile_slow.lib
	for corner in slow typical fast; do \
	  grep -c 'max_transition\|max_capacitance' $(FABRIC_ABSTRACT)/hvr_tile_$$corner.lib || { rm -f $@; exit 1; }; \
	done

# floorplan: outline from the synthesized area and the bump rows, tiles and pins, scan swap, fences,
# taps, grid
$(FABRIC_STAMPS)/floorplan.hash: $(FABRIC_WORK)/synth.v $(FABRIC_ABSTRACT)/hvr_tile.lef FORCE
	$(call fabric_hash,$(FABRIC_WORK)/synth.v constraints/hvr_fabric.sdc $(FABRIC_ABSTRACT_VIEWS) $(FABRIC_CONFIG) \
	  $(FABRIC_SCAN) $(FABRIC_FLOORPLAN_SCRIPTS))

$(FABRIC_WORK)/floorplan.odb: $(FABRIC_STAMPS)/floorplan.hash
	mkdir -p $(FABRIC_REPORTS)
	$(FABRIC_ORFS) FABRIC_ABSTRACT=$(FABRIC_ABSTRACT) do-1_synth
	rm -f $(FABRIC_OUTLINE) $(FABRIC_REPORTS)/outline.txt $(FABRIC_LOGS)/1_3_scan_swap.log
	$(FABRIC_ORFS) FABRIC_ODB=$(FABRIC_RESULTS)/1_synth.odb RUN_SCRIPT=$(CURDIR)/flow/fabric/scan_swap.tcl \
	  RUN_LOG_NAME_STEM=1_3_scan_swap run >/dev/null
	$(FABRIC_ORFS) FABRIC_ODB=$(FABRIC_RESULTS)/1_synth.odb FABRIC_OUTLINE=$(FABRIC_OUTLINE) \
	  FABRIC_RECORD=$(FABRIC_REPORTS)/outline.txt RUN_SCRIPT=$(CURDIR)/flow/fabric/outline.tcl \
	  RUN_LOG_NAME_STEM=1_4_outline run >/dev/null
	grep -q 'utilization' $(FABRIC_REPORTS)/outline.txt
	grep -c 'scan swap: [1-9]' $(FABRIC_LOGS)/1_3_scan_swap.log
	cat $(FABRIC_REPORTS)/outline.txt
	$(FABRIC_ORFS) FABRIC_ABSTRACT=$(FABRIC_ABSTRACT) do-floorplan
	cp $(FABRIC_RESULTS)/2_floorplan.odb $@
	cp $(FABRIC_RESULTS)/2_floorplan.sdc $(FABRIC_WORK)/floorplan.sdc

# placement with the tiles fixed: global placement, repair of slew and load, legalization; then setup
# and hold at the slow and fast corners
$(FABRIC_STAMPS)/place.hash: $(FABRIC_WORK)/floorplan.odb FORCE
	$(call fabric_hash,$(FABRIC_WORK)/floorplan.odb $(FABRIC_WORK)/floorplan.sdc $(FABRIC_ABSTRACT_VIEWS) $(FABRIC_CONFIG) \
	  flow/fabric/pre_detail_place.tcl flow/fabric/report_timing.tcl \
	  flow/fabric/post_global_place.tcl flow/fabric/scan_stitch.tcl)

$(FABRIC_WORK)/placed.odb: $(FABRIC_STAMPS)/place.hash
	$(FABRIC_ORFS) FABRIC_ABSTRACT=$(FABRIC_ABSTRACT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp
	cp $(FABRIC_RESULTS)/3_5_place_dp.odb $@
	cp $(FABRIC_RESULTS)/2_floorplan.sdc $(FABRIC_WORK)/placed.sdc
	rm -f $(FABRIC_REPORTS)/placed_timing.txt
	$(FABRIC_ORFS) FABRIC_ABSTRACT=$(FABRIC_ABSTRACT) FABRIC_ODB=$@ FABRIC_SDC=$(FABRIC_WORK)/placed.sdc \
	  FABRIC_TIMING=$(FABRIC_REPORTS)/placed_timing.txt RUN_SCRIPT=$(CURDIR)/flow/fabric/report_timing.tcl \
	  RUN_LOG_NAME_STEM=placed_timing run >/dev/null
	grep -E '^(wns|tns|endpoints|whs)' $(FABRIC_REPORTS)/placed_timing.txt

# the clock tree and the stages after it read their own settings
FABRIC_BACK_END := flow/fabric/config_back_end.mk
FABRIC_BACK_END_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(FABRIC_BACK_END) \
  WORK_HOME=$(FABRIC_WORK) \
  FABRIC_OUTLINE_FILE=$(FABRIC_OUTLINE) \
  FABRIC_ABSTRACT=$(FABRIC_ABSTRACT) \
  NUM_CORES=$(FABRIC_ROUTE_THREADS) \
  DONT_USE_CELLS='$(FABRIC_DONT_USE)'

FABRIC_REPORT = $(FABRIC_ORFS) FABRIC_ABSTRACT=$(FABRIC_ABSTRACT) RUN_SCRIPT=$(CURDIR)/flow/fabric/report_timing.tcl

# the swap round and the stages after it read the SLVT flavour as well
FABRIC_ECO_CONFIG := flow/fabric/config_eco.mk
FABRIC_ECO_ORFS = $(FABRIC_BACK_END_ORFS) DESIGN_CONFIG=$(CURDIR)/$(FABRIC_ECO_CONFIG)
FABRIC_ECO_REPORT = $(FABRIC_ECO_ORFS) NUM_CORES=$(FABRIC_THREADS) RUN_SCRIPT=$(CURDIR)/flow/fabric/report_timing.tcl

# the tree from the clk and hclk pins, the fences lifted, then repair against budgets that follow the tree
$(FABRIC_STAMPS)/cts.hash: $(FABRIC_WORK)/placed.odb FORCE
	$(call fabric_hash,$(FABRIC_WORK)/placed.odb $(FABRIC_ABSTRACT_VIEWS) $(FABRIC_CONFIG) $(FABRIC_BACK_END) constraints/hvr_fabric.sdc \
	  flow/fabric/pre_cts.tcl flow/fabric/clock_trunk.tcl flow/fabric/clock_balance.tcl flow/fabric/post_cts.tcl flow/common/clock_sinks.tcl \
	  flow/common/hold_cells.tcl flow/fabric/report_timing.tcl)

$(FABRIC_WORK)/cts.odb: $(FABRIC_STAMPS)/cts.hash
	$(FABRIC_BACK_END_ORFS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	cp $(FABRIC_RESULTS)/4_cts.odb $@
	cp $(FABRIC_RESULTS)/4_cts.sdc $(FABRIC_WORK)/cts.sdc
	$(FABRIC_REPORT) FABRIC_ODB=$@ FABRIC_SDC=$(FABRIC_WORK)/cts.sdc FABRIC_TREE=1 \
	  FABRIC_TIMING=$(FABRIC_REPORTS)/cts_timing.txt RUN_LOG_NAME_STEM=4_timing run >/dev/null
	grep -E '^(wns|tns|endpoints|whs)' $(FABRIC_REPORTS)/cts_timing.txt

# global route, repair on its parasitics, antennas
$(FABRIC_STAMPS)/grt.hash: $(FABRIC_WORK)/cts.odb FORCE
	$(call fabric_hash,$(FABRIC_WORK)/cts.odb $(FABRIC_ABSTRACT_VIEWS) $(FABRIC_CONFIG) $(FABRIC_BACK_END) flow/fabric/pre_global_route.tcl \
	  flow/common/hold_cells.tcl)

$(FABRIC_WORK)/global_routed.odb: $(FABRIC_STAMPS)/grt.hash
	$(FABRIC_BACK_END_ORFS) do-5_1_grt
	cp $(FABRIC_RESULTS)/5_1_grt.odb $@
	$(FABRIC_REPORT) FABRIC_ODB=$@ FABRIC_SDC=$(FABRIC_WORK)/cts.sdc FABRIC_TREE=1 FABRIC_PARASITICS=global_routing \
	  FABRIC_TIMING=$(FABRIC_REPORTS)/grt_timing.txt RUN_LOG_NAME_STEM=5_1_timing run >/dev/null
	grep -E '^(wns|tns|endpoints|whs)' $(FABRIC_REPORTS)/grt_timing.txt
	grep -A 12 GRT-0096 $(FABRIC_LOGS)/5_1_grt.log | grep -E '^(Layer|M[0-9]|Total)' | tail -9

# detailed route, filler cells, routed database and GDS with the tiles' GDS merged
$(FABRIC_STAMPS)/route.hash: $(FABRIC_WORK)/global_routed.odb FORCE
	$(call fabric_hash,$(FABRIC_WORK)/global_routed.odb $(FABRIC_CONFIG) $(FABRIC_BACK_END) \
	  flow/fabric/pre_final_report.tcl $(abspath $(BUILD))/tile/final.gds, drt_threads=$(FABRIC_DRT_THREADS))

$(FABRIC_WORK)/routed.odb: $(FABRIC_STAMPS)/route.hash
	$(FABRIC_BACK_END_ORFS) NUM_CORES=$(FABRIC_DRT_THREADS) ADDITIONAL_GDS=$(abspath $(BUILD))/tile/final.gds \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $(FABRIC_RESULTS)/6_final.gds $(FABRIC_WORK)/routed.gds
	cp $(FABRIC_RESULTS)/6_final.odb $@
	FABRIC_ODB=$@ $(FABRIC_OPENROAD) flow/fabric/net_names.tcl
	$(FABRIC_REPORT) FABRIC_ODB=$@ FABRIC_SDC=$(FABRIC_WORK)/cts.sdc FABRIC_TREE=1 FABRIC_PARASITICS=extraction \
	  FABRIC_TIMING=$(FABRIC_REPORTS)/routed_timing.txt RUN_LOG_NAME_STEM=6_timing run >/dev/null
	grep -E '^(wns|tns|endpoints|whs)' $(FABRIC_REPORTS)/routed_timing.txt

# ECO on the routed database: repair against its extracted wires, the changed nets routed again, filler
# cells, and the final database and GDS. Hold gets a small margin; the flow's constraints give the header
# and result inputs a larger one of their own. The hold goal of sign-off is +4.0 ps, and sign-off read
# +3.987 ps where the ECO's own final report read +4.0 ps (fabric-signoff-11), so the margin is 5 ps.
FABRIC_ECO_SETUP_MARGIN := 5
FABRIC_ECO_HOLD_MARGIN := 5
FABRIC_ECO_SETTINGS := drt_threads=$(FABRIC_DRT_THREADS) setup_margin=$(FABRIC_ECO_SETUP_MARGIN) \
  hold_margin=$(FABRIC_ECO_HOLD_MARGIN)
FABRIC_ECO_RESULTS := $(FABRIC_WORK)/results/asap7/hvr_fabric/eco

$(FABRIC_STAMPS)/eco_1.hash: $(FABRIC_WORK)/routed.odb FORCE
	$(call fabric_hash,$(FABRIC_WORK)/routed.odb $(FABRIC_CONFIG) $(FABRIC_BACK_END) constraints/hvr_fabric.sdc \
	  flow/fabric/eco.tcl flow/common/eco.tcl flow/common/extract.tcl flow/fabric/pre_global_route.tcl flow/common/hold_cells.tcl, \
	  $(FABRIC_ECO_SETTINGS))

# first round, both corners: slew, load, setup and hold
$(FABRIC_ECO_RESULTS)/eco_1.odb: $(FABRIC_STAMPS)/eco_1.hash
	mkdir -p $(FABRIC_ECO_RESULTS)
	$(FABRIC_BACK_END_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_extract ECO_ODB=$(FABRIC_WORK)/routed.odb ECO_SPEF=$(FABRIC_ECO_RESULTS)/routed.spef \
	  >/dev/null
	$(FABRIC_BACK_END_ORFS) NUM_CORES=$(FABRIC_DRT_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/fabric/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_ODB=$(FABRIC_WORK)/routed.odb FABRIC_SDC=$(CURDIR)/constraints/hvr_fabric.sdc \
	  ECO_SPEF=$(FABRIC_ECO_RESULTS)/routed.spef \
	  FABRIC_ECO_SETUP_MARGIN=$(FABRIC_ECO_SETUP_MARGIN) FABRIC_ECO_HOLD_MARGIN=$(FABRIC_ECO_HOLD_MARGIN) >/dev/null
	grep -E 'FLW-093[01]' $(FABRIC_WORK)/logs/asap7/hvr_fabric/eco/6_0_eco.log
	mv $(FABRIC_ECO_RESULTS)/6_1_fill.odb $@

$(FABRIC_STAMPS)/eco.hash: $(FABRIC_ECO_RESULTS)/eco_1.odb FORCE
	$(call fabric_hash,$(FABRIC_ECO_RESULTS)/eco_1.odb $(FABRIC_CONFIG) $(FABRIC_BACK_END) constraints/hvr_fabric.sdc \
	  flow/fabric/eco_setup.tcl flow/common/eco.tcl flow/common/extract.tcl flow/fabric/pre_global_route.tcl flow/common/hold_cells.tcl \
	  flow/fabric/pre_final_report.tcl $(abspath $(BUILD))/tile/final.gds, $(FABRIC_ECO_SETTINGS))

# second round, slow corner alone, on the wires extracted again: setup
$(FABRIC_ECO_RESULTS)/eco_2.odb: $(FABRIC_STAMPS)/eco.hash
	$(FABRIC_BACK_END_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_extract_setup ECO_ODB=$(FABRIC_ECO_RESULTS)/eco_1.odb \
	  ECO_SPEF=$(FABRIC_ECO_RESULTS)/eco_1.spef >/dev/null
	$(FABRIC_BACK_END_ORFS) NUM_CORES=$(FABRIC_DRT_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/fabric/eco_setup.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_setup ECO_ODB=$(FABRIC_ECO_RESULTS)/eco_1.odb FABRIC_SDC=$(CURDIR)/constraints/hvr_fabric.sdc \
	  ECO_SPEF=$(FABRIC_ECO_RESULTS)/eco_1.spef FABRIC_ECO_SETUP_MARGIN=$(FABRIC_ECO_SETUP_MARGIN) >/dev/null
	grep -E 'FLW-09(3[01]|42)' $(FABRIC_WORK)/logs/asap7/hvr_fabric/eco/6_0_eco_setup.log
	mv $(FABRIC_ECO_RESULTS)/6_1_fill.odb $@

# Third round, both corners, on the wires extracted again: RVT cells swapped to their LVT twins on the paths
# within the setup margin and at the pins near the slew limit, then LVT cells to their SLVT twins on the
# paths still within the margin, no wire changed. A cell whose output has less hold slack than the guard
# keeps its threshold. The margin is the release goal of +21.5 ps with room for the fourth round.
FABRIC_ECO_SWAP_SETUP_MARGIN := 28
FABRIC_ECO_SWAP_HOLD_GUARD := 10
FABRIC_ECO_SWAP_SETTINGS := swap_setup_margin=$(FABRIC_ECO_SWAP_SETUP_MARGIN) \
  swap_hold_guard=$(FABRIC_ECO_SWAP_HOLD_GUARD)

$(FABRIC_STAMPS)/eco_3.hash: $(FABRIC_ECO_RESULTS)/eco_2.odb FORCE
	$(call fabric_hash,$(FABRIC_ECO_RESULTS)/eco_2.odb $(FABRIC_CONFIG) $(FABRIC_BACK_END) $(FABRIC_ECO_CONFIG) constraints/hvr_fabric.sdc \
	  flow/fabric/eco_swap.tcl flow/common/eco.tcl flow/common/extract.tcl flow/fabric/pre_final_report.tcl \
	  flow/fabric/net_names.tcl $(abspath $(BUILD))/tile/final.gds, $(FABRIC_ECO_SWAP_SETTINGS))

$(FABRIC_ECO_RESULTS)/eco_3.odb: $(FABRIC_STAMPS)/eco_3.hash
	$(FABRIC_ECO_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_extract_swap ECO_ODB=$(FABRIC_ECO_RESULTS)/eco_2.odb \
	  ECO_SPEF=$(FABRIC_ECO_RESULTS)/eco_2.spef >/dev/null
	$(FABRIC_ECO_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/fabric/eco_swap.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_swap ECO_ODB=$(FABRIC_ECO_RESULTS)/eco_2.odb FABRIC_SDC=$(CURDIR)/constraints/hvr_fabric.sdc \
	  ECO_SPEF=$(FABRIC_ECO_RESULTS)/eco_2.spef FABRIC_ECO_SWAP_SETUP_MARGIN=$(FABRIC_ECO_SWAP_SETUP_MARGIN) \
	  FABRIC_ECO_SWAP_HOLD_GUARD=$(FABRIC_ECO_SWAP_HOLD_GUARD) >/dev/null
	grep -E 'FLW-09(3[01]|47)' $(FABRIC_WORK)/logs/asap7/hvr_fabric/eco/6_0_eco_swap.log
	mv $(FABRIC_ECO_RESULTS)/6_1_fill.odb $@

# Fourth round, both corners: a repeater off the path between its driver and loads, at a pin near the
# slew limit, placed again between them and its two nets routed again; then the final database and GDS.
$(FABRIC_STAMPS)/eco_4.hash: $(FABRIC_ECO_RESULTS)/eco_3.odb FORCE
	$(call fabric_hash,$(FABRIC_ECO_RESULTS)/eco_3.odb $(FABRIC_CONFIG) $(FABRIC_BACK_END) $(FABRIC_ECO_CONFIG) constraints/hvr_fabric.sdc \
	  flow/fabric/eco_move.tcl flow/common/eco.tcl flow/common/extract.tcl flow/fabric/pre_global_route.tcl flow/common/hold_cells.tcl \
	  flow/fabric/pre_final_report.tcl flow/fabric/net_names.tcl $(abspath $(BUILD))/tile/final.gds, \
	  $(FABRIC_ECO_SETTINGS))

$(FABRIC_WORK)/final.odb: $(FABRIC_STAMPS)/eco_4.hash
	$(FABRIC_ECO_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_extract_move ECO_ODB=$(FABRIC_ECO_RESULTS)/eco_3.odb \
	  ECO_SPEF=$(FABRIC_ECO_RESULTS)/eco_3.spef >/dev/null
	$(FABRIC_ECO_ORFS) NUM_CORES=$(FABRIC_DRT_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/fabric/eco_move.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_move ECO_ODB=$(FABRIC_ECO_RESULTS)/eco_3.odb FABRIC_SDC=$(CURDIR)/constraints/hvr_fabric.sdc \
	  ECO_SPEF=$(FABRIC_ECO_RESULTS)/eco_3.spef >/dev/null
	grep -E 'FLW-09(3[0169]|4[89]|50)' $(FABRIC_WORK)/logs/asap7/hvr_fabric/eco/6_0_eco_move.log
	cp $(FABRIC_ECO_RESULTS)/6_1_fill.sdc $(FABRIC_ECO_RESULTS)/6_final.sdc
	$(FABRIC_ECO_ORFS) FLOW_VARIANT=eco ADDITIONAL_GDS=$(abspath $(BUILD))/tile/final.gds do-6_report do-gds
	cp $(FABRIC_ECO_RESULTS)/6_final.gds $(FABRIC_WORK)/final.gds
	cp $(FABRIC_ECO_RESULTS)/6_final.odb $@
	FABRIC_ODB=$@ $(FABRIC_OPENROAD) flow/fabric/net_names.tcl
	$(FABRIC_ECO_REPORT) FABRIC_ODB=$@ FABRIC_SDC=$(FABRIC_WORK)/cts.sdc FABRIC_TREE=1 FABRIC_PARASITICS=extraction \
	  FABRIC_TIMING=$(FABRIC_REPORTS)/final_timing.txt RUN_LOG_NAME_STEM=6_timing_eco run >/dev/null
	grep -E '^(wns|tns|endpoints|whs)' $(FABRIC_REPORTS)/final_timing.txt

fabric-eco: $(FABRIC_WORK)/final.odb

# views for the pipeline: Liberty one corner a session, netlist, SPEF of the top's own nets, SDC, GDS
FABRIC_VIEWS := $(FABRIC_WORK)/views

$(FABRIC_VIEWS)/hvr_fabric.lef: $(FABRIC_WORK)/final.odb constraints/hvr_fabric.sdc flow/fabric/views.tcl $(FABRIC_ECO_CONFIG)
	mkdir -p $(FABRIC_VIEWS)
	for corner in slow fast typical; do \
	  $(FABRIC_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fabric/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    FABRIC_ODB=$< FABRIC_CORNER=$$corner FABRIC_VIEWS=$(FABRIC_VIEWS) >/dev/null || exit 1; \
	done
	cp $(FABRIC_WORK)/final.gds $(FABRIC_VIEWS)/hvr_fabric.gds
	cp constraints/hvr_fabric.sdc $(FABRIC_VIEWS)/hvr_fabric.sdc
	cd $(FABRIC_VIEWS) && test -s hvr_fabric.v && grep -q 'PIN VDD' hvr_fabric.lef && \
	  for corner in slow fast typical; do test -s hvr_fabric_$$corner.lib && test -s hvr_fabric_$$corner.spef || exit 1; done
	ls -l $(FABRIC_VIEWS)

fabric-views: $(FABRIC_VIEWS)/hvr_fabric.lef

# layout picture for the README
fabric-picture: $(FABRIC_WORK)/final.gds
	$(PYTHON_EXE) flow/common/picture.py $< runs/hvr_fabric.png 1400 202
	test -s runs/hvr_fabric.png

# floorplan and placement held to the plan
check-fabric-floorplan: $(FABRIC_WORK)/placed.odb
	CHECK_ODB=$(FABRIC_WORK)/placed.odb CHECK_SETTINGS=flow/fabric/config.mk $(FABRIC_OPENROAD) \
	  scripts/check_fabric_floorplan.tcl

# a small layout with a wide channel, a mirrored tile, misplaced header, key, result, AHB and scan pins, a
# row in a channel and signals allowed onto M8 must fail
FABRIC_CHECK_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef tests/cases/fabric_tile_stub.lef

check-fabric-floorplan-fails:
	mkdir -p $(FABRIC_WORK)
	! CHECK_DEF=tests/cases/fabric_floorplan_bad.def CHECK_LEFS='$(FABRIC_CHECK_LEFS)' \
	  CHECK_SETTINGS=tests/cases/fabric_floorplan_bad.mk $(FABRIC_OPENROAD) scripts/check_fabric_floorplan.tcl \
	  >$(FABRIC_WORK)/check_fails.txt 2>&1
	grep -F 'FAIL MAX_ROUTING_LAYER is M8' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL channel 17.040 um between tiles 2 and 3' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL tile 5 is MX' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL pin hv_in_data[0] is on the north edge' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL pin hv_out_data[0] at y 60.000 is not level' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL pin key_data[70] at x 225.016 is not above tile 1' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL pin result_data[0] is on M8' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL pin hsel is on the west edge' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL pin scan_in[3] at x 369.852 is not beneath tile 0' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL pin scan_out[12] at x 650.004 is not beneath tile 7' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL pin scan_in[1] at x 5.004 is not east of scan_in[0]' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL pin scan_in[16] is 389.8 um from the middle of the south edge' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL row channel_3' $(FABRIC_WORK)/check_fails.txt
	grep -F 'FAIL no fence far_0' $(FABRIC_WORK)/check_fails.txt

CHECK_FAILURE_TARGETS += check-fabric-floorplan-fails

# constraints at sign-off's early level, on the synthesized netlist as CI has it, or on the placed database
FABRIC_EARLY_INPUT ?= $(FABRIC_WORK)/synth.v

fabric-early: $(FABRIC_EARLY_INPUT)
	signoff run signoff/hvr_fabric.toml --early $(FABRIC_EARLY_INPUT) --out $(BUILD)/signoff_early_fabric

# supply sources: bump landing points on the M9 straps, for sign-off's [power] table and for PDNSim
fabric-sources: $(FABRIC_WORK)/floorplan.odb
	mkdir -p $(FABRIC_WORK)/sources
	FABRIC_ODB=$(FABRIC_WORK)/floorplan.odb FABRIC_SUPPLY_VOLTS=0.7 \
	  FABRIC_SOURCES_TOML=$(FABRIC_WORK)/sources/power_sources.toml FABRIC_SOURCES_DIR=$(FABRIC_WORK)/sources \
	  $(FABRIC_OPENROAD) flow/fabric/bump_sources.tcl

# sign-off's supply sources, committed beside the configuration
signoff/hvr_fabric_sources.toml: $(FABRIC_WORK)/sources/power_sources.toml
	{ echo '# written by make fabric-sources-record from flow/fabric/bump_sources.tcl on the fabric'"'"'s floorplan'; cat $<; } >$@

$(FABRIC_WORK)/sources/power_sources.toml: $(FABRIC_WORK)/floorplan.odb flow/fabric/bump_sources.tcl
	$(MAKE) fabric-sources

fabric-sources-record: signoff/hvr_fabric_sources.toml

# First sizing of M7 to M9: the peak workload's power estimated on the placed tile (eight times) and on the
# placed top, then the closed-form drop between bumps with the sheet model's factor for the end tiles.
# The grid is judged at twice the estimate, since the clock trees, repair and the workload's own activity
# are not in it yet.
FABRIC_GRID_MARGIN := 2

fabric-grid-sizing: $(FABRIC_WORK)/placed.odb
	mkdir -p $(FABRIC_REPORTS)
	FABRIC_POWER_ODB=$(FABRIC_TILE_ODB) FABRIC_POWER_EXTRA_LIBS= PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(FABRIC_OPENROAD) flow/fabric/power_estimate.tcl >$(FABRIC_REPORTS)/power_tile.txt 2>&1
	FABRIC_POWER_ODB=$(FABRIC_WORK)/placed.odb FABRIC_POWER_EXTRA_LIBS=$(FABRIC_ABSTRACT)/hvr_tile_slow.lib \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(FABRIC_OPENROAD) flow/fabric/power_estimate.tcl >$(FABRIC_REPORTS)/power_top.txt 2>&1
	tile=$$(sed -n 's/^total power \([0-9.]*\) mW$$/\1/p' $(FABRIC_REPORTS)/power_tile.txt); \
	top=$$(sed -n 's/^total power \([0-9.]*\) mW$$/\1/p' $(FABRIC_REPORTS)/power_top.txt); \
	test -n "$$tile" -a -n "$$top" || { echo "no power estimate"; exit 1; }; \
	echo "tile $$tile mW, top's own cells $$top mW"; \
	python3 scripts/fabric_grid_sizing.py --pdn flow/fabric/pdn.tcl --margin $(FABRIC_GRID_MARGIN) \
	  --power-mw $$(awk "BEGIN { print 8 * $$tile + $$top }") >$(FABRIC_REPORTS)/grid_sizing.txt; \
	status=$$?; cat $(FABRIC_REPORTS)/grid_sizing.txt; exit $$status

# the thinnest straps must miss
check-fabric-grid-sizing-fails:
	mkdir -p $(FABRIC_WORK)
	! python3 scripts/fabric_grid_sizing.py --pdn tests/cases/fabric_pdn_thin.tcl --power-mw 70 \
	  >$(FABRIC_WORK)/grid_sizing_fails.txt 2>&1
	grep -F 'FAIL the top grid drops' $(FABRIC_WORK)/grid_sizing_fails.txt

CHECK_FAILURE_TARGETS += check-fabric-grid-sizing-fails

FORCE:
