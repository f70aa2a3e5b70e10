FLOW_HOME ?= /opt/orfs/flow
CHECKS_SIM_WORK := $(abspath $(BUILD))/checks_sim
CHECKS_SIM_THREADS := 3
CHECKS_SIM_PLATFORM = $(FLOW_HOME)/platforms/asap7

# the routed netlists by default; until routing, for example make scan-shift SCAN_NETLIST=build/tile/detail_placed.odb
SCAN_NETLIST ?= $(abspath $(BUILD))/tile/final.odb
SCAN_FABRIC_NETLIST ?= $(abspath $(BUILD))/fabric/final.odb
SCAN_FABRIC_TILE ?= $(SCAN_NETLIST)

# the failing case edits whichever tile netlist exists, so that it needs no run of the flow
SCAN_FAILS_NETLIST ?= $(firstword $(wildcard $(SCAN_NETLIST) $(abspath $(BUILD))/tile/detail_placed.odb) $(abspath $(BUILD))/tile/placed.odb)

SCAN_SHIFT = python3 scripts/scan_shift.py --platform $(CHECKS_SIM_PLATFORM) --threads $(CHECKS_SIM_THREADS)

.PHONY: reset-four-state check-reset-four-state-fails scan-shift scan-shift-fabric check-scan-shift-fails \
  check-scan-shift-fabric-fails

# no control output unknown after resets of minimum length, in Icarus
reset-four-state:
	CELL_MODEL=$(ASAP7_CELL_MODEL) scripts/reset_four_state.sh $(CHECKS_SIM_WORK)/reset

# a fabric whose counters lose their reset must fail
check-reset-four-state-fails:
	mkdir -p $(CHECKS_SIM_WORK)
	! CELL_MODEL=$(ASAP7_CELL_MODEL) scripts/reset_four_state.sh $(CHECKS_SIM_WORK)/reset_fails \
	  tests/cases/reset_counter_unreset.patch >$(CHECKS_SIM_WORK)/reset_fails.txt 2>&1
	grep -F 'read of COUNT_LO 0 (100) returned xxxxxxxx' $(CHECKS_SIM_WORK)/reset_fails.txt
	grep -F 'reset_four_state: FAIL in fabric' $(CHECKS_SIM_WORK)/reset_fails.txt

CHECK_FAILURE_TARGETS += check-reset-four-state-fails

# a pattern shifted through every chain with scan_en high
scan-shift:
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --top hvr_tile --chains 16 --clocks clk --work $(CHECKS_SIM_WORK)/scan_tile

scan-shift-fabric:
	$(SCAN_SHIFT) --netlist $(SCAN_FABRIC_NETLIST) --block $(SCAN_FABRIC_TILE) --top hvr_fabric --chains 17 \
	  --clocks clk,hclk --chain-clock 16=hclk --work $(CHECKS_SIM_WORK)/scan_fabric

# a tile netlist with one scan input tied low must fail, in the trace and in the shift
check-scan-shift-fails:
	mkdir -p $(CHECKS_SIM_WORK)
	! $(SCAN_SHIFT) --netlist $(SCAN_FAILS_NETLIST) --edit tests/cases/scan_si_tied.sed --top hvr_tile --chains 16 \
	  --clocks clk --work $(CHECKS_SIM_WORK)/scan_fails >$(CHECKS_SIM_WORK)/scan_fails.txt 2>&1
	grep -E 'FAIL chain [0-9]+ of hvr_tile ends at net .* after [0-9]+ flops' $(CHECKS_SIM_WORK)/scan_fails.txt
	grep -E 'scan flops of hvr_tile are on no chain' $(CHECKS_SIM_WORK)/scan_fails.txt
	grep -E 'pattern not found at the output' $(CHECKS_SIM_WORK)/scan_fails.txt
	grep -F 'scan_shift: FAIL' $(CHECKS_SIM_WORK)/scan_fails.txt

CHECK_FAILURE_TARGETS += check-scan-shift-fails

# A fabric netlist whose hclk chain is cut at a synchronizer's second stage must fail. It needs the placed
# fabric database, which CI does not build, so it is not among the failure cases that CI runs.
check-scan-shift-fabric-fails:
	mkdir -p $(CHECKS_SIM_WORK)
	! $(SCAN_SHIFT) --netlist $(SCAN_FABRIC_NETLIST) --block $(SCAN_FABRIC_TILE) \
	  --edit tests/cases/scan_fabric_chain_cut.sed --top hvr_fabric --chains 17 --clocks clk,hclk \
	  --chain-clock 16=hclk --work $(CHECKS_SIM_WORK)/scan_fabric_fails >$(CHECKS_SIM_WORK)/scan_fabric_fails.txt 2>&1
	grep -E 'FAIL chain 16 of hvr_fabric ends at net .* after [0-9]+ flops' $(CHECKS_SIM_WORK)/scan_fabric_fails.txt
	grep -E 'scan flops of hvr_fabric are on no chain' $(CHECKS_SIM_WORK)/scan_fabric_fails.txt
	grep -E 'hvr_fabric chain 16: FAIL.*pattern not found at the output' $(CHECKS_SIM_WORK)/scan_fabric_fails.txt
	grep -F 'scan_shift: FAIL' $(CHECKS_SIM_WORK)/scan_fabric_fails.txt
