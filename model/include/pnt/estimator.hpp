// Normal-equation builder, solver, predictor and phase generator
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <optional>

#include "pnt/loop_parameters.hpp"
#include "pnt/tentative_path.hpp"

namespace pnt {

// sums over one sub-block, index b is the transmit antenna
struct NormalEquations {
    std::array<int64_t, 2> A{};
    std::array<int64_t, 2> C{};
    std::array<int64_t, 2> B{};
    int64_t Ad = 0;
    int64_t Bd = 0;

    void add(const TentativeOutput& symbol);
    void clear() { *this = NormalEquations(); }
};

// every intermediate of the solve, for comparison with a sequential solver
struct Solution {
    int sh = 0;
    std::array<int64_t, 2> a{}, c{}, t{}, g{}, h{};
    int64_t ad = 0, bd = 0, sc = 0, nu = 0;

    // increments in 2^-16 radian
    int64_t dd = 0;
    std::array<int64_t, 2> dt{};

    // in the order d, t0, t1
    std::array<int64_t, kPhases> increments() const { return {dd, dt[0], dt[1]}; }
};

Solution solve(const NormalEquations& sums);

// phase step of an increment, (increment * 10430) mod 2^32
uint32_t phase_step(int64_t increment);

// alpha-beta state: th is the phase at the centre of the last sub-block
struct LoopState {
    Phases th{};
    Frequencies w{};
};

void predict(LoopState& state, const Phases& estimate, const LoopParameters& parameters);

// what the smoother keeps of sub-block k
struct SubblockRecord {
    int64_t k = 0;
    Phases m{};          // absolute estimate
    Phases th{};         // predictor state after the update
    Frequencies w{};
};

// The estimator counts symbols from offset 0 of the frame in which the loop
// starts, so sub-block k holds loop symbols kL to kL + L - 1. For the first
// training_subblocks sub-blocks from the load, data symbols stay out of the
// normal equations, so the loop pulls in on the known symbols alone before
// it follows decisions. next_phases()
// runs the phase generator one symbol ahead, and accept() takes the tentative
// output of the oldest symbol not yet accepted. The generator may run up to U
// symbols ahead of the builder, as the RTL does with its pipeline between
// them. A call that would make an update late throws std::logic_error.
class Estimator {
public:
    explicit Estimator(const LoopParameters& parameters);

    // Start the loop at frame offset `offset` (a multiple of L): that symbol
    // is rotated with `phase`, later ones gain `frequency` per symbol until
    // the first update, and the predictor starts from th = phase - frequency
    // L / 2.
    void load(int offset, const Phases& phase, const Frequencies& frequency);
    void halt();
    bool running() const { return running_; }

    Phases next_phases();
    std::optional<SubblockRecord> accept(const TentativeOutput& symbol);

    // loop symbol index of the next next_phases() and accept() calls
    int64_t generated() const { return generated_; }
    int64_t accepted() const { return accepted_; }
    bool training() const
    {
        return running_ && accepted_ < start_ + int64_t(parameters_.training_subblocks) * parameters_.subblock_length;
    }
    int64_t first_subblock() const { return first_subblock_; }

    const LoopState& state() const { return state_; }
    const NormalEquations& sums() const { return sums_; }
    const Solution& last_solution() const { return solution_; }

private:
    struct Pending {
        int64_t effect = 0;
        Phases th{};
        Frequencies w{};
    };

    LoopParameters parameters_;
    bool running_ = false;
    int64_t start_ = 0;
    int64_t generated_ = 0;
    int64_t accepted_ = 0;
    int64_t first_subblock_ = 0;

    Phases phase_{};
    Frequencies frequency_{};
    std::deque<Pending> pending_;
    std::deque<std::pair<int64_t, Phases>> centres_;

    NormalEquations sums_;
    Solution solution_;
    LoopState state_;
};

}  // namespace pnt
