`timescale 1ps/1ps
// Synthesized block RAM netlist against its source

module tb_ram_netlist;
  reg         clock_a;
  reg         clock_b;
  reg         fifo_write;
  reg  [10:0] fifo_write_address;
  reg  [8:0]  fifo_write_data;
  reg  [10:0] fifo_read_address;
  reg         turn_a_enable;
  reg         turn_a_write;
  reg  [9:0]  turn_a_address;
  reg  [17:0] turn_a_data;
  reg         turn_b_enable;
  reg  [9:0]  turn_b_address;
  reg  [9:0]  table_a_address;
  reg  [9:0]  table_b_address;
  reg  [3:0]  capture_write;
  reg  [8:0]  capture_write_address;
  reg  [35:0] capture_write_data;
  reg         capture_read;
  reg  [8:0]  capture_read_address;
  reg         request_write;
  reg  [6:0]  request_write_address;
  reg  [48:0] request_write_data;
  reg  [6:0]  request_read_address;

  wire [8:0]  rtl_fifo, net_fifo;
  wire [17:0] rtl_turn_a, net_turn_a, rtl_turn_b, net_turn_b;
  wire [17:0] rtl_table_a, net_table_a, rtl_table_b, net_table_b;
  wire [35:0] rtl_capture, net_capture;
  wire [48:0] rtl_request, net_request;

  ram_netlist_dut source (
    .clock_a(clock_a), .clock_b(clock_b),
    .fifo_write(fifo_write), .fifo_write_address(fifo_write_address), .fifo_write_data(fifo_write_data),
    .fifo_read_address(fifo_read_address), .fifo_read_data(rtl_fifo),
    .turn_a_enable(turn_a_enable), .turn_a_write(turn_a_write), .turn_a_address(turn_a_address),
    .turn_a_data(turn_a_data), .turn_a_q(rtl_turn_a), .turn_b_enable(turn_b_enable),
    .turn_b_address(turn_b_address), .turn_b_q(rtl_turn_b),
    .table_a_address(table_a_address), .table_b_address(table_b_address),
    .table_a_q(rtl_table_a), .table_b_q(rtl_table_b),
    .capture_write(capture_write), .capture_write_address(capture_write_address),
    .capture_write_data(capture_write_data), .capture_read(capture_read),
    .capture_read_address(capture_read_address), .capture_read_data(rtl_capture),
    .request_write(request_write), .request_write_address(request_write_address),
    .request_write_data(request_write_data), .request_read_address(request_read_address),
    .request_read_data(rtl_request));

  ram_netlist_dut_synth netlist (
    .clock_a(clock_a), .clock_b(clock_b),
    .fifo_write(fifo_write), .fifo_write_address(fifo_write_address), .fifo_write_data(fifo_write_data),
    .fifo_read_address(fifo_read_address), .fifo_read_data(net_fifo),
    .turn_a_enable(turn_a_enable), .turn_a_write(turn_a_write), .turn_a_address(turn_a_address),
    .turn_a_data(turn_a_data), .turn_a_q(net_turn_a), .turn_b_enable(turn_b_enable),
    .turn_b_address(turn_b_address), .turn_b_q(net_turn_b),
    .table_a_address(table_a_address), .table_b_address(table_b_address),
    .table_a_q(net_table_a), .table_b_q(net_table_b),
    .capture_write(capture_write), .capture_write_address(capture_write_address),
    .capture_write_data(capture_write_data), .capture_read(capture_read),
    .capture_read_address(capture_read_address), .capture_read_data(net_capture),
    .request_write(request_write), .request_write_address(request_write_address),
    .request_write_data(request_write_data), .request_read_address(request_read_address),
    .request_read_data(net_request));

  integer i;
  integer passed;
  integer failed;
  integer compared [0:6];
  integer wrong [0:6];

  // compare one output, skipping it while the source still holds unknown bits
  task compare;
    input [2:0] index;
    input [48:0] expected;
    input [48:0] actual;
    input [8*16-1:0] name;
    begin
      if (^expected !== 1'bx) begin
        compared[index] = compared[index] + 1;
        if (actual !== expected) begin
          wrong[index] = wrong[index] + 1;
          if (wrong[index] <= 3)
            $display("FAIL %0s at %0t ps: netlist %h, source %h", name, $time, actual, expected);
        end
      end
    end
  endtask

  // draw the inputs of one clock
  task draw;
    input integer step;
    begin
      if (step < 2048) begin
        // fill every word first
        fifo_write = 1'b1;
        fifo_write_address = step[10:0];
        turn_a_enable = 1'b1;
        turn_a_write = 1'b1;
        turn_a_address = step[9:0];
        capture_write = 4'hf;
        capture_write_address = step[8:0];
        request_write = 1'b1;
        request_write_address = step[6:0];
      end else begin
        fifo_write = $urandom % 2;
        fifo_write_address = $urandom;
        turn_a_enable = $urandom % 4 != 0;
        turn_a_write = $urandom % 2;
        turn_a_address = $urandom;
        capture_write = $urandom % 3 == 0 ? $urandom : 4'h0;
        capture_write_address = $urandom;
        request_write = $urandom % 2;
        request_write_address = $urandom;
      end
      fifo_write_data = $urandom;
      fifo_read_address = $urandom;
      turn_a_data = $urandom;
      turn_b_enable = $urandom % 4 != 0;
      turn_b_address = $urandom;
      table_a_address = $urandom;
      table_b_address = $urandom;
      capture_write_data = {$urandom, $urandom};
      capture_read = $urandom % 2;
      capture_read_address = $urandom;
      request_write_data = {$urandom, $urandom};
      request_read_address = $urandom;
    end
  endtask

  initial begin
    clock_a = 1'b0;
    clock_b = 1'b0;
    passed = 0;
    failed = 0;
    for (i = 0; i < 7; i = i + 1) begin
      compared[i] = 0;
      wrong[i] = 0;
    end
    draw(0);

    // Port B's clock rises 3 ns after port A's on a random two thirds of
    // the cycles, so the two clocks are unrelated but never share an edge.
    for (i = 0; i < 8192; i = i + 1) begin
      #5000 clock_a = 1'b1;
      #1000;
      compare(0, {31'd0, rtl_turn_a}, {31'd0, net_turn_a}, "turn port A");
      compare(1, {31'd0, rtl_turn_b}, {31'd0, net_turn_b}, "turn port B");
      compare(2, {31'd0, rtl_table_a}, {31'd0, net_table_a}, "table port A");
      compare(3, {31'd0, rtl_table_b}, {31'd0, net_table_b}, "table port B");
      compare(4, rtl_request, net_request, "request buffer");
      #2000 if ($urandom % 3 != 0) clock_b = 1'b1;
      #1000;
      compare(5, {40'd0, rtl_fifo}, {40'd0, net_fifo}, "fifo");
      compare(6, {13'd0, rtl_capture}, {13'd0, net_capture}, "capture");
      draw(i + 1);
      #1000 clock_a = 1'b0;
      clock_b = 1'b0;
    end

    // each output must have been compared on most clocks
    for (i = 0; i < 7; i = i + 1) begin
      if (wrong[i] == 0 && compared[i] > 4000) passed = passed + 1;
      else failed = failed + 1;
    end
    $display("ecp5_models: block RAM netlist, outputs compared %0d %0d %0d %0d %0d %0d %0d times, %0d %0d %0d %0d %0d %0d %0d wrong",
             compared[0], compared[1], compared[2], compared[3], compared[4], compared[5], compared[6],
             wrong[0], wrong[1], wrong[2], wrong[3], wrong[4], wrong[5], wrong[6]);
    $display("RESULT passed=%0d failed=%0d", passed, failed);
    $finish;
  end
endmodule
