# Clock-crossing check of the routed netlist, one seed per call, outside CI

# flow.mk is read after this file, and the seed is needed in a prerequisite
SEED ?= 1

# nextpnr reloads the routed netlist unchanged and writes the delays of its routing
CROSSING_SDF := $(foreach variant,$(VARIANTS),$(BUILD)/crossing/$(variant)-seed$(SEED)/routed.sdf)
$(CROSSING_SDF): $(BUILD)/crossing/%/routed.sdf: $(BUILD)/pnr/%/routed.json
	mkdir -p $(@D)
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --no-pack --no-place --no-route \
	    --sdf $@.part --log $(@D)/sdf.log
	mv $@.part $@

.PHONY: $(addprefix crossing-,$(VARIANTS))
$(addprefix crossing-,$(VARIANTS)): crossing-%: $(BUILD)/crossing/%-seed$(SEED)/routed.sdf
	python3 scripts/crossing_bound.py --variant $* --sdf $< \
	    --routed $(BUILD)/pnr/$*-seed$(SEED)/routed.json --report $(BUILD)/pnr/$*-seed$(SEED)/report.json \
	    | tee $(BUILD)/crossing/$*-seed$(SEED)/crossing.txt
