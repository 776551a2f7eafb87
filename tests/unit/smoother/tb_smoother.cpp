// pnt_smoother against pnt::Smoother, driven as the estimator and the final
// path drive it: records some cycles after their sub-block, a take at the
// start of every block read from the buffer and one request per vector read
#include <map>
#include <memory>
#include <optional>

#include "Vpnt_smoother.h"
#include "bench.hpp"
#include "pnt/model.hpp"
#include "verilated.h"

#ifndef SMOOTHER_N
#error "build with -DSMOOTHER_N, -DSMOOTHER_D, -DSMOOTHER_KA and -DSMOOTHER_KB as the RTL parameters"
#endif

namespace {

constexpr int kN = SMOOTHER_N;
constexpr int kL = 32;
constexpr int kD = SMOOTHER_D;
constexpr int kS = SMOOTHER_S;
constexpr int kDelay = kN + kD + kS;
constexpr int kLatency = 8;   // log2 L + 3
constexpr int kTagWidth = 16;

struct Expected {
    int64_t due;
    int64_t symbol;          // global symbol read
    bool compare;
    int tag;
    pnt::Phases phases;
};

struct PendingRecord {
    int64_t deliver;
    int64_t global;          // global sub-block
    pnt::SubblockRecord record;
};

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker checker("unit-smoother", options);
    bench::Random random(uint64_t(options.number("seed", 10)));
    const int64_t symbols = options.number("symbols", 40 * kN);
    const double idle = double(options.number("idle_percent", 10)) / 100.0;
    const int64_t record_delay = options.number("record_delay", 90);   // cycles from the sub-block's last symbol
    // A restart waits for a sub-block at which the old run's oldest record on
    // its way is a chain top, and that record arrives with the run start, as
    // the estimator's can on a reload. It must not start a pass.
    const bool stale = options.number("stale", 0) != 0;

    pnt::LoopParameters parameters;
    parameters.frame_length = kN;
    parameters.subblock_length = kL;
    parameters.lookahead = kD;
    parameters.smooth_allowance = kS;
    parameters.smoother_shift_phase = SMOOTHER_KA;
    parameters.smoother_shift_frequency = SMOOTHER_KB;

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpnt_smoother>(context.get());

    int64_t cycle = 0, seen = 0, promised = 0, blocks_taken = 0, blocks_ready = 0;
    std::deque<Expected> expected;

