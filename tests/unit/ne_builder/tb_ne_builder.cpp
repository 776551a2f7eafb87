// pnt_ne_builder against pnt::NormalEquations
#include <memory>
#include <deque>

#include "Vpnt_ne_builder.h"
#include "bench.hpp"
#include "pnt/model.hpp"
#include "verilated.h"

namespace {

constexpr int kL = 32;
constexpr int kFrameSubblocks = 4096 / kL;
constexpr int kTraining = 32;   // pnt_pkg::TRAINING_SUBBLOCKS
constexpr int kLatency = 8;     // last symbol in, sums out
constexpr int kMetaWidth = 18;
constexpr int kAWidth = 20, kCWidth = 31, kBWidth = 32, kAdWidth = 41, kBdWidth = 43;

enum class Shape { whole, gap, off, late_start, extreme };

struct Expected {
    int64_t due;
    int64_t subblock;
    int64_t meta;
    pnt::NormalEquations sums;
};

// Data symbols are left out for kTraining sub-blocks from every loop start,
// that is the first loop symbol after one outside the loop or of another
// generation, up to the first symbol of sub-block k0 + kTraining.
struct Training {
    bool was_loop = false;
    bool training = false;
    int generation = 0;
    uint32_t end = 0;

    bool skip(bool loop, bool first, uint32_t subblock, int symbol_generation)
    {
        const bool restart = loop && (!was_loop || symbol_generation != generation);
        const bool ended = first && subblock == end;
        const bool known = first || subblock % kFrameSubblocks < 96 / kL;
        const bool skipped = loop && !known && (restart ? kTraining > 0 : training && !ended);
        was_loop = loop;
        if (restart) {
            training = kTraining > 0;
            generation = symbol_generation;
            end = (subblock + kTraining) & 0xFFFF;
        } else if (ended) {
            training = false;
        }
        return skipped;
    }
};

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker checker("unit-ne_builder", options);
    bench::Random random(uint64_t(options.number("seed", 5)));
    const int64_t subblocks = options.number("subblocks", 3000);
    const double idle = double(options.number("idle_percent", 15)) / 100.0;

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpnt_ne_builder>(context.get());

    int64_t cycle = 0, seen = 0, promised = 0, skipped = 0;
    std::deque<Expected> expected;
    Training training;
    uint32_t subblock_index = uint32_t(random.bits(16));
    int generation = 0;

    const auto observe = [&]() {
        if (!expected.empty() && expected.front().due < cycle) {
            checker.error(uint64_t(cycle), expected.front().subblock, "missing sums");
            expected.pop_front();
        }
        const bool due = !expected.empty() && expected.front().due == cycle;
        if (top->done && !due) {
            checker.error(uint64_t(cycle), -1, "done without a complete sub-block");
            return;
        }
        if (!due || !top->done)
            return;
        const Expected& e = expected.front();
        const uint64_t c = uint64_t(cycle);
        const int64_t k = e.subblock;
        checker.compare(c, k, "done_meta", e.meta, top->done_meta);
        for (int b = 0; b < 2; ++b) {
            const std::string n = "[" + std::to_string(b) + "]";
            checker.compare(c, k, "sum_a" + n, e.sums.A[b], int64_t(top->sum_a[b]));
            checker.compare(c, k, "sum_c" + n, e.sums.C[b], bench::sext(top->sum_c[b], kCWidth));
            checker.compare(c, k, "sum_b" + n, e.sums.B[b], bench::sext(top->sum_b[b], kBWidth));
        }
        checker.compare(c, k, "sum_ad", e.sums.Ad, int64_t(top->sum_ad));
        checker.compare(c, k, "sum_bd", e.sums.Bd, bench::sext(top->sum_bd, kBdWidth));
        expected.pop_front();
        ++seen;
    };

    const auto tick = [&]() {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        observe();
        ++cycle;
    };

