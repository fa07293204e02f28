// UDP gateway of the top-level bench

#pragma once

#include <netinet/in.h>

#include <cstdint>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "ethernet.h"

namespace otfb_tb {

class Bench;

// datagram that ends serve mode, never forwarded
constexpr char gateway_stop[] = "otfb-gateway-stop";

// Source ports of the gateway on the bench's host, one per client address.
// Every run of a client program binds a new address, so the oldest port is
// given again once all are taken.
constexpr uint16_t gateway_first_port = 50124;
constexpr size_t gateway_clients = 1024;

struct GatewaySetup {
  int port = -1;                   // -1 without a gateway, 0 for a free port
  double poll = 1e-6;              // s of simulated time between polls of the socket
  double drop_to_board = 0.0;      // probabilities per datagram
  double drop_to_client = 0.0;
  double duplicate_to_board = 0.0;
  double duplicate_to_client = 0.0;
  double duplicate_delay = 0.0;    // s of simulated time, 0 sends the copy back to back
  uint64_t seed = 1;
  double timeout = 600.0;          // s of wall clock in serve mode
};

// What the injector did in one direction
struct GatewayCounts {
  uint64_t received = 0;    // datagrams that reached the gateway
  uint64_t dropped = 0;
  uint64_t duplicated = 0;
  uint64_t sent = 0;        // datagrams passed on, copies included
};

class UdpGateway {
 public:
  explicit UdpGateway(Bench* bench) : bench_(bench) {}
  ~UdpGateway();

  void open(const GatewaySetup& setup);
  bool configured() const { return socket_ >= 0; }
  int port() const { return port_; }

  // serve mode, between the scenario's serve action and the stop
  void start(double now);
  void end(double now, const std::string& why);
  bool serving() const { return serving_; }
  bool stop_requested() const { return stop_; }
  bool timed_out() const;
  double served_time(double now) const { return served_ + (serving_ ? now - serve_start_ : 0.0); }

  // every byte slot of the host's line
  void tick(double now);

  // a reply frame from the bridge to one of the gateway's ports
  bool owns(uint16_t port) const;
  void reply(uint16_t port, const Bytes& payload, double now);

  void finish();

  GatewayCounts to_board, to_client;
  uint64_t oversize = 0, unknown_port = 0, stops = 0;

 private:
  struct Client {
    sockaddr_in address;
    uint16_t port;
  };
  struct Delayed {
    double due;
    bool to_board;
    uint16_t port;
    Bytes payload;
  };

  void poll(double now);
  void to_bridge(uint16_t port, const Bytes& payload);
  void to_host(uint16_t port, const Bytes& payload);
  int client_for(const sockaddr_in& address);
  double uniform();

  Bench* bench_;
  GatewaySetup setup_;
  int socket_ = -1;
  int port_ = 0;
  std::mt19937_64 random_;
  std::vector<Client> clients_;
  size_t reuse_ = 0;
  std::deque<Delayed> delayed_;
  bool serving_ = false, stop_ = false;
  double serve_start_ = 0.0, served_ = 0.0, next_poll_ = 0.0;
  double wall_start_ = 0.0;
  int serves_ = 0;
  std::string end_reason_;
};

// SIGTERM or SIGINT, caught once a gateway is open
bool gateway_signalled();
bool gateway_take_signal();

}  // namespace otfb_tb
