// Top-level testbench main and DPI functions

#include <cstdio>
#include <cstdlib>
#include <exception>
#include <memory>
#include <string>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "bench.h"
#include "svdpi.h"
#include "verilated.h"

using otfb_tb::Bench;

namespace {

std::unique_ptr<Bench> bench;

uint32_t bits(const svBitVecVal* v, int low, int width) {
  uint32_t value = 0;
  for (int i = 0; i < width; i++) {
    int b = low + i;
    value |= ((v[b / 32] >> (b % 32)) & 1u) << i;
  }
  return value;
}

int32_t signed_bits(const svBitVecVal* v, int low, int width) {
  uint32_t u = bits(v, low, width);
  if (u & (1u << (width - 1))) u |= ~((1u << width) - 1);
  return static_cast<int32_t>(u);
}

// response settings and strobes of this falling edge, for the next tb_dsp_cycle
otfb::response_config_t response_settings;
otfb::response_request_t response_request;

// the fields of a capture: take, sample I and Q, unit cosine and sine
otfb::response_operands_t unpack_operands(const svBitVecVal* v) {
  return {bits(v, 72, 1) != 0, signed_bits(v, 54, 18), signed_bits(v, 36, 18), signed_bits(v, 18, 18), signed_bits(v, 0, 18)};
}

}  // namespace

// ---------------------------------------------------------------- DPI

extern "C" long long tb_source_first(int source) { return bench->source_first(source); }

extern "C" long long tb_source_next(int source, long long now, int* pins) {
  uint32_t value = 0;
  long long next = bench->source_next(source, now, value);
  *pins = static_cast<int>(value);
  return next;
}

extern "C" void tb_dsp_cycle(long long now, svBit rst, svBit adc_valid, const svBitVecVal* adc_sample, svBit word_valid,
                             svBit word_read, const svBitVecVal* word_sequence, const svBitVecVal* word_frequency,
                             svBit tag_sampled, const svBitVecVal* timing_config, const svBitVecVal* harmonic_request,
                             const svBitVecVal* channel_config, svBit trip_sampled) {
  Bench::DspSample s;
  s.rst = rst;
  s.inputs.adc_valid = adc_valid;
  for (int c = 0; c < 8; c++) s.inputs.adc_sample[c] = signed_bits(adc_sample, 14 * c, 14);
  s.inputs.word_valid = word_valid;
  s.word_read = word_read;
  s.word_sequence = static_cast<uint16_t>(bits(word_sequence, 0, 16));
  s.inputs.word_frequency = bits(word_frequency, 0, 32);

  // timing_config_t: external_delay [31:16], tag_offset [15:0]
  s.inputs.external_delay = bits(timing_config, 16, 16);
  s.inputs.tag_offset = bits(timing_config, 0, 16);

  // harmonic_request_t: hold [10], write_harmonic [9], write_next [8], cancel [7], value [6:0]
  s.inputs.harmonic_hold = bits(harmonic_request, 10, 1);
  s.inputs.harmonic_write = bits(harmonic_request, 9, 1);
  s.inputs.harmonic_next_write = bits(harmonic_request, 8, 1);
  s.inputs.harmonic_cancel = bits(harmonic_request, 7, 1);
  s.inputs.harmonic_value = bits(harmonic_request, 0, 7);

  // channel_config_t: direct_gain [117:100], comb_feedback [99:82], comb_gain [81:64], loop_phase [63:0] by bank
  for (int c = 0; c < 8; c++) {
    int base = 118 * c;
    s.inputs.direct_gain[c] = signed_bits(channel_config, base + 100, 18);
    s.inputs.comb_feedback[c] = signed_bits(channel_config, base + 82, 18);
    s.inputs.comb_gain[c] = signed_bits(channel_config, base + 64, 18);
    s.inputs.loop_phase[c][1] = bits(channel_config, base + 32, 32);
    s.inputs.loop_phase[c][0] = bits(channel_config, base, 32);
  }
  s.inputs.response = response_settings;
  s.inputs.response_request = response_request;
  bench->dsp_cycle(now, s, tag_sampled, trip_sampled);
}

