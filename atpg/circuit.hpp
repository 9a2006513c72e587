// Compiled capture-frame view of a model, and its three-valued simulation
#pragma once

#include <cstdint>
#include <vector>

#include "model.hpp"

namespace atpg {

// Three-valued word: a bit set in one is a 1, in zero a 0, in neither an X.
struct Word3 {
  uint64_t one = 0;
  uint64_t zero = 0;
  bool operator==(const Word3& other) const { return one == other.one && zero == other.zero; }
  bool operator!=(const Word3& other) const { return !(*this == other); }
};

constexpr uint64_t kAll = ~0ull;
inline Word3 w_const(bool value) { return value ? Word3{kAll, 0} : Word3{0, kAll}; }
inline Word3 w_x() { return Word3{0, 0}; }
inline Word3 w_not(Word3 a) { return {a.zero, a.one}; }
inline Word3 w_and(Word3 a, Word3 b) { return {a.one & b.one, a.zero | b.zero}; }
inline Word3 w_or(Word3 a, Word3 b) { return {a.one | b.one, a.zero & b.zero}; }
inline Word3 w_xor(Word3 a, Word3 b) {
  return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
inline Word3 w_mux(Word3 select, Word3 high, Word3 low) {
  return {(select.one & high.one) | (select.zero & low.one) | (high.one & low.one),
          (select.one & high.zero) | (select.zero & low.zero) | (high.zero & low.zero)};
}
// bits where both are known and differ
inline uint64_t w_differ(Word3 a, Word3 b) { return (a.one & b.zero) | (a.zero & b.one); }
inline Word3 w_force(Word3 a, uint64_t mask, bool value) {
  return value ? Word3{a.one | mask, a.zero & ~mask} : Word3{a.one & ~mask, a.zero | mask};
}

// A scan flop's next state from its pins and state.
inline Word3 w_next(Word3 clock_low, Word3 clock_high, Word3 scan_enable, Word3 scan_in, Word3 data,
                    Word3 state) {
  Word3 captured = w_mux(scan_enable, scan_in, data);
  uint64_t rise = clock_low.zero & clock_high.one;
  uint64_t hold = clock_low.one | clock_high.zero;
  return {(rise & captured.one) | (hold & state.one) | (captured.one & state.one),
          (rise & captured.zero) | (hold & state.zero) | (captured.zero & state.zero)};
}

// A non-scan flop's next state: reset low gives 0, set low gives 1, and
// otherwise D on a rising clock.
inline Word3 w_flop_next(Word3 clock_low, Word3 clock_high, Word3 data, Word3 reset_n, Word3 set_n, Word3 state) {
  Word3 next = w_next(clock_low, clock_high, w_const(false), w_x(), data, state);
  return {reset_n.one & (set_n.zero | next.one), set_n.one & (reset_n.zero | next.zero)};
}

enum class Source { None, Input, Flop, Unknown, Constant0, Constant1 };

struct Circuit {
  const Model* model = nullptr;

  // nets
  std::vector<int> driver;                 // pin, or -1
  std::vector<std::vector<int>> loads;     // pins
  std::vector<int> input_of;               // input port index, or -1
  std::vector<char> output_net;            // drives an output port
  std::vector<char> clock_net;             // carries a clock in the pulse

  // instances
  std::vector<int> order;                  // comb, tie and clock gate cells, inputs first
  std::vector<int> position;               // in order, or -1
  std::vector<int> flop_of;                // scan flop index, or -1
  std::vector<char> clock_cell;            // in the fanout of a clock port
  std::vector<int> clock_order;            // clock cells in order

  // scan flops in chain order
  std::vector<int> flops;
  std::vector<int> flop_chain;

  // inputs: role of each input port
  enum class Role { Free, Clock, Constant, ShiftEnable, ScanIn };
  std::vector<Role> input_role;
  std::vector<int> input_constant;
  std::vector<int> free_inputs;            // port indices, the pattern's force order
  std::vector<int> reset_inactive;         // per free input: inactive value, or -1
  std::vector<int> clock_ports;            // port index per model clock
  int shift_enable_port = -1;
  std::vector<int> scan_in_ports;          // per chain
  std::vector<int> scan_out_ports;         // per chain (output port index)
  std::vector<int> measured_outputs;       // output ports other than scan_out

  std::vector<int> memories;               // memory macros

  // Flops off the chains. Their state runs from frame to frame of a capture
  // (unknown in the first) where their reset and set come from inputs only,
  // so that the inputs held over the capture hold those pins too.
  std::vector<int> nonscan;                // instances
  std::vector<int> nonscan_of;             // per instance, or -1
  std::vector<int> nonscan_qn;             // output net, or -1
  std::vector<char> nonscan_carry;

  int region_count = 1;                    // 0 is the top's own logic
  std::vector<int> inst_region;
  std::vector<std::string> region_names;
};

Circuit compile(const Model& model);

// One capture frame of 64 patterns: inputs, states and the pulsed clocks.
struct Stimulus {
  std::vector<Word3> inputs;   // per input port
  std::vector<Word3> states;   // per scan flop
  std::vector<char> pulse;     // per model clock
  std::vector<std::pair<int, Word3>> overrides;  // memory read data, by net
  std::vector<Word3> nonscan;  // per non-scan flop, all unknown when empty
};

struct Frame {
  std::vector<Word3> low;      // every net, clocks low
  std::vector<Word3> high;     // clock nets in the pulse
  std::vector<Word3> latch;    // per instance, clock gates only
  std::vector<Word3> next;     // per scan flop
  std::vector<Word3> nonscan_next;  // per non-scan flop
};

// An injected stuck-at for the parallel-fault simulation of shift: net
// faults apply after a net's value is formed, pin faults where a cell reads it.
struct Injection {
  int pin = -1;
  uint64_t mask = 0;
  bool value = false;
};

void simulate(const Circuit& circuit, const Stimulus& stimulus, Frame& frame);

// A capture of several pulses: each frame starts from the states that the
// one before it left, with the inputs held. Memory macros return in the
// third frame what the first one wrote, where the second reads that address.
void simulate_sequence(const Circuit& circuit, const Stimulus& stimulus, std::vector<Frame>& frames, int count);

struct MacroPins {
  std::vector<Word3> low;      // per input pin, clocks low
  Word3 clock_high;
};

MacroPins macro_pins(const Circuit& circuit, const Frame& frame, int inst);
void memory_read(const CellType& type, const MacroPins& write, const MacroPins& read, Word3* out);
std::vector<std::pair<int, Word3>> memory_outputs(const Circuit& circuit, const Frame& write, const Frame& read);

// Evaluation of one cell's outputs from its input words.
void evaluate_cell(const CellType& type, const Word3* inputs, Word3* outputs);

}  // namespace atpg
