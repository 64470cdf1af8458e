`verilator_config

// design files only
coverage_off -file "*tb/top/*"
coverage_off -file "*rtl/prim/*"
