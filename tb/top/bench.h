// Top-level bench state

#pragma once

#include <array>
#include <complex>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "ethernet.h"
#include "figures.h"
#include "otfb_model.h"
#include "rgmii_host.h"
#include "scenario.h"
#include "sources.h"
#include "switch_figures.h"
#include "udp_gateway.h"

namespace otfb_tb {

// Command codes shared with tb_top.sv
enum Command { command_wait = 0, command_force = 3, command_release, command_finish = 6, command_pulse };

// Reset domains for forced resets, shared with tb_paths.svh
enum Domain { domain_adc = 0, domain_dsp, domain_link, domain_eth_tx, domain_eth_rx, domain_guard };

// Register map of the register file
namespace reg {
constexpr uint32_t ident = 0x0000;
constexpr uint32_t harmonic = 0x1000;
constexpr uint32_t external_delay = 0x1001;
constexpr uint32_t tag_offset = 0x1002;
constexpr uint32_t words_accepted = 0x1010;
constexpr uint32_t crc_errors = 0x1011;
constexpr uint32_t sequence_errors = 0x1012;
constexpr uint32_t sequence_gaps = 0x1013;
constexpr uint32_t range_errors = 0x1014;
constexpr uint32_t frequency = 0x1015;
constexpr uint32_t harmonic_next = 0x1003;
constexpr uint32_t harmonic_control = 0x1004;
constexpr uint32_t harmonic_status = 0x1005;
constexpr uint32_t turn_count = 0x1006;
constexpr uint32_t tag_status = 0x1016;
constexpr uint32_t link_dropped = 0x1017;
constexpr uint32_t adc_status = 0x1018;
constexpr uint32_t channel_base = 0x1100;  // + 16*c + field
constexpr uint32_t guard_status = 0x2000;
constexpr uint32_t fault_present = 0x2001;
constexpr uint32_t fault_latched = 0x2002;
constexpr uint32_t trip_count = 0x2003;
constexpr uint32_t trip_clear = 0x2004;
constexpr uint32_t host_trip = 0x2005;
constexpr uint32_t reset_control = 0x2006;
constexpr uint32_t capture_status = 0x8000;
constexpr uint32_t capture_pointer = 0x8001;
constexpr uint32_t capture_index = 0x8002;
constexpr uint32_t capture_labelled = 0x8003;
constexpr uint32_t capture_channel = 0x8004;
constexpr uint32_t capture_harmonic = 0x8005;
constexpr uint32_t capture_turn = 0x8006;
constexpr uint32_t capture_switch = 0x8007;
constexpr uint32_t capture_window = 0x9000;  // + 2*w for I, + 2*w + 1 for Q
}  // namespace reg

constexpr uint32_t ident_value = 0x4F544642;
constexpr int capture_words = 6144;

enum HostStatus { host_ok = 0, host_in_reset = 1, host_not_executed = 2, host_bad_address = 3, host_refused = 4 };

struct ScriptCommand {
  int code = command_finish;
  uint32_t argument = 0;
  uint32_t data = 0;
};

class Bench;
// A script step returns true once it has produced a command for the testbench
using Step = std::function<bool(Bench&, ScriptCommand&)>;

// Registers read for the TAG_OFFSET procedure, as its dump file holds them
struct Dump {
  std::vector<std::pair<uint16_t, uint32_t>> registers;
  std::string comment;
};

// Per-channel block analysis of the DAC pins
struct ChannelFigures {
  int blocks = 0;
  double worst_delay = 0.0;        // one-turn delay error or envelope delay, by magnitude
  double worst_phase = 0.0;        // carrier phase error, rad
  double worst_phase_limit = 0.0;  // limit at the block of the worst phase ratio
  double worst_phase_ratio = 0.0;
  double worst_window = -400.0;    // dBc
  double worst_window_time = 0.0;
  double worst_snr = 400.0;
  double gain = 0.0;
  double delay_sum = 0.0;
};

class Bench {
 public:
  explicit Bench(const Scenario& scenario);

