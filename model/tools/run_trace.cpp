// One run of run_limits, frame by frame: loop errors, pilot check, decisions
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <string>
#include <vector>

#include "harness.hpp"
#include "pnt/processor.hpp"

using namespace pnt;

namespace {

constexpr int kHistory = 1 << 14;
constexpr double kPi = 3.14159265358979323846;

double degrees16(int32_t value) { return 360.0 * double(int16_t(uint16_t(value & 0xFFFF))) / 65536.0; }
double angle_degrees(double i, double q) { return std::atan2(q, i) * 180.0 / kPi; }

ComplexValue correlate(const ComplexValue& x, const ComplexValue& level)
{
    const int32_t ki = level.i < 0 ? -1 : 1;
    const int32_t kq = level.q < 0 ? -1 : 1;
    return {x.i * ki + x.q * kq, x.q * ki - x.i * kq};
}

// the angle halfway between two 2^-32 phases
uint32_t middle(uint32_t a, uint32_t b) { return a + uint32_t(int32_t(b - a) / 2); }

std::array<double, kOscillators> pattern_offsets(const std::string& pattern, double offset)
{
    if (pattern == "alternate")
        return {offset, -offset, offset, -offset};
    if (pattern == "common")
        return {offset, offset, offset, offset};
    return {12e3, -7e3, 20e3, -15e3};
}

// what one frame of the running loop showed
struct FrameTrace {
    int64_t air = 0;                 // first air symbol
    std::vector<std::array<double, 3>> centre;   // sub-block centre errors, degrees
    std::array<std::array<double, 2>, 4> window_angle{};   // whole sum per window and antenna
    std::array<std::array<double, 2>, 4> window_limit{};   // |Im| 2^s / Re, 1 at the settled limit
    int windows = 0;
};

// Genie start as run_limits sweep=noise runs it, with one block shown by
// sub-block: loop and smoothed errors, wrong tentative decisions, wrong labels
int trace_genie(const Options& options)
{
    LoopParameters loop;
    Scenario scenario;
    scenario.mode = int(options.number("mode", 6));
    scenario.seed = uint64_t(options.number("seed", 218));
    scenario.snr_db = options.number("snr", operating_snr(scenario.mode));
    scenario.wiener_db = options.number("wiener", -109.0);
    scenario.vectors = int64_t(options.number("vectors", 2.5e6));
    const bool ideal = options.number("ideal", 0) != 0;
    const int64_t shown = int64_t(options.number("block", -1));
    const int64_t threshold = int64_t(options.number("threshold", 30));

    const ChannelConfig config = channel_config(scenario);
    const AirFrame frame(loop.frame_length, loop.subblock_length);
    Transmitter transmitter(frame, scenario.mode, scenario.seed * 131 + 7);
    AirChannel channel(config, scenario.twist_deg);
    Receiver receiver(loop);
    std::vector<std::array<uint16_t, kStreams>> sent(kHistory);
    std::vector<StreamValues> received(kHistory);
    std::vector<Phases> truth(kHistory);
    ParameterSet set;

    struct Subblock {
        std::array<double, 3> tentative{}, smoothed{};
        int decisions_wrong = 0, valid = 0, wrong = 0;
    };
    std::map<int64_t, Subblock> subblocks;
    std::vector<std::array<int64_t, 3>> blocks;   // wrong, wrong with true phases, wrong decisions

    for (int64_t index = 0; index < scenario.vectors; ++index) {
        const TransmitVector tx = transmitter.next();
        const ReceiveVector rx = channel.pass(tx);
        const auto phases = channel.loop_phases();
        const size_t slot = size_t(index % kHistory);
        StreamValues x, decided;
        for (int s = 0; s < kStreams; ++s) {
            sent[slot][size_t(s)] = uint16_t(tx.label[size_t(s)]);
            x[s] = {rx.i[size_t(s)], rx.q[size_t(s)]};
            decided[s] = {tx.level_i[size_t(s)], tx.level_q[size_t(s)]};
        }
        received[slot] = x;
        truth[slot] = {phases[0], phases[1], phases[2]};
        if (index == 0) {
            set = channel.genie(scenario.mode, phases);
            receiver.commit(set, 0);
            LoopStart start;
            start.phase = truth[slot];
            const auto& f = scenario.frequency_hz;
            const auto word = [&](double hz) { return int32_t(std::llround(hz / config.symbol_rate * 0x1.0p32)); };
            start.frequency = {word(f[receive_0] - f[receive_1]), word(f[transmit_0] + f[receive_1]),
                               word(f[transmit_1] + f[receive_1])};
            receiver.start(start);
        }
        const auto out = receiver.push(x, ideal ? &decided : nullptr);
        const ReceiverTrace& trace = receiver.trace();
        const int64_t block = index / loop.frame_length;
        if (blocks.size() <= size_t(block))
            blocks.resize(size_t(block) + 1);
        if (trace.in_loop && !tx.known)
            for (int s = 0; s < kStreams; ++s)
                if (trace.tentative.level[s].i != tx.level_i[size_t(s)] ||
                    trace.tentative.level[s].q != tx.level_q[size_t(s)]) {
                    ++blocks[size_t(block)][2];
                    if (block == shown)
                        ++subblocks[index / loop.subblock_length].decisions_wrong;
                }
        if (block == shown && trace.in_loop && trace.offset % loop.subblock_length == loop.subblock_length / 2)
            for (int k = 0; k < 3; ++k)
                subblocks[index / loop.subblock_length].tentative[size_t(k)] =
                    wrap_degrees(trace.phases[size_t(k)] - truth[slot][size_t(k)]);
        if (!out || !out->valid)
            continue;
        const int64_t source = out->block * loop.frame_length + out->offset;
        const size_t from = size_t(source % kHistory);
        const auto genie = final_labels(received[from], truth[from], set.w_i, set.w_q, scenario.mode);
        for (int s = 0; s < kStreams; ++s) {
            const bool wrong = out->label[size_t(s)] != sent[from][size_t(s)];
            blocks[size_t(out->block)][0] += wrong;
            blocks[size_t(out->block)][1] += genie[size_t(s)] != sent[from][size_t(s)];
            if (out->block == shown) {
                Subblock& entry = subblocks[source / loop.subblock_length];
                entry.wrong += wrong;
                entry.valid += 1;
            }
        }
        if (out->block == shown && out->offset % loop.subblock_length == loop.subblock_length / 2) {
            const Phases smoothed = receiver.smoother().phases(out->block, out->offset);
            for (int k = 0; k < 3; ++k)
                subblocks[source / loop.subblock_length].smoothed[size_t(k)] =
                    wrap_degrees(smoothed[size_t(k)] - truth[from][size_t(k)]);
        }
    }

    std::printf("mode %d seed %llu wiener %.1f dB, %s decisions\n", scenario.mode, (unsigned long long)scenario.seed,
                scenario.wiener_db, ideal ? "ideal" : "own");
    std::printf("blocks with %lld or more wrong labels (wrong, with true phases, wrong tentative decisions)\n",
                (long long)threshold);
    int64_t decisions = 0;
    for (size_t k = 0; k < blocks.size(); ++k) {
        decisions += blocks[k][2];
        if (blocks[k][0] >= threshold || int64_t(k) == shown)
            std::printf("  block %zu: %lld %lld %lld\n", k, (long long)blocks[k][0], (long long)blocks[k][1],
                        (long long)blocks[k][2]);
    }
    std::printf("wrong tentative decisions per block, mean %.1f\n", double(decisions) / double(blocks.size()));
    if (shown >= 0) {
        std::printf("block %lld (offset: loop error d t0 t1, smoothed error d t0 t1, wrong decisions, wrong labels)\n",
                    (long long)shown);
        for (const auto& [k, entry] : subblocks)
            std::printf("  %4lld: loop %6.2f %6.2f %6.2f  smoothed %6.2f %6.2f %6.2f  %3d %3d\n",
                        (long long)(k * loop.subblock_length % loop.frame_length), entry.tentative[0],
                        entry.tentative[1], entry.tentative[2], entry.smoothed[0], entry.smoothed[1],
                        entry.smoothed[2], entry.decisions_wrong, entry.wrong);
    }
    return 0;
}

}  // namespace

