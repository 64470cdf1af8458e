`verilator_config

// The SRAM models watch the data pads for every change while the design
// samples the same pads on a clock. Only the build with the testbench sees both.
lint_off -rule SYNCASYNCNET -file "*rtl/prim/BB.sv"
