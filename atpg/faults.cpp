#include "faults.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <numeric>
#include <stdexcept>

namespace atpg {

const char* class_name(FaultClass cls) {
  switch (cls) {
    case FaultClass::Undecided: return "UD";
    case FaultClass::DS: return "DS";
    case FaultClass::DC: return "DC";
    case FaultClass::TI: return "TI";
    case FaultClass::BL: return "BL";
    case FaultClass::RE: return "RE";
    case FaultClass::UU: return "UU";
    case FaultClass::AU: return "AU";
    case FaultClass::AB: return "AB";
  }
  return "?";
}

bool proven_untestable(FaultClass cls) {
  return cls == FaultClass::TI || cls == FaultClass::BL || cls == FaultClass::RE || cls == FaultClass::UU;
}

bool detected(FaultClass cls) { return cls == FaultClass::DS || cls == FaultClass::DC; }

namespace {

int find(std::vector<int>& parent, int x) {
  while (parent[x] != x) {
    parent[x] = parent[parent[x]];
    x = parent[x];
  }
  return x;
}

void unite(std::vector<int>& parent, int a, int b) {
  a = find(parent, a);
  b = find(parent, b);
  if (a != b) parent[std::max(a, b)] = std::min(a, b);
}

// Faults of one combinational type that leave the same function at its outputs.
std::vector<std::vector<int>> equivalent_pin_faults(const CellType& type) {
  const int inputs = type.inputs;
  const int pins = static_cast<int>(type.pins.size());
  if (inputs > 12) return {};
  const int rows = 1 << inputs;
  std::map<std::vector<uint8_t>, std::vector<int>> groups;
  for (int fault = 0; fault < 2 * pins; ++fault) {
    int pin = fault / 2;
    bool value = fault & 1;
    std::vector<uint8_t> table;
    table.reserve(static_cast<size_t>(rows) * (pins - inputs));
    Word3 in[32];
    Word3 out[8];
    for (int row = 0; row < rows; ++row) {
      for (int p = 0; p < inputs; ++p) in[p] = w_const((row >> p) & 1);
      if (pin < inputs) in[pin] = w_const(value);
      evaluate_cell(type, in, out);
      for (int o = 0; o < pins - inputs; ++o) {
        bool bit = out[o].one & 1;
        if (pin == inputs + o) bit = value;
        table.push_back(bit);
      }
    }
    groups[table].push_back(fault);
  }
  std::vector<std::vector<int>> result;
  for (auto& [table, faults] : groups)
    if (faults.size() > 1) result.push_back(faults);
  return result;
}

}  // namespace

FaultList build_faults(const Circuit& c) {
  const Model& m = *c.model;
  const int faults = 2 * m.pin_count();
  std::vector<int> parent(faults);
  std::iota(parent.begin(), parent.end(), 0);

  // inside a cell
  std::vector<std::vector<std::vector<int>>> by_type(m.types.size());
  for (size_t t = 0; t < m.types.size(); ++t)
    if (m.types[t].kind == Kind::Comb) by_type[t] = equivalent_pin_faults(m.types[t]);
  for (const Instance& inst : m.insts)
    for (const auto& group : by_type[inst.type])
      for (size_t g = 1; g < group.size(); ++g)
        unite(parent, 2 * inst.first_pin + group[0], 2 * inst.first_pin + group[g]);

  // along a net with a single load and no port
  for (size_t net = 0; net < m.nets.size(); ++net) {
    if (c.driver[net] < 0 || c.loads[net].size() != 1 || c.output_net[net]) continue;
    for (int value = 0; value < 2; ++value) unite(parent, fault_id(c.driver[net], value), fault_id(c.loads[net][0], value));
  }

  FaultList list;
  list.uncollapsed = faults;
  list.representative.resize(faults);
  list.members.assign(faults, 0);
  for (int f = 0; f < faults; ++f) {
    list.representative[f] = find(parent, f);
    ++list.members[list.representative[f]];
  }
  for (int f = 0; f < faults; ++f)
    if (list.representative[f] == f) list.collapsed.push_back(f);
  return list;
}

// fault simulation of one frame

FaultSimulator::FaultSimulator(const Circuit& c) : c_(c), m_(*c.model) {
  size_t nets = m_.nets.size();
  size_t insts = m_.insts.size();
  low_.resize(nets);
  high_.resize(nets);
  latch_.resize(insts);
  low_mark_.assign(nets, 0);
  high_mark_.assign(nets, 0);
  latch_mark_.assign(insts, 0);
  queued_.assign(insts, 0);
  high_queued_.assign(insts, 0);
  flop_mark_.assign(c.flops.size(), 0);
  measured_net_.assign(nets, 0);
  for (int port : c.measured_outputs) measured_net_[m_.outputs[port].net] = 1;
  macro_mark_.assign(insts, 0);
  faulty_state_.resize(c.flops.size());
  state_mark_.assign(c.flops.size(), 0);
  nonscan_mark_.assign(c.nonscan.size(), 0);
  nonscan_state_mark_.assign(c.nonscan.size(), 0);
  nonscan_state_.resize(c.nonscan.size());
}

Word3 FaultSimulator::low(const Frame& good, int net) const {
  if (net < 0) return w_x();
  return low_mark_[net] == stamp_ ? low_[net] : good.low[net];
}

Word3 FaultSimulator::high(const Frame& good, int net) const {
  if (net < 0) return w_x();
  if (!c_.clock_net[net]) return low(good, net);
  return high_mark_[net] == stamp_ ? high_[net] : good.high[net];
}

void FaultSimulator::set_low(int net, Word3 value) {
  low_[net] = value;
  low_mark_[net] = stamp_;
}

void FaultSimulator::set_high(int net, Word3 value) {
  high_[net] = value;
  high_mark_[net] = stamp_;
}

uint64_t FaultSimulator::detect(const std::vector<Frame>& goods, const std::vector<Stimulus>& stimuli, int fault) {
  const int frames = static_cast<int>(goods.size());
  const int pin = fault_pin(fault);
  const bool value = fault_value(fault);
  const int inst_id = m_.pin_inst[pin];
  const Instance& fault_inst = m_.insts[inst_id];
  const CellType& fault_type = m_.types[fault_inst.type];
  const int local = pin - fault_inst.first_pin;
  const Word3 stuck = w_const(value);
  const bool output_fault = local >= fault_type.inputs;
  if (output_fault && m_.pin_net[pin] < 0) return 0;
  if (!output_fault && c_.position[inst_id] < 0 && c_.flop_of[inst_id] < 0 && !(fault_type.memory && frames == 3) &&
      !(c_.nonscan_of[inst_id] >= 0 && frames > 1))
    return 0;

  differ_.clear();
  nonscan_differ_.clear();
  std::vector<MacroPins> written[2];
  std::vector<int> written_macros[2];
  uint64_t seen = 0;

  for (int f = 0; f < frames; ++f) {
    const Frame& good = goods[f];
    const Stimulus& stimulus = stimuli[f];
    ++stamp_;
    heap_.clear();
    high_heap_.clear();
    flops_.clear();
    outputs_.clear();
    touched_.clear();
    nonscan_touched_.clear();
    site_net_ = output_fault ? m_.pin_net[pin] : -1;

    auto push = [&](std::vector<int>& heap, std::vector<uint32_t>& queued, int inst) {
      if (queued[inst] == stamp_) return;
      queued[inst] = stamp_;
      heap.push_back(c_.position[inst]);
      std::push_heap(heap.begin(), heap.end(), std::greater<int>());
    };
    auto add_flop = [&](int inst) {
      int k = c_.flop_of[inst];
      if (k >= 0 && flop_mark_[k] != stamp_) {
        flop_mark_[k] = stamp_;
        flops_.push_back(k);
      } else if (k < 0 && m_.types[m_.insts[inst].type].memory && macro_mark_[inst] != stamp_) {
        macro_mark_[inst] = stamp_;
        touched_.push_back(inst);
      } else if (k < 0 && c_.nonscan_of[inst] >= 0 && nonscan_mark_[c_.nonscan_of[inst]] != stamp_) {
        nonscan_mark_[c_.nonscan_of[inst]] = stamp_;
        nonscan_touched_.push_back(c_.nonscan_of[inst]);
      }
    };
    auto low_changed = [&](int net) {
      if (measured_net_[net]) outputs_.push_back(net);
      for (int load : c_.loads[net]) {
        int inst = m_.pin_inst[load];
        if (c_.position[inst] >= 0) {
          push(heap_, queued_, inst);
          if (c_.clock_cell[inst]) push(high_heap_, high_queued_, inst);
        } else {
          add_flop(inst);
        }
      }
    };
    auto high_changed = [&](int net) {
      for (int load : c_.loads[net]) {
        int inst = m_.pin_inst[load];
        if (c_.position[inst] >= 0) {
          if (c_.clock_cell[inst]) push(high_heap_, high_queued_, inst);
        } else {
          add_flop(inst);
        }
      }
    };
    auto set_source = [&](int net, Word3 word) {
      if (net < 0 || net == site_net_ || word == good.low[net]) return;
      set_low(net, word);
      low_changed(net);
    };

    // the fault itself, in every frame
    if (output_fault) {
      int net = site_net_;
      if (good.low[net] != stuck) {
        set_low(net, stuck);
        low_changed(net);
      }
      if (c_.clock_net[net] && good.high[net] != stuck) {
        set_high(net, stuck);
        high_changed(net);
      }
    } else if (c_.position[inst_id] >= 0) {
      push(heap_, queued_, inst_id);
      if (c_.clock_cell[inst_id]) push(high_heap_, high_queued_, inst_id);
    } else {
      add_flop(inst_id);
    }

    // states that earlier frames left different
    for (const auto& [k, state] : differ_) {
      const Instance& cell = m_.insts[c_.flops[k]];
      set_source(m_.pin_net[cell.first_pin + m_.types[cell.type].inputs], w_not(state));
      if (flop_mark_[k] != stamp_) {
        flop_mark_[k] = stamp_;
        flops_.push_back(k);
      }
    }
    for (const auto& [j, state] : nonscan_differ_) {
      set_source(c_.nonscan_qn[j], w_not(state));
      if (nonscan_mark_[j] != stamp_) {
        nonscan_mark_[j] = stamp_;
        nonscan_touched_.push_back(j);
      }
    }
    // read data of the memories that the fault reached
    if (f == 2) {
      std::vector<int> macros = written_macros[0];
      macros.insert(macros.end(), written_macros[1].begin(), written_macros[1].end());
      std::sort(macros.begin(), macros.end());
      macros.erase(std::unique(macros.begin(), macros.end()), macros.end());
      std::vector<Word3> data;
      for (int inst : macros) {
        const Instance& cell = m_.insts[inst];
        const CellType& type = m_.types[cell.type];
        MacroPins pins[2];
        for (int w = 0; w < 2; ++w) {
          auto found = std::find(written_macros[w].begin(), written_macros[w].end(), inst);
          pins[w] = found != written_macros[w].end() ? written[w][found - written_macros[w].begin()]
                                                     : macro_pins(c_, goods[w], inst);
        }
        data.resize(type.read_data.size());
        memory_read(type, pins[0], pins[1], data.data());
        for (size_t b = 0; b < type.read_data.size(); ++b)
          set_source(m_.pin_net[cell.first_pin + type.read_data[b]], data[b]);
      }
    }

    Word3 in[32];
    Word3 out[8];
    while (!heap_.empty()) {
      std::pop_heap(heap_.begin(), heap_.end(), std::greater<int>());
      int inst = c_.order[heap_.back()];
      heap_.pop_back();
      const Instance& cell = m_.insts[inst];
      const CellType& type = m_.types[cell.type];
      const int* pins = &m_.pin_net[cell.first_pin];
      for (int p = 0; p < type.inputs; ++p) in[p] = low(good, pins[p]);
      if (inst == inst_id && !output_fault) in[local] = stuck;
      switch (type.kind) {
        case Kind::Tie0: out[0] = w_const(false); break;
        case Kind::Tie1: out[0] = w_const(true); break;
        case Kind::ClockGate: {
          Word3 open = w_or(in[type.enable], in[type.scan_enable]);
          Word3 latch{in[type.clock].zero & open.one, in[type.clock].zero & open.zero};
          if (latch != good.latch[inst]) {
            latch_[inst] = latch;
            latch_mark_[inst] = stamp_;
            push(high_heap_, high_queued_, inst);
          }
          out[0] = w_and(in[type.clock], latch);
          break;
        }
        default: evaluate_cell(type, in, out);
      }
      for (int o = 0; o < static_cast<int>(type.pins.size()) - type.inputs; ++o) {
        int net = pins[type.inputs + o];
        if (net < 0 || net == site_net_) continue;
        if (out[o] != good.low[net]) {
          set_low(net, out[o]);
          low_changed(net);
        }
      }
    }

    while (!high_heap_.empty()) {
      std::pop_heap(high_heap_.begin(), high_heap_.end(), std::greater<int>());
      int inst = c_.order[high_heap_.back()];
      high_heap_.pop_back();
      const Instance& cell = m_.insts[inst];
      const CellType& type = m_.types[cell.type];
      const int* pins = &m_.pin_net[cell.first_pin];
      for (int p = 0; p < type.inputs; ++p) in[p] = high(good, pins[p]);
      if (inst == inst_id && !output_fault) in[local] = stuck;
      if (type.kind == Kind::ClockGate) {
        Word3 latch = latch_mark_[inst] == stamp_ ? latch_[inst] : good.latch[inst];
        out[0] = w_and(in[type.clock], latch);
      } else if (type.kind == Kind::Tie0 || type.kind == Kind::Tie1) {
        out[0] = w_const(type.kind == Kind::Tie1);
      } else {
        evaluate_cell(type, in, out);
      }
      for (int o = 0; o < static_cast<int>(type.pins.size()) - type.inputs; ++o) {
        int net = pins[type.inputs + o];
        if (net < 0 || net == site_net_ || !c_.clock_net[net]) continue;
        if (out[o] != good.high[net]) {
          set_high(net, out[o]);
          high_changed(net);
        }
      }
    }

    // the memories' pins, for the read in the third frame
    if (frames == 3 && f < 2) {
      for (int inst : touched_) {
        MacroPins pins = macro_pins(c_, good, inst);
        const Instance& cell = m_.insts[inst];
        const CellType& type = m_.types[cell.type];
        for (int p = 0; p < type.inputs; ++p) pins.low[p] = low(good, m_.pin_net[cell.first_pin + p]);
        pins.clock_high = high(good, m_.pin_net[cell.first_pin + type.clock]);
        if (inst == inst_id && !output_fault) {
          pins.low[local] = stuck;
          if (local == type.clock) pins.clock_high = stuck;
        }
        written[f].push_back(pins);
        written_macros[f].push_back(inst);
      }
    }

    // next states
    ++state_stamp_;
    for (const auto& [k, state] : differ_) {
      faulty_state_[k] = state;
      state_mark_[k] = state_stamp_;
    }
    next_differ_.clear();
    for (int k : flops_) {
      const Instance& cell = m_.insts[c_.flops[k]];
      const CellType& type = m_.types[cell.type];
      const int* pins = &m_.pin_net[cell.first_pin];
      Word3 clock_low = low(good, pins[type.clock]);
      Word3 clock_high = high(good, pins[type.clock]);
      Word3 scan_enable = low(good, pins[type.scan_enable]);
      Word3 scan_in = low(good, pins[type.scan_in]);
      Word3 data = low(good, pins[type.data]);
      if (c_.flops[k] == inst_id && !output_fault) {
        if (local == type.clock) clock_low = clock_high = stuck;
        if (local == type.scan_enable) scan_enable = stuck;
        if (local == type.scan_in) scan_in = stuck;
        if (local == type.data) data = stuck;
      }
      Word3 state = state_mark_[k] == state_stamp_ ? faulty_state_[k] : stimulus.states[k];
      Word3 next = w_next(clock_low, clock_high, scan_enable, scan_in, data, state);
      if (f == frames - 1) seen |= w_differ(next, good.next[k]);
      if (next != good.next[k]) next_differ_.push_back({k, next});
    }
    for (const auto& [j, state] : nonscan_differ_) {
      nonscan_state_[j] = state;
      nonscan_state_mark_[j] = state_stamp_;
    }
    next_nonscan_differ_.clear();
    if (f < frames - 1)
      for (int j : nonscan_touched_) {
        if (!c_.nonscan_carry[j]) continue;
        const Instance& cell = m_.insts[c_.nonscan[j]];
        const CellType& type = m_.types[cell.type];
        const int* pins = &m_.pin_net[cell.first_pin];
        auto pin_low = [&](int role) {
          if (role < 0) return w_const(true);
          if (c_.nonscan[j] == inst_id && !output_fault && local == role) return stuck;
          return low(good, pins[role]);
        };
        Word3 clock_high = c_.nonscan[j] == inst_id && !output_fault && local == type.clock
                               ? stuck : high(good, pins[type.clock]);
        Word3 state = nonscan_state_mark_[j] == state_stamp_ ? nonscan_state_[j]
                      : stimulus.nonscan.empty()              ? w_x()
                                                              : stimulus.nonscan[j];
        Word3 next = w_flop_next(pin_low(type.clock), clock_high, pin_low(type.data), pin_low(type.reset_n),
                                 pin_low(type.set_n), state);
        if (next != good.nonscan_next[j]) next_nonscan_differ_.push_back({j, next});
      }
    if (f == 0)
      for (int net : outputs_) seen |= w_differ(low_[net], good.low[net]);
    differ_.swap(next_differ_);
    nonscan_differ_.swap(next_nonscan_differ_);
  }
  return seen;
}

// parallel-fault simulation of shift

ShiftSimulator::ShiftSimulator(const Circuit& c) : c_(c), m_(*c.model) {
  const size_t nets = m_.nets.size();
  base_mark_.assign(m_.insts.size(), 0);
  enable_net_.assign(nets, 0);

  // fan-in through the evaluated cells; clock gates pass CLK and SE only
  std::vector<int> pending;
  std::vector<char> seen(nets, 0);
  auto reach = [&](int net, std::vector<char>& marks, std::vector<int>& stack) {
    if (net >= 0 && !marks[net]) {
      marks[net] = 1;
      stack.push_back(net);
    }
  };
  for (int inst : c.flops) {
    const Instance& cell = m_.insts[inst];
    const CellType& type = m_.types[cell.type];
    for (int role : {type.scan_in, type.scan_enable, type.clock}) reach(m_.pin_net[cell.first_pin + role], seen, pending);
  }
  for (int port : c.scan_out_ports) reach(m_.outputs[port].net, seen, pending);
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    int driver = c.driver[net];
    if (driver < 0) continue;
    int inst = m_.pin_inst[driver];
    if (c.position[inst] < 0 || base_mark_[inst]) continue;
    base_mark_[inst] = 1;
    const Instance& cell = m_.insts[inst];
    const CellType& type = m_.types[cell.type];
    for (int p = 0; p < type.inputs; ++p) {
      if (type.kind == Kind::ClockGate && p == type.enable) continue;
      reach(m_.pin_net[cell.first_pin + p], seen, pending);
    }
  }
  for (int inst : c.order)
    if (base_mark_[inst]) base_.push_back(inst);

