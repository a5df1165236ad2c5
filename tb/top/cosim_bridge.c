#include <arpa/inet.h>
#include <errno.h>
#include <fcntl.h>
#include <netinet/in.h>
#include <stdint.h>
#include <stdio.h>
#include <string.h>
#include <sys/socket.h>
#include <unistd.h>

// Verilator compiles this file as C++, and the DPI names must stay unmangled.
#ifdef __cplusplus
extern "C" {
#endif

#define DATAGRAM_BYTES 2048
#define PEERS 16

static int data_socket = -1;
static int control_socket = -1;
static int bound_port[2];

static unsigned char received[DATAGRAM_BYTES];
static unsigned char outgoing[DATAGRAM_BYTES];
static char command[256];

// Each session answers to the address that last sent a request of it, so a
// second program on another port gets its own responses.
static struct {
  uint32_t session;
  struct sockaddr_in address;
  int used;
} peers[PEERS];
static int next_peer = 0;

static uint32_t session_of(const unsigned char *bytes) {
  return (uint32_t)bytes[0] << 24 | (uint32_t)bytes[1] << 16 | (uint32_t)bytes[2] << 8 | bytes[3];
}

static int open_socket(int port, int which) {
  struct sockaddr_in address;
  socklen_t length = sizeof(address);
  int handle = socket(AF_INET, SOCK_DGRAM, 0);
  if (handle < 0) return -1;
  memset(&address, 0, sizeof(address));
  address.sin_family = AF_INET;
  address.sin_port = htons((uint16_t)port);
  address.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
  if (bind(handle, (struct sockaddr *)&address, sizeof(address)) != 0 ||
      getsockname(handle, (struct sockaddr *)&address, &length) != 0 ||
      fcntl(handle, F_SETFL, O_NONBLOCK) != 0) {
    close(handle);
    return -1;
  }
  bound_port[which] = ntohs(address.sin_port);
  return handle;
}

// Port 0 takes a free port, which cosim_port then tells.
int cosim_open(int data_port, int control_port) {
  data_socket = open_socket(data_port, 0);
  control_socket = open_socket(control_port, 1);
  if (data_socket < 0 || control_socket < 0) {
    perror("cosim_open");
    return -1;
  }
  return 0;
}

int cosim_port(int which) { return bound_port[which ? 1 : 0]; }

// Length of the next request datagram, 0 when none waits.
int cosim_receive(void) {
  struct sockaddr_in sender;
  socklen_t length = sizeof(sender);
  ssize_t count = recvfrom(data_socket, received, sizeof(received), 0, (struct sockaddr *)&sender, &length);
  if (count < 0) return (errno == EAGAIN || errno == EWOULDBLOCK) ? 0 : -1;
  if (count >= 4) {
    uint32_t session = session_of(received);
    int slot = -1;
    for (int i = 0; i < PEERS; i++)
      if (peers[i].used && peers[i].session == session) slot = i;
    if (slot < 0) {
      slot = next_peer;
      next_peer = (next_peer + 1) % PEERS;
    }
    peers[slot].session = session;
    peers[slot].address = sender;
    peers[slot].used = 1;
  }
  return (int)count;
}

int cosim_received_byte(int index) {
  return index >= 0 && index < DATAGRAM_BYTES ? received[index] : 0;
}

void cosim_put_byte(int index, int value) {
  if (index >= 0 && index < DATAGRAM_BYTES) outgoing[index] = (unsigned char)value;
}

// Sends the outgoing bytes to the sender of the response's session. Returns 0,
// or -1 when no request of that session was seen or the send failed.
int cosim_send(int length) {
  if (length < 4 || length > DATAGRAM_BYTES) return -1;
  uint32_t session = session_of(outgoing);
  for (int i = 0; i < PEERS; i++) {
    if (peers[i].used && peers[i].session == session) {
      ssize_t sent = sendto(data_socket, outgoing, (size_t)length, 0, (struct sockaddr *)&peers[i].address,
                            sizeof(peers[i].address));
      return sent == length ? 0 : -1;
    }
  }
  return -1;
}

// One line of the driver, "" when none waits.
const char *cosim_command(void) {
  ssize_t count = recv(control_socket, command, sizeof(command) - 1, 0);
  if (count <= 0) return "";
  command[count] = '\0';
  while (count > 0 && (command[count - 1] == '\n' || command[count - 1] == '\r')) command[--count] = '\0';
  return command;
}

void cosim_close(void) {
  if (data_socket >= 0) close(data_socket);
  if (control_socket >= 0) close(control_socket);
  data_socket = control_socket = -1;
}

#ifdef __cplusplus
}
#endif
