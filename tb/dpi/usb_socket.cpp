// ============================================================================
// usb_socket.cpp : socket link between the host program and the USB model
// ============================================================================

#include <cerrno>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include <poll.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

namespace {

int listener   = -1;
int connection = -1;
int wait_ms    = 300000;
uint64_t last_ps = 0;
std::string socket_path;
std::vector<uint8_t> written;
std::vector<uint8_t> answer;

// ---------------------------------------------------------------- socket input and output
bool receive_exactly(void* data, size_t count) {
  uint8_t* cursor = static_cast<uint8_t*>(data);
  while (count > 0) {
    pollfd ready = {connection, POLLIN, 0};
    int events = poll(&ready, 1, wait_ms);
    if (events < 0 && errno == EINTR)
      continue;
    if (events <= 0) {
      std::fprintf(stderr, "usb_socket: no bytes from the host program for %d s\n", wait_ms / 1000);
      return false;
    }
    ssize_t got = recv(connection, cursor, count, 0);
    if (got < 0 && errno == EINTR)
      continue;
    if (got <= 0)
      return false;
    cursor += got;
    count -= static_cast<size_t>(got);
  }
  return true;
}

// The program may have gone, so a send never raises SIGPIPE.
bool send_all(const uint8_t* data, size_t count) {
  while (count > 0) {
    ssize_t sent = send(connection, data, count, MSG_NOSIGNAL);
    if (sent < 0 && errno == EINTR)
      continue;
    if (sent <= 0)
      return false;
    data += sent;
    count -= static_cast<size_t>(sent);
  }
  return true;
}

void put_le(std::vector<uint8_t>& out, uint64_t value, int bytes) {
  for (int i = 0; i < bytes; i++)
    out.push_back(static_cast<uint8_t>(value >> (8 * i)));
}

void drop_connection() {
  if (connection >= 0)
    close(connection);
  connection = -1;
}

void end_link(uint64_t now_ps) {
  if (connection < 0)
    return;
  std::vector<uint8_t> message = {'E'};
  put_le(message, now_ps, 8);
  send_all(message.data(), message.size());
  drop_connection();
}

// A run that stops without its final blocks still tells the program.
struct Closer {
  ~Closer() {
    end_link(last_ps);
    if (listener >= 0) {
      close(listener);
      unlink(socket_path.c_str());
    }
  }
} closer;

}  // namespace

// ---------------------------------------------------------------- DPI
extern "C" int usb_socket_listen(const char* path, int wait_s) {
  sockaddr_un address = {};
  if (std::strlen(path) >= sizeof(address.sun_path)) {
    std::fprintf(stderr, "usb_socket: path %s too long\n", path);
    return -1;
  }
  wait_ms = wait_s * 1000;
  socket_path = path;
  unlink(path);
  listener = socket(AF_UNIX, SOCK_STREAM, 0);
  if (listener < 0)
    return -1;
  address.sun_family = AF_UNIX;
  std::strcpy(address.sun_path, path);
  if (bind(listener, reinterpret_cast<sockaddr*>(&address), sizeof(address)) != 0 || listen(listener, 1) != 0) {
    std::fprintf(stderr, "usb_socket: cannot listen on %s: %s\n", path, std::strerror(errno));
    close(listener);
    listener = -1;
    return -1;
  }
  return 0;
}

extern "C" int usb_socket_accept() {
  if (listener < 0)
    return -1;
  pollfd ready = {listener, POLLIN, 0};
  int events;
  do
    events = poll(&ready, 1, wait_ms);
  while (events < 0 && errno == EINTR);
  if (events <= 0) {
    std::fprintf(stderr, "usb_socket: no host program connected within %d s\n", wait_ms / 1000);
    return -1;
  }
  connection = accept(listener, nullptr, nullptr);
  return connection >= 0 ? 0 : -1;
}

// Next command: 'W' with its bytes kept for usb_socket_byte, 'R' with its
// limit and time-out, 'Q', or 0 when the program has gone.
extern "C" int usb_socket_command(int* length, int64_t* timeout_ps) {
  *length = 0;
  *timeout_ps = 0;
  if (connection < 0)
    return 0;
  uint8_t kind;
  if (!receive_exactly(&kind, 1)) {
    drop_connection();
    return 0;
  }
  if (kind == 'W') {
    uint8_t header[4];
    if (!receive_exactly(header, 4)) {
      drop_connection();
      return 0;
    }
    uint32_t count = header[0] | header[1] << 8 | header[2] << 16 | static_cast<uint32_t>(header[3]) << 24;
    written.resize(count);
    if (count > 0 && !receive_exactly(written.data(), count)) {
      drop_connection();
      return 0;
    }
    *length = static_cast<int>(count);
    return 'W';
  }
  if (kind == 'R') {
    uint8_t header[12];
    if (!receive_exactly(header, 12)) {
      drop_connection();
      return 0;
    }
    uint32_t limit = 0;
    uint64_t timeout = 0;
    for (int i = 0; i < 4; i++)
      limit |= static_cast<uint32_t>(header[i]) << (8 * i);
    for (int i = 0; i < 8; i++)
      timeout |= static_cast<uint64_t>(header[4 + i]) << (8 * i);
    *length = static_cast<int>(limit > 0x7FFFFFFF ? 0x7FFFFFFF : limit);
    *timeout_ps = static_cast<int64_t>(timeout > INT64_MAX ? INT64_MAX : timeout);
    return 'R';
  }
  if (kind == 'Q') {
    drop_connection();
    return 'Q';
  }
  std::fprintf(stderr, "usb_socket: unknown command byte 0x%02X\n", kind);
  drop_connection();
  return '?';
}

extern "C" int usb_socket_byte(int index) {
  return index >= 0 && index < static_cast<int>(written.size()) ? written[index] : 0;
}

extern "C" void usb_socket_put(int value) {
  answer.push_back(static_cast<uint8_t>(value));
}

extern "C" int usb_socket_send(int64_t now_ps) {
  last_ps = static_cast<uint64_t>(now_ps);
  std::vector<uint8_t> message = {'D'};
  put_le(message, static_cast<uint64_t>(now_ps), 8);
  put_le(message, answer.size(), 4);
  message.insert(message.end(), answer.begin(), answer.end());
  answer.clear();
  if (connection < 0 || !send_all(message.data(), message.size())) {
    drop_connection();
    return -1;
  }
  return 0;
}

extern "C" void usb_socket_end(int64_t now_ps) {
  end_link(static_cast<uint64_t>(now_ps));
}
