# Release 1.0.1: an ECO on release 1.0's databases that holds the tile's pins to the specification's slew
# and load limits at the top and puts repeaters on the nets that break them. Release 1.0's RTL, constraints,
# views and scripts are left as they are, so that make still rebuilds its databases byte for byte; every
# file of the ECO lies under eco/, and its results under build/fabric_eco.
FLOW_HOME ?= /opt/orfs/flow
ECO_WORK := $(abspath $(BUILD))/fabric_eco
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_RESULTS := $(ECO_WORK)/results/asap7/hvr_fabric/base
ECO_LOGS := $(ECO_WORK)/logs/asap7/hvr_fabric/base
ECO_REPORTS := $(ECO_WORK)/project

# the released databases that the ECO starts from
ECO_START_ODB := $(abspath $(BUILD))/fabric/final.odb
ECO_TILE_GDS := $(abspath $(BUILD))/tile/final.gds

# The specification's limits at the tile's pins (Limits at the tile's pins), as PATTERN=FIGURE words, the
# first matching pattern for each pin: the slew at each data input in ps, and the load at each output in fF.
# The tile's clk pin gets no slew limit. eco-tile-retime derives them and shows the tile meeting them.
TILE_PIN_SLEW_LIMITS := rst_n=75 cfg_*=200 hv_in_*=300 scan_in*=300 result_*=300 scan_en=300
TILE_PIN_LOAD_LIMITS := *=40

# the tile's views with those limits, in a folder of their own: the top's released stages hash
# build/tile/views, which stays as release 1.0 wrote it
ECO_TILE_VIEWS := $(ECO_WORK)/tile_views
ECO_TILE_SOURCE := $(abspath $(BUILD))/tile/views
ECO_CORNERS := slow typical fast
ECO_TILE_LIBS := $(foreach corner,$(ECO_CORNERS),$(ECO_TILE_VIEWS)/hvr_tile_$(corner).lib)
ECO_LIMIT_ARGS := $(foreach word,$(TILE_PIN_SLEW_LIMITS),--max-transition '$(word)') \
  $(foreach word,$(TILE_PIN_LOAD_LIMITS),--max-capacitance '$(word)')

# the ECO's repeaters: at most this far apart along a net's path, sized from the list so that the slew at
# each one's load stays within this figure (ps, under every pin's limit) on wires estimated from placement
ECO_SEGMENT_UM := 100
ECO_SLEW_TARGET_PS := 100
ECO_BUFFERS := BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R

# fixed thread counts, as the top's flow has them, so that runs repeat exactly
ECO_SETTINGS = threads=$(FABRIC_DRT_THREADS) slews=$(TILE_PIN_SLEW_LIMITS) loads=$(TILE_PIN_LOAD_LIMITS) \
  segment=$(ECO_SEGMENT_UM) target=$(ECO_SLEW_TARGET_PS) buffers=$(ECO_BUFFERS) \
  dont_use=$(FABRIC_DONT_USE)

define eco_hash
	@mkdir -p $(dir $@)
	@for file in $(1); do test -f $$file || { echo "$@: missing input $$file"; exit 1; }; done
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo '$(ECO_SETTINGS)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(FABRIC_BACK_END) \
  WORK_HOME=$(ECO_WORK) \
  FABRIC_OUTLINE_FILE=$(FABRIC_OUTLINE) \
  FABRIC_ABSTRACT=$(ECO_TILE_VIEWS) \
  NUM_CORES=$(FABRIC_DRT_THREADS) \
  DONT_USE_CELLS='$(FABRIC_DONT_USE)'

.PHONY: eco-tile-views eco-tile-retime eco eco-views eco-signoff eco-own-checks eco-tile-pins-before \
  eco-tile-pins eco-flat-timing eco-scan-shift eco-scan-exceptions eco-ir-own-cells eco-ir-placement eco-release \
  eco-electrical-fails check-release-hashes check-release-hashes-fails release-hashes-record handoff-views \
  handoff-record check-shield-tracks-fails eco-reports eco-reports-record FORCE

# limited views: the Liberty of each corner with the limits, the LEF as it is
$(ECO_STAMPS)/tile_views.hash: FORCE
	$(call eco_hash,$(addprefix $(ECO_TILE_SOURCE)/,hvr_tile.lef $(foreach corner,$(ECO_CORNERS),hvr_tile_$(corner).lib)) \
	  eco/limit_liberty.py)