int main(int argc, char** argv)
{
    const Options options(argc, argv);
    options.print_command();
    if (options.text("start", "acquire") == "genie")
        return trace_genie(options);

    LoopParameters loop;
    loop.training_subblocks = int(options.number("training", loop.training_subblocks));
    Scenario scenario;
    scenario.loop = loop;
    scenario.mode = int(options.number("mode", 6));
    scenario.seed = uint64_t(options.number("seed", 122));
    scenario.snr_db = options.number("snr", operating_snr(scenario.mode));
    scenario.wiener_db = options.number("wiener", -110.0);
    scenario.frequency_hz = pattern_offsets(options.text("pattern", "alternate"), options.number("offset", 0.0));
    const double twist = options.number("twist", 0.0);
    scenario.twist_deg = {twist, options.text("antennas", "both") == "both" ? twist : 0.0};
    const int frames = int(options.number("frames", 24));
    scenario.vectors = int64_t(frames) * loop.frame_length;
    const int64_t first_frame = int64_t(options.number("from", 0));
    const int64_t last_frame = int64_t(options.number("to", frames));
    const bool detail = options.number("detail", 0) != 0;
    const int64_t metric_from = int64_t(options.number("metric_from", -1));
    const int64_t metric_to = int64_t(options.number("metric_to", -1));

    // a turn of some oscillators at air symbol jump, as run_limits injects it
    const std::string angles = options.text("inject", "");
    const double turn = options.number("turn", 90.0);
    const int64_t jump = int64_t(frames / 2) * loop.frame_length +
                         int64_t((scenario.seed * 7919) % uint64_t(loop.frame_length));
    std::vector<int> turned;
    if (angles == "d" || angles == "all")
        turned.push_back(receive_0);
    if (angles == "t0" || angles == "all")
        turned.push_back(transmit_0);
    if (angles == "t1" || angles == "all")
        turned.push_back(transmit_1);

    const ChannelConfig config = channel_config(scenario);
    const AirFrame frame(loop.frame_length, loop.subblock_length);
    Transmitter transmitter(frame, scenario.mode, scenario.seed * 131 + 7);
    AirChannel channel(config, scenario.twist_deg);
    AcquisitionParameters parameters;
    ReceiveProcessor processor(loop, parameters);
    const Receiver& receiver = processor.receiver();
    const ParameterSet set = channel.genie(scenario.mode, {0, 0, 0});
    processor.commit(set, 0);
    RandomSource random(scenario.seed * 977 + 3);
    const int64_t lead = int64_t(random.below(uint32_t(loop.frame_length)));
    std::printf("mode %d seed %llu Es/N0 %.1f dB, pairing at air symbol %lld (frame offset %lld)%s\n", scenario.mode,
                (unsigned long long)scenario.seed, scenario.snr_db, (long long)lead,
                (long long)(lead % loop.frame_length), turned.empty() ? "" : ", injected turn");
    if (!turned.empty())
        std::printf("turn of %.0f deg of %s at air symbol %lld (frame %lld offset %lld)\n", turn, angles.c_str(),
                    (long long)jump, (long long)(jump / loop.frame_length), (long long)(jump % loop.frame_length));

    std::vector<std::array<uint16_t, kStreams>> sent(kHistory);
    std::vector<Phases> truth(kHistory);
    std::vector<StreamValues> received(kHistory);
    std::vector<std::pair<int64_t, int64_t>> starts;

    FrameTrace current;
    std::array<int64_t, 2> whole_i{}, whole_q{};
    int64_t breaks = 0;
    AcquisitionState state = AcquisitionState::unpaired;
    size_t reports = 0;
    const int shift = settle_shift(scenario.mode);

    // output blocks: valid labels, errors, genie errors
    struct BlockCount {
        int64_t valid = 0, errors = 0, genie = 0, invalid = 0, air = -1;
    };
    std::vector<BlockCount> blocks;

    // per air sub-block, with detail: loop and smoothed errors, wrong labels
    struct Subblock {
        std::array<double, 3> tentative{}, smoothed{};
        bool tentative_seen = false, smoothed_seen = false, training = false;
        int valid = 0, wrong = 0;
    };
    std::map<int64_t, Subblock> subblocks;

    const auto in_range = [&](int64_t air) {
        const int64_t f = air / loop.frame_length;
        return f >= first_frame && f <= last_frame;
    };

    for (int64_t index = 0; index < scenario.vectors; ++index) {
        if (index == jump)
            for (int oscillator : turned)
                channel.channel().add_phase_deg(oscillator, turn);
        const TransmitVector tx = transmitter.next();
        const ReceiveVector rx = channel.pass(tx);
        const size_t slot = size_t(index % kHistory);
        for (int s = 0; s < kStreams; ++s) {
            sent[slot][size_t(s)] = uint16_t(tx.label[size_t(s)]);
            received[slot][size_t(s)] = {rx.i[size_t(s)], rx.q[size_t(s)]};
        }
        const auto phases = channel.loop_phases();
        truth[slot] = {phases[0], phases[1], phases[2]};
        if (index < lead)
            continue;
        if (index == lead)
            processor.pair();

        const LinkSymbols a{ComplexValue{rx.i[0], rx.q[0]}, ComplexValue{rx.i[1], rx.q[1]}};
        const LinkSymbols b{ComplexValue{rx.i[2], rx.q[2]}, ComplexValue{rx.i[3], rx.q[3]}};
        const auto out = processor.step(a, b);
        const AlignedVector& vector = processor.last_vector();
        const int64_t source = lead + vector.index;
        const Acquisition& acquisition = processor.acquisition();
        if (index >= metric_from && index < metric_to)
            std::printf("metric at air %lld (offset %lld): %d %d\n", (long long)index,
                        (long long)(index % loop.frame_length), acquisition.metric(0), acquisition.metric(1));

        // frame sync decisions
        if (acquisition.state() != state) {
            if (acquisition.state() == AcquisitionState::switching) {
                const SyncDecision& decision = acquisition.decision();
                std::printf("sync  at air %lld: %s, peaks %lld %lld, starts %lld %lld (air offsets %lld %lld), "
                            "delays %d %d, switch offset %d\n",
                            (long long)(lead + decision.switch_index), decision.valid ? "valid" : "INVALID",
                            (long long)decision.peak[0], (long long)decision.peak[1], (long long)decision.start[0],
                            (long long)decision.start[1], (long long)((lead + decision.start[0]) % loop.frame_length),
                            (long long)((lead + decision.start[1]) % loop.frame_length), decision.delay[0],
                            decision.delay[1], decision.switch_offset);
            }
            if (acquisition.state() == AcquisitionState::search && state != AcquisitionState::unpaired)
                std::printf("search restarts at air %lld\n", (long long)source);
            state = acquisition.state();
        }

        // decisions at the load offset, with the pilot centre's truth
        auto& queued = processor.acquisition().reports();
        while (reports < queued.size()) {
            const PilotReport& report = queued[reports++];
            const AcquisitionResult& result = acquisition.last_result();
            const int64_t centre = source - vector.offset + 79;
            const size_t c0 = size_t(centre % kHistory), c1 = size_t((centre + 1) % kHistory);
            const size_t before = size_t((centre - 8) % kHistory), after = size_t((centre + 8) % kHistory);
            std::printf("decide frame %lld (air %lld): running %u fault %u disagreed %u, load %d, distance %.1f deg\n",
                        (long long)((source - vector.offset) / loop.frame_length),
                        (long long)(source - vector.offset), (report.word[33] >> 16) & 1, (report.word[33] >> 17) & 1,
                        (report.word[33] >> 18) & 1, int(vector.load), 360.0 * acquisition.last_distance() / 65536.0);
            for (int k = 0; k < 3; ++k) {
                const uint32_t true_phase = middle(truth[c0][size_t(k)], truth[c1][size_t(k)]);
                const double true_step = 360.0 * double(int32_t(truth[after][size_t(k)] - truth[before][size_t(k)])) *
                                         0x1.0p-32;
                std::printf("       %s: pilots %8.2f deg, error %8.2f deg, step %8.3f deg/16, true %8.3f%s\n",
                            k == 0 ? "d " : k == 1 ? "t0" : "t1", degrees16(result.phase[size_t(k)]),
                            degrees16(int32_t(result.phase[size_t(k)]) - int32_t(true_phase >> 16)),
                            360.0 * result.step[size_t(k)] / 65536.0, true_step,
                            (report.word[33] >> 16) & 1
                                ? (", loop at 80 " + std::to_string(degrees16(k == 0 ? report.word[32]
                                                                                   : k == 1 ? report.word[32] >> 16
                                                                                            : report.word[33])))
                                      .c_str()
                                : "");
            }
        }
        if (vector.load) {
            starts.emplace_back(receiver.block(), source - vector.offset);
            std::printf("LOAD  at air %lld, frame %lld, block %lld, epoch %d\n", (long long)source,
                        (long long)(source / loop.frame_length), (long long)receiver.block(), vector.epoch);
            current = FrameTrace();
            current.air = source - vector.offset;
            whole_i = {};
            whole_q = {};
        }
        if (receiver.run_breaks() != breaks) {
            breaks = receiver.run_breaks();
            std::printf("BREAK at air %lld (frame start of frame %lld), block %lld\n", (long long)source,
                        (long long)(source / loop.frame_length), (long long)receiver.trace().block);
        }

        // loop errors and the pilot check's windows
        const ReceiverTrace& trace = receiver.trace();
        if (trace.in_loop) {
            const size_t from = size_t(source % kHistory);
            if (trace.offset == 0) {
                current = FrameTrace();
                current.air = source;
                whole_i = {};
                whole_q = {};
            }
            if (trace.offset % loop.subblock_length == loop.subblock_length / 2) {
                std::array<double, 3> error;
                for (int k = 0; k < 3; ++k)
                    error[size_t(k)] = wrap_degrees(trace.phases[size_t(k)] - truth[from][size_t(k)]);
                current.centre.push_back(error);
                if (detail && in_range(source)) {
                    Subblock& entry = subblocks[source / loop.subblock_length];
                    entry.tentative = error;
                    entry.training = receiver.estimator().training();
                    entry.tentative_seen = true;
                }
            }
            const int pilot_first = AirFrame::kPreambleLength;
            const int close = loop.frame_length - 2 * loop.subblock_length;
            if (trace.offset >= pilot_first && trace.offset % loop.subblock_length == 0 && trace.offset <= close) {
                for (int s = 0; s < kStreams; ++s) {
                    const ComplexValue total = correlate(trace.tentative.y[size_t(s)], trace.tentative.level[size_t(s)]);
                    whole_i[size_t(s >> 1)] += total.i;
                    whole_q[size_t(s >> 1)] += total.q;
                }
                const int window = receiver.pilot_check().window_length();
                const int pilot = (trace.offset - pilot_first) / loop.subblock_length;
                if (pilot % window == window - 1 && current.windows < 4) {
                    for (int b2 = 0; b2 < 2; ++b2) {
                        current.window_angle[size_t(current.windows)][size_t(b2)] =
                            angle_degrees(double(whole_i[size_t(b2)]), double(whole_q[size_t(b2)]));
                        current.window_limit[size_t(current.windows)][size_t(b2)] =
                            double(std::llabs(whole_q[size_t(b2)])) * double(int64_t(1) << shift) /
                            double(std::max<int64_t>(1, whole_i[size_t(b2)]));
                    }
                    ++current.windows;
                    whole_i = {};
                    whole_q = {};
                }
                if (trace.offset == close && in_range(current.air)) {
                    const PilotCheck& check = receiver.pilot_check();
                    // errors over the frame by quarter
                    std::array<std::array<double, 3>, 4> worst{};
                    for (size_t k = 0; k < current.centre.size(); ++k)
                        for (int angle = 0; angle < 3; ++angle) {
                            auto& slot_worst = worst[std::min<size_t>(3, k * 4 / 128)][size_t(angle)];
                            if (std::fabs(current.centre[k][size_t(angle)]) > std::fabs(slot_worst))
                                slot_worst = current.centre[k][size_t(angle)];
                        }
                    std::printf("frame %lld (air %lld): check fault %d settled %d steady %d, break next %d, "
                                "loop settled %d\n",
                                (long long)(current.air / loop.frame_length), (long long)current.air,
                                int(check.result_fault()), int(check.result_settled()), int(check.result_steady()),
                                int(check.break_pending()), int(check.settled()));
                    for (int w = 0; w < current.windows; ++w)
                        std::printf("   window %d: angle %7.3f %7.3f deg, |Im|2^s/Re %6.2f %6.2f; worst loop error "
                                    "d %7.2f t0 %7.2f t1 %7.2f\n",
                                    w, current.window_angle[size_t(w)][0], current.window_angle[size_t(w)][1],
                                    current.window_limit[size_t(w)][0], current.window_limit[size_t(w)][1],
                                    worst[size_t(w)][0], worst[size_t(w)][1], worst[size_t(w)][2]);
                    const PilotSums& sums = check.closed();
                    for (int b2 = 0; b2 < 2; ++b2) {
                        const auto& far = sums.far[size_t(b2)];
                        const auto& near = sums.near[size_t(b2)];
                        std::printf("   antenna %d: far %7.2f deg (coherence %.2f), near %7.2f deg (coherence %.2f)\n",
                                    b2, angle_degrees(double(far.i), double(far.q)),
                                    double(far.i) / double(std::max<int64_t>(1, far.magnitude)),
                                    angle_degrees(double(near.i), double(near.q)),
                                    double(near.i) / double(std::max<int64_t>(1, near.magnitude)));
                    }
                }
            }
        }

        if (!out)
            continue;
        if (blocks.size() <= size_t(out->block))
            blocks.resize(size_t(out->block) + 1);
        BlockCount& count = blocks[size_t(out->block)];
        if (!out->valid) {
            ++count.invalid;
            continue;
        }
        auto origin = starts.end();
        for (auto entry = starts.begin(); entry != starts.end(); ++entry)
            if (entry->first <= out->block)
                origin = entry;
        const int64_t air = origin->second + (out->block - origin->first) * loop.frame_length + out->offset;
        const size_t from = size_t(air % kHistory);
        const auto genie = final_labels(received[from], truth[from], set.w_i, set.w_q, scenario.mode);
        for (int s = 0; s < kStreams; ++s) {
            count.errors += out->label[size_t(s)] != sent[from][size_t(s)];
            count.genie += genie[size_t(s)] != sent[from][size_t(s)];
        }
        count.valid += kStreams;
        count.air = air - out->offset;
        if (detail && in_range(air)) {
            Subblock& entry = subblocks[air / loop.subblock_length];
            entry.valid += kStreams;
            for (int s = 0; s < kStreams; ++s)
                entry.wrong += out->label[size_t(s)] != sent[from][size_t(s)];
            if (out->offset % loop.subblock_length == loop.subblock_length / 2) {
                const Phases smoothed = receiver.smoother().phases(out->block - origin->first, out->offset);
                for (int k = 0; k < 3; ++k)
                    entry.smoothed[size_t(k)] = wrap_degrees(smoothed[size_t(k)] - truth[from][size_t(k)]);
                entry.smoothed_seen = true;
            }
        }
    }

    if (detail) {
        std::printf("sub-blocks (air frame/offset: loop error d t0 t1, smoothed error d t0 t1, valid, wrong)\n");
        for (const auto& [k, entry] : subblocks) {
            std::printf("  %3lld/%4lld:", (long long)(k * loop.subblock_length / loop.frame_length),
                        (long long)(k * loop.subblock_length % loop.frame_length));
            if (entry.tentative_seen)
                std::printf(" loop %7.2f %7.2f %7.2f%s", entry.tentative[0], entry.tentative[1], entry.tentative[2],
                            entry.training ? "t" : " ");
            else
                std::printf(" %30s", "");
            if (entry.smoothed_seen)
                std::printf("  smoothed %7.2f %7.2f %7.2f", entry.smoothed[0], entry.smoothed[1], entry.smoothed[2]);
            else
                std::printf("  %33s", "");
            std::printf("  %4d %3d\n", entry.valid, entry.wrong);
        }
    }

    std::printf("blocks (number: air frame, valid labels, wrong, wrong with true phases, invalid vectors)\n");
    for (size_t k = 0; k < blocks.size(); ++k)
        if (blocks[k].valid > 0 || blocks[k].invalid > 0)
            std::printf("  block %2zu: frame %3lld valid %6lld wrong %5lld genie %4lld invalid %5lld%s\n", k,
                        (long long)(blocks[k].air < 0 ? -1 : blocks[k].air / loop.frame_length),
                        (long long)blocks[k].valid, (long long)blocks[k].errors, (long long)blocks[k].genie,
                        (long long)blocks[k].invalid, blocks[k].errors >= 50 ? "  LOST" : "");
    return 0;
}