    const auto observe = [&]() {
        const uint64_t c = uint64_t(cycle);
        if (top->pass_late)
            checker.error(c, -1, "pass_late");
        if (!expected.empty() && expected.front().due < cycle) {
            checker.error(c, expected.front().symbol, "missing angles");
            expected.pop_front();
        }
        const bool due = !expected.empty() && expected.front().due == cycle;
        if (top->angle_valid && !due)
            checker.error(c, -1, "angle_valid without a request due");
        if (!due || !top->angle_valid)
            return;
        const Expected& e = expected.front();
        checker.compare(c, e.symbol, "angle_tag", e.tag, top->angle_tag);
        if (e.compare) {
            checker.compare(c, e.symbol, "angle_d", pnt::derot(e.phases[0]), top->angle_d);
            checker.compare(c, e.symbol, "angle_t0", pnt::derot(e.phases[1]), top->angle_t0);
            checker.compare(c, e.symbol, "angle_t1", pnt::derot(e.phases[2]), top->angle_t1);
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
    top->run_start = 0;
    top->symbol_valid = 0;
    top->record_valid = 0;
    top->block_take = 0;
    top->serve_valid = 0;
    top->eval();
    for (int n = 0; n < 3; ++n)
        tick();
    top->rst = 0;

    // loop runs: the model smoother, the predictor state and a smooth phase track
    std::optional<pnt::Smoother> model;
    pnt::LoopState state;
    std::array<double, 3> track{}, slope{};
    int64_t run_first_symbol = -1;     // global symbol where the run starts
    int64_t run_frame = 0;             // global frame of its block 0
    int64_t next_record = 0;           // global sub-block of the next record
    int64_t next_event = 3 * kN + random.range(0, 5) * kL;
    std::deque<PendingRecord> records;
    std::map<int64_t, bool> taken;     // model block, take found it ready
    int64_t written = 0;
    int64_t last_start = -1;
    int64_t last_record = -8;
    int64_t stale_records = 0, stale_tops = 0;
    std::optional<PendingRecord> stale_record;
    int kind = -1;

    const auto start_run = [&](int64_t at) {
        model.emplace(parameters);
        run_first_symbol = at;
        run_frame = at / kN;
        next_record = at / kL;
        model->start(next_record - run_frame * (kN / kL));
        records.clear();
        for (int a = 0; a < 3; ++a) {
            track[a] = double(random.bits(32));
            slope[a] = double(random.range(-(1 << 20), 1 << 20));
            state.th[a] = uint32_t(uint64_t(track[a]));
            state.w[a] = int32_t(slope[a] / 32.0);
        }
        last_start = cycle;
    };

    while (written < symbols) {
        // events: start, restart, lost link
        top->run_start = 0;
        if (written >= next_event && written % kL == 0) {
            if (kind < 0)
                kind = model ? int(random.range(0, 2)) : 0;
            const bool top_on_way = !records.empty() && records.front().global % (kN / kL) == kD / kL - 1 &&
                                    cycle - last_record >= 4;
            if (kind == 2) {
                model.reset();
                records.clear();
                run_first_symbol = -1;
                next_event = written + random.range(1, 3) * kN + random.range(0, kN / kL - 1) * kL;
                next_event -= random.chance(0.4) ? next_event % kN : 0;
                kind = -1;
            } else if (!stale || !model || top_on_way) {
                if (stale && model)
                    stale_record = records.front();
                start_run(written);
                top->run_start = 1;
                next_event = written + random.range(4, 9) * kN + random.range(0, kN / kL - 1) * kL;
                next_event -= random.chance(0.4) ? next_event % kN : 0;
                kind = -1;
            }
        }

        // a record reaches the smoother
        top->record_valid = 0;
        if (stale_record) {
            const PendingRecord& r = *stale_record;
            top->record_valid = 1;
            top->record_subblock = uint16_t(r.global);
            for (int a = 0; a < 3; ++a) {
                top->record_estimate[a] = r.record.m[a];
                top->record_phase[a] = r.record.th[a];
                top->record_frequency[a] = uint32_t(r.record.w[a]);
            }
            ++stale_records;
            stale_tops += r.global % (kN / kL) == kD / kL - 1;
            last_record = cycle;
            stale_record.reset();
        } else if (!records.empty() && records.front().deliver <= cycle && !top->run_start) {
            const PendingRecord& r = records.front();
            top->record_valid = 1;
            last_record = cycle;
            top->record_subblock = uint16_t(r.global);
            for (int a = 0; a < 3; ++a) {
                top->record_estimate[a] = r.record.m[a];
                top->record_phase[a] = r.record.th[a];
                top->record_frequency[a] = uint32_t(r.record.w[a]);
            }
            model->add(r.record);
            records.pop_front();
        }

        const bool valid = !random.chance(idle);
        top->symbol_valid = valid;
        top->block_take = 0;
        top->serve_valid = 0;
        if (valid) {
            // the vector read now was written kDelay symbols ago
            const int64_t read = written - kDelay;
            if (read >= 0) {
                const int offset = int(read % kN);
                const bool current = model && run_first_symbol >= 0 && read >= run_first_symbol;
                const int64_t block = read / kN - run_frame;
                if (offset == 0 && current) {
                    const bool ready = model->ready(block);
                    top->block_take = 1;
                    top->eval();
                    checker.compare(uint64_t(cycle), read, "block_ready at take", ready, top->block_ready);
                    taken[block] = ready;
                    ++blocks_taken;
                    blocks_ready += ready;
                    model->release(block);
                }
                const bool good = current && taken.count(block) && taken[block];
                Expected e{cycle + kLatency - 1, read, good, int(random.bits(kTagWidth)), {}};
                if (good)
                    e.phases = model->phases(block, offset);
                top->serve_valid = 1;
                top->serve_offset = uint16_t(offset);
                top->serve_tag = uint16_t(e.tag);
                expected.push_back(e);
                ++promised;
            }

            // the estimator's record of a finished sub-block follows some cycles later
            if (model && (written + 1) % kL == 0 && written / kL == next_record) {
                const int64_t k = next_record;
                pnt::SubblockRecord record;
                record.k = k - run_frame * (kN / kL);
                for (int a = 0; a < 3; ++a) {
                    track[a] += slope[a] + double(random.range(-(1 << 22), 1 << 22));
                    record.m[a] = uint32_t(uint64_t(int64_t(track[a])) + uint64_t(random.range(-(1 << 24), 1 << 24)));
                }
                pnt::predict(state, record.m, parameters);
                record.th = state.th;
                record.w = state.w;
                records.push_back({cycle + record_delay + random.range(-8, 8), k, record});
                ++next_record;
            }
            ++written;
        } else {
            top->serve_offset = uint16_t(random.bits(16) % kN);
        }

        tick();
    }

    top->symbol_valid = 0;
    top->serve_valid = 0;
    top->record_valid = 0;
    for (int n = 0; n < 4 * kLatency; ++n)
        tick();

    top->final();
    std::printf("%" PRId64 " blocks taken, %" PRId64 " of them ready\n", blocks_taken, blocks_ready);
    if (stale) {
        std::printf("%" PRId64 " old records with a run start, %" PRId64 " of them chain tops\n", stale_records,
                    stale_tops);
        if (stale_tops == 0)
            checker.error(uint64_t(cycle), -1, "no old chain top came with a run start");
    }
    if (blocks_ready == 0)
        checker.error(uint64_t(cycle), -1, "no block was ever ready");
    return checker.finish(promised, seen);
}
