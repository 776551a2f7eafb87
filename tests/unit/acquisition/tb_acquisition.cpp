// pnt_acquisition against pnt::Acquisition, from the link FIFOs to the loop load
#include <array>
#include <deque>
#include <memory>

#include "Vpnt_acquisition.h"
#include "bench.hpp"
#include "pnt/acquisition.hpp"
#include "pnt/channel.hpp"
#include "verilated.h"

using namespace pnt;

namespace {

constexpr int kAngleLatency = 3;

struct Entry {
    int64_t air = 0;
    LinkSymbols symbols{};
};

// One receive link: symbols reach its FIFO `latency` symbols late and up to
// `jitter` cycles after the symbol tick.
struct LinkFeed {
    int latency = 0;
    int jitter = 0;
    bool up = false;
    std::deque<std::pair<uint64_t, Entry>> in_flight;   // arrival cycle
    std::deque<Entry> fifo;
};

struct Expected {
    AlignedVector vector;
    int64_t air = 0;   // air symbol of the link A part
};

LinkSymbols link_of(const ReceiveVector& v, int link)
{
    return {ComplexValue{v.i[2 * link], v.q[2 * link]}, ComplexValue{v.i[2 * link + 1], v.q[2 * link + 1]}};
}

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker checker("unit-acquisition", options);
    bench::Random random(uint64_t(options.number("seed", 1)));

    const int frames = int(options.number("frames", 8));
    const int skew = int(options.number("skew", 5));            // > 0: link A earlier
    const double snr_db = double(options.number("snr", 15));
    const double gap = double(options.number("gap_percent", 6)) / 100.0;
    const int slip_frame = int(options.number("slip_frame", -1));
    const bool sticky = options.number("sticky", 0) != 0;
    const int outage_frame = int(options.number("outage_frame", -1));
    const int outage_cycles = int(options.number("outage_cycles", 3000));
    const int first_up_b = int(options.number("start_b", 700));
    const int disagree_frame = int(options.number("disagree_frame", -1));

    AcquisitionParameters parameters;
#ifdef CHECK_FINE_SPAN
    parameters.fine_span = CHECK_FINE_SPAN;
#endif
    const int n = parameters.frame_length;
    Acquisition model(parameters);

    ChannelConfig config;
    config.snr_db = snr_db;
    config.spacing_ratio = 0.7;
    config.xpd_db = 20.0;
    config.seed = uint64_t(options.number("seed", 1));
    config.oscillators[0].frequency_offset_hz = 20e3;
    config.oscillators[1].frequency_offset_hz = -12e3;
    config.oscillators[2].frequency_offset_hz = 31e3;
    config.oscillators[3].frequency_offset_hz = -7e3;
    AirFrame frame(n, parameters.subblock_length);
    Transmitter transmitter(frame, 1, config.seed * 3 + 1);
    Channel channel(config);

    std::array<uint16_t, 4> reference{};
    for (int a = 0; a < 2; ++a)
        for (int b = 0; b < 2; ++b) {
            const Cplx sum = channel.static_matrix()[2 * a][2 * b] + channel.static_matrix()[2 * a + 1][2 * b + 1];
            reference[a * 2 + b] = uint16_t(int64_t(std::floor(std::arg(sum) / (2 * 3.14159265358979323846) *
                                                                   65536.0 + 0.5)) & 0xFFFF);
        }
    model.set_reference(reference);

    std::vector<ReceiveVector> air;
    std::vector<std::array<uint32_t, 3>> truth;
    auto air_symbol = [&](int64_t index) -> const ReceiveVector& {
        while (int64_t(air.size()) <= index) {
            air.push_back(channel.pass(transmitter.next()));
            truth.push_back(channel.loop_phases());
        }
        return air[size_t(index)];
    };

    std::array<LinkFeed, 2> link;
    link[0].latency = skew > 0 ? 0 : -skew;
    link[1].latency = skew > 0 ? skew : 0;
    link[1].jitter = 2;

    auto dut = std::make_unique<Vpnt_acquisition>();
    dut->reference_angles = uint64_t(reference[0]) | uint64_t(reference[1]) << 16 | uint64_t(reference[2]) << 32 |
                            uint64_t(reference[3]) << 48;
    dut->rst = 1;
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->rst = 0;
    dut->eval();

    std::deque<Expected> expected;
    std::vector<int64_t> pop_air_a;
    std::deque<std::pair<uint64_t, std::array<uint16_t, 3>>> angle_queue;
    std::vector<uint32_t> report_words;
    bool paired = false;
    bool agreement_valid = false, agreement_fault = false;
    bool slip_started = false, slipped = false;
    int64_t slip_loads = -1;
    uint16_t frame_base = uint16_t(-(n / parameters.subblock_length));
    int64_t outputs = 0, loads = 0, locked_outputs = 0, reports = 0, advances = 0;
    bool run_before = false;
    int64_t tick = 0;
    const uint64_t cycles = uint64_t(frames) * uint64_t(n) * 21 / 20 + 4000;
    const uint64_t outage_start = outage_frame < 0 ? ~0ull : uint64_t(outage_frame) * uint64_t(n);