  // the scan enable tree
  for (size_t i = 0; i < m_.insts.size(); ++i) {
    const Instance& cell = m_.insts[i];
    const CellType& type = m_.types[cell.type];
    if ((type.kind == Kind::ScanFlop || type.kind == Kind::ClockGate) && type.scan_enable >= 0)
      reach(m_.pin_net[cell.first_pin + type.scan_enable], enable_net_, pending);
  }
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    int driver = c.driver[net];
    if (driver < 0) continue;
    int inst = m_.pin_inst[driver];
    if (c.position[inst] < 0) continue;
    const Instance& cell = m_.insts[inst];
    const CellType& type = m_.types[cell.type];
    for (int p = 0; p < type.inputs; ++p) reach(m_.pin_net[cell.first_pin + p], enable_net_, pending);
  }
}

uint64_t ShiftSimulator::run(const std::vector<int>& faults, const std::vector<std::vector<int8_t>>& scan_in,
                             const std::vector<std::vector<int8_t>>& expected, std::vector<int8_t>* record) {
  return simulate(faults, scan_in, expected, record, nullptr, nullptr, false);
}

uint64_t ShiftSimulator::run(const std::vector<int>& faults, const std::vector<std::vector<int8_t>>& scan_in,
                             const std::vector<std::vector<int8_t>>& expected, const std::vector<int8_t>& good,
                             const std::vector<int>& split, bool split_value) {
  return simulate(faults, scan_in, expected, nullptr, &good, &split, split_value);
}

