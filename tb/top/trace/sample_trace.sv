// Trace of one ADC sample to the mixer

`timescale 1ps/1ps

module sample_trace;

  localparam real CLOCK = 12500.0;
  localparam real HALF_BIT = 25000.0 / 14.0;

  // choose the marked frame
  real mark_after;
  initial if (!$value$plusargs("trace_after_us=%f", mark_after)) mark_after = 150.0;

  // serial lanes of channel 0 and the frame lane, taken on both bit clock edges
  logic [6:0] frame_bits = '0, high_bits = '0, low_bits = '0;
  real        first_edge [7];
  bit         marked = 0;
  logic [13:0] value;
  real        frame_start;

  always @(tb_top.adc_bit_clk) begin
    frame_bits = {frame_bits[5:0], tb_top.adc_frame};
    high_bits  = {high_bits[5:0], tb_top.adc_data[0]};
    low_bits   = {low_bits[5:0], tb_top.adc_data[1]};
    for (int i = 6; i > 0; i--) first_edge[i] = first_edge[i - 1];
    first_edge[0] = $realtime;
    if (!marked && frame_bits == 7'b1111000 && $realtime > mark_after * 1e6) begin
      marked = 1;
      value = {high_bits, low_bits};
      frame_start = first_edge[6] - HALF_BIT;
      $display("trace: pins, first bit of the frame at %0.3f ns, channel 0 code %0d", frame_start / 1000.0, $signed(value));
    end
  end

  // deserializer, fabric word register and FIFO write on adc_sclk
  bit seen_iddr = 0, seen_word = 0, seen_write = 0;
  real write_time;
  logic [3:0] write_next;

  always @(posedge tb_top.dut.adc_sclk) begin
    if (marked && !seen_write && tb_top.dut.adc.crossing.write_enable && tb_top.dut.adc.crossing.write_word[13:0] == value) begin
      seen_write = 1;
      write_time = $realtime;
      write_next = tb_top.dut.adc.crossing.write_binary + 4'd1;
      $display("trace: FIFO write at the adc_sclk edge at %0.3f ns (%0.3f ns after the first bit), slot %0d",
               $realtime / 1000.0, ($realtime - frame_start) / 1000.0, tb_top.dut.adc.crossing.write_binary[2:0]);
    end
    #1;
    if (marked && !seen_iddr && {tb_top.dut.adc.lane_q[0], tb_top.dut.adc.lane_q[1]} == value) begin
      seen_iddr = 1;
      $display("trace: IDDR71B word at the adc_sclk edge at %0.3f ns (%0.3f ns after the first bit)",
               ($realtime - 1) / 1000.0, ($realtime - 1 - frame_start) / 1000.0);
    end
    if (marked && !seen_word && tb_top.dut.adc.sample_word[13:0] == value) begin
      seen_word = 1;
      $display("trace: fabric word register at the adc_sclk edge at %0.3f ns (%0.3f ns after the first bit)",
               ($realtime - 1) / 1000.0, ($realtime - 1 - frame_start) / 1000.0);
    end
  end

  // dsp side, sampled in the middle of each clock
  longint  cycle = 0;
  real     clock_start;
  longint  read_cycle = -1, valid_cycle = -1, take_cycle = -1;
  logic [31:0] launch_phase [longint];
  bit      pointer_seen = 0, next_seen = 0;

  always @(posedge tb_top.dut.dsp_clk) begin
    cycle++;
    clock_start = $realtime;
  end

  always @(negedge tb_top.dut.dsp_clk) begin : dsp_side
    logic [1:0] phase;
    phase = tb_top.dut.timing_common.phase;

    // common phase of every launch, from the demodulator's own oscillator
    if (!phase[0]) launch_phase[cycle] = tb_top.dut.channel_slice[0].channel_unit.demodulator_unit.osc.common;

    if (seen_write && tb_top.dut.adc.crossing.write_seen == write_next) begin
      if (!pointer_seen)
        $display("trace: its write pointer seen by the read side in the dsp clock from %0.3f ns, phase %0d, fill %0d",
                 clock_start / 1000.0, phase, tb_top.dut.adc.crossing.fill);
      pointer_seen = 1;
    end
    if (pointer_seen && read_cycle < 0 && tb_top.dut.adc.crossing.write_seen == write_next + 4'd1 && !next_seen) begin
      next_seen = 1;
      $display("trace: the following word's pointer seen in the dsp clock from %0.3f ns, phase %0d, fill %0d",
               clock_start / 1000.0, phase, tb_top.dut.adc.crossing.fill);
    end
    if (seen_write && read_cycle < 0 && tb_top.dut.adc.crossing.read_now &&
        tb_top.dut.adc.crossing.memory[tb_top.dut.adc.crossing.read_binary[2:0]][13:0] == value) begin
      read_cycle = cycle;
      $display("trace: read decision in the dsp clock from %0.3f ns, phase %0d, fill %0d",
               clock_start / 1000.0, phase, tb_top.dut.adc.crossing.fill);
    end
    if (read_cycle >= 0 && valid_cycle < 0 && tb_top.dut.adc_valid && tb_top.dut.adc_sample[0] == value) begin
      valid_cycle = cycle;
      $display("trace: adc_valid in the dsp clock from %0.3f ns, phase %0d, %0.3f ns = %0.3f clocks after the first bit, %0d clock after the read",
               clock_start / 1000.0, phase, (clock_start - frame_start) / 1000.0, (clock_start - frame_start) / CLOCK,
               valid_cycle - read_cycle);
    end
    if (valid_cycle >= 0 && take_cycle < 0 && tb_top.dut.channel_slice[0].channel_unit.demodulator_unit.take) begin
      take_cycle = cycle;
      $display("trace: demodulator launch (take) in the dsp clock from %0.3f ns, phase %0d, %0d clocks after adc_valid",
               clock_start / 1000.0, phase, take_cycle - valid_cycle);
    end
    if (take_cycle >= 0 && cycle == take_cycle + 1) begin : mixer
      real best_error;
      longint best;
      logic signed [17:0] wave;
      wave = $signed(tb_top.dut.channel_slice[0].channel_unit.demodulator_unit.wave);
      best_error = 1e9;
      best = -1;
      for (longint c = cycle - 12; c <= cycle; c++)
        if (launch_phase.exists(c)) begin
          real expected;
          expected = 131071.0 * $cos(6.283185307179586 * real'(launch_phase[c]) / 4294967296.0);
          if ((expected - wave) * (expected - wave) < best_error) begin
            best_error = (expected - wave) * (expected - wave);
            best = c;
          end
        end
      $display("trace: mixer operand %0d in the dsp clock from %0.3f ns meets cosine word %0d of the launch %0d clocks before the take",
               $signed(tb_top.dut.channel_slice[0].channel_unit.demodulator_unit.operand), clock_start / 1000.0, wave,
               take_cycle - best);
      $display("trace: mixing phase P(c - %0d) for a sample taken at the pins %0.3f clocks before clock c, d_P = %0.3f clocks",
               take_cycle - best, (clock_start - CLOCK - frame_start) / CLOCK,
               (clock_start - CLOCK - frame_start) / CLOCK - real'(take_cycle - best));
    end
  end

  // one DAC pair, from dac_code to the forwarded clock edges that latch it
  longint code_cycle = -1;
  real    code_start;
  logic [13:0] even_code, odd_code;
  bit     even_seen = 0, odd_seen = 0;

  always @(negedge tb_top.dut.dsp_clk)
    if (take_cycle >= 0 && code_cycle < 0 && cycle > take_cycle + 2 && tb_top.dut.dac_valid[0] &&
        tb_top.dut.dac_code[0] != tb_top.dut.dac_code[1]) begin
      code_cycle = cycle;
      code_start = clock_start;
      even_code = tb_top.dut.dac_code[0];
      odd_code = tb_top.dut.dac_code[1];
      $display("trace: dac_code of channels 0 and 1 in the dsp clock from %0.3f ns, codes %0d and %0d",
               code_start / 1000.0, even_code, odd_code);
    end

  always @(posedge tb_top.dac_a_clk) begin
    #1;
    if (code_cycle >= 0 && !even_seen && !tb_top.dac_a_select && tb_top.dac_a_data == even_code) begin
      even_seen = 1;
      $display("trace: even word latched on bus A at %0.3f ns, %0.3f clocks after the start of its dac_code clock",
               ($realtime - 1) / 1000.0, ($realtime - 1 - code_start) / CLOCK);
    end
    if (code_cycle >= 0 && even_seen && !odd_seen && tb_top.dac_a_select && tb_top.dac_a_data == odd_code) begin
      odd_seen = 1;
      $display("trace: odd word latched on bus A at %0.3f ns, %0.3f clocks after the start of its dac_code clock",
               ($realtime - 1) / 1000.0, ($realtime - 1 - code_start) / CLOCK);
    end
  end

endmodule

bind tb_top sample_trace trace_unit ();
