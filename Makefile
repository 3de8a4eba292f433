SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/murex_dma.toml

.PHONY: all test bench signoff signoff-hold-eco clean

all: place

include flow.mk
include flow_backend.mk
include flow_eco.mk
include model/murphi/model.mk
include checks.mk
include pictures.mk

CI_CORES ?= 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# the landing test: function checks, the flow through global placement, early sign-off and floorplan targets
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/function
	$(MAKE) flow-ci flow-tests FLOW_THREADS=$(CI_CORES)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/stitch.odb -j $(CI_CORES) --out build/signoff/early

# everything from a clean checkout: the flow to the routed layout and its views, a whole sign-off run
# on that layout that records its figures, and the own checks. Hold and setup are closed in the flow,
# last by Vt twins on the finishing stage's parasitics. Only where that run still finds a hold miss
# does the hold ECO take the cells of its hold paths under 4 ps to their slower twins, and a second
# whole run judges and records the layout after it, which is then the block's. The last sign-off run
# holds the release bars and compares its figures with the record that the run before it wrote (the
# command takes --release and --record only in runs of their own).
# A sign-off run keeps a line of its own, because make -n runs every line that holds $(MAKE); its
# status is kept in a file so that the own checks still run after a failed sign-off.
signoff:
	@mkdir -p build/signoff
	scripts/machine.sh $(FLOW_THREADS) $(BACKEND_THREADS) $(VIEW_THREADS) $(CI_CORES) >build/signoff/machine.txt && cat build/signoff/machine.txt
	$(MAKE) finish
	$(MAKE) views LAYOUT_DIR=$(FLOW_DIR)
	@mkdir -p build/signoff
	echo $(FLOW_DIR) >build/signoff/layout
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FLOW_DIR) -j $(CI_CORES) --record --out build/signoff/murex_dma; echo $$? >build/signoff/murex_dma.status
	$(MAKE) signoff-hold-eco
	signoff run $(SIGNOFF_CONFIG) -D layout=$$(cat build/signoff/layout) -j $(CI_CORES) --release --out build/signoff/release; echo $$? >build/signoff/release.status
	$(MAKE) -k own-checks CHECK_DB=$$(cat build/signoff/layout)/final.odb
	test "$$(cat build/signoff/murex_dma.status)" = 0
	test "$$(cat build/signoff/release.status)" = 0

# the hold ECO and a second whole run, where the first run's slack check has a hold item that failed
signoff-hold-eco:
	python3 scripts/hold_missed.py build/signoff/murex_dma/report.json; \
	case $$? in \
	1) ;; \
	0) $(MAKE) eco-vt ROUTED_SIGNOFF=build/signoff/murex_dma && $(MAKE) views LAYOUT_DIR=$(ECO_VT_DIR) \
		&& echo $(ECO_VT_DIR) >build/signoff/layout \
		&& { signoff run $(SIGNOFF_CONFIG) -D layout=$(ECO_VT_DIR) -j $(CI_CORES) --record --out build/signoff/murex_dma_eco; \
			echo $$? >build/signoff/murex_dma.status; } ;; \
	*) exit 1 ;; \
	esac

clean:
	rm -rf build/flow build/signoff
