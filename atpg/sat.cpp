#include "sat.hpp"

#include <algorithm>
#include <cstdlib>
#include <limits>
#include <stdexcept>

namespace atpg {

namespace {

constexpr int8_t value_true = 1;
constexpr int8_t value_false = -1;
constexpr int8_t value_unset = 0;

// Clause header flags, with the LBD in the bits above them
constexpr uint32_t flag_learnt = 1;
constexpr uint32_t flag_removed = 2;
constexpr uint32_t flag_used = 4;
constexpr int lbd_shift = 3;
constexpr uint32_t header_words = 2;

constexpr double activity_decay = 0.95;
constexpr double activity_ceiling = 1e100;

// Restart when the recent LBD average runs 25% above the long-term one
constexpr double fast_weight = 1.0 / 32;
constexpr double slow_weight = 1.0 / 4096;
constexpr double restart_margin = 1.25;
constexpr long restart_spacing = 50;

// Learned clause database
constexpr long reduce_first = 2000;
constexpr long reduce_step = 300;
constexpr uint32_t glue_lbd = 2;

}  // namespace

Solver::Lit Solver::to_lit(int literal)
{
    if (literal == 0 || literal == std::numeric_limits<int>::min())
        throw std::invalid_argument("atpg::Solver: bad literal");
    return 2 * static_cast<Lit>(std::abs(literal) - 1) + (literal < 0 ? 1 : 0);
}

int Solver::new_var()
{
    int var = variables();
    lit_value.push_back(value_unset);
    lit_value.push_back(value_unset);
    watches.emplace_back();
    watches.emplace_back();
    binary_watches.emplace_back();
    binary_watches.emplace_back();
    level.push_back(0);
    reason.push_back(no_clause);
    saved_negative.push_back(1);
    activity.push_back(0.0);
    heap_index.push_back(-1);
    seen.push_back(0);
    heap_insert(var);
    return var + 1;
}

bool Solver::value(int var) const
{
    if (var < 1 || var > static_cast<int>(model.size()))
        throw std::out_of_range("atpg::Solver: variable not in the model");
    return model[var - 1] != 0;
}

// Clause arena

uint32_t Solver::clause_lbd(ClauseRef clause) const
{
    return arena[clause + 1] >> lbd_shift;
}

void Solver::set_lbd(ClauseRef clause, uint32_t lbd)
{
    uint32_t flags = arena[clause + 1] & ((1u << lbd_shift) - 1);
    arena[clause + 1] = flags | (lbd << lbd_shift);
}

Solver::ClauseRef Solver::store_clause(const std::vector<Lit>& lits, bool learnt, uint32_t lbd)
{
    if (arena.size() + header_words + lits.size() >= no_clause)
        throw std::length_error("atpg::Solver: clause arena full");

    ClauseRef clause = static_cast<ClauseRef>(arena.size());
    arena.push_back(static_cast<uint32_t>(lits.size()));
    arena.push_back((learnt ? flag_learnt : 0) | (std::min<uint32_t>(lbd, 1u << 28) << lbd_shift));
    arena.insert(arena.end(), lits.begin(), lits.end());
    if (learnt)
        learnts.push_back(clause);
    return clause;
}

void Solver::attach(ClauseRef clause)
{
    const Lit* lits = clause_lits(clause);
    auto& lists = clause_size(clause) == 2 ? binary_watches : watches;
    lists[lits[0]].push_back({clause, lits[1]});
    lists[lits[1]].push_back({clause, lits[0]});
}

void Solver::add_clause(const std::vector<int>& literals)
{
    if (!ok)
        return;
    backtrack(0);

    std::vector<Lit>& lits = clause_buffer;
    lits.clear();
    for (int literal : literals) {
        Lit lit = to_lit(literal);
        while (var_of(lit) >= variables())
            new_var();
        lits.push_back(lit);
    }

    // Duplicates, tautologies and level-0 values
    std::sort(lits.begin(), lits.end());
    lits.erase(std::unique(lits.begin(), lits.end()), lits.end());
    size_t kept = 0;
    for (size_t i = 0; i < lits.size(); ++i) {
        Lit lit = lits[i];
        if (i + 1 < lits.size() && lits[i + 1] == (lit ^ 1))
            return;
        if (lit_value[lit] == value_true)
            return;
        if (lit_value[lit] == value_unset)
            lits[kept++] = lit;
    }
    lits.resize(kept);

    if (lits.empty()) {
        ok = false;
        return;
    }
    if (lits.size() == 1) {
        assign(lits[0], no_clause);
        if (propagate() != no_clause)
            ok = false;
        return;
    }
    attach(store_clause(lits, false, 0));
}

bool Solver::locked(ClauseRef clause)
{
    const Lit* lits = clause_lits(clause);
    for (int k = 0; k < 2; ++k) {
        int var = var_of(lits[k]);
        if (reason[var] == clause && lit_value[lits[k]] == value_true)
            return true;
    }
    return false;
}

void Solver::reduce_learnts()
{
    // Glue clauses stay, and a clause used since the last pass gets one more round
    std::vector<ClauseRef> candidates;
    for (ClauseRef clause : learnts) {
        if (clause_lbd(clause) <= glue_lbd || locked(clause))
            continue;
        if (has_flag(clause, flag_used)) {
            clear_flag(clause, flag_used);
            continue;
        }
        candidates.push_back(clause);
    }

    // Highest LBD first, oldest first among equals
    std::sort(candidates.begin(), candidates.end(), [this](ClauseRef a, ClauseRef b) {
        uint32_t lbd_a = clause_lbd(a);
        uint32_t lbd_b = clause_lbd(b);
        return lbd_a != lbd_b ? lbd_a > lbd_b : a < b;
    });
    for (size_t i = 0; i < candidates.size() / 2; ++i)
        set_flag(candidates[i], flag_removed);

    collect_garbage();
}

void Solver::collect_garbage()
{
    std::vector<uint32_t> compacted;
    compacted.reserve(arena.size());
    learnts.clear();

    // Copy live clauses in order. The first literal slot of each old copy is
    // overwritten with its new reference so that reasons can follow it.
    for (ClauseRef clause = 0; clause < arena.size();) {
        uint32_t length = header_words + clause_size(clause);
        if (!has_flag(clause, flag_removed)) {
            ClauseRef moved = static_cast<ClauseRef>(compacted.size());
            compacted.insert(compacted.end(), arena.begin() + clause, arena.begin() + clause + length);
            if (has_flag(clause, flag_learnt))
                learnts.push_back(moved);
            arena[clause + header_words] = moved;
        }
        clause += length;
    }

    for (Lit lit : trail) {
        ClauseRef& old = reason[var_of(lit)];
        if (old != no_clause)
            old = arena[old + header_words];
    }
    arena.swap(compacted);

    // Rebuild watches
    for (auto& list : watches)
        list.clear();
    for (auto& list : binary_watches)
        list.clear();
    for (ClauseRef clause = 0; clause < arena.size(); clause += header_words + clause_size(clause))
        attach(clause);
}

// Search

void Solver::assign(Lit lit, ClauseRef reason_clause)
{
    int var = var_of(lit);
    lit_value[lit] = value_true;
    lit_value[lit ^ 1] = value_false;
    level[var] = decision_level();
    reason[var] = reason_clause;
    trail.push_back(lit);
}

void Solver::backtrack(int target_level)
{
    if (decision_level() <= target_level)
        return;

    size_t keep = static_cast<size_t>(trail_limits[target_level]);
    for (size_t i = trail.size(); i-- > keep;) {
        Lit lit = trail[i];
        int var = var_of(lit);
        lit_value[lit] = value_unset;
        lit_value[lit ^ 1] = value_unset;
        reason[var] = no_clause;
        saved_negative[var] = lit & 1;
        heap_insert(var);
    }
    trail.resize(keep);
    trail_limits.resize(target_level);
    propagate_head = keep;
}

Solver::ClauseRef Solver::propagate()
{
    ClauseRef conflict = no_clause;

    while (propagate_head < trail.size() && conflict == no_clause) {
        Lit false_lit = trail[propagate_head++] ^ 1;

        // Binary clauses first
        for (const Watcher& watcher : binary_watches[false_lit]) {
            if (lit_value[watcher.blocker] == value_true)
                continue;
            if (lit_value[watcher.blocker] == value_false)
                return watcher.clause;
            assign(watcher.blocker, watcher.clause);
        }

        // Longer clauses, with the blocker as a quick test
        std::vector<Watcher>& list = watches[false_lit];
        size_t read = 0;
        size_t write = 0;
        size_t count = list.size();

        while (read < count) {
            Watcher watcher = list[read++];
            if (lit_value[watcher.blocker] == value_true) {
                list[write++] = watcher;
                continue;
            }

            // Keep the false literal in slot 1
            Lit* lits = clause_lits(watcher.clause);
            if (lits[0] == false_lit)
                std::swap(lits[0], lits[1]);
            Watcher kept{watcher.clause, lits[0]};
            if (lits[0] != watcher.blocker && lit_value[lits[0]] == value_true) {
                list[write++] = kept;
                continue;
            }

            // New watch
            uint32_t size = clause_size(watcher.clause);
            bool moved = false;
            for (uint32_t k = 2; k < size; ++k) {
                if (lit_value[lits[k]] != value_false) {
                    lits[1] = lits[k];
                    lits[k] = false_lit;
                    watches[lits[1]].push_back(kept);
                    moved = true;
                    break;
                }
            }
            if (moved)
                continue;

            // Unit or conflict
            list[write++] = kept;
            if (lit_value[lits[0]] == value_false) {
                conflict = watcher.clause;
                break;
            }
            assign(lits[0], watcher.clause);
        }

        while (read < count)
            list[write++] = list[read++];
        list.resize(write);
    }
    return conflict;
}

uint32_t Solver::compute_lbd(const Lit* lits, uint32_t size)
{
    ++lbd_epoch;
    uint32_t count = 0;
    for (uint32_t i = 0; i < size; ++i) {
        int lit_level = level[var_of(lits[i])];
        if (level_stamp[lit_level] != lbd_epoch) {
            level_stamp[lit_level] = lbd_epoch;
            ++count;
        }
    }
    return count;
}

void Solver::analyze(ClauseRef conflict, int& backjump_level, uint32_t& lbd)
{
    if (level_stamp.size() <= static_cast<size_t>(decision_level()))
        level_stamp.resize(decision_level() + 1, 0);

    // First UIP
    learnt_clause.clear();
    learnt_clause.push_back(no_lit);
    int pending = 0;
    Lit pivot = no_lit;
    size_t index = trail.size();
    ClauseRef clause = conflict;

    do {
        if (has_flag(clause, flag_learnt)) {
            set_flag(clause, flag_used);
            uint32_t old_lbd = clause_lbd(clause);
            if (old_lbd > glue_lbd) {
                uint32_t fresh = compute_lbd(clause_lits(clause), clause_size(clause));
                if (fresh < old_lbd)
                    set_lbd(clause, fresh);
            }
        }

        const Lit* lits = clause_lits(clause);
        uint32_t size = clause_size(clause);
        for (uint32_t k = 0; k < size; ++k) {
            Lit lit = lits[k];
            int var = var_of(lit);
            if (pivot != no_lit && var == var_of(pivot))
                continue;
            if (seen[var] || level[var] == 0)
                continue;
            seen[var] = 1;
            bump(var);
            if (level[var] >= decision_level())
                ++pending;
            else
                learnt_clause.push_back(lit);
        }

        while (!seen[var_of(trail[--index])]) {
        }
        pivot = trail[index];
        clause = reason[var_of(pivot)];
        seen[var_of(pivot)] = 0;
        --pending;
    } while (pending > 0);
    learnt_clause[0] = pivot ^ 1;

    // Recursive minimization
    analyze_clear.assign(learnt_clause.begin(), learnt_clause.end());
    uint32_t level_mask = 0;
    for (size_t i = 1; i < learnt_clause.size(); ++i)
        level_mask |= 1u << (level[var_of(learnt_clause[i])] & 31);
    size_t kept = 1;
    for (size_t i = 1; i < learnt_clause.size(); ++i) {
        Lit lit = learnt_clause[i];
        if (reason[var_of(lit)] == no_clause || !redundant(lit, level_mask))
            learnt_clause[kept++] = lit;
    }
    learnt_clause.resize(kept);
    for (Lit lit : analyze_clear)
        seen[var_of(lit)] = 0;

    // Backjump target in slot 1
    backjump_level = 0;
    if (learnt_clause.size() > 1) {
        size_t deepest = 1;
        for (size_t i = 2; i < learnt_clause.size(); ++i)
            if (level[var_of(learnt_clause[i])] > level[var_of(learnt_clause[deepest])])
                deepest = i;
        std::swap(learnt_clause[1], learnt_clause[deepest]);
        backjump_level = level[var_of(learnt_clause[1])];
    }
    lbd = compute_lbd(learnt_clause.data(), static_cast<uint32_t>(learnt_clause.size()));
}

bool Solver::redundant(Lit lit, uint32_t level_mask)
{
    size_t clear_mark = analyze_clear.size();
    analyze_stack.clear();
    analyze_stack.push_back(lit);

    while (!analyze_stack.empty()) {
        int var = var_of(analyze_stack.back());
        analyze_stack.pop_back();
        const Lit* lits = clause_lits(reason[var]);
        uint32_t size = clause_size(reason[var]);

        for (uint32_t k = 0; k < size; ++k) {
            int other = var_of(lits[k]);
            if (other == var || seen[other] || level[other] == 0)
                continue;
            bool expandable = reason[other] != no_clause && (level_mask & (1u << (level[other] & 31)));
            if (!expandable) {
                for (size_t j = clear_mark; j < analyze_clear.size(); ++j)
                    seen[var_of(analyze_clear[j])] = 0;
                analyze_clear.resize(clear_mark);
                return false;
            }
            seen[other] = 1;
            analyze_stack.push_back(lits[k]);
            analyze_clear.push_back(lits[k]);
        }
    }
    return true;
}

Solver::Lit Solver::pick_branch()
{
    while (!heap.empty()) {
        int var = heap_pop();
        if (lit_value[2 * var] == value_unset)
            return 2 * static_cast<Lit>(var) + saved_negative[var];
    }
    return no_lit;
}

// Activity heap

void Solver::bump(int var)
{
    activity[var] += activity_step;
    if (activity[var] > activity_ceiling) {
        for (double& score : activity)
            score /= activity_ceiling;
        activity_step /= activity_ceiling;
    }
    if (heap_index[var] >= 0)
        heap_up(heap_index[var]);
}

void Solver::heap_insert(int var)
{
    if (heap_index[var] >= 0)
        return;
    heap_index[var] = static_cast<int>(heap.size());
    heap.push_back(var);
    heap_up(heap_index[var]);
}

void Solver::heap_up(int position)
{
    int var = heap[position];
    while (position > 0) {
        int parent = (position - 1) / 2;
        if (activity[heap[parent]] >= activity[var])
            break;
        heap[position] = heap[parent];
        heap_index[heap[position]] = position;
        position = parent;
    }
    heap[position] = var;
    heap_index[var] = position;
}

void Solver::heap_down(int position)
{
    int var = heap[position];
    int size = static_cast<int>(heap.size());
    while (true) {
        int child = 2 * position + 1;
        if (child >= size)
            break;
        if (child + 1 < size && activity[heap[child + 1]] > activity[heap[child]])
            ++child;
        if (activity[heap[child]] <= activity[var])
            break;
        heap[position] = heap[child];
        heap_index[heap[position]] = position;
        position = child;
    }
    heap[position] = var;
    heap_index[var] = position;
}

int Solver::heap_pop()
{
    int top = heap[0];
    heap_index[top] = -1;
    int last = heap.back();
    heap.pop_back();
    if (!heap.empty()) {
        heap[0] = last;
        heap_index[last] = 0;
        heap_down(0);
    }
    return top;
}

// Main loop

Solver::Result Solver::solve(const std::vector<int>& assumptions, long conflict_limit)
{
    model.clear();
    call_conflicts = 0;
    if (!ok)
        return Result::Unsat;

    std::vector<Lit> assumed;
    for (int literal : assumptions) {
        Lit lit = to_lit(literal);
        while (var_of(lit) >= variables())
            new_var();
        assumed.push_back(lit);
    }

    backtrack(0);
    if (propagate() != no_clause) {
        ok = false;
        return Result::Unsat;
    }
    if (next_reduce == 0)
        next_reduce = reduce_first;

    while (true) {
        ClauseRef conflict = propagate();
        if (conflict != no_clause) {
            if (decision_level() == 0) {
                ++call_conflicts;
                ++total_conflicts;
                ok = false;
                return Result::Unsat;
            }
            if (conflict_limit >= 0 && call_conflicts >= conflict_limit) {
                backtrack(0);
                return Result::Unknown;
            }
            ++call_conflicts;
            ++total_conflicts;

            int backjump_level = 0;
            uint32_t lbd = 0;
            analyze(conflict, backjump_level, lbd);
            backtrack(backjump_level);
            if (learnt_clause.size() == 1) {
                assign(learnt_clause[0], no_clause);
            } else {
                ClauseRef clause = store_clause(learnt_clause, true, lbd);
                attach(clause);
                assign(learnt_clause[0], clause);
            }
            activity_step /= activity_decay;

            // LBD averages for restarts
            ++lbd_samples;
            lbd_fast += std::max(fast_weight, 1.0 / lbd_samples) * (lbd - lbd_fast);
            lbd_slow += std::max(slow_weight, 1.0 / lbd_samples) * (lbd - lbd_slow);
            continue;
        }

        // Restart and reduce
        if (total_conflicts - conflicts_at_restart >= restart_spacing && lbd_fast > restart_margin * lbd_slow) {
            conflicts_at_restart = total_conflicts;
            backtrack(0);
        }
        if (total_conflicts >= next_reduce) {
            ++reduce_count;
            next_reduce = total_conflicts + reduce_first + reduce_step * reduce_count;
            reduce_learnts();
        }

        // Assumptions take the first decision levels, one each
        Lit decision = no_lit;
        while (decision_level() < static_cast<int>(assumed.size())) {
            Lit lit = assumed[decision_level()];
            if (lit_value[lit] == value_true) {
                trail_limits.push_back(static_cast<int>(trail.size()));
            } else if (lit_value[lit] == value_false) {
                backtrack(0);
                return Result::Unsat;
            } else {
                decision = lit;
                break;
            }
        }

        if (decision == no_lit) {
            decision = pick_branch();
            if (decision == no_lit) {
                model.resize(variables());
                for (int var = 0; var < variables(); ++var)
                    model[var] = lit_value[2 * var] == value_true;
                backtrack(0);
                return Result::Sat;
            }
        }
        trail_limits.push_back(static_cast<int>(trail.size()));
        assign(decision, no_clause);
    }
}

}  // namespace atpg
