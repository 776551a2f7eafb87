#include <algorithm>
#include <cmath>
#include <complex>
#include <vector>

#include "pnt/estimator.hpp"
#include "test.hpp"

using namespace pnt;

namespace {

using Complex = std::complex<double>;

Complex random_point(RandomSource& random, int mode)
{
    const int outer = mode_of(mode).outer_level;
    int level_i, level_q;
    do {
        level_i = 2 * int(random.below(uint32_t(outer + 1))) - outer;
        level_q = 2 * int(random.below(uint32_t(outer + 1))) - outer;
    } while (!constellation_point(mode, level_i, level_q));
    return Complex(level_i, level_q);
}

int32_t rounded(double value) { return int32_t(std::lround(value)); }

// 3x3 solve by Gaussian elimination with partial pivoting
std::array<double, 3> solve_3x3(std::array<std::array<double, 3>, 3> m, std::array<double, 3> v)
{
    for (int column = 0; column < 3; ++column) {
        int pivot = column;
        for (int row = column + 1; row < 3; ++row)
            if (std::fabs(m[size_t(row)][size_t(column)]) > std::fabs(m[size_t(pivot)][size_t(column)]))
                pivot = row;
        std::swap(m[size_t(pivot)], m[size_t(column)]);
        std::swap(v[size_t(pivot)], v[size_t(column)]);
        for (int row = column + 1; row < 3; ++row) {
            const double factor = m[size_t(row)][size_t(column)] / m[size_t(column)][size_t(column)];
            for (int k = column; k < 3; ++k)
                m[size_t(row)][size_t(k)] -= factor * m[size_t(column)][size_t(k)];
            v[size_t(row)] -= factor * v[size_t(column)];
        }
    }
    std::array<double, 3> x{};
    for (int row = 2; row >= 0; --row) {
        double sum = v[size_t(row)];
        for (int k = row + 1; k < 3; ++k)
            sum -= m[size_t(row)][size_t(k)] * x[size_t(k)];
        x[size_t(row)] = sum / m[size_t(row)][size_t(row)];
    }
    return x;
}

// One sub-block of tentative outputs with small rotations dt0, dt1, dd and
// the least-squares solution for (dt0, dt1, dd) in radian, formed from the
// regressors j 256 a (transmit phase) and j g (receive difference).
struct SubblockCase {
    NormalEquations sums;
    std::array<double, 3> expected{};
};

SubblockCase make_case(RandomSource& random, int mode, double noise)
{
    const double dt[2] = {0.2 * (random.uniform() - 0.5), 0.2 * (random.uniform() - 0.5)};
    const double dd = 0.2 * (random.uniform() - 0.5);

    // g carries the stream's own symbol and the other antenna's stream of
    // the same polarization, as the antenna-0 partial sum does
    Complex own[kStreams], other[kStreams];
    for (int s = 0; s < kStreams; ++s) {
        own[s] = std::polar(0.3 + 0.4 * random.uniform(), 6.283185307179586 * random.uniform());
        other[s] = std::polar(0.3 + 0.4 * random.uniform(), 6.283185307179586 * random.uniform());
    }

    SubblockCase result;
    std::array<std::array<double, 3>, 3> m{};
    std::array<double, 3> v{};
    for (int n = 0; n < 32; ++n) {
        Complex a[kStreams];
        for (auto& value : a)
            value = random_point(random, mode);

        TentativeOutput symbol;
        for (int s = 0; s < kStreams; ++s) {
            const int b = s >> 1;
            const Complex g = 256.0 * (own[s] * a[s] + other[s] * a[s ^ 2]);
            const Complex j(0.0, 1.0);
            const Complex e = j * dt[b] * 256.0 * a[s] + j * dd * g +
                              noise * 256.0 * Complex(random.normal(), random.normal());
            symbol.level[s] = {int32_t(a[s].real()), int32_t(a[s].imag())};
            symbol.g[s] = {rounded(g.real()), rounded(g.imag())};
            symbol.error[s] = {rounded(e.real()), rounded(e.imag())};

            // normal equations of the integer values, in double
            const Complex ga(symbol.level[s].i, symbol.level[s].q);
            const Complex gg(symbol.g[s].i, symbol.g[s].q);
            const Complex ge(symbol.error[s].i, symbol.error[s].q);
            const Complex regressor[3] = {b == 0 ? j * 256.0 * ga : 0.0, b == 1 ? j * 256.0 * ga : 0.0, j * gg};
            for (int r = 0; r < 3; ++r) {
                for (int c = 0; c < 3; ++c)
                    m[size_t(r)][size_t(c)] += (std::conj(regressor[r]) * regressor[c]).real();
                v[size_t(r)] += (std::conj(regressor[r]) * ge).real();
            }
        }
        result.sums.add(symbol);
    }
    result.expected = solve_3x3(m, v);
    return result;
}

// Error bound of the integer solve in radian. The shift keeps A_0 + A_1 at
// 16 bits in every mode, so the 18-bit operands and the 2^-16 radian output
// step set one bound for all modes.
double solver_bound(int) { return 0.001; }

}  // namespace

