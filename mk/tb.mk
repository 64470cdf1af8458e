# Top-level testbench: Verilator builds of both variants and the stream runs

TB_DIR := tb/top
TB_OUT := $(BUILD)/tb
TB_SV := rtl/prim/tb/wcd_tb_delay.sv $(TB_DIR)/tb_bus_monitor.sv $(TB_DIR)/tb_sram.sv $(TB_DIR)/tb_unit.sv \
    $(TB_DIR)/tb_top.sv
TB_CPP := $(TB_DIR)/bench.cpp $(TB_DIR)/link_endpoint.cpp $(TB_DIR)/stream.cpp $(TB_DIR)/tb_main.cpp
TB_RUNNER := $(TB_DIR)/run_streams.py
TB_MODEL_LIB := $(BUILD)/model/libwcdmodel.a
TB_JOBS ?= 3

# Design sources from flow.mk, packages first
TB_DESIGN ?= $(PRIM_SOURCES) $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
TB_DESIGN_CPP ?=

# CI builds zero 4096 words per bank and start the SRAM models at zero above that
TB_SHORT_ZERO_WORDS := 4096
TB_LONG_ZERO_WORDS := 1048576

TB_VERILATOR_FLAGS := --cc --exe --build --timing -j $(TB_JOBS) -Wno-fatal -Wno-MULTITOP \
    -CFLAGS "-std=c++17 -O2 -I$(abspath model/include) -I$(abspath $(TB_DIR))"

# $(1) variant, $(2) short or long, $(3) ZERO_WORDS, $(4) top module (tb_top by default)
define tb_build
	@command -v verilator >/dev/null || { echo "tb: verilator is not installed" >&2; exit 1; }
	@test -f $(TB_MODEL_LIB) || { echo "tb: $(TB_MODEL_LIB) is missing, run make refmodel" >&2; exit 1; }
	@test -n "$(strip $(TB_DESIGN))" || { echo "tb: no design sources" >&2; exit 1; }
	@mkdir -p $(TB_OUT)/$(1)/$(2)
	@# two chains of the release can build the same testbench at once, so the build is locked
	flock $(TB_OUT)/$(1)/$(2).lock verilator $(TB_VERILATOR_FLAGS) --top-module $(or $(4),tb_top) --prefix Vtb_top \
	    -GVARIANT='"$(1)"' -GZERO_WORDS=$(3) --Mdir $(TB_OUT)/$(1)/$(2) -o tb_$(1) \
	    $(TB_DESIGN) $(TB_SV) $(if $(4),$(TB_DIR)/$(4).sv) $(abspath $(TB_CPP) $(TB_DESIGN_CPP)) \
	    $(abspath $(TB_MODEL_LIB)) \
	    > $(TB_OUT)/$(1)/$(2)/build.log 2>&1 || { tail -40 $(TB_OUT)/$(1)/$(2)/build.log; exit 1; }
endef

.PHONY: $(addprefix tb-,$(VARIANTS)) $(addprefix tb-long-,$(VARIANTS)) tb-pair sim-pair sim-pair-all sim-mirror
.PHONY: $(addprefix sim-,$(VARIANTS)) $(addprefix sim-long-,$(VARIANTS)) lint-tb sim-release $(addprefix sim-release-,$(VARIANTS))

$(addprefix tb-,$(VARIANTS)): tb-%: refmodel
	$(call tb_build,$*,short,$(TB_SHORT_ZERO_WORDS))

$(addprefix tb-long-,$(VARIANTS)): tb-long-%: refmodel
	$(call tb_build,$*,long,$(TB_LONG_ZERO_WORDS))

# CI set: the streams of tb/top/ci-<variant>.list, each with its own fault options.
# SIM_LIST names another list instead, as the planted-fault checks do.
$(addprefix sim-,$(VARIANTS)): sim-%: tb-%
	python3 $(TB_RUNNER) --sim $(TB_OUT)/$*/short/tb_$* --variant $* --list $(or $(SIM_LIST),$(TB_DIR)/ci-$*.list) \
	    --known $(TB_DIR)/known-failures-$*.list --logs $(TB_OUT)/$*/short/logs --jobs $(TB_JOBS)

# D's CI set also runs the short pair streams
sim-D: sim-pair

# Two D controllers with their mirror links wired together, run on the pair streams
tb-pair: refmodel
	$(call tb_build,D,pair,$(TB_SHORT_ZERO_WORDS),tb_pair)

sim-pair: tb-pair
	python3 $(TB_RUNNER) --sim $(TB_OUT)/D/pair/tb_D --variant D --list $(TB_DIR)/ci-pair.list \
	    --logs $(TB_OUT)/D/pair/logs --jobs $(TB_JOBS)

# every pair stream in tests/cases, outside CI
sim-pair-all: tb-pair
	python3 $(TB_RUNNER) --sim $(TB_OUT)/D/pair/tb_D --variant D --all tests/cases --pair \
	    --logs $(TB_OUT)/D/pair/all --jobs $(TB_JOBS) --wall-timeout 3600

# D against the model partner with mirror faults, a partner stream and a deep backlog
sim-mirror: tb-D
	python3 $(TB_RUNNER) --sim $(TB_OUT)/D/short/tb_D --variant D --list $(TB_DIR)/mirror-D.list \
	    --logs $(TB_OUT)/D/short/mirror --jobs $(TB_JOBS)

# the PLL lock drops and range streams that CI leaves out
sim-release: $(addprefix sim-release-,$(VARIANTS))

$(addprefix sim-release-,$(VARIANTS)): sim-release-%: tb-%
	python3 $(TB_RUNNER) --sim $(TB_OUT)/$*/short/tb_$* --variant $* --list $(TB_DIR)/release-$*.list \
	    --logs $(TB_OUT)/$*/short/release --jobs $(TB_JOBS)

# every stream of the variant in tests/cases with full zeroing, outside CI
$(addprefix sim-long-,$(VARIANTS)): sim-long-%: tb-long-%
	python3 $(TB_RUNNER) --sim $(TB_OUT)/$*/long/tb_$* --variant $* --all tests/cases \
	    --logs $(TB_OUT)/$*/long/logs --jobs $(TB_JOBS) --wall-timeout 7200

lint-tb:
	verilator --lint-only -Wall -Wno-MULTITOP --timing --top-module tb_top $(TB_DIR)/lint.vlt $(TB_DESIGN) $(TB_SV)
	verilator --lint-only -Wall -Wno-MULTITOP --timing --top-module tb_pair -GVARIANT='"D"' $(TB_DIR)/lint.vlt \
	    $(TB_DESIGN) $(TB_SV) $(TB_DIR)/tb_pair.sv
	g++ -std=c++17 -fsyntax-only -Wall -Wextra -Werror -Imodel/include -I$(TB_DIR) \
	    -isystem $$(verilator --getenv VERILATOR_ROOT)/include \
	    -isystem $$(verilator --getenv VERILATOR_ROOT)/include/vltstd \
	    $(filter-out $(TB_DIR)/tb_main.cpp,$(TB_CPP))
	python3 -c 'import ast, sys; ast.parse(open(sys.argv[1]).read())' $(TB_RUNNER)
	python3 $(TB_DIR)/gen_restart_stream.py --check
