FLOW_DIR ?= build/flow
KIT_DIR ?= build/kit
CHECKS_DIR ?= build/checks
OPENROAD ?= openroad

# the latest layout database unless one is named
CHECK_DB ?= $(firstword $(wildcard $(FLOW_DIR)/eco_vt/final.odb $(FLOW_DIR)/final.odb $(FLOW_DIR)/route.odb $(FLOW_DIR)/cts.odb) $(FLOW_DIR)/place.odb)
CHECK_NETLIST = $(CHECKS_DIR)/$(notdir $(basename $(CHECK_DB))).v
CHECK_MODELS = $(CHECKS_DIR)/cells.v tb/models/fakeram7_128x64.sv tb/models/fakeregfile_64x64.sv
# the chains as stitched before the tree, or as ordered again after it
CHECK_CHAINS = $(if $(filter stitch place global_place,$(notdir $(basename $(CHECK_DB)))),$(FLOW_DIR)/scan_chains.txt,$(FLOW_DIR)/scan_chains_cts.txt)

.PHONY: scan-flush reset-xsim vt-mix withdrawn spare-cells own-checks checks-tests

# what the sign-off command does not measure
own-checks: scan-flush reset-xsim vt-mix withdrawn flow-check spare-cells

# simulation models of the kit cells, from the typical Liberty of the flavours in use (RVT for the hold ECO)
$(CHECKS_DIR)/cells.v: $(call src,scripts/cell_models.py checks.mk) $(KIT_DIR)/macros.txt
	@mkdir -p $(CHECKS_DIR)/rvt
	for group in AO INVBUF OA SIMPLE; do \
		gzip -dc $$(ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${group}_RVT_TT_nldm_2*.lib.gz | head -1) \
			>$(CHECKS_DIR)/rvt/asap7sc7p5t_$${group}_RVT_TT.lib || exit 1; \
	done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(CHECKS_DIR)/rvt/asap7sc7p5t_SEQ_RVT_TT.lib
	python3 scripts/cell_models.py $@ $(KIT_DIR)/lib/asap7sc7p5t_*_LVT_TT.lib $(KIT_DIR)/lib/asap7sc7p5t_*_SLVT_TT.lib \
		$(CHECKS_DIR)/rvt/asap7sc7p5t_*_RVT_TT.lib

$(CHECK_NETLIST): $(call src,scripts/write_netlist.tcl) $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$@ $(OPENROAD) -no_init -exit scripts/write_netlist.tcl >$(CHECKS_DIR)/write_netlist.log 2>&1 \
		|| { tail -20 $(CHECKS_DIR)/write_netlist.log; exit 1; }
	@grep "^write_netlist:" $(CHECKS_DIR)/write_netlist.log

scan-flush: $(CHECK_NETLIST) $(CHECK_MODELS)
	set -o pipefail; python3 scripts/scan_flush.py $(CHECKS_DIR)/scan_flush $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_MODELS) \
		| tee $(CHECKS_DIR)/scan_flush.txt

reset-xsim: $(FLOW_DIR)/synth.v $(CHECK_NETLIST) $(CHECK_MODELS)
	set -o pipefail; python3 scripts/reset_xsim.py $(CHECKS_DIR)/reset_xsim_synth $(FLOW_DIR)/synth.v $(CHECK_MODELS) \
		| tee $(CHECKS_DIR)/reset_xsim_synth.txt
	set -o pipefail; python3 scripts/reset_xsim.py $(CHECKS_DIR)/reset_xsim_layout $(CHECK_NETLIST) $(CHECK_MODELS) \
		| tee $(CHECKS_DIR)/reset_xsim_layout.txt

vt-mix: $(CHECK_NETLIST)
	set -o pipefail; python3 scripts/vt_mix.py $(CHECK_NETLIST) | tee $(CHECKS_DIR)/vt_mix.txt

withdrawn: $(CHECK_NETLIST)
	scripts/check_withdrawn $(CHECK_NETLIST)

# the spare cells by group and their distance to the registers of their unit (the plan, section Spare cells)
spare-cells: $(call src,scripts/spare_cells.tcl flow/spares.tcl) $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -exit scripts/spare_cells.tcl 2>&1 \
		| grep "^spare_cells:" | tee $(CHECKS_DIR)/spare_cells.txt

# each check must fail on its bad input, with its own verdict rather than a crash
checks-tests: $(FLOW_DIR)/synth.v $(CHECK_NETLIST) $(CHECK_MODELS)
	sh tests/cases/checks_broken_chain.sh $(CHECK_NETLIST) $(CHECKS_DIR)/broken_chain.v
	! python3 scripts/scan_flush.py $(CHECKS_DIR)/scan_flush_bad $(CHECKS_DIR)/broken_chain.v $(CHECK_CHAINS) $(CHECK_MODELS) \
		>$(CHECKS_DIR)/scan_flush_bad.txt
	grep "^scan_flush: FAIL .* chains do not shift" $(CHECKS_DIR)/scan_flush_bad.txt
	sh tests/cases/checks_reset_cut.sh $(FLOW_DIR)/synth.v $(CHECKS_DIR)/reset_cut.v
	! python3 scripts/reset_xsim.py $(CHECKS_DIR)/reset_xsim_bad $(CHECKS_DIR)/reset_cut.v $(CHECK_MODELS) >$(CHECKS_DIR)/reset_xsim_bad.txt
	grep "^reset_xsim: FAIL .* outputs unknown after reset" $(CHECKS_DIR)/reset_xsim_bad.txt
	! python3 scripts/reset_xsim.py --orders=core_then_ring $(CHECKS_DIR)/reset_xsim_order $(FLOW_DIR)/synth.v $(CHECK_MODELS) \
		>$(CHECKS_DIR)/reset_xsim_order.txt
	grep "^reset_xsim: FAIL .* outputs unknown after reset.* in orders core_then_ring " $(CHECKS_DIR)/reset_xsim_order.txt
	! python3 scripts/vt_mix.py tests/cases/checks_vt_heavy.v >$(CHECKS_DIR)/vt_mix_bad.txt
	grep "^vt_mix: FAIL SLVT" $(CHECKS_DIR)/vt_mix_bad.txt
	python3 scripts/hold_missed.py tests/cases/hold_missed_report.json
	python3 scripts/hold_missed.py tests/cases/hold_met_report.json; test $$? = 1
	python3 scripts/hold_missed.py tests/cases/no_report.json; test $$? = 2
	! CHECK_DB=$(FLOW_DIR)/stitch.odb $(OPENROAD) -no_init -exit scripts/spare_cells.tcl >$(CHECKS_DIR)/spare_cells_bad.txt 2>&1
	grep "^spare_cells: FAIL no spare cells" $(CHECKS_DIR)/spare_cells_bad.txt
	! KIT_DIR=$(KIT_DIR) FLOW_THREADS=4 SLEW_DB=$(CHECK_DB) SLEW_REPORT=$(CHECKS_DIR)/clock_slew_bad.rpt SLEW_WIRES=extract SLEW_LIMIT=20 \
		$(OPENROAD) -no_init -exit flow/clock_slew.tcl >$(CHECKS_DIR)/clock_slew_bad.txt 2>&1
	grep "^clock_slew: FAIL" $(CHECKS_DIR)/clock_slew_bad.txt
	@echo "checks-tests: scan_flush, reset_xsim, vt_mix, spare_cells and clock_slew fail on their bad inputs, and hold_missed tells a miss, a pass and no report apart"
