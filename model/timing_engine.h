// Timing engine model

#pragma once

#include <array>
#include <cstdint>
#include <vector>

namespace otfb {

constexpr int kChannels = 8;

// Mirrors of the otfb_pkg structs the engine uses
struct timing_config_t {
  uint16_t external_delay = 0;  // Q8.8 clocks
  uint16_t tag_offset = 0;      // clocks
};

struct harmonic_request_t {
  bool hold = false;
  bool write_harmonic = false;
  bool write_next = false;
  bool cancel = false;
  uint8_t value = 0;  // 7 bits
};

struct harmonic_status_t {
  uint8_t harmonic = 0;
  uint8_t harmonic_next = 0;
  bool armed = false;
  bool committed = false;
  bool done = false;
  bool fault = false;
  bool bank = false;
  bool settled = false;
  uint16_t turn_count = 0;
  uint16_t switch_turn = 0;
};

bool operator==(const harmonic_status_t& a, const harmonic_status_t& b);
inline bool operator!=(const harmonic_status_t& a, const harmonic_status_t& b) { return !(a == b); }

struct switch_record_t {
  uint8_t harmonic_before = 0;
  uint8_t harmonic_after = 0;
  uint32_t frequency = 0;   // 30 bits, 2^-12 Hz
  int32_t lock_error = 0;   // 2^-24 clocks
  bool lock_good = false;
  int32_t trim = 0;         // 24 bits, 2^-32 clocks
};

bool operator==(const switch_record_t& a, const switch_record_t& b);
inline bool operator!=(const switch_record_t& a, const switch_record_t& b) { return !(a == b); }

struct timing_t {
  uint8_t phase = 0;
  bool running = false;
  bool locked = false;
  bool grid_fire = false;
  uint16_t grid_frac = 0;
  uint16_t grid_index = 0;  // 9 bits
  bool restart = false;
  bool out_strobe = false;
  uint16_t out_base = 0;    // 9 bits
  uint32_t out_mu = 0;      // Q0.18
  bool out_zero = false;
  bool bank = false;
  uint32_t increment = 0;   // step in launch clocks, carrier advance between
};

bool operator==(const timing_t& a, const timing_t& b);
inline bool operator!=(const timing_t& a, const timing_t& b) { return !(a == b); }

struct timing_status_t {
  uint16_t dropped_words = 0;
  uint16_t words_accepted = 0;
  uint16_t crc_errors = 0;
  uint16_t sequence_errors = 0;
  uint16_t sequence_gaps = 0;
  uint16_t range_errors = 0;
  uint32_t frequency = 0;
  bool tag_fault = false;
};

bool operator==(const timing_status_t& a, const timing_status_t& b);
inline bool operator!=(const timing_status_t& a, const timing_status_t& b) { return !(a == b); }

struct timing_engineInputs {
  timing_config_t settings;
  bool word_valid = false;
  uint32_t word_frequency = 0;
  bool tag_async = false;
  harmonic_request_t harmonic_request;
};

struct timing_engineOutputs {
  bool word_read = false;
  std::array<timing_t, kChannels> timing{};
  timing_t timing_common;
  timing_status_t status;
  bool word_accepted = false;
  bool tag_fault = false;
  harmonic_status_t harmonic_status;
  bool harmonic_fault = false;
  switch_record_t switch_record;
  switch_record_t live_record;
};

// Results of the per-word arithmetic, by their exact formulas
struct timing_ratios {
  uint64_t period = 0;         // T_g, Q4.32 clocks
  uint32_t trim_limit = 0;     // L, 2^-32 clocks
  uint32_t ratio_full = 0;     // R, Q0.32 grid samples per clock
  uint32_t ratio = 0;          // R, Q0.20 in 18 bits
  uint32_t delay = 0;          // D, Q9.18 grid samples
  uint32_t unit = 0;           // u, 2^-39 turns per 40 MS/s sample per unit harmonic
  uint64_t unit_advance = 0;   // w, 2^-39 turns per unit harmonic
  uint32_t increment = 0;      // INC of the first harmonic, 2^-32 turns per sample
  uint32_t increment_next = 0; // INC of the second harmonic
  uint32_t advance = 0;        // advance of the first harmonic, 2^-32 turns
  uint32_t advance_next = 0;   // advance of the second harmonic
};

// carrier_sum is T_x = T_xfix + T_ext, Q8.8 clocks in 17 bits
timing_ratios compute_ratios(uint32_t frequency, unsigned harmonic, unsigned harmonic_next, unsigned external_delay,
                             unsigned fixed_delay, unsigned carrier_sum, unsigned group_delay);

class timing_engine {
 public:
  static constexpr int kRelabelStages = 7;
  static constexpr int kPositionStages = 3;
  static constexpr int kRatioSteps = 63;     // busy from the step after the read
  static constexpr int kDoneStep = 57;       // results of the period group at done
  static constexpr int kProductSteps = 25;  // straddle and ramp-start products
  static constexpr int kChooseMargin = 39;  // M plus the 7 clocks from the core to the bundle source
  static constexpr int kCommitToEffect = 65;  // read of a word to its carrier words in force
  static constexpr int kPassEnds[4] = {38, 45, 55, 62};  // steps that end the INC and advance passes

  timing_engine(unsigned fixed_delay = 0x7000, unsigned carrier_delay = 0x1D00,
                unsigned group_delay = 0, int return_lead = 24, int fanout_stages = 2);

  void reset();
  void clock(const timing_engineInputs& in, timing_engineOutputs& out);

  // Clocks from a fire decision in the accumulator to the bundle at the ports
  int latency() const { return kRelabelStages + 1 + fanout_stages_; }

 private:
  struct slot_t {
    bool running = false;
    bool fire = false;
    uint16_t frac = 0;
    uint16_t raw = 0;
  };

  struct state_t {
    // word intake and per-word arithmetic
    bool ready = false;
    bool busy = false;
    bool done = false;
    int step = 0;
    timing_ratios computing;
    timing_ratios result;  // held at the unit's outputs from done on
    uint32_t pending_frequency = 0;

    // active values
    bool applying = false;
    bool running = false;
    uint64_t period = 0;
    uint32_t trim_limit = 0;
    uint32_t ratio = 0;
    uint32_t delay = 0;
    uint32_t frequency = 0;
    uint16_t words_accepted = 0;

    // harmonic registers and switch state
    uint8_t harmonic = 0;
    uint8_t harmonic_next = 0;
    bool armed = false;
    bool committed = false;
    bool done_switch = false;
    bool harmonic_fault = false;
    bool bank = false;
    bool epoch = false;
    uint16_t turn_count = 0;
    uint16_t switch_turn = 0;
    bool previous_flag = true;
    bool settled = false;         // a fire labelled 0 has followed the last relabel
    switch_record_t switch_record;
    uint32_t carrier_sum = 0;     // T_x, Q8.8

    // word tags: taken at the read, in force after the last carrier word
    bool read_commit = false, read_epoch = false;
    bool carrier_done = false;
    bool word_epoch = false;

    // carrier words, in force from the end of each pass
    uint32_t increment = 0, increment_next = 0, advance = 0, advance_next = 0;

    // prediction of t_s and the switch sequence
    int32_t prediction = 0;       // Y, Q11.11 clocks, 22 bits
    bool pending = false;         // commit word in force, turn not chosen
    uint32_t turns_left = 0;      // fires labelled 0 still to come before the choice
    bool starting = false;        // turn chosen, waiting for a launch clock
    bool active = false;          // switch running up to the straddling launch
    bool straddling = false;      // this launch straddles t_s, found a clock before
    bool ramp_first = false;      // the next advance is the first of the ramp
    bool ramp_on = false;
    uint32_t ramp_start = 0;      // index of the launch before the first ramp launch
    uint32_t fraction_a = 0;      // a, Q0.12
    uint32_t fraction_f0 = 0;     // f0, Q0.12
    int product_step = 0;
    bool producing = false;
    int32_t chosen_delta = 0;     // dINC when the turn was chosen
    int64_t ramp = 0;             // product and ramp accumulator, 33 bits
    uint32_t straddle = 0;        // dINC (1 - a)
    uint32_t switch_label = 0;    // S0 / 64 modulo 8
    bool zero_active = false;
    bool restart_window = false;

    // accumulator and trim loop
    int32_t integral = 0;             // 2^-40 clocks
    int32_t trim = 0;                 // 2^-32 clocks
    int32_t trim_applied = 0;
    uint64_t period_step = 0;
    uint64_t grid_time = 0;
    uint16_t raw_index = 0;
    uint16_t label_index = 0;

    // tag
    uint16_t offset_seen = 0;
    bool rearm = false;
    // reset high, so a tag already high at the release is not an edge
    bool tag_sync0 = true;
    bool tag_sync1 = true;
    bool tag_previous = true;
    bool tag_waiting = false;
    uint16_t tag_count = 0;
    bool snap_valid = false;
    uint16_t snap_raw = 0;
    bool snap_previous = false;
    bool locked = false;

    // serial judgement and trim update, on a count from 15 to 127
    int serial_count = 0;
    uint64_t serial_time = 0;     // g, T_g and L at the delayed tag
    uint64_t serial_period = 0;
    uint32_t serial_limit = 0;
    uint16_t serial_label = 0;    // n modulo 64
    bool refused = false;
    bool doubled = false;
    bool dropped = false;
    bool update = false;
    int64_t tag_error = 0;        // e, 2^-32 clocks
    int32_t lock_error = 0;       // e of the last judged tag, 2^-24 clocks
    bool lock_good = false;
    bool tag_seen = false;
    bool fault = false;
    bool tag_fault = true;

    // output positions
    bool have_fire = false;
    uint32_t age = 0;
    uint16_t last_raw = 0;
    uint16_t last_frac = 0;
    uint32_t last_delay = 0;
    uint32_t last_ratio = 0;
    uint32_t core_phase = 0;
    std::array<bool, kPositionStages> position_strobe{};
    uint32_t position_time = 0;
    uint32_t position_ratio = 0;
    std::array<uint32_t, 2> position_sum{};
    uint32_t position_product = 0;
    uint32_t position = 0;
    std::vector<uint32_t> ring;
    uint32_t ring_write = 0;
    uint32_t slipped_position = 0;
    std::vector<bool> strobe_chain;

    // bundle
    std::array<slot_t, kRelabelStages> pipe{};
    timing_t source;
    bool relabel_pending = false;
    uint16_t relabel_target = 0;
    uint16_t label_offset = 0;
    std::vector<timing_t> tree;  // one bundle per fan-out level; copies are identical
  };

  unsigned fixed_delay_, carrier_delay_, group_delay_;
  int return_lead_, fanout_stages_;
  int slip_, ring_size_;
  bool out_parity_;
  state_t s_;
};

}  // namespace otfb
