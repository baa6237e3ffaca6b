# Uplink combiner build and test

PYTHON   ?= python3
BUILD    ?= build
export PYTHONPATH := $(CURDIR)/model
export TMPDIR := /tmp

LINT_FILES = $(shell $(PYTHON) syn/filelist.py all)
TOP        = ulc_top
CELLS      = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: test checks lint model-test unit-test top-test top-test-b faults netlist-models roms-check pins \
	synth-a synth-b pack-a pack-b shell-check ground-check lock-check pnr-a pnr-b flash flash-check full \
	release clean

# the CI set, with independent stages side by side
JOBS ?= 6
test:
	$(MAKE) -j$(JOBS) --output-sync=target checks
	@echo "make test: all stages passed"

checks: pins lint model-test unit-test top-test top-test-b faults shell-check ground-check netlist-models \
	flash-check

# lint every RTL file with all three front ends, once per variant
lint:
	@mkdir -p $(BUILD)/lint
	@for variant_b in 0 1; do \
	  echo "lint: VARIANT_B=$$variant_b, Verilator on $(words $(LINT_FILES)) files" && \
	  verilator --lint-only -Wall --top-module $(TOP) -GVARIANT_B=$$variant_b $(LINT_FILES) && \
	  echo "lint: VARIANT_B=$$variant_b, Icarus" && \
	  iverilog -g2012 -s $(TOP) -P$(TOP).VARIANT_B=$$variant_b -o $(BUILD)/lint/all.vvp \
	    $(filter %.sv,$(LINT_FILES)) && \
	  echo "lint: VARIANT_B=$$variant_b, Yosys read_slang" && \
	  yosys -q -p "read_slang -D SYNTHESIS $(CELLS) $(filter-out rtl/sim/%,$(filter %.sv,$(LINT_FILES))) \
	    --top $(TOP) -G VARIANT_B=$$variant_b" || exit 1; \
	done
	@echo "lint: both variants passed"

model-test: roms-check
	$(PYTHON) -m pytest -q tests/model

# run every unit testbench, with the listed misses as expected failures
unit-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_rtl_units.py

# short top-level tests of each variant at the device pins
top-test:
	tests/top/run.sh ci

top-test-b:
	tests/top/run.sh ci_b

# the block RAM model of the netlist smoke test against Yosys's own mapping,
# the estimator's netlist with its clocks locked, free of collided reads, and
# the combiner's tables, whose collided reads no valid beat may take
netlist-models:
	bash tests/netlist/ebr/run.sh
	bash tests/netlist/estimator/run.sh
	bash tests/netlist/combiner/run.sh

# build word patch, flash layout and their read-back on a small image around
# control's build word ROM, with planted faults that the checks must catch
flash-check:
	$(PYTHON) tests/flash/run.py

# planted faults that the checks must catch, CI subset
# after pack-a, whose unit netlists the lock rows reuse
faults: pack-a
	$(PYTHON) tests/faults/run.py --ci

# synthesize each image and pack it for the device
synth-a synth-b: synth-%:
	$(PYTHON) syn/image.py synth --variant $*

pack-a pack-b: pack-%:
	$(PYTHON) syn/image.py pack --variant $*

# both images must hold the same shell netlist, and every shell cell of each
# packed image must have its entry in the shell lock
shell-check: pack-a pack-b
	$(PYTHON) syn/check_shell.py a b
	$(PYTHON) syn/check_lock.py packed $(BUILD)/syn/a/pack/packed.json $(BUILD)/syn/b/pack/packed.json

# the ground drivers of ULC_GROUND=groups on packed variant A, with planted
# faults that the lock checks and the floorplan must catch
ground-check: pack-a
	$(PYTHON) tests/ground/run.py

# compare the routed shells of both images with the lock and with each other, seed by seed
# A seed beyond the first that did not route is named and left out, since the
# timing summary reports it as not met
lock-check:
	@failed=0; for seed in $(SEEDS); do \
	  if [ $$seed != 1 ] && { [ ! -f $(BUILD)/syn/a/seed$$seed/routed.json ] || [ ! -f $(BUILD)/syn/b/seed$$seed/routed.json ]; }; then \
	    echo "lock-check: seed $$seed did not route in both images, not compared"; continue; \
	  fi; \
	  $(PYTHON) syn/check_lock.py routed $(BUILD)/syn/a/seed$$seed --other $(BUILD)/syn/b/seed$$seed || failed=1; \
	done; exit $$failed

# place and route an image on the committed seed and three others, side by side,
# each run ending with the routed clock crossing check
SEEDS ?= 1 2 3 4
pnr-a pnr-b: pnr-%: synth-%
	@pids=""; for seed in $(SEEDS); do \
	  $(PYTHON) syn/image.py pnr --variant $* --seed $$seed > $(BUILD)/syn/pnr_$*_seed$$seed.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	$(PYTHON) syn/timing_summary.py $(foreach seed,$(SEEDS),$(BUILD)/syn/$*/seed$(seed)) && \
	if [ $$failed = 1 ]; then echo "pnr-$*: a seed's run failed, see $(BUILD)/syn/pnr_$*_seed*.log"; exit 1; fi

# the flash file of each variant from its routed seed 1 run, read back
flash:
	$(PYTHON) syn/flash.py build --variant a
	$(PYTHON) syn/flash.py check --variant a
	$(PYTHON) syn/flash.py build --variant b
	$(PYTHON) syn/flash.py check --variant b

# every full-size result, outside CI
full: test
	$(MAKE) -j2 pnr-a pnr-b
	$(MAKE) lock-check
	tests/top/run.sh full

# every release result from a clean checkout, stage by stage, resumed where a
# stage's inputs are unchanged since it passed
RELEASE_JOBS ?= 14
release:
	$(PYTHON) release/run.py --jobs $(RELEASE_JOBS) $(RELEASE_ARGS)

# regenerate the ROM tables and compare with the committed copies
roms-check:
	@mkdir -p $(BUILD)/roms
	$(PYTHON) -m ulc.roms $(BUILD)/roms
	diff -r $(BUILD)/roms rtl/rom
	@echo "roms-check: committed tables match their generator"

# check every port's site, bank, I/O standard and clock, the flow settings and the floorplan lock
pins:
	$(PYTHON) syn/check_pins.py
	$(PYTHON) syn/check_flow.py
	$(PYTHON) syn/check_floorplan.py

clean:
	rm -rf $(BUILD)/*
