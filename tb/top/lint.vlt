`verilator_config

// The SRAM models watch the data pads for every change while the design
// samples the same pads on a clock. Only the build with the testbench sees both.
lint_off -rule SYNCASYNCNET -file "*rtl/prim/BB.sv"
// board flight times are run-time values, so their delays are not constants
lint_off -rule ZERODLY -file "*tb/top/tb_sram.sv"
lint_off -rule ZERODLY -file "*rtl/prim/tb/wcd_tb_delay.sv"
