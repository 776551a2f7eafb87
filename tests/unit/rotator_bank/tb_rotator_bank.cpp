// pnt_rotator_bank against pnt::rotate, one WIDTH and VECTORS per build
#include <array>
#include <memory>

#include "Vpnt_rotator_bank.h"
#include "bench.hpp"
#include "pnt/model.hpp"
#include "verilated.h"

#if !defined(ROTATOR_WIDTH) || !defined(ROTATOR_VECTORS)
#error "build with -DROTATOR_WIDTH and -DROTATOR_VECTORS as given to the bank"
#endif

namespace {

constexpr int kWidth = ROTATOR_WIDTH;
constexpr int kVectors = ROTATOR_VECTORS;
constexpr int kLatency = 10;

struct Stimulus {
    uint16_t angle;
    std::array<pnt::ComplexValue, kVectors> in;
};

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    const std::string unit = "unit-rotator_bank (WIDTH " + std::to_string(kWidth) + ", VECTORS " +
                             std::to_string(kVectors) + ")";
    bench::Checker checker(unit.c_str(), options);
    bench::Random random(uint64_t(options.number("seed", 1)));
    const int64_t random_count = options.number("symbols", 200000);

    const int32_t high = (1 << (kWidth - 1)) - 1;
    const int32_t low = -(1 << (kWidth - 1));
    const int32_t corners[][2] = {{high, high}, {low, low}, {high, low}, {low, high}, {high, 0}, {0, high},
                                  {low, 0},     {0, low},   {0, 0},      {1, 0},      {-1, -1}, {low + 1, high}};
    constexpr int kCorners = int(sizeof(corners) / sizeof(corners[0]));

    // Quadrant boundaries (odd multiples of 8192) and quadrant centres
    // (multiples of 16384), each within two steps. Every corner reaches every
    // vector, and the other vectors carry other corners in the same cycle, so
    // a vector that took its neighbour's input or direction would differ.
    std::vector<Stimulus> stimuli;
    std::vector<uint16_t> edges;
    for (int quadrant = 0; quadrant < 4; ++quadrant)
        for (int centre : {0, 8192}) {
            const int angle = 16384 * quadrant + centre;
            for (int delta = -2; delta <= 2; ++delta)
                edges.push_back(uint16_t(angle + delta));
        }
    for (uint16_t angle : edges)
        for (int corner = 0; corner < kCorners; ++corner) {
            Stimulus s{angle, {}};
            for (int v = 0; v < kVectors; ++v) {
                const auto& c = corners[(corner + 5 * v) % kCorners];
                s.in[size_t(v)] = {c[0], c[1]};
            }
            stimuli.push_back(s);
        }

    // every angle once, each vector at its own full-scale corner
    for (int angle = 0; angle < 65536; ++angle) {
        Stimulus s{uint16_t(angle), {}};
        for (int v = 0; v < kVectors; ++v) {
            const auto& c = corners[random.range(0, 3)];
            s.in[size_t(v)] = {c[0], c[1]};
        }
        stimuli.push_back(s);
    }

    // random, a quarter of the inputs at full scale
    for (int64_t n = 0; n < random_count; ++n) {
        Stimulus s{uint16_t(random.bits(16)), {}};
        for (int v = 0; v < kVectors; ++v) {
            pnt::ComplexValue x{int32_t(random.range(low, high)), int32_t(random.range(low, high))};
            if (random.chance(0.25)) {
                x.i = random.chance(0.5) ? high : low;
                x.q = random.chance(0.5) ? high : low;
            }
            s.in[size_t(v)] = x;
        }
        stimuli.push_back(s);
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpnt_rotator_bank>(context.get());

    std::deque<std::array<pnt::ComplexValue, kVectors>> expected;
    int64_t seen = 0;
    const int64_t total = int64_t(stimuli.size());

    top->clk = 0;
    top->eval();
    for (int64_t cycle = 0; cycle < total + kLatency; ++cycle) {
        if (cycle < total) {
            const Stimulus& s = stimuli[size_t(cycle)];
            std::array<pnt::ComplexValue, kVectors> out;
            top->angle = s.angle;
            for (int v = 0; v < kVectors; ++v) {
                top->in_i[v] = uint32_t(bench::low_bits(s.in[size_t(v)].i, kWidth));
                top->in_q[v] = uint32_t(bench::low_bits(s.in[size_t(v)].q, kWidth));
                out[size_t(v)] = pnt::rotate(s.in[size_t(v)], s.angle, kWidth);
            }
            expected.push_back(out);
        }
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();

        // the input of cycle n shows after the edge of cycle n + LATENCY - 1
        const int64_t symbol = cycle - (kLatency - 1);
        if (symbol >= 0 && symbol < total) {
            const auto& front = expected.front();
            for (int v = 0; v < kVectors; ++v) {
                const std::string lane = "[" + std::to_string(v) + "]";
                checker.compare(uint64_t(cycle), symbol, "out_i" + lane, front[size_t(v)].i,
                                bench::sext(top->out_i[v], kWidth + 1));
                checker.compare(uint64_t(cycle), symbol, "out_q" + lane, front[size_t(v)].q,
                                bench::sext(top->out_q[v], kWidth + 1));
            }
            expected.pop_front();
            ++seen;
        }
    }

    top->final();
    return checker.finish(total, seen);
}
