# Atomic update engine: unit lint, out-of-context timing and unit testbench

BUILD ?= build
UPDATE_OUT := $(BUILD)/update
UPDATE_RTL := rtl/wcd_pkg.sv rtl/update/wcd_update_ram.sv rtl/update/wcd_update_table.sv \
    rtl/update/wcd_update_fifo.sv rtl/update/wcd_update_walk.sv rtl/update/wcd_update_engine.sv
UPDATE_WAIVERS := tb/unit/update/waivers.vlt
UPDATE_TB := tb/unit/update/update_tb.cpp
UPDATE_STREAMS = $(sort $(wildcard tests/cases/*.stream))
UPDATE_PIPES_S := 6
UPDATE_PIPES_D := 5
UPDATE_VOLUMES_S := 256
UPDATE_VOLUMES_D := 128
UPDATE_OOC_MHZ := 120
UPDATE_SEED ?= 1
UPDATE_RANDOM ?= 40
UPDATE_LENGTH ?= 400
UPDATE_FIRST_SEED ?= 1
UPDATE_TIMEOUT ?= 3000

.PHONY: lint-update ooc-update test-update

# lint of both variants, and elaboration by the synthesis front end, which is stricter
# about declaration order
lint-update:
	verilator --lint-only -Wall --top-module wcd_update_engine -GVARIANT='"S"' -GPIPES=6 -GVOLUMES=256 \
	    $(UPDATE_WAIVERS) $(UPDATE_RTL)
	verilator --lint-only -Wall --top-module wcd_update_engine -GVARIANT='"D"' -GPIPES=5 -GVOLUMES=128 \
	    $(UPDATE_WAIVERS) $(UPDATE_RTL)
	yosys -q -p "read_slang --top wcd_update_engine -G VARIANT=\"S\" -G PIPES=6 -G VOLUMES=256 $(UPDATE_RTL)"
	yosys -q -p "read_slang --top wcd_update_engine -G VARIANT=\"D\" -G PIPES=5 -G VOLUMES=128 $(UPDATE_RTL)"

# the engine alone, placed and routed at a third above the core clock
.PRECIOUS: $(UPDATE_OUT)/ooc-%/engine.json
$(UPDATE_OUT)/ooc-%/engine.json: $(UPDATE_RTL) mk/update.mk
	@mkdir -p $(dir $@)
	yosys -q -l $(UPDATE_OUT)/ooc-$*/yosys.log -p "read_slang --top wcd_update_engine \
	    -G VARIANT=\"$*\" -G PIPES=$(UPDATE_PIPES_$*) -G VOLUMES=$(UPDATE_VOLUMES_$*) $(UPDATE_RTL); \
	    synth_ecp5 -top wcd_update_engine -json $@; tee -o $(UPDATE_OUT)/ooc-$*/utilization.txt stat"

$(UPDATE_OUT)/ooc-%/pnr.log: $(UPDATE_OUT)/ooc-%/engine.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(UPDATE_OOC_MHZ) \
	    --seed $(UPDATE_SEED) --threads 3 --json $< --log $@.part > /dev/null 2>&1 || true
	mv $@.part $@

ooc-update: $(UPDATE_OUT)/ooc-S/pnr.log $(UPDATE_OUT)/ooc-D/pnr.log
	python3 tb/unit/update/ooc_summary.py --target $(UPDATE_OOC_MHZ) \
	    S $(UPDATE_OUT)/ooc-S/utilization.txt $(UPDATE_OUT)/ooc-S/pnr.log \
	    D $(UPDATE_OUT)/ooc-D/utilization.txt $(UPDATE_OUT)/ooc-D/pnr.log

# unit testbench, one binary per variant, linked with the reference model
$(UPDATE_OUT)/tb-%/Vwcd_update_engine: $(UPDATE_RTL) $(UPDATE_TB) $(REFMODEL_LIB) mk/update.mk
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 3 -Wno-fatal --top-module wcd_update_engine \
	    -GVARIANT='"$*"' -GPIPES=$(UPDATE_PIPES_$*) -GVOLUMES=$(UPDATE_VOLUMES_$*) \
	    --Mdir $(UPDATE_OUT)/tb-$* -o Vwcd_update_engine \
	    -CFLAGS "-std=c++17 -O2 -I$(abspath model/include) -DWCD_VARIANT_$*" \
	    -LDFLAGS "$(abspath $(REFMODEL_LIB))" \
	    $(UPDATE_WAIVERS) $(UPDATE_RTL) $(abspath $(UPDATE_TB)) > $(UPDATE_OUT)/tb-$*.build.log 2>&1 \
	    || (tail -30 $(UPDATE_OUT)/tb-$*.build.log; exit 1)

test-update: $(UPDATE_OUT)/tb-S/Vwcd_update_engine $(UPDATE_OUT)/tb-D/Vwcd_update_engine
	@test -n "$(UPDATE_STREAMS)" || { echo "test-update: no streams in tests/cases"; exit 1; }
	@passed=0; failed=0; \
	for v in S D; do \
	  log=$(UPDATE_OUT)/test-$$v.log; \
	  timeout $(UPDATE_TIMEOUT) $(UPDATE_OUT)/tb-$$v/Vwcd_update_engine $(UPDATE_STREAMS) \
	      --random $(UPDATE_RANDOM) --length $(UPDATE_LENGTH) --seed $(UPDATE_FIRST_SEED) > $$log 2>&1 || true; \
	  grep -E "^(PASS|FAIL|SKIP|  )" $$log | sed "s/^/$$v /" || true; \
	  line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$log | tail -1 || true); \
	  if [ -z "$$line" ]; then echo "$$v: testbench ended without a result line (see $$log)"; failed=$$((failed + 1)); continue; fi; \
	  passed=$$((passed + $$(echo $$line | cut -d' ' -f1))); \
	  failed=$$((failed + $$(echo $$line | cut -d' ' -f3))); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