int ShiftSimulator::split_flop(int fault, int* reached) const {
  const int pin = fault_pin(fault);
  const int inst = m_.pin_inst[pin];
  const CellType& type = m_.types[m_.insts[inst].type];
  std::vector<int> stack;
  std::vector<char> seen_net(m_.nets.size(), 0), seen_inst(m_.insts.size(), 0);
  int best = -1;
  *reached = 0;
  auto enter = [&](int cell) {
    if (seen_inst[cell]) return;
    seen_inst[cell] = 1;
    int k = c_.flop_of[cell];
    if (k >= 0) {
      ++*reached;
      const Link& link = m_.links[k];
      if (best < 0 || link.position > m_.links[best].position) best = k;
      return;
    }
    if (!base_mark_[cell]) return;
    const Instance& item = m_.insts[cell];
    const CellType& item_type = m_.types[item.type];
    for (int o = item_type.inputs; o < static_cast<int>(item_type.pins.size()); ++o) {
      int net = m_.pin_net[item.first_pin + o];
      if (net >= 0 && !seen_net[net]) seen_net[net] = 1, stack.push_back(net);
    }
  };
  if (pin - m_.insts[inst].first_pin < type.inputs) {
    enter(inst);
  } else if (m_.pin_net[pin] >= 0) {
    seen_net[m_.pin_net[pin]] = 1;
    stack.push_back(m_.pin_net[pin]);
  }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    for (int load : c_.loads[net]) enter(m_.pin_inst[load]);
  }
  return best;
}

