// mnd_atpg: stuck-at test generation for a full-scan netlist model
#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <random>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <tuple>
#include <vector>

#include "circuit.hpp"
#include "faults.hpp"
#include "generate.hpp"
#include "model.hpp"

using namespace atpg;

namespace {

struct Settings {
  std::string model;
  std::string out;
  int threads = 8;
  uint64_t seed = 1;
  int random_blocks = 64;
  int random_stop = 8;
  long conflicts = 10000;
  long memory_conflicts = 1000;
  long memory_clauses = 150000;
  int exact_depth = 8;
  int batch = 16;
  bool every_fault = false;
  bool chain_only = false;
};

struct Pattern {
  int clock = 0;
  int captures = 1;
  bool random = false;
  std::vector<uint8_t> inputs;  // per input port
  std::vector<uint8_t> states;  // per scan flop
};

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// Static split of [0, count) over a fixed number of threads, so that the
// outcome never depends on their timing.
// Items handed out one at a time: each item's result depends on the item
// alone, so the order in which threads take them does not matter.
template <class Work>
void parallel_items(int threads, size_t count, Work work) {
  std::atomic<size_t> next{0};
  std::vector<std::thread> pool;
  std::vector<std::exception_ptr> errors(threads);
  for (int t = 0; t < threads; ++t) {
    pool.emplace_back([&, t] {
      try {
        for (size_t i = next++; i < count; i = next++) work(t, i);
      } catch (...) {
        errors[t] = std::current_exception();
      }
    });
  }
  for (auto& thread : pool) thread.join();
  for (auto& error : errors)
    if (error) std::rethrow_exception(error);
}

template <class Work>
void parallel(int threads, size_t count, Work work) {
  if (threads <= 1 || count < 2) {
    work(0, size_t(0), count);
    return;
  }
  std::vector<std::thread> pool;
  std::vector<std::exception_ptr> errors(threads);
  for (int t = 0; t < threads; ++t) {
    size_t begin = count * t / threads, end = count * (t + 1) / threads;
    pool.emplace_back([&, t, begin, end] {
      try {
        work(t, begin, end);
      } catch (...) {
        errors[t] = std::current_exception();
      }
    });
  }
  for (auto& thread : pool) thread.join();
  for (auto& error : errors)
    if (error) std::rethrow_exception(error);
}

class Engine {
 public:
  Engine(const Model& model, const Circuit& circuit, const FaultList& faults, const Settings& settings)
      : m_(model), c_(circuit), f_(faults), s_(settings) {
    status_.assign(faults.collapsed.size(), FaultClass::Undecided);
    tentative_.assign(faults.collapsed.size(), FaultClass::Undecided);
    first_.assign(faults.collapsed.size(), -1);
    for (int t = 0; t < settings.threads; ++t) simulators_.emplace_back(circuit);
  }

  void random_phase();
  void deterministic_phase();
  void sequential_phase();
  void chain_phase();
  void compact();
  void write(const std::string& folder, double seconds);

 private:
  Stimulus stimulus(const std::vector<const Pattern*>& block) const;
  // Fault-simulates a block of patterns and credits the faults that they
  // detect first. Returns the patterns of the block that detected a fault first.
  std::vector<char> credit(const std::vector<const Pattern*>& block, int first_index);
  std::vector<std::vector<int8_t>> chain_scan_in(const Pattern& pattern, int cycles) const;
  Pattern chain_pattern() const;
  int longest() const;

