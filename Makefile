BUILD ?= $(CURDIR)/build
PYTHON ?= python3
export BUILD

RTL_FILES := $(shell cat rtl/files.f)
SIM_MODELS := $(wildcard rtl/sim/ecp5/*.sv)
FLOW_BUILD := $(BUILD)
PRE_PLACE := flow/place_capture.py
include flow/make.inc

.PHONY: formal top-test top-review top-full top-rates top-long netlist-smoke netlist-top equiv lint pack-only check flow-test host-smoke capture-smoke model-test ecp5-test tools-test check-constraints unit-track unit-backend unit-link unit-core track-smoke back-smoke unit-full capture-sweep mutants elaborate model study cases coverage release

# the test command of the README; CI runs it on a clean checkout
check: model-test tools-test flow-test check-constraints ecp5-test unit-core track-smoke back-smoke equiv formal host-smoke capture-smoke capture-sweep top-test lint check-clocks pack-only mutants
	@echo "check: all stages passed"

model-test:
	$(PYTHON) -m unittest discover -s tests/model
	$(PYTHON) -m unittest study.test_study

flow-test:
	bash tests/unit/flow/run.sh

host-smoke:
	bash tests/unit/host_smoke/run.sh
	bash tests/unit/trace_fifo/run.sh

capture-smoke:
	bash tests/unit/capture_smoke/run.sh
	bash tests/unit/replay_left/run.sh

capture-sweep:
	bash tests/unit/capture_sweep/run.sh
	bash tests/unit/training_rule/run.sh

tools-test:
	bash tests/unit/tools/run.sh

check-constraints:
	$(PYTHON) tools/check_constraints.py

ecp5-test:
	bash tests/unit/ecp5/run.sh

unit-track:
	bash tests/unit/run_track.sh

unit-backend:
	bash tests/unit/run_backend.sh

unit-link:
	bash tests/unit/run_link.sh

unit-core:
	bash tests/unit/run_core_tests.sh

track-smoke:
	bash tests/unit/track_smoke/run.sh

back-smoke:
	bash tests/unit/back_smoke/run.sh --short

# the unit benches that are too long for CI
unit-full:
	bash tests/unit/track_smoke/run.sh --full
	bash tests/unit/back_smoke/run.sh
	bash tests/unit/core/run_full.sh

equiv:
	$(PYTHON) tests/equiv/run_equiv.py

formal:
	bash tests/formal/run.sh

top-test:
	bash tests/top/run.sh ci

MUTANT_JOBS ?= 4

mutants:
	$(PYTHON) tools/mutate.py run --work $(BUILD)/mutants --jobs $(MUTANT_JOBS)

# the planted-bug runner elaborates every design fault before its check
elaborate:
	mkdir -p $(BUILD)/elaborate
	iverilog -g2012 -s bf_top -o $(BUILD)/elaborate/bf_top.vvp $(SIM_MODELS) $(RTL_FILES)

cases:
	$(PYTHON) -m model.gen_cases
	$(PYTHON) tests/unit/track_smoke/gen_tracker_cases.py

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET \
	    -Wno-TIMESCALEMOD --timing --top-module bf_top flow/lint.vlt $(SIM_MODELS) $(RTL_FILES)

# packing for the device without placement, for CI
pack-only: synth
	$(STAGE) --name pack-only --dir $(BUILD)/pack-only \
	    --input $(SYNTH_DIR)/$(TOP).json --input $(LPF) --string "$(NEXTPNR_VERSION)" \
	    --output $(BUILD)/pack-only/nextpnr.log \
	    -- nextpnr-ecp5 $(DEVICE_FLAGS) --json $(SYNTH_DIR)/$(TOP).json --lpf $(LPF) --pack-only \
	    --log $(BUILD)/pack-only/nextpnr.log

# outside CI
top-review:
	bash tests/top/run.sh review murphi

top-full:
	bash tests/top/run.sh full

top-rates:
	bash tests/top/run.sh rates

# one call for both, because two calls side by side would build the same bench into one folder
top-long:
	bash tests/top/run.sh rates full

coverage:
	$(PYTHON) tools/coverage.py --groups ci,review --output $(BUILD)/coverage/coverage.txt

netlist-smoke:
	bash tests/netlist/run.sh

netlist-top: synth
	bash tests/netlist/run_top.sh

# every result from committed files, outside CI; the regenerated cases must equal the committed ones.
# The review group runs once, instrumented, inside coverage, which fails on any test that misses its
# expected outcome. The seeds go first because they are the longest runs.
release:
	$(MAKE) cases
	git diff --exit-code -- tests/cases
	$(MAKE) -k -j8 pnr-seeds coverage top-long netlist-top netlist-smoke model study unit-area ooc-bf_tracker unit-full \
	    TOP_JOBS=3; \
	    status=$$?; $(MAKE) -k pack placement-png && exit $$status

model:
	$(MAKE) -f model/murphi/make.inc model-murphi

study:
	$(PYTHON) study/run_study.py