// response_config_t: frequency [82:51], amplitude [50:36], tone_on [35], excited_channel [34:32],
// detection_channel [31:29], window [28:24], settle [23:0]; response_request_t: start [1], abort [0]
extern "C" void tb_response_inputs(const svBitVecVal* settings, const svBitVecVal* request) {
  response_settings.frequency = static_cast<int32_t>(bits(settings, 51, 32));
  response_settings.amplitude = bits(settings, 36, 15);
  response_settings.tone_on = bits(settings, 35, 1);
  response_settings.excited_channel = bits(settings, 32, 3);
  response_settings.detection_channel = bits(settings, 29, 3);
  response_settings.window = bits(settings, 24, 5);
  response_settings.settle = bits(settings, 0, 24);
  response_request.start = bits(request, 1, 1);
  response_request.abort = bits(request, 0, 1);
}

// response_result_t: state [409:408], tripped [407], harmonic_changed [406], detect_i [405:342],
// detect_q [341:278], drive_i [277:214], drive_q [213:150], detect_count [149:126], drive_count [125:102],
// saturated [101:78], harmonic_start [77:71], harmonic_end [70:64], frequency_start [63:32], frequency_end [31:0]
extern "C" void tb_response_taps(long long now, const svBitVecVal* result, const svBitVecVal* tone,
                                 const svBitVecVal* detect, const svBitVecVal* drive) {
  auto wide = [&](int low) {
    return static_cast<int64_t>((uint64_t{bits(result, low + 32, 32)} << 32) | bits(result, low, 32));
  };
  Bench::ResponseTaps t;
  t.result.state = bits(result, 408, 2);
  t.result.tripped = bits(result, 407, 1);
  t.result.harmonic_changed = bits(result, 406, 1);
  t.result.detect_i = wide(342);
  t.result.detect_q = wide(278);
  t.result.drive_i = wide(214);
  t.result.drive_q = wide(150);
  t.result.detect_count = bits(result, 126, 24);
  t.result.drive_count = bits(result, 102, 24);
  t.result.saturated = bits(result, 78, 24);
  t.result.harmonic_start = bits(result, 71, 7);
  t.result.harmonic_end = bits(result, 64, 7);
  t.result.frequency_start = bits(result, 32, 32);
  t.result.frequency_end = bits(result, 0, 32);
  t.tone.i = signed_bits(tone, 18, 18);
  t.tone.q = signed_bits(tone, 0, 18);
  t.detect = unpack_operands(detect);
  t.drive = unpack_operands(drive);
  bench->response_taps(now, t);
}

// timing_t: phase [92:91], running [90], locked [89], grid_fire [88], grid_frac [87:72], grid_index [71:63],
// restart [62], out_strobe [61], out_base [60:52], out_mu [51:34], out_zero [33], bank [32], increment [31:0]
extern "C" void tb_dsp_observe(long long now, const svBitVecVal* timing, svBit tag_fault, svBit midscale) {
  Bench::Observation o;
  o.phase = bits(timing, 91, 2);
  o.running = bits(timing, 90, 1);
  o.locked = bits(timing, 89, 1);
  o.grid_fire = bits(timing, 88, 1);
  o.grid_frac = bits(timing, 72, 16);
  o.grid_index = bits(timing, 63, 9);
  o.restart = bits(timing, 62, 1);
  o.out_strobe = bits(timing, 61, 1);
  o.out_base = bits(timing, 52, 9);
  o.out_mu = bits(timing, 34, 18);
  o.out_zero = bits(timing, 33, 1);
  o.bank = bits(timing, 32, 1);
  o.increment = bits(timing, 0, 32);
  o.tag_fault = tag_fault;
  bench->dsp_observe(now, o, midscale);
}

// iq_t: valid [36], i [35:18], q [17:0]
static void unpack_iq(const svBitVecVal* v, bool& valid, int32_t& i, int32_t& q) {
  valid = bits(v, 36, 1) != 0;
  i = signed_bits(v, 18, 18);
  q = signed_bits(v, 0, 18);
}

extern "C" void tb_channel_taps(long long now, svBit demod_valid, int demod_sample, const svBitVecVal* decim,
                                const svBitVecVal* grid, int grid_index, svBit read_enable, int read_index,
                                const svBitVecVal* read_data,
                                const svBitVecVal* direct, const svBitVecVal* back, svBit dac_valid, int dac_code) {
  otfb::OtfbChannelTaps t;
  t.demod_valid = demod_valid;
  t.demod_sample = demod_sample;
  unpack_iq(decim, t.decim_valid, t.decim_i, t.decim_q);
  unpack_iq(grid, t.grid_valid, t.grid_i, t.grid_q);
  t.grid_index = static_cast<uint32_t>(grid_index);
  t.read_enable = read_enable;
  t.read_index = static_cast<uint32_t>(read_index);
  unpack_iq(read_data, t.read_valid, t.read_i, t.read_q);
  unpack_iq(direct, t.direct_valid, t.direct_i, t.direct_q);
  unpack_iq(back, t.back_valid, t.back_i, t.back_q);
  t.dac_valid = dac_valid;
  t.dac_code = static_cast<uint32_t>(dac_code);
  bench->channel_taps(now, t);
}

