// Test program for atpg::Solver
#include "sat.hpp"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <random>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

namespace fs = std::filesystem;
using atpg::Solver;
using Clauses = std::vector<std::vector<int>>;

namespace {

int failures = 0;

void fail(const std::string& message)
{
    std::cout << "FAIL " << message << "\n";
    ++failures;
}

const char* result_name(Solver::Result result)
{
    switch (result) {
    case Solver::Result::Sat:
        return "SAT";
    case Solver::Result::Unsat:
        return "UNSAT";
    default:
        return "UNKNOWN";
    }
}

struct Cnf {
    int variables = 0;
    Clauses clauses;
};

// DIMACS reader

bool read_dimacs(const fs::path& path, Cnf& cnf, std::string& error)
{
    std::ifstream file(path);
    if (!file) {
        error = "cannot open";
        return false;
    }

    long declared_clauses = -1;
    std::vector<int> clause;
    std::string line;
    int line_number = 0;
    while (std::getline(file, line)) {
        ++line_number;
        std::istringstream words(line);
        std::string first;
        if (!(words >> first) || first[0] == 'c')
            continue;

        if (first == "p") {
            std::string format;
            if (declared_clauses >= 0 || !(words >> format >> cnf.variables >> declared_clauses) || format != "cnf") {
                error = "bad header on line " + std::to_string(line_number);
                return false;
            }
            continue;
        }
        if (declared_clauses < 0) {
            error = "clause before header on line " + std::to_string(line_number);
            return false;
        }

        std::istringstream numbers(line);
        std::string word;
        while (numbers >> word) {
            char* end = nullptr;
            long literal = std::strtol(word.c_str(), &end, 10);
            if (*end != '\0' || std::labs(literal) > cnf.variables) {
                error = "bad literal '" + word + "' on line " + std::to_string(line_number);
                return false;
            }
            if (literal == 0) {
                cnf.clauses.push_back(clause);
                clause.clear();
            } else {
                clause.push_back(static_cast<int>(literal));
            }
        }
    }

    if (declared_clauses < 0 || !clause.empty() || static_cast<long>(cnf.clauses.size()) != declared_clauses) {
        error = "missing header, unterminated clause or wrong clause count";
        return false;
    }
    return true;
}

bool satisfies(const Solver& solver, const Clauses& clauses)
{
    for (const auto& clause : clauses) {
        bool satisfied = false;
        for (int literal : clause)
            satisfied = satisfied || solver.value(std::abs(literal)) == (literal > 0);
        if (!satisfied)
            return false;
    }
    return true;
}

// File cases

struct Outcome {
    Solver::Result result = Solver::Result::Unknown;
    long conflicts = 0;
    std::vector<bool> model;
    bool model_ok = true;
};

Outcome run_cnf(const Cnf& cnf)
{
    Solver solver;
    for (int var = 0; var < cnf.variables; ++var)
        solver.new_var();
    for (const auto& clause : cnf.clauses)
        solver.add_clause(clause);

    Outcome outcome;
    outcome.result = solver.solve({}, -1);
    outcome.conflicts = solver.conflicts();
    if (outcome.result == Solver::Result::Sat) {
        outcome.model_ok = satisfies(solver, cnf.clauses);
        for (int var = 1; var <= cnf.variables; ++var)
            outcome.model.push_back(solver.value(var));
    }
    return outcome;
}

void check_files(const fs::path& folder)
{
    std::vector<fs::path> paths;
    if (fs::is_directory(folder))
        for (const auto& entry : fs::directory_iterator(folder))
            if (entry.path().extension() == ".cnf")
                paths.push_back(entry.path());
    std::sort(paths.begin(), paths.end());
    if (paths.empty()) {
        fail("no .cnf files in " + folder.string());
        return;
    }

    std::vector<Cnf> cnfs(paths.size());
    std::vector<Solver::Result> expected(paths.size());
    std::vector<Outcome> outcomes(paths.size());
    for (size_t i = 0; i < paths.size(); ++i) {
        std::string name = paths[i].filename().string();
        std::string error;
        if (!read_dimacs(paths[i], cnfs[i], error)) {
            fail(name + ": " + error);
            return;
        }
        auto ends_with = [&name](const std::string& tail) {
            return name.size() >= tail.size() && name.compare(name.size() - tail.size(), tail.size(), tail) == 0;
        };
        if (ends_with(".unsat.cnf")) {
            expected[i] = Solver::Result::Unsat;
        } else if (ends_with(".sat.cnf")) {
            expected[i] = Solver::Result::Sat;
        } else {
            fail(name + ": name gives no expected answer");
            return;
        }
    }

    // Answers and models
    for (size_t i = 0; i < paths.size(); ++i) {
        std::string name = paths[i].filename().string();
        auto start = std::chrono::steady_clock::now();
        outcomes[i] = run_cnf(cnfs[i]);
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        std::printf("%-28s %6d vars %7zu clauses  %-7s %8ld conflicts  %7.3f s\n", name.c_str(), cnfs[i].variables,
                    cnfs[i].clauses.size(), result_name(outcomes[i].result), outcomes[i].conflicts, seconds);
        if (outcomes[i].result != expected[i])
            fail(name + ": expected " + result_name(expected[i]) + ", got " + result_name(outcomes[i].result));
        if (!outcomes[i].model_ok)
            fail(name + ": model violates a clause");
    }

    // Same results from four solvers at once
    std::vector<Outcome> parallel(paths.size());
    std::vector<std::thread> threads;
    for (size_t first = 0; first < 4; ++first)
        threads.emplace_back([&, first] {
            for (size_t i = first; i < paths.size(); i += 4)
                parallel[i] = run_cnf(cnfs[i]);
        });
    for (auto& thread : threads)
        thread.join();
    for (size_t i = 0; i < paths.size(); ++i)
        if (parallel[i].result != outcomes[i].result || parallel[i].conflicts != outcomes[i].conflicts ||
            parallel[i].model != outcomes[i].model)
            fail(paths[i].filename().string() + ": threaded run differs from the first run");
}

// Incremental use against exhaustive search

bool brute_force(int variables, const Clauses& clauses, const std::vector<int>& assumptions)
{
    for (uint32_t bits = 0; bits < (1u << variables); ++bits) {
        auto holds = [bits](int literal) { return ((bits >> (std::abs(literal) - 1)) & 1) == (literal > 0 ? 1u : 0u); };
        bool good = std::all_of(assumptions.begin(), assumptions.end(), holds);
        for (size_t k = 0; good && k < clauses.size(); ++k)
            good = std::any_of(clauses[k].begin(), clauses[k].end(), holds);
        if (good)
            return true;
    }
    return false;
}

void check_incremental()
{
    // Portable draws from mt19937 so the formulas match on every host
    std::mt19937 random(20240611);
    auto draw = [&random](int range) { return static_cast<int>(random() % static_cast<uint32_t>(range)); };
    const int variables = 10;
    int solves = 0;

    for (int round = 0; round < 150; ++round) {
        Solver solver;
        Clauses clauses;
        int clause_count = 20 + draw(30);
        for (int k = 0; k < clause_count; ++k) {
            std::vector<int> clause;
            int width = 1 + draw(4);
            for (int j = 0; j < width; ++j)
                clause.push_back((1 + draw(variables)) * (draw(2) ? 1 : -1));
            clauses.push_back(clause);
            solver.add_clause(clause);
        }

        // Solve, add a clause, solve under assumptions
        for (int step = 0; step < 6; ++step) {
            std::vector<int> assumptions;
            int assumed = step == 0 ? 0 : draw(4);
            for (int j = 0; j < assumed; ++j)
                assumptions.push_back((1 + draw(variables)) * (draw(2) ? 1 : -1));

            Solver::Result result = solver.solve(assumptions, -1);
            bool expected = brute_force(variables, clauses, assumptions);
            ++solves;
            std::string where = "incremental round " + std::to_string(round) + " step " + std::to_string(step);
            if (result != (expected ? Solver::Result::Sat : Solver::Result::Unsat)) {
                fail(where + ": got " + result_name(result));
                return;
            }
            if (result == Solver::Result::Sat) {
                bool model_ok = satisfies(solver, clauses);
                for (int literal : assumptions)
                    model_ok = model_ok && solver.value(std::abs(literal)) == (literal > 0);
                if (!model_ok) {
                    fail(where + ": model violates a clause or an assumption");
                    return;
                }

                // Block this model
                std::vector<int> blocking;
                for (int var = 1; var <= variables; ++var)
                    blocking.push_back(solver.value(var) ? -var : var);
                clauses.push_back(blocking);
                solver.add_clause(blocking);
            } else {
                std::vector<int> clause{(1 + draw(variables)) * (draw(2) ? 1 : -1), (1 + draw(variables))};
                clauses.push_back(clause);
                solver.add_clause(clause);
            }
        }
    }
    std::printf("incremental: %d solves agree with exhaustive search\n", solves);
}

// Conflict limit, special clauses and misuse

Clauses pigeonhole(int holes)
{
    Clauses clauses;
    auto in = [holes](int pigeon, int hole) { return pigeon * holes + hole + 1; };
    for (int pigeon = 0; pigeon <= holes; ++pigeon) {
        std::vector<int> somewhere;
        for (int hole = 0; hole < holes; ++hole)
            somewhere.push_back(in(pigeon, hole));
        clauses.push_back(somewhere);
    }
    for (int hole = 0; hole < holes; ++hole)
        for (int a = 0; a <= holes; ++a)
            for (int b = a + 1; b <= holes; ++b)
                clauses.push_back({-in(a, hole), -in(b, hole)});
    return clauses;
}

void check_limits()
{
    Solver solver;
    for (const auto& clause : pigeonhole(7))
        solver.add_clause(clause);

    if (solver.solve({}, 0) != Solver::Result::Unknown || solver.conflicts() != 0)
        fail("limit 0: expected UNKNOWN after 0 conflicts");
    if (solver.solve({}, 25) != Solver::Result::Unknown || solver.conflicts() != 25)
        fail("limit 25: expected UNKNOWN after 25 conflicts, got " + std::to_string(solver.conflicts()));

    // Limited calls keep their learned clauses until the proof closes
    long total = solver.conflicts();
    Solver::Result result = Solver::Result::Unknown;
    int calls = 0;
    while (result == Solver::Result::Unknown && calls < 10000) {
        result = solver.solve({}, 50);
        total += solver.conflicts();
        ++calls;
    }
    if (result != Solver::Result::Unsat)
        fail("php 8 into 7 in calls of 50 conflicts: no UNSAT");
    if (solver.solve({1}, -1) != Solver::Result::Unsat)
        fail("php 8 into 7: UNSAT not kept");
    std::printf("limits: php 8 into 7 UNSAT after %d calls, %ld conflicts\n", calls, total);

    // Duplicates, tautologies, empty clause
    Solver special;
    special.add_clause({1, 1, -2, 1});
    special.add_clause({3, -3});
    special.add_clause({-1, -1});
    special.add_clause({2, 4, -4, 2});
    if (special.solve({}, -1) != Solver::Result::Sat || special.value(1) || special.value(2))
        fail("duplicate and tautology clauses");
    if (special.solve({2}, -1) != Solver::Result::Unsat)
        fail("assumption against a unit");
    if (special.solve({3, -3}, -1) != Solver::Result::Unsat)
        fail("opposite assumptions");
    if (special.solve({3}, -1) != Solver::Result::Sat || !special.value(3))
        fail("solve after failed assumptions");
    bool thrown = false;
    try {
        special.value(5);
    } catch (const std::out_of_range&) {
        thrown = true;
    }
    if (!thrown)
        fail("value() of an unknown variable did not throw");
    special.add_clause({});
    if (special.solve({}, -1) != Solver::Result::Unsat)
        fail("empty clause");
    if (special.new_var() != 5)
        fail("new_var numbering");
}

}  // namespace

int main(int argc, char** argv)
{
    fs::path folder = argc > 1 ? argv[1] : "tests/cases/sat";
    try {
        check_files(folder);
        check_incremental();
        check_limits();
    } catch (const std::exception& error) {
        fail(std::string("exception: ") + error.what());
    }

    if (failures) {
        std::printf("sat_test: %d failures\n", failures);
        return 1;
    }
    std::printf("sat_test: pass\n");
    return 0;
}