$(ECO_TILE_VIEWS)/hvr_tile.lef: $(ECO_STAMPS)/tile_views.hash
	mkdir -p $(ECO_TILE_VIEWS)
	for corner in $(ECO_CORNERS); do \
	  python3 eco/limit_liberty.py $(ECO_TILE_SOURCE)/hvr_tile_$$corner.lib $(ECO_TILE_VIEWS)/hvr_tile_$$corner.lib \
	    --label "release 1.0's view hvr_tile_$$corner.lib" $(ECO_LIMIT_ARGS) || exit 1; \
	done
	cp $(ECO_TILE_SOURCE)/hvr_tile.lef $@

eco-tile-views: $(ECO_TILE_VIEWS)/hvr_tile.lef

# The released tile timed again, one mode and corner a session: with its closing drivers and loads (the
# reference), at each point of a sweep of the slew at every data input and of the load at every output (the
# derivation of the limits, eco/derive_limits.py), and at the limits themselves, which must pass.
ECO_RETIME_WORK := $(ECO_WORK)/tile_retime
ECO_RETIME_SESSIONS := func_slow func_fast shift_slow shift_fast
ECO_SWEEP_SLEWS_PS := 25 50 75 100 150 200 250 300 320
ECO_SWEEP_LOADS_FF := 5 10 20 40 80
ECO_RETIME_CASES := closing limits $(addprefix slew,$(ECO_SWEEP_SLEWS_PS)) $(addprefix load,$(ECO_SWEEP_LOADS_FF))
ECO_RETIME_SLEWS_closing :=
ECO_RETIME_LOADS_closing :=
ECO_RETIME_SLEWS_limits := $(TILE_PIN_SLEW_LIMITS)
ECO_RETIME_LOADS_limits := $(TILE_PIN_LOAD_LIMITS)
$(foreach figure,$(ECO_SWEEP_SLEWS_PS),$(eval ECO_RETIME_SLEWS_slew$(figure) := *=$(figure)))
$(foreach figure,$(ECO_SWEEP_LOADS_FF),$(eval ECO_RETIME_LOADS_load$(figure) := *=$(figure)))

ECO_RETIME = SIGNOFF_MODE=$(1) RETIME_CORNER=$(2) RETIME_REPORT=$(3) RETIME_SLEWS='$(4)' RETIME_LOADS='$(5)' \
  RETIME_NETLIST=$(ECO_TILE_SOURCE)/hvr_tile.v RETIME_SPEF=$(ECO_TILE_SOURCE)/hvr_tile_$(2).spef \
  RETIME_SDC=constraints/hvr_tile.sdc RETIME_LIBRARY_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
  sta -no_init -no_splash -exit -threads 1 eco/tile_retime.tcl >$(3).log 2>&1

# report of a case and session: CASE/MODE_CORNER.txt
$(ECO_RETIME_WORK)/%.txt: $(ECO_TILE_SOURCE)/hvr_tile.lef eco/tile_retime.tcl constraints/hvr_tile.sdc mk/eco.mk
	mkdir -p $(dir $@)
	$(call ECO_RETIME,$(word 1,$(subst _, ,$(notdir $*))),$(word 2,$(subst _, ,$(notdir $*))),$@.new,$(ECO_RETIME_SLEWS_$(patsubst %/,%,$(dir $*))),$(ECO_RETIME_LOADS_$(patsubst %/,%,$(dir $*)))) || true
	grep -q '^verdict' $@.new || { echo "FAIL tile re-timing $* stopped"; tail -5 $@.new.log; exit 1; }
	mv $@.new $@

ECO_RETIME_REPORTS := $(foreach case,$(ECO_RETIME_CASES),$(foreach session,$(ECO_RETIME_SESSIONS),$(ECO_RETIME_WORK)/$(case)/$(session).txt))

