FLOW_HOME ?= /opt/orfs/flow
IR_WORK := $(abspath $(BUILD))/ir
IR_PLATFORM = $(FLOW_HOME)/platforms/asap7

# the routed levels by default; before the top is routed, for example
# make ir-placement IR_FABRIC_ODB=build/fabric/placed.odb
IR_FABRIC_ODB ?= $(abspath $(BUILD))/fabric/final.odb
IR_TILE_ODB ?= $(abspath $(BUILD))/tile/final.odb
IR_TILE_SOURCES := signoff/hvr_tile_sources.toml

# 1.25 times the peak workload's power, against 3% of the 0.7 V supply for the two levels together
IR_SCALE := 1.25
IR_SUPPLY_VOLTS := 0.7
IR_LIMIT_PCT ?= 3

IR_THREADS := 4
IR_OPENROAD = openroad -exit -no_init -threads $(IR_THREADS)
# the drop analyses draw their maps, so they run with the GUI off screen
IR_OPENROAD_GUI = openroad -exit -no_init -no_splash -gui -threads $(IR_THREADS)
IR_TOTALS = tclsh scripts/ir_placement_totals.tcl

# the trace's scopes: the bench's wrapper, the fabric, and tile 0, which is simulated as its netlist
IR_FABRIC_SCOPE := hvr_fabric_power_tb/bench/dut
IR_TILE_SCOPE := hvr_fabric_power_tb/bench/dut/gen_tile\[0\].tile

IR_BENCH := tb/hvr_fabric_power_tb.sv tb/hvr_fabric_tb.sv tb/hvr_model.sv scripts/ir_workload_vcd.py scripts/scan_shift.py
IR_POWER_SCRIPT := flow/fabric/ir_power.tcl
IR_DROP_SCRIPTS := flow/fabric/ir_common.tcl flow/fabric/ir_tile.tcl flow/fabric/ir_feeds.tcl flow/fabric/ir_placement.tcl \
  flow/fabric/bump_sources.tcl

.PHONY: ir-placement ir-placement-maps check-ir-placement-fails FORCE

# The databases are inputs, never targets, so that no stale stage of either level's flow is rebuilt from
# here. A stage below reruns when the content of the databases or of the feed points changes.
$(IR_WORK)/inputs.hash: FORCE
	@mkdir -p $(dir $@)
	@for file in $(IR_FABRIC_ODB) $(IR_TILE_ODB) $(IR_TILE_SOURCES); do \
	  test -f $$file || { echo "ir-placement: missing input $$file"; exit 1; }; done
	@sha256sum $(IR_FABRIC_ODB) $(IR_TILE_ODB) $(IR_TILE_SOURCES) | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

ir-placement: $(IR_WORK)/fabric_result.txt $(IR_WORK)/tile_result.txt
	$(IR_TOTALS) $(IR_WORK)/tile_result.txt $(IR_WORK)/fabric_result.txt $(IR_SUPPLY_VOLTS) $(IR_LIMIT_PCT) $(IR_SCALE) \
	  >$(IR_WORK)/totals.txt; status=$$?; cat $(IR_WORK)/totals.txt; exit $$status

ir-placement-maps: $(IR_WORK)/fabric_result.txt
	ls $(IR_WORK)/maps/fabric_ir_VDD.png $(IR_WORK)/maps/fabric_ir_VSS.png $(IR_WORK)/maps/tile_ir_VDD.png \
	  $(IR_WORK)/maps/tile_ir_VSS.png

# the peak workload on the fabric's netlist with tile 0 as its routed netlist, traced over its window
$(IR_WORK)/workload.vcd: $(IR_WORK)/inputs.hash $(IR_BENCH)
	python3 scripts/ir_workload_vcd.py --fabric $(IR_FABRIC_ODB) --tile $(IR_TILE_ODB) --work $(IR_WORK)/sim \
	  --vcd $@ --platform $(IR_PLATFORM) --threads $(IR_THREADS)

# each cell's power at the typical corner from that trace
$(IR_WORK)/fabric_power.txt: $(IR_WORK)/workload.vcd $(IR_POWER_SCRIPT)
	IR_ODB=$(IR_FABRIC_ODB) IR_VCD=$< IR_VCD_SCOPE='$(IR_FABRIC_SCOPE)' \
	  IR_POWER_OUT=$@.new PLATFORM_DIR=$(IR_PLATFORM) \
	  $(IR_OPENROAD) $(IR_POWER_SCRIPT) >$(IR_WORK)/fabric_power.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(IR_WORK)/fabric_power.log; exit 1; }
	grep -E '^(activity|total power)' $(IR_WORK)/fabric_power.log
	mv $@.new $@

