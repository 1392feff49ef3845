# ============================================================================
# Makefile : lint, tests, synthesis, place and route, release runs
# ============================================================================

PYTHON    ?= python3
STAGE     := $(PYTHON) tools/stage.py
JOBS      ?= 10
export TMPDIR ?= /tmp

DEVICE    := --85k --package CABGA554 --speed 8
LPF       := constraints/tsa.lpf
RTL_FILES := $(shell sed -e 's/\#.*//' flow/files.f)
PRIMITIVES := tb/models/ehxplll.sv tb/models/iddrx1f.sv tb/models/oddrx1f.sv tb/models/io_reg.sv tb/models/bb.sv

.PHONY: ci lint test-model test-tb test-unit synth pack constraints faults hold-plant \
        fault-check-rtl fault-check-constraints model full pnr ooc replay

# ================================================================ CI
ci: constraints lint test-model
	$(MAKE) -j4 test-tb test-unit synth-a synth-b
	$(MAKE) pack faults hold-plant

# ---------------------------------------------------------------- constraints
constraints:
	$(PYTHON) tools/pinplan.py --out build/constraints
	cmp build/constraints/tsa.lpf $(LPF)
	$(PYTHON) tools/check_constraints.py $(LPF)

# ---------------------------------------------------------------- lint
lint:
	verilator --lint-only -Wall -Wno-MULTITOP flow/lint.vlt --top-module tsa_top -GVARIANT=0 $(PRIMITIVES) $(RTL_FILES)
	verilator --lint-only -Wall -Wno-MULTITOP flow/lint.vlt --top-module tsa_top -GVARIANT=1 $(PRIMITIVES) $(RTL_FILES)

# ---------------------------------------------------------------- tests
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# Ten full-size epochs through the program at 6 MB/s, against the model.
replay:
	host/check_replay.sh . build/replay 10 4096 6e6

test-tb:
	$(PYTHON) tb/run.py --variant both --jobs $(JOBS) --misses tests/known_misses.txt

test-unit:
	tb/unit/run_all.sh

# ---------------------------------------------------------------- synthesis
synth-a: build/synth/a.json
synth-b: build/synth/b.json

build/synth/%.json: FORCE
	$(STAGE) --name synth_$* --tool yosys --inputs flow/files.f flow/synth.sh $(RTL_FILES) \
	    --outputs $@ -- flow/synth.sh $* $@

pack: build/synth/a.json build/synth/b.json
	nextpnr-ecp5 $(DEVICE) --json build/synth/a.json --lpf $(LPF) --pack-only --log build/synth/a_pack.log
	nextpnr-ecp5 $(DEVICE) --json build/synth/b.json --lpf $(LPF) --pack-only --log build/synth/b_pack.log

# ---------------------------------------------------------------- planted faults
# The hold check must fail on a routed flop with a late fabric clock.
hold-plant:
	flow/hold_plant.sh

faults:
	$(PYTHON) tools/faults.py run

fault-check-rtl: lint
	$(PYTHON) tb/run.py --variant A --jobs $(JOBS) --misses tests/known_misses.txt

fault-check-constraints: constraints

# ================================================================ outside CI
model:
	model/murphi/run_models.sh

pnr: build/synth/a.json
	flow/pnr.sh a 1

full:
	flow/full.sh

# ---------------------------------------------------------------- units out of context
OOC_UNITS := parser hop_lane lane_event_arbiter rmw_arbiter update_engine engine_path sram_ctrl \
             sram_bank flow_table tracker_array host_top mac_port rgmii_tx forward_unit

ooc:
	$(MAKE) -k -j3 $(addprefix ooc-,$(OOC_UNITS))

ooc-%: FORCE
	flow/ooc.sh $*

FORCE:
