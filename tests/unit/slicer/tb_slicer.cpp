// pnt_slicer against pnt::slice over every input of every mode
#include <memory>

#include "Vpnt_slicer.h"
#include "bench.hpp"
#include "pnt/model.hpp"
#include "verilated.h"

namespace {

constexpr int kLatency = 1;

struct Stimulus {
    int32_t value;
    int mode;
};

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker checker("unit-slicer", options);
    bench::Random random(uint64_t(options.number("seed", 3)));
    const int64_t random_count = options.number("symbols", 100000);

    // every 17-bit value in every mode, then random values with the mode
    // changing on every cycle
    std::vector<Stimulus> stimuli;
    for (int mode = 1; mode <= 6; ++mode)
        for (int32_t value = -65536; value <= 65535; ++value)
            stimuli.push_back({value, mode});
    for (int64_t n = 0; n < random_count; ++n)
        stimuli.push_back({int32_t(random.signed_bits(17)), int(random.range(1, 6))});

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpnt_slicer>(context.get());

    std::deque<pnt::SliceResult> expected;
    int64_t seen = 0;
    const int64_t total = int64_t(stimuli.size());

    // The mode leads its value by one cycle, so the first mode goes in on
    // a clock of its own.
    top->clk = 0;
    top->mode = uint8_t(stimuli.front().mode);
    top->eval();
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
    for (int64_t cycle = 0; cycle < total + kLatency; ++cycle) {
        if (cycle < total) {
            const Stimulus& s = stimuli[size_t(cycle)];
            top->value = bench::low_bits(s.value, 17);
            if (cycle + 1 < total)
                top->mode = uint8_t(stimuli[size_t(cycle + 1)].mode);
            expected.push_back(pnt::slice(s.value, s.mode));
        }
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();

        const int64_t symbol = cycle - (kLatency - 1);
        if (symbol >= 0 && symbol < total) {
            checker.compare(uint64_t(cycle), symbol, "level", expected.front().level, bench::sext(top->level, 7));
            checker.compare(uint64_t(cycle), symbol, "index", expected.front().index, top->index);
            expected.pop_front();
            ++seen;
        }
    }

    top->final();
    return checker.finish(total, seen);
}
