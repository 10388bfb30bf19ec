#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <iostream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "svdpi.h"
#include "verilated.h"
#ifdef TB_COVERAGE
#include "verilated_cov.h"
#endif

typedef uint64_t ps_t;
static const ps_t NEVER = ~ps_t(0);

static VerilatedContext* context_p;
static Vtb_top* top;
static FILE* dispatch_file;
static FILE* tx_file;
static FILE* rx_file;
static FILE* error_file;
static FILE* event_file;
static FILE* cycle_file;
static FILE* counter_file;
static long error_count;

static void error(const char* format, ...) __attribute__((format(printf, 1, 2)));
static void error(const char* format, ...) {
  va_list args;
  va_start(args, format);
  fprintf(error_file, "%llu ", (unsigned long long)context_p->time());
  vfprintf(error_file, format, args);
  fprintf(error_file, "\n");
  va_end(args);
  error_count++;
}

static uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (0xEDB88320 & -(crc & 1));
  }
  return ~crc;
}

static std::vector<uint8_t> from_hex(const std::string& text) {
  std::vector<uint8_t> bytes;
  for (size_t i = 0; i + 1 < text.size(); i += 2)
    bytes.push_back((uint8_t)std::stoi(text.substr(i, 2), nullptr, 16));
  return bytes;
}

static std::string to_hex(const std::vector<uint8_t>& bytes) {
  static const char* digits = "0123456789abcdef";
  std::string text;
  text.reserve(bytes.size() * 2);
  for (uint8_t b : bytes) {
    text += digits[b >> 4];
    text += digits[b & 15];
  }
  return text;
}

// dpi probes from tb_top

extern "C" void tb_dispatch(int port, int length, int domain, int seq, int head, int path,
                            int out_port, int rule, int error_flag, int no_match, int generation,
                            long long engines, int flags) {
  fprintf(dispatch_file, "%llu %d %d %d %d %d %d %d %d %d %d %d %llx %d\n",
          (unsigned long long)context_p->time(), port, length, domain, seq, head, path, out_port,
          rule, error_flag, no_match, generation, (unsigned long long)engines, flags);
}

extern "C" void tb_error(const char* what) {
  error("%s", what);
  fflush(error_file);
}

extern "C" void tb_event(int kind, int a, int b) {
  fprintf(event_file, "%llu %d %d %d\n", (unsigned long long)context_p->time(), kind, a, b);
}

extern "C" void tb_counter(int rule, long long packets, long long bytes) {
  if (counter_file) fprintf(counter_file, "%d %lld %lld\n", rule, packets, bytes);
}

extern "C" void tb_cycle(const char* line) {
  fputs(line, cycle_file);
  fputc('\n', cycle_file);
}

// clock with a frequency offset that moves linearly from one value to another

struct Drift {
  double nominal = 8000.0;
  double ppm_start = 0, ppm_end = 0;
  double ramp = 1e9;

  double half(double now) const {
    double share = now >= ramp ? 1.0 : now / ramp;
    double ppm = ppm_start + (ppm_end - ppm_start) * share;
    return nominal / (1.0 + ppm * 1e-6) / 2.0;
  }
};

// receive side of one PHY: RGMII with the clock delayed inside the PHY, so every
// data change sits midway between two clock edges

struct Frame {
  ps_t not_before;
  int error_at;
  std::vector<uint8_t> bytes;
  long index;
};

struct PhyRx {
  int port = 0;
  Drift drift;
  double edge = 0;
  int phase = 0;
  bool running = true;
  bool link = true;
  int down_for = 0;
  int cut_pending = 0;
  size_t cut_at = 30;
  bool clock_level = false;
  std::deque<Frame> queue;
  Frame current;
  bool in_frame = false;
  size_t position = 0;
  int gap = 0;
  uint8_t byte = 0;
  bool dv = false, er = false;
  ps_t frame_start = 0;
  // a frame aimed at the first cycle after a reset point releases
  int aim_point = -1;
  bool aim_hold = false, aim_go = false;
  long rising_edges = 0, release_edge = 0;
  // in-band status while the link is up: link, 1000 Mb/s, full duplex
  int inband = 0xD;
  // the MAC cuts a frame unless the status after it reports link up at 1000 Mb/s
  // full duplex, so a frame's outcome waits for the byte after it
  bool end_pending = false;
  ps_t end_time = 0;