    for (uint64_t cycle = 0; cycle < cycles; ++cycle) {
        // links come up, B later than A, and B drops for an outage
        link[0].up = cycle >= 100;
        link[1].up = cycle >= uint64_t(first_up_b) &&
                     !(cycle >= outage_start && cycle < outage_start + uint64_t(outage_cycles));
        if (!link[1].up) {
            link[1].fifo.clear();
            link[1].in_flight.clear();
        }

        // symbol ticks at about 80/84 of the cycles
        if (!random.chance(gap)) {
            for (int l = 0; l < 2; ++l) {
                const int64_t index = tick - link[l].latency;
                if (index < 0 || !link[l].up)
                    continue;
                Entry entry{index, link_of(air_symbol(index), l)};
                link[l].in_flight.emplace_back(cycle + uint64_t(random.range(0, link[l].jitter)), entry);
            }
            ++tick;
        }
        for (auto& feed : link)
            while (!feed.in_flight.empty() && feed.in_flight.front().first <= cycle) {
                feed.fifo.push_back(feed.in_flight.front().second);
                feed.in_flight.pop_front();
            }

        // drive the FIFO read sides
        dut->link_a_up = link[0].up;
        dut->link_b_up = link[1].up;
        dut->link_a_valid = !link[0].fifo.empty();
        dut->link_b_valid = !link[1].fifo.empty();
        for (int l = 0; l < 2; ++l) {
            const LinkSymbols& s = link[l].fifo.empty() ? LinkSymbols{} : link[l].fifo.front().symbols;
            for (int p = 0; p < 2; ++p) {
                (l == 0 ? dut->link_a_i : dut->link_b_i)[p] = uint16_t(s[p].i) & 0xFFF;
                (l == 0 ? dut->link_a_q : dut->link_b_q)[p] = uint16_t(s[p].q) & 0xFFF;
            }
        }

        dut->angle_valid = 0;
        dut->agreement_valid = agreement_valid;
        dut->agreement_fault = agreement_fault;
        if (!angle_queue.empty() && angle_queue.front().first == cycle) {
            dut->angle_valid = 1;
            dut->angle_d = angle_queue.front().second[0];
            dut->angle_t0 = angle_queue.front().second[1];
            dut->angle_t1 = angle_queue.front().second[2];
            angle_queue.pop_front();
        }
        dut->eval();

        // pairing as the unit sees it, then the model takes the same pops
        if (dut->status_paired != paired) {
            paired = dut->status_paired;
            if (paired) {
                model.pair();
                pop_air_a.clear();
            } else {
                model.unpair();
            }
        }
        const bool read_a = dut->link_a_read, read_b = dut->link_b_read;
        if (paired && read_a && read_b) {
            const Entry a = link[0].fifo.front(), b = link[1].fifo.front();
            pop_air_a.push_back(a.air);
            model.observe_agreement(agreement_valid, agreement_fault);
            AlignedVector out = model.step(a.symbols, b.symbols);
            Expected item{out, -1};
            if (out.locked)
                item.air = pop_air_a[size_t(out.index - model.decision().delay[0])];
            expected.push_back(item);
        } else if (paired && (read_a || read_b)) {
            checker.error(cycle, 0, "one link read alone while paired");
        }
        if (read_a && !link[0].fifo.empty()) link[0].fifo.pop_front();
        if (read_b && !link[1].fifo.empty()) link[1].fifo.pop_front();

        // outputs of this cycle
        if (dut->out_valid) {
            if (expected.empty()) {
                checker.error(cycle, outputs, "output without a pop");
            } else {
                const Expected item = expected.front();
                const AlignedVector& e = item.vector;
                expected.pop_front();
                checker.compare(cycle, outputs, "locked", e.locked, dut->out_locked);
                checker.compare(cycle, outputs, "offset", e.offset, dut->out_offset);
                checker.compare(cycle, outputs, "epoch", e.epoch, dut->out_epoch);
                checker.compare(cycle, outputs, "load", e.load, dut->loop_load);
                checker.compare(cycle, outputs, "run", e.run, dut->loop_run);
                // a block ends at offset N - 1 and a loop start opens one,
                // while a reload of the running loop keeps its block
                const bool advance = e.load ? !run_before : run_before && e.run && e.offset == n - 1;
                checker.compare(cycle, outputs, "advance", advance, dut->out_advance);
                advances += advance;
                run_before = e.run;
                if (e.locked) {
                    ++locked_outputs;
                    for (int r = 0; r < kStreams; ++r) {
                        checker.compare(cycle, outputs, "x.i", e.x[r].i, bench::sext(dut->out_i[r], 12));
                        checker.compare(cycle, outputs, "x.q", e.x[r].q, bench::sext(dut->out_q[r], 12));
                    }
                }
                if (e.load) {
                    ++loads;
                    const int half = parameters.subblock_length / 2;
                    checker.compare(cycle, outputs, "load subblock",
                                    uint16_t(frame_base + parameters.load_offset / parameters.subblock_length),
                                    dut->loop_load_subblock);
                    for (int k = 0; k < 3; ++k) {
                        const uint32_t th = e.loop.phase[k] - uint32_t(int64_t(e.loop.frequency[k]) * half);
                        checker.compare(cycle, outputs, "load phase", th, dut->loop_load_phase[k]);
                        checker.compare(cycle, outputs, "load frequency", e.loop.frequency[k],
                                        int32_t(dut->loop_load_frequency[k]));
                    }
                }
                if (e.locked && e.offset == 0)
                    frame_base = uint16_t(frame_base + n / parameters.subblock_length);

                // The pilot check stand-in closes a frame at offset N - 2L
                // of the running loop, in the frame before disagree_frame
                // with a fault. A load or a stop clears its result.
                if (!e.run || e.load)
                    agreement_valid = agreement_fault = false;
                if (e.run && e.locked && e.offset == n - 2 * parameters.subblock_length) {
                    agreement_valid = true;
                    agreement_fault = disagree_frame >= 0 && item.air / n == disagree_frame - 1;
                }

                // the estimator stand-in answers the vector at offset 80 with
                // the true phases, t0 half a turn out while slipped
                if (e.locked && e.offset == kReferenceOffset) {
                    const auto& phase = truth[size_t(item.air)];
                    Phases loop{phase[0], phase[1], phase[2]};
                    const int air_frame = int(item.air / n);
                    if (slip_frame >= 0 && air_frame >= slip_frame && !slip_started) {
                        slip_started = slipped = true;
                        slip_loads = model.loads();
                    }
                    // a reload ends a plain slip, a new frame sync a sticky one
                    if (slipped && (sticky ? model.resyncs() > 0 : model.loads() > slip_loads))
                        slipped = false;
                    if (slipped)
                        loop[kPhaseT0] += 0x80000000u;
                    const Angles angles = derot(loop);
                    model.observe_loop(e.offset, angles);
                    angle_queue.emplace_back(cycle + kAngleLatency, std::array<uint16_t, 3>{angles[0], angles[1], angles[2]});
                }
                ++outputs;
            }
        }

        // report words against the model's reports
        if (dut->report_valid) {
            if (dut->report_address != report_words.size())
                checker.error(cycle, outputs, "report word out of order");
            report_words.push_back(dut->report_data);
            if (report_words.size() == PilotReport::kWords) {
                if (model.reports().empty()) {
                    checker.error(cycle, outputs, "report the model did not make");
                } else {
                    const PilotReport& want = model.reports().front();
                    for (int w = 0; w < PilotReport::kWords; ++w)
                        checker.compare(cycle, outputs, "report word " + std::to_string(w), want.word[size_t(w)],
                                        report_words[size_t(w)]);
                    model.reports().pop_front();
                }
                report_words.clear();
                ++reports;
            }
        }

        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
    }

