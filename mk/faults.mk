# Planted faults: each live row of the fault table must fail its own check

FAULTS_TABLE := tests/faults/table.csv
FAULTS_OUT := $(BUILD)/faults
FAULTS_JOBS ?= 4
FAULTS_MAKE_JOBS ?= 3
FAULTS_FLAGS ?= --require-committed

.PHONY: test-faults faults-build-update faults-build-link faults-build-core faults-build-sram faults-build-flow

test-faults:
	python3 scripts/plant_faults.py --table $(FAULTS_TABLE) --scratch $(FAULTS_OUT) \
	    --make-jobs $(FAULTS_MAKE_JOBS) run --jobs $(FAULTS_JOBS) $(FAULTS_FLAGS)

# Build probes, run by the script inside a mutated copy. They stop only on errors,
# as the checks do, so a mutant that fails here does not build rather than being caught.
faults-build-update:
	$(foreach v,$(VARIANTS),verilator --lint-only -Wno-fatal --top-module wcd_update_engine -GVARIANT='"$(v)"' \
	    -GPIPES=$(UPDATE_PIPES_$(v)) -GVOLUMES=$(UPDATE_VOLUMES_$(v)) $(UPDATE_WAIVERS) $(UPDATE_RTL) &&) true

faults-build-link:
	verilator --lint-only -Wno-fatal --timing --top-module wcd_host_link $(LINK_PRIMS) $(LINK_RTL)
	verilator --lint-only -Wno-fatal --top-module wcd_link_endpoint -GLANES=4 $(LINK_ENDPOINT_RTL)
	@mkdir -p $(FAULTS_OUT)
	iverilog -g2012 -o $(FAULTS_OUT)/xcheck.vvp -s tb_link_xcheck $(LINK_XCHECK_SOURCES)

faults-build-core: core-engine-check
	$(foreach v,$(VARIANTS),verilator --lint-only -Wno-fatal --timing --top-module wcd_core -GVARIANT='"$(v)"' \
	    $(CORE_SOURCES) $(CORE_ENGINE) &&) true

faults-build-sram:
	verilator --lint-only -Wno-fatal --timing --top-module wcd_sram_ctrl $(SHELL_PRIMS) $(SHELL_RTL)

faults-build-flow:
	$(MAKE) --no-print-directory -n $(addprefix pack-,$(VARIANTS)) > /dev/null
