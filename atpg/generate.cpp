#include "generate.hpp"

#include <cstdio>
#include <cstdlib>
#include <algorithm>
#include <chrono>
#include <stdexcept>

namespace atpg {

Generator::Generator(const Circuit& c)
    : c_(c), m_(*c.model), nets_(c.model->nets.size()), insts_(c.model->insts.size()), flops_(c.flops.size()) {
  const size_t nets = kMaxFrames * nets_;
  const size_t insts = kMaxFrames * insts_;
  const size_t flops = kMaxFrames * flops_;
  cone_low_.assign(nets, 0);
  cone_high_.assign(nets, 0);
  cone_latch_.assign(insts, 0);
  observed_mark_.assign(flops, 0);
  exact_mark_.assign(flops, 0);
  exact_net_.assign(nets_, 0);
  touched_all_.assign(insts_, 0);
  modeled_.assign(insts_, 0);
  touched_mark_.assign(insts, 0);
  good_low_.resize(nets);
  good_high_.resize(nets);
  faulty_low_.resize(nets);
  faulty_high_.resize(nets);
  good_latch_.resize(insts);
  faulty_latch_.resize(insts);
  good_low_mark_.assign(nets, 0);
  good_high_mark_.assign(nets, 0);
  faulty_low_mark_.assign(nets, 0);
  faulty_high_mark_.assign(nets, 0);
  good_latch_mark_.assign(insts, 0);
  faulty_latch_mark_.assign(insts, 0);
  good_next_.resize(flops);
  faulty_next_.resize(flops);
  good_next_mark_.assign(flops, 0);
  faulty_next_mark_.assign(flops, 0);
  for (int w = 0; w < 2; ++w) {
    hit_[w].resize(insts_);
    hit_mark_[w].assign(insts_, 0);
  }
  size_t sources = m_.inputs.size() + flops_;
  source_var_.assign(sources, 0);
  source_mark_.assign(sources, 0);
}

// literals, folded where an operand is constant

int Generator::lit_and(int a, int b) {
  if (a == -true_ || b == -true_ || a == -b) return -true_;
  if (a == true_) return b;
  if (b == true_ || a == b) return a;
  int o = solver_->new_var();
  solver_->add_clause({-o, a});
  solver_->add_clause({-o, b});
  solver_->add_clause({o, -a, -b});
  clauses_ += 3;
  return o;
}

int Generator::lit_xor(int a, int b) {
  if (a == -true_) return b;
  if (b == -true_) return a;
  if (a == true_) return -b;
  if (b == true_) return -a;
  if (a == b) return -true_;
  if (a == -b) return true_;
  int o = solver_->new_var();
  solver_->add_clause({-o, a, b});
  solver_->add_clause({-o, -a, -b});
  solver_->add_clause({o, -a, b});
  solver_->add_clause({o, a, -b});
  clauses_ += 4;
  return o;
}

Generator::Sig Generator::sig_and(Sig a, Sig b) {
  if (binary(a) && binary(b)) {
    int o = lit_and(a.one, b.one);
    return {o, -o};
  }
  return {lit_and(a.one, b.one), lit_or(a.zero, b.zero)};
}

Generator::Sig Generator::sig_xor(Sig a, Sig b) {
  if (binary(a) && binary(b)) {
    int o = lit_xor(a.one, b.one);
    return {o, -o};
  }
  return {lit_or(lit_and(a.one, b.zero), lit_and(a.zero, b.one)),
          lit_or(lit_and(a.one, b.one), lit_and(a.zero, b.zero))};
}

Generator::Sig Generator::sig_mux(Sig select, Sig high, Sig low) {
  if (select.one == true_) return high;
  if (select.zero == true_) return low;
  if (binary(select) && binary(high) && binary(low)) {
    int o = lit_or(lit_and(select.one, high.one), lit_and(select.zero, low.one));
    return {o, -o};
  }
  return {lit_or(lit_or(lit_and(select.one, high.one), lit_and(select.zero, low.one)), lit_and(high.one, low.one)),
          lit_or(lit_or(lit_and(select.one, high.zero), lit_and(select.zero, low.zero)),
                 lit_and(high.zero, low.zero))};
}

Generator::Sig Generator::sig_next(Sig clock_low, Sig clock_high, Sig scan_enable, Sig scan_in, Sig data,
                                   Sig state) {
  Sig captured = sig_mux(scan_enable, scan_in, data);
  int rise = lit_and(clock_low.zero, clock_high.one);
  int hold = lit_or(clock_low.one, clock_high.zero);
  if (rise == true_) return captured;
  if (hold == true_) return state;
  return {lit_or(lit_or(lit_and(rise, captured.one), lit_and(hold, state.one)), lit_and(captured.one, state.one)),
          lit_or(lit_or(lit_and(rise, captured.zero), lit_and(hold, state.zero)), lit_and(captured.zero, state.zero))};
}

Generator::Sig Generator::evaluate(const CellType& type, const Sig* inputs, int output) {
  Sig stack[64];
  int top = 0;
  for (const Op& op : type.programs[output]) {
    switch (op.code) {
      case OpCode::Input: stack[top++] = inputs[op.pin]; break;
      case OpCode::Zero: stack[top++] = sig_const(false); break;
      case OpCode::One: stack[top++] = sig_const(true); break;
      case OpCode::Not: stack[top - 1] = sig_not(stack[top - 1]); break;
      case OpCode::And: --top; stack[top - 1] = sig_and(stack[top - 1], stack[top]); break;
      case OpCode::Or: --top; stack[top - 1] = sig_or(stack[top - 1], stack[top]); break;
      case OpCode::Xor: --top; stack[top - 1] = sig_xor(stack[top - 1], stack[top]); break;
    }
  }
  return stack[0];
}

Generator::Sig Generator::source(int id) {
  if (source_mark_[id] != stamp_) {
    source_mark_[id] = stamp_;
    source_var_[id] = solver_->new_var();
    sources_.push_back({id, source_var_[id]});
  }
  return {source_var_[id], -source_var_[id]};
}

Generator::Sig Generator::unknown() {
  if (!options_.unknown_free) return sig_x();
  int v = solver_->new_var();
  return {v, -v};
}

// A clock gate's latch follows its enable while the clock is low. Otherwise
// it holds a value that the frame does not know, which a proof leaves free.
Generator::Sig Generator::latch(Sig clock, Sig open) {
  if (!options_.unknown_free) return {lit_and(clock.zero, open.one), lit_and(clock.zero, open.zero)};
  return sig_mux(Sig{clock.zero, clock.one}, open, unknown());
}

// Read data in the third frame: the word that the first pulse wrote, where
// the second pulse reads the same address. Any other word is unknown.
Generator::Sig Generator::memory(int frame, int net, bool faulty) {
  int driver = c_.driver[net];
  int inst = m_.pin_inst[driver];
  const Instance& cell = m_.insts[inst];
  const CellType& type = m_.types[cell.type];
  // only the memories that the fault reached or that feed its cone; the
  // others are left unknown
  if (frame != 2 || options_.frames != 3 || !type.memory || modeled_[inst] != stamp_) return unknown();
  int local = driver - cell.first_pin;
  size_t bit = 0;
  while (bit < type.read_data.size() && type.read_data[bit] != local) ++bit;
  auto pin_low = [&](int f, int pin) {
    return faulty ? faulty_pin_low(f, inst, pin) : good_low(f, m_.pin_net[cell.first_pin + pin]);
  };
  auto pin_high = [&](int f, int pin) {
    return faulty ? faulty_pin_high(f, inst, pin) : good_high(f, m_.pin_net[cell.first_pin + pin]);
  };
  int& hit = hit_[faulty][inst];
  if (hit_mark_[faulty][inst] != stamp_) {
    hit_mark_[faulty][inst] = stamp_;
    int h = lit_and(lit_and(pin_low(0, type.clock).zero, pin_high(0, type.clock).one),
                    lit_and(pin_low(0, type.chip_enable).one, pin_low(0, type.write_enable).one));
    for (int a : type.address) {
      Sig write = pin_low(0, a);
      Sig read = pin_low(1, a);
      h = lit_and(h, lit_or(lit_and(write.one, read.one), lit_and(write.zero, read.zero)));
    }
    int reads = lit_and(lit_and(pin_low(1, type.clock).zero, pin_high(1, type.clock).one),
                        pin_low(1, type.chip_enable).one);
    hit = lit_and(h, reads);
  }
  Sig data = pin_low(0, type.write_data[bit]);
  if (!options_.unknown_free) return {lit_and(hit, data.one), lit_and(hit, data.zero)};
  return sig_mux(Sig{hit, -hit}, data, unknown());
}

// good machine

Generator::Sig Generator::good_state(int f, int flop) {
  if (f == 0) return source(static_cast<int>(m_.inputs.size()) + flop);
  if (exact_mark_[flop_at(f, flop)] != stamp_) return sig_x();
  return good_next(f - 1, flop);
}

Generator::Sig Generator::good_next(int f, int flop) {
  size_t i = flop_at(f, flop);
  if (good_next_mark_[i] == stamp_) return good_next_[i];
  const Instance& cell = m_.insts[c_.flops[flop]];
  const CellType& type = m_.types[cell.type];
  auto net = [&](int role) { return m_.pin_net[cell.first_pin + role]; };
  Sig result = sig_next(good_low(f, net(type.clock)), good_high(f, net(type.clock)), good_low(f, net(type.scan_enable)),
                        good_low(f, net(type.scan_in)), good_low(f, net(type.data)), good_state(f, flop));
  good_next_mark_[i] = stamp_;
  good_next_[i] = result;
  return result;
}

Generator::Sig Generator::good_low(int f, int net) {
  if (net < 0) return unknown();
  size_t i = at(f, net);
  if (good_low_mark_[i] == stamp_) return good_low_[i];
  Sig result;
  int port = c_.input_of[net];
  int driver = c_.driver[net];
  if (port >= 0) {
    switch (c_.input_role[port]) {
      case Circuit::Role::Free: result = source(port); break;
      case Circuit::Role::Constant:
        result = options_.release_constants ? source(port) : sig_const(c_.input_constant[port]);
        break;
      default: result = sig_const(false);
    }
  } else if (driver < 0) {
    result = unknown();
  } else {
    int inst = m_.pin_inst[driver];
    const Instance& cell = m_.insts[inst];
    const CellType& type = m_.types[cell.type];
    int output = driver - cell.first_pin - type.inputs;
    switch (type.kind) {
      case Kind::Tie0: result = sig_const(false); break;
      case Kind::Tie1: result = sig_const(true); break;
      case Kind::ScanFlop: result = sig_not(good_state(f, c_.flop_of[inst])); break;
      case Kind::Flop: result = unknown(); break;
      case Kind::Macro: result = memory(f, net, false); break;
      case Kind::ClockGate:
        result = sig_and(good_low(f, m_.pin_net[cell.first_pin + type.clock]), good_latch(f, inst));
        break;
      case Kind::Comb: {
        Sig in[32];
        for (int p = 0; p < type.inputs; ++p) in[p] = good_low(f, m_.pin_net[cell.first_pin + p]);
        result = evaluate(type, in, output);
        break;
      }
    }
  }
  good_low_mark_[i] = stamp_;
  good_low_[i] = result;
  return result;
}

Generator::Sig Generator::good_latch(int f, int inst) {
  size_t i = inst_at(f, inst);
  if (good_latch_mark_[i] == stamp_) return good_latch_[i];
  const Instance& cell = m_.insts[inst];
  const CellType& type = m_.types[cell.type];
  Sig clock = good_low(f, m_.pin_net[cell.first_pin + type.clock]);
  Sig open = sig_or(good_low(f, m_.pin_net[cell.first_pin + type.enable]),
                    good_low(f, m_.pin_net[cell.first_pin + type.scan_enable]));
  Sig result = latch(clock, open);
  good_latch_mark_[i] = stamp_;
  good_latch_[i] = result;
  return result;
}

Generator::Sig Generator::good_high(int f, int net) {
  if (net < 0) return unknown();
  if (!c_.clock_net[net]) return good_low(f, net);
  size_t i = at(f, net);
  if (good_high_mark_[i] == stamp_) return good_high_[i];
  Sig result;
  int port = c_.input_of[net];
  int driver = c_.driver[net];
  if (port >= 0) {
    result = sig_const(c_.clock_ports[options_.clock] == port);
  } else {
    int inst = m_.pin_inst[driver];
    const Instance& cell = m_.insts[inst];
    const CellType& type = m_.types[cell.type];
    int output = driver - cell.first_pin - type.inputs;
    if (type.kind == Kind::ClockGate) {
      result = sig_and(good_high(f, m_.pin_net[cell.first_pin + type.clock]), good_latch(f, inst));
    } else if (type.kind == Kind::Comb) {
      Sig in[32];
      for (int p = 0; p < type.inputs; ++p) in[p] = good_high(f, m_.pin_net[cell.first_pin + p]);
      result = evaluate(type, in, output);
    } else {
      result = good_low(f, net);
    }
  }
  good_high_mark_[i] = stamp_;
  good_high_[i] = result;
  return result;
}

// faulty machine, which differs from the good one only in the fault's cone

Generator::Sig Generator::faulty_pin_low(int f, int inst, int local) {
  if (inst == fault_inst_ && local == fault_local_) return sig_const(stuck_);
  return faulty_low(f, m_.pin_net[m_.insts[inst].first_pin + local]);
}

Generator::Sig Generator::faulty_pin_high(int f, int inst, int local) {
  if (inst == fault_inst_ && local == fault_local_) return sig_const(stuck_);
  return faulty_high(f, m_.pin_net[m_.insts[inst].first_pin + local]);
}

Generator::Sig Generator::faulty_state(int f, int flop) {
  if (f == 0 || options_.frames == 3 || observed_mark_[flop_at(f - 1, flop)] != stamp_) return good_state(f, flop);
  if (exact_mark_[flop_at(f, flop)] != stamp_) return sig_x();
  return faulty_next(f - 1, flop);
}

Generator::Sig Generator::faulty_next(int f, int flop) {
  size_t i = flop_at(f, flop);
  if (faulty_next_mark_[i] == stamp_) return faulty_next_[i];
  int inst = c_.flops[flop];
  const CellType& type = m_.types[m_.insts[inst].type];
  Sig result = sig_next(faulty_pin_low(f, inst, type.clock), faulty_pin_high(f, inst, type.clock),
                        faulty_pin_low(f, inst, type.scan_enable), faulty_pin_low(f, inst, type.scan_in),
                        faulty_pin_low(f, inst, type.data), faulty_state(f, flop));
  faulty_next_mark_[i] = stamp_;
  faulty_next_[i] = result;
  return result;
}

Generator::Sig Generator::faulty_low(int f, int net) {
  if (net < 0) return unknown();
  size_t i = at(f, net);
  if (cone_low_[i] != stamp_) return good_low(f, net);
  if (faulty_low_mark_[i] == stamp_) return faulty_low_[i];
  Sig result;
  int driver = c_.driver[net];
  if (net == site_net_) {
    result = sig_const(stuck_);
  } else if (driver < 0) {
    result = good_low(f, net);
  } else {
    int inst = m_.pin_inst[driver];
    const Instance& cell = m_.insts[inst];
    const CellType& type = m_.types[cell.type];
    int output = driver - cell.first_pin - type.inputs;
    if (type.kind == Kind::ClockGate) {
      result = sig_and(faulty_pin_low(f, inst, type.clock), faulty_latch(f, inst));
    } else if (type.kind == Kind::Comb) {
      Sig in[32];
      for (int p = 0; p < type.inputs; ++p) in[p] = faulty_pin_low(f, inst, p);
      result = evaluate(type, in, output);
    } else if (type.kind == Kind::ScanFlop) {
      result = sig_not(faulty_state(f, c_.flop_of[inst]));
    } else if (type.kind == Kind::Macro) {
      result = memory(f, net, true);
    } else {
      result = good_low(f, net);
    }
  }
  faulty_low_mark_[i] = stamp_;
  faulty_low_[i] = result;
  return result;
}

Generator::Sig Generator::faulty_latch(int f, int inst) {
  size_t i = inst_at(f, inst);
  if (cone_latch_[i] != stamp_) return good_latch(f, inst);
  if (faulty_latch_mark_[i] == stamp_) return faulty_latch_[i];
  const CellType& type = m_.types[m_.insts[inst].type];
  Sig clock = faulty_pin_low(f, inst, type.clock);
  Sig open = sig_or(faulty_pin_low(f, inst, type.enable), faulty_pin_low(f, inst, type.scan_enable));
  Sig result = latch(clock, open);
  faulty_latch_mark_[i] = stamp_;
  faulty_latch_[i] = result;
  return result;
}

Generator::Sig Generator::faulty_high(int f, int net) {
  if (net < 0) return unknown();
  if (!c_.clock_net[net]) return faulty_low(f, net);
  size_t i = at(f, net);
  if (cone_high_[i] != stamp_) return good_high(f, net);
  if (faulty_high_mark_[i] == stamp_) return faulty_high_[i];
  Sig result;
  int driver = c_.driver[net];
  if (net == site_net_) {
    result = sig_const(stuck_);
  } else if (driver < 0) {
    result = good_high(f, net);
  } else {
    int inst = m_.pin_inst[driver];
    const Instance& cell = m_.insts[inst];
    const CellType& type = m_.types[cell.type];
    int output = driver - cell.first_pin - type.inputs;
    if (type.kind == Kind::ClockGate) {
      result = sig_and(faulty_pin_high(f, inst, type.clock), faulty_latch(f, inst));
    } else if (type.kind == Kind::Comb) {
      Sig in[32];
      for (int p = 0; p < type.inputs; ++p) in[p] = faulty_pin_high(f, inst, p);
      result = evaluate(type, in, output);
    } else {
      result = good_high(f, net);
    }
  }
  faulty_high_mark_[i] = stamp_;
  faulty_high_[i] = result;
  return result;
}

// structure of the fault's cone, frame by frame

void Generator::mark_cone(int fault, int frames) {
  int pin = fault / 2;
  stuck_ = fault & 1;
  fault_inst_ = m_.pin_inst[pin];
  const Instance& fault_cell = m_.insts[fault_inst_];
  const CellType& fault_type = m_.types[fault_cell.type];
  fault_local_ = pin - fault_cell.first_pin;
  site_net_ = fault_local_ >= fault_type.inputs ? m_.pin_net[pin] : -1;
  observed_nets_.clear();
  touched_bits_.clear();
  modeled_list_.clear();
  black_box_ = false;

  for (int f = 0; f < frames; ++f) {
    observed_flops_[f].clear();
    touched_[f].clear();
    std::vector<int> low_stack, high_stack;
    auto mark_low = [&](int net) {
      if (net >= 0 && cone_low_[at(f, net)] != stamp_) {
        cone_low_[at(f, net)] = stamp_;
        low_stack.push_back(net);
      }
    };
    auto mark_high = [&](int net) {
      if (net >= 0 && c_.clock_net[net] && cone_high_[at(f, net)] != stamp_) {
        cone_high_[at(f, net)] = stamp_;
        high_stack.push_back(net);
      }
    };
    auto observe = [&](int k) {
      if (observed_mark_[flop_at(f, k)] != stamp_) {
        observed_mark_[flop_at(f, k)] = stamp_;
        observed_flops_[f].push_back(k);
      }
    };
    // A memory's write data pin reaches its own read data bit alone; any
    // other pin can change every word that it reads.
    auto sink = [&](int inst, int local) {
      const CellType& type = m_.types[m_.insts[inst].type];
      if (type.kind == Kind::ScanFlop) {
        observe(c_.flop_of[inst]);
      } else if (type.memory && frames == 3 && f < 2) {
        if (touched_mark_[inst_at(f, inst)] != stamp_) {
          touched_mark_[inst_at(f, inst)] = stamp_;
          touched_[f].push_back(inst);
        }
        if (modeled_[inst] != stamp_) {
          modeled_[inst] = stamp_;
          modeled_list_.push_back(inst);
        }
        size_t bit = 0;
        while (bit < type.write_data.size() && type.write_data[bit] != local) ++bit;
        if (bit == type.write_data.size())
          touched_all_[inst] = stamp_;
        else if (f == 0)
          touched_bits_.push_back({inst, static_cast<int>(bit)});
      } else {
        black_box_ = true;
      }
    };
    auto affect = [&](int inst, bool from_low, bool from_high) {
      const Instance& cell = m_.insts[inst];
      const CellType& type = m_.types[cell.type];
      if (frames == 3 && f == 2)
        for (int p = 0; p < type.inputs; ++p) {
          int net = m_.pin_net[cell.first_pin + p];
          int driver = net >= 0 ? c_.driver[net] : -1;
          if (driver >= 0 && m_.types[m_.insts[m_.pin_inst[driver]].type].memory &&
              modeled_[m_.pin_inst[driver]] != stamp_) {
            modeled_[m_.pin_inst[driver]] = stamp_;
            modeled_list_.push_back(m_.pin_inst[driver]);
          }
        }
      if (type.kind == Kind::ClockGate && from_low) cone_latch_[inst_at(f, inst)] = stamp_;
      for (int o = type.inputs; o < static_cast<int>(type.pins.size()); ++o) {
        int net = m_.pin_net[cell.first_pin + o];
        if (from_low) {
          mark_low(net);
          if (c_.clock_cell[inst]) mark_high(net);
        }
        if (from_high) mark_high(net);
      }
    };

    if (fault_local_ >= fault_type.inputs) {
      mark_low(site_net_);
      mark_high(site_net_);
    } else if (c_.position[fault_inst_] >= 0) {
      affect(fault_inst_, true, c_.clock_cell[fault_inst_]);
    } else {
      sink(fault_inst_, fault_local_);
    }
    // A three-pulse test keeps the earlier frames' flops unchanged instead,
    // so their states need not be followed.
    if (f > 0 && frames == 1) {
      for (int k : observed_flops_[f - 1]) {
        const Instance& cell = m_.insts[c_.flops[k]];
        mark_low(m_.pin_net[cell.first_pin + m_.types[cell.type].inputs]);
        observe(k);
      }
    }
    if (f == 2) {
      for (int w = 0; w < 2; ++w)
        for (int inst : touched_[w]) {
          const Instance& cell = m_.insts[inst];
          if (touched_all_[inst] == stamp_)
            for (int p : m_.types[cell.type].read_data) mark_low(m_.pin_net[cell.first_pin + p]);
        }
      for (const auto& [inst, bit] : touched_bits_) {
        const Instance& cell = m_.insts[inst];
        mark_low(m_.pin_net[cell.first_pin + m_.types[cell.type].read_data[bit]]);
      }
    }

    while (!low_stack.empty() || !high_stack.empty()) {
      if (!low_stack.empty()) {
        int net = low_stack.back();
        low_stack.pop_back();
        if (f == 0 && c_.output_net[net])
          for (int port : c_.measured_outputs)
            if (m_.outputs[port].net == net) observed_nets_.push_back(net);
        for (int load : c_.loads[net]) {
          int inst = m_.pin_inst[load];
          if (c_.position[inst] >= 0)
            affect(inst, true, false);
          else
            sink(inst, load - m_.insts[inst].first_pin);
        }
      } else {
        int net = high_stack.back();
        high_stack.pop_back();
        for (int load : c_.loads[net]) {
          int inst = m_.pin_inst[load];
          if (c_.position[inst] >= 0) {
            if (c_.clock_cell[inst]) affect(inst, false, true);
          } else {
            sink(inst, load - m_.insts[inst].first_pin);
          }
        }
      }
    }
  }
}

// In the later frames of a three-pulse capture, a flop's state is followed
// only where it lies a few cells before a pin that the read or the capture
// needs: the address, enables and clock of a memory that the fault reached,
// and the data, enable and clock of the flops that observe it. Every other
// state is taken as unknown, which keeps the instance small and the tests
// sound.
void Generator::mark_exact(int depth) {
  std::vector<std::pair<int, int>> stack;  // net, depth left
  auto back = [&](int f, std::vector<std::pair<int, int>>& seeds) {
    std::vector<uint32_t>& seen = exact_net_;
    ++exact_stamp_;
    while (!seeds.empty()) {
      auto [net, left] = seeds.back();
      seeds.pop_back();
      if (net < 0 || seen[net] == exact_stamp_) continue;
      seen[net] = exact_stamp_;
      int driver = c_.driver[net];
      if (driver < 0) continue;
      int inst = m_.pin_inst[driver];
      const Instance& cell = m_.insts[inst];
      const CellType& type = m_.types[cell.type];
      if (type.kind == Kind::ScanFlop) {
        exact_mark_[flop_at(f, c_.flop_of[inst])] = stamp_;
      } else if (c_.position[inst] >= 0 && (left > 0 || c_.clock_cell[inst])) {
        // clock buffers and gates cost no depth, so that a gate's enable is reached
        int next = c_.clock_cell[inst] ? left : left - 1;
        for (int p = 0; p < type.inputs; ++p) seeds.push_back({m_.pin_net[cell.first_pin + p], next});
      }
    }
  };
  auto flop_pins = [&](int k, std::vector<std::pair<int, int>>& seeds) {
    const Instance& cell = m_.insts[c_.flops[k]];
    const CellType& type = m_.types[cell.type];
    for (int role : {type.clock, type.scan_enable, type.data}) seeds.push_back({m_.pin_net[cell.first_pin + role], depth});
  };

  std::vector<std::pair<int, int>> seeds;
  for (int k : observed_flops_[2]) flop_pins(k, seeds);
  back(2, seeds);
  for (int k = 0; k < static_cast<int>(flops_); ++k)
    if (exact_mark_[flop_at(2, k)] == stamp_) flop_pins(k, seeds);
  for (int inst : modeled_list_) {
      const Instance& cell = m_.insts[inst];
      const CellType& type = m_.types[cell.type];
      for (int p = 0; p < type.inputs; ++p)
        if (p == type.clock || p == type.chip_enable || p == type.write_enable ||
            std::find(type.address.begin(), type.address.end(), p) != type.address.end())
          seeds.push_back({m_.pin_net[cell.first_pin + p], depth});
    }
  back(1, seeds);
}

// True where every path from the fault ends on a memory's write data pin
// whose read data bit drives nothing: no sequence of captures can see it.
bool Generator::dead_end(int fault) {
  int pin = fault / 2;
  int inst = m_.pin_inst[pin];
  const CellType& type = m_.types[m_.insts[inst].type];
  int local = pin - m_.insts[inst].first_pin;
  std::vector<int> stack;
  ++exact_stamp_;
  auto sink = [&](int sink_inst, int sink_local) {
    const Instance& cell = m_.insts[sink_inst];
    const CellType& sink_type = m_.types[cell.type];
    if (!sink_type.memory) return false;
    for (size_t b = 0; b < sink_type.write_data.size(); ++b)
      if (sink_type.write_data[b] == sink_local) {
        int net = m_.pin_net[cell.first_pin + sink_type.read_data[b]];
        return net < 0 || (c_.loads[net].empty() && !c_.output_net[net]);
      }
    return false;
  };
  auto push_outputs = [&](int from) {
    const Instance& cell = m_.insts[from];
    const CellType& from_type = m_.types[cell.type];
    for (int o = from_type.inputs; o < static_cast<int>(from_type.pins.size()); ++o) {
      int net = m_.pin_net[cell.first_pin + o];
      if (net >= 0 && exact_net_[net] != exact_stamp_) {
        exact_net_[net] = exact_stamp_;
        stack.push_back(net);
      }
    }
  };
  if (local >= type.inputs) {
    int net = m_.pin_net[pin];
    if (net < 0) return false;
    exact_net_[net] = exact_stamp_;
    stack.push_back(net);
  } else if (c_.position[inst] >= 0) {
    push_outputs(inst);
  } else {
    return sink(inst, local);
  }
  bool reached = false;
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (c_.output_net[net]) return false;
    for (int load : c_.loads[net]) {
      int next = m_.pin_inst[load];
      if (c_.position[next] >= 0) {
        push_outputs(next);
      } else if (sink(next, load - m_.insts[next].first_pin)) {
        reached = true;
      } else {
        return false;
      }
    }
  }
  return reached;
}

