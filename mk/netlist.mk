# Post-synthesis netlist of each variant under the top-level testbench, outside CI

NETLIST_OUT := $(BUILD)/netlist
NETLIST_JOBS ?= 6
NETLIST_WALL_TIMEOUT ?= 4800

# One short stream of updates and lookups per variant, taken from the CI lists
NETLIST_STREAM_S := tests/cases/lookup_order_window.stream +seed=2 +crc_permille=20 +nak_permille=20 +pause_permille=30
NETLIST_STREAM_D := tests/cases/d_ownership.stream +seed=11 +crc_permille=20 +nak_permille=20

# Cell models. The logic cells come from the Yosys ECP5 library, read as a
# Verilator library so that a module defined in a source file takes precedence.
# That file declares DP16KD as an empty black box, and its TRELLIS_IO cannot be
# built by Verilator, so both have their own models here. NO_INCLUDES leaves
# out the Yosys wrappers (BB, IFS1P3DX, OFS1P3BX, OFS1P3DX) that would clash
# with rtl/prim. The I/O, DDR and clock cells that remain come from rtl/prim.
NETLIST_LIBRARY := $(ECP5_CELLS)/cells_sim.v
NETLIST_MODELS := tb/netlist/DP16KD.sv tb/netlist/TRELLIS_IO.sv
NETLIST_PRIMS := $(addprefix rtl/prim/,BB.sv CLKDIVF.sv DELAYG.sv ECLKSYNCB.sv EHXPLLL.sv IDDRX2F.sv ODDRX1F.sv ODDRX2F.sv)

# The netlist is synthesized with the default ZERO_WORDS of wcd_top, so the
# testbench zeroes and checks the whole SRAM as the long runs do.
NETLIST_ZERO_WORDS := 1048576

# tb.mk is read after this file, so its lists are only used in recipes
NETLIST_TB_FILES := $(wildcard tb/top/*.sv tb/top/*.cpp tb/top/*.h) rtl/prim/tb/wcd_tb_delay.sv

# The netlist gives functions of tens of thousands of lines, which the compiler
# optimizes in a time that grows faster than their length, so they are split.
NETLIST_VERILATOR_FLAGS = --cc --exe --build --timing -j $(NETLIST_JOBS) -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTITOP -DNO_INCLUDES -DWCD_NETLIST --timescale 1ps/1ps --top-module tb_top \
    --output-split-cfuncs 2000 -CFLAGS "-std=c++17 -O2 -I$(abspath model/include) -I$(abspath tb/top)"

.PHONY: $(addprefix netlist-,$(VARIANTS)) $(addprefix tb-netlist-,$(VARIANTS)) $(addprefix sim-netlist-,$(VARIANTS))

# Verilog netlist from the JSON that place and route reads, redone when its content changes
$(NETLIST_OUT)/%/json.stamp: $(BUILD)/synth/%/wcd_top.json FORCE
	@python3 scripts/content_stamp.py $@ $< mk/netlist.mk

$(NETLIST_OUT)/%/wcd_top.v: $(NETLIST_OUT)/%/json.stamp
	yosys -q -l $(NETLIST_OUT)/$*/write.log -p "read_json $(BUILD)/synth/$*/wcd_top.json; \
	    write_verilog -noattr $@.part"
	mv $@.part $@

$(addprefix netlist-,$(VARIANTS)): netlist-%: $(NETLIST_OUT)/%/wcd_top.v

# Testbench with the netlist in place of the RTL
$(NETLIST_OUT)/%/obj/tb_netlist: $(NETLIST_OUT)/%/wcd_top.v $(NETLIST_MODELS) $(NETLIST_PRIMS) \
        $(NETLIST_LIBRARY) $(NETLIST_TB_FILES) $(BUILD)/model/libwcdmodel.a
	@command -v verilator >/dev/null || { echo "netlist: verilator is not installed" >&2; exit 1; }
	verilator $(NETLIST_VERILATOR_FLAGS) -GVARIANT='"$*"' -GZERO_WORDS=$(NETLIST_ZERO_WORDS) \
	    --Mdir $(NETLIST_OUT)/$*/obj -o tb_netlist \
	    $(NETLIST_MODELS) $(NETLIST_PRIMS) $(NETLIST_OUT)/$*/wcd_top.v $(TB_SV) \
	    +incdir+$(ECP5_CELLS) -v $(NETLIST_LIBRARY) \
	    $(abspath $(TB_CPP)) $(abspath $(TB_MODEL_LIB)) \
	    > $(NETLIST_OUT)/$*/build.log 2>&1 || { tail -40 $(NETLIST_OUT)/$*/build.log; exit 1; }

$(addprefix tb-netlist-,$(VARIANTS)): tb-netlist-%: $(NETLIST_OUT)/%/obj/tb_netlist

# One stream, passed only on the testbench's PASS line
$(addprefix sim-netlist-,$(VARIANTS)): sim-netlist-%: $(NETLIST_OUT)/%/obj/tb_netlist
	printf '%s\n' '$(NETLIST_STREAM_$*)' > $(NETLIST_OUT)/$*/stream.list
	python3 $(TB_RUNNER) --sim $< --variant $* --list $(NETLIST_OUT)/$*/stream.list \
	    --logs $(NETLIST_OUT)/$*/logs --jobs 1 --wall-timeout $(NETLIST_WALL_TIMEOUT)
