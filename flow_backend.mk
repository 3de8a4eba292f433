# Detailed routing repeats exactly only at a fixed thread count, so the back end pins its own.
BACKEND_THREADS ?= 14
# detailed routing stops after this many iterations, clean or not
ROUTE_ITERATIONS ?= 12
BACKEND_ENV = FLOW_THREADS=$(BACKEND_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) PYTHON_EXE=$(PYTHON_EXE)
BACKEND_COMMON = $(FLOW_COMMON) $(CONSTRAINTS) $(call src,flow/clock_report.tcl flow/mirror.tcl)

# The clock-pin slew at TT against the plan's leaf target (the plan, section Clock structure), after the
# tree on estimated wires and after routing and finishing on extracted ones. A stage whose layout reads
# over it has its output set aside as FILE.over_target, and the flow stops.
# $(1) stage, $(2) database, $(3) estimate or extract, $(4) target in ps, $(5) the stage's output
CTS_SLEW_TARGET ?= 44
LEAF_SLEW_TARGET ?= 54
define clock_slew
	@echo "flow: $(1)_slew"
	@$(FLOW_ENV) $(BACKEND_ENV) FLOW_THREADS=4 SLEW_DB=$(2) SLEW_REPORT=$(FLOW_DIR)/reports/$(1)_clock_slew.rpt \
		SLEW_WIRES=$(3) SLEW_LIMIT=$(4) /usr/bin/time -f "$(1)_slew %e s %M kB" -a -o $(FLOW_DIR)/logs/times.txt \
		$(OPENROAD) -no_init -exit flow/clock_slew.tcl >$(FLOW_DIR)/logs/$(1)_slew.log 2>&1 \
		|| { tail -30 $(FLOW_DIR)/logs/$(1)_slew.log; mv $(5) $(5).over_target; exit 1; }
	@grep "^clock_slew:" $(FLOW_DIR)/logs/$(1)_slew.log
endef

.PHONY: cts route finish eco eco-vt views views-release

cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.odb: $(call src,flow/cts.tcl flow/clock_leaves.tcl flow/restitch.tcl flow/scan_common.tcl flow/clock_slew.tcl) $(BACKEND_COMMON) $(FLOW_DIR)/place.odb
	$(call stage,cts,$(OPENROAD) -no_init -exit flow/cts.tcl,$(BACKEND_ENV))
	$(call clock_slew,cts,$(FLOW_DIR)/cts.odb,estimate,$(CTS_SLEW_TARGET),$(FLOW_DIR)/cts.odb)

route: $(FLOW_DIR)/route.odb

$(FLOW_DIR)/route.odb: $(call src,flow/route.tcl flow/clock_slew.tcl) $(BACKEND_COMMON) $(FLOW_DIR)/cts.odb
	$(call stage,route,$(OPENROAD) -no_init -exit flow/route.tcl,$(BACKEND_ENV))
	$(call clock_slew,route,$(FLOW_DIR)/route.odb,extract,$(LEAF_SLEW_TARGET),$(FLOW_DIR)/route.odb)

# The SPEF writer puts the time of writing into the header. The route stage's parasitics get a fixed
# date line in a step of their own, so that two builds give equal files (the later stages pin theirs
# as they write them).
$(FLOW_DIR)/reports/route_spef_date.txt: $(call src,flow/spef_date.sh) $(FLOW_DIR)/route.odb
	sh flow/spef_date.sh $(FLOW_DIR)/route.spef >$@

