// Top-level scenario description

#include "scenario.h"

#include <algorithm>
#include <cctype>
#include <cmath>
#include <fstream>
#include <cstdio>
#include <sstream>
#include <stdexcept>

namespace otfb_tb {

bool Scenario::checks_for(const std::string& figure) const {
  return std::find(checks.begin(), checks.end(), figure) != checks.end();
}

bool Scenario::measuring(double t) const {
  for (const auto& w : windows)
    if (t >= w.first && t < w.second) return true;
  return false;
}

namespace {

double number(const std::vector<std::string>& words, size_t i, const std::string& line) {
  if (i >= words.size()) throw std::runtime_error("scenario: missing value in '" + line + "'");
  size_t used = 0;
  double v = std::stod(words[i], &used);
  if (used != words[i].size()) throw std::runtime_error("scenario: bad number '" + words[i] + "' in '" + line + "'");
  return v;
}

}  // namespace

int tag_offset_by_rule(double probe_delay_clocks, int latency) {
  return static_cast<int>(std::floor(probe_delay_clocks + probe_to_phase + 63.0 - 2.5 - latency + 0.5));
}

Scenario load_scenario(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("scenario: cannot open " + path);
  Scenario s;
  s.name = path.substr(path.find_last_of('/') + 1);
  s.name = s.name.substr(0, s.name.find('.'));

  // a client case names its scenario by its folder
  if (s.name == "scenario" && path.find('/') != std::string::npos) {
    std::string folder = path.substr(0, path.find_last_of('/'));
    s.name = folder.substr(folder.find_last_of('/') + 1);
  }

  std::string line;
  while (std::getline(file, line)) {
    std::string text = line.substr(0, line.find('#'));
    std::istringstream in(text);
    std::vector<std::string> w;
    for (std::string word; in >> word;) w.push_back(word);
    if (w.empty()) continue;
    const std::string& key = w[0];

    if (key == "title") s.title = text.substr(text.find("title") + 6);
    else if (key == "duration_us") s.duration = number(w, 1, line) * 1e-6;
    else if (key == "frev_khz") s.frequency = number(w, 1, line) * 1e3;
    else if (key == "ramp") s.ramps.push_back({number(w, 1, line) * 1e-6, number(w, 2, line) * 1e3, number(w, 3, line) * 1e3});
    else if (key == "harmonic") s.harmonic = static_cast<int>(number(w, 1, line));
    else if (key == "external_delay_us") s.external_delay = number(w, 1, line) * 1e-6;
    else if (key == "tag_offset_clocks" && w.size() > 1 && w[1] == "rule") s.tag_offset_rule = true;
    else if (key == "tag_offset_clocks") s.tag_offset = static_cast<int>(number(w, 1, line));
    else if (key == "loop_phase_turns") {
      int c = static_cast<int>(number(w, 1, line));
      if (c < 0 || c > 7) throw std::runtime_error("scenario: bad channel in '" + line + "'");
      s.loop_phase[c] = number(w, 2, line);
    } else if (key == "carrier_track") s.carrier_track = static_cast<int>(number(w, 1, line));
    else if (key == "trips_expected") s.trips_expected = static_cast<int>(number(w, 1, line));
    else if (key == "expect_fail") {
      // the rest of the line names the check
      std::string name = text.substr(text.find("expect_fail") + 12);
      while (!name.empty() && std::isspace(static_cast<unsigned char>(name.back()))) name.pop_back();
      if (name.empty()) throw std::runtime_error("scenario: expect_fail needs a check name");
      s.expect_fail.push_back(name);
    }
    else if (key == "probe_delay_clocks") s.probe_delay = number(w, 1, line) * 12.5e-9;
    else if (key == "converter_snr_db") s.converter_snr = number(w, 1, line);
    else if (key == "resonator") {
      s.resonator_quality = number(w, 1, line);
      s.resonator_harmonic = number(w, 2, line);
    }
    else if (key == "tag_phase") s.tag_phase = number(w, 1, line);
    else if (key == "tag_jitter_ns") s.tag_jitter = number(w, 1, line) * 1e-9;
    else if (key == "first_tag_us") s.first_tag = number(w, 1, line) * 1e-6;
    else if (key == "setup_us") s.setup = number(w, 1, line) * 1e-6;
    else if (key == "initial_arm") s.initial_arm = number(w, 1, line) != 0.0;
    else if (key == "clkdivf_start_phase") s.clkdivf_start_phase = static_cast<int>(number(w, 1, line));
    else if (key == "reference_ppm") s.reference_ppm = number(w, 1, line);
    else if (key == "reference_drift_ppm_per_ms") s.reference_drift = number(w, 1, line);
    else if (key == "link_ppm") s.link_ppm = number(w, 1, line);
    else if (key == "link_first_word_bits") {
      s.link_first_word = static_cast<int>(number(w, 1, line));
      if (s.link_first_word < -62 || s.link_first_word > 99)
        throw std::runtime_error("scenario: the first link word starts between bit -62 and bit 99 in '" + line + "'");
    }
    else if (key == "rgmii_ppm") s.rgmii_ppm = number(w, 1, line);
    else if (key == "adc_board_phase_ns") s.adc_board_phase = number(w, 1, line) * 1e-9;
    else if (key == "measure_us") s.windows.push_back({number(w, 1, line) * 1e-6, number(w, 2, line) * 1e-6}); else if (key == "record_block_us") s.record_block = number(w, 1, line) * 1e-6;
    else if (key == "channel") {
      int c = static_cast<int>(number(w, 1, line));
      if (c < 0 || c > 7 || w.size() < 4) throw std::runtime_error("scenario: bad channel line '" + line + "'");
      ChannelSetup& ch = s.channels[c];
      ch.path = w[2];
      ch.signal = w[3];
      if (ch.path != "comb" && ch.path != "direct" && ch.path != "off") throw std::runtime_error("scenario: bad path in '" + line + "'");
      if (ch.signal == "tone") {
        ch.offset = number(w, 4, line) * 1e6;
        if (w.size() > 5) ch.amplitude = number(w, 5, line);
      } else if (ch.signal == "harmonics") {
        ch.lines = static_cast<int>(number(w, 4, line));
        ch.amplitude = number(w, 5, line);
        if (ch.lines < 0 || ch.lines > 6) throw std::runtime_error("scenario: harmonics needs 0 to 6 lines either side in '" + line + "'");
      } else if (ch.signal != "multitone" && ch.signal != "burst") {
        throw std::runtime_error("scenario: bad signal in '" + line + "'");
      }
    } else if (key == "plant_channel") {
      // S DELAY_NS GAIN [CENTRE_MHZ Q]
      int c = static_cast<int>(number(w, 1, line));
      if (c < 0 || c > 7) throw std::runtime_error("scenario: bad channel in '" + line + "'");
      PlantChannel& p = s.plant.channels[c];
      p.delay = number(w, 2, line) * 1e-9;
      p.gain = number(w, 3, line);
      p.centre = w.size() > 4 ? number(w, 4, line) * 1e6 : 0.0;
      p.quality = w.size() > 4 ? number(w, 5, line) : 0.0;
      if (p.delay < plant_minimum_delay)
        throw std::runtime_error("scenario: plant delay below the bench's own 2 ps from a DAC word to the ADC sample in '" + line + "'");
      if (p.resonant() && p.quality <= 0.5) throw std::runtime_error("scenario: resonator Q must exceed 0.5 in '" + line + "'");
      s.plant.active = true;
      s.plant_named[c] = true;
    } else if (key == "plant_wiring") {
      for (int j = 0; j < 8; j++) s.plant.wiring[j] = static_cast<int>(number(w, 1 + j, line));
      if (w.size() != 9) throw std::runtime_error("scenario: plant_wiring needs eight DAC channels in '" + line + "'");
    } else if (key == "plant_probe") {
      for (size_t i = 1; i < w.size(); i++) {
        if (w[i] == "all") s.plant.probe_added.fill(true);
        else s.plant.probe_added.at(static_cast<size_t>(number(w, i, line))) = true;
      }
    } else if (key == "plant_loop") {
      if (w.size() != 2 || (w[1] != "open" && w[1] != "closed")) throw std::runtime_error("scenario: plant_loop open or closed in '" + line + "'");
      s.loop_closed = w[1] == "closed";
    } else if (key == "loop_gains") {
      s.comb_feedback = number(w, 1, line);
      s.comb_gain = number(w, 2, line);
      s.direct_gain = number(w, 3, line);
    } else if (key == "plant_settings") {
      if (w.size() != 2 || (w[1] != "ideal" && w[1] != "scenario")) throw std::runtime_error("scenario: plant_settings ideal or scenario in '" + line + "'");
      s.ideal_settings = w[1] == "ideal";
    } else if (key == "plant_phase_error_deg") {
      s.phase_error = number(w, 1, line) / 360.0;
    } else if (key == "plant_response_khz") {
      double from = number(w, 1, line), to = number(w, 2, line), step = number(w, 3, line);
      if (step <= 0.0 || to < from) throw std::runtime_error("scenario: bad response range in '" + line + "'");
      for (double f = from; f <= to + 1e-9; f += step) s.response_offsets.push_back(f * 1e3);
    } else if (key == "check") {
      for (size_t i = 1; i < w.size(); i++) s.checks.push_back(w[i]);
    } else if (key == "restarts") {
      // expand a series of restarts of one domain, each with its own one-turn window
      std::string domain = w.size() > 1 ? w[1] : "";
      if (domain != "adc" && domain != "dsp") throw std::runtime_error("scenario: restarts need adc or dsp in '" + line + "'");
      int count = static_cast<int>(number(w, 2, line));
      double first = number(w, 3, line) * 1e-6, period = number(w, 4, line) * 1e-6;
      for (int i = 0; i < count; i++) {
        double t = first + i * period;
        char length[32];
        std::snprintf(length, sizeof length, "%.4f", 1.0 + 0.0125 * ((domain == "adc" ? i / 7 : i) % 2));
        if (domain == "adc" && i % 2 == 1) {
          // a bit clock gap of 2 us plus k bits
          char gap[32];
          std::snprintf(gap, sizeof gap, "%.6f", 2.0 + (i / 2 % 7) * 25e-3 / 7.0);
          s.actions.push_back({t, "adc_clock_loss", {gap}});
        } else if (domain == "adc") {
          s.actions.push_back({t, "host_reset", {domain, length}});
        } else {
          // A request frame cannot place a release to 12.5 ns, so the dsp
          // restarts force the reset synchronizer's input directly.
          s.actions.push_back({t, "pulse_reset", {domain, length}});
        }
        if (domain == "dsp") s.actions.push_back({t + 5e-6, "configure", {}});
        s.actions.push_back({t + 5e-6, "rearm", {std::to_string((t + period - 5e-6) * 1e6)}});
        s.actions.push_back({t + 30e-6, "adc_status", {}});
        s.windows.push_back({t + (domain == "adc" ? 40e-6 : 45e-6), t + period - 5e-6});
      }
    } else if (key == "udp_port") {
      s.gateway.port = static_cast<int>(number(w, 1, line));
      if (s.gateway.port < 0 || s.gateway.port > 65535) throw std::runtime_error("scenario: bad port in '" + line + "'");
    } else if (key == "udp_poll_us") {
      s.gateway.poll = number(w, 1, line) * 1e-6;
      if (s.gateway.poll <= 0.0) throw std::runtime_error("scenario: the poll interval must be positive in '" + line + "'");
    } else if (key == "udp_drop" || key == "udp_duplicate") {
      // one probability for both directions, or to the board and to the client
      double board = number(w, 1, line), client = w.size() > 2 ? number(w, 2, line) : board;
      if (board < 0.0 || board > 1.0 || client < 0.0 || client > 1.0)
        throw std::runtime_error("scenario: probability outside 0 to 1 in '" + line + "'");
      (key == "udp_drop" ? s.gateway.drop_to_board : s.gateway.duplicate_to_board) = board;
      (key == "udp_drop" ? s.gateway.drop_to_client : s.gateway.duplicate_to_client) = client;
    } else if (key == "udp_duplicate_delay_us") {
      s.gateway.duplicate_delay = number(w, 1, line) * 1e-6;
    } else if (key == "udp_seed") {
      s.gateway.seed = static_cast<uint64_t>(number(w, 1, line));
    } else if (key == "udp_timeout_s") {
      s.gateway.timeout = number(w, 1, line);
    } else if (key == "at") {
      if (w.size() < 3) throw std::runtime_error("scenario: bad action '" + line + "'");
      TimedAction a{number(w, 1, line) * 1e-6, w[2], {}};
      for (size_t i = 3; i < w.size(); i++) a.arguments.push_back(w[i]);
      s.actions.push_back(a);
    } else {
      throw std::runtime_error("scenario: unknown key in '" + line + "'");
    }
  }
  if (s.plant.active) {
    for (int c = 0; c < 8; c++)
      if (!s.plant_named[c]) throw std::runtime_error("scenario: a plant needs plant_channel for every DAC channel, " + std::to_string(c) + " is missing");
    s.plant.snr = s.converter_snr;
    if (s.probe_delay != 0.0 || s.resonator_quality != 0.0)
      throw std::runtime_error("scenario: probe_delay_clocks and resonator belong to the probe path, which a plant replaces");
  }
  std::stable_sort(s.actions.begin(), s.actions.end(), [](const TimedAction& a, const TimedAction& b) { return a.time < b.time; });
  return s;
}

}  // namespace otfb_tb