  ps_t next_time() const {
    if (!running) return NEVER;
    double quarter = drift.half(edge) / 2.0;
    return (ps_t)llround(phase == 0 || phase == 2 ? edge - quarter : edge);
  }

  void status_byte() {
    dv = false;
    er = false;
    byte = link && down_for == 0 ? inband * 0x11 : 0x00;
    if (down_for > 0) down_for--;
  }

  void end_frame(bool good) {
    end_pending = false;
    fprintf(rx_file, "%d %ld %llu %llu %s\n", port, current.index,
            (unsigned long long)frame_start, (unsigned long long)end_time, good ? "ok" : "cut");
  }

  void next_byte(ps_t now) {
    bool ending = end_pending;
    produce_byte(now);
    if (ending && end_pending) end_frame((byte & 15) == 0xD);
  }

  void produce_byte(ps_t now) {
    // a loss asked for in mid-frame strikes 30 bytes into the next frame, preamble included,
    // or the given number of bytes after its SFD
    if (cut_pending && in_frame && position == cut_at) {
      int kind = cut_pending;
      cut_pending = 0;
      drop_link(now);
      if (kind == 2) {
        running = false;
        link = true;
        top->rxc &= ~(1 << port);
        status_byte();
        return;
      }
    }
    if (aim_go) {
      aim_go = false;
      aim_hold = false;
      if (in_frame || queue.empty() || rising_edges != release_edge) {
        error("port %d: frame aimed at reset point %d missed the first cycle", port, aim_point);
      } else {
        tb_event(43, aim_point, port);
        aim_point = -1;
        gap = 0;
        down_for = 0;
        start_frame(now);
        return;
      }
      aim_point = -1;
    }
    if (in_frame) {
      size_t at = position++;
      byte = current.bytes[at];
      dv = true;
      er = current.error_at >= 0 && (size_t)current.error_at + 8 == at;
      if (position == current.bytes.size()) {
        in_frame = false;
        gap = 12;
        end_pending = true;
        end_time = now;
      }
      return;
    }
    if (gap > 0) {
      gap--;
      status_byte();
      return;
    }
    if (link && down_for == 0 && !aim_hold && !queue.empty() && queue.front().not_before <= now) {
      start_frame(now);
      return;
    }
    status_byte();
  }

  void start_frame(ps_t now) {
    if (end_pending) end_frame(true);
    current = queue.front();
    queue.pop_front();
    std::vector<uint8_t> wire(7, 0x55);
    wire.push_back(0xD5);
    wire.insert(wire.end(), current.bytes.begin(), current.bytes.end());
    current.bytes = wire;
    in_frame = true;
    position = 0;
    frame_start = now;
    produce_byte(now);
  }

  void drop_link(ps_t now) {
    link = false;
    if (in_frame) {
      in_frame = false;
      gap = 12;
      fprintf(rx_file, "%d %ld %llu %llu cut\n", port, current.index,
              (unsigned long long)frame_start, (unsigned long long)now);
    }
  }

  // returns true when a clock edge was driven
  bool fire(ps_t now) {
    bool edge_now = phase == 1 || phase == 3;
    if (phase == 0) {
      next_byte(now);
      set_data(byte & 15, dv);
    } else if (phase == 2) {
      set_data(byte >> 4, dv ^ er);
    } else {
      clock_level = phase == 1;
      if (clock_level) rising_edges++;
      if (clock_level) top->rxc |= 1 << port;
      else top->rxc &= ~(1 << port);
      edge += drift.half(edge);
    }
    phase = (phase + 1) & 3;
    return edge_now;
  }

  void set_data(int nibble, bool control) {
    top->rxd = (top->rxd & ~(0xF << (4 * port))) | (nibble << (4 * port));
    if (control) top->rx_ctl |= 1 << port;
    else top->rx_ctl &= ~(1 << port);
  }
};

// transmit side of one PHY: both TXC edges, with the data sampled after the PHY's
// internal delay, which is after the eval of the edge in a zero-delay model

struct PhyTx {
  int port = 0;
  bool last_clock = false;
  int low_nibble = 0;
  bool enable = false;
  bool in_frame = false;
  long idle = 1000;
  std::vector<uint8_t> bytes;
  ps_t start = 0;
  long frames = 0;