  // pin sources
  int64_t source_first(int source);
  int64_t source_next(int source, int64_t now, uint32_t& pins);

  // dsp-side samples, once per clock
  struct DspSample {
    bool rst = true;
    otfb::OtfbModelInputs inputs;
    uint16_t word_sequence = 0;
    bool word_read = false;
  };
  void dsp_cycle(int64_t now, const DspSample& sample, bool tag_sampled, bool trip_sampled);
  // common timing bundle and tag fault as the design shows them
  struct Observation {
    uint64_t cycle = 0;
    uint32_t phase = 0;
    bool running = false, locked = false, grid_fire = false;
    uint32_t grid_frac = 0, grid_index = 0;
    bool restart = false, out_strobe = false, out_zero = false, bank = false;
    uint32_t out_base = 0, out_mu = 0, increment = 0;
    bool tag_fault = true;
  };
  void dsp_observe(int64_t now, const Observation& observation, bool midscale);
  void dac_capture(int64_t now, int bus, bool select, uint32_t code);
  void dac_change(int64_t now, int bus, uint32_t value);
  void pin_change(int64_t now, int pin, bool value);
  void channel_taps(int64_t now, const otfb::OtfbChannelTaps& taps);

  // loop response unit as the design shows it
  struct ResponseTaps {
    otfb::response_result_t result;
    otfb::tone_t tone;
    otfb::response_operands_t detect, drive;
  };
  void response_taps(int64_t now, const ResponseTaps& taps);
  void response_summary();

  // script
  ScriptCommand command(int64_t now);
  void reset_change(int64_t now, int domain, bool level);
  void register_accepted(int64_t now);
  uint64_t register_accesses = 0;
  std::deque<int64_t> register_takes;  // ps, eth_tx edges that took a request
  void check_reads(const Transaction& t);

  int finish();
  void link_reset();
  void set_parameters(const otfb::OtfbModelParameters& parameters);

  // results
  void check(bool ok, const std::string& name, const std::string& detail);
  void note(const std::string& text);
  void fail_now(const std::string& name, const std::string& detail);

  const Scenario& scenario;
  Revolution revolution;
  std::array<Probe, 8> probes;
  std::array<ProbePath, 8> probe_paths;
  ReferenceTimeline timeline;
  ReferenceSource reference;
  AdcSource adc;
  LinkSource link;
  TagSource tag;
  RgmiiHost host;
  UdpGateway gateway;

  // script state
  std::deque<Step> script;
  int last_status = 0;
  uint32_t last_data = 0;
  double now_s = 0.0;

  // comb inputs of the model per channel, for the post-mortem readback
  struct GridWord {
    uint64_t cycle;
    int32_t i, q;
    uint32_t index;
    uint32_t harmonic, turn, switch_turn;  // harmonic state of the model's timing engine
    uint32_t bench_turn;  // the bench's turn count when the word left the grid resampler
    int epoch;            // the bench's turn epoch then
  };
  std::array<std::deque<GridWord>, 8> grid_words;
  uint64_t trip_rise_cycle = 0;
  uint64_t trip_stop_cycle = 0;  // first clock whose grid word the store no longer takes
  uint64_t dsp_cycles() const { return cycle_; }
  std::array<bool, 6> released_once{};

  // registers as the bench expects them
  std::map<uint32_t, uint32_t> settings;       // dsp block, cleared by a dsp reset
  std::map<uint32_t, uint32_t> guard_settings;  // HOST_TRIP and RESET_CONTROL
  uint32_t capture_channel_setting = 0;
  int64_t last_trip_count = -1;
  uint64_t reads_checked = 0, read_mismatches = 0;
  uint32_t trip_harmonic = 0;  // HARMONIC by the bench's account when the trip rose
  int64_t trip_switch_turn = -1;  // the bench's switch turn when the trip rose, -1 for none
  struct Readback {
    bool frozen = false;
    uint32_t pointer = 0, index = 0, labelled = 0;
    uint32_t harmonic = 0, turn = 0, switch_turn = 0;
    std::vector<std::pair<int32_t, int32_t>> words;
    int errors = 0;
  };
  Readback readback;