    std::printf("unit-acquisition: %" PRId64 " vectors, %" PRId64 " locked, %" PRId64 " loads, %" PRId64
                " block advances, %" PRId64 " reports, faults %" PRId64 "/%d (%" PRId64 " by pilot agreement), resyncs %"
                PRId64 "/%d, pair time-outs %" PRId64 ", skew rejects %" PRId64 ", edge rejects %" PRId64 "\n",
                outputs, locked_outputs, loads, advances, reports, model.faults(), int(dut->fault_count),
                model.disagreements(), model.resyncs(), int(dut->resync_count), model.sync().pair_timeouts(),
                model.sync().skew_rejects(), model.sync().edge_rejects());
    if (disagree_frame >= 0 && model.disagreements() != 1)
        checker.error(cycles, outputs, "the disagreeing frame did not fault exactly once");
    // a skew beyond the limit must never lock, anything else must start the loop
    const bool beyond = skew > parameters.skew_limit || -skew > parameters.skew_limit;
    if (!beyond && loads == 0)
        checker.error(cycles, outputs, "the loop never started");
    if (beyond && (locked_outputs != 0 || model.sync().skew_rejects() == 0))
        checker.error(cycles, outputs, "a skew beyond the limit locked or was never seen");
    if (model.faults() != int64_t(dut->fault_count) || model.resyncs() != int64_t(dut->resync_count))
        checker.error(cycles, outputs, "fault or resync count differs");
    if (int64_t(options.number("expect_edges", -1)) >= 0 &&
        model.sync().edge_rejects() != options.number("expect_edges", -1))
        checker.error(cycles, outputs, "edge reject count is not the one the scenario needs");
    if (int64_t(options.number("expect_faults", -1)) >= 0 && model.faults() != options.number("expect_faults", -1))
        checker.error(cycles, outputs, "fault count is not the one the scenario needs");
    if (int64_t(options.number("expect_resyncs", -1)) >= 0 &&
        model.resyncs() != options.number("expect_resyncs", -1))
        checker.error(cycles, outputs, "resync count is not the one the scenario needs");
    dut->final();
    return checker.finish(outputs, outputs);
}