  void sample(ps_t now) {
    bool clock = (top->txc >> port) & 1;
    if (clock == last_clock) return;
    last_clock = clock;
    int nibble = (top->txd >> (4 * port)) & 15;
    bool control = (top->tx_ctl >> port) & 1;
    if (clock) {
      low_nibble = nibble;
      enable = control;
      return;
    }
    bool error_bit = enable ^ control;
    if (error_bit) error("tx port %d TX_ER with TX_EN %d", port, enable);
    if (enable) {
      if (!in_frame) {
        if (idle < 12 && frames > 0) error("tx port %d gap of %ld bytes", port, idle);
        in_frame = true;
        bytes.clear();
        start = now;
      }
      bytes.push_back((uint8_t)(low_nibble | nibble << 4));
      idle = 0;
    } else {
      if (in_frame) finish();
      idle++;
    }
  }

  void finish() {
    in_frame = false;
    frames++;
    size_t preamble = 0;
    while (preamble < bytes.size() && bytes[preamble] == 0x55) preamble++;
    if (preamble != 7 || preamble >= bytes.size() || bytes[preamble] != 0xD5) {
      error("tx port %d bad preamble (%zu bytes of 0x55)", port, preamble);
      fprintf(tx_file, "%d %llu bad %s\n", port, (unsigned long long)start, to_hex(bytes).c_str());
      return;
    }
    std::vector<uint8_t> frame(bytes.begin() + preamble + 1, bytes.end());
    bool good = frame.size() >= 8;
    if (good) {
      uint32_t fcs = crc32(frame.data(), frame.size() - 4);
      uint32_t seen = frame[frame.size() - 4] | frame[frame.size() - 3] << 8 |
                      frame[frame.size() - 2] << 16 | (uint32_t)frame[frame.size() - 1] << 24;
      good = fcs == seen;
    }
    if (!good) error("tx port %d bad FCS, %zu bytes", port, frame.size());
    fprintf(tx_file, "%d %llu %s %s\n", port, (unsigned long long)start, good ? "ok" : "fcs",
            to_hex(frame).c_str());
  }
};

// FT232H-style chip in synchronous 245 FIFO mode; outputs change 5 ns after CLKOUT rises

struct UsbChip {
  Drift drift;
  double edge = 0;
  int phase = 0;
  std::deque<uint8_t> to_device;
  std::vector<uint8_t> to_host;
  bool rxf_n = true, txe_n = true, drive = false;
  std::mt19937 random{1};
  double read_gap = 0, write_gap = 0;
  int read_hold = 0, write_hold = 0;
  // bytes to the device aimed at the first cycle after a reset point releases: those queued
  // when the aim was armed go out first, and the rest wait for the release
  int aim_point = -1;
  size_t aim_after = 0;
  bool aim_hold = false, aim_go = false;
  // one byte lost in each direction after the given number of bytes has passed
  long drop_to_device = -1, drop_to_host = -1;

  ps_t next_time() const {
    double offset = phase == 1 ? 5000.0 : 0.0;
    return (ps_t)llround(edge + offset);
  }

  bool fire(ps_t now) {
    (void)now;
    if (phase == 0) {
      bool rd_n = top->usb_rd_n, wr_n = top->usb_wr_n, oe_n = top->usb_oe_n;
      if (!rd_n && oe_n) error("usb RD# low with OE# high");
      if (!rd_n && !oe_n && !rxf_n) {
        if (to_device.empty()) error("usb read of an empty FIFO");
        else to_device.pop_front();
        if (aim_point >= 0 && aim_after > 0) aim_after--;
        if (drop_to_device > 0) drop_to_device--;
      }
      if (!wr_n && !txe_n) {
        if (drop_to_host == 0) {
          tb_event(44, 0, top->usb_d_seen);
          drop_to_host = -1;
        } else {
          to_host.push_back(top->usb_d_seen);
          if (drop_to_host > 0) drop_to_host--;
        }
      }
      top->usb_clkout = 1;
      phase = 1;
      return true;
    }
    if (phase == 1) {
      std::uniform_real_distribution<double> uniform(0.0, 1.0);
      if (read_hold > 0) read_hold--;
      else if (read_gap > 0 && uniform(random) < read_gap) read_hold = 1 + (random() % 8);
      if (write_hold > 0) write_hold--;
      else if (write_gap > 0 && uniform(random) < write_gap) write_hold = 1 + (random() % 8);
      if (aim_go) {
        aim_go = false;
        aim_hold = false;
        read_hold = 0;
        if (to_device.empty()) error("usb: bytes aimed at reset point %d missing", aim_point);
        else tb_event(43, aim_point, 4);
        aim_point = -1;
      }
      if (drop_to_device == 0 && !to_device.empty()) {
        tb_event(44, 1, to_device.front());
        to_device.pop_front();
        if (aim_point >= 0 && aim_after > 0) aim_after--;
        drop_to_device = -1;
      }
      bool held = aim_point >= 0 && aim_after == 0;
      rxf_n = to_device.empty() || read_hold > 0 || held;
      txe_n = to_host.size() >= 65536 || write_hold > 0;
      drive = !top->usb_oe_n;
      top->usb_rxf_n = rxf_n;
      top->usb_txe_n = txe_n;
      top->chip_d = to_device.empty() ? 0 : to_device.front();
      top->chip_d_oe = drive;
      edge += drift.half(edge);
      phase = 2;
      return true;
    }
    top->usb_clkout = 0;
    edge += drift.half(edge);
    phase = 0;
    return true;
  }
};