  // switch snapshot: the model's switch records with every grid word, and the
  // last two readbacks of the store
  struct SnapshotTap {
    uint64_t cycle;
    otfb::OtfbSwitchRecord latched, live;
  };
  std::deque<SnapshotTap> snapshot_taps;
  struct SnapshotReadback {
    std::array<uint32_t, 10> record{};  // SNAPSHOT_STATUS to SNAPSHOT_TRIM
    std::vector<std::pair<int32_t, int32_t>> words;
    int channel = -1;
    int errors = 0;
  };
  SnapshotReadback snapshot_now, snapshot_before;

  // observed events
  double rf_off_rise = -1.0, rf_off_fall = -1.0;
  bool rf_off = true;
  double rf_off_change = 0.0;
  bool trip_level = true;
  double trip_change = 0.0;
  double tag_fault_change = 0.0;
  double dsp_reset_seen = 0.0;  // last clock in dsp reset
  std::vector<std::pair<double, double>> dsp_resets_;  // dsp reset intervals, the last one open while in reset
  double link_released_ = 1e9;  // last release of the link reset
  double guard_reset_seen = 0.0;
  int64_t guard_reset_time = -1, guard_release_time = -1;  // ps, last forced guard reset

  // clock select, dsp reset and link reset at their nets, ps
  enum ClockSignal { signal_select = 0, signal_dsp_reset, signal_link_reset };
  struct Level {
    int64_t time;
    bool level;
  };
  std::array<std::vector<Level>, 3> clock_events;
  void clock_event(int64_t now, int signal, bool level);

  // guard clock rising edges, for placing a reset release
  void guard_edge(int64_t now);
  int64_t guard_first_edge = -1, guard_last_edge = -1;
  uint64_t guard_edges = 0;

  // tag offset at the timing engine and tag fault, by dsp clock
  struct Change {
    uint64_t cycle;
    double time;
    uint32_t value;
  };
  std::vector<Change> offset_changes, tag_fault_changes;

  // every link word as sent, and every word the timing engine took
  struct LinkEntry {
    double start, end;
    bool accepted;
    uint16_t sequence;
    int bits;
  };
  std::vector<LinkEntry> link_log;
  std::vector<double> taken_times;
  std::vector<uint16_t> taken_sequences;

  // frames judged by the link receiver, good or bad
  struct LinkFrame {
    double time;
    bool good;
    uint16_t sequence;
  };
  std::deque<LinkFrame> link_frames;
  void link_frame(int64_t now, bool good, uint16_t sequence);
  double link_release_latency = -1.0;  // s, from sending a RESET_CONTROL clear to the link reset's release
  uint64_t burst_missing = 0;  // accepted words not delivered during a burst
  bool in_burst(double t) const;

  // register values kept by the scenario for a later comparison
  std::map<uint32_t, uint32_t> marks;
  double midscale_since = 0.0;  // all buses at mid-scale since, or -1
  bool all_midscale = true;

  // machine harmonic switches, with the bundle and the tracked drive around each
  struct MachineSwitch {
    double requested = 0.0;   // s
    int64_t turn = 0;         // N, started by the tag edge
    double tag_edge = 0.0;    // s, at the tag pin
    double probe_time = 0.0;  // s, the probe switches at the ADC pins
    double revolution = 0.0;  // s, turn period at the tag edge
    int from = 0, to = 0;
    double lead = 0.0;        // s, from the end of the first flagged word to the tag edge
    std::string lead_name;
    bool expect = true;       // the board must switch on this turn
    bool test = false;        // a test switch of the TAG_OFFSET procedure, before the setting
    size_t flag = 0;          // into link.flags
    std::vector<BundleClock> bundle;
    std::vector<uint32_t> words;  // f_rev fields taken while the bundle is recorded
    Record track;
    bool analysed = false;
  };
  std::vector<MachineSwitch> machine_switches;
  struct BoardSwitch {
    double time;  // s, bank flip in the bundle
    bool matched;
  };
  std::vector<BoardSwitch> board_switches;
  std::vector<double> flag_reads;  // first flagged word read after an unflagged one
  int trips_after_clear = 0;
  std::vector<std::string> failed_names;