# the finishing stage writes final.odb, final.def, final.v, final.gds and the picture
finish: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(call src,flow/clock_slew.tcl flow/finish.tcl flow/hold_vt.tcl flow/setup_vt.tcl flow/slew_vt.tcl flow/eco_vt.tcl flow/stream.py flow/spef_date.sh scripts/layout_image.py) $(BACKEND_COMMON) $(FLOW_DIR)/route.odb $(FLOW_DIR)/reports/route_spef_date.txt
	$(call stage,finish,$(OPENROAD) -no_init -exit flow/finish.tcl,$(BACKEND_ENV))
	$(call stage,finish_swaps,$(OPENROAD) -no_init -exit flow/eco_vt.tcl,$(BACKEND_ENV) LAYOUT_DIR=$(FLOW_DIR) VT_LIST="$(FLOW_DIR)/reports/final_hold_vt.txt $(FLOW_DIR)/reports/final_setup_vt.txt $(FLOW_DIR)/reports/final_slew_vt.txt")
	$(call clock_slew,final,$(FLOW_DIR)/final.odb,extract,$(LEAF_SLEW_TARGET),$(FLOW_DIR)/final.gds)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.gds ;

# The hold ECO without new wires: cells of the paths that sign-off's hold reports of the routed layout
# show under 4 ps are taken to their RVT twins, in a folder of its own. It reads the reports of a
# whole sign-off run on the routed layout, as make signoff makes it.
ECO_VT_DIR = $(FLOW_DIR)/eco_vt
ROUTED_SIGNOFF ?= build/signoff/routed
RVT_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
eco-vt: $(ECO_VT_DIR)/final.gds

$(ECO_VT_DIR)/final.gds: $(call src,flow/eco_vt.py flow/eco_vt.tcl flow/stream.py) $(FLOW_DIR)/final.gds
	@mkdir -p $(ECO_VT_DIR)/reports
	python3 flow/eco_vt.py $(RVT_LEF) $(ECO_VT_DIR)/reports/eco_vt_cells.txt $(wildcard $(ROUTED_SIGNOFF)/timing/*/*/hold.rpt)
	$(call stage,eco_vt,$(OPENROAD) -no_init -exit flow/eco_vt.tcl,$(BACKEND_ENV) FLOW_DIR=$(ECO_VT_DIR) LAYOUT_DIR=$(FLOW_DIR) VT_LIST=$(ECO_VT_DIR)/reports/eco_vt_cells.txt)

$(ECO_VT_DIR)/final.odb: $(ECO_VT_DIR)/final.gds ;

# Hand-off views of a layout, written into its views folder with the stage logs: the closing layout by
# default, or another such as the one after the hold ECO (LAYOUT_DIR=build/flow/eco_vt).
LAYOUT_DIR ?= $(FLOW_DIR)
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEW_THREADS ?= 4
VIEW_ENV = $(BACKEND_ENV) FLOW_THREADS=$(VIEW_THREADS) LAYOUT_DIR=$(LAYOUT_DIR)
VIEW_MODELS = $(foreach corner,ss tt ff,$(VIEWS_DIR)/murex_dma_$(corner).lib)
views: $(VIEWS_DIR)/murex_dma.lef $(VIEW_MODELS)

$(VIEWS_DIR)/murex_dma.lef $(VIEW_MODELS): private FLOW_DIR := $(LAYOUT_DIR)

$(VIEWS_DIR)/murex_dma.lef: $(call src,flow/views.tcl flow/spef_date.sh pins/murex_dma.pins) $(CONSTRAINTS) $(KIT_DIR)/macros.txt $(LAYOUT_DIR)/final.gds
	$(call stage,views,$(OPENROAD) -no_init -exit flow/views.tcl,$(VIEW_ENV) VIEW_CORNER=)
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/murex_dma.gds
	cp pins/murex_dma.pins $(VIEWS_DIR)/

# each corner's Liberty and parasitics in a session of its own
$(VIEWS_DIR)/murex_dma_%.lib: $(VIEWS_DIR)/murex_dma.lef
	$(call stage,views_$*,$(OPENROAD) -no_init -exit flow/views.tcl,$(VIEW_ENV) VIEW_CORNER=$*)

# the released abstract and models in views/, from a fresh build
views-release: views
	cp $(VIEWS_DIR)/murex_dma.lef $(VIEW_MODELS) views/
