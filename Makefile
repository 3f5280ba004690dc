# snezka-dpd build and test entry points
SHELL := /bin/bash
PY ?= python3
SEEDS ?= 1 2 3 4

.PHONY: test lint model-test flow-test unit-tb tb-link tb-actuator tb-adapt tb-aligner tb-meter tb-solver tb-cpu tb-fw \
        fw-check firmware tb-short pins synth pack mutants release tb-long tb-solver-long tb-cpu-netlist coverage pnr \
        crossings ooc ooc-solver ooc-meter model-schedule slot-budget netlist-smoke four-state tb-long-loops tb-readback-negative \
        tb-events tb-events-negative tb-slip tb-regs bitstream tb-bus-skew tb-bus-skew-negative tb-crossing-premises \
        tb-crossing-premises-negative ooc-cpu ooc-link ooc-aligner ooc-grade7 tb-link-deskew clean \
        pnr-runs FORCE

# Stages by content
# The firmware, synthesis, each place-and-route run and each packing have a key in build/keys, written by
# flow/stage_key.py from the SHA-256 of every input file, the tool versions and the settings. Each key rule runs on
# every call but rewrites its key only when that text changes, and the stage's output goes by the key's date, so a
# stage is redone only when the content of an input changed. A stage always writes its outputs and the next key
# hashes them, so a synthesis that gives the same netlist again stops the chain there. Recipes are not in any key,
# so a changed option in this file needs its key removed (or make clean).
.DELETE_ON_ERROR:
STAGE_KEY = @$(PY) flow/stage_key.py

# CI: every check that fits in about 20 minutes
test: lint model-test flow-test pins unit-tb fw-check tb-short pack mutants
	@echo "make test: all checks passed"

lint:
	flow/lint.sh

model-test:
	cd $(CURDIR) && $(PY) -m pytest -q tests/model

flow-test:
	cd $(CURDIR) && $(PY) -m pytest -q tests/flow

pins:
	$(PY) flow/check_pins.py

unit-tb: tb-link tb-actuator tb-adapt tb-aligner tb-meter tb-solver tb-cpu tb-fw tb-regs

# The firmware image goes into the processor's instruction memory in every simulation and at synthesis.
firmware: build/fw/imem.hex build/fw/dmem.hex

