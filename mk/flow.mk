# Lint, synthesis, packing and full-size place and route of both variants

RTL_PACKAGE := rtl/wcd_pkg.sv
RTL_SOURCES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(shell find rtl -name '*.sv' -not -path 'rtl/prim/*')))
PRIM_SOURCES = $(sort $(wildcard rtl/prim/*.sv rtl/prim/*.v))
LPF := constraints/wcd.lpf
DEVICE_FLAGS := --85k --package CABGA554 --speed 8
SEED ?= 1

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
	yosys -q -l $(BUILD)/synth/$*/yosys.log -p "read_slang --top wcd_top -G VARIANT=\"$*\" $(RTL_SOURCES); \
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
	scripts/pnr.sh $* $(SEED) $(BUILD)/pnr/$*-seed$(SEED)
