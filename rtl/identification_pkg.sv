// Identification constants

package identification_pkg;

  // release 2.1, interface revision 3 (release 1.0 had 1, release 2.0 had 2)
  localparam logic [7:0]  RELEASE_MAJOR      = 8'd2;
  localparam logic [7:0]  RELEASE_MINOR      = 8'd1;
  localparam logic [15:0] INTERFACE_REVISION = 16'd3;

endpackage