struct Oscillator {
  Drift drift;
  double edge = 0;
  bool level = false;

  ps_t next_time() const { return (ps_t)llround(edge); }

  bool fire(ps_t) {
    level = !level;
    top->osc_25m = level;
    edge += drift.half(edge);
    return true;
  }
};

static PhyRx rx[4];
static PhyTx tx[4];
static UsbChip usb;
static Oscillator osc;
static long frame_index;

static long core_cycles;
static bool core_last;

// a point going into reset holds the aimed frame or bytes, and a frame then on the wire is
// cut so that the wire is idle when the point releases; the release starts them
extern "C" void tb_reset_edge(int point, int level) {
  for (auto& phy : rx) {
    if (phy.aim_point != point) continue;
    if (!level) {
      phy.aim_hold = true;
      if (phy.in_frame) phy.drop_link(context_p->time());
      phy.link = true;
    } else if (phy.aim_hold) {
      phy.aim_go = true;
      phy.release_edge = phy.rising_edges;
    }
  }
  if (usb.aim_point == point) {
    if (!level) usb.aim_hold = true;
    else if (usb.aim_hold && usb.aim_after == 0) usb.aim_go = true;
    else if (usb.aim_hold) error("usb: reset point %d released before the earlier bytes left", point);
  }
}

static void after_eval(ps_t now) {
  if (top->core_clk_seen && !core_last) core_cycles++;
  core_last = top->core_clk_seen;
  for (auto& port : tx) port.sample(now);
  if (top->fpga_d_oe && usb.drive) error("usb bus driven by both sides");
}

static void run_until(ps_t stop) {
  while (!context_p->gotFinish()) {
    ps_t design = top->eventsPending() ? top->nextTimeSlot() : NEVER;
    ps_t next = design;
    for (auto& port : rx) next = std::min(next, port.next_time());
    next = std::min(next, usb.next_time());
    next = std::min(next, osc.next_time());
    if (next > stop) {
      context_p->time(stop);
      return;
    }
    context_p->time(next);
    bool eval = next == design;
    for (auto& port : rx)
      if (port.next_time() == next) eval |= port.fire(next);
    if (usb.next_time() == next) eval |= usb.fire(next);
    if (osc.next_time() == next) eval |= osc.fire(next);
    if (eval) {
      top->eval();
      after_eval(next);
    }
  }
}

static void add_frame(std::istringstream& in) {
  int port, error_at;
  unsigned long long not_before;
  std::string hex;
  in >> port >> not_before >> error_at >> hex;
  rx[port & 3].queue.push_back(Frame{not_before, error_at, from_hex(hex), frame_index++});
}

// a frame whose end waits for the next status byte takes the status the PHY sends now
static void settle_rx() {
  for (auto& phy : rx)
    if (phy.end_pending) phy.end_frame(phy.link && phy.down_for == 0 && phy.inband == 0xD);
}

static void flush_files() {
  fflush(dispatch_file);
  fflush(tx_file);
  fflush(rx_file);
  fflush(error_file);
  fflush(event_file);
  fflush(cycle_file);
  if (counter_file) fflush(counter_file);
}

