# The ECO stage repairs the last misses on the routed database, in a folder of its own.
ECO_DIR = $(FLOW_DIR)/eco
ECO_THREADS ?= 6
eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: $(call src,flow/eco.tcl flow/stream.py scripts/layout_image.py) $(BACKEND_COMMON) $(FLOW_DIR)/final.gds
	@mkdir -p $(ECO_DIR)
	cp $(FLOW_DIR)/final.odb $(ECO_DIR)/final.odb
	$(call stage,eco,$(OPENROAD) -no_init -exit flow/eco.tcl,$(BACKEND_ENV) FLOW_THREADS=$(ECO_THREADS) FLOW_DIR=$(ECO_DIR))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.gds ;