    top->clk = 0;
    top->rst = 1;
    top->in_valid = 0;
    top->eval();
    for (int n = 0; n < 3; ++n)
        tick();
    top->rst = 0;

    for (int64_t k = 0; k < subblocks; ++k) {
        const double pick = double(random.range(0, 99));
        const Shape shape = pick < 75 ? Shape::whole
                          : pick < 82 ? Shape::gap
                          : pick < 87 ? Shape::off
                          : pick < 92 ? Shape::late_start
                                      : Shape::extreme;
        const int mode = int(random.range(1, 6));
        const int corner = (1 << mode) - 1;
        const int g_bits = int(random.range(6, 17));
        const int e_bits = int(random.range(4, 18));
        const int gap_at = int(random.range(1, kL - 2));
        const int first_position = shape == Shape::late_start ? int(random.range(1, kL - 1)) : 0;
        const int sign = random.chance(0.5) ? 1 : -1;

        // now and then a reload at a new sub-block, otherwise the next one
        if (random.chance(0.01)) {
            generation = (generation + 1) & 3;
            subblock_index = uint32_t(random.bits(16));
        } else {
            subblock_index = (subblock_index + 1) & 0xFFFF;
        }
        const int64_t meta = int64_t(subblock_index) << 2 | generation;

        pnt::NormalEquations sums;
        for (int position = first_position; position < kL; ++position) {
            while (random.chance(idle)) {
                top->in_valid = 0;
                top->in_first = random.chance(0.5);
                top->in_last = random.chance(0.5);
                top->in_loop = random.chance(0.5);
                tick();
            }

            pnt::TentativeOutput out;
            for (int s = 0; s < 4; ++s) {
                if (shape == Shape::extreme) {
                    out.level[s] = {sign * 63, -sign * 63};
                    out.g[s] = {sign > 0 ? 65535 : -65536, sign > 0 ? -65536 : 65535};
                    out.error[s] = {sign > 0 ? -131072 : 131071, sign > 0 ? 131071 : -131072};
                } else {
                    out.level[s] = {2 * int(random.range(0, corner)) - corner, 2 * int(random.range(0, corner)) - corner};
                    out.g[s] = {int32_t(random.signed_bits(g_bits)), int32_t(random.signed_bits(g_bits))};
                    out.error[s] = {int32_t(random.signed_bits(e_bits)), int32_t(random.signed_bits(e_bits))};
                }
                top->level_i[s] = uint8_t(bench::low_bits(out.level[s].i, 7));
                top->level_q[s] = uint8_t(bench::low_bits(out.level[s].q, 7));
                top->g_i[s] = bench::low_bits(out.g[s].i, 17);
                top->g_q[s] = bench::low_bits(out.g[s].q, 17);
                top->error_i[s] = bench::low_bits(out.error[s].i, 18);
                top->error_q[s] = bench::low_bits(out.error[s].q, 18);
            }
            bool loop = true;
            if (shape == Shape::off)
                loop = false;
            if (shape == Shape::gap && position == gap_at)
                loop = false;

            top->in_valid = 1;
            top->in_first = position == 0;
            top->in_last = position == kL - 1;
            top->in_loop = loop;
            top->in_meta = uint32_t(meta);
            if (training.skip(loop, position == 0, subblock_index, generation))
                ++skipped;
            else
                sums.add(out);

            if (position == kL - 1 && (shape == Shape::whole || shape == Shape::extreme)) {
                expected.push_back({cycle + kLatency - 1, k, meta, sums});
                ++promised;
            }
            tick();
        }
    }

    top->in_valid = 0;
    for (int n = 0; n < 4 * kLatency; ++n)
        tick();

    top->final();
    std::printf("unit-ne_builder: %lld data symbols left out by training\n", (long long)skipped);
    if (skipped == 0)
        checker.error(uint64_t(cycle), -1, "no symbol was left out by training");
    return checker.finish(promised, seen);
}
