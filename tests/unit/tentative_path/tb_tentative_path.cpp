// pnt_tentative_path against pnt::tentative_path
#include <cmath>
#include <memory>

#include "Vpnt_tentative_path.h"
#include "bench.hpp"
#include "pnt/model.hpp"
#include "verilated.h"

namespace {

constexpr int kLatency = 29;
constexpr int kTagWidth = 16;
constexpr int kCoefficientHold = 10;   // W may change once in ROTATOR_LATENCY cycles

struct Segment {
    pnt::CoefficientTable w_i{};
    pnt::CoefficientTable w_q{};
    int mode = 1;
    bool aligned = false;   // diagonal W and small angles, so decisions are mostly right
    double amplitude = 0.0;
};

struct Expected {
    int64_t due;
    int64_t symbol;
    pnt::TentativeOutput out;
};

void pack(VlWide<17>& coef, const pnt::CoefficientTable& w_i, const pnt::CoefficientTable& w_q)
{
    for (int word = 0; word < 17; ++word)
        coef[word] = 0;
    for (int s = 0; s < 4; ++s)
        for (int r = 0; r < 4; ++r)
            for (int part = 0; part < 2; ++part) {
                const uint64_t value = bench::low_bits(part == 0 ? w_i[s][r] : w_q[s][r], 17);
                const int base = ((s * 4 + r) * 2 + part) * 17;
                for (int bit = 0; bit < 17; ++bit)
                    if ((value >> bit) & 1)
                        coef[(base + bit) / 32] |= 1u << ((base + bit) % 32);
            }
}

Segment random_segment(bench::Random& random)
{
    Segment segment;
    segment.mode = int(random.range(1, pnt::kModeCodes - 1));
    segment.aligned = random.chance(0.5);
    if (segment.aligned) {
        // one level is 256 at the equalizer output
        const int outer = pnt::mode_of(segment.mode).outer_level;
        segment.amplitude = 1900.0 / outer / std::sqrt(2.0);
        const int gain = int(std::lround(4096.0 * 256.0 / segment.amplitude));
        for (int s = 0; s < 4; ++s) {
            segment.w_i[s][s] = gain;
            segment.w_q[s][s] = 0;
        }
    } else {
        const int bits = int(random.range(10, 17));
        for (int s = 0; s < 4; ++s)
            for (int r = 0; r < 4; ++r) {
                segment.w_i[s][r] = int(random.signed_bits(bits));
                segment.w_q[s][r] = int(random.signed_bits(bits));
            }
    }
    return segment;
}

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker checker("unit-tentative_path", options);
    bench::Random random(uint64_t(options.number("seed", 4)));
    const int64_t symbols = options.number("symbols", 60000);
    const double idle = double(options.number("idle_percent", 15)) / 100.0;
    const pnt::AirFrame frame(512, 32);

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpnt_tentative_path>(context.get());

    const auto tick = [&]() {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
    };

    std::deque<Expected> expected;
    int64_t cycle = 0, symbol = 0, seen = 0, dropped = 0, last_change = -kCoefficientHold, reset_at = symbols / 2;
    Segment segment = random_segment(random);
    int64_t segment_left = 0;

    // check one edge's outputs
    const auto observe = [&]() {
        const bool valid = top->out_valid;
        if (!expected.empty() && expected.front().due < cycle) {
            checker.error(uint64_t(cycle), expected.front().symbol, "missing output");
            expected.pop_front();
        }
        const bool due = !expected.empty() && expected.front().due == cycle;
        if (valid && !due) {
            checker.error(uint64_t(cycle), -1, "out_valid without a symbol due");
            return;
        }
        if (!due)
            return;
        if (!valid)
            return;
        const Expected& e = expected.front();
        const uint64_t c = uint64_t(cycle);
        checker.compare(c, e.symbol, "out_tag", int64_t(bench::low_bits(e.symbol, kTagWidth)), top->out_tag);
        for (int s = 0; s < 4; ++s) {
            const std::string n = "[" + std::to_string(s) + "]";
            checker.compare(c, e.symbol, "level_i" + n, e.out.level[s].i, bench::sext(top->level_i[s], 7));
            checker.compare(c, e.symbol, "level_q" + n, e.out.level[s].q, bench::sext(top->level_q[s], 7));
            checker.compare(c, e.symbol, "error_i" + n, e.out.error[s].i, bench::sext(top->error_i[s], 18));
            checker.compare(c, e.symbol, "error_q" + n, e.out.error[s].q, bench::sext(top->error_q[s], 18));
            checker.compare(c, e.symbol, "g_i" + n, e.out.g[s].i, bench::sext(top->g_i[s], 17));
            checker.compare(c, e.symbol, "g_q" + n, e.out.g[s].q, bench::sext(top->g_q[s], 17));
            checker.compare(c, e.symbol, "y_i" + n, e.out.y[s].i, bench::sext(top->y_i[s], 17));
            checker.compare(c, e.symbol, "y_q" + n, e.out.y[s].q, bench::sext(top->y_q[s], 17));
        }
        expected.pop_front();
        ++seen;
    };