build/keys/firmware.key: FORCE
	$(STAGE_KEY) $@ $(sort $(wildcard fw/*.c fw/*.h fw/*.S)) fw/link.ld fw/image.py fw/build.sh \
	  --command 'riscv64-unknown-elf-gcc --version'

build/fw/imem.hex build/fw/dmem.hex &: build/keys/firmware.key
	fw/build.sh

fw-check:
	fw/check.sh

tb-link:
	tb/link/run.sh

# the lane skew cases of tb-link on 40 random seeds (20 on the observation link) and every step of the skew limit
# sweeps, with equal and unlike eyes, outside CI
tb-link-deskew:
	BUILD=$(CURDIR)/build/link/deskew tb/link/run.sh deskew

tb-actuator:
	tb/actuator/run.sh

tb-adapt:
	tb/adapt/run.sh

tb-meter:
	tb/meter/run.sh

tb-aligner:
	tb/aligner/run.sh

tb-solver:
	tb/solver/run.sh

tb-solver-long:
	tb/solver/run.sh long

tb-regs:
	tb/regs/run.sh

tb-cpu:
	tb/cpu/run.sh

tb-cpu-netlist:
	tb/cpu/netlist.sh

tb-fw: firmware
	tb/fw/run.sh

tb-short: firmware
	tb/top/run.sh short 1

synth: build/top/dpd_top.json

build/keys/synth.key: FORCE build/fw/imem.hex build/fw/dmem.hex
	$(STAGE_KEY) $@ $(sort $(shell find rtl -name '*.sv' -o -name '*.svh' -o -name '*.hex')) flow/ecp5_cells.sv \
	  flow/synth.sh build/fw/imem.hex build/fw/dmem.hex --command 'yosys -V'

build/top/dpd_top.json: build/keys/synth.key
	flow/synth.sh

pack: build/top/dpd_top.json pins
	flow/pnr.sh pack

mutants:
	$(PY) flow/mutants.py run

# Release: full-length and full-size runs, outside CI. Each simulation list has its own build folder, so that
# `make -j` can run them side by side; the ten-step loops come first because they take longest.
release: tb-long-loops pnr tb-events tb-long tb-readback-negative tb-events-negative tb-slip tb-solver-long \
         tb-cpu-netlist coverage crossings tb-bus-skew tb-bus-skew-negative ooc ooc-solver ooc-meter ooc-cpu ooc-link \
         model-schedule netlist-smoke four-state

tb-long: firmware
	mkdir -p build/tb-long
	grep -v '^adapt_models' tests/cases/tb_long.list > build/tb-long/tb_long_without_loops.list
	TB_BUILD=build/tb-long TB_LIST=build/tb-long/tb_long_without_loops.list tb/top/run.sh long 1

# ten steps per antenna in the closed loop, two runs of about 3.2 hours each, side by side
tb-long-loops: firmware
	TB_BUILD=build/tb-loops TB_JOBS=2 tb/top/run.sh long 1 'adapt_models'

# the whole-bank readback of adapt_readback must fail with a planted table mismatch
tb-readback-negative: firmware
	TB_BUILD=build/tb-readback-negative TB_LIST=tests/cases/tb_long_negative.list TB_OPTIONS=tests/cases/tb_long.list \
	  tb/top/run.sh negative 1

# closed-loop events (rollback, rank flag, link losses, TDD, resets at each slot stage, latency) and the
# baseband arrival and slip sweep, at the pins
tb-events: firmware
	TB_BUILD=build/tb-events TB_LIST=tests/cases/tb_events.list tb/top/run.sh long 1

# the TDD lines' no-mute checks must fail when the baseband clock stops in a gap
tb-events-negative: firmware
	TB_BUILD=build/tb-events-negative TB_LIST=tests/cases/tb_events_negative.list TB_OPTIONS=tests/cases/tb_events.list \
	  tb/top/run.sh negative 1

# The adapt bus's held access is shown as noise until its request is synchronized (tb/top/bus_skew.sv), which is
# the two adapt periods that its crossing bound allows. The tests of the short list that use the adapt bus must pass
# as they are, and with the noise held two edges longer the checks of the negative list must fail.
tb-bus-skew: firmware
	TB_BUILD=build/tb-bus-skew TB_SOURCES=tb/top/bus_skew.sv tb/top/run.sh short 1 'actuator|resets|reset_edges|capture|adapt'

tb-bus-skew-negative: firmware
	TB_BUILD=build/tb-bus-skew-negative TB_SOURCES=tb/top/bus_skew.sv TB_LIST=tests/cases/tb_bus_skew_negative.list \
	  tb/top/run.sh negative 1

# The premises of the argued classes train-request, hold-ack and dac-training-status are checked on every edge of
# their source clock (tb/top/crossing_premises.sv) in the tests that hold the TX, retrain the DAC and reset
# domains, and each check must fail on its planted fault.
tb-crossing-premises: firmware
	TB_BUILD=build/tb-crossing-premises TB_SOURCES=tb/top/crossing_premises.sv tb/top/run.sh short 1 'resets|reset_edges|adapt'

tb-crossing-premises-negative: firmware
	TB_BUILD=build/tb-crossing-premises-negative TB_SOURCES=tb/top/crossing_premises.sv \
	  TB_LIST=tests/cases/tb_crossing_premises_negative.list tb/top/run.sh negative 1

tb-slip: firmware
	TB_BUILD=build/tb-slip TB_LIST=tests/cases/tb_slip.list tb/top/run.sh short 1

coverage: firmware
	TB_BUILD=build/tb-coverage tb/top/run.sh coverage 1

# Grade 7, the product's, and grade 8 on every seed, side by side in a make of their own. PNR_RUNS picks some of
# them (grade7-seedN, seedN). Every run must meet every clock, and the committed seed (grade 7 seed 1) with
# PNR_MARGIN percent in hand. The release rule of the requirements (the committed seed and one other) is printed
# beside it.
PNR_RUNS ?= $(foreach s,$(SEEDS),grade7-seed$(s)) $(foreach s,$(SEEDS),seed$(s))
PNR_JOBS ?= $(words $(PNR_RUNS))
RUNS := $(sort grade7-seed1 $(PNR_RUNS))
run_seed = $(lastword $(subst seed, ,$(1)))
run_grade = $(or $(patsubst grade%,%,$(filter grade%,$(subst -, ,$(1)))),8)

GRADE7_RUNS := $(filter grade7-seed1,$(PNR_RUNS)) $(filter-out grade7-seed1,$(filter grade7-%,$(PNR_RUNS)))
GRADE8_RUNS := $(filter seed%,$(PNR_RUNS))
RELEASE_RULE := $(if $(and $(filter grade7-seed1,$(GRADE7_RUNS)),$(word 2,$(GRADE7_RUNS))),--release)
PNR_MARGIN ?= 3
COMMITTED_MARGIN := $(if $(filter grade7-seed1,$(GRADE7_RUNS)),--margin $(PNR_MARGIN))

pnr: pnr-runs
	status=0; \
	$(if $(RELEASE_RULE),$(PY) flow/timing_summary.py --release $(GRADE7_RUNS:%=build/top/%) | tail -n 1;) \
	$(if $(GRADE7_RUNS),$(PY) flow/timing_summary.py $(COMMITTED_MARGIN) $(GRADE7_RUNS:%=build/top/%) || status=1;) \
	$(if $(GRADE8_RUNS),$(PY) flow/timing_summary.py $(GRADE8_RUNS:%=build/top/%) || status=1;) \
	$(PY) flow/floorplan.py $(PNR_RUNS:%=build/top/%/routed.json) || status=1; \
	exit $$status

pnr-runs:
	$(MAKE) --no-print-directory -j$(PNR_JOBS) $(PNR_RUNS:%=build/top/%/dpd_top.bit)

crossings: pnr-runs
	$(PY) flow/crossing_check.py $(PNR_RUNS:%=build/top/%/report.json)

$(RUNS:%=build/keys/pnr-%.key): build/keys/pnr-%.key: FORCE build/top/dpd_top.json
	$(STAGE_KEY) $@ build/top/dpd_top.json constraints/dpd_top.lpf flow/floorplan.py flow/pnr.sh flow/check_pins.py \
	  --command 'nextpnr-ecp5 --version' --value seed=$(call run_seed,$*) --value grade=$(call run_grade,$*) \
	  --value floorplan=$(FLOORPLAN) --value congestion=$(CONGESTION) --value placer=$(PLACER)

# A run that misses a clock makes nextpnr exit with an error after it has written all its files. Its report stays
# current and timing_summary fails it, so only a run that stopped for another reason fails here.
$(RUNS:%=build/top/%/report.json): build/top/%/report.json: build/keys/pnr-%.key
	rm -f $@
	SPEED=$(call run_grade,$*) flow/pnr.sh $(call run_seed,$*) || \
	  { test -s $@ && grep -q '^ERROR: Max frequency for clock' $(@D)/pnr.log; }

$(RUNS:%=build/keys/pack-%.key): build/keys/pack-%.key: FORCE build/top/%/report.json
	$(STAGE_KEY) $@ build/top/$*/dpd_top.config --command 'ecppack --version'

$(RUNS:%=build/top/%/dpd_top.bit): build/top/%/dpd_top.bit: build/keys/pack-%.key
	ecppack --compress build/top/$*/dpd_top.config $@

# the bitstream of the committed seed on grade 7, which must meet every clock
bitstream: build/top/grade7-seed1/dpd_top.bit pins
	$(PY) flow/timing_summary.py build/top/grade7-seed1
	cp build/top/grade7-seed1/dpd_top.bit build/top/dpd_top.bit
	sha256sum build/top/dpd_top.bit

four-state: firmware
	tb/fourstate/run.sh

netlist-smoke: build/top/dpd_top.json
	tb/netlist/run.sh --json build/top/dpd_top.json

ooc:
	tb/actuator/ooc.sh actuator
	tb/actuator/ooc.sh table_generator
	tb/adapt/ooc.sh

# Runs side by side are waited for one by one, because `wait` alone returns 0 whatever the jobs gave. The
# recipe sets status=0, collects the jobs in pids and ends with exit $status.
wait_pids = for pid in $$pids; do wait $$pid || status=1; done

ooc-solver:
	status=0; pids=; for seed in 1 2 3; do OUT=build/ooc flow/ooc.sh solver 82 $$seed & pids="$$pids $$!"; done; \
	  $(wait_pids); exit $$status

ooc-meter:
	tb/meter/ooc.sh 1 2

ooc-cpu: firmware
	status=0; pids=; for seed in 1 2 3; do flow/ooc.sh cpu_system 62 $$seed & pids="$$pids $$!"; done; \
	  $(wait_pids); exit $$status

# each link on its own pins, seeds 1 to 3
ooc-link:
	status=0; for link in rx obs tx; do pids=; for seed in 1 2 3; do tb/link/timing.sh $$link $$seed & \
	  pids="$$pids $$!"; done; $(wait_pids); done; exit $$status

ooc-aligner:
	status=0; pids=; for seed in 1 2 3; do flow/ooc.sh aligner 123 $$seed & pids="$$pids $$!"; done; \
	  $(wait_pids); exit $$status

# Every unit alone on grade 7, with the tops, clocks and seeds of the grade-8 targets. The runs land in
# grade7- folders beside those of grade 8. -k lets a unit that misses leave the others running, and the
# target still fails.
ooc-grade7: firmware
	SPEED=7 $(MAKE) -k ooc ooc-solver ooc-meter ooc-cpu ooc-link ooc-aligner

# longest slot of each kind from the model's schedule under TDD configuration 0, both checks
model-schedule:
	cd $(CURDIR) && for p in 0 92160 184320 276480 368640; do $(PY) model/study/slot_schedule.py --tdd --models 1 \
	  --seeds 1 --iterations 5 --phases $$p || exit 1; done

# worst slot of each kind for both checks from the shipped image's cycles on the RTL core (CPU=dir for another core)
slot-budget:
	$(PY) tb/fw/slot_budget.py --cpu $(or $(CPU),rtl/ctrl/cpu) --jobs 3

clean:
	rm -rf build/*

FORCE:
