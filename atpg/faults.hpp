// Stuck-at fault list, equivalence collapsing and fault simulation
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "circuit.hpp"

namespace atpg {

// A fault is a pin and a stuck value, numbered pin * 2 + value.
inline int fault_id(int pin, bool value) { return pin * 2 + (value ? 1 : 0); }
inline int fault_pin(int fault) { return fault / 2; }
inline bool fault_value(int fault) { return fault & 1; }

enum class FaultClass : uint8_t { Undecided, DS, DC, TI, BL, RE, UU, AU, AB };
const char* class_name(FaultClass cls);
bool proven_untestable(FaultClass cls);
bool detected(FaultClass cls);

struct FaultList {
  std::vector<int> representative;   // per fault id: its class's representative
  std::vector<int> collapsed;        // representatives, ascending
  std::vector<int> members;          // per fault id: faults it stands for (representatives only)
  long uncollapsed = 0;
};

FaultList build_faults(const Circuit& circuit);

// Single-fault propagation against a good frame of 64 patterns.
class FaultSimulator {
 public:
  explicit FaultSimulator(const Circuit& circuit);
  // Outputs are compared in the first frame and flops after the last.
  uint64_t detect(const std::vector<Frame>& good, const std::vector<Stimulus>& stimuli, int fault);

 private:
  Word3 low(const Frame& good, int net) const;
  Word3 high(const Frame& good, int net) const;
  void set_low(int net, Word3 value);
  void set_high(int net, Word3 value);

  const Circuit& c_;
  const Model& m_;
  uint32_t stamp_ = 0;
  std::vector<Word3> low_, high_, latch_;
  std::vector<uint32_t> low_mark_, high_mark_, latch_mark_, queued_, high_queued_, flop_mark_;
  std::vector<int> heap_, high_heap_, flops_, outputs_;
  std::vector<char> measured_net_;
  int site_net_ = -1;
  std::vector<uint32_t> macro_mark_;
  std::vector<int> touched_;
  std::vector<std::pair<int, Word3>> differ_, next_differ_;
  std::vector<Word3> faulty_state_;
  std::vector<uint32_t> state_mark_;
  uint32_t state_stamp_ = 0;
  std::vector<uint32_t> nonscan_mark_, nonscan_state_mark_;
  std::vector<int> nonscan_touched_;
  std::vector<std::pair<int, Word3>> nonscan_differ_, next_nonscan_differ_;
  std::vector<Word3> nonscan_state_;
};

// Parallel-fault simulation of shift cycles: each bit of a word is one faulty machine.
struct ShiftResult {
  uint64_t detected = 0;
};

class ShiftSimulator {
 public:
  explicit ShiftSimulator(const Circuit& circuit);
  // scan_in bits per cycle and chain, and the unload strobes to compare:
  // expected[cycle][chain] is 0, 1 or -1 (not compared). Without a record
  // every cell that shift reads is simulated, and the fault-free states
  // before each cycle can be kept in record.
  uint64_t run(const std::vector<int>& faults, const std::vector<std::vector<int8_t>>& scan_in,
               const std::vector<std::vector<int8_t>>& expected, std::vector<int8_t>* record = nullptr);
  // The same from a fault-free record: only the cells that the faults reach,
  // and the cells that feed those, are simulated. A fault's split flop, where
  // one is given, starts at split_value in its lane instead of unknown.
  uint64_t run(const std::vector<int>& faults, const std::vector<std::vector<int8_t>>& scan_in,
               const std::vector<std::vector<int8_t>>& expected, const std::vector<int8_t>& good,
               const std::vector<int>& split, bool split_value);
  // the scan flop that a fault reaches through shift cells, latest in its
  // chain, or -1, and how many scan flops it reaches
  int split_flop(int fault, int* reached) const;
  // the cells that shift reads, without any fault
  const std::vector<int>& base_cells() const { return base_; }

 private:
  uint64_t simulate(const std::vector<int>& faults, const std::vector<std::vector<int8_t>>& scan_in,
                    const std::vector<std::vector<int8_t>>& expected, std::vector<int8_t>* record,
                    const std::vector<int8_t>* good, const std::vector<int>* split, bool split_value);

  const Circuit& c_;
  const Model& m_;
  std::vector<char> base_mark_;
  std::vector<int> base_;
  std::vector<char> enable_net_;   // in the fan-in of a scan enable pin or a clock gate's SE
};

}  // namespace atpg
