// UDP gateway of the top-level bench

#include "udp_gateway.h"

#include <arpa/inet.h>
#include <fcntl.h>
#include <sys/socket.h>
#include <unistd.h>

#include <cerrno>
#include <chrono>
#include <csignal>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <stdexcept>

#include "bench.h"

namespace otfb_tb {

namespace {

volatile std::sig_atomic_t signal_seen = 0;

void on_signal(int number) { signal_seen = number; }

double wall_now() {
  return std::chrono::duration<double>(std::chrono::steady_clock::now().time_since_epoch()).count();
}

std::string text(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
std::string text(const char* fmt, ...) {
  char buffer[512];
  va_list args;
  va_start(args, fmt);
  std::vsnprintf(buffer, sizeof buffer, fmt, args);
  va_end(args);
  return buffer;
}

std::string peer(const sockaddr_in& address) {
  char name[INET_ADDRSTRLEN] = "?";
  inet_ntop(AF_INET, &address.sin_addr, name, sizeof name);
  return text("%s:%u", name, ntohs(address.sin_port));
}

// the largest UDP payload in a 1518-byte frame
constexpr size_t largest_payload = 1472;

}  // namespace

bool gateway_signalled() { return signal_seen != 0; }

UdpGateway::~UdpGateway() {
  if (socket_ >= 0) close(socket_);
}

void UdpGateway::open(const GatewaySetup& setup) {
  setup_ = setup;
  random_.seed(setup.seed);

  // bind a non-blocking socket on the loopback address
  socket_ = socket(AF_INET, SOCK_DGRAM, 0);
  if (socket_ < 0) throw std::runtime_error(text("gateway: socket: %s", std::strerror(errno)));
  fcntl(socket_, F_SETFL, fcntl(socket_, F_GETFL) | O_NONBLOCK);
  sockaddr_in address{};
  address.sin_family = AF_INET;
  address.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
  address.sin_port = htons(static_cast<uint16_t>(setup.port));
  if (bind(socket_, reinterpret_cast<sockaddr*>(&address), sizeof address) != 0)
    throw std::runtime_error(text("gateway: cannot bind 127.0.0.1 port %d: %s", setup.port, std::strerror(errno)));
  socklen_t length = sizeof address;
  getsockname(socket_, reinterpret_cast<sockaddr*>(&address), &length);
  port_ = ntohs(address.sin_port);

  // A signal ends serve mode like the stop datagram, so the checks still run.
  struct sigaction action {};
  action.sa_handler = on_signal;
  sigemptyset(&action.sa_mask);
  sigaction(SIGTERM, &action, nullptr);
  sigaction(SIGINT, &action, nullptr);

  std::printf("gateway: bound 127.0.0.1 port %d, poll every %.3f us, drop %.3f/%.3f, duplicate %.3f/%.3f "
              "(to the board/to the client), copies delayed by %.3f us, seed %llu\n",
              port_, setup.poll * 1e6, setup.drop_to_board, setup.drop_to_client, setup.duplicate_to_board,
              setup.duplicate_to_client, setup.duplicate_delay * 1e6, static_cast<unsigned long long>(setup.seed));
  std::fflush(stdout);
}

// ---------------------------------------------------------------- serve mode

void UdpGateway::start(double now) {
  serving_ = true;
  stop_ = false;
  serves_++;
  serve_start_ = now;
  next_poll_ = now;
  wall_start_ = wall_now();
  std::printf("gateway: serving on 127.0.0.1 port %d\n", port_);
  std::fflush(stdout);
}

void UdpGateway::end(double now, const std::string& why) {
  if (!serving_) return;
  serving_ = false;
  served_ += now - serve_start_;
  end_reason_ = why;
  bench_->note(text("gateway: serve mode ended by %s after %.3f us of simulated time and %.1f s of wall clock", why.c_str(),
                    (now - serve_start_) * 1e6, wall_now() - wall_start_));
}

bool UdpGateway::timed_out() const { return serving_ && wall_now() - wall_start_ > setup_.timeout; }

bool gateway_take_signal() {
  if (!signal_seen) return false;
  signal_seen = 0;
  return true;
}

// ---------------------------------------------------------------- datagrams

double UdpGateway::uniform() { return static_cast<double>(random_() >> 11) * 0x1.0p-53; }

void UdpGateway::tick(double now) {
  while (!delayed_.empty() && delayed_.front().due <= now) {
    Delayed d = delayed_.front();
    delayed_.pop_front();
    if (d.to_board)
      to_bridge(d.port, d.payload);
    else
      to_host(d.port, d.payload);
  }
  if (serving_ && now >= next_poll_) {
    next_poll_ += setup_.poll;
    poll(now);
  }
}

void UdpGateway::poll(double now) {
  static uint8_t buffer[65536];
  for (int k = 0; k < 64; k++) {
    sockaddr_in source{};
    socklen_t length = sizeof source;
    ssize_t size = recvfrom(socket_, buffer, sizeof buffer, 0, reinterpret_cast<sockaddr*>(&source), &length);
    if (size < 0) return;
    Bytes payload(buffer, buffer + size);

    // the runner's stop
    if (payload.size() == sizeof gateway_stop - 1 && std::memcmp(buffer, gateway_stop, payload.size()) == 0) {
      stops++;
      stop_ = true;
      bench_->note("gateway: stop datagram from " + peer(source));
      continue;
    }

    int index = client_for(source);
    to_board.received++;
    if (payload.size() > largest_payload) {
      oversize++;
      bench_->note(text("gateway: datagram of %zu bytes does not fit a frame, dropped", payload.size()));
      continue;
    }

    // inject the faults toward the board
    uint16_t port = clients_[index].port;
    if (uniform() < setup_.drop_to_board) {
      to_board.dropped++;
      continue;
    }
    to_bridge(port, payload);
    if (uniform() < setup_.duplicate_to_board) {
      to_board.duplicated++;
      if (setup_.duplicate_delay > 0.0)
        delayed_.push_back({now + setup_.duplicate_delay, true, port, payload});
      else
        to_bridge(port, payload);
    }
  }
}

int UdpGateway::client_for(const sockaddr_in& address) {
  for (size_t k = 0; k < clients_.size(); k++)
    if (clients_[k].address.sin_addr.s_addr == address.sin_addr.s_addr && clients_[k].address.sin_port == address.sin_port)
      return static_cast<int>(k);
  size_t index = clients_.size();
  if (index < gateway_clients) {
    clients_.push_back({address, static_cast<uint16_t>(gateway_first_port + index)});
  } else {
    index = reuse_++ % gateway_clients;
    clients_[index].address = address;
  }
  bench_->note(text("gateway: client %s sends from port %u of the bench's host", peer(address).c_str(), clients_[index].port));
  return static_cast<int>(index);
}

void UdpGateway::to_bridge(uint16_t port, const Bytes& payload) {
  to_board.sent++;
  bench_->host.send_frame(request_frame(payload, port), -1, "gateway");
}

bool UdpGateway::owns(uint16_t port) const {
  return port >= gateway_first_port && port < gateway_first_port + clients_.size();
}

void UdpGateway::reply(uint16_t port, const Bytes& payload, double now) {
  to_client.received++;
  if (uniform() < setup_.drop_to_client) {
    to_client.dropped++;
    return;
  }
  to_host(port, payload);
  if (uniform() < setup_.duplicate_to_client) {
    to_client.duplicated++;
    if (setup_.duplicate_delay > 0.0)
      delayed_.push_back({now + setup_.duplicate_delay, false, port, payload});
    else
      to_host(port, payload);
  }
}

void UdpGateway::to_host(uint16_t port, const Bytes& payload) {
  const Client& client = clients_[port - gateway_first_port];
  ssize_t sent = sendto(socket_, payload.data(), payload.size(), 0, reinterpret_cast<const sockaddr*>(&client.address),
                        sizeof client.address);
  if (sent == static_cast<ssize_t>(payload.size()))
    to_client.sent++;
  else
    bench_->note(text("gateway: reply to %s not sent: %s", peer(client.address).c_str(), std::strerror(errno)));
}

// ---------------------------------------------------------------- end of run

void UdpGateway::finish() {
  std::printf("gateway: to the board %llu datagrams, %llu dropped, %llu duplicated, %llu sent\n",
              (unsigned long long)to_board.received, (unsigned long long)to_board.dropped,
              (unsigned long long)to_board.duplicated, (unsigned long long)to_board.sent);
  std::printf("gateway: to the client %llu replies, %llu dropped, %llu duplicated, %llu sent\n",
              (unsigned long long)to_client.received, (unsigned long long)to_client.dropped,
              (unsigned long long)to_client.duplicated, (unsigned long long)to_client.sent);
  std::fflush(stdout);

  bool stopped = serves_ > 0 && !serving_ && (end_reason_ == "the stop datagram" || end_reason_ == "a signal");
  bench_->check(stopped && to_board.received > 0, "gateway served a client until its stop",
                text("%d serve periods, ended by %s, %zu clients, %llu datagrams from them, %llu too long, %zu copies "
                     "still delayed",
                     serves_, end_reason_.empty() ? "nothing" : end_reason_.c_str(), clients_.size(),
                     (unsigned long long)to_board.received, (unsigned long long)oversize, delayed_.size()));
}

}  // namespace otfb_tb
