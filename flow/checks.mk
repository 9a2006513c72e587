# Project checks that signoff does not make

.PHONY: four-state slvt scan-shift flat-timing power-figures scorer-srams ir-maps atpg atpg-test

four-state:
	python3 scripts/four_state.py

# One odb or netlist for each level
SLVT_DESIGNS ?= build/mnd_ink/results/asap7/mnd_ink/base/3_place.odb

slvt:
	python3 scripts/slvt_share.py $(SLVT_DESIGNS)

# The placed or final odb of either level. Its top module sets the level,
# and a top run takes its four partitions from SCAN_PARTITION.
SCAN_DESIGN ?= build/mnd_ink/results/asap7/mnd_ink/base/3_place.odb
SCAN_PARTITION ?= build/mnd_ink/results/asap7/mnd_ink/base/6_final.odb
SCAN_ARGS ?=

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_DESIGN) --partition $(SCAN_PARTITION) $(SCAN_ARGS)

# Both levels' final netlists and SPEFs, the partition's read into each of
# its four places. Each mode and corner is a session of its own, and each
# corner has one more with the partition as its Liberty view.
FLAT_TIMING_OUT ?= build/checks/flat_timing
FLAT_TIMING_ARGS ?=

flat-timing:
	python3 scripts/flat_timing.py --out $(FLAT_TIMING_OUT) $(FLAT_TIMING_ARGS)

# Full-load, idle and black-only windows of the top bench, simulated on the
# final netlists. The full-load instance powers feed ir-maps. The full_load
# and black_only runs are also watched whole for scorer SRAM accesses.
POWER_ARGS ?=

power-figures:
	python3 scripts/power_figures.py $(POWER_ARGS)

SCORER_DUMPS ?= build/checks/power/full_scorer.vcd build/checks/power/black_scorer.vcd

scorer-srams:
	python3 scripts/scorer_srams.py $(SCORER_DUMPS)

IR_LEVELS ?= mnd_ink mnd_top
IR_ARGS ?=

ir-maps:
	python3 scripts/ir_maps.py $(IR_LEVELS) $(IR_ARGS)

# Stuck-at patterns of both final netlists, the top with its partitions in
# place, at a pinned thread count so that a run repeats exactly.
ATPG_ARGS ?=

atpg:
	python3 scripts/atpg.py --ink $(INK_RESULTS)/6_final.odb --top $(TOP_RESULTS)/6_final.odb $(ATPG_ARGS)

# The engine and its SAT solver on small cases
ATPG_TEST_BIN := build/atpg_test

atpg-test:
	@mkdir -p $(ATPG_TEST_BIN)
	g++ -O2 -std=c++17 -Wall -Wextra -o $(ATPG_TEST_BIN)/sat_test atpg/sat.cpp atpg/sat_test.cpp
	$(ATPG_TEST_BIN)/sat_test tests/cases/sat
	g++ -O2 -std=c++17 -Wall -Wextra -pthread -o $(ATPG_TEST_BIN)/mnd_atpg atpg/model.cpp atpg/circuit.cpp \
		atpg/faults.cpp atpg/generate.cpp atpg/sat.cpp atpg/main.cpp
	python3 tests/atpg_engine_test.py $(ATPG_TEST_BIN)/mnd_atpg
