# The ECO stage repairs timing on a routed layout (LAYOUT_DIR, by default the flow's own) and routes
# again only the nets that the repair changed, in a folder of its own. Its router holds every unchanged
# net as fixed metal and takes the die in vertical strips, a session each to bound the memory, with a
# rerouting session for what a strip leaves.
LAYOUT_DIR ?= $(FLOW_DIR)
ECO_DIR = $(FLOW_DIR)/eco
ECO_THREADS ?= 4
ECO_STRIPS ?= 4
ECO_ENV = $(BACKEND_ENV) FLOW_THREADS=$(ECO_THREADS) FLOW_DIR=$(ECO_DIR) LAYOUT_DIR=$(LAYOUT_DIR) ECO_STRIPS=$(ECO_STRIPS)

# one openroad session of flow/eco.tcl, logged as eco_STEP[STRIP]
define eco_session
$(call stage,eco_$(1)$(2),$(OPENROAD) -no_init -exit flow/eco.tcl,$(ECO_ENV) ECO_STEP=$(1) ECO_STRIP=$(2))

endef

eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: $(call src,flow/eco.tcl flow/stream.py flow/spef_date.sh scripts/layout_image.py) $(BACKEND_COMMON) $(LAYOUT_DIR)/final.odb
	$(call eco_session,repair)
	$(foreach strip,$(shell seq $(ECO_STRIPS)),$(call eco_session,route,$(strip))$(call eco_session,reroute,$(strip)))
	$(call eco_session,finish)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.gds ;
