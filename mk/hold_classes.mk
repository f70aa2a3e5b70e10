HOLD_WORK := $(abspath $(BUILD))/hold_classes
HOLD_FAST_LIBS = $(filter-out %_250407.lib.gz,$(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_FF_nldm_2*.lib*)))

# each level's final database and the sign-off run that extracted it and read its power
HOLD_TILE_ODB ?= $(abspath $(BUILD))/tile/final.odb
HOLD_TILE_SIGNOFF ?= $(abspath $(BUILD))/signoff/hvr_tile
HOLD_FABRIC_ODB ?= $(abspath $(BUILD))/fabric/final.odb
HOLD_FABRIC_SIGNOFF ?= $(abspath $(BUILD))/signoff/hvr_fabric
HOLD_FABRIC_TILE_LIB ?= $(abspath $(BUILD))/tile/views/hvr_tile_fast.lib

.PHONY: hold-classes hold-classes-tile hold-classes-fabric check-hold-classes-fails

hold-classes: hold-classes-tile hold-classes-fabric

define hold_classes_run
	mkdir -p $(HOLD_WORK)
	test -s $(2)/parasitics/FF.spef && test -s $(2)/power/instances.tsv
	HOLD_LIBS='$(HOLD_FAST_LIBS) $(4)' HOLD_LEVEL=$(3) HOLD_ODB=$(1) HOLD_SPEF=$(2)/parasitics/FF.spef \
	  HOLD_SDC=$(CURDIR)/constraints/hvr_$(3).sdc HOLD_POWER=$(2)/power/instances.tsv HOLD_TABLE=$(HOLD_WORK)/$(3).tsv \
	  openroad -exit -no_init -threads 2 scripts/hold_classes.tcl >$(HOLD_WORK)/$(3).log 2>&1 \
	  || { tail -5 $(HOLD_WORK)/$(3).log; exit 1; }
	python3 scripts/hold_classes_summary.py $(HOLD_WORK)/$(3).tsv --level $(3) \
	  --power-mw $$(python3 -c "import json; print(json.load(open('$(2)/report.json'))['figures']['power_mw'])") \
	  --buffers $$(grep -c '^hold[0-9]' $(2)/power/instances.tsv) | tee $(HOLD_WORK)/$(3)_summary.txt
endef

hold-classes-tile:
	$(call hold_classes_run,$(HOLD_TILE_ODB),$(HOLD_TILE_SIGNOFF),tile,)

hold-classes-fabric:
	$(call hold_classes_run,$(HOLD_FABRIC_ODB),$(HOLD_FABRIC_SIGNOFF),fabric,$(HOLD_FABRIC_TILE_LIB))

# a table with a row short of the database's count, or an unparsed delay, must fail
check-hold-classes-fails:
	mkdir -p $(HOLD_WORK)
	! python3 scripts/hold_classes_summary.py tests/cases/hold_classes_bad.tsv --level tile --power-mw 30 \
	  --buffers 4 >$(HOLD_WORK)/fails_count.txt 2>&1
	grep -F 'tests/cases/hold_classes_bad.tsv: 3 rows for 4 hold buffers' $(HOLD_WORK)/fails_count.txt
	! python3 scripts/hold_classes_summary.py tests/cases/hold_classes_bad.tsv --level tile --power-mw 30 \
	  >$(HOLD_WORK)/fails_number.txt 2>&1
	grep -F 'tests/cases/hold_classes_bad.tsv: hold3 has no number in buffer_ps' $(HOLD_WORK)/fails_number.txt

CHECK_FAILURE_TARGETS += check-hold-classes-fails
