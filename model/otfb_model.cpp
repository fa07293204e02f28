// Dsp-domain model of the image

#include "otfb_model.h"

#include "comb.h"
#include "decimator.h"
#include "demodulator.h"
#include "direct_path.h"
#include "grid_resampler.h"
#include "remodulator.h"
#include "response.h"
#include "return_resampler.h"
#include "timing_engine.h"

namespace otfb {

namespace {

constexpr uint32_t mid_scale = 8192;

// One channel as rtl/channel.sv wires it. The timing engine model gives the
// port values during a clock; the channel units give their registered
// outputs after the clock's edge, so each unit keeps the outputs it showed
// during the current clock until it is stepped.
struct Channel {
  demodulator demod;
  decimator decim;
  grid_resampler grid;
  comb turn;
  direct_path direct;
  return_resampler back;
  remodulator remod;

  demodulatorOutputs demod_out;
  decimatorOutputs decim_out;
  grid_resamplerOutputs grid_out;
  combOutputs turn_out;
  direct_pathOutputs direct_out;
  return_resamplerOutputs back_out;
  remodulatorOutputs remod_out;

  // the response unit's taps, gated in the strip
  iq_t drive;
  bool drive_saturated = false;
  iq_t detected;

  void reset() {
    demod.reset();
    decim.reset();
    grid.reset();
    turn.reset();
    direct.reset();
    back.reset();
    remod.reset();
    demod_out = {};
    decim_out = {};
    grid_out = {};
    turn_out = {};
    direct_out = {};
    back_out = {};
    remod_out = {};
    drive = detected = iq_t{};
    drive_saturated = false;
  }

  // Step every unit through one clock with the inputs it sees during it
  void clock(bool rst, const timing_t& timing, const channel_config_t& settings, bool adc_valid, int32_t adc_sample,
             const tone_t& tone, bool drive_select, bool detect_select) {
    demodulatorInputs demod_in;
    demod_in.rst = rst;
    demod_in.timing = timing;
    demod_in.adc_valid = adc_valid;
    demod_in.adc_sample = adc_sample;

    decimatorInputs decim_in;
    decim_in.rst = rst;
    decim_in.in_valid = demod_out.out_valid;
    decim_in.in_quadrature = demod_out.out_quadrature;
    decim_in.in_keep = demod_out.out_keep;
    decim_in.in_sample = demod_out.out_sample;

    grid_resamplerInputs grid_in;
    grid_in.rst = rst;
    grid_in.timing = timing;
    grid_in.in = decim_out.out;

    combInputs turn_in;
    turn_in.rst = rst;
    turn_in.timing = timing;
    turn_in.settings = settings;
    turn_in.in = grid_out.out;
    turn_in.in_index = grid_out.out_index;

    direct_pathInputs direct_in;
    direct_in.rst = rst;
    direct_in.in = decim_out.out;
    direct_in.direct_gain = settings.direct_gain;

    return_resamplerInputs back_in;
    back_in.rst = rst;
    back_in.timing = timing;
    back_in.in = turn_out.out;
    back_in.in_index = turn_out.out_index;

    remodulatorInputs remod_in;
    remod_in.rst = rst;
    remod_in.timing = timing;
    remod_in.comb_path = back_out.out;
    remod_in.direct_path = direct_out.out;
    remod_in.loop_phase = settings.loop_phase;
    remod_in.tone = tone;

    // gate the taps from the outputs held during this clock
    if (rst) {
      drive = detected = iq_t{};
      drive_saturated = false;
    } else {
      drive = drive_select ? remod_out.drive : iq_t{};
      drive_saturated = drive_select && remod_out.saturated;
      detected = detect_select ? decim_out.out : iq_t{};
    }

    demod.clock(demod_in, demod_out);
    decim.clock(decim_in, decim_out);
    grid.clock(grid_in, grid_out);
    turn.clock(turn_in, turn_out);
    direct.clock(direct_in, direct_out);
    back.clock(back_in, back_out);
    remod.clock(remod_in, remod_out);
  }
};

// DAC interface: pair loading, select, forced mid-scale and the output
// registers in the I/O cells
struct DacInterface {
  bool select_next = false;
  std::array<uint32_t, 8> pair{};
  bool trip_meta = true;
  bool trip_synced = true;
  bool midscale = true;
  std::array<uint32_t, 4> pins{};
  std::array<bool, 4> select_pins{};

