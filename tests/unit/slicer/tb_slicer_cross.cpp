// pnt_slicer against the slicer rules of the datapath arithmetic chapter,
// worked out here and not taken from the model
#include <array>
#include <memory>
#include <string>

#include "Vpnt_slicer.h"
#include "bench.hpp"
#include "verilated.h"

namespace {

constexpr int kLatency = 2;
constexpr int kYBits = 17;
constexpr int kCrossMode = 7;

// outer level of each mode code
constexpr std::array<int, 8> kOuter = {0, 1, 3, 7, 15, 31, 63, 47};

struct Decision {
    int level_i = 0;
    int level_q = 0;
    int index_i = 0;
    int index_q = 0;
};

struct Stimulus {
    int32_t value_i;
    int32_t value_q;
    int mode;
};

int64_t magnitude(int32_t value) { return value < 0 ? -int64_t(value) : int64_t(value); }

int part_level(int32_t value, int outer)
{
    const int level = 2 * (value >> 9) + 1;
    return level < -outer ? -outer : level > outer ? outer : level;
}

Decision expected_decision(int32_t value_i, int32_t value_q, int mode)
{
    const int outer = kOuter[size_t(mode)];
    Decision d;
    d.level_i = part_level(value_i, outer);
    d.level_q = part_level(value_q, outer);

    // removed corner: the part of larger magnitude keeps its level, a tie keeps I
    if (mode == kCrossMode && std::abs(d.level_i) >= 33 && std::abs(d.level_q) >= 33) {
        if (magnitude(value_i) >= magnitude(value_q))
            d.level_q = value_q < 0 ? -31 : 31;
        else
            d.level_i = value_i < 0 ? -31 : 31;
    }
    d.index_i = (d.level_i + outer) >> 1;
    d.index_q = (d.level_q + outer) >> 1;
    return d;
}

// Points of the cross, to show that the rule above gives a nearest point
bool cross_point(int level_i, int level_q) { return !(std::abs(level_i) >= 33 && std::abs(level_q) >= 33); }

int64_t distance(int32_t value_i, int32_t value_q, int level_i, int level_q)
{
    const int64_t di = int64_t(value_i) - 256 * int64_t(level_i);
    const int64_t dq = int64_t(value_q) - 256 * int64_t(level_q);
    return di * di + dq * dq;
}

int64_t nearest_distance(int32_t value_i, int32_t value_q)
{
    int64_t best = INT64_MAX;
    for (int level_i = -47; level_i <= 47; level_i += 2)
        for (int level_q = -47; level_q <= 47; level_q += 2)
            if (cross_point(level_i, level_q))
                best = std::min(best, distance(value_i, value_q, level_i, level_q));
    return best;
}

// Regions of the cross that the run must reach
enum Region {
    inner,
    band_i_positive,
    band_i_negative,
    band_q_positive,
    band_q_negative,
    corner_keeps_i,
    corner_keeps_q,
    corner_tie,
    corner_tie_opposite_signs,
    corner_q_larger_by_one,
    corner_quadrant_0,
    corner_quadrant_1,
    corner_quadrant_2,
    corner_quadrant_3,
    beyond_clamp_one_axis,
    beyond_clamp_both_axes,
    corner_beyond_clamp_keeps_q,
    region_count
};

const char* const kRegionNames[region_count] = {
    "inner points",
    "outer band, I positive",
    "outer band, I negative",
    "outer band, Q positive",
    "outer band, Q negative",
    "corner, I larger",
    "corner, Q larger",
    "corner, equal magnitudes",
    "corner, v_Q = -v_I",
    "corner, v_Q = -1 - v_I",
    "corner, I and Q positive",
    "corner, I negative, Q positive",
    "corner, I and Q negative",
    "corner, I positive, Q negative",
    "beyond the clamp on one axis",
    "beyond the clamp on both axes",
    "corner beyond the clamp, Q larger",
};

void count_regions(const Stimulus& s, std::array<int64_t, region_count>& reached)
{
    if (s.mode != kCrossMode)
        return;
    const int level_i = part_level(s.value_i, 47);
    const int level_q = part_level(s.value_q, 47);
    const bool outer_i = std::abs(level_i) >= 33;
    const bool outer_q = std::abs(level_q) >= 33;
    const bool beyond_i = std::abs(2 * (s.value_i >> 9) + 1) > 47;
    const bool beyond_q = std::abs(2 * (s.value_q >> 9) + 1) > 47;

    if (!outer_i && !outer_q)
        ++reached[inner];
    if (outer_i && !outer_q)
        ++reached[s.value_i > 0 ? band_i_positive : band_i_negative];
    if (outer_q && !outer_i)
        ++reached[s.value_q > 0 ? band_q_positive : band_q_negative];
    if (outer_i && outer_q) {
        const int64_t mi = magnitude(s.value_i), mq = magnitude(s.value_q);
        ++reached[mi > mq ? corner_keeps_i : mi < mq ? corner_keeps_q : corner_tie];
        if (s.value_q == -s.value_i)
            ++reached[corner_tie_opposite_signs];
        if (s.value_q == -1 - s.value_i)
            ++reached[corner_q_larger_by_one];
        const int quadrant = s.value_i > 0 ? (s.value_q > 0 ? 0 : 3) : (s.value_q > 0 ? 1 : 2);
        ++reached[corner_quadrant_0 + quadrant];
        if (beyond_i && beyond_q && mq > mi)
            ++reached[corner_beyond_clamp_keeps_q];
    }
    if (beyond_i != beyond_q)
        ++reached[beyond_clamp_one_axis];
    if (beyond_i && beyond_q)
        ++reached[beyond_clamp_both_axes];
}

// The chapter's examples and a few named cases, with their decisions typed in
struct Example {
    const char* name;
    int32_t value_i, value_q;
    int mode;
    int level_i, level_q;
};

const Example kExamples[] = {
    {"40.2, 10.0: not a corner", 10291, 2560, 7, 41, 11},
    {"40.2, 35.6", 10291, 9114, 7, 41, 31},
    {"35.6, -40.2", 9114, -10291, 7, 31, -41},
    {"36.33, -36.33: the tie keeps I", 9300, -9300, 7, 37, -31},
    {"36.0, -36.004: Q larger by one", 9216, -9217, 7, 31, -37},
    {"60.0, 55.0: beyond the clamp on both axes", 15360, 14080, 7, 47, 31},
    {"40 levels gives level 41", 10240, 0, 7, 41, 1},
    {"-40 levels gives level -39", -10240, 0, 7, -39, 1},
    {"level 33 on I, -31 on Q: not a corner", 8192, -8192, 7, 33, -31},
    {"level 33 on I, -33 on Q: Q larger by one", 8192, -8193, 7, 31, -33},
    {"tie at the full negative scale", -65536, -65536, 7, -47, -31},
    {"Q at the negative scale, I at the positive", 65535, -65536, 7, 31, -47},
    {"4096-QAM clamp", 65535, -65536, 6, 63, -63},
    {"4096-QAM at 40 levels", 10240, 10240, 6, 41, 41},
    {"4-QAM", -1, 0, 1, -1, 1},
    {"idle", 5000, -5000, 0, 0, 0},
};

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker checker("unit-slicer-cross", options);
    bench::Random random(uint64_t(options.number("seed", 7)));
    const int64_t random_count = options.number("symbols", 400000);
    const int32_t low = -(1 << (kYBits - 1)), high = (1 << (kYBits - 1)) - 1;

