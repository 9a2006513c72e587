// CDCL SAT solver for the ATPG fault instances
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace atpg {

class Solver {
public:
    enum class Result { Sat, Unsat, Unknown };

    int new_var();
    int variables() const { return static_cast<int>(level.size()); }

    // Literals are DIMACS style (v or -v). A variable above variables() is
    // created on the fly.
    void add_clause(const std::vector<int>& literals);

    // A negative conflict_limit means no limit. Learned clauses are kept
    // between calls, so clauses can be added and the solver called again.
    Result solve(const std::vector<int>& assumptions, long conflict_limit);

    // Model of the last Sat call. Throws std::out_of_range for a variable
    // that the model does not cover.
    bool value(int var) const;
    long conflicts() const { return call_conflicts; }

private:
    using Lit = uint32_t;
    using ClauseRef = uint32_t;
    static constexpr Lit no_lit = UINT32_MAX;
    static constexpr ClauseRef no_clause = UINT32_MAX;

    struct Watcher {
        ClauseRef clause;
        Lit blocker;
    };

    static Lit to_lit(int literal);
    static int var_of(Lit lit) { return static_cast<int>(lit >> 1); }
    int decision_level() const { return static_cast<int>(trail_limits.size()); }

    // Clause arena
    uint32_t clause_size(ClauseRef clause) const { return arena[clause]; }
    Lit* clause_lits(ClauseRef clause) { return &arena[clause + 2]; }
    bool has_flag(ClauseRef clause, uint32_t flag) const { return arena[clause + 1] & flag; }
    void set_flag(ClauseRef clause, uint32_t flag) { arena[clause + 1] |= flag; }
    void clear_flag(ClauseRef clause, uint32_t flag) { arena[clause + 1] &= ~flag; }
    uint32_t clause_lbd(ClauseRef clause) const;
    void set_lbd(ClauseRef clause, uint32_t lbd);
    ClauseRef store_clause(const std::vector<Lit>& lits, bool learnt, uint32_t lbd);
    void attach(ClauseRef clause);
    bool locked(ClauseRef clause);
    void reduce_learnts();
    void collect_garbage();

    // Search
    void assign(Lit lit, ClauseRef reason_clause);
    void backtrack(int target_level);
    ClauseRef propagate();
    void analyze(ClauseRef conflict, int& backjump_level, uint32_t& lbd);
    bool redundant(Lit lit, uint32_t level_mask);
    uint32_t compute_lbd(const Lit* lits, uint32_t size);
    Lit pick_branch();

    // Activity heap
    void bump(int var);
    void heap_insert(int var);
    void heap_up(int position);
    void heap_down(int position);
    int heap_pop();

    bool ok = true;
    long call_conflicts = 0;
    long total_conflicts = 0;

    std::vector<uint32_t> arena;
    std::vector<ClauseRef> learnts;
    std::vector<std::vector<Watcher>> watches;
    std::vector<std::vector<Watcher>> binary_watches;

    std::vector<int8_t> lit_value;
    std::vector<int> level;
    std::vector<ClauseRef> reason;
    std::vector<uint8_t> saved_negative;
    std::vector<Lit> trail;
    std::vector<int> trail_limits;
    std::size_t propagate_head = 0;

    std::vector<double> activity;
    double activity_step = 1.0;
    std::vector<int> heap;
    std::vector<int> heap_index;

    std::vector<Lit> clause_buffer;
    std::vector<uint8_t> seen;
    std::vector<Lit> learnt_clause;
    std::vector<Lit> analyze_stack;
    std::vector<Lit> analyze_clear;
    std::vector<uint64_t> level_stamp;
    uint64_t lbd_epoch = 0;

    double lbd_fast = 0.0;
    double lbd_slow = 0.0;
    long lbd_samples = 0;
    long conflicts_at_restart = 0;
    long next_reduce = 0;
    long reduce_count = 0;

    std::vector<uint8_t> model;
};

}  // namespace atpg