  int passed = 0;
  int failed = 0;

  // plant from the DAC pins to the ADC pins, and the ADC inputs recorded
  // for the closed loop at the revolution harmonics
  Plant outside;
  double plant_external_delay() const;
  double plant_loop_phase(int channel, double external, double carrier) const;  // turns
  std::vector<Operation> plant_settings() const;
  void plant_word(int channel, double t, uint32_t code);
  void plant_frame(const AdcFrame& frame);
  void plant_finish();
  void write_truth();
  std::array<Record, 8> plant_records;
  struct LoopLine {
    int input;
    int revolutions;
    double time, frequency;
    std::complex<double> measured, predicted;
    double limit;  // relative, with the sweep's share
    double comb_offset;  // turns the line moves against the comb's tooth in one grid turn
  };
  std::vector<LoopLine> loop_lines;
  uint64_t plant_frames_seen = 0;

  // every grid fire with the oscillator's phase at its instant, while a plant
  // loop is closed
  struct CarrierFire {
    double time;     // s, on the oscillator's time line
    uint32_t index;  // history label
    uint64_t phase;  // 2^-32 turns of the oscillator, counted from the first running clock
    double fraction; // 2^-32 turns from the last launch to the fire
  };
  std::deque<CarrierFire> carrier_fires;
  uint64_t oscillator_phase = 0;
  uint32_t oscillator_step = 0;

  // TAG_OFFSET procedure: dumps by name
  std::map<std::string, std::string> procedure_dumps;

 private:
  void build_switches();
  void observe_switches(const Observation& o);
  void record_track(int channel, double t, double value);
  void analyse_switch(MachineSwitch& sw);
  void switch_actions(const TimedAction& a);
  void harmonic_checks();
  bool harmonic_read(const Operation& op, uint32_t value, double from, double to, std::string& why, bool& known);
  double access_time_ = -1.0;  // s, when the register port took the access being checked, or -1
  double expected_loop_phase(int channel) const;
  int harmonic_at(double t) const;
  uint32_t bench_turn_count(double until) const;

  void build_script();
  void snapshot_arm(const TimedAction& a);
  void snapshot_read(const TimedAction& a);
  bool record_account(double& lock_error, double& trim);
  void tag_procedure(const TimedAction& a);
  void compare_dump(int channel, const std::string& name, const Dump& dump);
  void force_reset(int code, double length);
  void postmortem(int channel, int words);
  void snapshot(const TimedAction& a);
  void snapshot_compare(const std::string& kind, int turns);
  void no_answer(double length);
  void guard_access(double hold);
  void clock_sequence();
  void link_dropped(bool burst);
  void link_release(int aim, double hold);
  void link_release_check(std::shared_ptr<double> from, int aim, bool delivered);
  void rearm_check(double from, bool expected);
  void window_fault_check(double from, double limit);
  void midscale_held_check();
  void replay();
  void serve();
  void malformed();
  void junk();
  void analyse_block(int channel);
  void plant_block(int input);
  void record_word(int channel, double t, uint32_t code);
  struct HeldWord {
    bool valid = false;
    double time = 0.0;
    uint32_t code = 0;
  };
  std::array<HeldWord, 4> held_even_{};
  void compare_pending(uint64_t cycle);

  std::unique_ptr<otfb::OtfbModel> model_;
  otfb::OtfbModelParameters parameters_;

  // model timing
  uint64_t cycle_ = 0;
  int64_t last_negedge_ = 0;
  DspSample previous_;
  bool model_in_reset_ = true;
  int reset_guard_ = 0;
  std::deque<std::pair<uint64_t, otfb::OtfbModelOutputs>> model_history_;