    // the typed examples must agree with the rule as written here
    int rule_errors = 0;
    for (const Example& e : kExamples) {
        const Decision d = expected_decision(e.value_i, e.value_q, e.mode);
        if (d.level_i != e.level_i || d.level_q != e.level_q) {
            std::printf("ERROR rule gives (%d, %d) for the example %s, typed (%d, %d)\n", d.level_i, d.level_q,
                        e.name, e.level_i, e.level_q);
            ++rule_errors;
        }
    }

    std::vector<Stimulus> stimuli;
    auto add = [&](int32_t value_i, int32_t value_q, int mode) {
        auto fit = [&](int32_t v) { return v < low ? low : v > high ? high : v; };
        stimuli.push_back({fit(value_i), fit(value_q), mode});
    };
    auto random_value = [&] { return int32_t(random.signed_bits(kYBits)); };

    for (const Example& e : kExamples)
        add(e.value_i, e.value_q, e.mode);

    // every value on each axis in every mode, the other part random
    for (int mode = 0; mode <= 7; ++mode)
        for (int32_t value = low; value <= high; ++value) {
            add(value, random_value(), mode);
            add(random_value(), value, mode);
        }

    // Corners: magnitudes from below the band to past the clamp, around the
    // diagonal on both sides, in all four quadrants
    for (int32_t m = 8000; m <= 13000; ++m)
        for (int delta = -3; delta <= 3; ++delta)
            for (int quadrant = 0; quadrant < 4; ++quadrant) {
                const int sign_i = quadrant == 1 || quadrant == 2 ? -1 : 1;
                const int sign_q = quadrant >= 2 ? -1 : 1;
                add(sign_i * m, sign_q * (m + delta), 7);
            }
    for (int32_t m = 8000; m <= 13000; ++m) {
        add(m, -1 - m, 7);
        add(-1 - m, m, 7);
        add(-m, -1 - m, 7);
    }

