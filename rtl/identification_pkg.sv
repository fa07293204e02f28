// Identification constants

package identification_pkg;

  // release 2.3, interface revision 4 (release 1.0 had 1, release 2.0 had 2, release 2.1 had 3)
  localparam logic [7:0]  RELEASE_MAJOR      = 8'd2;
  localparam logic [7:0]  RELEASE_MINOR      = 8'd3;
  localparam logic [15:0] INTERFACE_REVISION = 16'd4;

endpackage
