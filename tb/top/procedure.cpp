// TAG_OFFSET procedure at the top level

#include <sys/stat.h>

#include <algorithm>
#include <cerrno>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <regex>
#include <sstream>
#include <stdexcept>

#include "bench.h"

namespace otfb_tb {

namespace {

constexpr double clock_period = 12.5e-9;

// capture page and dsp block addresses of the snapshot
constexpr uint16_t snapshot_control = 0x1007;
constexpr uint16_t snapshot_state = 0x1008;
constexpr uint16_t snapshot_record = 0xC000;
constexpr int snapshot_record_words = 10;
constexpr uint16_t snapshot_window = 0xC800;
constexpr int snapshot_words = 1024;
constexpr uint32_t snapshot_frozen = 3;

std::string format(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* fmt, ...) {
  char text[600];
  va_list args;
  va_start(args, fmt);
  std::vsnprintf(text, sizeof text, fmt, args);
  va_end(args);
  return text;
}

using Handler = std::function<void(Bench&, const Transaction&)>;

Entry result(const Transaction& t, size_t k) { return t.ok && k < t.reply.entries.size() ? t.reply.entries[k] : Entry{-1, 0}; }

Step answered(Handler done) {
  return [done](Bench& b, ScriptCommand& c) {
    if (b.host.busy()) {
      b.script.push_front(answered(done));
      c.code = command_wait;
      c.argument = 200;
      return true;
    }
    const Transaction& t = b.host.transaction();
    b.check_reads(t);
    done(b, t);
    return false;
  };
}

Step submit(std::vector<Operation> operations, Handler done) {
  return [=](Bench& b, ScriptCommand& c) {
    b.host.submit(operations);
    b.script.push_front(answered(done));
    c.code = command_wait;
    c.argument = 200;
    return true;
  };
}

Step then(std::function<void(Bench&)> body) {
  return [body](Bench& b, ScriptCommand&) {
    body(b);
    return false;
  };
}

Step pause(double length) {
  return [length](Bench&, ScriptCommand& c) {
    c.code = command_wait;
    c.argument = static_cast<uint32_t>(std::ceil(length * 1e9));
    return true;
  };
}

std::string status_text(int status) {
  static const char* names[] = {"ok", "in-reset", "not-executed", "bad-address", "refused"};
  return status >= 0 && status < 5 ? names[status] : "no-reply";
}

// Folder of a scenario's dumps, which run_scenarios places beside its bench
std::string dump_folder(const std::string& scenario) {
  const char* given = std::getenv("OTFB_TB_DUMPS");
  std::string folder = given ? given : "build/top/procedure";
  std::string path = folder + "/" + scenario;
  for (size_t at = path.find('/', 1);; at = path.find('/', at + 1)) {
    std::string prefix = path.substr(0, at);
    if (mkdir(prefix.c_str(), 0755) != 0 && errno != EEXIST) throw std::runtime_error("procedure: cannot make " + prefix);
    if (at == std::string::npos) break;
  }
  return path;
}

bool write_dump(const std::string& path, const Dump& dump) {
  std::ofstream out(path);
  if (!out) return false;
  out << "# " << dump.comment << "\n";
  for (const auto& r : dump.registers) out << format("0x%04x 0x%08x\n", r.first, r.second);
  return static_cast<bool>(out);
}

}  // namespace

// ---------------------------------------------------------------- arm

void Bench::snapshot_arm(const TimedAction& a) {
  uint32_t turns = a.arguments.empty() ? 8 : static_cast<uint32_t>(std::stoul(a.arguments[0]));
  script.push_back(submit({{true, snapshot_control, 1u | turns << 8}, {false, snapshot_state, 0}},
                          [turns](Bench& b, const Transaction& t) {
                            Entry w = result(t, 0), s = result(t, 1);
                            b.check(w.status == host_ok && s.status == host_ok && (s.data & 7) == 1, "snapshot armed",
                                    format("SNAPSHOT_CONTROL arm with %u turns %s, SNAPSHOT_STATE %u", turns,
                                           status_text(w.status).c_str(), s.data & 7));
                          }));
}

// ---------------------------------------------------------------- read

void Bench::snapshot_read(const TimedAction& a) {
  if (a.arguments.size() < 2) throw std::runtime_error("snapshot_read needs a channel and a name");
  int channel = std::stoi(a.arguments[0]);
  std::string name = a.arguments[1];
  std::string path = dump_folder(scenario.name) + "/" + name + ".txt";
  procedure_dumps[name] = path;

  // A dump left by an earlier run must never stand in for this one.
  std::remove(path.c_str());

  // wait for the store to freeze, up to 200 us
  double deadline = a.time + 200e-6;
  auto poll = std::make_shared<std::function<Step()>>();
  *poll = [poll, deadline]() {
    return submit({{false, snapshot_state, 0}}, [poll, deadline](Bench& b, const Transaction& t) {
      Entry s = result(t, 0);
      if (s.status == host_ok && (s.data & 7) == snapshot_frozen) return;
      if (b.now_s > deadline) {
        b.fail_now("snapshot frozen", format("SNAPSHOT_STATE %s %u at the time-out", status_text(s.status).c_str(), s.data & 7));
        return;
      }
      b.script.push_front((*poll)());
      b.script.push_front(pause(2e-6));
    });
  };
  script.push_back([poll](Bench& b, ScriptCommand&) {
    b.script.push_front((*poll)());
    return false;
  });

  // the record, TAG_OFFSET and the channel, then the window in requests of 32 words
  auto dump = std::make_shared<Dump>();
  auto errors = std::make_shared<int>(0);
  std::vector<Operation> header = {{true, reg::capture_channel, static_cast<uint32_t>(channel)}, {false, reg::capture_channel, 0}};
  for (int k = 0; k < snapshot_record_words; k++) header.push_back({false, static_cast<uint16_t>(snapshot_record + k), 0});
  header.push_back({false, reg::tag_offset, 0});
  script.push_back(submit(header, [dump, errors](Bench&, const Transaction& t) {
    for (size_t k = 1; k < t.operations.size(); k++) {
      Entry e = result(t, k);
      if (e.status != host_ok) ++*errors;
      dump->registers.push_back({t.operations[k].address, e.data});
    }
  }));
  for (int first = 0; first < snapshot_words; first += 32) {
    std::vector<Operation> reads;
    for (int w = first; w < first + 32; w++) {
      reads.push_back({false, static_cast<uint16_t>(snapshot_window + 2 * w), 0});
      reads.push_back({false, static_cast<uint16_t>(snapshot_window + 2 * w + 1), 0});
    }
    script.push_back(submit(reads, [dump, errors](Bench&, const Transaction& t) {
      for (size_t k = 0; k < t.operations.size(); k++) {
        Entry e = result(t, k);
        if (e.status != host_ok) ++*errors;
        dump->registers.push_back({t.operations[k].address, e.data});
      }
    }));
  }

  // write the dump and resume the store
  script.push_back(submit({{true, snapshot_control, 3}}, [=](Bench& b, const Transaction& t) {
    dump->comment = format("snapshot of channel %d read over RGMII at %.3f us", channel, b.now_s * 1e6);
    bool written = write_dump(path, *dump);
    b.check(*errors == 0 && written && result(t, 0).status == host_ok, format("snapshot read, %s", name.c_str()),
            format("%zu registers, %d errors, dump %s%s, resume %s", dump->registers.size(), *errors, path.c_str(),
                   written ? "" : " not written", status_text(result(t, 0).status).c_str()));
    b.compare_dump(channel, name, *dump);
  }));
}

// The words of a dump read over RGMII against the model's comb input, and
// its lock fields against the model's switch record
void Bench::compare_dump(int channel, const std::string& name, const Dump& dump) {
  std::map<uint16_t, uint32_t> r(dump.registers.begin(), dump.registers.end());
  uint32_t pointer = r[snapshot_record + 1] & 0x3FF;
  std::vector<std::pair<int32_t, int32_t>> words;
  for (int k = 0; k < snapshot_words; k++) {
    uint32_t a = (pointer + k) % snapshot_words;
    words.push_back({static_cast<int32_t>(r[snapshot_window + 2 * a]), static_cast<int32_t>(r[snapshot_window + 2 * a + 1])});
  }
  const auto& history = grid_words[channel];
  long match = -1;
  for (long m = static_cast<long>(history.size()) - snapshot_words; m >= 0 && match < 0; m--) {
    int k = 0;
    while (k < snapshot_words && history[m + k].i == words[k].first && history[m + k].q == words[k].second) k++;
    if (k == snapshot_words) match = m;
  }
  const otfb::OtfbSwitchRecord& record = model_history_.back().second.switch_record;
  uint32_t harmonics = record.harmonic_before | record.harmonic_after << 8;
  bool fields = r[snapshot_record + 6] == harmonics && r[snapshot_record + 7] == record.frequency &&
                static_cast<int32_t>(r[snapshot_record + 8]) == record.lock_error && static_cast<int32_t>(r[snapshot_record + 9]) == record.trim &&
                ((r[snapshot_record + 5] >> 28) & 1) == (record.lock_good ? 1u : 0u);
  // the lock fields against the bench's own account
  double lock_error = 0.0, trim = 0.0;
  bool known = record_account(lock_error, trim);
  double recorded_error = static_cast<int32_t>(r[snapshot_record + 8]) / 16777216.0;
  double recorded_trim = static_cast<int32_t>(r[snapshot_record + 9]) / 4294967296.0;
  check(known && std::fabs(recorded_error - lock_error) < 0.02 && std::fabs(recorded_trim - trim) < 1e-5,
        format("snapshot lock fields as the bench sees the lock, %s", name.c_str()),
        format("e %+.4f clocks against %+.4f from the bundle and the tag flop, trim %+.3e clocks against %+.3e from the "
               "span of the turn before the switch turn%s",
               recorded_error, lock_error, recorded_trim, trim, known ? "" : " (no account)"));
  check(match >= 0 && fields, format("snapshot equals the model, %s", name.c_str()),
        format("%s; record h %04x, f %u, e %d, trim %d, good %u against the model's %04x, %u, %d, %d, %d",
               match >= 0 ? "1024 words found in the model's comb input" : "no run of the model's comb input matches the words",
               r[snapshot_record + 6], r[snapshot_record + 7], static_cast<int32_t>(r[snapshot_record + 8]),
               static_cast<int32_t>(r[snapshot_record + 9]), (r[snapshot_record + 5] >> 28) & 1, harmonics, record.frequency,
               record.lock_error, record.trim, record.lock_good ? 1 : 0));
}

// The bench's own account of the lock fields of the last switch: e of the
// tag before the switch turn from the common bundle and the tag flop, and
// the trim from the span of that turn
bool Bench::record_account(double& lock_error, double& trim) {
  if (board_switches.empty()) return false;
  double flip = board_switches.back().time;
  const MachineSwitch* sw = nullptr;
  for (const MachineSwitch& m : machine_switches)
    if (flip > m.tag_edge - 2.0 * m.revolution && flip < m.probe_time + 2.0 * m.revolution) sw = &m;
  if (!sw) return false;

  // label-0 fires of the switch turn and of the turn before it
  double previous_fire = -1.0, switch_fire = -1.0;
  for (const BundleClock& c : sw->bundle) {
    if (!c.grid_fire || c.grid_index % 64 != 0) continue;
    double fire = c.time + c.grid_frac / 65536.0 * clock_period;
    if (c.time < flip) previous_fire = fire;
    else if (switch_fire < 0.0) switch_fire = fire;
  }
  if (previous_fire < 0.0 || switch_fire < 0.0) return false;

  uint32_t offset = previous_.inputs.tag_offset;
  for (const Change& x : offset_changes)
    if (x.time <= sw->tag_edge) offset = x.value;
  double delay = (2.0 + offset + 8 + parameters_.fanout_stages) * clock_period;
  double error = 1.0;
  for (double e : tag_samples_)
    if (std::fabs(previous_fire - (e + delay)) < std::fabs(error)) error = previous_fire - (e + delay);
  double period = 80e6 / (64.0 * revolution.frequency(sw->tag_edge));
  lock_error = error / clock_period;
  trim = period - (switch_fire - previous_fire) / clock_period / 64.0;
  return std::fabs(error) < 0.5 * sw->revolution;
}

// ---------------------------------------------------------------- procedure

void Bench::tag_procedure(const TimedAction& a) {
  bool write = false, settled = false, resonator = false;
  std::vector<std::string> names;
  for (const std::string& word : a.arguments) {
    if (word == "write") write = true;
    else if (word == "settled") settled = true;
    else if (word == "resonator") resonator = true;
    else names.push_back(word);
  }
  if (names.empty()) throw std::runtime_error("tag_procedure needs the names of its dumps");
  auto setting = std::make_shared<int>(-1);

  script.push_back(then([=](Bench& b) {
    // run the host's procedure on the dumps
    std::string folder = dump_folder(b.scenario.name);
    std::string command = "python3 scripts/tag_offset.py";
    if (settled) command += " --settled";
    for (const std::string& n : names) {
      if (!b.procedure_dumps.count(n)) throw std::runtime_error("tag_procedure: no dump named " + n);
      command += " " + b.procedure_dumps[n];
    }
    std::string output_path = folder + "/procedure.txt";
    std::remove(output_path.c_str());
    command += " > " + output_path + " 2>&1";
    b.note("procedure: " + command);
    int status = std::system(command.c_str());
    int exit_code = WIFEXITED(status) ? WEXITSTATUS(status) : -1;
    std::ifstream in(output_path);
    std::string line, text;
    double ideal_found = NAN, measured = NAN, corrected = NAN;
    std::map<int, double> by_size;
    int written = -1;
    while (std::getline(in, line)) {
      std::printf("    %s\n", line.c_str());
      std::smatch m;
      if (std::regex_match(line, m, std::regex("tag_offset: write ([0-9]+)"))) written = std::stoi(m[1]);
      if (std::regex_match(line, m, std::regex("tag_offset: TAG_OFFSET for t_s on the probe's switch ([-0-9.]+) clocks")))
        ideal_found = std::stod(m[1]);
      if (std::regex_match(line, m, std::regex("tag_offset: measured timing error ([-+0-9.]+) clocks, corrected for the lock ([-+0-9.]+) clocks"))) {
        measured = std::stod(m[1]);
        corrected = std::stod(m[2]);
      }
      if (std::regex_match(line, m, std::regex("tag_offset: \\|dh\\| = ([0-9]+): timing error t_s - t_p ([-+0-9.]+) clocks")))
        by_size[std::stoi(m[1])] = std::stod(m[2]);
    }
    std::fflush(stdout);
    const char* planted = std::getenv("OTFB_TB_PLANT");
    if (planted && std::string(planted) == "procedure_setting" && written >= 0) {
      written += 2;
      ideal_found += 2.0;
      b.note("note: planted fault 'procedure_setting' adds 2 clocks to the procedure's setting and its fractional setting");
    }

    // the ideal: the nominal rule with d_P and the probe path's own delay
    double external = b.scenario.external_delay / clock_period;
    double path = b.scenario.probe_delay / clock_period;
    double ideal = external + path + probe_to_phase + 63.0 - 2.5 - (8 + b.parameters_.fanout_stages);
    bool ok = exit_code == 0 && written >= 0 && std::fabs(written - ideal) <= 1.0;
    if (resonator) {
      // a resonator in the path must make the procedure refuse
      bool refused = exit_code == 1 && written < 0 && by_size.size() >= 2;
      b.check(refused, "TAG_OFFSET procedure refuses a resonant probe path",
              format("exit %d, %s, step sizes read %zu timing errors", exit_code, written < 0 ? "no setting" : "a setting given",
                     by_size.size()));
    } else {
      b.check(ok, "TAG_OFFSET procedure within one clock of the ideal",
              format("exit %d, setting %d, ideal %.3f clocks (T_ext %.3f + path %+.3f + d_P %.3f + 50.5), error %+.3f clocks; "
                   "the procedure's fractional setting %.3f, timing error %+.3f measured and %+.3f corrected for the lock",
                     exit_code, written, ideal, external, path, probe_to_phase, written - ideal, ideal_found, measured, corrected));
    }
    if (exit_code == 0) *setting = written;

    // The procedure places t_s on the probe's switch for the tag's own
    // sampling phase, E - T - 0.5 clocks against the rule's average: that of
    // the tag judged before each switch turn, or its mean over the last 64
    // turns with a settled lock.
    std::vector<double> phases;
    auto phase_of = [&b](double edge) {
      double sampled = -1.0;
      for (double e : b.tag_samples_)
        if (e >= edge - 1e-12) {
          sampled = e;
          break;
        }
      return sampled < 0.0 ? NAN : (sampled - edge) / clock_period - 0.5;
    };
    for (const MachineSwitch& sw : b.machine_switches) {
      if (!sw.test) continue;
      if (!settled) {
        phases.push_back(phase_of(b.revolution.time_at_turns(sw.turn - 1 + b.scenario.tag_phase)));
        continue;
      }
      for (int k = 1; k <= 64; k++) phases.push_back(phase_of(b.revolution.time_at_turns(sw.turn - k + b.scenario.tag_phase)));
      break;
    }
    double phase = 0.0;
    for (double p : phases) phase += p / phases.size();
    if (exit_code == 0 && !resonator) {
      double expected = ideal - phase;
      b.check(!phases.empty() && std::fabs(ideal_found - expected) <= 0.05, "TAG_OFFSET procedure's fractional setting",
              format("%.3f clocks against %.3f, the ideal less the tag's sampling phase of %+.3f clocks%s, limit 0.05", ideal_found,
                     expected, phase, settled ? " averaged over 64 turns" : " at the judged tags"));
    }

    // A resonator in the path reads as a timing error that depends on dh.
    if (resonator) {
      double nominal = 0.0;
      for (const Change& x : b.offset_changes) nominal = x.value;
      nominal -= ideal;
      std::map<int, std::pair<double, int>> expected;
      for (const MachineSwitch& sw : b.machine_switches) {
        if (!sw.test) continue;
        double f = b.revolution.frequency(sw.tag_edge);
        const ProbePath& p = b.probe_paths[0];
        double step = std::arg(p.response(sw.to * f) / p.response(sw.from * f));
        double per_clock = 2.0 * M_PI * (sw.to - sw.from) * f * clock_period;
        auto& e = expected[std::abs(sw.to - sw.from)];
        e.first += step / per_clock;
        e.second++;
      }
      std::string detail;
      bool bias = !by_size.empty() && by_size.size() == expected.size();
      for (const auto& [size, sum] : expected) {
        double want = sum.first / sum.second;
        double got = by_size.count(size) ? by_size[size] - nominal : NAN;
        if (planted && std::string(planted) == "resonator_bias" && size == 1) got += 2.0;
        bias = bias && std::fabs(got - want) <= 1.5;
        detail += format("|dh| %d: %+.2f clocks against %+.2f; ", size, got, want);
      }
      b.check(bias, "resonator bias of each step size",
              detail + format("the setting's own error %+.3f clocks taken off", nominal));
    }
  }));

  // write the setting, which re-arms the tag lock
  if (!write) return;
  script.push_back([setting](Bench& b, ScriptCommand&) {
    if (*setting < 0) {
      b.note("procedure: no setting to write");
      return false;
    }
    uint32_t value = static_cast<uint32_t>(*setting);
    b.script.push_front(submit({{true, reg::tag_offset, value}, {false, reg::tag_offset, 0}}, [value](Bench& bb, const Transaction& t) {
      Entry w = result(t, 0), r = result(t, 1);
      bb.check(w.status == host_ok && r.status == host_ok && r.data == value, "TAG_OFFSET from the procedure written",
               format("write %u %s, reads %u", value, status_text(w.status).c_str(), r.data));
    }));
    return false;
  });
}

}  // namespace otfb_tb
