// pnt_block_buffer against pnt::BlockBuffer and the read rules of pnt::Receiver
#include <memory>
#include <optional>

#include "Vpnt_block_buffer.h"
#include "bench.hpp"
#include "pnt/model.hpp"
#include "verilated.h"

#ifndef BUFFER_N
#error "build with -DBUFFER_N, -DBUFFER_D and -DBUFFER_S as the RTL parameters"
#endif

namespace {

constexpr int kN = BUFFER_N;
constexpr int kL = 32;
constexpr int kD = BUFFER_D;
constexpr int kS = BUFFER_S;
constexpr int kDelay = kN + kD + kS;
constexpr int kLatency = 5;
constexpr int kBlockWidth = 8;

struct Expected {
    int64_t due;
    int64_t write;           // write count that read it
    pnt::BufferEntry entry;
    bool opens;
    bool current;
};

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker checker("unit-block_buffer", options);
    bench::Random random(uint64_t(options.number("seed", 11)));
    const int64_t writes = options.number("writes", 30 * kN);
    const double idle = double(options.number("idle_percent", 15)) / 100.0;
    const pnt::AirFrame frame(kN, kL);

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpnt_block_buffer>(context.get());

    int64_t cycle = 0, seen = 0, promised = 0, dropped = 0, current_seen = 0;
    std::deque<Expected> expected;

    const auto observe = [&]() {
        const uint64_t c = uint64_t(cycle);
        if (!expected.empty() && expected.front().due < cycle) {
            checker.error(c, expected.front().write, "missing read");
            expected.pop_front();
        }
        const bool due = !expected.empty() && expected.front().due == cycle;
        if (top->out_valid && !due)
            checker.error(c, -1, "out_valid without a read due");
        if (!due || !top->out_valid)
            return;
        const Expected& e = expected.front();
        const int64_t n = e.write;
        for (int s = 0; s < 4; ++s) {
            const std::string i = "[" + std::to_string(s) + "]";
            checker.compare(c, n, "out_i" + i, e.entry.x[s].i, bench::sext(top->out_i[s], 12));
            checker.compare(c, n, "out_q" + i, e.entry.x[s].q, bench::sext(top->out_q[s], 12));
        }
        const bool data = e.entry.in_frame && !frame.known(e.entry.offset);
        checker.compare(c, n, "out_data", data, top->out_data);
        checker.compare(c, n, "out_opens", e.opens, top->out_opens);
        checker.compare(c, n, "out_switch", e.entry.in_frame && e.entry.offset == pnt::AirFrame::kShortLength,
                        top->out_switch);
        checker.compare(c, n, "out_current", e.current, top->out_current);
        if (e.entry.in_frame)
            checker.compare(c, n, "out_block", int64_t(bench::low_bits(e.entry.block, kBlockWidth)), top->out_block);
        if (e.current) {
            checker.compare(c, n, "out_offset", e.entry.offset, top->out_offset);
            ++current_seen;
        }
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

    // The loop runs from a start to a loss or a reload. Entries carry the
    // run number, and a read is current when its run is the one now written.
    std::optional<pnt::BlockBuffer> model(std::in_place, kDelay);
    bool running = false, start_pending = false, seen_frame = false;
    int64_t run = 0, block = 0, next_block = 0, last_block = -1;
    int offset = 0;
    int64_t next_event = random.range(100, 2 * kN), reset_at = writes / 2;
    std::deque<bool> opens_log;   // opens flag of the last kDelay + 1 writes

    for (int64_t written = 0; written < writes;) {
        if (written == reset_at) {
            // reset in mid-traffic: the store forgets everything
            reset_at = -1;
            dropped += int64_t(expected.size());
            expected.clear();
            top->rst = 1;
            top->in_valid = 0;
            tick();
            tick();
            top->rst = 0;
            model.emplace(kDelay);
            opens_log.clear();
            seen_frame = false;
            if (running) {
                ++run;
                start_pending = true;
            }
        }

        if (written >= next_event) {
            const int kind = running ? int(random.range(0, 2)) : 0;
            if (kind == 2) {
                running = false;
                ++run;
                next_event = written + random.range(50, 2 * kN);
            } else {
                // start, or a reload while running: a new block at a sub-block boundary
                running = true;
                start_pending = true;
                ++run;
                block = next_block;
                next_block = block + 1;
                offset = int(random.range(0, kN / kL - 1)) * kL;
                if (random.chance(0.3))
                    offset = 0;
                next_event = written + random.range(3 * kN, 8 * kN);
            }
        }

        if (random.chance(idle)) {
            top->in_valid = 0;
            top->in_frame = random.chance(0.5);
            top->in_run_start = random.chance(0.5);
            top->in_offset = uint16_t(random.bits(16) % kN);
            tick();
            continue;
        }

        pnt::BufferEntry entry;
        for (int s = 0; s < 4; ++s)
            entry.x[s] = {int32_t(random.signed_bits(12)), int32_t(random.signed_bits(12))};
        entry.in_frame = running;
        entry.run = run;
        if (running) {
            entry.offset = offset;
            entry.block = block;
        }

        top->in_valid = 1;
        for (int s = 0; s < 4; ++s) {
            top->in_i[s] = uint16_t(bench::low_bits(entry.x[s].i, 12));
            top->in_q[s] = uint16_t(bench::low_bits(entry.x[s].q, 12));
        }
        top->in_frame = running;
        top->in_run_start = running && start_pending;
        top->in_offset = uint16_t(running ? offset : random.bits(16) % kN);
        top->in_block = uint8_t(running ? bench::low_bits(block, kBlockWidth) : random.bits(kBlockWidth));
        start_pending = false;

        // flags of the stored word as the write sees them
        const bool opens = running && (!seen_frame || block != last_block);
        if (running) {
            seen_frame = true;
            last_block = block;
        }
        opens_log.push_back(opens);
        if (opens_log.size() > size_t(kDelay) + 1)
            opens_log.pop_front();

        const std::optional<pnt::BufferEntry> old = model->write(entry);
        if (old) {
            const bool current = running && old->in_frame && old->run == run;
            expected.push_back({cycle + kLatency - 1, written, *old, opens_log.front(), current});
            ++promised;
        }

        if (running && ++offset == kN) {
            offset = 0;
            block = next_block;
            next_block = block + 1;
        }
        ++written;
        tick();
    }

    top->in_valid = 0;
    for (int n = 0; n < 4 * kLatency; ++n)
        tick();

    top->final();
    std::printf("%" PRId64 " reads current, %" PRId64 " lost to the reset\n", current_seen, dropped);
    if (current_seen == 0)
        checker.error(uint64_t(cycle), -1, "no read was current");
    return checker.finish(promised - dropped, seen);
}
