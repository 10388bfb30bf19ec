#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vequiv_top.h"
#include "verilated.h"

#include "equiv_names.h"

struct Port {
  std::string name;
  int width = 0;
  int offset = 0;
};

struct Difference {
  const Port* port;
  std::string rtl, mapped, recorded;
};

static std::vector<Port> inputs, outputs;

static std::string field(const uint32_t* words, const Port& port) {
  std::string hex;
  int digits = (port.width + 3) / 4;
  for (int digit = digits - 1; digit >= 0; digit--) {
    int value = 0;
    for (int bit = 3; bit >= 0; bit--) {
      int index = digit * 4 + bit;
      if (index >= port.width) continue;
      int at = port.offset + index;
      value = value << 1 | (words[at / 32] >> (at % 32) & 1);
    }
    hex += "0123456789abcdef"[value];
  }
  return hex;
}

template <std::size_t N>
static void copy_in(VlWide<N>& wide, const uint32_t* words) {
  for (std::size_t i = 0; i < N; i++) wide[i] = words[i];
}

template <std::size_t N>
static void copy_out(const VlWide<N>& wide, uint32_t* words) {
  for (std::size_t i = 0; i < N; i++) words[i] = wide[i];
}

template <std::size_t N>
static constexpr std::size_t word_count(const VlWide<N>&) {
  return N;
}

static void fail(const std::string& what) {
  printf("EQUIV ERROR %s\n", what.c_str());
  exit(2);
}

// ports of one direction, offsets counted from the least significant end of the concatenation
static std::vector<Port> layout(const std::vector<std::string>& names, const std::vector<int>& widths) {
  std::vector<Port> ports(names.size());
  int offset = 0;
  for (int i = (int)names.size() - 1; i >= 0; i--) {
    ports[i].name = names[i];
    ports[i].width = widths[i];
    ports[i].offset = offset;
    offset += widths[i];
  }
  return ports;
}

// a write into a core memory that the testbench made at the edge of the given time
struct Request {
  unsigned long long time;
  int kind, address;
  unsigned long long value;
};

static std::vector<Request> read_requests(const std::string& path) {
  std::ifstream file(path);
  if (!file) fail("cannot open " + path);
  std::vector<Request> requests;
  std::string line;
  while (std::getline(file, line)) {
    Request request;
    if (sscanf(line.c_str(), "%llu %d %d %llx", &request.time, &request.kind, &request.address, &request.value) != 4)
      fail(path + ": cannot read '" + line + "'");
    if (!requests.empty() && request.time <= requests.back().time) fail(path + ": two requests at one edge");
    requests.push_back(request);
  }
  return requests;
}

static void request(Vequiv_top& model, const Request& request) {
  model.backdoor_kind = request.kind;
  model.backdoor_address = request.address;
  model.backdoor_value = request.value;
  model.backdoor_count = model.backdoor_count + 1;
}

// outputs of one model for one cycle
struct Sample {
  std::vector<uint32_t> rtl, mapped;
};

static void sample(Vequiv_top& model, const uint32_t* inputs_of_cycle, Sample& out) {
  copy_in(model.inputs, inputs_of_cycle);
  model.clk = 0;
  model.eval();
  copy_out(model.rtl_outputs, out.rtl.data());
  copy_out(model.mapped_outputs, out.mapped.data());
}

static bool differs(const uint32_t* a, const uint32_t* b, const uint32_t* known, std::size_t words) {
  for (std::size_t i = 0; i < words; i++)
    if ((a[i] ^ b[i]) & (known ? known[i] : ~0u)) return true;
  return false;
}

