// Test generation for one fault as a SAT instance of its cone
#pragma once

#include <cstdint>
#include <utility>
#include <vector>

#include "circuit.hpp"
#include "sat.hpp"

namespace atpg {

constexpr int kMaxFrames = 3;

struct Options {
  int clock = 0;                   // model clock that pulses
  int frames = 1;                  // capture pulses, 1 or 3
  bool unknown_free = false;       // black-box outputs as free values, not X
  bool release_constants = false;  // test-mode constant ports as free values
  long conflict_limit = 10000;
  long clause_limit = 400000;
  int exact_depth = 8;              // cells followed back in later frames
};

enum class Outcome { Sat, Unsat, Unknown };

struct Attempt {
  Outcome outcome = Outcome::Unknown;
  std::vector<std::pair<int, bool>> cube;  // sources: input port, or inputs + scan flop
  long conflicts = 0;
  long clauses = 0;
};

struct Reach {
  bool observed = false;   // a measured output or a scan flop
  bool black_box = false;  // a macro or non-scan flop input
};

class Generator {
 public:
  explicit Generator(const Circuit& circuit);
  Reach reach(int fault);
  bool dead_end(int fault);
  Attempt detect(int fault, const Options& options);
  Attempt excite(int fault, const Options& options);

 private:
  struct Sig {
    int one;
    int zero;
  };

  void begin(Solver& solver, const Options& options);
  Attempt finish(const std::vector<int>& goal);
  void mark_cone(int fault, int frames);
  void mark_exact(int depth);
  size_t at(int frame, int index) const { return static_cast<size_t>(frame) * nets_ + index; }
  size_t inst_at(int frame, int inst) const { return static_cast<size_t>(frame) * insts_ + inst; }
  size_t flop_at(int frame, int flop) const { return static_cast<size_t>(frame) * flops_ + flop; }

  int lit_and(int a, int b);
  int lit_or(int a, int b) { return -lit_and(-a, -b); }
  int lit_xor(int a, int b);
  bool binary(Sig s) const { return s.zero == -s.one; }
  Sig sig_const(bool value) const { return value ? Sig{true_, -true_} : Sig{-true_, true_}; }
  Sig sig_x() const { return Sig{-true_, -true_}; }
  Sig sig_not(Sig a) const { return Sig{a.zero, a.one}; }
  Sig sig_and(Sig a, Sig b);
  Sig sig_or(Sig a, Sig b) { return sig_not(sig_and(sig_not(a), sig_not(b))); }
  Sig sig_xor(Sig a, Sig b);
  Sig sig_mux(Sig select, Sig high, Sig low);
  Sig sig_next(Sig clock_low, Sig clock_high, Sig scan_enable, Sig scan_in, Sig data, Sig state);
  Sig evaluate(const CellType& type, const Sig* inputs, int output);
  int differ(Sig a, Sig b) { return lit_or(lit_and(a.one, b.zero), lit_and(a.zero, b.one)); }
  Sig source(int id);
  Sig unknown();
  Sig latch(Sig clock, Sig open);
  Sig memory(int frame, int net, bool faulty);

  Sig good_low(int f, int net);
  Sig good_high(int f, int net);
  Sig good_latch(int f, int inst);
  Sig good_state(int f, int flop);
  Sig good_next(int f, int flop);
  Sig faulty_low(int f, int net);
  Sig faulty_high(int f, int net);
  Sig faulty_latch(int f, int inst);
  Sig faulty_state(int f, int flop);
  Sig faulty_next(int f, int flop);
  Sig faulty_pin_low(int f, int inst, int local);
  Sig faulty_pin_high(int f, int inst, int local);

  const Circuit& c_;
  const Model& m_;
  size_t nets_, insts_, flops_;
  Solver* solver_ = nullptr;
  Options options_;
  int true_ = 0;
  uint32_t stamp_ = 0;
  long clauses_ = 0;
  int trace_fault_ = -1;

  // the fault
  int fault_inst_ = -1;
  int fault_local_ = -1;
  int site_net_ = -1;
  bool stuck_ = false;

  std::vector<uint32_t> cone_low_, cone_high_, cone_latch_, observed_mark_, touched_mark_;
  std::vector<int> observed_flops_[kMaxFrames], touched_[kMaxFrames], observed_nets_;
  bool black_box_ = false;
  std::vector<uint32_t> exact_mark_, exact_net_, touched_all_;
  std::vector<std::pair<int, int>> touched_bits_;
  std::vector<uint32_t> modeled_;
  std::vector<int> modeled_list_;
  uint32_t exact_stamp_ = 0;

  std::vector<Sig> good_low_, good_high_, faulty_low_, faulty_high_, good_latch_, faulty_latch_;
  std::vector<uint32_t> good_low_mark_, good_high_mark_, faulty_low_mark_, faulty_high_mark_, good_latch_mark_,
      faulty_latch_mark_;
  std::vector<Sig> good_next_, faulty_next_;
  std::vector<uint32_t> good_next_mark_, faulty_next_mark_;
  std::vector<int> hit_[2];
  std::vector<uint32_t> hit_mark_[2];
  std::vector<int> source_var_;
  std::vector<uint32_t> source_mark_;
  std::vector<std::pair<int, int>> sources_;  // id, variable
};

}  // namespace atpg
