// pnt_pilot_check against pnt::PilotCheck
#include <cmath>
#include <memory>

#include "Vpnt_pilot_check.h"
#include "bench.hpp"
#include "pnt/pilot_check.hpp"
#include "verilated.h"

namespace {

#ifndef CHECK_N
#define CHECK_N 1024
#endif

constexpr int kN = CHECK_N;
constexpr int kL = 32;
constexpr int kLatency = 31;   // entry to tentative output, as in the datapath
constexpr int kLoadOffset = 128;
constexpr double kPi = 3.14159265358979323846;

// what a frame does to the loop's phases, in degrees
enum class Trouble { none, far_quarter, near_quarter, whole_quarter, spinning, small_window, noisy };

struct Symbol {
    bool valid = false;
    bool loop = false;
    bool first = false;
    int generation = 0;
    uint32_t subblock = 0;
    int offset = 0;
    pnt::TentativeOutput out;
};

int32_t clip17(double value)
{
    const double rounded = std::floor(value + 0.5);
    return int32_t(std::max(-65536.0, std::min(65535.0, rounded)));
}

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker checker("unit-pilot_check", options);
    bench::Random random(uint64_t(options.number("seed", 3)));
    const int frames = int(options.number("frames", 40));
    const int mode = int(options.number("mode", 2));
    const double idle = double(options.number("idle_percent", 5)) / 100.0;
    const int corner = (1 << mode) - 1;
    const double steady_degrees = std::atan(std::ldexp(1.0, -pnt::steady_shift(mode))) * 180.0 / kPi;

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vpnt_pilot_check>(context.get());
    pnt::PilotCheck model(kN, kL);

    std::deque<std::pair<int64_t, Symbol>> pipe;   // due cycle, symbol
    int64_t cycle = 0;
    bool running = false;
    // the tentative output due in this cycle, whether or not a symbol enters
    const auto present = [&]() {
        dut->in_valid = 0;
        if (pipe.empty() || pipe.front().first > cycle)
            return;
        const Symbol& due = pipe.front().second;
        dut->in_valid = due.valid;
        dut->in_loop = due.loop;
        dut->in_first = due.first;
        dut->in_generation = uint8_t(due.generation);
        dut->in_subblock = uint16_t(due.subblock);
        for (int s = 0; s < 4; ++s) {
            dut->level_i[s] = uint8_t(bench::low_bits(due.out.level[s].i, 7));
            dut->level_q[s] = uint8_t(bench::low_bits(due.out.level[s].q, 7));
            dut->y_i[s] = uint32_t(bench::low_bits(due.out.y[s].i, 17));
            dut->y_q[s] = uint32_t(bench::low_bits(due.out.y[s].q, 17));
            dut->g_i[s] = uint32_t(bench::low_bits(due.out.g[s].i, 17));
            dut->g_q[s] = uint32_t(bench::low_bits(due.out.g[s].q, 17));
        }
        if (running && due.loop)
            model.add(due.offset, due.out, mode);
        pipe.pop_front();
    };
    const auto tick = [&]() {
        present();
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        ++cycle;
    };

    dut->clk = 0;
    dut->rst = 1;
    dut->run = 0;
    dut->in_valid = 0;
    dut->frame_start = 0;
    dut->mode = uint8_t(mode);
    dut->eval();
    for (int n = 0; n < 3; ++n)
        tick();
    dut->rst = 0;

    int generation = 0;
    // sub-block k counts N / L per frame, so k mod N / L is the frame position
    uint32_t frame_base = uint32_t(random.bits(16)) / (kN / kL) * (kN / kL);
    int64_t decisions = 0, breaks = 0, faults = 0, loads = 0;
    Trouble trouble = Trouble::none;
    double near_error = 0.0, far_error = 0.0;