  void reset() {
    select_next = false;
    pair.fill(mid_scale);
    trip_meta = true;
    trip_synced = true;
    midscale = true;
  }

  void clock(bool rst, bool trip, const std::array<bool, 8>& valid, const std::array<uint32_t, 8>& code) {
    if (rst) reset();
    for (int b = 0; b < 4; b++) {
      pins[b] = trip_synced ? mid_scale : select_next ? pair[2 * b + 1] : pair[2 * b];
      select_pins[b] = select_next;
    }
    if (rst) return;
    bool was_select = select_next;
    midscale = trip_synced;
    trip_synced = trip_meta;
    trip_meta = trip;
    select_next = valid[0] ? false : !was_select;
    if (valid[0]) {
      for (int c = 0; c < 8; c++) pair[c] = valid[c] ? code[c] : mid_scale;
    } else if (was_select) {
      pair.fill(mid_scale);
    }
  }
};

}  // namespace

struct OtfbModel::State {
  explicit State(const OtfbModelParameters& p)
      : engine(p.fixed_delay, p.carrier_delay, p.group_delay, p.return_lead, p.fanout_stages) {}

  timing_engine engine;
  std::array<Channel, 8> channels;
  DacInterface dac;
  response_unit response;
  response_unitOutputs response_out;

  // trip level through the two flops of the write rules
  bool trip_meta = true;
  bool drives_tripped = true;

