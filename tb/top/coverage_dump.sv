// Coverage dump of the top-level bench

module coverage_dump;
  import "DPI-C" function void tb_coverage_write();

  // Write the counters from a final block, because the bench's own main
  // never calls the coverage writer.
  final tb_coverage_write();
endmodule

bind tb_top coverage_dump coverage_dump_unit ();
