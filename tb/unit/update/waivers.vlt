`verilator_config
// the shared package carries items that this unit does not use
lint_off -rule UNUSEDPARAM -file "*wcd_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*wcd_pkg.sv"
