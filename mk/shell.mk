# Shell: lint, unit simulations, pin check and out-of-context timing

SHELL_BUILD := $(BUILD)/shell
SHELL_RTL := rtl/wcd_pkg.sv $(sort $(wildcard rtl/shell/*.sv))
SHELL_PRIMS := $(sort $(wildcard rtl/prim/*.sv))
SHELL_TOPS := wcd_sram_ctrl wcd_reg_bus wcd_clocks wcd_resets
SHELL_JOBS := 3
SHELL_DEVICE := --85k --package CABGA554 --speed 8
SHELL_SEED ?= 1
IODB := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
YOSYS_ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5

# The shared package carries constants for other units. Its unused ones are
# waived here and nowhere else.
$(SHELL_BUILD)/wcd_pkg.vlt:
	@mkdir -p $(@D)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*rtl/wcd_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*rtl/wcd_pkg.sv"\n' > $@

# Lint: Verilator on every shell unit, then slang elaboration in Yosys
.PHONY: lint-shell
lint-shell: $(SHELL_BUILD)/wcd_pkg.vlt
	for top in $(SHELL_TOPS); do \
	    verilator --lint-only -Wall --timing --top-module $$top $< $(SHELL_PRIMS) $(SHELL_RTL) || exit 1; \
	done
	for top in $(SHELL_TOPS); do \
	    yosys -q -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	        read_slang --unroll-limit=100000 -v $(YOSYS_ECP5_CELLS)/cells_bb.v --top $$top $(SHELL_RTL); \
	        hierarchy -check -top $$top" || exit 1; \
	done
	@echo "lint-shell: passed"

# Unit simulations
SHELL_TB := rtl/prim/tb

$(SHELL_BUILD)/prim_tb/Vprim_tb: $(SHELL_PRIMS) $(SHELL_TB)/prim_tb.sv
	verilator --binary --timing -Wall -Wno-fatal -j $(SHELL_JOBS) --top-module prim_tb \
	    -Mdir $(@D) $^ > $(@D).build.log

$(SHELL_BUILD)/prim_tb/prim_tb.vvp: $(SHELL_PRIMS) $(SHELL_TB)/prim_tb.sv
	@mkdir -p $(@D)
	iverilog -g2012 -s prim_tb -o $@ $^

SRAM_TB_SOURCES := $(SHELL_PRIMS) $(SHELL_RTL) $(SHELL_TB)/wcd_tb_delay.sv \
    $(SHELL_TB)/wcd_sram_model.sv $(SHELL_TB)/wcd_sram_ctrl_tb.sv

$(SHELL_BUILD)/sram_tb/Vwcd_sram_ctrl_tb: $(SRAM_TB_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SHELL_JOBS) \
	    --top-module wcd_sram_ctrl_tb -Mdir $(@D) $^ > $(@D).build.log

REG_TB_SOURCES := $(SHELL_PRIMS) $(SHELL_RTL) $(SHELL_TB)/wcd_reg_bus_tb.sv

$(SHELL_BUILD)/reg_tb/Vwcd_reg_bus_tb: $(REG_TB_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SHELL_JOBS) \
	    --top-module wcd_reg_bus_tb -Mdir $(@D) $^ > $(@D).build.log

$(SHELL_BUILD)/reg_tb/reg_bus_tb.vvp: $(REG_TB_SOURCES)
	@mkdir -p $(@D)
	iverilog -g2012 -s wcd_reg_bus_tb -o $@ $^ 2> $(@D)/icarus.build.log

.PHONY: sim-shell
sim-shell: $(SHELL_BUILD)/prim_tb/Vprim_tb $(SHELL_BUILD)/prim_tb/prim_tb.vvp \
           $(SHELL_BUILD)/sram_tb/Vwcd_sram_ctrl_tb $(SHELL_BUILD)/reg_tb/Vwcd_reg_bus_tb \
           $(SHELL_BUILD)/reg_tb/reg_bus_tb.vvp sim-sram-phase
	$(SHELL_BUILD)/prim_tb/Vprim_tb | tee $(SHELL_BUILD)/prim_tb/verilator.log | grep "^PASS" > /dev/null
	vvp -n $(SHELL_BUILD)/prim_tb/prim_tb.vvp | tee $(SHELL_BUILD)/prim_tb/icarus.log | grep "^PASS" > /dev/null
	$(SHELL_BUILD)/sram_tb/Vwcd_sram_ctrl_tb | tee $(SHELL_BUILD)/sram_tb/run.log | grep "^PASS" > /dev/null
	$(SHELL_BUILD)/reg_tb/Vwcd_reg_bus_tb | tee $(SHELL_BUILD)/reg_tb/run.log | grep "^PASS" > /dev/null
	vvp -n $(SHELL_BUILD)/reg_tb/reg_bus_tb.vvp | tee $(SHELL_BUILD)/reg_tb/icarus.log | grep "^PASS" > /dev/null
	@echo "sim-shell: passed"

# Four-state run of the SRAM controller test in Icarus, about ten minutes,
# outside CI. It shows whether an unknown value reaches a response or a pin.
$(SHELL_BUILD)/sram_icarus/sram.vvp: $(SRAM_TB_SOURCES)
	@mkdir -p $(@D)
	iverilog -g2012 -s wcd_sram_ctrl_tb -o $@ $^ 2> $(@D)/build.log

.PHONY: sim-sram-icarus
sim-sram-icarus: $(SHELL_BUILD)/sram_icarus/sram.vvp
	vvp -n $< | tee $(SHELL_BUILD)/sram_icarus/run.log | grep "^PASS" > /dev/null

# SRAM capture window. The delay pairs are clock-to-pad plus flight out and
# flight back, in ps. The window spans 0.5 to 6.0 ns of their sum, so the
# last two pairs must fail.
SRAM_CORNERS_PASS := 400:200 900:100 1500:500 3000:750 4500:1000
SRAM_CORNERS_FAIL := 300:100 5200:1000

.PHONY: sim-sram-corners
sim-sram-corners: $(SHELL_BUILD)/sram_tb/Vwcd_sram_ctrl_tb
	for corner in $(SRAM_CORNERS_PASS); do \
	    $< +sram_out_delay=$${corner%:*} +sram_back_delay=$${corner#*:} > $(SHELL_BUILD)/sram_tb/corner.log 2>&1 \
	        || { echo "corner $$corner failed"; grep FAIL $(SHELL_BUILD)/sram_tb/corner.log | head -3; exit 1; }; \
	    echo "corner $$corner passed"; \
	done
	for corner in $(SRAM_CORNERS_FAIL); do \
	    if $< +sram_out_delay=$${corner%:*} +sram_back_delay=$${corner#*:} > $(SHELL_BUILD)/sram_tb/corner.log 2>&1; then \
	        echo "corner $$corner passed outside the window"; exit 1; fi; \
	    echo "corner $$corner failed, as it must"; \
	done

# SRAM read capture phase. Each pair is board flight out and back in ps, as
# tb_sram takes them. The run sweeps the capture step of bank A, finds the
# window, checks it against the one the figures predict and runs traffic at
# its centre. The pairs include round trips of 0.3, 0.4, 6.2 and 8.0 ns, which
# fail at the reset step. The last run keeps the reset step at 0.4 ns and
# must fail.
PHASE_TB_SOURCES := $(SHELL_PRIMS) $(SHELL_RTL) $(SHELL_TB)/wcd_tb_delay.sv tb/top/tb_sram.sv \
    tb/unit/shell/tb_sram_phase.sv
PHASE_CORNERS := 100:200 200:200 1000:1000 3000:750 5200:1000 6500:1500

$(SHELL_BUILD)/phase_tb/tb_sram_phase: $(PHASE_TB_SOURCES) tb/unit/shell/tb_sram_phase.cpp
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SHELL_JOBS) \
	    --top-module tb_sram_phase -Mdir $(@D) -o tb_sram_phase \
	    $(PHASE_TB_SOURCES) $(abspath tb/unit/shell/tb_sram_phase.cpp) > $(@D).build.log 2>&1 \
	    || { tail -20 $(@D).build.log; exit 1; }

.PHONY: sim-sram-phase
sim-sram-phase: $(SHELL_BUILD)/phase_tb/tb_sram_phase
	for corner in $(PHASE_CORNERS); do \
	    log=$(SHELL_BUILD)/phase_tb/corner_$${corner/:/_}.log; \
	    $< +sram_board_out_ps=$${corner%:*} +sram_board_back_ps=$${corner#*:} > $$log 2>&1 \
	        || { echo "corner $$corner failed"; grep -E "FAIL|window|sweep" $$log; exit 1; }; \
	    grep -q "^PASS" $$log || { echo "corner $$corner: no PASS line"; exit 1; }; \
	    echo "corner $$corner: $$(grep -o 'window steps [0-9]* to [0-9]*' $$log | head -1), $$(grep -o 'centre [0-9]*' $$log)"; \
	done
	if $< +sram_board_out_ps=200 +sram_board_back_ps=200 +fixed_step=40 > $(SHELL_BUILD)/phase_tb/fixed.log 2>&1; then \
	    echo "step 40 at 0.4 ns passed, the check is blind"; exit 1; fi
	grep -q "reads wrong at step 40" $(SHELL_BUILD)/phase_tb/fixed.log
	@echo "sim-sram-phase: every corner found its window, and step 40 at 0.4 ns failed as it must"

# PLL_SRAM loses lock for 1 us under traffic at a centre of step 56, far from the
# reset step 40 (round trip 6.2 ns). Every response must be right and the first comes
# within the 100 us of service after relock. The planted run lets bank A's SRAM domain
# out of reset as soon as PLL_SRAM runs again, before it locks, and keeps it out while
# the capture clocks walk back. It must fail.
.PHONY: sim-sram-relock
sim-sram-relock: $(SHELL_BUILD)/phase_tb/tb_sram_phase
	$< +sram_board_out_ps=5200 +sram_board_back_ps=1000 +relock > $(SHELL_BUILD)/phase_tb/relock.log 2>&1 \
	    || { grep -E "FAIL|relock|window" $(SHELL_BUILD)/phase_tb/relock.log; exit 1; }
	grep -q "^PASS" $(SHELL_BUILD)/phase_tb/relock.log
	grep -E "relock|window" $(SHELL_BUILD)/phase_tb/relock.log
	if $< +sram_board_out_ps=5200 +sram_board_back_ps=1000 +relock +relock_plant \
	    > $(SHELL_BUILD)/phase_tb/relock_plant.log 2>&1; then \
	    echo "sim-sram-relock: the planted early release passed, the check is blind"; exit 1; fi
	grep -q "responses wrong in traffic across the relock" $(SHELL_BUILD)/phase_tb/relock_plant.log
	@echo "sim-sram-relock: every response right across the relock, and the planted early release failed"

# The routed spread of 2.54 ns between the pads and the capture flops, which the
# read budget allows, narrows the window at a round trip of 3.75 ns from 30 steps
# to 16, which the run must find within one step. Without the spread in its
# prediction the same window must fail.
.PHONY: sim-sram-spread
sim-sram-spread: $(SHELL_BUILD)/phase_tb/tb_sram_phase
	$< +sram_board_out_ps=3000 +sram_board_back_ps=750 +sram_spread_ps=2540 > $(SHELL_BUILD)/phase_tb/spread.log 2>&1 \
	    || { grep -E "FAIL|window" $(SHELL_BUILD)/phase_tb/spread.log; exit 1; }
	grep -q "^PASS" $(SHELL_BUILD)/phase_tb/spread.log
	grep -E "window|ok" $(SHELL_BUILD)/phase_tb/spread.log
	if $< +sram_board_out_ps=3000 +sram_board_back_ps=750 +sram_spread_ps=2540 +blind_spread \
	    > $(SHELL_BUILD)/phase_tb/spread_blind.log 2>&1; then \
	    echo "sim-sram-spread: the window passed a prediction without the spread, the check is blind"; exit 1; fi
	grep -q "window differs from the prediction" $(SHELL_BUILD)/phase_tb/spread_blind.log
	@echo "sim-sram-spread: the window narrowed by the spread as predicted, and the prediction without it failed"

# Pin check
.PHONY: check-pins check-pins-selftest
check-pins:
	python3 scripts/check_pins.py --top rtl/top/wcd_top.sv --lpf constraints/wcd.lpf --iodb $(IODB)

# Each broken copy of the LPF must fail with the message given after the bar.
define PIN_FAULTS
s/SITE "K2";/SITE "J1";/|LVDS output on J1
s/"sa_addr\[0\]" SITE "[A-Z0-9]*"/"sa_addr[0]" SITE "A2"/|already used by
/LOCATE COMP "sb_oe_n"/d|sb_oe_n: no LOCATE
s/"irq_n" SITE "A10"/"irq_n" SITE "C23"/|bank 2 is at 2.5 V
s/"osc_25" SITE "A12"/"osc_25" SITE "B23"/|not the true pin of a primary clock pair
s/"hrx_data\[7\]" SITE "T2"/"hrx_data[7]" SITE "C4"/|away from its clock
s/"mrx_data\[1\]" SITE "E24"/"mrx_data[1]" SITE "D26"/|not the true pin (A or C)
s/^FREQUENCY PORT "hrx_clk".*//|hrx_clk: no FREQUENCY
s/"sb_clk" SITE "[A-Z0-9]*"/"sb_clk" SITE "ZZ99"/|not a bonded pin
s/LOCATE COMP "sa_clk" SITE "\([A-Z0-9]*\)";/LOCATE COMP sa_clk SITE \1;/|line not understood
s/"spi_miso" SITE "A11"/"spi_miso" SITE "AB1"/|must stay unused
s/"htx_data\[0\]" SITE "K2"/"htx_data[0]" SITE "C2"/|spread over more than one bank
endef
export PIN_FAULTS

check-pins-selftest:
	@mkdir -p $(SHELL_BUILD)/pin_faults
	@count=0; while IFS='|' read -r edit expected; do \
	    count=$$((count + 1)); copy=$(SHELL_BUILD)/pin_faults/fault$$count.lpf; \
	    sed "$$edit" constraints/wcd.lpf > $$copy; \
	    if cmp -s $$copy constraints/wcd.lpf; then echo "fault $$count: edit changed nothing: $$edit"; exit 1; fi; \
	    if python3 scripts/check_pins.py --lpf $$copy --iodb $(IODB) > $$copy.log; then \
	        echo "fault $$count: check passed a broken LPF ($$edit)"; exit 1; fi; \
	    if ! grep -qF "$$expected" $$copy.log; then \
	        echo "fault $$count: failed without \"$$expected\""; cat $$copy.log; exit 1; fi; \
	    echo "fault $$count caught: $$expected"; \
	done <<< "$$PIN_FAULTS"
	@echo "check-pins-selftest: every broken copy failed as expected"

# Out-of-context place and route of one SRAM controller. The SRAM side is
# aimed a third above 133.33 MHz and the core side at 120 MHz. IO_CELLS=0
# swaps the IO registers for fabric ones, which can be placed without pins,
# so the path from the command registers into the IO cells is not timed here.
OOC_SRAM := $(SHELL_BUILD)/ooc_sram

$(OOC_SRAM)/wcd_sram_ctrl.json: $(SHELL_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	    read_slang --unroll-limit=100000 -v $(YOSYS_ECP5_CELLS)/cells_bb.v --top wcd_sram_ctrl -G IO_CELLS=0 $^; \
	    synth_ecp5 -top wcd_sram_ctrl -json $@; tee -q -o $(@D)/utilization.txt stat"

$(OOC_SRAM)/clocks.sdc:
	@mkdir -p $(@D)
	printf 'create_clock -period 5.618 -name clk_sram [get_ports clk_sram]\ncreate_clock -period 5.618 -name clk_sram_fwd [get_ports clk_sram_fwd]\ncreate_clock -period 5.618 -name clk_capture [get_ports clk_capture]\ncreate_clock -period 8.333 -name clk_core [get_ports clk_core]\n' > $@

.PHONY: ooc-sram
ooc-sram: $(OOC_SRAM)/wcd_sram_ctrl.json $(OOC_SRAM)/clocks.sdc
	nextpnr-ecp5 $(SHELL_DEVICE) --out-of-context --json $< --sdc $(OOC_SRAM)/clocks.sdc \
	    --threads $(SHELL_JOBS) --seed $(SHELL_SEED) --report $(OOC_SRAM)/report.json \
	    --log $(OOC_SRAM)/pnr.log > /dev/null || { grep -E "ERROR|Max frequency" $(OOC_SRAM)/pnr.log; exit 1; }
	grep "Max frequency" $(OOC_SRAM)/pnr.log | tail -n 2 | tee $(OOC_SRAM)/fmax.txt

# Link soft resets across a core reset: each of SOFT_RESET bits 3 to 6 written an
# odd number of times, then bit 0. A pulse at the core side that was not written fails.
SOFT_RESET_TB_SOURCES := $(SHELL_PRIMS) $(SHELL_RTL) tb/unit/shell/tb_reg_soft_reset.sv

$(SHELL_BUILD)/soft_reset_tb/Vtb_reg_soft_reset: $(SOFT_RESET_TB_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SHELL_JOBS) \
	    --top-module tb_reg_soft_reset -Mdir $(@D) $^ > $(@D).build.log 2>&1 \
	    || { tail -20 $(@D).build.log; exit 1; }

.PHONY: test-shell
test-shell: $(SHELL_BUILD)/soft_reset_tb/Vtb_reg_soft_reset
	$< | tee $(SHELL_BUILD)/soft_reset_tb/run.log | grep -E "^(FAIL|PASS|FAILED)"
	@grep -q "^PASS" $(SHELL_BUILD)/soft_reset_tb/run.log || { echo "test-shell: soft-reset test failed"; exit 1; }
	@echo "test-shell: passed"