  const Model& m_;
  const Circuit& c_;
  const FaultList& f_;
  const Settings& s_;
  std::vector<FaultSimulator> simulators_;
  std::vector<FaultClass> status_, tentative_;
  std::vector<int> first_;          // detecting pattern, numbered without the chain test
  std::vector<Pattern> patterns_;
  int random_kept_ = 0;
  long sat_calls_ = 0, sat_sat_ = 0, sat_unsat_ = 0, sat_unknown_ = 0, unverified_ = 0, contradictions_ = 0, shift_open_ = 0, compacted_from_ = 0;
  double random_seconds_ = 0, deterministic_seconds_ = 0, chain_seconds_ = 0, sequential_seconds_ = 0;
  int random_blocks_run_ = 0;
};

Stimulus Engine::stimulus(const std::vector<const Pattern*>& block) const {
  Stimulus stimulus;
  stimulus.inputs.assign(m_.inputs.size(), w_x());
  stimulus.states.assign(c_.flops.size(), w_x());
  stimulus.pulse.assign(c_.clock_ports.size(), 0);
  const uint64_t used = block.size() >= 64 ? kAll : ((1ull << block.size()) - 1);
  for (size_t p = 0; p < m_.inputs.size(); ++p) {
    Word3 word{0, 0};
    switch (c_.input_role[p]) {
      case Circuit::Role::Constant: word = w_const(c_.input_constant[p]); break;
      case Circuit::Role::Free:
        for (size_t b = 0; b < block.size(); ++b) (block[b]->inputs[p] ? word.one : word.zero) |= 1ull << b;
        word.zero |= ~used;
        break;
      default: word = w_const(false);
    }
    stimulus.inputs[p] = word;
  }
  for (size_t k = 0; k < c_.flops.size(); ++k) {
    Word3 word{0, ~used};
    for (size_t b = 0; b < block.size(); ++b) (block[b]->states[k] ? word.one : word.zero) |= 1ull << b;
    stimulus.states[k] = word;
  }
  if (!block.empty()) stimulus.pulse[block[0]->clock] = 1;
  return stimulus;
}

std::vector<char> Engine::credit(const std::vector<const Pattern*>& block, int first_index) {
  Stimulus stim = stimulus(block);
  const int frames = block.empty() ? 1 : block[0]->captures;
  std::vector<Frame> goods;
  simulate_sequence(c_, stim, goods, frames);
  std::vector<Stimulus> stims(frames, stim);
  for (int f = 1; f < frames; ++f) {
    stims[f].states = goods[f - 1].next;
    stims[f].nonscan = goods[f - 1].nonscan_next;
  }
  const uint64_t used = block.size() >= 64 ? kAll : ((1ull << block.size()) - 1);
  std::vector<int> open;
  for (size_t i = 0; i < status_.size(); ++i)
    if (status_[i] == FaultClass::Undecided) open.push_back(static_cast<int>(i));
  std::vector<uint64_t> seen(open.size(), 0);
  parallel(s_.threads, open.size(), [&](int thread, size_t begin, size_t end) {
    for (size_t i = begin; i < end; ++i) seen[i] = simulators_[thread].detect(goods, stims, f_.collapsed[open[i]]) & used;
  });
  std::vector<char> useful(block.size(), 0);
  for (size_t i = 0; i < open.size(); ++i) {
    if (!seen[i]) continue;
    int bit = __builtin_ctzll(seen[i]);
    useful[bit] = 1;
    status_[open[i]] = FaultClass::DS;
    first_[open[i]] = first_index + bit;  // renumbered once the kept patterns are known
  }
  return useful;
}

void Engine::random_phase() {
  auto start = std::chrono::steady_clock::now();
  std::mt19937_64 random(s_.seed);
  int quiet = 0;
  for (int b = 0; b < s_.random_blocks && quiet < 2; ++b) {
    std::vector<Pattern> block(64);
    int clock = (c_.clock_ports.size() > 1 && b % 8 == 7) ? 1 : 0;
    for (Pattern& pattern : block) {
      pattern.clock = clock;
      pattern.random = true;
      pattern.inputs.assign(m_.inputs.size(), 0);
      for (size_t f = 0; f < c_.free_inputs.size(); ++f)
        pattern.inputs[c_.free_inputs[f]] = c_.reset_inactive[f] >= 0 ? c_.reset_inactive[f] : (random() & 1);
      pattern.states.resize(c_.flops.size());
      for (auto& bit : pattern.states) bit = random() & 1;
    }
    std::vector<const Pattern*> pointers;
    for (const Pattern& pattern : block) pointers.push_back(&pattern);
    long before = std::count(status_.begin(), status_.end(), FaultClass::DS);
    const int base = static_cast<int>(patterns_.size());
    std::vector<char> useful = credit(pointers, 1 << 30);
    long found = std::count(status_.begin(), status_.end(), FaultClass::DS) - before;
    // keep the patterns that detected a fault first, and renumber
    std::vector<int> index(64, -1);
    for (int bit = 0; bit < 64; ++bit)
      if (useful[bit]) {
        index[bit] = static_cast<int>(patterns_.size());
        patterns_.push_back(block[bit]);
      }
    for (size_t i = 0; i < first_.size(); ++i)
      if (first_[i] >= (1 << 30)) first_[i] = index[first_[i] - (1 << 30)];
    quiet = found < s_.random_stop ? quiet + 1 : 0;
    ++random_blocks_run_;
    std::printf("  random block %d (%s): %ld detected, %d patterns kept\n", b, m_.clocks[clock].c_str(), found,
                static_cast<int>(patterns_.size()) - base);
    std::fflush(stdout);
  }
  random_kept_ = static_cast<int>(patterns_.size());
  random_seconds_ = seconds_since(start);
}

// Random patterns of three pulses on each clock, for the logic that only a
// non-scan flop (a synchroniser) controls: its state is known from the second
// pulse on, which the generator, holding such flops unknown, cannot use.
void Engine::sequential_phase() {
  bool carried = false;
  for (char carry : c_.nonscan_carry) carried |= carry != 0;
  if (!carried) return;
  auto start = std::chrono::steady_clock::now();
  std::mt19937_64 random(s_.seed + 1);
  int quiet = 0;
  const int blocks = static_cast<int>(c_.clock_ports.size()) * 8;
  for (int b = 0; b < blocks && quiet < 2 * static_cast<int>(c_.clock_ports.size()); ++b) {
    std::vector<Pattern> block(64);
    int clock = b % static_cast<int>(c_.clock_ports.size());
    for (Pattern& pattern : block) {
      pattern.clock = clock;
      pattern.captures = 3;
      pattern.random = true;
      pattern.inputs.assign(m_.inputs.size(), 0);
      for (size_t f = 0; f < c_.free_inputs.size(); ++f)
        pattern.inputs[c_.free_inputs[f]] = c_.reset_inactive[f] >= 0 ? c_.reset_inactive[f] : (random() & 1);
      pattern.states.resize(c_.flops.size());
      for (auto& bit : pattern.states) bit = random() & 1;
    }
    std::vector<const Pattern*> pointers;
    for (const Pattern& pattern : block) pointers.push_back(&pattern);
    long before = std::count(status_.begin(), status_.end(), FaultClass::DS);
    const int base = static_cast<int>(patterns_.size());
    std::vector<char> useful = credit(pointers, 1 << 30);
    long found = std::count(status_.begin(), status_.end(), FaultClass::DS) - before;
    std::vector<int> index(64, -1);
    for (int bit = 0; bit < 64; ++bit)
      if (useful[bit]) {
        index[bit] = static_cast<int>(patterns_.size());
        patterns_.push_back(block[bit]);
      }
    for (size_t i = 0; i < first_.size(); ++i)
      if (first_[i] >= (1 << 30)) first_[i] = index[first_[i] - (1 << 30)];
    quiet = found < s_.random_stop ? quiet + 1 : 0;
    std::printf("  sequential block %d (%s, three pulses): %ld detected, %d patterns kept\n", b,
                m_.clocks[clock].c_str(), found, static_cast<int>(patterns_.size()) - base);
    std::fflush(stdout);
  }
  sequential_seconds_ = seconds_since(start);
}

void Engine::deterministic_phase() {
  auto start = std::chrono::steady_clock::now();
  std::vector<Generator> generators;
  for (int t = 0; t < s_.threads; ++t) generators.emplace_back(c_);
  struct Result {
    FaultClass cls = FaultClass::Undecided;
    int clock = -1;
    int captures = 1;
    std::vector<std::pair<int, bool>> cube;
    long calls = 0, sat = 0, unsat = 0, unknown = 0;
  };
  const int clocks = static_cast<int>(c_.clock_ports.size());
  const bool memories = !c_.memories.empty();
  const size_t sources = m_.inputs.size() + c_.flops.size();
  const size_t batch_size = static_cast<size_t>(s_.threads) * s_.batch;
  size_t next = 0;
  long batches = 0;

  while (true) {
    std::vector<int> batch;
    while (next < status_.size() && batch.size() < batch_size) {
      if (status_[next] == FaultClass::Undecided) batch.push_back(static_cast<int>(next));
      ++next;
    }
    if (batch.empty()) break;
    std::vector<Result> results(batch.size());
    parallel_items(s_.threads, batch.size(), [&](int thread, size_t i) {
      Generator& generator = generators[thread];
      {
        Result& result = results[i];
        int fault = f_.collapsed[batch[i]];
        auto run = [&](const Options& options) {
          Attempt attempt = generator.detect(fault, options);
          ++result.calls;
          if (attempt.outcome == Outcome::Sat) ++result.sat;
          if (attempt.outcome == Outcome::Unsat) ++result.unsat;
          if (attempt.outcome == Outcome::Unknown) ++result.unknown;
          return attempt;
        };
        // Behind a memory, a write in the first pulse and a read of the
        // same address in the second bring the fault to a flop in the third.
        auto through_memory = [&]() {
          if (!memories) return false;
          Options options;
          options.conflict_limit = s_.memory_conflicts;
          options.clause_limit = s_.memory_clauses;
          options.exact_depth = s_.exact_depth;
          options.frames = 3;
          Attempt attempt = run(options);
          if (attempt.outcome == Outcome::Sat) {
            result.cls = FaultClass::DS;
            result.clock = 0;
            result.captures = 3;
            result.cube = std::move(attempt.cube);
            return true;
          }
          if (attempt.outcome == Outcome::Unknown) {
            result.cls = FaultClass::AB;
            return true;
          }
          return false;
        };
        Reach reach = generator.reach(fault);
        if (!reach.observed && reach.black_box) {
          if (generator.dead_end(fault)) {
            // the three-pulse instance has no observation point and is UNSAT as it stands
            Options options;
            options.frames = 3;
            options.conflict_limit = s_.memory_conflicts;
            Attempt proof = run(options);
            result.cls = proof.outcome == Outcome::Unsat ? FaultClass::UU : FaultClass::AB;
            return;
          }
          if (!through_memory()) result.cls = FaultClass::AU;
          return;
        }
        Options options;
        options.conflict_limit = s_.conflicts;
        bool unknown = false;
        for (int k = 0; k < clocks && result.cls == FaultClass::Undecided; ++k) {
          options.clock = k;
          Attempt attempt = run(options);
          if (attempt.outcome == Outcome::Sat) {
            result.cls = FaultClass::DS;
            result.clock = k;
            result.cube = std::move(attempt.cube);
          }
          unknown |= attempt.outcome == Outcome::Unknown;
        }
        if (result.cls != FaultClass::Undecided) return;
        if (unknown) {
          result.cls = FaultClass::AB;
          return;
        }
        // no capture with the black boxes unknown: try them free
        options.unknown_free = true;
        for (int k = 0; k < clocks && result.cls == FaultClass::Undecided; ++k) {
          options.clock = k;
          Attempt attempt = run(options);
          if (attempt.outcome == Outcome::Sat) result.cls = FaultClass::AU;
          if (attempt.outcome == Outcome::Unknown) result.cls = FaultClass::AB;
        }
        if (result.cls == FaultClass::AU) {
          result.cls = FaultClass::Undecided;
          if (!through_memory()) result.cls = FaultClass::AU;
        }
        if (result.cls != FaultClass::Undecided) return;
        // proven untestable under the test-mode constants
        if (!reach.observed) {
          result.cls = FaultClass::UU;
          return;
        }
        Attempt excitation = generator.excite(fault, options);
        ++result.calls;
        if (excitation.outcome == Outcome::Unsat) {
          ++result.unsat;
          result.cls = FaultClass::TI;
          return;
        }
        // A fault that also reaches a memory or a non-scan flop can show in a
        // later capture, so a proof over one capture does not make it redundant.
        if (reach.black_box) {
          result.cls = FaultClass::AU;
          return;
        }
        options.release_constants = true;
        result.cls = FaultClass::RE;
        bool constants = false;
        for (size_t p = 0; p < c_.input_role.size(); ++p) constants |= c_.input_role[p] == Circuit::Role::Constant;
        for (int k = 0; constants && k < clocks && result.cls == FaultClass::RE; ++k) {
          options.clock = k;
          if (run(options).outcome == Outcome::Sat) result.cls = FaultClass::BL;
        }
      }
    });

    // merge the cubes into patterns, in fault order
    struct Pending {
      int clock;
      int captures;
      std::vector<int8_t> bits;
      std::vector<int> targets;
    };
    std::vector<Pending> pending;
    for (size_t i = 0; i < batch.size(); ++i) {
      Result& result = results[i];
      sat_calls_ += result.calls;
      sat_sat_ += result.sat;
      sat_unsat_ += result.unsat;
      sat_unknown_ += result.unknown;
      if (result.cls != FaultClass::DS) {
        tentative_[batch[i]] = result.cls;
        continue;
      }
      Pending* home = nullptr;
      for (Pending& candidate : pending) {
        if (candidate.clock != result.clock || candidate.captures != result.captures) continue;
        bool fits = true;
        for (const auto& [id, value] : result.cube)
          if (candidate.bits[id] >= 0 && candidate.bits[id] != value) {
            fits = false;
            break;
          }
        if (fits) {
          home = &candidate;
          break;
        }
      }
      if (!home) {
        pending.push_back({result.clock, result.captures, std::vector<int8_t>(sources, -1), {}});
        home = &pending.back();
      }
      for (const auto& [id, value] : result.cube) home->bits[id] = value;
      home->targets.push_back(batch[i]);
    }

    // fill, simulate in blocks of one clock, and keep what detects first
    for (int kind = 0; kind < 2 * clocks; ++kind) {
      const int k = kind % clocks;
      const int captures = kind < clocks ? 1 : 3;
      std::vector<Pattern> block;
      std::vector<std::vector<int>> targets;
      for (Pending& candidate : pending) {
        if (candidate.clock != k || candidate.captures != captures) continue;
        std::mt19937_64 random(s_.seed * 0x9e3779b97f4a7c15ull + patterns_.size() + block.size() + 1);
        Pattern pattern;
        pattern.clock = k;
        pattern.captures = captures;
        pattern.inputs.assign(m_.inputs.size(), 0);
        for (size_t f = 0; f < c_.free_inputs.size(); ++f) {
          int port = c_.free_inputs[f];
          int bit = candidate.bits[port];
          pattern.inputs[port] = bit >= 0 ? bit : c_.reset_inactive[f] >= 0 ? c_.reset_inactive[f] : (random() & 1);
        }
        pattern.states.resize(c_.flops.size());
        for (size_t j = 0; j < c_.flops.size(); ++j) {
          int bit = candidate.bits[m_.inputs.size() + j];
          pattern.states[j] = bit >= 0 ? bit : (random() & 1);
        }
        block.push_back(std::move(pattern));
        targets.push_back(candidate.targets);
      }
      for (size_t offset = 0; offset < block.size(); offset += 64) {
        size_t count = std::min<size_t>(64, block.size() - offset);
        std::vector<const Pattern*> pointers;
        for (size_t b = 0; b < count; ++b) pointers.push_back(&block[offset + b]);
        std::vector<char> useful = credit(pointers, 1 << 30);
        std::vector<int> index(64, -1);
        for (size_t b = 0; b < count; ++b)
          if (useful[b]) {
            index[b] = static_cast<int>(patterns_.size());
            patterns_.push_back(block[offset + b]);
          }
        for (size_t i = 0; i < first_.size(); ++i)
          if (first_[i] >= (1 << 30)) first_[i] = index[first_[i] - (1 << 30)];
        // every cube must have detected its own fault
        for (size_t b = 0; b < count; ++b)
          for (int target : targets[offset + b])
            if (status_[target] != FaultClass::DS) {
              ++unverified_;
              status_[target] = FaultClass::AB;
            }
      }
    }
    ++batches;
    if (batches % 20 == 0) {
      long open = std::count(status_.begin() + next, status_.end(), FaultClass::Undecided);
      std::printf("  deterministic: %zu of %zu faults passed, %ld open after them, %zu patterns, %.0f s\n", next,
                  status_.size(), open, patterns_.size(), seconds_since(start));
      std::fflush(stdout);
    }
  }
  deterministic_seconds_ = seconds_since(start);
}

// Reverse-order fault simulation: the later patterns, which target the
// hard faults, are simulated first, and a pattern that then detects no
// fault first is dropped.
void Engine::compact() {
  auto start = std::chrono::steady_clock::now();
  std::vector<FaultClass> before = status_;
  std::vector<int> first_before = first_;
  for (size_t i = 0; i < status_.size(); ++i)
    if (status_[i] == FaultClass::DS) status_[i] = FaultClass::Undecided, first_[i] = -1;
  std::vector<Pattern> kept;
  for (size_t end = patterns_.size(); end > 0;) {
    size_t begin = end - 1;
    while (begin > 0 && end - begin < 64 && patterns_[begin - 1].clock == patterns_[end - 1].clock &&
           patterns_[begin - 1].captures == patterns_[end - 1].captures)
      --begin;
    std::vector<const Pattern*> block;
    for (size_t p = begin; p < end; ++p) block.push_back(&patterns_[p]);
    std::vector<char> useful = credit(block, 1 << 30);
    std::vector<int> index(64, -1);
    for (size_t b = block.size(); b-- > 0;)
      if (useful[b]) {
        index[b] = static_cast<int>(kept.size());
        kept.push_back(patterns_[begin + b]);
      }
    for (size_t i = 0; i < first_.size(); ++i)
      if (first_[i] >= (1 << 30)) first_[i] = index[first_[i] - (1 << 30)];
    end = begin;
  }
  // every fault that was detected must be detected again
  long lost = 0;
  for (size_t i = 0; i < status_.size(); ++i)
    if (before[i] == FaultClass::DS && status_[i] != FaultClass::DS) ++lost;
  if (lost) {
    status_ = before;
    first_ = first_before;
    std::printf("  compaction: %ld faults lost, patterns kept as they were\n", lost);
    return;
  }
  std::reverse(kept.begin(), kept.end());
  const int count = static_cast<int>(kept.size());
  for (size_t i = 0; i < first_.size(); ++i)
    if (status_[i] == FaultClass::DS) first_[i] = count - 1 - first_[i];
  std::printf("  compaction: %zu patterns to %d, %.0f s\n", patterns_.size(), count, seconds_since(start));
  compacted_from_ = static_cast<long>(patterns_.size());
  patterns_ = std::move(kept);
}

int Engine::longest() const {
  int length = 0;
  for (const Chain& chain : m_.chains) length = std::max(length, chain.length);
  return length;
}

Pattern Engine::chain_pattern() const {
  Pattern pattern;
  pattern.clock = -1;
  pattern.inputs.assign(m_.inputs.size(), 0);
  pattern.states.resize(c_.flops.size());
  for (size_t k = 0; k < c_.flops.size(); ++k) {
    int position = m_.links[k].position;
    pattern.states[k] = (position >> 1) & 1;
  }
  return pattern;
}

// scan_in bits of a pattern's load, padded at the start of shorter chains
std::vector<std::vector<int8_t>> Engine::chain_scan_in(const Pattern& pattern, int cycles) const {
  std::vector<std::vector<int8_t>> bits(cycles, std::vector<int8_t>(m_.chains.size(), 0));
  for (size_t k = 0; k < c_.flops.size(); ++k) {
    const Link& link = m_.links[k];
    int chain = c_.flop_chain[k];
    int length = m_.chains[chain].length;
    int cycle = cycles - length + (length - 1 - link.position);
    bits[cycle][chain] = pattern.states[k] ^ (link.load_inverted ? 1 : 0);
  }
  return bits;
}

void Engine::chain_phase() {
  auto start = std::chrono::steady_clock::now();
  const int length = longest();
  Pattern chain = chain_pattern();
  std::vector<std::vector<int8_t>> scan_in = chain_scan_in(chain, length);
  std::vector<std::vector<int8_t>> unload = patterns_.empty() ? std::vector<std::vector<int8_t>>(
                                                                    length, std::vector<int8_t>(m_.chains.size(), 0))
                                                              : chain_scan_in(patterns_[0], length);
  scan_in.insert(scan_in.end(), unload.begin(), unload.end());
  std::vector<std::vector<int8_t>> expected(2 * length, std::vector<int8_t>(m_.chains.size(), -1));
  for (size_t k = 0; k < c_.flops.size(); ++k) {
    const Link& link = m_.links[k];
    int chain_index = c_.flop_chain[k];
    int chain_length = m_.chains[chain_index].length;
    expected[length + (chain_length - 1 - link.position)][chain_index] =
        chain.states[k] ^ (link.unload_inverted ? 1 : 0);
  }

  // the fault-free machine must give exactly the expected unload
  ShiftSimulator shift(c_);
  std::vector<int8_t> good;
  if (shift.run({}, scan_in, expected, &good))
    throw std::runtime_error("the fault-free chain test does not unload what it loaded");

  // candidates: faults not detected by a scan pattern, on cells that shift reads
  std::vector<char> shift_cell(m_.insts.size(), 0);
  for (int inst : shift.base_cells()) shift_cell[inst] = 1;
  for (int inst : c_.flops) shift_cell[inst] = 1;
  std::vector<int> candidates;
  for (size_t i = 0; i < status_.size(); ++i) {
    if (status_[i] == FaultClass::DS) continue;
    // an input pin fault acts on its own cell, an output pin fault on the loads of its net
    int pin = fault_pin(f_.collapsed[i]);
    int inst = m_.pin_inst[pin];
    int net = m_.pin_net[pin];
    bool output = pin - m_.insts[inst].first_pin >= m_.types[m_.insts[inst].type].inputs;
    bool near = !output && shift_cell[inst];
    if (output && net >= 0) {
      near = c_.output_net[net] != 0;
      for (int load : c_.loads[net]) near |= shift_cell[m_.pin_inst[load]] != 0;
    }
    if (near) candidates.push_back(static_cast<int>(i));
  }
  std::printf("  chain test: %zu candidate faults, %d shift cycles\n", candidates.size(), 2 * length);
  std::fflush(stdout);

  // Faults are grouped by the flop that they reach first in chain order, so
  // that a group's faults share most of the cells that they upset.
  // Faults on the scan enable and clock trees, which reach many flops, are
  // kept in groups of their own.
  std::vector<int> split_of(status_.size(), -1), reach_of(status_.size(), 0);
  std::vector<ShiftSimulator> simulators;
  for (int t = 0; t < s_.threads; ++t) simulators.emplace_back(c_);
  parallel(s_.threads, candidates.size(), [&](int thread, size_t begin, size_t end) {
    for (size_t i = begin; i < end; ++i)
      split_of[candidates[i]] = simulators[thread].split_flop(f_.collapsed[candidates[i]], &reach_of[candidates[i]]);
  });
  auto key = [&](int i) {
    int k = split_of[i];
    int wide = reach_of[i] > 8;
    return k < 0 ? std::make_tuple(2, 0, 0) : std::make_tuple(wide, c_.flop_chain[k], m_.links[k].position);
  };
  std::stable_sort(candidates.begin(), candidates.end(), [&](int a, int b) { return key(a) < key(b); });

  // Each group runs with every flop unknown at the start, and the faults left
  // run again twice with their split flop starting at 0 and at 1. A fault
  // that both runs detect is detected whatever that flop held, which finds the
  // flops that a fault stops and whose unknown value then fills the unload.
  long found = 0;
  std::vector<int> open = candidates;
  for (int pass = 0; pass < 2 && !open.empty(); ++pass) {
    const size_t groups = (open.size() + 63) / 64;
    std::vector<uint64_t> seen(groups, 0);
    parallel_items(s_.threads, groups, [&](int thread, size_t g) {
      std::vector<int> faults, split;
      for (size_t i = g * 64; i < std::min(open.size(), (g + 1) * 64); ++i) {
        faults.push_back(f_.collapsed[open[i]]);
        split.push_back(pass == 0 ? -1 : split_of[open[i]]);
      }
      uint64_t hit = simulators[thread].run(faults, scan_in, expected, good, split, false);
      if (pass == 1) hit &= simulators[thread].run(faults, scan_in, expected, good, split, true);
      seen[g] = hit;
    });
    std::vector<int> left;
    long pass_found = 0;
    for (size_t i = 0; i < open.size(); ++i) {
      if ((seen[i / 64] >> (i % 64)) & 1) {
        status_[open[i]] = FaultClass::DC;
        first_[open[i]] = -2;
        ++pass_found;
      } else if (pass == 0 && split_of[open[i]] >= 0) {
        left.push_back(open[i]);
      }
    }
    std::printf("  chain test: %ld detected %s, %.0f s\n", pass_found,
                pass == 0 ? "from unknown flops" : "with the split flop at 0 and at 1", seconds_since(start));
    std::fflush(stdout);
    found += pass_found;
    open.swap(left);
  }
  // A proof covers the capture cycle alone, so a fault that can upset the
  // shift and that the chain test missed is not claimed untestable.
  std::vector<char> candidate(status_.size(), 0);
  for (int i : candidates) candidate[i] = 1;
  for (size_t i = 0; i < status_.size(); ++i) {
    if (status_[i] == FaultClass::DS && proven_untestable(tentative_[i])) {
      ++contradictions_;
      if (std::getenv("ATPG_TRACE"))
        std::fprintf(stderr, "contradiction %s %d %s pattern %d captures %d\n",
                     m_.pin_name(fault_pin(f_.collapsed[i])).c_str(), fault_value(f_.collapsed[i]),
                     class_name(tentative_[i]), first_[i], first_[i] >= 0 ? patterns_[first_[i]].captures : 0);
    }
    if (status_[i] != FaultClass::Undecided) continue;
    status_[i] = tentative_[i] == FaultClass::Undecided ? FaultClass::AB : tentative_[i];
    if (candidate[i] && proven_untestable(status_[i])) {
      status_[i] = FaultClass::AU;
      ++shift_open_;
    }
  }
  std::printf("  chain test: %ld detected\n", found);
  chain_seconds_ = seconds_since(start);
}

std::string bits_of(const std::vector<uint8_t>& values) {
  std::string text(values.size(), '0');
  for (size_t i = 0; i < values.size(); ++i) text[i] = values[i] ? '1' : '0';
  return text;
}

char expected_bit(Word3 word, int bit) {
  if ((word.one >> bit) & 1) return '1';
  if ((word.zero >> bit) & 1) return '0';
  return 'X';
}

void Engine::write(const std::string& folder, double seconds) {
  const int length = longest();
  // patterns
  {
    std::ofstream out(folder + "/patterns.txt");
    out << "patterns 1\ndesign " << m_.design << "\nflops " << c_.flops.size() << "\n";
    out << "inputs " << c_.free_inputs.size();
    for (int port : c_.free_inputs) out << " " << m_.inputs[port].name;
    out << "\noutputs " << c_.measured_outputs.size();
    for (int port : c_.measured_outputs) out << " " << m_.outputs[port].name;
    out << "\n";
    Pattern chain = chain_pattern();
    std::string load = bits_of(chain.states);
    out << "pattern 0 chain -\nload " << load << "\nunload " << load << "\n";
    for (size_t offset = 0; offset < patterns_.size();) {
      size_t count = 1;
      while (offset + count < patterns_.size() && count < 64 &&
             patterns_[offset + count].clock == patterns_[offset].clock &&
             patterns_[offset + count].captures == patterns_[offset].captures)
        ++count;
      std::vector<const Pattern*> block;
      for (size_t b = 0; b < count; ++b) block.push_back(&patterns_[offset + b]);
      Stimulus stim = stimulus(block);
      std::vector<Frame> frames;
      simulate_sequence(c_, stim, frames, patterns_[offset].captures);
      for (size_t b = 0; b < count; ++b) {
        const Pattern& pattern = patterns_[offset + b];
        out << "pattern " << offset + b + 1 << " scan " << m_.clocks[pattern.clock];
        if (pattern.captures > 1) out << " " << pattern.captures;
        out << "\nload " << bits_of(pattern.states) << "\nforce ";
        for (int port : c_.free_inputs) out << (pattern.inputs[port] ? '1' : '0');
        out << "\nmeasure ";
        for (int port : c_.measured_outputs) out << expected_bit(frames.front().low[m_.outputs[port].net], b);
        out << "\nunload ";
        std::string unload(c_.flops.size(), 'X');
        for (size_t k = 0; k < c_.flops.size(); ++k) unload[k] = expected_bit(frames.back().next[k], b);
        out << unload << "\n";
      }
      offset += count;
    }
    out << "end\n";
  }

  // faults
  {
    std::ofstream out(folder + "/faults.txt");
    out << "faults 1\n";
    for (size_t i = 0; i < status_.size(); ++i) {
      int fault = f_.collapsed[i];
      out << "fault " << m_.pin_name(fault_pin(fault)) << " " << (fault_value(fault) ? 1 : 0) << " "
          << class_name(status_[i]) << " ";
      if (status_[i] == FaultClass::DC)
        out << 0;
      else if (status_[i] == FaultClass::DS && first_[i] >= 0)
        out << first_[i] + 1;
      else
        out << "-";
      out << " " << f_.members[fault] << "\n";
    }
  }

  // figures: every uncollapsed fault takes the class of its representative
  std::vector<int> index_of(f_.representative.size(), -1);
  for (size_t i = 0; i < f_.collapsed.size(); ++i) index_of[f_.collapsed[i]] = static_cast<int>(i);
  if (s_.every_fault) {
    std::ofstream out(folder + "/faults_every.txt");
    for (size_t fault = 0; fault < f_.representative.size(); ++fault) {
      int representative = f_.representative[fault];
      out << "fault " << m_.pin_name(fault_pin(static_cast<int>(fault))) << " " << (fault & 1) << " "
          << class_name(status_[index_of[representative]]) << " " << m_.pin_name(fault_pin(representative)) << " "
          << (representative & 1) << "\n";
    }
  }
  const int classes = 9;
  std::vector<std::vector<long>> region(c_.region_count + 1, std::vector<long>(classes, 0));
  std::vector<long> collapsed(classes, 0);
  for (size_t i = 0; i < status_.size(); ++i) ++collapsed[static_cast<int>(status_[i])];
  for (size_t fault = 0; fault < f_.representative.size(); ++fault) {
    FaultClass cls = status_[index_of[f_.representative[fault]]];
    int r = c_.inst_region[m_.pin_inst[fault_pin(static_cast<int>(fault))]];
    ++region[r][static_cast<int>(cls)];
    ++region[c_.region_count][static_cast<int>(cls)];
  }
  auto figures = [&](const std::vector<long>& counts, std::ostream& out, const std::string& indent) {
    long all = 0, found = 0, untestable = 0;
    for (int k = 0; k < classes; ++k) {
      all += counts[k];
      if (detected(static_cast<FaultClass>(k))) found += counts[k];
      if (proven_untestable(static_cast<FaultClass>(k))) untestable += counts[k];
    }
    out << indent << "\"faults\": " << all;
    for (int k = 0; k < classes; ++k) out << ", \"" << class_name(static_cast<FaultClass>(k)) << "\": " << counts[k];
    char text[160];
    std::snprintf(text, sizeof text, ", \"fault_coverage\": %.4f, \"test_coverage\": %.4f",
                  all ? 100.0 * found / all : 0.0, all - untestable ? 100.0 * found / (all - untestable) : 0.0);
    out << text;
  };

  const long scan_patterns = static_cast<long>(patterns_.size());
  long capture_cycles = 0, memory_patterns = 0;
  for (const Pattern& pattern : patterns_) {
    capture_cycles += pattern.captures;
    memory_patterns += pattern.captures > 1;
  }
  const long cycles = (scan_patterns + 1) * length + capture_cycles;
  std::ofstream out(folder + "/report.json");
  out << "{\n  \"design\": \"" << m_.design << "\",\n";
  out << "  \"settings\": {\"threads\": " << s_.threads << ", \"seed\": " << s_.seed
      << ", \"random_blocks\": " << s_.random_blocks << ", \"conflict_limit\": " << s_.conflicts
      << ", \"memory_conflict_limit\": " << s_.memory_conflicts << ", \"memory_clause_limit\": " << s_.memory_clauses
      << ", \"clause_limit\": " << Options().clause_limit << ", \"exact_depth\": " << s_.exact_depth << "},\n";
  out << "  \"cells\": " << m_.insts.size() << ", \"nets\": " << m_.nets.size() << ", \"scan_flops\": "
      << c_.flops.size() << ", \"chains\": " << m_.chains.size() << ", \"longest_chain\": " << length << ",\n";
  long macros = 0, macro_pins = 0, nonscan = 0;
  for (const Instance& inst : m_.insts) {
    const CellType& type = m_.types[inst.type];
    if (type.kind == Kind::Macro) ++macros, macro_pins += type.pins.size();
    if (type.kind == Kind::Flop) ++nonscan;
  }
  out << "  \"macros\": " << macros << ", \"macro_pins\": " << macro_pins << ", \"nonscan_flops\": " << nonscan
      << ",\n  \"physical_cells\": {";
  for (size_t i = 0; i < m_.physical.size(); ++i)
    out << (i ? ", " : "") << "\"" << m_.physical[i].first << "\": " << m_.physical[i].second;
  out << "},\n";
  out << "  \"faults_uncollapsed\": " << f_.uncollapsed << ", \"faults_collapsed\": " << f_.collapsed.size()
      << ",\n  \"collapsed\": {";
  figures(collapsed, out, "");
  out << "},\n  \"regions\": {\n";
  for (int r = 0; r <= c_.region_count; ++r) {
    out << "    \"" << (r == c_.region_count ? std::string("all") : c_.region_names[r]) << "\": {";
    figures(region[r], out, "");
    out << "}" << (r == c_.region_count ? "\n" : ",\n");
  }
  out << "  },\n";
  long clock_patterns[4] = {0, 0, 0, 0};
  for (const Pattern& pattern : patterns_) ++clock_patterns[pattern.clock];
  long random_patterns = 0, sequential_patterns = 0;
  for (const Pattern& pattern : patterns_) random_patterns += pattern.random;
  for (const Pattern& pattern : patterns_) sequential_patterns += pattern.random && pattern.captures == 3;
  out << "  \"patterns\": {\"chain\": 1, \"scan\": " << scan_patterns << ", \"random\": " << random_patterns
      << ", \"deterministic\": " << scan_patterns - random_patterns << ", \"three_captures\": " << memory_patterns
      << ", \"random_three_captures\": " << sequential_patterns << ", \"before_compaction\": " << compacted_from_;
  for (size_t k = 0; k < m_.clocks.size(); ++k) out << ", \"capture_" << m_.clocks[k] << "\": " << clock_patterns[k];
  out << "},\n";
  char text[512];
  std::snprintf(text, sizeof text,
                "  \"test_cycles\": %ld, \"test_time_ms\": %.4f,\n  \"sat\": {\"calls\": %ld, \"sat\": %ld, "
                "\"unsat\": %ld, \"unknown\": %ld, \"unverified\": %ld, \"contradicted\": %ld, \"shift_only\": %ld},\n  \"random_blocks\": %d,\n"
                "  \"seconds\": {\"random\": %.1f, \"deterministic\": %.1f, \"sequential\": %.1f, \"chain\": %.1f, "
                "\"all\": %.1f}\n}\n",
                cycles, cycles * 10e-6, sat_calls_, sat_sat_, sat_unsat_, sat_unknown_, unverified_, contradictions_, shift_open_,
                random_blocks_run_, random_seconds_, deterministic_seconds_, sequential_seconds_, chain_seconds_, seconds);
  out << text;
}

void usage() {
  std::fprintf(stderr,
               "usage: mnd_atpg --model FILE --out FOLDER [--threads N] [--seed N] [--random-blocks N]\n"
               "                [--conflicts N] [--batch N]\n");
}

}  // namespace

