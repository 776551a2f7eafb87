// pnt_slicer against pnt::slice over every value of each part in every mode
#include <memory>

#include "Vpnt_slicer.h"
#include "bench.hpp"
#include "pnt/model.hpp"
#include "verilated.h"

namespace {

constexpr int kLatency = 2;

struct Stimulus {
    int32_t value_i;
    int32_t value_q;
    int mode;
};

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker checker("unit-slicer", options);
    bench::Random random(uint64_t(options.number("seed", 3)));
    const int64_t random_count = options.number("symbols", 100000);

    // every 17-bit value of each part against a random other part, in
    // every mode
    std::vector<Stimulus> stimuli;
    for (int mode = 1; mode < pnt::kModeCodes; ++mode)
        for (int32_t value = -65536; value <= 65535; ++value) {
            stimuli.push_back({value, int32_t(random.signed_bits(17)), mode});
            stimuli.push_back({int32_t(random.signed_bits(17)), value, mode});
        }

    // the corner diagonals of the cross to within one LSB, out to the ends
    // of the range
    for (int32_t magnitude = 8000; magnitude <= 65534; ++magnitude)
        for (int offset = -1; offset <= 1; ++offset)
            for (int sign_i : {-1, 1})
                for (int sign_q : {-1, 1})
                    stimuli.push_back({sign_i * magnitude, sign_q * (magnitude + offset), 7});
    stimuli.push_back({-65536, -65536, 7});
    stimuli.push_back({-65536, 65535, 7});

    // random values with the mode changing on every cycle
    for (int64_t n = 0; n < random_count; ++n)
        stimuli.push_back({int32_t(random.signed_bits(17)), int32_t(random.signed_bits(17)),
                           int(random.range(1, pnt::kModeCodes - 1))});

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
            top->value_i = bench::low_bits(s.value_i, 17);
            top->value_q = bench::low_bits(s.value_q, 17);
            if (cycle + 1 < total)
                top->mode = uint8_t(stimuli[size_t(cycle + 1)].mode);
            expected.push_back(pnt::slice({s.value_i, s.value_q}, s.mode));
        }
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();

        const int64_t symbol = cycle - (kLatency - 1);
        if (symbol >= 0 && symbol < total) {
            const pnt::SliceResult& want = expected.front();
            checker.compare(uint64_t(cycle), symbol, "level I", want.level.i, bench::sext(top->level_i, 7));
            checker.compare(uint64_t(cycle), symbol, "level Q", want.level.q, bench::sext(top->level_q, 7));
            checker.compare(uint64_t(cycle), symbol, "index I", want.index_i, top->index_i);
            checker.compare(uint64_t(cycle), symbol, "index Q", want.index_q, top->index_q);
            expected.pop_front();
            ++seen;
        }
    }

    top->final();
    return checker.finish(total, seen);
}
