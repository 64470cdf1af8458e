# Four-state run of each variant's whole top level in Icarus, outside CI

XCHECK_OUT := $(BUILD)/xcheck
XCHECK_ZERO_WORDS := 256
XCHECK_RUN_NS := 6000
XCHECK_TIMEOUT ?= 900

XCHECK_TB := tb/xcheck/tb_xcheck.sv
XCHECK_MODELS := $(sort $(wildcard rtl/prim/*.sv)) rtl/prim/tb/wcd_tb_delay.sv rtl/prim/tb/wcd_sram_model.sv

# Icarus cannot parse the core and update engine, so Yosys elaborates the
# design first. Only hierarchy and proc run, and proc without its opt_expr
# step, so every register without an initial value in the RTL starts at x.
# The ECP5 primitives stay black boxes and the models of rtl/prim fill them.
$(XCHECK_OUT)/%/wcd_top.v: $(RTL_SOURCES) mk/xcheck.mk
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	    read_slang --unroll-limit=100000 -v $(ECP5_CELLS)/cells_bb.v --top wcd_top \
	        -G VARIANT=\"$*\" -G ZERO_WORDS=$(XCHECK_ZERO_WORDS) $(RTL_SOURCES); \
	    hierarchy -check -top wcd_top; proc -noopt; \
	    tee -q -o $(@D)/initial_values.txt select -list a:init; \
	    write_verilog -noattr $@.part"
	mv $@.part $@

# write_verilog leaves bit-wise multiplexers as bwmux cells, whose model
# comes from the Yosys simulation library. Compiling takes about four minutes.
XCHECK_SIMLIB := $(shell yosys-config --datdir 2>/dev/null)/simlib.v

# The fault copy below runs as S
XCHECK_VARIANT_fault := S

$(XCHECK_OUT)/%/tb_xcheck.vvp: $(XCHECK_OUT)/%/wcd_top.v $(XCHECK_MODELS) $(XCHECK_TB) mk/xcheck.mk
	@command -v iverilog >/dev/null || { echo "xcheck: iverilog is not installed" >&2; exit 1; }
	@test -f $(XCHECK_SIMLIB) || { echo "xcheck: $(XCHECK_SIMLIB) is missing" >&2; exit 1; }
	iverilog -g2012 -s tb_xcheck -o $@.part -P tb_xcheck.VARIANT=\"$(or $(XCHECK_VARIANT_$*),$*)\" \
	    -P tb_xcheck.ZERO_WORDS=$(XCHECK_ZERO_WORDS) -P tb_xcheck.RUN_NS=$(XCHECK_RUN_NS) \
	    $(XCHECK_MODELS) $(XCHECK_TB) $< -l $(XCHECK_SIMLIB) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }
	mv $@.part $@

# Passed only on the bench's PASS line with a clean exit, so a crash or a
# time-out fails as well
define xcheck_run
	timeout $(XCHECK_TIMEOUT) vvp -n $(1) > $(2) 2>&1 || { tail -30 $(2); echo "xcheck: $(1) failed" >&2; exit 1; }
	@grep -E '^(PASS|FAIL) |samples' $(2)
	@grep -q '^PASS $(3):' $(2)
endef

.PHONY: $(addprefix xcheck-,$(VARIANTS)) xcheck-selftest

$(addprefix xcheck-,$(VARIANTS)): xcheck-%: $(XCHECK_OUT)/%/tb_xcheck.vvp
	$(call xcheck_run,$<,$(XCHECK_OUT)/$*/run.log,$*)

# A copy of the S netlist with the reset of the MISO register taken out must fail.
XCHECK_FAULT := "/u_spi\.rst ) .u_reg_bus\.u_spi\.spi_miso  <= /s/(.u_reg_bus\.u_spi\.rst )/(1'b0)/"

$(XCHECK_OUT)/fault/wcd_top.v: $(XCHECK_OUT)/S/wcd_top.v
	@mkdir -p $(@D)
	sed $(XCHECK_FAULT) $< > $@.part
	@if cmp -s $@.part $<; then echo "xcheck-selftest: the edit changed nothing" >&2; exit 1; fi
	mv $@.part $@

xcheck-selftest: $(XCHECK_OUT)/fault/tb_xcheck.vvp
	@if timeout $(XCHECK_TIMEOUT) vvp -n $< > $(XCHECK_OUT)/fault/run.log 2>&1; then \
	    echo "xcheck-selftest: the broken netlist passed" >&2; exit 1; fi
	@grep -m 3 -E '^ERROR .*spi_miso' $(XCHECK_OUT)/fault/run.log
	@grep -q '^FAIL S: [1-9]' $(XCHECK_OUT)/fault/run.log \
	    || { echo "xcheck-selftest: failed without counting unknown samples" >&2; exit 1; }
	@echo "xcheck-selftest: the broken netlist failed as it must"
