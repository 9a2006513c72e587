#include "circuit.hpp"

#include <algorithm>
#include <queue>
#include <stdexcept>
#include <unordered_map>

namespace atpg {

void evaluate_cell(const CellType& type, const Word3* inputs, Word3* outputs) {
  Word3 stack[64];
  for (size_t o = 0; o < type.programs.size(); ++o) {
    int top = 0;
    for (const Op& op : type.programs[o]) {
      switch (op.code) {
        case OpCode::Input: stack[top++] = inputs[op.pin]; break;
        case OpCode::Zero: stack[top++] = w_const(false); break;
        case OpCode::One: stack[top++] = w_const(true); break;
        case OpCode::Not: stack[top - 1] = w_not(stack[top - 1]); break;
        case OpCode::And: --top; stack[top - 1] = w_and(stack[top - 1], stack[top]); break;
        case OpCode::Or: --top; stack[top - 1] = w_or(stack[top - 1], stack[top]); break;
        case OpCode::Xor: --top; stack[top - 1] = w_xor(stack[top - 1], stack[top]); break;
      }
    }
    outputs[o] = stack[0];
  }
}

Circuit compile(const Model& model) {
  Circuit c;
  c.model = &model;
  const int nets = static_cast<int>(model.nets.size());
  const int insts = static_cast<int>(model.insts.size());
  c.driver.assign(nets, -1);
  c.loads.assign(nets, {});
  c.input_of.assign(nets, -1);
  c.output_net.assign(nets, 0);
  c.clock_net.assign(nets, 0);

  for (int i = 0; i < insts; ++i) {
    const Instance& inst = model.insts[i];
    const CellType& type = model.types[inst.type];
    for (int p = 0; p < static_cast<int>(type.pins.size()); ++p) {
      int pin = inst.first_pin + p;
      int net = model.pin_net[pin];
      if (net < 0) continue;
      if (p < type.inputs) {
        c.loads[net].push_back(pin);
      } else {
        if (c.driver[net] >= 0)
          throw std::runtime_error("net " + model.nets[net] + " has two drivers, " + model.pin_name(c.driver[net]) +
                                   " and " + model.pin_name(pin));
        c.driver[net] = pin;
      }
    }
  }
  for (size_t p = 0; p < model.inputs.size(); ++p) {
    int net = model.inputs[p].net;
    if (c.driver[net] >= 0) throw std::runtime_error("input " + model.inputs[p].name + " is also driven by a cell");
    if (c.input_of[net] >= 0) throw std::runtime_error("two inputs on net " + model.nets[net]);
    c.input_of[net] = static_cast<int>(p);
  }
  for (const Port& port : model.outputs) c.output_net[port.net] = 1;

  // topological order of the cells that the frame evaluates
  auto evaluated = [&](int inst) {
    Kind kind = model.types[model.insts[inst].type].kind;
    return kind == Kind::Comb || kind == Kind::Tie0 || kind == Kind::Tie1 || kind == Kind::ClockGate;
  };
  std::vector<int> waiting(insts, 0);
  for (int i = 0; i < insts; ++i) {
    if (!evaluated(i)) continue;
    const Instance& inst = model.insts[i];
    const CellType& type = model.types[inst.type];
    for (int p = 0; p < type.inputs; ++p) {
      int net = model.pin_net[inst.first_pin + p];
      if (net >= 0 && c.driver[net] >= 0 && evaluated(model.pin_inst[c.driver[net]])) ++waiting[i];
    }
  }
  std::queue<int> ready;
  for (int i = 0; i < insts; ++i)
    if (evaluated(i) && waiting[i] == 0) ready.push(i);
  c.position.assign(insts, -1);
  while (!ready.empty()) {
    int i = ready.front();
    ready.pop();
    c.position[i] = static_cast<int>(c.order.size());
    c.order.push_back(i);
    const Instance& inst = model.insts[i];
    const CellType& type = model.types[inst.type];
    for (int p = type.inputs; p < static_cast<int>(type.pins.size()); ++p) {
      int net = model.pin_net[inst.first_pin + p];
      if (net < 0) continue;
      for (int load : c.loads[net]) {
        int next = model.pin_inst[load];
        if (evaluated(next) && --waiting[next] == 0) ready.push(next);
      }
    }
  }
  for (int i = 0; i < insts; ++i)
    if (evaluated(i) && c.position[i] < 0)
      throw std::runtime_error("combinational loop through " + model.insts[i].name);

  // input roles
  std::unordered_map<std::string, int> input_port;
  for (size_t p = 0; p < model.inputs.size(); ++p) input_port[model.inputs[p].name] = static_cast<int>(p);
  auto find_input = [&](const std::string& name) {
    auto found = input_port.find(name);
    if (found == input_port.end()) throw std::runtime_error("no input port " + name);
    return found->second;
  };
  c.input_role.assign(model.inputs.size(), Circuit::Role::Free);
  c.input_constant.assign(model.inputs.size(), -1);
  for (const std::string& clock : model.clocks) {
    int port = find_input(clock);
    c.input_role[port] = Circuit::Role::Clock;
    c.clock_ports.push_back(port);
  }
  for (const auto& [name, value] : model.constants) {
    int port = find_input(name);
    c.input_role[port] = Circuit::Role::Constant;
    c.input_constant[port] = value;
  }
  if (model.shift_enable.empty()) throw std::runtime_error("the model names no shift enable");
  c.shift_enable_port = find_input(model.shift_enable);
  c.input_role[c.shift_enable_port] = Circuit::Role::ShiftEnable;

  std::unordered_map<std::string, int> output_port;
  for (size_t p = 0; p < model.outputs.size(); ++p) output_port[model.outputs[p].name] = static_cast<int>(p);
  std::vector<char> scan_output(model.outputs.size(), 0);
  for (const Chain& chain : model.chains) {
    int port = find_input(chain.scan_in);
    c.input_role[port] = Circuit::Role::ScanIn;
    c.scan_in_ports.push_back(port);
    auto found = output_port.find(chain.scan_out);
    if (found == output_port.end()) throw std::runtime_error("no output port " + chain.scan_out);
    c.scan_out_ports.push_back(found->second);
    scan_output[found->second] = 1;
  }
  for (size_t p = 0; p < model.outputs.size(); ++p)
    if (!scan_output[p]) c.measured_outputs.push_back(static_cast<int>(p));
  std::vector<int> inactive(model.inputs.size(), -1);
  for (const auto& reset : model.resets) inactive[find_input(reset.port)] = 1 - reset.active;
  for (size_t p = 0; p < model.inputs.size(); ++p)
    if (c.input_role[p] == Circuit::Role::Free) {
      c.free_inputs.push_back(static_cast<int>(p));
      c.reset_inactive.push_back(inactive[p]);
    }

  // clock nets: the fanout of the clock ports through the evaluated cells
  c.clock_cell.assign(insts, 0);
  std::vector<int> pending;
  for (int port : c.clock_ports) {
    c.clock_net[model.inputs[port].net] = 1;
    pending.push_back(model.inputs[port].net);
  }
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    for (int load : c.loads[net]) {
      int i = model.pin_inst[load];
      if (!evaluated(i) || c.clock_cell[i]) continue;
      c.clock_cell[i] = 1;
      const Instance& inst = model.insts[i];
      const CellType& type = model.types[inst.type];
      for (int p = type.inputs; p < static_cast<int>(type.pins.size()); ++p) {
        int out = model.pin_net[inst.first_pin + p];
        if (out >= 0 && !c.clock_net[out]) {
          c.clock_net[out] = 1;
          pending.push_back(out);
        }
      }
    }
  }
  for (int i : c.order)
    if (c.clock_cell[i]) c.clock_order.push_back(i);