extern "C" void tb_timing_parameters(int fixed_delay, int carrier_delay, int group_delay, int return_lead, int fanout_stages) {
  otfb::OtfbModelParameters p;
  p.fixed_delay = static_cast<uint32_t>(fixed_delay);
  p.carrier_delay = static_cast<uint32_t>(carrier_delay);
  p.group_delay = static_cast<uint32_t>(group_delay);
  p.return_lead = return_lead;
  p.fanout_stages = fanout_stages;
  bench->set_parameters(p);
}

extern "C" int tb_clkdivf_start_phase() { return bench->scenario.clkdivf_start_phase; }

extern "C" void tb_dac_capture(long long now, int bus, svBit select, int code) {
  bench->dac_capture(now, bus, select, static_cast<uint32_t>(code));
}

extern "C" void tb_dac_change(long long now, int bus, int value) { bench->dac_change(now, bus, static_cast<uint32_t>(value)); }

extern "C" void tb_pin_change(long long now, int pin, svBit value) { bench->pin_change(now, pin, value); }

extern "C" int tb_command(long long now, int* argument, int* data) {
  otfb_tb::ScriptCommand c = bench->command(now);
  *argument = static_cast<int>(c.argument);
  *data = static_cast<int>(c.data);
  return c.code;
}

extern "C" void tb_rgmii_byte(long long now, svBit enable, svBit error, unsigned char data) {
  bench->host.wire_byte(now, enable, error, data);
}

extern "C" void tb_reset_change(long long now, int domain, svBit level) { bench->reset_change(now, domain, level); }

extern "C" void tb_register_accepted(long long now) { bench->register_accepted(now); }

extern "C" void tb_clock_event(long long now, int signal, svBit level) { bench->clock_event(now, signal, level); }

extern "C" void tb_guard_edge(long long now) { bench->guard_edge(now); }

extern "C" void tb_link_frame(long long now, svBit good, const svBitVecVal* sequence) {
  bench->link_frame(now, good, static_cast<uint16_t>(bits(sequence, 0, 16)));
}

// ---------------------------------------------------------------- main

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s SCENARIO [+udp_port=PORT]\n", argv[0]);
    return 2;
  }
  std::string path = argv[1];
  int result = 1;
  try {
    otfb_tb::Scenario scenario = otfb_tb::load_scenario(path);
    for (int k = 2; k < argc; k++) {
      std::string option = argv[k];
      if (option.rfind("+udp_port=", 0) == 0) scenario.gateway.port = std::stoi(option.substr(10));
    }
    bench = std::make_unique<Bench>(scenario);

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->fatalOnError(false);
    auto top = std::make_unique<Vtb_top>(context.get());

    // Run until the script finishes or the scenario runs out of time. Time
    // spent serving the gateway's client is added to the scenario's.
    bool stalled = false, signalled = false;
    while (!context->gotFinish()) {
      top->eval();
      if (context->gotFinish()) break;
      if (!top->eventsPending()) {
        stalled = true;
        break;
      }
      if (otfb_tb::gateway_signalled() && !bench->gateway.serving()) {
        signalled = true;
        break;
      }
      double now = static_cast<double>(context->time()) * otfb_tb::ps;
      double limit = scenario.duration + 200e-6 + bench->gateway.served_time(now);
      if (top->nextTimeSlot() > static_cast<uint64_t>(limit / otfb_tb::ps)) break;
      context->time(top->nextTimeSlot());
    }
    top->final();
    if (stalled) bench->fail_now("simulation", "no events left before the end of the script");
    if (signalled) bench->fail_now("simulation", "stopped by a signal outside serve mode");
    else if (!context->gotFinish()) bench->fail_now("simulation", "time limit reached before the script finished");
    if (context->gotError()) bench->fail_now("simulation", "the simulator reported an error");
    result = bench->finish();
  } catch (const std::exception& e) {
    std::printf("error: %s\n", e.what());
    std::printf("scenario %s: 0 passed, 1 failed\n", path.c_str());
    result = 1;
  }
  return result;
}