# the derivation's table, and the re-timing at the limits, which must pass in every session
eco-tile-retime: $(ECO_RETIME_REPORTS) eco/derive_limits.py
	python3 eco/derive_limits.py $(ECO_RETIME_WORK) --sessions $(ECO_RETIME_SESSIONS) \
	  --slews $(ECO_SWEEP_SLEWS_PS) --loads $(ECO_SWEEP_LOADS_FF) | tee $(ECO_RETIME_WORK)/derivation.txt
	@status=0; for session in $(ECO_RETIME_SESSIONS); do \
	  report=$(ECO_RETIME_WORK)/limits/$$session.txt; \
	  grep -E '^(tile|FAIL|verdict)' $$report | sed "s|^|limits $$session: |"; \
	  grep -qx 'verdict PASS' $$report || status=1; \
	done; exit $$status

# the ECO round on the released top: repeaters on the nets over a limit (first stage)
ECO_STAGE1 := $(ECO_WORK)/repeaters.odb

$(ECO_STAMPS)/eco.hash: $(ECO_TILE_VIEWS)/hvr_tile.lef FORCE
	$(call eco_hash,$(ECO_START_ODB) $(ECO_TILE_LIBS) $(ECO_TILE_GDS) $(FABRIC_CONFIG) $(FABRIC_BACK_END) \
	  constraints/hvr_fabric.sdc eco/repeaters.tcl eco/round.tcl flow/common/extract.tcl \
	  flow/fabric/pre_global_route.tcl flow/fabric/pre_final_report.tcl flow/fabric/net_names.tcl)

$(ECO_STAGE1): $(ECO_STAMPS)/eco.hash
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=6_0_extract \
	  ECO_ODB=$(ECO_START_ODB) ECO_SPEF=$(ECO_RESULTS)/start.spef >/dev/null
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/repeaters.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_ODB=$(ECO_START_ODB) ECO_SPEF=$(ECO_RESULTS)/start.spef FABRIC_SDC=$(CURDIR)/constraints/hvr_fabric.sdc \
	  ECO_SLEW_LIMITS='$(TILE_PIN_SLEW_LIMITS)' ECO_LOAD_LIMITS='$(TILE_PIN_LOAD_LIMITS)' \
	  ECO_SEGMENT_UM=$(ECO_SEGMENT_UM) ECO_SLEW_TARGET_PS=$(ECO_SLEW_TARGET_PS) ECO_BUFFERS='$(ECO_BUFFERS)' >/dev/null
	grep -E 'FLW-09(3[06]|5[3-9]|6[015-8])' $(ECO_LOGS)/6_0_eco.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_WORK)/repeaters.sdc
	cp $(ECO_RESULTS)/6_1_fill.odb $@

# Second stage: release 1.0's setup and hold margins restored by new cells alone (eco/margin.tcl), in ps as
# the session reads them with both corners loaded: setup to the goal of +13.3 ps with room, hold to the goal
# of +3.1 ps, which this session reads 0.3 ps lower than sign-off (eco-1). The session times the new cells' nets
# without wires, which read 5 ps better than sign-off after routing (eco-2).
ECO_SETUP_MARGIN_PS := 20
ECO_HOLD_MARGIN_PS := 4
ECO_SETUP_MOVES := buffer,split
ECO_SPLIT_BUFFER := BUFx4_ASAP7_75t_R
ECO_SPLIT_SPARE_PS := 80
ECO_MARGIN_SETTINGS = threads=$(FABRIC_DRT_THREADS) setup=$(ECO_SETUP_MARGIN_PS) hold=$(ECO_HOLD_MARGIN_PS) \
  moves=$(ECO_SETUP_MOVES) split=$(ECO_SPLIT_BUFFER) spare=$(ECO_SPLIT_SPARE_PS) dont_use=$(FABRIC_DONT_USE)