  // scan flops in chain order
  c.flop_of.assign(insts, -1);
  for (const Link& link : model.links) {
    if (model.types[model.insts[link.inst].type].kind != Kind::ScanFlop)
      throw std::runtime_error(model.insts[link.inst].name + " is on a chain but is no scan flop");
    if (c.flop_of[link.inst] >= 0) throw std::runtime_error(model.insts[link.inst].name + " is on two chains");
    c.flop_of[link.inst] = static_cast<int>(c.flops.size());
    c.flops.push_back(link.inst);
    int chain = -1;
    for (size_t k = 0; k < model.chains.size(); ++k)
      if (model.chains[k].index == link.chain) chain = static_cast<int>(k);
    c.flop_chain.push_back(chain);
  }
  for (int i = 0; i < insts; ++i)
    if (model.types[model.insts[i].type].kind == Kind::ScanFlop && c.flop_of[i] < 0)
      throw std::runtime_error("scan flop " + model.insts[i].name + " is on no chain");

  for (int i = 0; i < insts; ++i)
    if (model.types[model.insts[i].type].memory) c.memories.push_back(i);

  // Non-scan flops, and whether their reset and set are static in a capture.
  // The values under the test constants, with every flop, memory and free
  // input unknown, show which inputs of a cell still matter: a synchroniser's
  // reset passes a mux that scan_mode sets to the reset port.
  c.nonscan_of.assign(insts, -1);
  std::vector<Word3> fixed(model.nets.size(), w_x());
  for (size_t p = 0; p < model.inputs.size(); ++p)
    if (c.input_role[p] == Circuit::Role::Constant)
      fixed[model.inputs[p].net] = w_const(c.input_constant[p]);
    else if (c.input_role[p] == Circuit::Role::ShiftEnable || c.input_role[p] == Circuit::Role::Clock)
      fixed[model.inputs[p].net] = w_const(false);
  for (int i : c.order) {
    const Instance& cell = model.insts[i];
    const CellType& type = model.types[cell.type];
    if (type.kind == Kind::ClockGate) continue;
    Word3 in[32], out[8];
    for (int p = 0; p < type.inputs; ++p) {
      int net = model.pin_net[cell.first_pin + p];
      in[p] = net >= 0 ? fixed[net] : w_x();
    }
    if (type.kind == Kind::Tie0 || type.kind == Kind::Tie1)
      out[0] = w_const(type.kind == Kind::Tie1);
    else
      evaluate_cell(type, in, out);
    for (int o = 0; o < static_cast<int>(type.pins.size()) - type.inputs; ++o) {
      int net = model.pin_net[cell.first_pin + type.inputs + o];
      if (net >= 0) fixed[net] = out[o];
    }
  }
  // whether an output of a cell depends on input p, its known inputs fixed
  auto depends = [&](const Instance& cell, const CellType& type, int output, int p) {
    int unknown[32], count = 0, index = -1;
    Word3 in[32], out[8];
    for (int q = 0; q < type.inputs; ++q) {
      int net = model.pin_net[cell.first_pin + q];
      in[q] = net >= 0 ? fixed[net] : w_x();
      if ((in[q].one | in[q].zero) == 0) {
        if (q == p) index = count;
        unknown[count++] = q;
      }
    }
    if (index < 0) return false;
    if (count > 6) return true;
    for (int j = 0; j < count; ++j) {
      uint64_t ones = 0;
      for (int lane = 0; lane < 64; ++lane)
        if ((lane >> j) & 1) ones |= 1ull << lane;
      in[unknown[j]] = Word3{ones, ~ones};
    }
    evaluate_cell(type, in, out);
    uint64_t value = out[output].one;
    for (int lane = 0; lane < (1 << count); ++lane)
      if (((value >> lane) & 1) != ((value >> (lane ^ (1 << index))) & 1)) return true;
    return false;
  };
  auto from_inputs = [&](int start) {
    if (start < 0) return true;
    std::vector<int> stack{start};
    std::vector<char> seen(model.nets.size(), 0);
    seen[start] = 1;
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      if (c.input_of[net] >= 0 || (fixed[net].one | fixed[net].zero) == kAll) continue;
      int driver = c.driver[net];
      if (driver < 0) return false;
      const Instance& cell = model.insts[model.pin_inst[driver]];
      const CellType& type = model.types[cell.type];
      if (type.kind == Kind::Tie0 || type.kind == Kind::Tie1) continue;
      if (type.kind != Kind::Comb) return false;
      int output = driver - cell.first_pin - type.inputs;
      for (int p = 0; p < type.inputs; ++p) {
        int in = model.pin_net[cell.first_pin + p];
        if (!depends(cell, type, output, p)) continue;
        if (in < 0) return false;
        if (!seen[in]) seen[in] = 1, stack.push_back(in);
      }
    }
    return true;
  };
  for (int i = 0; i < insts; ++i) {
    const Instance& cell = model.insts[i];
    const CellType& type = model.types[cell.type];
    if (type.kind != Kind::Flop) continue;
    c.nonscan_of[i] = static_cast<int>(c.nonscan.size());
    c.nonscan.push_back(i);
    c.nonscan_qn.push_back(model.pin_net[cell.first_pin + type.pin("QN")]);
    bool carry = true;
    for (int role : {type.reset_n, type.set_n})
      if (role >= 0) carry = carry && from_inputs(model.pin_net[cell.first_pin + role]);
    c.nonscan_carry.push_back(carry);
  }

  // regions: the top's own logic and each flattened partition
  c.region_names.push_back("top");
  for (const std::string& name : model.partitions) c.region_names.push_back(name);
  c.region_count = static_cast<int>(c.region_names.size());
  c.inst_region.assign(insts, 0);
  for (int i = 0; i < insts; ++i) {
    const std::string& name = model.insts[i].name;
    for (int r = 1; r < c.region_count; ++r) {
      const std::string& prefix = c.region_names[r];
      if (name.size() > prefix.size() && name.compare(0, prefix.size(), prefix) == 0 && name[prefix.size()] == '/') {
        c.inst_region[i] = r;
        break;
      }
    }
  }
  return c;
}

