// pnt_acq_correlator against pnt::conj_sign_product with the preamble signs of the model
#include <array>
#include <memory>

#include "Vpnt_acq_correlator.h"
#include "bench.hpp"
#include "pnt/acquisition.hpp"
#include "verilated.h"

namespace {

constexpr int kShadowDelay = 3;   // capture to readable shadow, at the select of the cycle before
constexpr int kCaptureSpacing = 12;
constexpr int kSumBits = 20;

struct Cycle {
    bool enable = false;
    bool clear = false;
    bool capture = false;
    int offset = 0;
    std::array<pnt::ComplexValue, 2> x{};
};

using Sums = std::array<pnt::ComplexValue, 8>;   // {stream of the link, s}

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker checker("unit-acq-correlator", options);
    bench::Random random(uint64_t(options.number("seed", 3)));
    const int64_t sum_count = options.number("sums", 3000);
    const int idle_percent = int(options.number("idle_percent", 12));

    const pnt::AirFrame frame(4096, 32);
    const pnt::PreambleSigns signs(frame);

    // Sums and captures
    //
    // A sum is captured either on an idle cycle after it or together with
    // the clear of the next sum. Captures are at least kCaptureSpacing cycles
    // apart, so every shadow stays long enough to be read at all eight selects.
    std::vector<Cycle> cycles;
    int since_capture = kCaptureSpacing;
    bool capture_pending = false;
    auto idle = [&]() {
        Cycle c;
        c.offset = int(random.range(0, 127));
        c.clear = random.chance(0.5);
        for (auto& x : c.x)
            x = {int32_t(random.signed_bits(12)), int32_t(random.signed_bits(12))};
        cycles.push_back(c);
        ++since_capture;
    };
    auto capture_on_idle = [&]() {
        while (since_capture < kCaptureSpacing)
            idle();
        idle();
        cycles.back().capture = true;
        since_capture = 1;
    };
    auto add_sum = [&](const std::vector<int>& offsets, const std::vector<std::array<pnt::ComplexValue, 2>>& values,
                       bool capture_with_next_clear) {
        while (since_capture < kCaptureSpacing)
            idle();
        for (size_t k = 0; k < offsets.size(); ++k) {
            if (k > 0)
                while (random.range(0, 99) < idle_percent)
                    idle();
            Cycle c;
            c.enable = true;
            c.clear = k == 0;
            c.capture = k == 0 && capture_pending;
            c.offset = offsets[k];
            c.x = values[k];
            cycles.push_back(c);
            since_capture = c.capture ? 1 : since_capture + 1;
        }
        capture_pending = capture_with_next_clear;
        if (!capture_pending)
            capture_on_idle();
    };

    // every offset alone, with inputs that show all eight signs
    const std::array<pnt::ComplexValue, 2> revealing = {pnt::ComplexValue{1000, 37}, pnt::ComplexValue{-555, 2047}};
    for (int offset = 0; offset < pnt::AirFrame::kPreambleLength; ++offset)
        add_sum({offset}, {revealing}, offset % 2 == 1);

    // the fine template and both pilot halves in order, at full scale
    for (int first : {32, 64, 80}) {
        const int length = first == 32 ? 64 : 16;
        for (int32_t level : {2047, -2048}) {
            std::vector<int> offsets;
            std::vector<std::array<pnt::ComplexValue, 2>> values;
            for (int k = 0; k < length; ++k) {
                offsets.push_back(first + k);
                values.push_back({pnt::ComplexValue{level, level}, pnt::ComplexValue{level, int32_t(-level - 1)}});
            }
            add_sum(offsets, values, false);
        }
    }

    // random runs of the preamble, in order or at random offsets
    for (int64_t n = 0; n < sum_count; ++n) {
        const int length = int(random.range(1, 96));
        const bool in_order = random.chance(0.5);
        const int first = int(random.range(0, pnt::AirFrame::kPreambleLength - length));
        std::vector<int> offsets;
        std::vector<std::array<pnt::ComplexValue, 2>> values;
        for (int k = 0; k < length; ++k) {
            offsets.push_back(in_order ? first + k : int(random.range(0, pnt::AirFrame::kPreambleLength - 1)));
            values.push_back({pnt::ComplexValue{int32_t(random.signed_bits(12)), int32_t(random.signed_bits(12))},
                              pnt::ComplexValue{int32_t(random.signed_bits(12)), int32_t(random.signed_bits(12))}});
        }
        add_sum(offsets, values, random.chance(0.5));
    }
    if (capture_pending)
        capture_on_idle();
    for (int k = 0; k < kCaptureSpacing; ++k)
        idle();

    // Reference: a capture takes the sums before its own cycle's input, and
    // the shadow shows them kShadowDelay cycles later.
    std::vector<int64_t> shadow_from(cycles.size(), -1);
    std::vector<Sums> shadow_values;
    Sums sums{};
    for (size_t t = 0; t < cycles.size(); ++t) {
        const Cycle& c = cycles[t];
        if (c.capture && t + kShadowDelay < cycles.size()) {
            shadow_from[t + kShadowDelay] = int64_t(shadow_values.size());
            shadow_values.push_back(sums);
        }
        if (!c.enable)
            continue;
        for (int r = 0; r < 2; ++r)
            for (int s = 0; s < 4; ++s) {
                const pnt::ComplexValue product =
                    pnt::conj_sign_product(c.x[size_t(r)], signs.i_negative[size_t(s)][size_t(c.offset)],
                                           signs.q_negative[size_t(s)][size_t(c.offset)]);
                pnt::ComplexValue& sum = sums[size_t(4 * r + s)];
                sum = c.clear ? product : pnt::ComplexValue{sum.i + product.i, sum.q + product.q};
                if (!pnt::fits(sum.i, kSumBits) || !pnt::fits(sum.q, kSumBits))
                    throw std::logic_error("a sum outside 20 bits");
            }
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpnt_acq_correlator>(context.get());

    int64_t current = -1, counted = -1, seen = 0;
    int read_select = -1;
    uint8_t selects_read = 0;
    top->clk = 0;
    for (size_t t = 0; t < cycles.size(); ++t) {
        const Cycle& c = cycles[t];
        top->enable = c.enable;
        top->clear = c.clear;
        top->capture = c.capture;
        top->offset = uint8_t(c.offset);
        for (int r = 0; r < 2; ++r) {
            top->x_i[r] = uint16_t(bench::low_bits(c.x[size_t(r)].i, 12));
            top->x_q[r] = uint16_t(bench::low_bits(c.x[size_t(r)].q, 12));
        }
        const int select = int(t % 8);
        top->select = uint8_t(select);
        top->eval();

        // the read shows this cycle's shadow at the last cycle's select
        if (shadow_from[t] >= 0)
            current = shadow_from[t];
        if (current >= 0 && read_select >= 0) {
            if (current != counted) {
                seen += counted >= 0 && selects_read == 0xFF;
                counted = current;
                selects_read = 0;
            }
            const pnt::ComplexValue& want = shadow_values[size_t(current)][size_t(read_select)];
            const std::string field = "[" + std::to_string(read_select) + "]";
            checker.compare(t, current, "read_i" + field, want.i, bench::sext(top->read_i, kSumBits));
            checker.compare(t, current, "read_q" + field, want.q, bench::sext(top->read_q, kSumBits));
            selects_read |= uint8_t(1u << read_select);
        }
        read_select = select;

        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
    }
    seen += counted >= 0 && selects_read == 0xFF;

    top->final();
    std::printf("%zu cycles, %zu captures\n", cycles.size(), shadow_values.size());
    return checker.finish(int64_t(shadow_values.size()), seen);
}