$(ECO_STAMPS)/margin.hash: $(ECO_STAGE1) FORCE
	@for file in $(ECO_STAGE1) eco/margin.tcl eco/round.tcl flow/common/extract.tcl constraints/hvr_fabric.sdc; do \
	  test -f $$file || { echo "$@: missing input $$file"; exit 1; }; done
	@{ sha256sum $(ECO_STAGE1) eco/margin.tcl eco/round.tcl flow/common/extract.tcl constraints/hvr_fabric.sdc \
	  | cut -d ' ' -f 1; echo '$(ECO_MARGIN_SETTINGS)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

ECO_STAGE2 := $(ECO_WORK)/margin.odb

$(ECO_STAGE2): $(ECO_STAMPS)/margin.hash
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=6_0_margin_extract \
	  ECO_ODB=$(ECO_STAGE1) ECO_SPEF=$(ECO_RESULTS)/margin_start.spef >/dev/null
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/margin.tcl RUN_LOG_NAME_STEM=6_0_margin \
	  ECO_ODB=$(ECO_STAGE1) ECO_SPEF=$(ECO_RESULTS)/margin_start.spef FABRIC_SDC=$(CURDIR)/constraints/hvr_fabric.sdc \
	  ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	  ECO_SETUP_MOVES=$(ECO_SETUP_MOVES) ECO_SPLIT_BUFFER=$(ECO_SPLIT_BUFFER) ECO_SPLIT_SPARE_PS=$(ECO_SPLIT_SPARE_PS) >/dev/null
	grep -E 'FLW-09(3[016]|51|6[5-9]|7[01])' $(ECO_LOGS)/6_0_margin.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_WORK)/margin.sdc
	cp $(ECO_RESULTS)/6_1_fill.odb $@

# Third stage: release 1.0's neighbours of the clock trunk's wires, which the first stage's routing took away,
# back as VSS wires on the same tracks (eco/shield_tracks.py chooses them, eco/shield.tcl draws them): every
# released wire of another net within ECO_SHIELD_RANGE_UM of a trunk wire, parallel to it on its layer, that
# the second stage's database no longer has. ECO_SHIELD_CLEARANCE_UM along the track from any other shape,
# ECO_SHIELD_CUT_CLEARANCE_UM from any other cut at a via to VSS, a via at most every ECO_SHIELD_VIA_PITCH_UM,
# pieces of at least ECO_SHIELD_MIN_UM. Then the final report and GDS.
ECO_SHIELD_NETS := clock_trunk_*
ECO_SHIELD_RANGE_UM := 0.32
ECO_SHIELD_CLEARANCE_UM := 0.1
ECO_SHIELD_CUT_CLEARANCE_UM := 0.1
ECO_SHIELD_MIN_UM := 1.0
ECO_SHIELD_VIA_PITCH_UM := 10
ECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_SHIELD_SETTINGS = nets=$(ECO_SHIELD_NETS) range=$(ECO_SHIELD_RANGE_UM) clearance=$(ECO_SHIELD_CLEARANCE_UM) \
  cut=$(ECO_SHIELD_CUT_CLEARANCE_UM) min=$(ECO_SHIELD_MIN_UM) via_pitch=$(ECO_SHIELD_VIA_PITCH_UM)
ECO_SHIELD_INPUTS = $(ECO_STAGE2) $(ECO_START_ODB) $(ECO_TECH_LEF) eco/shield_tracks.py eco/shield.tcl eco/write_def.tcl