void simulate(const Circuit& c, const Stimulus& stimulus, Frame& frame) {
  const Model& model = *c.model;
  const int nets = static_cast<int>(model.nets.size());
  frame.low.assign(nets, w_x());
  frame.high.assign(nets, w_x());
  frame.latch.assign(model.insts.size(), w_x());
  frame.next.assign(c.flops.size(), w_x());
  frame.nonscan_next.assign(c.nonscan.size(), w_x());

  for (size_t p = 0; p < model.inputs.size(); ++p) frame.low[model.inputs[p].net] = stimulus.inputs[p];
  for (int port : c.clock_ports) frame.low[model.inputs[port].net] = w_const(false);
  for (size_t k = 0; k < c.flops.size(); ++k) {
    const Instance& inst = model.insts[c.flops[k]];
    int qn = model.pin_net[inst.first_pin + model.types[inst.type].inputs];
    if (qn >= 0) frame.low[qn] = w_not(stimulus.states[k]);
  }
  if (!stimulus.nonscan.empty())
    for (size_t j = 0; j < c.nonscan.size(); ++j)
      if (c.nonscan_qn[j] >= 0) frame.low[c.nonscan_qn[j]] = w_not(stimulus.nonscan[j]);

  for (const auto& [net, value] : stimulus.overrides) frame.low[net] = value;

  Word3 inputs[32];
  Word3 outputs[8];
  for (int i : c.order) {
    const Instance& inst = model.insts[i];
    const CellType& type = model.types[inst.type];
    const int* pins = &model.pin_net[inst.first_pin];
    for (int p = 0; p < type.inputs; ++p) inputs[p] = pins[p] >= 0 ? frame.low[pins[p]] : w_x();
    switch (type.kind) {
      case Kind::Tie0: outputs[0] = w_const(false); break;
      case Kind::Tie1: outputs[0] = w_const(true); break;
      case Kind::ClockGate: {
        Word3 clock = inputs[type.clock];
        Word3 open = w_or(inputs[type.enable], inputs[type.scan_enable]);
        Word3 latch{clock.zero & open.one, clock.zero & open.zero};
        frame.latch[i] = latch;
        outputs[0] = w_and(clock, latch);
        break;
      }
      default: evaluate_cell(type, inputs, outputs);
    }
    for (int o = 0; o < static_cast<int>(type.pins.size()) - type.inputs; ++o)
      if (pins[type.inputs + o] >= 0) frame.low[pins[type.inputs + o]] = outputs[o];
  }

  // the pulse
  for (size_t k = 0; k < c.clock_ports.size(); ++k)
    frame.high[model.inputs[c.clock_ports[k]].net] = w_const(stimulus.pulse[k]);
  auto high = [&](int net) { return net < 0 ? w_x() : c.clock_net[net] ? frame.high[net] : frame.low[net]; };
  for (int i : c.clock_order) {
    const Instance& inst = model.insts[i];
    const CellType& type = model.types[inst.type];
    const int* pins = &model.pin_net[inst.first_pin];
    for (int p = 0; p < type.inputs; ++p) inputs[p] = high(pins[p]);
    if (type.kind == Kind::ClockGate)
      outputs[0] = w_and(inputs[type.clock], frame.latch[i]);
    else
      evaluate_cell(type, inputs, outputs);
    for (int o = 0; o < static_cast<int>(type.pins.size()) - type.inputs; ++o)
      if (pins[type.inputs + o] >= 0) frame.high[pins[type.inputs + o]] = outputs[o];
  }

  for (size_t k = 0; k < c.flops.size(); ++k) {
    const Instance& inst = model.insts[c.flops[k]];
    const CellType& type = model.types[inst.type];
    const int* pins = &model.pin_net[inst.first_pin];
    auto low = [&](int p) { return pins[p] >= 0 ? frame.low[pins[p]] : w_x(); };
    frame.next[k] = w_next(low(type.clock), high(pins[type.clock]), low(type.scan_enable), low(type.scan_in),
                           low(type.data), stimulus.states[k]);
  }

  for (size_t j = 0; j < c.nonscan.size(); ++j) {
    if (!c.nonscan_carry[j]) continue;
    const Instance& inst = model.insts[c.nonscan[j]];
    const CellType& type = model.types[inst.type];
    const int* pins = &model.pin_net[inst.first_pin];
    auto low = [&](int p) { return p < 0 ? w_const(true) : pins[p] >= 0 ? frame.low[pins[p]] : w_x(); };
    Word3 state = stimulus.nonscan.empty() ? w_x() : stimulus.nonscan[j];
    frame.nonscan_next[j] = w_flop_next(low(type.clock), high(pins[type.clock]), low(type.data), low(type.reset_n),
                                        low(type.set_n), state);
  }
}

}  // namespace atpg