uint64_t ShiftSimulator::simulate(const std::vector<int>& faults, const std::vector<std::vector<int8_t>>& scan_in,
                                  const std::vector<std::vector<int8_t>>& expected, std::vector<int8_t>* record,
                                  const std::vector<int8_t>* good, const std::vector<int>* split, bool split_value) {
  const size_t nets = m_.nets.size();
  const size_t insts = m_.insts.size();
  // with no fault, every lane is the fault-free machine
  uint64_t group = faults.size() >= 64 || faults.empty() ? kAll : ((1ull << faults.size()) - 1);

  // injections
  std::vector<std::vector<Injection>> net_force(0), pin_force(0);
  std::vector<int> net_slot(nets, -1), inst_slot(insts, -1);
  std::vector<std::vector<Injection>> net_list, inst_list;
  std::vector<char> extra(insts, 0);
  bool enable_fault = false;
  std::vector<int> enable_sites;
  for (size_t b = 0; b < faults.size(); ++b) {
    int pin = fault_pin(faults[b]);
    bool value = fault_value(faults[b]);
    int inst = m_.pin_inst[pin];
    const CellType& type = m_.types[m_.insts[inst].type];
    int local = pin - m_.insts[inst].first_pin;
    int net = m_.pin_net[pin];
    Injection injection{pin, 1ull << b, value};
    if (local >= type.inputs) {
      if (net < 0) continue;
      if (net_slot[net] < 0) {
        net_slot[net] = static_cast<int>(net_list.size());
        net_list.emplace_back();
      }
      net_list[net_slot[net]].push_back(injection);
    } else {
      if (inst_slot[inst] < 0) {
        inst_slot[inst] = static_cast<int>(inst_list.size());
        inst_list.emplace_back();
      }
      inst_list[inst_slot[inst]].push_back(injection);
    }
    bool enable_related = (net >= 0 && enable_net_[net]) ||
                          ((type.kind == Kind::ScanFlop || type.kind == Kind::ClockGate) && local == type.scan_enable);
    if (enable_related) {
      enable_fault = true;
      enable_sites.push_back(pin);
    }
  }

  // Where a fault can turn a scan enable off, the data and enable cones of
  // the flops and gates that it reaches are simulated as well.
  std::vector<int> cells = base_;
  std::vector<char> marks(insts, 0);
  if (enable_fault) {
    std::vector<char> reached(nets, 0);
    std::vector<int> stack, cones;
    for (int pin : enable_sites) {
      int inst = m_.pin_inst[pin];
      const CellType& type = m_.types[m_.insts[inst].type];
      int local = pin - m_.insts[inst].first_pin;
      if (local < type.inputs && c_.position[inst] < 0) {
        marks[inst] = 1;
        continue;
      }
      int net = m_.pin_net[pin];
      if (local < type.inputs) net = -1, marks[inst] = 1;
      if (net >= 0 && !reached[net]) reached[net] = 1, stack.push_back(net);
      if (local < type.inputs && c_.position[inst] >= 0) {
        for (int o = type.inputs; o < static_cast<int>(type.pins.size()); ++o) {
          int out = m_.pin_net[m_.insts[inst].first_pin + o];
          if (out >= 0 && !reached[out]) reached[out] = 1, stack.push_back(out);
        }
      }
    }
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      for (int load : c_.loads[net]) {
        int inst = m_.pin_inst[load];
        if (marks[inst]) continue;
        marks[inst] = 1;
        if (c_.position[inst] < 0) continue;
        const Instance& cell = m_.insts[inst];
        const CellType& type = m_.types[cell.type];
        if (type.kind == Kind::ClockGate) continue;
        for (int o = type.inputs; o < static_cast<int>(type.pins.size()); ++o) {
          int out = m_.pin_net[cell.first_pin + o];
          if (out >= 0 && !reached[out]) reached[out] = 1, stack.push_back(out);
        }
      }
    }
    // fan-in of D pins and clock gate enables of the marked sequential cells
    std::vector<char> seen(nets, 0);
    for (size_t i = 0; i < insts; ++i) {
      if (!marks[i]) continue;
      const Instance& cell = m_.insts[i];
      const CellType& type = m_.types[cell.type];
      int pin = type.kind == Kind::ScanFlop ? type.data : type.kind == Kind::ClockGate ? type.enable : -1;
      if (pin >= 0 && m_.pin_net[cell.first_pin + pin] >= 0) {
        int net = m_.pin_net[cell.first_pin + pin];
        if (!seen[net]) seen[net] = 1, stack.push_back(net);
      }
      if (c_.position[i] >= 0) {
        for (int p = 0; p < type.inputs; ++p) {
          int net = m_.pin_net[cell.first_pin + p];
          if (net >= 0 && !seen[net]) seen[net] = 1, stack.push_back(net);
        }
        extra[i] = 1;
      }
    }
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      int driver = c_.driver[net];
      if (driver < 0) continue;
      int inst = m_.pin_inst[driver];
      if (c_.position[inst] < 0 || extra[inst]) continue;
      extra[inst] = 1;
      const Instance& cell = m_.insts[inst];
      const CellType& type = m_.types[cell.type];
      for (int p = 0; p < type.inputs; ++p) {
        int in = m_.pin_net[cell.first_pin + p];
        if (in >= 0 && !seen[in]) seen[in] = 1, stack.push_back(in);
      }
    }
    cells.clear();
    for (int inst : c_.order)
      if (base_mark_[inst] || extra[inst]) cells.push_back(inst);
  }

  // From a record, only the cells that the faults reach and the cells that
  // feed them are simulated, and every other scan flop takes its recorded state.
  const size_t flop_count = c_.flops.size();
  std::vector<int> sim_flops, boundary;
  if (good) {
    std::vector<char> relevant(insts, 0), in_f(insts, 0), net_f(nets, 0), flop_f(flop_count, 0);
    for (int i : cells) relevant[i] = 1;
    std::vector<int> stack;
    auto reach_net = [&](int net) {
      if (net >= 0 && !net_f[net]) net_f[net] = 1, stack.push_back(net);
    };
    auto enter = [&](int inst) {
      if (in_f[inst]) return;
      int k = c_.flop_of[inst];
      if (k < 0 && !relevant[inst]) return;
      in_f[inst] = 1;
      if (k >= 0) flop_f[k] = 1;
      const Instance& cell = m_.insts[inst];
      const CellType& type = m_.types[cell.type];
      for (int o = type.inputs; o < static_cast<int>(type.pins.size()); ++o) reach_net(m_.pin_net[cell.first_pin + o]);
    };
    for (int fault : faults) {
      int pin = fault_pin(fault);
      int inst = m_.pin_inst[pin];
      if (pin - m_.insts[inst].first_pin >= m_.types[m_.insts[inst].type].inputs)
        reach_net(m_.pin_net[pin]);
      else
        enter(inst);
    }
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      for (int load : c_.loads[net]) enter(m_.pin_inst[load]);
    }

    // fan-in of the reached cells, down to flops and inputs
    std::vector<char> in_s(insts, 0), seen(nets, 0), boundary_mark(flop_count, 0);
    auto feed = [&](int net) {
      if (net >= 0 && !seen[net]) seen[net] = 1, stack.push_back(net);
    };
    for (size_t i = 0; i < insts; ++i) {
      if (!in_f[i]) continue;
      const Instance& cell = m_.insts[i];
      const CellType& type = m_.types[cell.type];
      int k = c_.flop_of[i];
      if (k < 0) {
        in_s[i] = 1;
        for (int p = 0; p < type.inputs; ++p) feed(m_.pin_net[cell.first_pin + p]);
      } else {
        for (int p : {type.clock, type.scan_enable, type.scan_in}) feed(m_.pin_net[cell.first_pin + p]);
        if (marks[i]) feed(m_.pin_net[cell.first_pin + type.data]);
      }
    }
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      int driver = c_.driver[net];
      if (driver < 0) continue;
      int inst = m_.pin_inst[driver];
      int k = c_.flop_of[inst];
      if (k >= 0) {
        if (!flop_f[k]) boundary_mark[k] = 1;
        continue;
      }
      if (!relevant[inst] || in_s[inst]) continue;
      in_s[inst] = 1;
      const Instance& cell = m_.insts[inst];
      const CellType& type = m_.types[cell.type];
      for (int p = 0; p < type.inputs; ++p) feed(m_.pin_net[cell.first_pin + p]);
    }
    std::vector<int> kept;
    for (int i : cells)
      if (in_s[i]) kept.push_back(i);
    cells.swap(kept);
    for (size_t k = 0; k < flop_count; ++k) {
      if (flop_f[k]) sim_flops.push_back(static_cast<int>(k));
      if (boundary_mark[k]) boundary.push_back(static_cast<int>(k));
    }
  } else {
    for (size_t k = 0; k < flop_count; ++k) sim_flops.push_back(static_cast<int>(k));
  }

  auto force_net = [&](int net, Word3 value) {
    if (net >= 0 && net_slot[net] >= 0)
      for (const Injection& injection : net_list[net_slot[net]]) value = w_force(value, injection.mask, injection.value);
    return value;
  };

  std::vector<Word3> low(nets, w_x()), high(nets, w_x()), latch(insts, w_x());
  std::vector<Word3> state(c_.flops.size(), w_x());
  if (split)
    for (size_t b = 0; b < faults.size(); ++b) {
      int k = (*split)[b];
      if (k >= 0) state[k] = w_force(state[k], 1ull << b, split_value);
    }
  // sources that do not change: every free input low, resets inactive, the
  // test constants, shift enable high
  std::vector<Word3> inputs(m_.inputs.size(), w_const(false));
  for (size_t f = 0; f < c_.free_inputs.size(); ++f)
    if (c_.reset_inactive[f] >= 0) inputs[c_.free_inputs[f]] = w_const(c_.reset_inactive[f]);
  for (size_t p = 0; p < m_.inputs.size(); ++p)
    if (c_.input_role[p] == Circuit::Role::Constant) inputs[p] = w_const(c_.input_constant[p]);
  inputs[c_.shift_enable_port] = w_const(true);
  for (size_t i = 0; i < insts; ++i) {
    const Instance& cell = m_.insts[i];
    const CellType& type = m_.types[cell.type];
    if (type.kind == Kind::Flop || type.kind == Kind::Macro)
      for (int o = type.inputs; o < static_cast<int>(type.pins.size()); ++o) {
        int net = m_.pin_net[cell.first_pin + o];
        if (net >= 0) low[net] = force_net(net, w_x());
      }
  }

  Word3 in[32];
  Word3 out[8];
  uint64_t seen = 0;
  const size_t cycles = scan_in.size();
  for (size_t cycle = 0; cycle < cycles && (seen & group) != group; ++cycle) {
    for (size_t chain = 0; chain < c_.scan_in_ports.size(); ++chain) {
      int bit = scan_in[cycle][chain];
      inputs[c_.scan_in_ports[chain]] = bit < 0 ? w_x() : w_const(bit);
    }
    for (size_t p = 0; p < m_.inputs.size(); ++p) {
      int net = m_.inputs[p].net;
      low[net] = force_net(net, c_.input_role[p] == Circuit::Role::Clock ? w_const(false) : inputs[p]);
    }
    if (record)
      for (size_t k = 0; k < flop_count; ++k)
        record->push_back(state[k].one & 1 ? 1 : state[k].zero & 1 ? 0 : -1);
    if (good) {
      const int8_t* before = good->data() + cycle * flop_count;
      for (int k : boundary) {
        const Instance& cell = m_.insts[c_.flops[k]];
        int qn = m_.pin_net[cell.first_pin + m_.types[cell.type].inputs];
        if (qn >= 0) low[qn] = force_net(qn, before[k] < 0 ? w_x() : w_const(before[k] == 0));
      }
    }
    for (int k : sim_flops) {
      const Instance& cell = m_.insts[c_.flops[k]];
      int qn = m_.pin_net[cell.first_pin + m_.types[cell.type].inputs];
      if (qn >= 0) low[qn] = force_net(qn, w_not(state[k]));
    }

    for (int i : cells) {
      const Instance& cell = m_.insts[i];
      const CellType& type = m_.types[cell.type];
      const int* pins = &m_.pin_net[cell.first_pin];
      for (int p = 0; p < type.inputs; ++p) in[p] = pins[p] >= 0 ? low[pins[p]] : w_x();
      if (inst_slot[i] >= 0)
        for (const Injection& injection : inst_list[inst_slot[i]])
          in[injection.pin - cell.first_pin] = w_force(in[injection.pin - cell.first_pin], injection.mask, injection.value);
      switch (type.kind) {
        case Kind::Tie0: out[0] = w_const(false); break;
        case Kind::Tie1: out[0] = w_const(true); break;
        case Kind::ClockGate: {
          Word3 open = w_or(in[type.enable], in[type.scan_enable]);
          latch[i] = Word3{in[type.clock].zero & open.one, in[type.clock].zero & open.zero};
          out[0] = w_and(in[type.clock], latch[i]);
          break;
        }
        default: evaluate_cell(type, in, out);
      }
      for (int o = 0; o < static_cast<int>(type.pins.size()) - type.inputs; ++o)
        if (pins[type.inputs + o] >= 0) low[pins[type.inputs + o]] = force_net(pins[type.inputs + o], out[o]);
    }

    // strobe before the pulse
    for (size_t chain = 0; chain < c_.scan_out_ports.size(); ++chain) {
      int bit = expected[cycle][chain];
      if (bit >= 0) seen |= w_differ(low[m_.outputs[c_.scan_out_ports[chain]].net], w_const(bit));
    }

    // both clocks pulse in shift
    for (int port : c_.clock_ports) {
      int net = m_.inputs[port].net;
      high[net] = force_net(net, w_const(true));
    }
    auto high_value = [&](int net) { return net < 0 ? w_x() : c_.clock_net[net] ? high[net] : low[net]; };
    for (int i : cells) {
      if (!c_.clock_cell[i]) continue;
      const Instance& cell = m_.insts[i];
      const CellType& type = m_.types[cell.type];
      const int* pins = &m_.pin_net[cell.first_pin];
      for (int p = 0; p < type.inputs; ++p) in[p] = high_value(pins[p]);
      if (inst_slot[i] >= 0)
        for (const Injection& injection : inst_list[inst_slot[i]])
          in[injection.pin - cell.first_pin] = w_force(in[injection.pin - cell.first_pin], injection.mask, injection.value);
      if (type.kind == Kind::ClockGate)
        out[0] = w_and(in[type.clock], latch[i]);
      else if (type.kind == Kind::Tie0 || type.kind == Kind::Tie1)
        out[0] = w_const(type.kind == Kind::Tie1);
      else
        evaluate_cell(type, in, out);
      for (int o = 0; o < static_cast<int>(type.pins.size()) - type.inputs; ++o) {
        int net = pins[type.inputs + o];
        if (net >= 0 && c_.clock_net[net]) high[net] = force_net(net, out[o]);
      }
    }

    for (int k : sim_flops) {
      const Instance& cell = m_.insts[c_.flops[k]];
      const CellType& type = m_.types[cell.type];
      const int* pins = &m_.pin_net[cell.first_pin];
      Word3 pin_low[4], pin_high;
      for (int p = 0; p < 4; ++p) pin_low[p] = pins[p] >= 0 ? low[pins[p]] : w_x();
      pin_high = high_value(pins[type.clock]);
      if (inst_slot[c_.flops[k]] >= 0)
        for (const Injection& injection : inst_list[inst_slot[c_.flops[k]]]) {
          int p = injection.pin - cell.first_pin;
          pin_low[p] = w_force(pin_low[p], injection.mask, injection.value);
          if (p == type.clock) pin_high = w_force(pin_high, injection.mask, injection.value);
        }
      state[k] = w_next(pin_low[type.clock], pin_high, pin_low[type.scan_enable], pin_low[type.scan_in],
                        pin_low[type.data], state[k]);
    }
  }
  return seen & group;
}

}  // namespace atpg