int main(int argc, char** argv) {
  const char* path = nullptr;
  bool all = false;
  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--all")) all = true;
    else if (argv[i][0] != '+') path = argv[i];
  }
  if (!path) fail("usage: Vequiv_top [--all] RECORDING");

  // two copies of the bench, one starting every uninitialized variable at zero as the
  // testbench does and one at all ones. An output bit on which the two RTL copies differ
  // depends on state that no reset sets, so it is not compared in that cycle.
  VerilatedContext zeros_context, ones_context;
  zeros_context.commandArgs(argc, argv);
  ones_context.commandArgs(argc, argv);
  zeros_context.randReset(0);
  ones_context.randReset(1);
  Verilated::threadContextp(&zeros_context);
  Vequiv_top zeros{&zeros_context};
  Verilated::threadContextp(&ones_context);
  Vequiv_top ones{&ones_context};

  // header
  std::ifstream file(path, std::ios::binary);
  if (!file) fail(std::string("cannot open ") + path);
  std::string line, word;
  int port_count = 0, input_bits = 0, output_bits = 0;
  std::getline(file, line);
  std::istringstream first(line);
  first >> word >> word >> port_count >> input_bits >> output_bits;
  if (line.rfind("napier_core ports ", 0) != 0) fail("not a core recording: " + line);

  std::getline(file, line);
  std::istringstream name_line(line);
  std::vector<std::string> input_list, output_list;
  bool past = false;
  name_line >> word;
  while (name_line >> word) {
    if (word == "|") past = true;
    else (past ? output_list : input_list).push_back(word);
  }

  std::getline(file, line);
  std::istringstream width_line(line);
  std::vector<int> widths;
  width_line >> word;
  for (int width; width_line >> width;) widths.push_back(width);
  std::getline(file, line);
  if (line != "records") fail("recording header does not end with 'records'");

  // the recording must have the ports of the core this bench was built from
  int built_inputs = sizeof(input_names) / sizeof(input_names[0]);
  int built_outputs = sizeof(output_names) / sizeof(output_names[0]);
  if ((int)input_list.size() != built_inputs || (int)output_list.size() != built_outputs ||
      (int)widths.size() != port_count || port_count != built_inputs + built_outputs)
    fail("recording ports differ in number from the core of this bench");
  for (int i = 0; i < built_inputs; i++)
    if (input_list[i] != input_names[i]) fail("input " + input_list[i] + " is " + input_names[i] + " here");
  for (int i = 0; i < built_outputs; i++)
    if (output_list[i] != output_names[i]) fail("output " + output_list[i] + " is " + output_names[i] + " here");

  zeros.clk = 0;
  zeros.eval();
  std::vector<uint32_t> built_widths(word_count(zeros.port_widths));
  copy_out(zeros.port_widths, built_widths.data());
  for (int i = 0; i < port_count; i++) {
    int chunk = port_count - 1 - i;
    int width = built_widths[chunk / 2] >> (16 * (chunk % 2)) & 0xffff;
    if (width != widths[i]) {
      std::string name = i < built_inputs ? input_list[i] : output_list[i - built_inputs];
      fail(name + " is " + std::to_string(widths[i]) + " bits in the recording and " +
           std::to_string(width) + " here");
    }
  }

  inputs = layout(input_list, std::vector<int>(widths.begin(), widths.begin() + built_inputs));
  outputs = layout(output_list, std::vector<int>(widths.begin() + built_inputs, widths.end()));
  const std::size_t in_words = word_count(zeros.inputs), out_words = word_count(zeros.rtl_outputs);
  if (in_words != (std::size_t)(input_bits + 31) / 32 || out_words != (std::size_t)(output_bits + 31) / 32)
    fail("record size differs from the ports of this bench");
  printf("EQUIV HEADER ports %d inputs %d outputs %d bits %d %d\n", port_count, built_inputs,
         built_outputs, input_bits, output_bits);

  // the comparison starts once an edge has taken both resets, because flip-flops start at
  // different values on the two sides (zero in the RTL, the reset value in the cell model)
  const Port *rst_n = nullptr, *por_n = nullptr;
  for (const Port& port : inputs) {
    if (port.name == "rst_n") rst_n = &port;
    if (port.name == "por_n") por_n = &port;
  }
  if (!rst_n || !por_n) fail("the core has no rst_n or por_n input");

  // the testbench's writes into core memories, made at the edge of their time on both cores
  std::vector<Request> requests = read_requests(std::string(path) + ".backdoor");
  std::size_t next_request = 0;
  zeros.backdoor_count = 0;
  ones.backdoor_count = 0;

  // replay: inputs of the cycle, outputs compared before the edge, then the edge
  std::vector<uint32_t> record(2 + in_words + out_words), known(out_words);
  Sample low{std::vector<uint32_t>(out_words), std::vector<uint32_t>(out_words)}, high = low;
  std::vector<long> differing(outputs.size(), 0), unknown(outputs.size(), 0), last_unknown(outputs.size(), -1);
  long cycle = 0, compared = 0, bad_cycles = 0, first_bad = -1, reset_cycle = -1;
  bool stopped = false;
  while (file.read(reinterpret_cast<char*>(record.data()), record.size() * 4)) {
    unsigned long long time = (unsigned long long)record[1] << 32 | record[0];
    const uint32_t* recorded = record.data() + 2 + in_words;
    sample(zeros, record.data() + 2, low);
    sample(ones, record.data() + 2, high);
    bool in_reset = field(record.data() + 2, *rst_n) == "0" && field(record.data() + 2, *por_n) == "0";

    bool bad = false;
    if (reset_cycle < 0) {
      if (in_reset) reset_cycle = cycle;
    } else {
      compared++;
      for (std::size_t i = 0; i < out_words; i++) known[i] = ~(low.rtl[i] ^ high.rtl[i]);
      bad = differs(low.rtl.data(), recorded, nullptr, out_words) ||
            differs(low.mapped.data(), low.rtl.data(), known.data(), out_words) ||
            differs(high.mapped.data(), high.rtl.data(), known.data(), out_words);
      for (std::size_t p = 0; p < outputs.size(); p++)
        if (field(low.rtl.data(), outputs[p]) != field(high.rtl.data(), outputs[p])) {
          unknown[p]++;
          last_unknown[p] = cycle;
        }
    }

    if (bad) {
      std::vector<Difference> found;
      for (std::size_t p = 0; p < outputs.size(); p++) {
        const Port& port = outputs[p];
        std::string rtl = field(low.rtl.data(), port), rtl_ones = field(high.rtl.data(), port);
        std::string mapped = field(low.mapped.data(), port), mapped_ones = field(high.mapped.data(), port);
        std::string mask = field(known.data(), port), wanted = field(recorded, port);
        bool mismatch = rtl != wanted;
        for (std::size_t digit = 0; digit < mask.size(); digit++) {
          int care = std::stoi(mask.substr(digit, 1), nullptr, 16);
          auto at = [&](const std::string& s) { return std::stoi(s.substr(digit, 1), nullptr, 16) & care; };
          mismatch |= at(mapped) != at(rtl) || at(mapped_ones) != at(rtl_ones);
        }
        if (mismatch) {
          found.push_back(Difference{&port, rtl, mapped, wanted});
          differing[p]++;
        }
      }
      if (first_bad < 0) {
        first_bad = cycle;
        for (const Difference& d : found)
          printf("EQUIV DIFF cycle %ld time %llu signal %s rtl %s mapped %s recorded %s\n", cycle, time,
                 d.port->name.c_str(), d.rtl.c_str(), d.mapped.c_str(), d.recorded.c_str());
      }
      bad_cycles++;
      if (!all) {
        stopped = true;
        break;
      }
    }

    if (next_request < requests.size() && requests[next_request].time < time)
      fail("backdoor request at " + std::to_string(requests[next_request].time) + " ps falls on no edge");
    if (next_request < requests.size() && requests[next_request].time == time) {
      request(zeros, requests[next_request]);
      request(ones, requests[next_request]);
      next_request++;
    }
    zeros.clk = 1;
    ones.clk = 1;
    zeros.eval();
    ones.eval();
    cycle++;
  }
  zeros.final();
  ones.final();

  if (!stopped && file.gcount() != 0) fail("recording ends inside a record");
  if (!stopped && next_request < requests.size()) fail("backdoor request after the last record");
  if (reset_cycle < 0) fail("no cycle of the recording has rst_n and por_n low");
  printf("EQUIV RESET first reset edge at cycle %ld, compared from cycle %ld\n", reset_cycle, reset_cycle + 1);
  for (std::size_t p = 0; p < outputs.size(); p++)
    if (unknown[p])
      printf("EQUIV UNKNOWN %s depends on uninitialized state in %ld cycles, the last at cycle %ld\n",
             outputs[p].name.c_str(), unknown[p], last_unknown[p]);
  if (first_bad >= 0) {
    if (all)
      for (std::size_t p = 0; p < outputs.size(); p++)
        if (differing[p]) printf("EQUIV SIGNAL %s differs in %ld cycles\n", outputs[p].name.c_str(), differing[p]);
    printf("EQUIV FAIL first cycle %ld, %ld differing cycles of %ld compared\n", first_bad, bad_cycles, compared);
    return 1;
  }
  if (compared == 0) fail("no cycle after the reset edge");
  printf("EQUIV PASS %ld cycles, %d output bits each\n", compared, output_bits);
  return 0;
}