$(ECO_STAMPS)/shield.hash: $(ECO_STAGE2) FORCE
	@for file in $(ECO_SHIELD_INPUTS); do test -f $$file || { echo "$@: missing input $$file"; exit 1; }; done
	@{ sha256sum $(ECO_SHIELD_INPUTS) | cut -d ' ' -f 1; echo '$(ECO_SHIELD_SETTINGS)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

$(ECO_WORK)/final.odb: $(ECO_STAMPS)/shield.hash
	mkdir -p $(ECO_REPORTS)
	ECO_ODB=$(ECO_START_ODB) ECO_DEF=$(ECO_WORK)/start.def $(FABRIC_OPENROAD) eco/write_def.tcl >/dev/null
	ECO_ODB=$(ECO_STAGE2) ECO_DEF=$(ECO_WORK)/margin.def $(FABRIC_OPENROAD) eco/write_def.tcl >/dev/null
	python3 eco/shield_tracks.py $(ECO_WORK)/start.def $(ECO_WORK)/margin.def $(ECO_WORK)/shields.txt \
	  --tech-lef $(ECO_TECH_LEF) --nets '$(ECO_SHIELD_NETS)' --range $(ECO_SHIELD_RANGE_UM) \
	  --clearance $(ECO_SHIELD_CLEARANCE_UM) --cut-clearance $(ECO_SHIELD_CUT_CLEARANCE_UM) \
	  --min-length $(ECO_SHIELD_MIN_UM) --via-pitch $(ECO_SHIELD_VIA_PITCH_UM) >$(ECO_REPORTS)/shields.txt
	cat $(ECO_REPORTS)/shields.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/shield.tcl RUN_LOG_NAME_STEM=6_0_shield \
	  ECO_ODB=$(ECO_STAGE2) ECO_SHIELDS=$(ECO_WORK)/shields.txt >/dev/null
	grep -E 'FLW-098[0-4]' $(ECO_LOGS)/6_0_shield.log
	cp $(ECO_WORK)/margin.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_WORK)/margin.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) ADDITIONAL_GDS=$(ECO_TILE_GDS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/final.gds
	cp $(ECO_RESULTS)/6_final.odb $@
	FABRIC_ODB=$@ $(FABRIC_OPENROAD) flow/fabric/net_names.tcl
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/fabric/report_timing.tcl FABRIC_ODB=$@ FABRIC_SDC=$(FABRIC_WORK)/cts.sdc \
	  FABRIC_TREE=1 FABRIC_PARASITICS=extraction FABRIC_TIMING=$(ECO_REPORTS)/final_timing.txt \
	  RUN_LOG_NAME_STEM=6_timing run >/dev/null
	grep -E '^(wns|tns|endpoints|whs)' $(ECO_REPORTS)/final_timing.txt

eco: $(ECO_WORK)/final.odb

# the corrected top's views, as the top's flow writes them, with the limited tile views
ECO_VIEWS := $(ECO_WORK)/views

$(ECO_VIEWS)/hvr_fabric.lef: $(ECO_WORK)/final.odb constraints/hvr_fabric.sdc flow/fabric/views.tcl
	mkdir -p $(ECO_VIEWS)
	for corner in slow fast typical; do \
	  $(ECO_ORFS) NUM_CORES=$(FABRIC_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/fabric/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner FABRIC_ODB=$< FABRIC_CORNER=$$corner FABRIC_VIEWS=$(ECO_VIEWS) >/dev/null || exit 1; \
	done
	cp $(ECO_WORK)/final.gds $(ECO_VIEWS)/hvr_fabric.gds
	cd $(ECO_VIEWS) && test -s hvr_fabric.v && grep -q 'PIN VDD' hvr_fabric.lef && \
	  for corner in slow fast typical; do test -s hvr_fabric_$$corner.lib && test -s hvr_fabric_$$corner.spef || exit 1; done
	$(MAKE) --no-print-directory fabric-views-sdc FABRIC_VIEWS=$(ECO_VIEWS) VIEWS_SDC_FABRIC_SOURCE=$(ECO_VIEWS) \
	  VIEWS_SDC_TILE_SOURCE=$(ECO_TILE_VIEWS) VIEWS_SDC_LOGS=$(ECO_WORK)/views_sdc

eco-views: $(ECO_VIEWS)/hvr_fabric.lef

# Hand-off views of release 1.0.1, each opening with a comment that says how it was made: the tile's LEF
# and limited Liberty, the corrected top's LEF and Liberty, and the SDC of each mode of both levels.
# make handoff-record copies them into handoff/, where sign-off's rebuilt check compares them with these.
HANDOFF_BUILT := $(ECO_WORK)/handoff
HANDOFF_FILES := hvr_tile.lef $(foreach corner,$(ECO_CORNERS),hvr_tile_$(corner).lib) hvr_tile_func.sdc hvr_tile_shift.sdc \
  hvr_fabric.lef $(foreach corner,$(ECO_CORNERS),hvr_fabric_$(corner).lib) hvr_fabric_func.sdc hvr_fabric_shift.sdc

$(HANDOFF_BUILT)/hvr_fabric.lef: $(ECO_VIEWS)/hvr_fabric.lef $(ECO_TILE_VIEWS)/hvr_tile.lef eco/handoff_header.sh
	mkdir -p $(HANDOFF_BUILT)
	$(MAKE) --no-print-directory tile-views-sdc
	eco/handoff_header.sh lef "write_abstract_lef on release 1.0's tile (flow/tile/views.tcl)" \
	  <$(ECO_TILE_VIEWS)/hvr_tile.lef >$(HANDOFF_BUILT)/hvr_tile.lef
	for corner in $(ECO_CORNERS); do \
	  cp $(ECO_TILE_VIEWS)/hvr_tile_$$corner.lib $(HANDOFF_BUILT)/ && \
	  eco/handoff_header.sh lib "write_timing_model on the corrected top (flow/fabric/views.tcl), corner $$corner" \
	    <$(ECO_VIEWS)/hvr_fabric_$$corner.lib >$(HANDOFF_BUILT)/hvr_fabric_$$corner.lib || exit 1; \
	done
	for mode in func shift; do \
	  eco/handoff_header.sh sdc "scripts/report_views_sdc.tcl on release 1.0's tile, mode $$mode" \
	    <$(TILE_VIEWS)/hvr_tile_$$mode.sdc >$(HANDOFF_BUILT)/hvr_tile_$$mode.sdc && \
	  eco/handoff_header.sh sdc "scripts/report_views_sdc.tcl on the corrected top, mode $$mode" \
	    <$(ECO_VIEWS)/hvr_fabric_$$mode.sdc >$(HANDOFF_BUILT)/hvr_fabric_$$mode.sdc || exit 1; \
	done
	eco/handoff_header.sh lef "write_abstract_lef on the corrected top (flow/fabric/views.tcl)" \
	  <$(ECO_VIEWS)/hvr_fabric.lef >$@.new && mv $@.new $@
	ls -l $(HANDOFF_BUILT)

handoff-views: $(HANDOFF_BUILT)/hvr_fabric.lef

handoff-record: handoff-views
	mkdir -p handoff
	cd $(HANDOFF_BUILT) && cp $(HANDOFF_FILES) $(CURDIR)/handoff/

# Release 1.0's stage hashes and final databases, recorded in eco/release-1.0.sha256: the ECO's addition
# must leave them as they are.
RELEASE_HASHES := eco/release-1.0.sha256
RELEASE_HASHED := $(sort $(wildcard $(abspath $(BUILD))/tile/stamps/*.hash $(abspath $(BUILD))/fabric/stamps/*.hash)) \
  $(abspath $(BUILD))/tile/final.odb $(abspath $(BUILD))/fabric/final.odb

check-release-hashes:
	scripts/check_release_hashes.sh $(RELEASE_HASHES) $(BUILD)

# a record with one stage hash changed, and one that names a missing file, must fail
check-release-hashes-fails:
	mkdir -p $(ECO_WORK)
	! scripts/check_release_hashes.sh tests/cases/release_hashes_bad.sha256 tests/cases/release_hashes_build \
	  >$(ECO_WORK)/release_hashes_fails.txt 2>&1
	grep -Fx 'FAIL fabric/stamps/route.hash: sha256 differs from release 1.0' $(ECO_WORK)/release_hashes_fails.txt
	grep -Fx 'FAIL fabric/final.odb: missing' $(ECO_WORK)/release_hashes_fails.txt
	grep -Fx 'pass tile/stamps/synth.hash' $(ECO_WORK)/release_hashes_fails.txt
	grep -Fx 'release hashes: FAIL' $(ECO_WORK)/release_hashes_fails.txt

CHECK_FAILURE_TARGETS += check-release-hashes-fails

# The shield chooser on two small cases against the kit's tech LEF: two released neighbours taken away come
# back on their tracks, the nearer one cut round another net's wire with the clearance; the two shields do
# not put their cuts side by side at a VSS stripe, so the nearer one's western piece, with no free stripe
# left, is dropped. A trunk wire that the ECO moved must fail.
SHIELD_CASE_ARGS = --tech-lef $(ECO_TECH_LEF) --nets 'clock_trunk_*' --range 0.32 --clearance 0.1 --cut-clearance 0.1 \
  --min-length 1.0 --via-pitch 10

check-shield-tracks-fails:
	mkdir -p $(ECO_WORK)
	python3 eco/shield_tracks.py tests/cases/shield_start.def tests/cases/shield_eco.def $(ECO_WORK)/shield_case.txt \
	  $(SHIELD_CASE_ARGS) >$(ECO_WORK)/shield_case.log
	grep -Fx 'wire M6 2000 9408 15000 9440 clock_trunk_root_output' $(ECO_WORK)/shield_case.txt
	grep -Fx 'via VIA56 5000 9424' $(ECO_WORK)/shield_case.txt
	grep -Fx 'wire M6 8116 9472 15000 9504 clock_trunk_root_output' $(ECO_WORK)/shield_case.txt
	grep -Fx 'via VIA56 10000 9488' $(ECO_WORK)/shield_case.txt
	test $$(grep -c '^wire\|^via' $(ECO_WORK)/shield_case.txt) -eq 4
	grep -Fx 'dropped M6 y 9.488 2.000-6.884 um: no via to VSS' $(ECO_WORK)/shield_case.log
	! python3 eco/shield_tracks.py tests/cases/shield_start.def tests/cases/shield_eco_trunk_moved.def \
	  $(ECO_WORK)/shield_case_moved.txt $(SHIELD_CASE_ARGS) >$(ECO_WORK)/shield_case_moved.log 2>&1
	grep -Fx 'FAIL trunk wire changed by the ECO: clock_trunk_root_output M6 9680 2000-15000' \
	  $(ECO_WORK)/shield_case_moved.log

CHECK_FAILURE_TARGETS += check-shield-tracks-fails

# writes the record from a build of release 1.0 (the tag v1.0), before the ECO's stages run
release-hashes-record:
	{ echo '# Release 1.0 (tag v1.0): sha256 of each stage hash and of both final databases under the build folder.'; \
	  echo '# Written by make release-hashes-record from a build whose release 1.0 stages had the inputs of tag v1.0'; \
	  echo '# (record runs/eco-1.rst); scripts/check_release_hashes.sh reads it.'; \
	  cd $(abspath $(BUILD)) && sha256sum $(patsubst $(abspath $(BUILD))/%,%,$(RELEASE_HASHED)); } >$(RELEASE_HASHES)
	cat $(RELEASE_HASHES)

# sign-off of the corrected top, with the limited tile views and the hand-off views to compare
eco-signoff: eco-views handoff-views
	signoff run signoff/hvr_fabric_eco.toml -j $(THREADS)

# The project's own checks on the corrected top: every tile pin within its limit with scan_en free (before
# the ECO on release 1.0's top, and after it), flat timing and clock insertion, scan shift through all 17
# chains, the scan exceptions' structure, the own cells' drop from the ECO's sign-off and the drop at each
# tile placement.
ECO_OWN_CHECKS := eco-tile-pins-before eco-tile-pins eco-flat-timing eco-scan-shift eco-scan-exceptions \
  eco-ir-own-cells eco-ir-placement

eco-tile-pins-before: eco-tile-views
	$(MAKE) --no-print-directory -j2 tile-pins TILE_PINS_WORK=$(ECO_WORK)/tile_pins_release \
	  TILE_PINS_TOP_VIEWS=$(FABRIC_VIEWS) TILE_PINS_TILE_VIEWS=$(ECO_TILE_VIEWS) || true

eco-tile-pins: eco-views
	$(MAKE) --no-print-directory -j2 tile-pins TILE_PINS_WORK=$(ECO_WORK)/tile_pins TILE_PINS_TOP_VIEWS=$(ECO_VIEWS) \
	  TILE_PINS_TILE_VIEWS=$(ECO_TILE_VIEWS)

eco-flat-timing: eco-views
	$(MAKE) --no-print-directory -j4 flat-timing clock-insertion FLAT_WORK=$(ECO_WORK)/flat FLAT_TOP_VIEWS=$(ECO_VIEWS)

eco-scan-shift: eco
	$(MAKE) --no-print-directory scan-shift-fabric SCAN_FABRIC_NETLIST=$(ECO_WORK)/final.odb \
	  CHECKS_SIM_WORK=$(ECO_WORK)/checks_sim

eco-scan-exceptions: eco
	$(MAKE) --no-print-directory check-scan-exceptions SCAN_EXCEPTIONS_FABRIC_ODB=$(ECO_WORK)/final.odb \
	  SCAN_EXCEPTIONS_WORK=$(ECO_WORK)/scan_exceptions

eco-ir-own-cells:
	$(MAKE) --no-print-directory ir-own-cells IR_OWN_SIGNOFF=$(abspath $(BUILD))/signoff/hvr_fabric_eco \
	  IR_OWN_WORK=$(ECO_WORK)/ir_own_cells

eco-ir-placement: eco
	$(MAKE) --no-print-directory ir-placement IR_FABRIC_ODB=$(ECO_WORK)/final.odb IR_WORK=$(ECO_WORK)/ir

eco-own-checks: $(ECO_OWN_CHECKS)

# Hand-off timing and clock reports of release 1.0.1 (make reports on the ECO's folders): the tile's sign-off,
# the ECO configuration's sign-off of the corrected top, its flat run and the clock sessions on its views.
# Name the recorded runs with ECO_REPORTS_TILE_RUN, ECO_REPORTS_FABRIC_RUN and ECO_REPORTS_FLAT_RUN.
ECO_REPORTS_TILE_RUN ?= tile-signoff
ECO_REPORTS_FABRIC_RUN ?= eco-signoff
ECO_REPORTS_FLAT_RUN ?= eco-flat
ECO_REPORTS_ARGS = REPORTS_WORK=$(ECO_WORK)/reports REPORTS_FABRIC_SIGNOFF=$(BUILD)/signoff/hvr_fabric_eco \
  REPORTS_FABRIC_CONFIGURATION=hvr_fabric_eco REPORTS_FABRIC_ODB=$(BUILD)/fabric_eco/final.odb \
  REPORTS_FLAT=$(ECO_WORK)/flat REPORTS_FABRIC_VIEWS=$(ECO_VIEWS) REPORTS_TILE_VIEWS=$(ECO_TILE_VIEWS) \
  REPORTS_TILE_RUN=$(ECO_REPORTS_TILE_RUN) REPORTS_FABRIC_RUN=$(ECO_REPORTS_FABRIC_RUN) \
  REPORTS_FLAT_RUN=$(ECO_REPORTS_FLAT_RUN)

eco-reports:
	$(MAKE) --no-print-directory reports $(ECO_REPORTS_ARGS)

eco-reports-record:
	$(MAKE) --no-print-directory reports-record $(ECO_REPORTS_ARGS)

# release 1.0.1 after release 1.0: the hash check, the ECO's sign-off and its own checks
eco-release: check-release-hashes eco-signoff
	$(MAKE) --no-print-directory eco-own-checks

# Electrical check alone on release 1.0's final database with the limited views and the released SDC: it
# must fail at tile 0's scan_in pins at the Liberty's figure. A second run, with views whose load limit is
# below the largest load that release 1.0's top puts on a tile output (make eco-tile-pins-before), must
# fail at that pin. Each run has its own folder under build/signoff.
ECO_ELECTRICAL_LOAD_PROBE_FF := 20

eco-electrical-fails: eco-tile-views
	mkdir -p $(ECO_WORK)/tile_views_load_probe
	for corner in $(ECO_CORNERS); do \
	  python3 eco/limit_liberty.py $(ECO_TILE_SOURCE)/hvr_tile_$$corner.lib $(ECO_WORK)/tile_views_load_probe/hvr_tile_$$corner.lib \
	    --label "release 1.0's view hvr_tile_$$corner.lib, load limit probe" \
	    --max-capacitance '*=$(ECO_ELECTRICAL_LOAD_PROBE_FF)' || exit 1; \
	done
	cp $(ECO_TILE_SOURCE)/hvr_tile.lef $(ECO_WORK)/tile_views_load_probe/
	signoff run signoff/hvr_fabric_eco.toml --only electrical -D top=build/fabric -D tile_views=build/fabric_eco/tile_views \
	  -j 2 --out $(BUILD)/signoff/eco_electrical_release >$(ECO_WORK)/eco_electrical_release.txt 2>&1 || true
	signoff run signoff/hvr_fabric_eco.toml --only electrical -D top=build/fabric \
	  -D tile_views=build/fabric_eco/tile_views_load_probe -j 2 --out $(BUILD)/signoff/eco_electrical_load \
	  >$(ECO_WORK)/eco_electrical_load.txt 2>&1 || true
	python3 scripts/eco_electrical_items.py $(BUILD)/signoff/eco_electrical_release/report.json \
	  --expect 'gen_tile\\?\[0\\?\]\.tile/scan_in' ; \
	status=$$?; python3 scripts/eco_electrical_items.py $(BUILD)/signoff/eco_electrical_load/report.json \
	  --expect '(?i)capacit'; exit $$(( status + $$? ))

FORCE:
