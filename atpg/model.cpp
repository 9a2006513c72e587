#include "model.hpp"

#include <algorithm>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace atpg {

int CellType::pin(const std::string& pin_name) const {
  for (size_t i = 0; i < pins.size(); ++i)
    if (pins[i] == pin_name) return static_cast<int>(i);
  return -1;
}

std::string Model::pin_name(int pin) const {
  const Instance& inst = insts[pin_inst[pin]];
  return inst.name + "/" + types[inst.type].pins[pin - inst.first_pin];
}

int Model::input_index(const std::string& name) const {
  for (size_t i = 0; i < inputs.size(); ++i)
    if (inputs[i].name == name) return static_cast<int>(i);
  return -1;
}

namespace {

[[noreturn]] void bad(const std::string& path, long line, const std::string& what) {
  throw std::runtime_error(path + ":" + std::to_string(line) + ": " + what);
}

Kind parse_kind(const std::string& word) {
  if (word == "comb") return Kind::Comb;
  if (word == "tie0") return Kind::Tie0;
  if (word == "tie1") return Kind::Tie1;
  if (word == "scanflop") return Kind::ScanFlop;
  if (word == "flop") return Kind::Flop;
  if (word == "clockgate") return Kind::ClockGate;
  if (word == "macro") return Kind::Macro;
  throw std::runtime_error("unknown cell kind " + word);
}

}  // namespace

Model read_model(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot read " + path);
  Model model;
  std::unordered_map<std::string, int> type_index;
  std::unordered_map<std::string, int> inst_index;
  std::string line;
  long number = 0;
  bool ended = false;
  bool header = false;

  while (std::getline(in, line)) {
    ++number;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream words(line);
    std::vector<std::string> token;
    for (std::string word; words >> word;) token.push_back(word);
    if (token.empty()) continue;
    const std::string& record = token[0];
    if (ended) bad(path, number, "text after end");

    if (record == "model") {
      if (token.size() != 2 || token[1] != "1") bad(path, number, "unsupported model version");
      header = true;
    } else if (!header) {
      bad(path, number, "no model header");
    } else if (record == "design" && token.size() == 2) {
      model.design = token[1];
    } else if (record == "type" && token.size() >= 4) {
      CellType type;
      type.name = token[1];
      type.kind = parse_kind(token[2]);
      size_t i = 3;
      if (token[i] != "in") bad(path, number, "type without in");
      for (++i; i < token.size() && token[i] != "out"; ++i) type.pins.push_back(token[i]);
      type.inputs = static_cast<int>(type.pins.size());
      if (i == token.size()) bad(path, number, "type without out");
      for (++i; i < token.size(); ++i) type.pins.push_back(token[i]);
      type.programs.resize(type.pins.size() - type.inputs);
      type.clock = type.pin("CLK");
      type.data = type.pin("D");
      type.scan_enable = type.pin("SE");
      type.scan_in = type.pin("SI");
      type.enable = type.pin("ENA");
      type.reset_n = type.pin("RESETN");
      type.set_n = type.pin("SETN");
      if (type.kind == Kind::Macro) {
        // a single-port SRAM: clk, ce_in, we_in, addr_in, wd_in, rd_out
        type.clock = type.pin("clk");
        type.chip_enable = type.pin("ce_in");
        type.write_enable = type.pin("we_in");
        for (int b = 0;; ++b) {
          int pin = type.pin("addr_in[" + std::to_string(b) + "]");
          if (pin < 0) break;
          type.address.push_back(pin);
        }
        for (int b = 0;; ++b) {
          int in = type.pin("wd_in[" + std::to_string(b) + "]");
          int out = type.pin("rd_out[" + std::to_string(b) + "]");
          if (in < 0 || out < 0) break;
          type.write_data.push_back(in);
          type.read_data.push_back(out);
        }
        type.memory = type.clock >= 0 && type.chip_enable >= 0 && type.write_enable >= 0 && !type.address.empty() &&
                      !type.write_data.empty() &&
                      type.address.size() + type.write_data.size() + 3 == static_cast<size_t>(type.inputs) &&
                      type.read_data.size() + type.inputs == type.pins.size();
      }
      if (type.kind == Kind::ScanFlop &&
          (type.clock < 0 || type.data < 0 || type.scan_enable < 0 || type.scan_in < 0 ||
           type.pin("QN") != type.inputs || type.pins.size() != 5u))
        bad(path, number, "scan flop without CLK D SE SI and QN");
      if (type.kind == Kind::Flop && (type.clock < 0 || type.data < 0 || type.pin("QN") < type.inputs))
        bad(path, number, "flop without CLK D and QN");
      if (type.kind == Kind::ClockGate &&
          (type.clock < 0 || type.enable < 0 || type.scan_enable < 0 || type.pin("GCLK") != type.inputs))
        bad(path, number, "clock gate without CLK ENA SE and GCLK");
      if ((type.kind == Kind::Tie0 || type.kind == Kind::Tie1) && (type.inputs != 0 || type.pins.size() != 1u))
        bad(path, number, "tie cell with inputs or several outputs");
      if (type_index.count(type.name)) bad(path, number, "type defined twice");
      type_index[type.name] = static_cast<int>(model.types.size());
      model.types.push_back(type);
    } else if (record == "func" && token.size() >= 4) {
      auto found = type_index.find(token[1]);
      if (found == type_index.end()) bad(path, number, "func of unknown type");
      CellType& type = model.types[found->second];
      int output = type.pin(token[2]) - type.inputs;
      if (type.kind != Kind::Comb || output < 0) bad(path, number, "func of a pin that is no comb output");
      std::vector<Op> program;
      int depth = 0;
      for (size_t i = 3; i < token.size(); ++i) {
        const std::string& word = token[i];
        if (word == "NOT") {
          program.push_back({OpCode::Not, 0});
          if (depth < 1) bad(path, number, "NOT on an empty stack");
        } else if (word == "AND" || word == "OR" || word == "XOR") {
          program.push_back({word == "AND" ? OpCode::And : word == "OR" ? OpCode::Or : OpCode::Xor, 0});
          if (depth < 2) bad(path, number, word + " on a short stack");
          --depth;
        } else if (word == "0" || word == "1") {
          program.push_back({word == "0" ? OpCode::Zero : OpCode::One, 0});
          ++depth;
        } else {
          int pin = type.pin(word);
          if (pin < 0 || pin >= type.inputs) bad(path, number, "func names unknown input " + word);
          program.push_back({OpCode::Input, static_cast<uint8_t>(pin)});
          ++depth;
        }
      }
      if (depth != 1) bad(path, number, "func leaves " + std::to_string(depth) + " values");
      type.programs[output] = program;
    } else if (record == "net" && token.size() == 3) {
      if (std::stol(token[1]) != static_cast<long>(model.nets.size())) bad(path, number, "net ids out of order");
      model.nets.push_back(token[2]);
    } else if (record == "inst" && token.size() >= 4) {
      if (std::stol(token[1]) != static_cast<long>(model.insts.size())) bad(path, number, "inst ids out of order");
      auto found = type_index.find(token[2]);
      if (found == type_index.end()) bad(path, number, "inst of unknown type " + token[2]);
      const CellType& type = model.types[found->second];
      Instance inst;
      inst.name = token[3];
      inst.type = found->second;
      inst.first_pin = model.pin_count();
      if (token.size() - 4 != type.pins.size()) bad(path, number, "inst does not list every pin of its type");
      std::vector<int> nets(type.pins.size(), -2);
      for (size_t i = 4; i < token.size(); ++i) {
        auto equal = token[i].rfind('=');
        if (equal == std::string::npos) bad(path, number, "pin without =");
        int pin = type.pin(token[i].substr(0, equal));
        if (pin < 0 || nets[pin] != -2) bad(path, number, "unknown or repeated pin " + token[i]);
        long net = std::stol(token[i].substr(equal + 1));
        if (net < -1 || net >= static_cast<long>(model.nets.size())) bad(path, number, "net id out of range");
        nets[pin] = static_cast<int>(net);
      }
      int id = static_cast<int>(model.insts.size());
      for (int net : nets) {
        model.pin_net.push_back(net);
        model.pin_inst.push_back(id);
      }
      if (inst_index.count(inst.name)) bad(path, number, "instance named twice");
      inst_index[inst.name] = id;
      model.insts.push_back(inst);
    } else if ((record == "input" || record == "output") && token.size() == 3) {
      long net = std::stol(token[2]);
      if (net < 0 || net >= static_cast<long>(model.nets.size())) bad(path, number, "port net out of range");
      (record == "input" ? model.inputs : model.outputs).push_back({token[1], static_cast<int>(net)});
    } else if (record == "constant" && token.size() == 3) {
      model.constants.push_back({token[1], std::stoi(token[2])});
    } else if (record == "shift_enable" && token.size() == 2) {
      model.shift_enable = token[1];
    } else if (record == "clock" && token.size() == 2) {
      model.clocks.push_back(token[1]);
    } else if (record == "reset" && token.size() == 4) {
      model.resets.push_back({token[1], std::stoi(token[2]), token[3]});
    } else if (record == "chain" && token.size() == 6) {
      Chain chain;
      chain.index = std::stoi(token[1]);
      chain.scan_in = token[2];
      chain.scan_out = token[3];
      chain.clock = token[4];
      chain.length = std::stoi(token[5]);
      model.chains.push_back(chain);
    } else if (record == "link" && token.size() == 6) {
      auto found = inst_index.find(token[3]);
      if (found == inst_index.end()) bad(path, number, "link to unknown instance " + token[3]);
      model.links.push_back({std::stoi(token[1]), std::stoi(token[2]), found->second, token[4] == "1",
                             token[5] == "1"});
    } else if (record == "partition" && token.size() == 3) {
      model.partitions.push_back(token[1]);
    } else if (record == "physical" && token.size() == 3) {
      model.physical.push_back({token[1], std::stol(token[2])});
    } else if (record == "end" && token.size() == 1) {
      ended = true;
    } else {
      bad(path, number, "record not understood: " + line.substr(0, 80));
    }
  }
  if (!ended) throw std::runtime_error(path + ": no end record, the file is cut short");

  // every comb output has a program
  for (const CellType& type : model.types)
    if (type.kind == Kind::Comb)
      for (size_t o = 0; o < type.programs.size(); ++o)
        if (type.programs[o].empty())
          throw std::runtime_error(path + ": " + type.name + " output " + type.pins[type.inputs + o] +
                                   " has no func");

  // chains
  std::sort(model.chains.begin(), model.chains.end(),
            [](const Chain& a, const Chain& b) { return a.index < b.index; });
  std::sort(model.links.begin(), model.links.end(), [](const Link& a, const Link& b) {
    return a.chain != b.chain ? a.chain < b.chain : a.position < b.position;
  });
  for (size_t c = 0; c < model.chains.size(); ++c) {
    long count = std::count_if(model.links.begin(), model.links.end(),
                               [&](const Link& link) { return link.chain == model.chains[c].index; });
    if (count != model.chains[c].length)
      throw std::runtime_error(path + ": chain " + std::to_string(model.chains[c].index) + " has " +
                               std::to_string(count) + " links, not its length");
  }
  return model;
}

}  // namespace atpg
