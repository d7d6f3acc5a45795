BUILD := build
MODEL := $(BUILD)/model/policer_model
RTL := $(wildcard rtl/*.v)

.PHONY: test lint model-bin model-test model-selftest pins unit-datapath unit-link \
	unit-sram unit-ledger unit-meter unit-scheduler unit-release unit-counters unit-qspi tb tb-long synth pack mutants model pnr cdc hold release clean \
	netlist-smoke xstate coverage

# CHECKS RUN IN CI
test:
	scripts/run_checks.sh

lint:
	scripts/lint.sh

model-bin:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

model-test: model-bin
	tests/model/run.sh
	tests/model/run.sh --selftest

model-selftest: model-bin
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model selftest

pins:
	python3 scripts/check_pins.py
	python3 scripts/check_pins.py --cases tests/cases/pins

unit-datapath:
	tb/unit/datapath/run.sh

unit-link:
	tb/unit/link/run.sh

unit-sram:
	tb/unit/sram/run.sh

unit-ledger: model-bin
	tb/unit/ledger/run.sh

unit-meter:
	tb/unit/meter/run.sh

unit-scheduler: model-bin
	tb/unit/scheduler/run.sh

unit-release:
	tb/unit/release/run.sh

unit-counters:
	tb/unit/counters/run.sh

unit-qspi:
	tb/unit/qspi/run.sh

tb: model-bin
	python3 scripts/tb_check.py

synth:
	scripts/stage.sh $(BUILD)/synth/stamp $(RTL) flow/synth.sh -- flow/synth.sh $(BUILD)/synth

pack: synth
	scripts/stage.sh $(BUILD)/pack/stamp $(BUILD)/synth/policer_top.json constr/policer.lpf flow/pack.sh \
		-- flow/pack.sh $(BUILD)/synth $(BUILD)/pack

mutants:
	scripts/mutants.py run

# FULL-SIZE RUNS, OUTSIDE CI
model:
	$(MAKE) -C formal BUILD=$(abspath $(BUILD))/formal

tb-long: model-bin
	tb/top/run.sh --long

pnr: synth
	scripts/stage.sh $(BUILD)/pnr/stamp $(BUILD)/synth/policer_top.json constr/policer.lpf flow/pnr.sh \
		-- flow/pnr.sh $(BUILD)/synth $(BUILD)/pnr

# Reloading the routed seed 1 writes its SDF without placing or routing again
cdc: pnr
	mkdir -p $(BUILD)/cdc/seed1
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/pnr/seed1/routed.json \
		--lpf constr/policer.lpf --no-pack --no-place --no-route \
		--sdf $(BUILD)/cdc/seed1/routed.sdf --log $(BUILD)/cdc/seed1/sdf.log > /dev/null
	python3 scripts/crossings.py --routed $(BUILD)/pnr/seed1/routed.json --sdf $(BUILD)/cdc/seed1/routed.sdf \
		--lpf constr/policer.lpf --waivers constr/crossings.txt --out $(BUILD)/cdc/crossings.md --run "seed 1"

hold: pnr
	for seed in 1 2 3 4; do \
		mkdir -p $(BUILD)/hold/seed$$seed && \
		nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/pnr/seed$$seed/routed.json \
			--lpf constr/policer.lpf --no-pack --no-place --no-route \
			--sdf $(BUILD)/hold/seed$$seed/routed.sdf --log $(BUILD)/hold/seed$$seed/sdf.log > /dev/null && \
		python3 scripts/hold.py --routed $(BUILD)/pnr/seed$$seed/routed.json --sdf $(BUILD)/hold/seed$$seed/routed.sdf \
			--lpf constr/policer.lpf --out $(BUILD)/hold/seed$$seed/hold.md --run "seed $$seed" || exit 1; \
	done

netlist-smoke:
	scripts/stage.sh $(BUILD)/netlist/stamp $(RTL) flow/netlist.sh -- flow/netlist.sh $(BUILD)/netlist
	tb/netlist/run.sh

xstate:
	tb/xstate/run.sh

coverage: model-bin
	tb/coverage/run.sh

release: test model tb-long pnr cdc hold netlist-smoke xstate coverage

clean:
	rm -rf $(BUILD)/*
