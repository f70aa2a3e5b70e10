# Share of the SLVT flavour among the fabric's placed cells, the top's own and each tile instance's, from the
# views' netlists (scripts/vt_share.py), against the specification's 32%.
VT_SHARE_TOP_NETLIST ?= $(abspath $(BUILD))/fabric/views/hvr_fabric.v
VT_SHARE_TILE_NETLIST ?= $(abspath $(BUILD))/tile/views/hvr_tile.v
VT_SHARE_WORK := $(BUILD)/vt_share

.PHONY: vt-share check-vt-share-fails

vt-share:
	python3 scripts/vt_share.py $(VT_SHARE_TOP_NETLIST) --block hvr_tile=$(VT_SHARE_TILE_NETLIST) --max-slvt-pct 32

# a level whose blocks bring it to 50% SLVT must fail, and so must a block that is not named
check-vt-share-fails:
	mkdir -p $(VT_SHARE_WORK)
	! python3 scripts/vt_share.py tests/cases/vt_share_top.v --block vt_share_block=tests/cases/vt_share_block.v \
	  --max-slvt-pct 32 >$(VT_SHARE_WORK)/case.txt
	grep -Fx 'SLVT: 5 of 10 cells, 50.000%' $(VT_SHARE_WORK)/case.txt
	grep -Fx 'FAIL SLVT share 50.000% above 32.0%' $(VT_SHARE_WORK)/case.txt
	! python3 scripts/vt_share.py tests/cases/vt_share_top.v --max-slvt-pct 32 >$(VT_SHARE_WORK)/case_unnamed.txt
	grep -F 'FAIL the check could not run: tests/cases/vt_share_top.v: 2 instances of neither a cell nor a named block' \
	  $(VT_SHARE_WORK)/case_unnamed.txt

CHECK_FAILURE_TARGETS += check-vt-share-fails
