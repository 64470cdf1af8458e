`verilator_config
// The shared package serves every unit, so the core alone leaves parts of it unused
lint_off -rule UNUSEDPARAM -file "*rtl/wcd_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/wcd_pkg.sv"
