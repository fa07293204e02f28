// Fault monitor, trip latch and processing clock sequence

module guard #(
  parameter int REFERENCE_TIMEOUT = 48,
  parameter int HEARTBEAT_TIMEOUT = 48,
  parameter int WORD_TIMEOUT      = 200,
  parameter int CLOCK_TIMEOUT     = 16,
  parameter int STABLE_TIME       = 7200,
  parameter int SWITCH_TIME       = 64,
  parameter int LEAVE_TIME        = 4
) (
  input  logic        clk,
  input  logic        rst,

  // monitored signals, asynchronous to clk
  input  logic        reference_toggle,
  input  logic        dsp_pll_lock,
  input  logic        dsp_heartbeat,
  input  logic        word_toggle,
  input  logic        tag_fault,
  input  logic        adc_fault,
  input  logic        harmonic_fault,
  input  logic        adc_clock_toggle,
  input  logic        link_clock_toggle,
  input  logic        eth_rx_clock_toggle,

  // host controls
  input  logic        host_trip,
  input  logic        trip_clear,
  input  logic [15:0] trip_clear_count,
  output logic        trip_clear_refused,

  // protection
  output logic        rf_off,
  output logic        trip,

  // processing clock and domain resets
  output logic        select_pll,
  output logic        dsp_hold,
  output logic        adc_clock_lost,
  output logic        link_clock_lost,
  output logic        eth_rx_clock_lost,
  output logic        clock_stable,

  // status
  output logic [8:0]  fault_present,
  output logic [8:0]  fault_latched,
  output logic [15:0] trip_count
);

  // fault bits
  localparam int FAULT_REFERENCE = 0;
  localparam int FAULT_PLL       = 1;
  localparam int FAULT_HEARTBEAT = 2;
  localparam int FAULT_LINK      = 3;
  localparam int FAULT_TAG       = 4;
  localparam int FAULT_ADC       = 5;
  localparam int FAULT_ADC_CLOCK = 6;
  localparam int FAULT_HOST      = 7;
  localparam int FAULT_HARMONIC  = 8;

  // edge watchdogs
  localparam int WATCHED = 6;
  localparam int WATCH_REFERENCE = 0;
  localparam int WATCH_HEARTBEAT = 1;
  localparam int WATCH_WORD      = 2;
  localparam int WATCH_ADC       = 3;
  localparam int WATCH_LINK      = 4;
  localparam int WATCH_ETH_RX    = 5;

  logic [WATCHED-1:0] watched;
  logic [WATCHED-1:0] lost;

  assign watched = {eth_rx_clock_toggle, link_clock_toggle, adc_clock_toggle,
                    word_toggle, dsp_heartbeat, reference_toggle};

  for (genvar w = 0; w < WATCHED; w++) begin : watchdog
    localparam logic [7:0] TIMEOUT = w == WATCH_REFERENCE ? 8'(REFERENCE_TIMEOUT)
                                   : w == WATCH_HEARTBEAT ? 8'(HEARTBEAT_TIMEOUT)
                                   : w == WATCH_WORD      ? 8'(WORD_TIMEOUT)
                                   :                        8'(CLOCK_TIMEOUT);
    logic [2:0] chain;
    logic [7:0] count;

    always_ff @(posedge clk or posedge rst)
      if (rst) chain <= '0;
      else     chain <= {chain[1:0], watched[w]};

    // Start timed out so that a source counts as lost until its first edge.
    always_ff @(posedge clk or posedge rst)
      if (rst)                        count <= TIMEOUT;
      else if (chain[2] != chain[1])  count <= '0;
      else if (count != TIMEOUT)   count <= count + 8'd1;

    assign lost[w] = count == TIMEOUT;
  end

  // level synchronizers
  logic lock_synced;
  logic tag_fault_synced;
  logic adc_fault_synced;
  logic harmonic_fault_synced;

  bit_sync #(.RESET_VALUE(1'b0)) lock_sync (
    .clk, .rst, .d(dsp_pll_lock), .q(lock_synced));
  bit_sync #(.RESET_VALUE(1'b1)) tag_sync (
    .clk, .rst, .d(tag_fault), .q(tag_fault_synced));
  bit_sync #(.RESET_VALUE(1'b1)) adc_sync (
    .clk, .rst, .d(adc_fault), .q(adc_fault_synced));
  bit_sync #(.RESET_VALUE(1'b1)) harmonic_sync (
    .clk, .rst, .d(harmonic_fault), .q(harmonic_fault_synced));

  // collect faults
  always_comb begin
    fault_present                  = '0;
    fault_present[FAULT_REFERENCE] = lost[WATCH_REFERENCE];
    fault_present[FAULT_PLL]       = !lock_synced;
    fault_present[FAULT_HEARTBEAT] = lost[WATCH_HEARTBEAT];
    fault_present[FAULT_LINK]      = lost[WATCH_WORD];
    fault_present[FAULT_TAG]       = tag_fault_synced;
    fault_present[FAULT_ADC]       = adc_fault_synced;
    fault_present[FAULT_ADC_CLOCK] = lost[WATCH_ADC];
    fault_present[FAULT_HOST]      = host_trip;
    fault_present[FAULT_HARMONIC]  = harmonic_fault_synced;
  end

  assign adc_clock_lost    = lost[WATCH_ADC];
  assign link_clock_lost   = lost[WATCH_LINK];
  assign eth_rx_clock_lost = lost[WATCH_ETH_RX];

  // trip latch and count
  logic [8:0] fault_previous;
  logic       clear_accepted;
  logic       trip_next;

  assign clear_accepted     = trip_clear && trip_clear_count == trip_count && fault_present == '0;
  assign trip_clear_refused = trip_clear && !clear_accepted;
  assign trip_next          = !clear_accepted && (trip || fault_present != '0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fault_previous <= '1;
      fault_latched  <= '0;
      trip_count     <= '0;
      trip           <= 1'b1;
    end else begin
      fault_previous <= fault_present;
      if ((fault_present & ~fault_previous) != '0)
        trip_count <= trip_count + 16'd1;
      trip <= trip_next;
      if (clear_accepted) fault_latched <= '0;
      else                fault_latched <= fault_latched | fault_present;
    end

  // Drive RF-off from the output register of its pin, preset by the reset.
  // Its output reaches only the pad, so the status reads the trip latch,
  // which has the same next state.
  OFS1P3BX rf_off_register (
    .D(trip_next), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(rf_off));

  // processing clock sequence
  typedef enum logic [1:0] {
    HOLD   = 2'd0,
    SWITCH = 2'd1,
    RUN    = 2'd2
  } sequence_t;

  sequence_t   state;
  logic        use_pll;
  logic        clock_good;
  logic [12:0] stable_count;
  logic [6:0]  timer;

  assign clock_good   = !lost[WATCH_REFERENCE] && lock_synced;
  assign clock_stable = stable_count == 13'(STABLE_TIME);

  always_ff @(posedge clk or posedge rst)
    if (rst)                   stable_count <= '0;
    else if (!clock_good)      stable_count <= '0;
    else if (!clock_stable)    stable_count <= stable_count + 13'd1;

  // Set the hold and drop the PLL request together, asynchronously on a
  // guard reset.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state    <= HOLD;
      use_pll  <= 1'b0;
      dsp_hold <= 1'b1;
      timer    <= '0;
    end else begin
      timer <= timer + 7'd1;
      case (state)
        HOLD:
          if (clock_stable) begin
            state   <= SWITCH;
            use_pll <= 1'b1;
            timer   <= '0;
          end
        SWITCH:
          if (!clock_good) begin
            state   <= HOLD;
            use_pll <= 1'b0;
          end else if (timer == 7'(SWITCH_TIME)) begin
            state    <= RUN;
            dsp_hold <= 1'b0;
          end
        RUN:
          if (!clock_good) begin
            state    <= HOLD;
            use_pll  <= 1'b0;
            dsp_hold <= 1'b1;
          end
        default:
          state <= HOLD;
      endcase
    end

  // Move the select LEAVE_TIME clocks after the request, so that it always
  // changes with the dsp reset already held. These flops have no reset and
  // start on the oscillator at configuration, so a guard reset alone leaves
  // the select where it is until the hold has taken effect.
  /* verilator lint_off PROCASSINIT */
  logic [LEAVE_TIME-1:0] select_delay = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    select_delay <= {select_delay[LEAVE_TIME-2:0], use_pll};

  assign select_pll = select_delay[LEAVE_TIME-1];

endmodule
