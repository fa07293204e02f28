# One-turn feedback image

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
export TMPDIR ?= /tmp

# The Python packages live in the environment that scripts/install makes.
export PATH := $(CURDIR)/.venv/bin:$(PATH)

RTL_FILES := $(shell grep -v '^\#' flow/rtl_files.f)
SEEDS ?= 1 2 3 4
COMMITTED_SEED := 3
REPEAT_SEED ?= $(COMMITTED_SEED)

.PHONY: test lint generators budget procedure client unit top client-top synth pack faults model pnr repeat growth sweep coverage netlist fourstate install full clean

# CI test set, run with make -j4 -O test
# The longest stages come first, so that synthesis starts at once and the
# short stages fill the slots that free up.
test: pack fourstate unit top client-top faults client lint generators budget procedure
	@echo "test: every CI stage passed"

lint:
	@echo "lint: verilator -Wall on $(words $(RTL_FILES)) RTL files and the ECP5 models"
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module otfb_top $(RTL_FILES) sim/ecp5/*.v
	@echo "lint: clean"

generators:
	python3 scripts/gen_filters.py --check --report

budget:
	python3 scripts/budget.py

procedure:
	tests/cases/tag_offset/run

client:
	client/tests/run

unit:
	scripts/run_units

top:
	tb/top/run

# after top, so that both use its bench without building it twice
client-top: top
	tb/top/run_client --jobs 2 --list tests/cases/client/ci.list

fourstate:
	tb/fourstate/run

synth:
	mkdir -p build/synth
	python3 scripts/build_id.py --format tcl > build/synth/build_id.new
	mv build/synth/build_id.new build/synth/build_id.tcl
	scripts/stage synth flow/synth.tcl build/synth/build_id.tcl $(RTL_FILES) -- yosys -q -l build/synth/yosys.log -c flow/synth.tcl
	tail -n 30 build/synth/stat.txt

pack: synth
	python3 scripts/check_copies.py build/synth/otfb_top.json
	python3 scripts/check_lane_delays.py build/synth/otfb_top.json
	flow/pnr.sh pack

faults:
	python3 scripts/planted_faults.py run

# outside CI
model:
	formal/murphi/run

pnr: synth
	@for seed in $(SEEDS); do flow/pnr.sh route $$seed & done; wait
	flow/pnr.sh check $(COMMITTED_SEED) $(SEEDS)
	for seed in $(SEEDS); do python3 scripts/check_lane_delays.py --routed build/pnr/seed$$seed/routed.json; done

repeat: synth
	flow/pnr.sh repeat $(REPEAT_SEED)

growth:
	python3 scripts/growth.py

sweep:
	tb/top/run_full

coverage:
	tb/top/run_coverage

netlist: synth
	tb/netlist/run

full: test model pnr sweep coverage netlist
	@echo "full: done"

install:
	scripts/install

clean:
	rm -rf build/*