Reach Generator::reach(int fault) {
  ++stamp_;
  mark_cone(fault, 1);
  return Reach{!observed_flops_[0].empty() || !observed_nets_.empty(), black_box_};
}

void Generator::begin(Solver& solver, const Options& options) {
  solver_ = &solver;
  options_ = options;
  ++stamp_;
  sources_.clear();
  clauses_ = 0;
  true_ = solver.new_var();
  solver.add_clause({true_});
}

Attempt Generator::finish(const std::vector<int>& goal) {
  Attempt attempt;
  std::vector<int> clause;
  bool satisfied = false;
  for (int literal : goal) {
    if (literal == true_) satisfied = true;
    if (literal != -true_) clause.push_back(literal);
  }
  if (!satisfied) {
    solver_->add_clause(clause);
    ++clauses_;
  }
  // An instance over the clause limit counts as aborted, like one over the
  // conflict limit, so that neither bounds the run by time.
  auto started = std::chrono::steady_clock::now();
  Solver::Result result = clauses_ > options_.clause_limit ? Solver::Result::Unknown
                                                           : solver_->solve({}, options_.conflict_limit);
  double ms = std::chrono::duration<double, std::milli>(std::chrono::steady_clock::now() - started).count();
  if (std::getenv("ATPG_TRACE"))
    std::fprintf(stderr, "trace %s %d frames %d clauses %ld conflicts %ld result %d observed %zu %zu %zu touched %zu %zu ms %.0f\n",
                 m_.pin_name(trace_fault_ / 2).c_str(), trace_fault_ & 1, options_.frames, clauses_,
                 solver_->conflicts(), static_cast<int>(result), observed_flops_[0].size(), observed_flops_[1].size(),
                 observed_flops_[2].size(), touched_[0].size(), touched_[1].size(), ms);
  attempt.conflicts = solver_->conflicts();
  attempt.clauses = clauses_;
  if (result == Solver::Result::Sat) {
    attempt.outcome = Outcome::Sat;
    for (const auto& [id, var] : sources_) attempt.cube.push_back({id, solver_->value(var)});
  } else {
    attempt.outcome = result == Solver::Result::Unsat ? Outcome::Unsat : Outcome::Unknown;
  }
  solver_ = nullptr;
  return attempt;
}

