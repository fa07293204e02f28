// Block RAM shapes of the image for the netlist check

module ram_netlist_dut (
  input  logic        clock_a,
  input  logic        clock_b,

  // receive FIFO shape, 2048 x 9, one port per clock
  input  logic        fifo_write,
  input  logic [10:0] fifo_write_address,
  input  logic [8:0]  fifo_write_data,
  input  logic [10:0] fifo_read_address,
  output logic [8:0]  fifo_read_data,

  // turn buffer shape, 1024 x 18, port A read or write, port B read
  input  logic        turn_a_enable,
  input  logic        turn_a_write,
  input  logic [9:0]  turn_a_address,
  input  logic [17:0] turn_a_data,
  output logic [17:0] turn_a_q,
  input  logic        turn_b_enable,
  input  logic [9:0]  turn_b_address,
  output logic [17:0] turn_b_q,

  // cosine table shape, 1024 x 18 read on both ports
  input  logic [9:0]  table_a_address,
  input  logic [9:0]  table_b_address,
  output logic [17:0] table_a_q,
  output logic [17:0] table_b_q,

  // post-mortem shape, 512 x 36 with byte writes, one port per clock
  input  logic [3:0]  capture_write,
  input  logic [8:0]  capture_write_address,
  input  logic [35:0] capture_write_data,
  input  logic        capture_read,
  input  logic [8:0]  capture_read_address,
  output logic [35:0] capture_read_data,

  // request buffer shape, 128 x 49 on one clock
  input  logic        request_write,
  input  logic [6:0]  request_write_address,
  input  logic [48:0] request_write_data,
  input  logic [6:0]  request_read_address,
  output logic [48:0] request_read_data
);

  // receive FIFO
  logic [8:0] fifo_memory [0:2047];

  always_ff @(posedge clock_a)
    if (fifo_write) fifo_memory[fifo_write_address] <= fifo_write_data;

  always_ff @(posedge clock_b)
    fifo_read_data <= fifo_memory[fifo_read_address];

  // turn buffer
  (* no_rw_check *)
  logic [17:0] turn_memory [0:1023];

  always_ff @(posedge clock_a)
    if (turn_a_enable) begin
      if (turn_a_write) turn_memory[turn_a_address] <= turn_a_data;
      else turn_a_q <= turn_memory[turn_a_address];
    end

  always_ff @(posedge clock_a)
    if (turn_b_enable) turn_b_q <= turn_memory[turn_b_address];

  // cosine table with a pattern that differs in every bit position
  logic [17:0] table_memory [0:1023];

  initial
    for (int i = 0; i < 1024; i++) table_memory[i] = 18'((i * 167) ^ (i << 8) ^ 18'h2a5a5);

  always_ff @(posedge clock_a) begin
    table_a_q <= table_memory[table_a_address];
    table_b_q <= table_memory[table_b_address];
  end

  // post-mortem block
  logic [35:0] capture_memory [0:511];

  always_ff @(posedge clock_a)
    for (int b = 0; b < 4; b++)
      if (capture_write[b]) capture_memory[capture_write_address][9*b +: 9] <= capture_write_data[9*b +: 9];

  always_ff @(posedge clock_b)
    if (capture_read) capture_read_data <= capture_memory[capture_read_address];

  // request buffer
  logic [48:0] request_memory [0:127];

  always_ff @(posedge clock_a) begin
    if (request_write) request_memory[request_write_address] <= request_write_data;
    request_read_data <= request_memory[request_read_address];
  end

endmodule
