// Host crossing testbench
`timescale 1ps/1ps

module tb_host_crossing #(
  parameter int ACCESS_DELAY = 0
);

  localparam logic [2:0] HOST_OK           = 3'd0;
  localparam logic [2:0] HOST_IN_RESET     = 3'd1;
  localparam logic [2:0] HOST_NOT_EXECUTED = 3'd2;
  localparam logic [2:0] HOST_BAD_ADDRESS  = 3'd3;

  localparam int ACCESSES = 4096;

  // clocks
  int   tx_half = 4000;
  int   rx_half = 6250;
  logic tx_clk  = 1'b0;
  logic rx_clk  = 1'b0;

  always #(tx_half) tx_clk = !tx_clk;
  always #(rx_half) rx_clk = !rx_clk;

  // resets
  logic tx_reset_source = 1'b1;
  logic rx_reset_source = 1'b1;
  logic tx_rst;
  logic rx_rst;

  reset_sync tx_reset_sync (.clk(tx_clk), .async_reset(tx_reset_source), .reset(tx_rst));
  reset_sync rx_reset_sync (.clk(rx_clk), .async_reset(rx_reset_source), .reset(rx_rst));

  // device under test
  logic        ready;
  logic        offer = 1'b0;
  logic        start;
  logic        write = 1'b0;
  logic [15:0] address = '0;
  logic [31:0] write_data = '0;
  logic        done;
  logic [2:0]  status;
  logic [31:0] read_data;
  logic        access;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [2:0]  access_status;
  logic [31:0] access_read_data;

  // Hold start low in the sender reset, as the register file does with a
  // flop on the same reset. The crossing relies on it.
  assign start = offer && !tx_rst;

  host_crossing #(.ACCESS_DELAY(ACCESS_DELAY)) dut (.*);

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // receiver bank
  // Every access carries its number in address[15:4]. The bank keeps 16
  // words, is cleared by the receiver reset, and records what it did.
  logic [31:0] bank [16];
  int          executions [ACCESSES];
  logic [31:0] returned   [ACCESSES];
  logic [31:0] written    [ACCESSES];

  // Answer from flops loaded on every clock when the crossing waits for it,
  // as the register file does.
  if (ACCESS_DELAY == 0) begin : direct_answer
    assign access_status    = access_address[3:0] == 4'hF ? HOST_BAD_ADDRESS : HOST_OK;
    assign access_read_data = bank[access_address[3:0]];
  end else begin : registered_answer
    always @(posedge rx_clk) begin
      access_status    <= access_address[3:0] == 4'hF ? HOST_BAD_ADDRESS : HOST_OK;
      access_read_data <= bank[access_address[3:0]];
    end
  end

  // The acknowledge must toggle on the edge that loads the response bundle,
  // never before, and the access must run exactly 1 + ACCESS_DELAY receiver
  // clocks after the bundle is copied.
  logic        acknowledge_before = 1'b0;
  bit          answer_due = 0;
  logic        answer_write;
  logic [2:0]  answer_status;
  logic [31:0] answer_data;
  int          clocks_since_copy = -1;

  always @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) clocks_since_copy <= -1;
    else if (dut.capture) clocks_since_copy <= 0;
    else if (clocks_since_copy >= 0) clocks_since_copy <= clocks_since_copy + 1;

  // Sample the access strobe on the falling edge, half a cycle before the
  // crossing acts on it.
  always @(negedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      for (int r = 0; r < 16; r++) bank[r] = '0;
      answer_due = 0;
      acknowledge_before = 1'b0;
    end else begin
      if (dut.acknowledge_toggle != acknowledge_before && dut.executed) begin
        check(answer_due, "acknowledge toggled on the edge that ran an access");
        // Compare the data of reads only, because the direct answer to a write
        // already shows the bank's new word.
        if (answer_due)
          check(dut.response_status == answer_status && (answer_write || dut.response_data == answer_data),
                $sformatf("response bundle %0d %h loaded with the acknowledge, expected %0d %h",
                          dut.response_status, dut.response_data, answer_status, answer_data));
      end
      acknowledge_before = dut.acknowledge_toggle;
      answer_due = 0;
      if (access) begin
        automatic int number = int'(access_address[15:4]);
        check(clocks_since_copy == ACCESS_DELAY,
              $sformatf("access %0d runs %0d clocks after its copy, expected %0d", number,
                        clocks_since_copy + 1, ACCESS_DELAY + 1));
        answer_due    = 1;
        answer_write  = access_write;
        answer_status = access_address[3:0] == 4'hF ? HOST_BAD_ADDRESS : HOST_OK;
        answer_data   = bank[access_address[3:0]];
        executions[number]++;
        returned[number] = bank[access_address[3:0]];
        written[number]  = access_data;
        if (executions[number] > 1) begin
          failed++;
          $display("FAIL at %0t ps: access %0d executed %0d times", $time, number, executions[number]);
        end
        if (access_write && access_status == HOST_OK)
          bank[access_address[3:0]] = access_data;
      end
    end

  // The registered ready must equal its combinational form on every sender
  // clock outside the sender reset. Only mismatches are counted as they come.
  int ready_clocks = 0;
  int ready_mismatches = 0;

  always @(negedge tx_clk)
    if (!tx_rst && !tx_reset_source) begin
      ready_clocks++;
      if (ready !== (!dut.pending && (dut.aligned || dut.rx_in_reset))) begin
        ready_mismatches++;
        if (ready_mismatches <= 5)
          $display("FAIL at %0t ps: ready %b, combinational form %b", $time, ready,
                   !dut.pending && (dut.aligned || dut.rx_in_reset));
      end
    end

  // access records on the sending side
  typedef enum int { UNUSED, ABANDONED, ANSWERED } outcome_t;

  outcome_t    outcome     [ACCESSES];
  logic [2:0]  reported    [ACCESSES];
  logic [31:0] reported_data [ACCESSES];
  logic        was_write   [ACCESSES];
  logic        refused_now [ACCESSES];
  logic [3:0]  register_of [ACCESSES];
  logic [31:0] data_of     [ACCESSES];
  int          next_number = 1;

  // Run one access. The request is held until ready, as a bus master would.
  // Inputs change and outputs are sampled on the falling edge, half a cycle
  // away from the edge on which the crossing acts. Set now to start at once
  // instead of at the next falling edge. Returns early, abandoned, when the
  // sender is reset.
  task automatic run_access(input bit is_write, input logic [3:0] register, output int number,
                            input bit now = 1'b0);
    if (!now) @(negedge tx_clk);
    number = next_number++;
    was_write[number]   = is_write;
    register_of[number] = register;
    data_of[number]     = $urandom;
    offer      = 1'b1;
    write      = is_write;
    address    = {12'(number), register};
    write_data = data_of[number];
    forever begin
      if (tx_reset_source || tx_rst) begin
        offer = 1'b0;
        outcome[number] = ABANDONED;
        return;
      end
      if (ready) break;
      @(negedge tx_clk);
    end
    refused_now[number] = dut.rx_in_reset;
    @(negedge tx_clk);
    offer = 1'b0;
    forever begin
      if (tx_rst) begin
        outcome[number] = ABANDONED;
        return;
      end
      if (done) break;
      @(negedge tx_clk);
    end
    outcome[number]       = ANSWERED;
    reported[number]      = status;
    reported_data[number] = read_data;
  endtask

  // Check every access once all traffic has drained.
  task automatic audit(input string phase, input int first, input int last);
    int ok = 0, errors = 0, abandoned = 0, not_executed = 0;
    for (int n = first; n < last; n++) begin
      check(executions[n] <= 1, $sformatf("%s: access %0d executed at most once", phase, n));
      if (outcome[n] == ABANDONED) begin
        abandoned++;
      end else if (outcome[n] == ANSWERED) begin
        if (reported[n] == HOST_OK) begin
          ok++;
          check(executions[n] == 1, $sformatf("%s: access %0d answered ok was executed", phase, n));
          if (was_write[n])
            check(written[n] == data_of[n], $sformatf("%s: access %0d wrote its own data", phase, n));
          else
            check(reported_data[n] == returned[n],
                  $sformatf("%s: access %0d read %h, bank returned %h", phase, n,
                            reported_data[n], returned[n]));
        end else begin
          errors++;
          if (reported[n] == HOST_NOT_EXECUTED) not_executed++;
          if (refused_now[n])
            check(executions[n] == 0, $sformatf("%s: refused access %0d never executed", phase, n));
          check(reported[n] == HOST_IN_RESET || reported[n] == HOST_NOT_EXECUTED
                || reported[n] == HOST_BAD_ADDRESS,
                $sformatf("%s: access %0d status %0d is a known code", phase, n, reported[n]));
        end
      end
    end
    $display("  %s: accesses %0d, ok %0d, errors %0d (not executed %0d), abandoned %0d", phase,
             last - first, ok, errors, not_executed, abandoned);
  endtask

  task automatic drain();
    repeat (20) @(posedge rx_clk);
    repeat (20) @(posedge tx_clk);
  endtask

  task automatic random_traffic(input int count);
    int number;
    repeat (count) begin
      run_access($urandom_range(1), 4'($urandom_range(15)), number);
      repeat ($urandom_range(3)) @(posedge tx_clk);
    end
  endtask

  // background resets
  bit rx_chaos = 0;
  bit tx_chaos = 0;

  initial forever begin
    @(posedge rx_clk);
    if (rx_chaos && $urandom_range(199) == 0) begin
      #($urandom_range(9999));
      rx_reset_source = 1'b1;
      #($urandom_range(1, 60000));
      rx_reset_source = 1'b0;
    end
  end

  initial forever begin
    @(posedge tx_clk);
    if (tx_chaos && $urandom_range(299) == 0) begin
      #($urandom_range(7999));
      tx_reset_source = 1'b1;
      #($urandom_range(1, 40000));
      tx_reset_source = 1'b0;
    end
  end

  initial begin
    int first;
    int number;
    int seed;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("tx_half=%d", tx_half)) ;
    if ($value$plusargs("rx_half=%d", rx_half)) ;
    $display("host_crossing: sender half period %0d ps, receiver half period %0d ps, access delay %0d",
             tx_half, rx_half, ACCESS_DELAY);

    for (int n = 0; n < ACCESSES; n++) begin
      executions[n] = 0;
      outcome[n]    = UNUSED;
    end

    #100000;
    tx_reset_source = 1'b0;
    rx_reset_source = 1'b0;
    repeat (10) @(posedge tx_clk);

    // plain traffic
    $display("plain traffic");
    first = next_number;
    random_traffic(300);
    drain();
    audit("plain", first, next_number);
    for (int n = first; n < next_number; n++)
      check(reported[n] == (register_of[n] == 4'hF ? HOST_BAD_ADDRESS : HOST_OK),
            $sformatf("plain: access %0d answered with its expected status", n));

    // access while the receiver is held in reset
    $display("receiver held in reset");
    first = next_number;
    rx_reset_source = 1'b1;
    repeat (10) @(posedge tx_clk);
    run_access(1'b1, 4'h3, number);
    check(outcome[number] == ANSWERED && reported[number] == HOST_IN_RESET,
          "access to a receiver in reset is answered in-reset");
    rx_reset_source = 1'b0;
    drain();
    check(executions[number] == 0, "access refused in reset never runs after the reset");

    // access in the first cycle after the receiver reset ends
    $display("access in the first sender cycle after a receiver reset ends");
    for (int k = 0; k < 40; k++) begin
      rx_reset_source = 1'b1;
      repeat ($urandom_range(3, 8)) @(posedge rx_clk);
      rx_reset_source = 1'b0;
      do @(negedge rx_clk); while (rx_rst);
      @(negedge tx_clk);
      begin
        automatic int tries = 0;
        do begin
          run_access(1'b1, 4'h5, number, tries == 0);
          tries++;
        end while (reported[number] == HOST_IN_RESET && tries < 10);
        check(reported[number] == HOST_OK, $sformatf("first access after receiver reset %0d ok", k));
        check(tries <= 4, $sformatf("first access after receiver reset %0d within 4 tries (%0d)", k, tries));
      end
    end
    drain();
    audit("after receiver reset", first, next_number);

    // access in the first cycle after the sender reset ends
    $display("access in the first sender cycle after a sender reset ends");
    first = next_number;
    for (int k = 0; k < 40; k++) begin
      tx_reset_source = 1'b1;
      repeat ($urandom_range(1, 5)) @(posedge tx_clk);
      tx_reset_source = 1'b0;
      do @(negedge tx_clk); while (tx_rst);
      check(ready, $sformatf("sender ready in the first cycle after its reset %0d", k));
      run_access(1'b0, 4'h5, number, 1'b1);
      check(reported[number] == HOST_OK, $sformatf("first access after sender reset %0d ok", k));
    end
    drain();
    audit("after sender reset", first, next_number);

    // sender reset right after a request is issued
    $display("sender reset with a request in flight");
    first = next_number;
    for (int k = 0; k < 60; k++) begin
      fork
        run_access(1'b1, 4'($urandom_range(14)), number);
        begin
          do @(negedge tx_clk); while (!dut.pending && !done);
          repeat ($urandom_range(0, 6)) @(posedge tx_clk);
          tx_reset_source = 1'b1;
          #($urandom_range(1, 30000));
          tx_reset_source = 1'b0;
        end
      join
      do @(negedge tx_clk); while (tx_rst);
      repeat ($urandom_range(0, 20)) @(posedge tx_clk);
      run_access(1'b0, 4'($urandom_range(14)), number);
    end
    drain();
    audit("sender reset in flight", first, next_number);

    // receiver reset right after a request is issued
    $display("receiver reset with a request in flight");
    first = next_number;
    for (int k = 0; k < 60; k++) begin
      fork
        run_access(1'b1, 4'($urandom_range(14)), number);
        begin
          do @(negedge tx_clk); while (!dut.pending && !done);
          #($urandom_range(0, 5 * 2 * rx_half));
          rx_reset_source = 1'b1;
          #($urandom_range(1, 30000));
          rx_reset_source = 1'b0;
        end
      join
      do @(negedge tx_clk); while (rx_rst || dut.rx_in_reset);
      repeat ($urandom_range(0, 20)) @(posedge tx_clk);
    end
    drain();
    audit("receiver reset in flight", first, next_number);

    // random resets of both sides under traffic
    $display("random resets of either side under traffic");
    first = next_number;
    rx_chaos = 1;
    tx_chaos = 1;
    random_traffic(1500);
    rx_chaos = 0;
    tx_chaos = 0;
    do @(negedge tx_clk); while (tx_rst || rx_rst);
    drain();
    audit("random resets", first, next_number);

    // traffic is whole again
    $display("traffic after the resets");
    first = next_number;
    random_traffic(100);
    drain();
    audit("final", first, next_number);
    for (int n = first; n < next_number; n++)
      check(outcome[n] == ANSWERED
            && reported[n] == (register_of[n] == 4'hF ? HOST_BAD_ADDRESS : HOST_OK),
            $sformatf("final: access %0d answered with its expected status", n));

    check(ready_mismatches == 0 && ready_clocks > 0,
          $sformatf("registered ready equal to its combinational form on %0d sender clocks, %0d differ",
                    ready_clocks, ready_mismatches));
    $display("host_crossing: ready compared on %0d sender clocks, %0d differ", ready_clocks, ready_mismatches);

    $display("host_crossing: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL: time-out");
    $display("host_crossing: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