    for (int frame = 0; frame < frames; ++frame) {
        // each frame draws what happens to the loop, every eighth one stops
        const int pick = int(random.range(0, 99));
        trouble = pick < 45 ? Trouble::none
                : pick < 53 ? Trouble::far_quarter
                : pick < 61 ? Trouble::near_quarter
                : pick < 67 ? Trouble::whole_quarter
                : pick < 75 ? Trouble::spinning
                : pick < 90 ? Trouble::small_window
                            : Trouble::noisy;
        const bool stop = frame % 8 == 7;
        const bool load = !running || random.chance(0.1);
        const int troubled_window = int(random.range(0, 3));
        const double troubled_scale = random.range(3, 30) / 10.0;

        for (int offset = 0; offset < kN; ++offset) {
            while (random.chance(idle)) {
                dut->frame_start = 0;
                tick();
            }

            // entry side: decisions, loads and frame starts
            dut->frame_start = running && offset == 0;
            if (offset == 0 && running) {
                const bool expected = model.take_break();
                breaks += expected;
                dut->eval();
                checker.compare(uint64_t(cycle), frame, "run_break", expected, dut->run_break);
            }
            if (offset == kLoadOffset) {
                if (running) {
                    ++decisions;
                    dut->eval();
                    checker.compare(uint64_t(cycle), frame, "result_valid", model.result_valid(), dut->result_valid);
                    checker.compare(uint64_t(cycle), frame, "result_fault", model.result_valid() && model.result_fault(),
                                    dut->result_valid && dut->result_fault);
                    faults += model.result_valid() && model.result_fault();
                }
                if (load && !(stop && running)) {
                    running = true;
                    generation = (generation + 1) & 3;
                    model.restart();
                    ++loads;
                }
            }
            if (offset == kN / 2 && stop && running) {
                running = false;
                model.restart();
            }
            dut->run = running;

            // the tentative output of this symbol
            Symbol symbol;
            symbol.valid = true;
            symbol.loop = running;
            symbol.first = offset % kL == 0;
            symbol.generation = generation;
            symbol.subblock = (frame_base + uint32_t(offset / kL)) & 0xFFFF;
            symbol.offset = offset;

            // angles of the far part (t_b) and the near part (d + t_b)
            const int window = (offset - 96) / kL / ((kN / kL - 4) / 4);
            double far_angle = far_error, near_angle = near_error, noise = 0.02;
            switch (trouble) {
            case Trouble::far_quarter: far_angle += 90.0; near_angle += 90.0; break;
            case Trouble::near_quarter: near_angle += 90.0; break;
            case Trouble::whole_quarter: far_angle += 90.0; near_angle += 180.0; break;
            case Trouble::spinning: far_angle += 360.0 * 4.0 * offset / kN; break;
            case Trouble::small_window:
                // the whole sum turns by about half the far angle
                if (window == troubled_window)
                    far_angle += 2.0 * steady_degrees * troubled_scale;
                break;
            case Trouble::noisy: noise = 0.3; break;
            default: break;
            }
            for (int s = 0; s < 4; ++s) {
                const int ai = random.chance(0.5) ? corner : -corner;
                const int aq = random.chance(0.5) ? corner : -corner;
                symbol.out.level[s] = {ai, aq};
                const double scale = 128.0 * 4095.0 / std::max(corner, 63) / 16.0;
                const double far_c = std::cos(far_angle * kPi / 180), far_s = std::sin(far_angle * kPi / 180);
                const double near_c = std::cos(near_angle * kPi / 180), near_s = std::sin(near_angle * kPi / 180);
                const double gi = scale * (ai * near_c - aq * near_s) + scale * corner * noise * random.range(-100, 100) / 100.0;
                const double gq = scale * (ai * near_s + aq * near_c) + scale * corner * noise * random.range(-100, 100) / 100.0;
                const double fi = scale * (ai * far_c - aq * far_s) + scale * corner * noise * random.range(-100, 100) / 100.0;
                const double fq = scale * (ai * far_s + aq * far_c) + scale * corner * noise * random.range(-100, 100) / 100.0;
                symbol.out.g[s] = {clip17(gi), clip17(gq)};
                symbol.out.y[s] = {clip17(gi + fi), clip17(gq + fq)};
            }
            pipe.emplace_back(cycle + kLatency, symbol);

            tick();
            dut->frame_start = 0;
        }
        frame_base = (frame_base + kN / kL) & 0xFFFF;
        far_error = random.range(-10, 10) / 10.0;
        near_error = random.range(-10, 10) / 10.0;
    }

    std::printf("unit-pilot_check: N=%d, mode %d, %d frames, %lld loads, %lld decisions, %lld faults, %lld run "
                "breaks\n",
                kN, mode, frames, (long long)loads, (long long)decisions, (long long)faults, (long long)breaks);
    if (faults == 0 || breaks == 0)
        checker.error(uint64_t(cycle), -1, "the scenario never faulted or never broke a run");
    dut->final();
    return checker.finish(decisions, decisions);
}
