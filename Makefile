# snezka-dpd build and test entry points
SHELL := /bin/bash
PY ?= python3
SEEDS ?= 1 2 3 4

.PHONY: test lint model-test flow-test unit-tb tb-link tb-actuator tb-adapt tb-aligner tb-meter tb-solver tb-cpu tb-fw \
        fw-check firmware tb-short pins synth pack mutants release tb-long tb-solver-long tb-cpu-netlist coverage pnr \
        crossings ooc ooc-solver ooc-meter model-schedule netlist-smoke four-state tb-long-loops tb-readback-negative \
        tb-events tb-events-negative tb-slip tb-regs bitstream tb-bus-skew tb-bus-skew-negative ooc-cpu ooc-link ooc-aligner ooc-grade7 clean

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

# The firmware image goes into the processor's instruction memory in every simulation and at synthesis. It
# takes seconds, so it is built every time.
firmware:
	fw/build.sh

fw-check:
	fw/check.sh

tb-link:
	tb/link/run.sh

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

build/top/dpd_top.json: firmware $(shell find rtl flow/ecp5_cells.sv -name '*.sv' -o -name '*.hex' 2>/dev/null)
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

tb-slip: firmware
	TB_BUILD=build/tb-slip TB_LIST=tests/cases/tb_slip.list tb/top/run.sh short 1

coverage: firmware
	TB_BUILD=build/tb-coverage tb/top/run.sh coverage 1

# The product's grade 7 on every seed and grade 8 on the committed seed, side by side. A seed that misses a clock
# makes nextpnr exit with an error after writing its report, so the runs are judged by timing_summary: the release
# rule needs the committed seed (1) and one of the other grade-7 seeds to meet every clock.
GRADE7_RUNS := $(foreach s,$(SEEDS),build/top/grade7-seed$(s))

pnr: build/top/dpd_top.json
	pids=; for seed in $(SEEDS); do SPEED=7 flow/pnr.sh $$seed & pids="$$pids $$!"; done; \
	  flow/pnr.sh 1 & pids="$$pids $$!"; for pid in $$pids; do wait $$pid; done; true
	for run in $(GRADE7_RUNS) build/top/seed1; do \
	  ecppack --compress $$run/dpd_top.config $$run/dpd_top.bit || exit 1; done
	$(PY) flow/timing_summary.py --release $(GRADE7_RUNS)
	$(PY) flow/timing_summary.py build/top/seed1

crossings: pnr
	$(PY) flow/crossing_check.py $(foreach r,$(GRADE7_RUNS) build/top/seed1,$(r)/report.json)

# the bitstream of the committed seed on grade 7, on its own: firmware, synthesis, place and route, packing
bitstream: build/top/dpd_top.json pins
	SPEED=7 flow/pnr.sh 1
	ecppack --compress build/top/grade7-seed1/dpd_top.config build/top/dpd_top.bit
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

clean:
	rm -rf build/*
