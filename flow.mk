FLOW_DIR ?= build/flow
KIT_DIR ?= build/kit
FLOW_THREADS ?= 8
RTL_FILES ?= $(shell sed -e 's/#.*//' rtl/files.f)
YOSYS ?= yosys
OPENROAD ?= openroad

# A stage is redone when the content of one of its sources changes, not its date, so that a build folder
# kept across checkouts stays valid. Each source stands for a checksum stamp under build/stamps, which
# is rewritten only when the checksum changes; a new stamp takes the source's own date.
STAMP_DIR ?= build/stamps
src = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@if [ ! -f $@ ]; then md5sum $* >$@ && touch -r $* $@; \
	else md5sum $* >$@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }; fi

.PHONY: FORCE
FORCE:

FLOW_ENV = KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp
FLOW_COMMON = $(call src,flow/kit.tcl flow/settings.tcl) $(KIT_DIR)/macros.txt
CONSTRAINTS = $(call src,$(wildcard constraints/murex_dma.*.sdc))

# one stage: its log, its time and peak memory, and the log's tail when it fails
define stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(3) /usr/bin/time -f "$(1) %e s %M kB" -a -o $(FLOW_DIR)/logs/times.txt \
		$(2) >$(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/times.txt
endef

.PHONY: setup synth floorplan place flow-ci flow-check flow-tests

setup: $(KIT_DIR)/macros.txt

$(KIT_DIR)/macros.txt: $(call src,flow/setup.sh flow/withdrawn_macros.txt)
	KIT_DIR=$(KIT_DIR) sh flow/setup.sh

synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.v: $(call src,flow/synth.tcl rtl/files.f $(RTL_FILES)) $(KIT_DIR)/macros.txt
	$(call stage,synth,$(YOSYS) -c flow/synth.tcl,RTL_FILES="$(RTL_FILES)")
	scripts/check_withdrawn $@

floorplan: $(FLOW_DIR)/pdn.odb

$(FLOW_DIR)/floorplan.odb: $(call src,flow/floorplan.tcl pins/murex_dma.pins) $(FLOW_COMMON) $(FLOW_DIR)/synth.v
	$(call stage,floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(FLOW_DIR)/scan.odb: $(call src,flow/scan.tcl) $(FLOW_COMMON) $(FLOW_DIR)/floorplan.odb
	$(call stage,scan,$(OPENROAD) -no_init -exit flow/scan.tcl)

$(FLOW_DIR)/pdn.odb: $(call src,flow/pdn.tcl) $(FLOW_COMMON) $(FLOW_DIR)/scan.odb
	$(call stage,pdn,$(OPENROAD) -no_init -exit flow/pdn.tcl)

$(FLOW_DIR)/global_place.odb: $(call src,flow/global_place.tcl) $(FLOW_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/pdn.odb
	$(call stage,global_place,$(OPENROAD) -no_init -exit flow/global_place.tcl)

$(FLOW_DIR)/stitch.odb: $(call src,flow/stitch.tcl flow/scan_common.tcl) $(FLOW_COMMON) $(FLOW_DIR)/global_place.odb
	$(call stage,stitch,$(OPENROAD) -no_init -exit flow/stitch.tcl)

place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/place.odb: $(call src,flow/place.tcl flow/spares.tcl flow/mirror.tcl scripts/layout_image.py) $(FLOW_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/stitch.odb
	$(call stage,place,$(OPENROAD) -no_init -exit flow/place.tcl)


# CI: through global placement and scan stitching, with both modes' constraints and the floorplan targets
flow-ci: $(FLOW_DIR)/stitch.odb
	$(call stage,ci_func,$(OPENROAD) -no_init -exit flow/ci_check.tcl,CHECK_DB=$(FLOW_DIR)/stitch.odb CHECK_MODE=func)
	@grep "^flow-ci:" $(FLOW_DIR)/logs/ci_func.log
	$(call stage,ci_shift,$(OPENROAD) -no_init -exit flow/ci_check.tcl,CHECK_DB=$(FLOW_DIR)/stitch.odb CHECK_MODE=shift)
	@grep "^flow-ci:" $(FLOW_DIR)/logs/ci_shift.log
	$(call stage,check_floorplan,$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl,CHECK_DB=$(FLOW_DIR)/stitch.odb)
	@grep "^check_floorplan:" $(FLOW_DIR)/logs/check_floorplan.log

# the placed design against the floorplan and scan targets
flow-check: $(CHECK_DB)
	$(call stage,check_floorplan,$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl,CHECK_DB=$(CHECK_DB) SCAN_CHAINS=$(CHECK_CHAINS))
	@grep "^check_floorplan:" $(FLOW_DIR)/logs/check_floorplan.log

# the flow's own checks must fail on their bad inputs
flow-tests: $(FLOW_DIR)/stitch.odb
	@if scripts/check_withdrawn tests/cases/flow_withdrawn_bad.v; then \
		echo "flow-tests: check_withdrawn passed a netlist with a withdrawn shape" >&2; exit 1; fi
	@if $(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/stitch.odb FLOW_SETTINGS=tests/cases/flow_settings_bad.tcl \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl >$(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; then \
		echo "flow-tests: check_floorplan passed bad settings" >&2; exit 1; fi
	@grep "^check_floorplan: FAIL" $(FLOW_DIR)/logs/check_floorplan_bad.log
	@echo "flow-tests: both checks fail on their bad inputs"