  // DAC comparison
  struct Capture {
    uint64_t cycle;
    int64_t time;
    int bus;
    bool select;
    uint32_t code;
  };
  std::deque<Capture> pending_;
  uint64_t compared_ = 0;
  uint64_t mismatches_ = 0;
  uint64_t unforced_words_ = 0;
  struct BusWire {
    int64_t pending_time = -1;
    uint32_t pending_value = 0;
    uint32_t settled_value = 0;
  };
  std::array<BusWire, 4> wires_{};
  void settle_change(int bus, int64_t now);
  uint64_t clock_errors_ = 0;
  uint64_t timing_mismatches_ = 0;
  uint64_t timing_compared_ = 0;
  std::array<uint64_t, 8> tap_mismatches_{};
  uint64_t response_compared_ = 0, response_active_ = 0, response_mismatches_ = 0;
  std::array<uint64_t, 3> response_tap_mismatches_{};
  Observation observed_;
  std::array<int64_t, 4> last_change_{};
  std::array<int64_t, 4> last_capture_{};
  int64_t min_setup_ = INT64_MAX, min_hold_ = INT64_MAX;

  // ADC crossing
  bool adc_synced_ = false;
  uint64_t adc_next_ = 0;
  int adc_gap_ = 0;
  int adc_starts_ = 0;
  double adc_first_latency_ = -1.0;
  double adc_worst_latency_step_ = 0.0;
  uint64_t adc_samples_ = 0;
  uint64_t adc_errors_ = 0;

  // link crossing
  struct Delivered {
    double time;
    uint32_t frequency;
  };
  std::deque<Delivered> delivered_;
  std::vector<double> accepted_times_;  // since the last dsp reset
  struct Verdict {
    double end;
    LinkRules::Verdict verdict;
    bool gap;
  };
  uint16_t last_gaps_ = 0;
  bool model_check_ = true;  // the read is the last access to its register in the request
  std::vector<Verdict> verdicts_;  // since the last link reset
  size_t verdicts_seen_ = 0;
  bool read_expected(const Operation& op, uint32_t value, const Transaction& t, std::string& why);
  size_t link_cursor_ = 0;
  bool link_resync_ = true;
  uint64_t link_words_ = 0;
  uint64_t link_errors_ = 0;
  std::deque<SentWord> link_expected_;

  // grid
  bool grid_seen_fire_ = false;
  uint32_t grid_last_index_ = 0;
  uint64_t grid_last_fire_cycle_ = 0;
  uint64_t grid_fires_ = 0;
  uint64_t grid_errors_ = 0;
  int grid_turn_count_ = -1;
  uint64_t grid_turns_ = 0;
  uint64_t grid_turn_errors_ = 0;
  bool grid_locked_ = false;
  bool tag_fault_ = true;
  int grid_min_spacing_ = 1000, grid_max_spacing_ = 0;

  // harmonic change: the bench's turn count (label-0 fires in the bundle
  // since the dsp reset), the offset of TURN_COUNT to it, flag edges and the
  // switch turn
  uint32_t turn_count_ = 0;
  std::vector<std::pair<double, uint32_t>> turn_counts_;
  std::vector<double> window_closes_;  // s, fires of the sample labelled 2 in the bundle
  int64_t turn_offset_ = INT64_MIN;
  int relabels_ = 0;  // relabels of the grid in the bundle since the dsp reset
  bool bundle_locked_ = false;
  int turn_epoch_ = 0;  // steps at every dsp reset and relabel, each with its own offset
  std::map<int, int64_t> epoch_offsets_;
  int trip_epoch_ = -1;
  bool switch_turn_pending_ = false;
  bool switch_turn_valid_ = false;
  uint32_t switch_turn_ = 0;
  bool previous_flagged_ = true;
  bool bank_ = false;
  bool trip_low_seen_ = false;
  std::vector<double> tag_samples_;  // s, rising edges at which the first tag flop took the tag high
  bool tag_sampled_ = false;

  // figures
  std::array<Record, 8> records_;
  std::array<ChannelFigures, 8> figures_;
  bool forced_ = true;
};

}  // namespace otfb_tb