  // the output registers hold the word of the previous clock
  std::array<uint32_t, 4> bus_data{};
  std::array<bool, 4> bus_select{};
  bool midscale = true;
};

OtfbModel::OtfbModel(const OtfbModelParameters& parameters) : state_(std::make_unique<State>(parameters)) { reset(); }

OtfbModel::~OtfbModel() = default;

void OtfbModel::reset() {
  State& s = *state_;
  s.engine.reset();
  for (Channel& c : s.channels) c.reset();
  s.dac.reset();
  s.response.reset();
  s.response_out = {};
  s.trip_meta = true;
  s.drives_tripped = true;
  s.bus_data.fill(mid_scale);
  s.bus_select.fill(false);
  s.midscale = true;
}

void OtfbModel::clock(const OtfbModelInputs& in, OtfbModelOutputs& out) {
  State& s = *state_;

  // timing engine, ports during this clock
  timing_engineInputs timing_in;
  timing_in.settings.external_delay = static_cast<uint16_t>(in.external_delay);
  timing_in.settings.tag_offset = static_cast<uint16_t>(in.tag_offset);
  timing_in.word_valid = in.word_valid;
  timing_in.word_frequency = in.word_frequency;
  timing_in.tag_async = in.tag_async;
  timing_in.harmonic_request.hold = in.harmonic_hold;
  timing_in.harmonic_request.write_harmonic = in.harmonic_write;
  timing_in.harmonic_request.write_next = in.harmonic_next_write;
  timing_in.harmonic_request.cancel = in.harmonic_cancel;
  timing_in.harmonic_request.value = static_cast<uint8_t>(in.harmonic_value & 0x7F);
  // The engine model has no reset input, so a clock in reset shows the
  // reset state and leaves it there.
  timing_engineOutputs timing_out;
  if (in.rst) s.engine.reset();
  s.engine.clock(timing_in, timing_out);
  if (in.rst) s.engine.reset();

  // DAC interface samples the channel outputs held during this clock
  std::array<bool, 8> valid{};
  std::array<uint32_t, 8> code{};
  for (int c = 0; c < 8; c++) {
    valid[c] = s.channels[c].remod_out.dac_valid;
    code[c] = s.channels[c].remod_out.dac_code;
  }
  out.bus_data = s.dac.pins;
  out.bus_select = s.dac.select_pins;
  out.midscale = s.dac.midscale;
  s.dac.clock(in.rst, in.trip, valid, code);

  // loop response unit, from the channels' taps held during this clock
  response_unitInputs response_in;
  response_in.rst = in.rst;
  response_in.settings = in.response;
  response_in.request = in.response_request;
  response_in.drives_tripped = s.drives_tripped;
  response_in.harmonic = timing_out.harmonic_status.harmonic;
  response_in.frequency = timing_out.status.frequency;
  for (int c = 0; c < 8; c++) {
    response_in.detected[c] = s.channels[c].detected;
    response_in.drive[c] = s.channels[c].drive;
    response_in.saturated[c] = s.channels[c].drive_saturated;
  }
  const response_unitOutputs response_held = s.response_out;
  s.response.clock(response_in, s.response_out);
  if (in.rst) {
    s.trip_meta = s.drives_tripped = true;
  } else {
    s.drives_tripped = s.trip_meta;
    s.trip_meta = in.trip;
  }

  // channels
  for (int c = 0; c < 8; c++) {
    channel_config_t settings;
    settings.direct_gain = in.direct_gain[c];
    settings.comb_feedback = in.comb_feedback[c];
    settings.comb_gain = in.comb_gain[c];
    settings.loop_phase = in.loop_phase[c];
    s.channels[c].clock(in.rst, timing_out.timing[c], settings, in.adc_valid, in.adc_sample[c], response_held.tone[c],
                        (response_held.drive_select >> c) & 1, (response_held.detect_select >> c) & 1);
    out.dac_valid[c] = valid[c];
    out.dac_code[c] = code[c];
  }

  const timing_t& common = timing_out.timing_common;
  out.word_read = timing_out.word_read;
  out.tag_fault = timing_out.tag_fault;
  out.phase = common.phase;
  out.running = common.running;
  out.locked = common.locked;
  out.grid_fire = common.grid_fire;
  out.grid_frac = common.grid_frac;
  out.grid_index = common.grid_index;
  out.restart = common.restart;
  out.out_strobe = common.out_strobe;
  out.out_base = common.out_base;
  out.out_mu = common.out_mu;
  out.out_zero = common.out_zero;
  out.bank = common.bank;
  out.increment = common.increment;

  const harmonic_status_t& harmonic = timing_out.harmonic_status;
  out.harmonic = harmonic.harmonic;
  out.harmonic_next = harmonic.harmonic_next;
  out.harmonic_armed = harmonic.armed;
  out.harmonic_committed = harmonic.committed;
  out.harmonic_done = harmonic.done;
  out.harmonic_fault = timing_out.harmonic_fault;
  out.harmonic_settled = harmonic.settled;
  out.turn_count = harmonic.turn_count;
  out.switch_turn = harmonic.switch_turn;

  auto copy_record = [](const switch_record_t& from, OtfbSwitchRecord& to) {
    to.harmonic_before = from.harmonic_before;
    to.harmonic_after = from.harmonic_after;
    to.frequency = from.frequency;
    to.lock_error = from.lock_error;
    to.lock_good = from.lock_good;
    to.trim = from.trim;
  };
  copy_record(timing_out.switch_record, out.switch_record);
  copy_record(timing_out.live_record, out.live_record);

  out.response = s.response_out.result;
  out.response_tone = s.response_out.source;
  out.response_detect = s.response_out.detect;
  out.response_drive = s.response_out.drive;
}

OtfbChannelTaps OtfbModel::taps(int channel) const {
  const Channel& c = state_->channels[channel];
  OtfbChannelTaps t;
  t.demod_valid = c.demod_out.out_valid;
  t.demod_sample = c.demod_out.out_sample;
  t.decim_valid = c.decim_out.out.valid;
  t.decim_i = c.decim_out.out.i;
  t.decim_q = c.decim_out.out.q;
  t.grid_valid = c.grid_out.out.valid;
  t.grid_i = c.grid_out.out.i;
  t.grid_q = c.grid_out.out.q;
  t.grid_index = c.grid_out.out_index;
  t.read_enable = c.back.read_enable();
  t.read_index = c.back.read_index();
  t.read_valid = c.turn_out.out.valid;
  t.read_i = c.turn_out.out.i;
  t.read_q = c.turn_out.out.q;
  t.direct_valid = c.direct_out.out.valid;
  t.direct_i = c.direct_out.out.i;
  t.direct_q = c.direct_out.out.q;
  t.back_valid = c.back_out.out.valid;
  t.back_i = c.back_out.out.i;
  t.back_q = c.back_out.out.q;
  t.dac_valid = c.remod_out.dac_valid;
  t.dac_code = c.remod_out.dac_code;
  return t;
}

}  // namespace otfb
