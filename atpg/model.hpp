// Gate-level model of a scan design, as written by scripts/atpg_model.py
#pragma once

#include <cstdint>
#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

enum class Kind { Comb, Tie0, Tie1, ScanFlop, Flop, ClockGate, Macro };

// RPN program of one cell output
enum class OpCode : uint8_t { Input, Zero, One, Not, And, Or, Xor };

struct Op {
  OpCode code;
  uint8_t pin;
};

struct CellType {
  std::string name;
  Kind kind = Kind::Comb;
  std::vector<std::string> pins;  // inputs first, then outputs
  int inputs = 0;
  std::vector<std::vector<Op>> programs;  // one per output, comb only
  // pin roles of sequential cells and clock gates, -1 when absent
  int clock = -1;
  int data = -1;
  int scan_enable = -1;
  int scan_in = -1;
  int enable = -1;
  int reset_n = -1;
  int set_n = -1;
  // memory macros: the behavioural model's pins
  bool memory = false;
  int chip_enable = -1;
  int write_enable = -1;
  std::vector<int> address;
  std::vector<int> write_data;
  std::vector<int> read_data;
  int pin(const std::string& name) const;
};

struct Instance {
  std::string name;
  int type = -1;
  int first_pin = 0;  // global index of its first pin
};

struct Link {
  int chain = 0;
  int position = 0;
  int inst = -1;
  bool load_inverted = false;
  bool unload_inverted = false;
};

struct Chain {
  int index = 0;
  std::string scan_in;
  std::string scan_out;
  std::string clock;
  int length = 0;
};

struct Port {
  std::string name;
  int net = -1;
};

struct Model {
  std::string design;
  std::vector<CellType> types;
  std::vector<std::string> nets;
  std::vector<Instance> insts;
  std::vector<Port> inputs;
  std::vector<Port> outputs;
  std::vector<std::pair<std::string, int>> constants;
  std::string shift_enable;
  std::vector<std::string> clocks;
  struct Reset {
    std::string port;
    int active = 0;
    std::string clock;
  };
  std::vector<Reset> resets;
  std::vector<Chain> chains;
  std::vector<Link> links;  // sorted by chain, then position
  std::vector<std::pair<std::string, long>> physical;
  std::vector<std::string> partitions;  // flattened instances of a lower level

  // global pins
  std::vector<int> pin_net;
  std::vector<int> pin_inst;

  int pin_count() const { return static_cast<int>(pin_net.size()); }
  std::string pin_name(int pin) const;
  int input_index(const std::string& name) const;
};

Model read_model(const std::string& path);

}  // namespace atpg
