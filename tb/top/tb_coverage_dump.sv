// Coverage dump at the end of a run, bound into tb_top by the coverage build

module tb_coverage_dump;
  import "DPI-C" function void tb_coverage_write();

  final tb_coverage_write();
endmodule

bind tb_top tb_coverage_dump coverage_dump ();