$(IR_WORK)/tile_power.txt: $(IR_WORK)/workload.vcd $(IR_POWER_SCRIPT)
	IR_ODB=$(IR_TILE_ODB) IR_VCD=$< IR_VCD_SCOPE='$(IR_TILE_SCOPE)' \
	  IR_POWER_OUT=$@.new PLATFORM_DIR=$(IR_PLATFORM) \
	  $(IR_OPENROAD) $(IR_POWER_SCRIPT) >$(IR_WORK)/tile_power.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(IR_WORK)/tile_power.log; exit 1; }
	grep -E '^(activity|total power)' $(IR_WORK)/tile_power.log
	mv $@.new $@

# the tile's own drop, fed at the crossings of the top's M7 straps over its M6 straps
$(IR_WORK)/tile_result.txt: $(IR_WORK)/tile_power.txt $(IR_DROP_SCRIPTS)
	mkdir -p $(IR_WORK)/maps
	rm -f $(IR_WORK)/maps/tile_*.png
	IR_TILE_ODB=$(IR_TILE_ODB) IR_TILE_POWER=$< IR_TILE_SOURCES=$(IR_TILE_SOURCES) IR_SCALE=$(IR_SCALE) \
	  IR_SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) IR_WORK=$(IR_WORK) IR_TILE_RESULT=$@.new \
	  IR_TILE_SHARES=$(IR_WORK)/tile_shares.txt IR_MAPS=$(IR_WORK)/maps PLATFORM_DIR=$(IR_PLATFORM) \
	  QT_QPA_PLATFORM=offscreen $(IR_OPENROAD_GUI) flow/fabric/ir_tile.tcl >$(IR_WORK)/tile_drop.log 2>&1 \
	  || { grep -E '^(FAIL|Error|\[ERROR)' $(IR_WORK)/tile_drop.log; exit 1; }
	mv $@.new $@
	cat $@

# the top's drop with the tiles' currents at their feed points, fed at the bump landings, and its maps
$(IR_WORK)/fabric_result.txt: $(IR_WORK)/fabric_power.txt $(IR_WORK)/tile_result.txt $(IR_DROP_SCRIPTS)
	mkdir -p $(IR_WORK)/sources $(IR_WORK)/maps
	rm -f $(IR_WORK)/maps/fabric_*.png
	FABRIC_ODB=$(IR_FABRIC_ODB) FABRIC_SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) \
	  FABRIC_SOURCES_TOML=$(IR_WORK)/sources/power_sources.toml FABRIC_SOURCES_DIR=$(IR_WORK)/sources \
	  $(IR_OPENROAD) flow/fabric/bump_sources.tcl >$(IR_WORK)/sources.log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(IR_WORK)/sources.log; exit 1; }
	IR_FABRIC_ODB=$(IR_FABRIC_ODB) IR_TILE_SHARES=$(IR_WORK)/tile_shares.txt IR_FEEDS_ODB=$(IR_WORK)/fabric_feeds.odb \
	  IR_FEEDS_POWER=$(IR_WORK)/feeds_power.txt \
	  $(IR_OPENROAD) flow/fabric/ir_feeds.tcl >$(IR_WORK)/feeds.log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(IR_WORK)/feeds.log; exit 1; }
	IR_FEEDS_ODB=$(IR_WORK)/fabric_feeds.odb IR_FABRIC_POWER=$< IR_FEEDS_POWER=$(IR_WORK)/feeds_power.txt \
	  IR_SOURCES_DIR=$(IR_WORK)/sources IR_SCALE=$(IR_SCALE) IR_SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS) IR_WORK=$(IR_WORK) \
	  IR_FABRIC_RESULT=$@.new IR_MAPS=$(IR_WORK)/maps PLATFORM_DIR=$(IR_PLATFORM) QT_QPA_PLATFORM=offscreen \
	  $(IR_OPENROAD_GUI) flow/fabric/ir_placement.tcl \
	  >$(IR_WORK)/fabric_drop.log 2>&1 || { grep -E '^(FAIL|Error|\[ERROR)' $(IR_WORK)/fabric_drop.log; exit 1; }
	mv $@.new $@
	cat $@

# a tile placement over the limit, a missing tile drop and an unread line must fail
check-ir-placement-fails:
	mkdir -p $(IR_WORK)
	! $(IR_TOTALS) tests/cases/ir_placement_tile_bad.txt tests/cases/ir_placement_fabric_bad.txt 0.7 3 1.25 \
	  >$(IR_WORK)/check_fails.txt 2>&1
	grep -F 'FAIL tile7 VSS: 21.35 mV, 3.05% of the supply, above 3.00%' $(IR_WORK)/check_fails.txt
	grep -F 'FAIL tile3 VDD: no drop of the top' $(IR_WORK)/check_fails.txt
	grep -F "unread line 'tile4 VDD 4.1 mV'" $(IR_WORK)/check_fails.txt
	grep -F 'ir_placement: FAIL' $(IR_WORK)/check_fails.txt

CHECK_FAILURE_TARGETS += check-ir-placement-fails