PNT_TEST(solver_matches_double_least_squares)
{
    RandomSource random(21);
    for (int mode = 1; mode < kModeCodes; ++mode)
        for (int n = 0; n < 3000; ++n) {
            const SubblockCase c = make_case(random, mode, n % 2 ? 0.05 : 0.0);
            const Solution x = solve(c.sums);
            const double measured[3] = {double(x.dt[0]) / 65536.0, double(x.dt[1]) / 65536.0, double(x.dd) / 65536.0};
            for (int k = 0; k < 3; ++k)
                EXPECT_AT_MOST(std::fabs(measured[k] - c.expected[size_t(k)]), solver_bound(mode));
        }
}

PNT_TEST(increment_becomes_phase_step)
{
    EXPECT_EQ(phase_step(1), 10430u);
    EXPECT_EQ(phase_step(-1), uint32_t(0) - 10430u);
    // pi radian is half a turn to within the rounding of 10430
    const double half_turn = double(phase_step(205887)) / 4294967296.0;
    EXPECT_AT_MOST(std::fabs(half_turn - 0.5), 1e-4);
}

namespace {

int32_t degrees_to_phase(double degrees) { return int32_t(std::lround(degrees / 360.0 * 4294967296.0)); }

}  // namespace

// A 10 degree step must settle to within 0.01 degree and then stay put,
// without a limit cycle.
PNT_TEST(predictor_settles_after_phase_step)
{
    LoopParameters parameters;
    LoopState state;
    const uint32_t step = uint32_t(degrees_to_phase(10.0));
    std::vector<int32_t> error, frequency;
    // the frequency term decays by 2^(KB - log2 L) per sub-block, 64 at the
    // product gains, so we give it 30 time constants
    const int settle = 30 << (parameters.gain_shift_frequency - parameters.subblock_shift());
    for (int k = 0; k < 2 * settle; ++k) {
        predict(state, {step, 0u, step}, parameters);
        error.push_back(wrap32(int64_t(state.th[0]) - step));
        frequency.push_back(state.w[0]);
        EXPECT_EQ(state.th[1], 0u);
        EXPECT_EQ(state.th[2], state.th[0]);
    }
    const int32_t settled = degrees_to_phase(0.01);
    for (size_t k = size_t(settle); k < error.size(); ++k) {
        EXPECT_AT_MOST(std::abs(error[k]), settled);
        EXPECT_EQ(error[k], error.back());
        EXPECT_EQ(frequency[k], frequency.back());
    }
}