namespace atpg {

MacroPins macro_pins(const Circuit& c, const Frame& frame, int inst) {
  const Model& model = *c.model;
  const Instance& cell = model.insts[inst];
  const CellType& type = model.types[cell.type];
  MacroPins pins;
  pins.low.resize(type.inputs);
  for (int p = 0; p < type.inputs; ++p) {
    int net = model.pin_net[cell.first_pin + p];
    pins.low[p] = net >= 0 ? frame.low[net] : w_x();
  }
  int clock = model.pin_net[cell.first_pin + type.clock];
  pins.clock_high = clock < 0 ? w_x() : c.clock_net[clock] ? frame.high[clock] : frame.low[clock];
  return pins;
}

void memory_read(const CellType& type, const MacroPins& write, const MacroPins& read, Word3* out) {
  uint64_t hit = write.low[type.clock].zero & write.clock_high.one & write.low[type.chip_enable].one &
                 write.low[type.write_enable].one;
  for (int a : type.address)
    hit &= (write.low[a].one & read.low[a].one) | (write.low[a].zero & read.low[a].zero);
  uint64_t reads = read.low[type.clock].zero & read.clock_high.one & read.low[type.chip_enable].one;
  uint64_t mask = hit & reads;
  for (size_t b = 0; b < type.write_data.size(); ++b) {
    Word3 data = write.low[type.write_data[b]];
    out[b] = Word3{mask & data.one, mask & data.zero};
  }
}

std::vector<std::pair<int, Word3>> memory_outputs(const Circuit& c, const Frame& write, const Frame& read) {
  const Model& model = *c.model;
  std::vector<std::pair<int, Word3>> result;
  std::vector<Word3> out;
  for (int inst : c.memories) {
    const Instance& cell = model.insts[inst];
    const CellType& type = model.types[cell.type];
    out.resize(type.read_data.size());
    memory_read(type, macro_pins(c, write, inst), macro_pins(c, read, inst), out.data());
    for (size_t b = 0; b < type.read_data.size(); ++b) {
      int net = model.pin_net[cell.first_pin + type.read_data[b]];
      if (net >= 0) result.push_back({net, out[b]});
    }
  }
  return result;
}

void simulate_sequence(const Circuit& c, const Stimulus& stimulus, std::vector<Frame>& frames, int count) {
  frames.resize(count);
  Stimulus step = stimulus;
  for (int f = 0; f < count; ++f) {
    if (f > 0) step.states = frames[f - 1].next;
    if (f > 0) step.nonscan = frames[f - 1].nonscan_next;
    step.overrides.clear();
    if (f == 2) step.overrides = memory_outputs(c, frames[0], frames[1]);
    simulate(c, step, frames[f]);
  }
}

}  // namespace atpg
