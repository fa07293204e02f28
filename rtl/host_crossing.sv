// Host access crossing

module host_crossing #(
  parameter int ADDRESS_WIDTH = 16,
  parameter int DATA_WIDTH    = 32,
  // extra receiver clocks from the copy to the access, 0 or 1
  parameter int ACCESS_DELAY  = 0
) (
  // sending side, eth_tx domain
  input  logic                     tx_clk,
  input  logic                     tx_rst,
  output logic                     ready,
  input  logic                     start,
  input  logic                     write,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic [DATA_WIDTH-1:0]    write_data,
  output logic                     done,
  output logic [2:0]               status,
  output logic [DATA_WIDTH-1:0]    read_data,

  // receiving side
  input  logic                     rx_clk,
  input  logic                     rx_rst,
  output logic                     access,
  output logic                     access_write,
  output logic [ADDRESS_WIDTH-1:0] access_address,
  output logic [DATA_WIDTH-1:0]    access_data,
  input  logic [2:0]               access_status,
  input  logic [DATA_WIDTH-1:0]    access_read_data
);

  // response status codes, shared with register_file
  localparam logic [2:0] HOST_OK           = 3'd0;
  localparam logic [2:0] HOST_IN_RESET     = 3'd1;
  localparam logic [2:0] HOST_NOT_EXECUTED = 3'd2;

  // Request toggle and bundle carry no reset: a sender reset must neither
  // move the toggle nor change a bundle that the receiver may be reading,
  // or a held request would run twice.
  /* verilator lint_off PROCASSINIT */
  logic                     request_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic                     bundle_write;
  logic [ADDRESS_WIDTH-1:0] bundle_address;
  logic [DATA_WIDTH-1:0]    bundle_data;

  logic                     acknowledge_toggle;
  logic                     executed;
  logic [2:0]               response_status;
  logic [DATA_WIDTH-1:0]    response_data;

  // ---------------------------------------------------------------- sender

  // Synchronize the receiver's state without reset, so that the first
  // cycle after a sender reset already sees true values. The third flop
  // lets ready be registered from the second, which has already resolved.
  logic [2:0] acknowledge_chain;
  logic [2:0] executed_chain;
  logic [2:0] rx_reset_chain;

  // The receiver's reset is sampled here as a level on purpose.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge tx_clk) begin
    acknowledge_chain <= {acknowledge_chain[1:0], acknowledge_toggle};
    executed_chain    <= {executed_chain[1:0], executed};
    rx_reset_chain    <= {rx_reset_chain[1:0], rx_rst};
  end
  /* verilator lint_on SYNCASYNCNET */

  logic acknowledge_seen;
  logic rx_in_reset;
  logic aligned;
  logic pending;
  logic pending_next;
  logic settle;
  logic accept;

  assign acknowledge_seen = acknowledge_chain[2];
  assign rx_in_reset      = rx_reset_chain[2];
  assign aligned          = acknowledge_seen == request_toggle;
  // Leave tx_rst out of ready and accept. The caller holds start low during
  // its own reset, and pending, done and status are held by the reset.
  assign accept           = ready && start && !rx_in_reset;

  always_comb begin
    pending_next = pending;
    if (!pending)
      pending_next = accept;
    else if (rx_in_reset || (aligned && settle))
      pending_next = 1'b0;
  end

  // Register ready from the state of the next clock, so that the caller's
  // issue logic starts at a flop. It equals !pending && (aligned ||
  // rx_in_reset) on every clock outside tx_rst. It has no reset, because the
  // caller holds start low during tx_rst, so pending stays low and ready
  // follows the synchronizers.
  always_ff @(posedge tx_clk)
    ready <= !pending_next
             && (acknowledge_chain[1] == (request_toggle ^ accept) || rx_reset_chain[1]);

  // issue the request
  always_ff @(posedge tx_clk)
    if (accept) begin
      request_toggle <= ~request_toggle;
      bundle_write   <= write;
      bundle_address <= address;
      bundle_data    <= write_data;
    end

  // wait for the acknowledge, or give up when the receiver resets
  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      pending <= 1'b0;
      settle  <= 1'b0;
      done    <= 1'b0;
      status  <= HOST_OK;
    end else begin
      done <= 1'b0;
      if (!pending) begin
        if (ready && start && rx_in_reset) begin
          done   <= 1'b1;
          status <= HOST_IN_RESET;
        end else if (accept) begin
          pending <= 1'b1;
        end
      end else if (rx_in_reset) begin
        pending <= 1'b0;
        settle  <= 1'b0;
        done    <= 1'b1;
        status  <= HOST_IN_RESET;
      end else if (aligned) begin
        // Take the executed bit one clock after the toggle, because the two
        // synchronizers may resolve on different clocks.
        settle <= 1'b1;
        if (settle) begin
          pending <= 1'b0;
          settle  <= 1'b0;
          done    <= 1'b1;
          status  <= executed_chain[2] ? response_status : HOST_NOT_EXECUTED;
        end
      end
    end

  // The response bundle has been stable for at least two sender clocks.
  always_ff @(posedge tx_clk)
    if (pending && aligned && settle && !rx_in_reset)
      read_data <= response_data;

  // -------------------------------------------------------------- receiver

  logic [1:0]            request_chain;
  logic                  request_seen;
  logic                  fresh;
  logic                  capture;
  logic [ACCESS_DELAY:0] armed;
  logic                  run;

  always_ff @(posedge rx_clk)
    request_chain <= {request_chain[0], request_toggle};

  assign request_seen = request_chain[1];
  assign capture      = !fresh && armed == '0 && request_seen != acknowledge_toggle;
  assign run          = armed[ACCESS_DELAY];

  // Load the acknowledge from the request on the first clock out of reset,
  // so that a request held across the reset is never run. Otherwise copy
  // the bundle on the clock after the request is seen, and run the access
  // from the copy 1 + ACCESS_DELAY clocks later.
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      acknowledge_toggle <= 1'b0;
      executed           <= 1'b0;
      fresh              <= 1'b1;
      armed              <= '0;
    end else begin
      fresh <= 1'b0;
      armed <= (ACCESS_DELAY + 1)'({armed, capture});
      if (fresh) begin
        acknowledge_toggle <= request_seen;
      end else if (run) begin
        acknowledge_toggle <= request_seen;
        executed           <= 1'b1;
      end
    end

  // The copy keeps every path from the sender's bundle to one flop.
  always_ff @(posedge rx_clk)
    if (capture) begin
      access_write   <= bundle_write;
      access_address <= bundle_address;
      access_data    <= bundle_data;
    end

  // The copy holds until the acknowledge, so with an ACCESS_DELAY of 1 the
  // receiver can answer from flops that it loads from the copy on every clock.
  // The reset clears armed at once, so run is already low in reset, and the
  // reset net stays off the receiver's decode.
  assign access = run;

  // capture the response
  always_ff @(posedge rx_clk)
    if (access) begin
      response_status <= access_status;
      response_data   <= access_read_data;
    end

endmodule