int main(int argc, char** argv) {
  std::string out = ".";
  for (int i = 1; i + 1 < argc; i++)
    if (!strcmp(argv[i], "--out")) out = argv[i + 1];

  context_p = new VerilatedContext;
  context_p->commandArgs(argc, argv);
  context_p->timeunit(-12);
  context_p->timeprecision(-12);
  top = new Vtb_top{context_p};

  dispatch_file = fopen((out + "/dispatch.txt").c_str(), "w");
  tx_file = fopen((out + "/tx.txt").c_str(), "w");
  rx_file = fopen((out + "/rx.txt").c_str(), "w");
  error_file = fopen((out + "/errors.txt").c_str(), "w");
  event_file = fopen((out + "/events.txt").c_str(), "w");
  cycle_file = fopen((out + "/cycles.txt").c_str(), "w");

  osc.drift.nominal = 40000.0;
  osc.edge = 1000;
  usb.drift.nominal = 1e6 / 60.0;
  usb.edge = 3000;
  for (int p = 0; p < 4; p++) {
    rx[p].port = p;
    rx[p].edge = 2000 + 1700 * p;
    tx[p].port = p;
  }
  top->button_n = 1;
  top->usb_rxf_n = 1;
  top->usb_txe_n = 1;
  top->rxd = 0xDDDD;
  top->eval();

  std::string line;
  while (std::getline(std::cin, line)) {
    std::istringstream in(line);
    std::string command;
    in >> command;
    if (command == "run") {
      unsigned long long stop;
      in >> stop;
      run_until(stop);
      flush_files();
      std::string bytes = to_hex(usb.to_host);
      usb.to_host.clear();
      printf("ok %llu %ld %s\n", (unsigned long long)context_p->time(), error_count,
             bytes.empty() ? "-" : bytes.c_str());
    } else if (command == "usb") {
      std::string hex;
      in >> hex;
      for (uint8_t b : from_hex(hex)) usb.to_device.push_back(b);
      printf("ok\n");
    } else if (command == "frame") {
      add_frame(in);
      printf("ok\n");
    } else if (command == "load") {
      std::string path;
      in >> path;
      FILE* file = fopen(path.c_str(), "r");
      if (!file) {
        printf("error cannot open %s\n", path.c_str());
      } else {
        std::string text;
        char buffer[65536];
        size_t got;
        while ((got = fread(buffer, 1, sizeof buffer, file)) > 0) text.append(buffer, got);
        fclose(file);
        std::istringstream lines(text);
        long count = 0;
        while (std::getline(lines, line)) {
          std::istringstream frame_line(line);
          std::string word;
          frame_line >> word;
          if (word == "frame") {
            add_frame(frame_line);
            count++;
          }
        }
        printf("ok %ld\n", count);
      }
    } else if (command == "ppm") {
      std::string which;
      double start, end, ramp;
      in >> which >> start >> end >> ramp;
      Drift* drift = which == "osc" ? &osc.drift : which == "usb" ? &usb.drift
                                                                   : &rx[std::stoi(which) & 3].drift;
      drift->ppm_start = start;
      drift->ppm_end = end;
      drift->ramp = ramp;
      printf("ok\n");
    } else if (command == "phase") {
      int port;
      double edge;
      in >> port >> edge;
      rx[port & 3].edge = std::max(edge, (double)context_p->time() + 2000.0);
      rx[port & 3].phase = 0;
      printf("ok\n");
    } else if (command == "usbgap") {
      in >> usb.read_gap >> usb.write_gap;
      printf("ok\n");
    } else if (command == "usbhold") {
      // one more than asked, since the count drops once before the flags are set
      int empty = 0, full = 0;
      in >> empty >> full;
      if (empty > 0) usb.read_hold = std::max(usb.read_hold, empty + 1);
      if (full > 0) usb.write_hold = std::max(usb.write_hold, full + 1);
      tb_event(46, empty, full);
      printf("ok\n");
    } else if (command == "link") {
      int port, up;
      in >> port >> up;
      if (up) rx[port & 3].link = true;
      else rx[port & 3].drop_link(context_p->time());
      printf("ok\n");
    } else if (command == "cut") {
      int port;
      long after_sfd;
      std::string kind;
      in >> port >> kind;
      if (!(in >> after_sfd)) after_sfd = 0;
      rx[port & 3].cut_pending = kind == "clock" ? 2 : 1;
      rx[port & 3].cut_at = after_sfd > 0 ? 8 + (size_t)after_sfd : 30;
      printf("ok\n");
    } else if (command == "clock") {
      int port, on, down;
      in >> port >> on;
      if (!(in >> down)) down = 16;
      PhyRx& phy = rx[port & 3];
      if (!on) {
        phy.running = false;
        top->rxc &= ~(1 << port);
        phy.drop_link(context_p->time());
        phy.link = true;
      } else if (!phy.running) {
        // a PHY whose clock comes back reports link down for a while first, unless told
        // that its link stayed up
        phy.running = true;
        phy.down_for = std::max(down, 0);
        phy.phase = 0;
        phy.edge = context_p->time() + 4000;
      }
      printf("ok\n");
    } else if (command == "arm") {
      // arm frame P POINT, or arm usb POINT
      std::string what;
      int first, second = -1;
      in >> what >> first >> second;
      if (what == "frame" && second >= 0) {
        rx[first & 3].aim_point = second;
        rx[first & 3].aim_hold = false;
        rx[first & 3].aim_go = false;
        printf("ok\n");
      } else if (what == "usb") {
        usb.aim_point = first;
        usb.aim_after = usb.to_device.size();
        usb.aim_hold = false;
        usb.aim_go = false;
        printf("ok\n");
      } else {
        printf("error arm %s\n", what.c_str());
      }
    } else if (command == "button") {
      int level;
      in >> level;
      top->button_n = level;
      printf("ok\n");
    } else if (command == "status") {
      printf("status %llu", (unsigned long long)context_p->time());
      for (auto& port : rx) printf(" %zu", port.queue.size() + (port.in_frame ? 1 : 0));
      for (auto& port : tx) printf(" %ld", port.frames);
      printf(" %zu %ld core %ld led %x cells %d %d\n", usb.to_device.size(), error_count,
             core_cycles, top->led, top->cells_free, top->cells_in_flight);
    } else if (command == "usbdrop") {
      std::string direction;
      long count = -1;
      in >> direction >> count;
      if (count < 0 || (direction != "tohost" && direction != "todevice")) {
        printf("error usbdrop %s\n", direction.c_str());
      } else {
        (direction == "tohost" ? usb.drop_to_host : usb.drop_to_device) = count;
        printf("ok\n");
      }
    } else if (command == "inband") {
      int port = -1;
      std::string value;
      in >> port >> value;
      int nibble = value.empty() ? -1 : (int)std::strtol(value.c_str(), nullptr, 0);
      if (port < 0 || port > 3 || nibble < 0 || nibble > 15) {
        printf("error inband %d %s\n", port, value.c_str());
      } else {
        rx[port].inband = nibble;
        printf("ok\n");
      }
    } else if (command == "counters" || command == "flip" || command == "preload") {
      // counters PATH: every rule counter into PATH at the next core clock; flip ROW BIT: a
      // frame-store bit; preload packets|bytes RULE VALUE: a rule counter
      std::string word;
      unsigned long long address = 0, value = 0;
      int kind = command == "flip" ? 1 : 0;
      if (command == "counters") {
        in >> word;
        if (counter_file) fclose(counter_file);
        counter_file = fopen(word.c_str(), "w");
      } else if (command == "flip") {
        in >> address >> value;
      } else {
        in >> word >> address >> value;
        kind = word == "bytes" ? 3 : 2;
      }
      top->backdoor_kind = kind;
      top->backdoor_address = (uint16_t)address;
      top->backdoor_value = value;
      top->backdoor_count = top->backdoor_count + 1;
      printf("ok\n");
    } else if (command == "taps") {
      // taps P: the tap counts of the port's RXD0 to RXD3 and RX_CTL delay cells
      int port = -1;
      in >> port;
      if (port < 0 || port > 3) {
        printf("error taps %d\n", port);
      } else {
        printf("ok");
        for (int cell = 0; cell < 5; cell++) {
          int bit = 35 * port + 7 * cell;
          uint64_t word = top->delay_taps[bit / 32];
          if (bit % 32 > 25) word |= (uint64_t)top->delay_taps[bit / 32 + 1] << 32;
          printf(" %d", (int)((word >> (bit % 32)) & 127));
        }
        printf("\n");
      }
    } else if (command == "quit") {
      settle_rx();
      flush_files();
      printf("bye %llu %ld\n", (unsigned long long)context_p->time(), error_count);
      fflush(stdout);
      break;
    } else {
      printf("error unknown command %s\n", command.c_str());
    }
    fflush(stdout);
  }

  settle_rx();
  top->final();
  flush_files();
#ifdef TB_COVERAGE
  context_p->coveragep()->write((out + "/coverage.dat").c_str());
#endif
  delete top;
  delete context_p;
  return 0;
}