Attempt Generator::detect(int fault, const Options& options) {
  trace_fault_ = fault;
  Solver solver;
  begin(solver, options);
  const int frames = options.frames;
  mark_cone(fault, frames);
  if (frames == 3) mark_exact(options.exact_depth);

  std::vector<int> goal;
  for (int k : observed_flops_[frames - 1]) goal.push_back(differ(good_next(frames - 1, k), faulty_next(frames - 1, k)));
  for (int f = 0; f + 1 < frames; ++f)
    for (int k : observed_flops_[f]) {
      Sig good = good_next(f, k);
      Sig bad = faulty_next(f, k);
      solver.add_clause({-lit_xor(good.one, bad.one)});
      solver.add_clause({-lit_xor(good.zero, bad.zero)});
      clauses_ += 2;
    }
  for (int net : observed_nets_) goal.push_back(differ(good_low(0, net), faulty_low(0, net)));

  // a fault outside the clock nets must be excited before the single pulse
  int site = m_.pin_net[fault / 2];
  if (frames == 1 && (site < 0 || !c_.clock_net[site])) {
    Sig value = good_low(0, site);
    solver.add_clause({stuck_ ? value.zero : value.one});
    ++clauses_;
  }
  return finish(goal);
}

Attempt Generator::excite(int fault, const Options& options) {
  Solver solver;
  begin(solver, options);
  bool stuck = fault & 1;
  int site = m_.pin_net[fault / 2];
  Sig low = good_low(0, site);
  std::vector<int> goal{stuck ? low.zero : low.one};
  if (site >= 0 && c_.clock_net[site]) {
    Sig high = good_high(0, site);
    goal.push_back(stuck ? high.zero : high.one);
  }
  return finish(goal);
}

}  // namespace atpg