int main(int argc, char** argv) {
  Settings settings;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) throw std::runtime_error(arg + " needs a value");
      return argv[++i];
    };
    try {
      if (arg == "--model") settings.model = value();
      else if (arg == "--out") settings.out = value();
      else if (arg == "--threads") settings.threads = std::stoi(value());
      else if (arg == "--seed") settings.seed = std::stoull(value());
      else if (arg == "--random-blocks") settings.random_blocks = std::stoi(value());
      else if (arg == "--conflicts") settings.conflicts = std::stol(value());
      else if (arg == "--batch") settings.batch = std::stoi(value());
      else if (arg == "--random-stop") settings.random_stop = std::stoi(value());
      else if (arg == "--every-fault") settings.every_fault = true;
      else if (arg == "--chain-only") settings.chain_only = true;
      else if (arg == "--memory-conflicts") settings.memory_conflicts = std::stol(value());
      else if (arg == "--memory-clauses") settings.memory_clauses = std::stol(value());
      else if (arg == "--exact-depth") settings.exact_depth = std::stoi(value());
      else {
        usage();
        return 2;
      }
    } catch (const std::exception& error) {
      std::fprintf(stderr, "mnd_atpg: %s\n", error.what());
      return 2;
    }
  }
  if (settings.model.empty() || settings.out.empty() || settings.threads < 1) {
    usage();
    return 2;
  }

  try {
    auto start = std::chrono::steady_clock::now();
    Model model = read_model(settings.model);
    Circuit circuit = compile(model);
    FaultList faults = build_faults(circuit);
    std::printf("mnd_atpg: %s, %zu cells, %zu scan flops, %zu chains, %d threads\n", model.design.c_str(),
                model.insts.size(), circuit.flops.size(), model.chains.size(), settings.threads);
    std::printf("  faults: %ld on cell pins, %zu after collapsing\n", faults.uncollapsed, faults.collapsed.size());
    std::fflush(stdout);
    Engine engine(model, circuit, faults, settings);
    if (!settings.chain_only) {
      engine.random_phase();
      engine.deterministic_phase();
      engine.sequential_phase();
      engine.compact();
    }
    engine.chain_phase();
    engine.write(settings.out, seconds_since(start));
    std::printf("mnd_atpg: done in %.0f s, report in %s/report.json\n", seconds_since(start), settings.out.c_str());
  } catch (const std::exception& error) {
    std::fprintf(stderr, "mnd_atpg: %s\n", error.what());
    return 1;
  }
  return 0;
}