    const auto reset = [&](int cycles) {
        top->rst = 1;
        top->in_valid = 0;
        for (int n = 0; n < cycles; ++n) {
            tick();
            ++cycle;
        }
        top->rst = 0;
        // symbols inside the pipeline at the reset never leave
        dropped += int64_t(expected.size());
        expected.clear();
    };

    top->clk = 0;
    top->rst = 0;
    pack(top->coef, segment.w_i, segment.w_q);
    top->eval();
    reset(4);

    while (symbol < symbols || !expected.empty()) {
        if (symbol == reset_at) {
            reset_at = -1;
            // drain half the pipeline first so the reset cuts symbols in flight
            for (int n = 0; n < kLatency / 2; ++n) {
                top->in_valid = 0;
                tick();
                observe();
                ++cycle;
            }
            reset(3);
        }

        bool valid = symbol < symbols && !random.chance(idle);

        // a new segment changes W and mode, no sooner than W allows
        if (valid && segment_left == 0) {
            if (cycle - last_change < kCoefficientHold) {
                valid = false;
            } else {
                segment = random_segment(random);
                segment_left = random.range(20, 400);
                last_change = cycle;
                pack(top->coef, segment.w_i, segment.w_q);
            }
        }

        top->in_valid = valid;
        if (valid) {
            pnt::TentativeInput in;
            const int offset = int(symbol % frame.frame_length());
            in.known = pnt::known_vector(frame, offset);
            if (random.chance(0.02)) {
                // known flags off the frame's pattern
                in.known.known = true;
                for (int s = 0; s < 4; ++s) {
                    in.known.i_negative[s] = random.chance(0.5);
                    in.known.q_negative[s] = random.chance(0.5);
                }
            }
            if (segment.aligned) {
                // the whole square, so the cross sees its removed corners too
                const int outer = pnt::mode_of(segment.mode).outer_level;
                for (int s = 0; s < 4; ++s) {
                    const int level_i = 2 * int(random.range(0, outer)) - outer;
                    const int level_q = 2 * int(random.range(0, outer)) - outer;
                    const double noise = segment.amplitude * 0.3;
                    const auto sample = [&](int level) {
                        const double value = level * segment.amplitude + noise * (double(random.range(-1000, 1000)) / 1000.0);
                        return int32_t(std::max(-2048.0, std::min(2047.0, std::round(value))));
                    };
                    in.x[s] = {sample(level_i), sample(level_q)};
                }
                for (auto& angle : in.angles)
                    angle = uint16_t(random.range(-150, 150));
            } else {
                for (int s = 0; s < 4; ++s)
                    in.x[s] = {int32_t(random.signed_bits(12)), int32_t(random.signed_bits(12))};
                for (auto& angle : in.angles)
                    angle = uint16_t(random.bits(16));
            }
            // quadrant edges now and then
            if (random.chance(0.05))
                in.angles[random.range(0, 2)] = uint16_t(8192 * random.range(0, 7) + random.range(-1, 1));

            for (int s = 0; s < 4; ++s) {
                top->x_i[s] = uint16_t(bench::low_bits(in.x[s].i, 12));
                top->x_q[s] = uint16_t(bench::low_bits(in.x[s].q, 12));
                top->known_i_negative[s] = in.known.i_negative[s];
                top->known_q_negative[s] = in.known.q_negative[s];
            }
            top->angle_d = in.angles[0];
            top->angle_t0 = in.angles[1];
            top->angle_t1 = in.angles[2];
            top->known = in.known.known;
            top->mode = uint8_t(segment.mode);
            top->in_tag = uint16_t(bench::low_bits(symbol, kTagWidth));

            expected.push_back({cycle + kLatency - 1, symbol, pnt::tentative_path(in, segment.w_i, segment.w_q, segment.mode)});
            ++symbol;
            --segment_left;
        } else {
            // idle inputs carry anything but W
            for (int s = 0; s < 4; ++s) {
                top->x_i[s] = uint16_t(random.bits(12));
                top->x_q[s] = uint16_t(random.bits(12));
                top->known_i_negative[s] = random.chance(0.5);
                top->known_q_negative[s] = random.chance(0.5);
            }
            top->angle_d = uint16_t(random.bits(16));
            top->angle_t0 = uint16_t(random.bits(16));
            top->angle_t1 = uint16_t(random.bits(16));
            top->known = random.chance(0.5);
            top->mode = uint8_t(random.bits(3));
            top->in_tag = uint16_t(random.bits(16));
        }

        tick();
        observe();
        ++cycle;
        if (cycle > 4 * symbols + 1000) {
            checker.error(uint64_t(cycle), symbol, "time-out");
            break;
        }
    }

    // nothing may follow the last symbol
    top->in_valid = 0;
    for (int n = 0; n < 2 * kLatency; ++n) {
        tick();
        observe();
        ++cycle;
    }

    top->final();
    std::printf("%" PRId64 " symbols dropped by the reset in mid-traffic\n", dropped);
    return checker.finish(symbols - dropped, seen);
}
