# Lint, synthesis, packing and full-size place and route of both variants

RTL_PACKAGE := rtl/wcd_pkg.sv
RTL_UNIT_PACKAGES = $(filter-out $(RTL_PACKAGE),$(sort $(shell find rtl -name '*_pkg.sv' -not -path 'rtl/prim/*')))
RTL_SOURCES = $(RTL_PACKAGE) $(RTL_UNIT_PACKAGES) $(filter-out $(RTL_PACKAGE) $(RTL_UNIT_PACKAGES),$(sort $(shell find rtl -name '*.sv' -not -path 'rtl/prim/*' -not -path '*/tb/*')))
PRIM_SOURCES = $(sort $(wildcard rtl/prim/*.sv))
LPF := constraints/wcd.lpf
DEVICE_FLAGS := --85k --package CABGA554 --speed 8
SEED ?= 1
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5

# keep the content stamps between runs
.SECONDARY:

# lint of the whole design
.PHONY: lint $(addprefix lint-,$(VARIANTS))
lint: $(addprefix lint-,$(VARIANTS))
$(addprefix lint-,$(VARIANTS)): lint-%:
	verilator --lint-only -Wall -Wno-MULTITOP --timing --top-module wcd_top -GVARIANT='"$*"' \
	    $(PRIM_SOURCES) $(RTL_SOURCES)

# synthesis, redone when the content of a source changes
$(BUILD)/synth/%/inputs.stamp: FORCE
	@python3 scripts/content_stamp.py $@ $(RTL_SOURCES) mk/flow.mk -- $*

$(BUILD)/synth/%/wcd_top.json: $(BUILD)/synth/%/inputs.stamp
	yosys -q -l $(BUILD)/synth/$*/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	    read_slang --unroll-limit=100000 -v $(ECP5_CELLS)/cells_bb.v --top wcd_top -G VARIANT=\"$*\" $(RTL_SOURCES); \
	    synth_ecp5 -top wcd_top -nowidelut -json $@; tee -o $(BUILD)/synth/$*/utilization.txt stat"

.PHONY: $(addprefix synth-,$(VARIANTS)) $(addprefix pack-,$(VARIANTS))
$(addprefix synth-,$(VARIANTS)): synth-%: $(BUILD)/synth/%/wcd_top.json

# packing for the device, with the real constraints
$(addprefix pack-,$(VARIANTS)): pack-%: $(BUILD)/synth/%/wcd_top.json
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --pack-only \
	    --log $(BUILD)/synth/$*/pack.log

# full-size place and route, one seed per call, outside CI
.PHONY: $(addprefix pnr-,$(VARIANTS)) pnr
pnr: $(addprefix pnr-,$(VARIANTS))
$(addprefix pnr-,$(VARIANTS)): pnr-%: $(BUILD)/synth/%/wcd_top.json
	scripts/pnr.sh $* $(SEED) $(BUILD)/pnr/$*-seed$(SEED) $<