// After a frequency step the loop must take up the new frequency and hold
// the phase error at a fixed small value. The floor of ep >> KB can leave w
// up to 2^(KB - log2 L) - 1 LSB low.
PNT_TEST(predictor_settles_after_frequency_step)
{
    LoopParameters parameters;
    LoopState state;
    const int64_t rate = 1 << 20;   // 2.4e-4 turn per symbol
    const int floor_error = 1 << (parameters.gain_shift_frequency - parameters.subblock_shift());
    const int settle = 30 * floor_error;
    std::vector<int32_t> error;
    for (int k = 0; k < 2 * settle; ++k) {
        const uint32_t centre = uint32_t(uint64_t(rate * (int64_t(k) * parameters.subblock_length)));
        predict(state, {centre, centre, centre}, parameters);
        error.push_back(wrap32(int64_t(state.th[0]) - centre));
        if (k >= settle)
            EXPECT_AT_MOST(std::abs(int64_t(state.w[0]) - rate), floor_error);
    }
    const int32_t settled = degrees_to_phase(0.01);
    for (size_t k = size_t(settle); k < error.size(); ++k) {
        EXPECT_AT_MOST(std::abs(error[k]), settled);
        EXPECT_EQ(error[k], error.back());
    }
}

// The state of sub-block k takes effect at symbol kL + L + U with
// th + w (L/2 + U), and the phase then grows by w per symbol.
PNT_TEST(phase_generator_applies_updates_at_fixed_index)
{
    LoopParameters parameters;
    parameters.frame_length = 1024;
    parameters.subblock_length = 32;
    parameters.update_delay = 64;
    const int64_t length = 32, delay = 64;
    const Phases start_phase{0x10000000u, 0x20000000u, 0xF0000000u};
    const Frequencies start_frequency{1000, -2000, 30000};

    for (int lead : {0, 1, 64}) {
        RandomSource random(31);
        Estimator estimator(parameters);
        const int first = 64;
        estimator.load(first, start_phase, start_frequency);

        std::vector<Phases> applied;
        std::vector<SubblockRecord> records;
        std::vector<Solution> solutions;
        const int total = 3000;
        for (int n = 0; n < total + lead; ++n) {
            if (n < total)
                applied.push_back(estimator.next_phases());
            if (n >= lead) {
                TentativeOutput symbol;
                for (int s = 0; s < kStreams; ++s) {
                    const Complex point = random_point(random, 4);
                    symbol.level[s] = {int32_t(point.real()), int32_t(point.imag())};
                    symbol.g[s] = {int32_t(random.below(20000)) - 10000, int32_t(random.below(20000)) - 10000};
                    symbol.error[s] = {int32_t(random.below(2000)) - 1000, int32_t(random.below(2000)) - 1000};
                }
                if (auto record = estimator.accept(symbol)) {
                    records.push_back(*record);
                    solutions.push_back(estimator.last_solution());
                }
            }
        }

        for (int i = 0; i < total; ++i) {
            const int64_t n = first + i;
            const int64_t latest = (n - length - delay) / length;   // newest update in effect
            for (int a = 0; a < kPhases; ++a) {
                uint32_t expected;
                if (n - length - delay < first) {
                    expected = start_phase[size_t(a)] + uint32_t(int64_t(start_frequency[size_t(a)]) * (n - first));
                } else {
                    const SubblockRecord& r = records[size_t(latest - first / length)];
                    EXPECT_EQ(r.k, latest);
                    const int64_t since = length / 2 + delay + (n - (latest * length + length + delay));
                    expected = r.th[size_t(a)] + uint32_t(uint64_t(int64_t(r.w[size_t(a)]) * since));
                }
                EXPECT_EQ(applied[size_t(i)][size_t(a)], expected);
            }
        }

        // absolute estimate is the centre phase plus the solved step
        for (size_t j = 0; j < records.size(); ++j) {
            const int64_t centre = records[j].k * length + length / 2;
            const auto increments = solutions[j].increments();
            for (int a = 0; a < kPhases; ++a)
                EXPECT_EQ(records[j].m[size_t(a)],
                          applied[size_t(centre - first)][size_t(a)] + phase_step(increments[size_t(a)]));
        }
    }
}

PNT_TEST(phase_generator_refuses_to_run_past_an_update)
{
    LoopParameters parameters;
    parameters.frame_length = 1024;
    parameters.update_delay = 64;
    Estimator estimator(parameters);
    estimator.load(0, {}, {});
    bool refused = false;
    try {
        for (int n = 0; n < 200; ++n)
            estimator.next_phases();
    } catch (const std::logic_error&) {
        refused = true;
    }
    EXPECT(refused);
    EXPECT_EQ(estimator.generated(), 64 + 32);
}