    // past the clamp on both axes, near the diagonal and anywhere
    for (int n = 0; n < 20000; ++n) {
        const int32_t m = int32_t(random.range(12288, high));
        const int32_t other = int32_t(std::min<int64_t>(high, m + random.range(-40, 40)));
        const int sign_i = random.chance(0.5) ? -1 : 1, sign_q = random.chance(0.5) ? -1 : 1;
        add(sign_i * m, sign_q * other, 7);
        add(sign_i * int32_t(random.range(12288, high)), sign_q * int32_t(random.range(12288, high)), 7);
    }

    // random values everywhere, the mode changing on every value
    for (int64_t n = 0; n < random_count; ++n) {
        const int mode = random.chance(0.5) ? 7 : int(random.range(0, 6));
        if (random.chance(0.5))
            add(random_value(), random_value(), mode);
        else
            add(int32_t(random.range(-14000, 14000)), int32_t(random.range(-14000, 14000)), mode);
    }

    // the rule gives a nearest point of the cross wherever it was tried
    int64_t nearest_checked = 0;
    for (size_t n = 0; n < stimuli.size(); n += 7) {
        const Stimulus& s = stimuli[n];
        if (s.mode != kCrossMode)
            continue;
        const Decision d = expected_decision(s.value_i, s.value_q, s.mode);
        const int64_t best = nearest_distance(s.value_i, s.value_q);
        if (!cross_point(d.level_i, d.level_q) || distance(s.value_i, s.value_q, d.level_i, d.level_q) != best) {
            if (++rule_errors <= 20)
                std::printf("ERROR rule gives (%d, %d) for (%d, %d), not a nearest point of the cross\n",
                            d.level_i, d.level_q, s.value_i, s.value_q);
        }
        ++nearest_checked;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpnt_slicer>(context.get());

    std::array<int64_t, region_count> reached{};
    std::deque<Decision> expected;
    int64_t seen = 0;
    const int64_t total = int64_t(stimuli.size());

    // The mode leads its values by one cycle, so the first mode goes in on
    // a clock of its own.
    top->clk = 0;
    top->mode = uint8_t(stimuli.front().mode);
    top->eval();
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
    for (int64_t cycle = 0; cycle < total + kLatency; ++cycle) {
        top->mode = uint8_t(cycle + 1 < total ? stimuli[size_t(cycle + 1)].mode : random.range(0, 7));
        if (cycle < total) {
            const Stimulus& s = stimuli[size_t(cycle)];
            top->value_i = uint32_t(bench::low_bits(s.value_i, kYBits));
            top->value_q = uint32_t(bench::low_bits(s.value_q, kYBits));
            expected.push_back(expected_decision(s.value_i, s.value_q, s.mode));
            count_regions(s, reached);
        } else {
            top->value_i = uint32_t(random.bits(kYBits));
            top->value_q = uint32_t(random.bits(kYBits));
        }
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();

        const int64_t symbol = cycle - (kLatency - 1);
        if (symbol >= 0 && symbol < total) {
            const Decision& d = expected.front();
            checker.compare(uint64_t(cycle), symbol, "level_i", d.level_i, bench::sext(top->level_i, 7));
            checker.compare(uint64_t(cycle), symbol, "level_q", d.level_q, bench::sext(top->level_q, 7));
            checker.compare(uint64_t(cycle), symbol, "index_i", d.index_i, top->index_i);
            checker.compare(uint64_t(cycle), symbol, "index_q", d.index_q, top->index_q);
            expected.pop_front();
            ++seen;
        }
    }
    top->final();

    for (int region = 0; region < region_count; ++region) {
        std::printf("  %-36s %8" PRId64 " values\n", kRegionNames[region], reached[size_t(region)]);
        if (reached[size_t(region)] == 0)
            checker.error(0, region, std::string("region never reached: ") + kRegionNames[region]);
    }
    std::printf("rule checked against the nearest point of the cross on %" PRId64 " values\n", nearest_checked);
    if (rule_errors)
        checker.error(0, rule_errors, "the harness's slicer rule disagrees with the chapter");
    return checker.finish(total, seen);
}
