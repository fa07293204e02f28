// RGMII host of the top-level bench

#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "ethernet.h"

namespace otfb_tb {

class Bench;

// One request of the host protocol as the script sees it
struct Transaction {
  std::vector<Operation> operations;
  Reply reply;
  bool done = false;
  bool ok = false;             // an executed or cached reply with one entry per operation
  int retransmissions = 0;
  int resyncs = 0;
  double submitted = 0.0;      // s
  double answered = 0.0;
};

class RgmiiHost {
 public:
  RgmiiHost(Bench* bench, double ppm) : bench_(bench), quarter_(2000.0 / (1.0 + ppm * 1e-6)) {}

  // receive pins of the design: rxc in bit 0, rx_ctl in bit 1, rxd in bits 5:2
  int64_t first() const { return 0; }
  int64_t next(int64_t now, uint32_t& pins);

  // transmit pins, one byte per falling edge of rgmii_txc while a frame lasts
  void wire_byte(int64_t now, bool enable, bool error, uint8_t data);
  void reset_released(int domain);

  // line
  void send_frame(const Bytes& frame, int error_at = -1, const std::string& label = "");
  void send_wire(const Bytes& wire, const std::string& label);  // preamble and SFD included
  void hold_until_release(int domain) { hold_domain_ = domain; }
  void expect_frame(const Bytes& frame, const std::string& what, double deadline);
  void allow_bad_frames(double until) { bad_allowed_until_ = until; }
  bool line_idle() const { return !sending_ && line_.empty(); }
  size_t expected_left() const { return expected_.size(); }

  // protocol
  void submit(const std::vector<Operation>& operations);
  bool busy() const { return outstanding_.active || (!transaction_.done && pending_); }
  const Transaction& transaction() const { return transaction_; }
  void forget_session() { synchronized_ = false; }

  // A probe sends one datagram unchanged and keeps the reply that echoes it.
  void probe(const Bytes& payload, double timeout, int copies = 1);
  bool probing() const { return outstanding_.active && outstanding_.purpose == Purpose::probe; }
  bool probe_answered() const { return probe_answered_; }
  const Reply& probe_reply() const { return probe_reply_; }
  const std::vector<Reply>& probe_copies() const { return probe_copies_; }  // later replies that echo the probe
  const Bytes& last_datagram() const { return last_datagram_; }
  uint16_t session() const { return session_; }
  uint32_t last() const { return last_; }
  bool synchronized() const { return synchronized_; }
  void adopt_last(uint32_t last) { last_ = last; }  // after a probe that ran

  void finish();

  // counts for the end of the run
  uint64_t frames_sent = 0, frames_received = 0, replies = 0, stale_replies = 0, bad_frames = 0;
  uint64_t format_errors = 0, arp_replies = 0, echo_replies = 0, retransmissions = 0;
  double worst_round_trip = 0.0;

 private:
  enum class Purpose { resync, request, probe };
  struct Outstanding {
    bool active = false;
    Purpose purpose = Purpose::request;
    Bytes payload;
    uint16_t session = 0;
    uint32_t sequence = 0;
    bool resync = false;
    double sent = 0.0;
    double deadline = 0.0;
    double timeout = 0.0;
    int retransmissions = 0;
  };
  struct LineFrame {
    Bytes wire;
    int error_at;
    std::string label;
  };
  struct Expected {
    Bytes frame;
    std::string what;
    double deadline;
    double sent;
  };

  void byte_slot(double now);
  void send_datagram(Purpose purpose, const Bytes& payload, uint16_t session, uint32_t sequence, bool resync, double timeout);
  void send_request();
  void receive_frame(const Bytes& body, double start);
  void receive_reply(const Bytes& payload);
  void format_error(const std::string& what);
  void complete(bool ok);

  Bench* bench_;
  double quarter_;  // ps
  int64_t tick_ = 0;
  double now_ = 0.0;

  // receive line
  std::deque<LineFrame> line_;
  bool sending_ = false;
  LineFrame current_;
  size_t position_ = 0;
  int idle_bytes_ = 12;
  uint8_t byte_ = 0;
  bool valid_ = false, error_ = false;
  int hold_domain_ = -1;

  // transmit line
  bool in_frame_ = false;
  bool frame_error_ = false;
  Bytes frame_;
  double frame_start_ = 0.0, last_byte_ = -1.0, previous_end_ = -1.0;
  double bad_allowed_until_ = -1.0;
  std::deque<Expected> expected_;

  // protocol state
  bool synchronized_ = false;
  uint16_t session_ = 0;
  uint32_t last_ = 0;
  uint32_t resync_number_ = 0x52000000;
  Outstanding outstanding_;
  Transaction transaction_;
  bool pending_ = false;
  Bytes last_datagram_;
  bool probe_answered_ = false;
  Reply probe_reply_;
  std::vector<Reply> probe_copies_;
  Outstanding last_probe_;
};

}  // namespace otfb_tb
