// Signal-quality sums of the final path
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <iterator>
#include <map>
#include <vector>

#include "pnt/controller.hpp"
#include "pnt/processor.hpp"
#include "pnt/quality.hpp"
#include "pnt/receiver.hpp"
#include "test.hpp"

using namespace pnt;

namespace {

using StreamSums = std::array<int64_t, kStreams>;

ChannelConfig channel_config(double snr_db, double wiener_db, uint64_t seed)
{
    ChannelConfig config;
    config.snr_db = snr_db;
    config.seed = seed;
    const double offsets[kOscillators] = {12e3, -7e3, 20e3, -15e3};
    for (int k = 0; k < kOscillators; ++k) {
        config.oscillators[size_t(k)].wiener_db = wiener_db;
        config.oscillators[size_t(k)].frequency_offset_hz = offsets[k];
    }
    return config;
}

// true frequencies of d, t0, t1, as a genie start takes them
Frequencies loop_frequencies(const ChannelConfig& config)
{
    const auto word = [&config](double hz) { return int32_t(std::llround(hz / config.symbol_rate * 0x1.0p32)); };
    const auto& offsets = config.oscillators;
    return {word(offsets[receive_0].frequency_offset_hz - offsets[receive_1].frequency_offset_hz),
            word(offsets[transmit_0].frequency_offset_hz + offsets[receive_1].frequency_offset_hz),
            word(offsets[transmit_1].frequency_offset_hz + offsets[receive_1].frequency_offset_hz)};
}

// Transmitter, channel model and receiver, with the loop started from the
// true phases at the first vector, so block n is air frame n. A mode change
// is committed and handed to the transmitter one frame ahead of its block.
struct QualityRun {
    LoopParameters loop;
    AirFrame frame;
    Channel channel;
    Transmitter transmitter;
    Receiver receiver;
    std::map<int64_t, int> mode_from;   // block -> mode from that block on
    std::map<int, ParameterSet> sets;   // per mode, for the loop frame of the start

    int64_t pushed = 0;
    std::vector<StreamValues> received;
    std::vector<StreamValues> sent;
    std::vector<QualityReport> reports;
    std::vector<int64_t> report_read;   // air index read when each report formed

    // unclipped error power of data symbols against the sent points, per block
    std::map<int64_t, std::array<double, kStreams>> effective;

    QualityRun(const LoopParameters& parameters, const ChannelConfig& config, int mode, uint64_t seed)
        : loop(parameters),
          frame(parameters.frame_length, parameters.subblock_length),
          channel(config),
          transmitter(frame, mode, seed),
          receiver(parameters)
    {
        mode_from[0] = mode;
    }

    int mode_of_block(int64_t block) const { return std::prev(mode_from.upper_bound(block))->second; }

    void push()
    {
        const int offset = int(pushed % loop.frame_length);
        const int64_t block = pushed / loop.frame_length;
        // the transmitter takes a new mode at its next frame start
        if (offset == 1 && mode_from.count(block + 1)) {
            const int next = mode_from.at(block + 1);
            transmitter.set_mode(next);
            EXPECT(receiver.commit(sets.at(next), block + 1) == CommitResult::accepted);
        }

        const TransmitVector tx = transmitter.next();
        const ReceiveVector rx = channel.pass(tx);
        StreamValues x, levels;
        for (int s = 0; s < kStreams; ++s) {
            x[size_t(s)] = {rx.i[size_t(s)], rx.q[size_t(s)]};
            levels[size_t(s)] = {tx.level_i[size_t(s)], tx.level_q[size_t(s)]};
        }
        received.push_back(x);
        sent.push_back(levels);

        // The genie set depends on the channel's phases of the moment, so
        // every mode's set is formed at the start.
        if (pushed == 0) {
            const std::array<uint32_t, 3> start_phases = channel.loop_phases();
            for (const auto& step : mode_from)
                sets[step.second] = genie_parameters(channel, step.second, start_phases);
            EXPECT(receiver.commit(sets.at(mode_of_block(0)), 0) == CommitResult::accepted);
            LoopStart start;
            start.phase = {start_phases[0], start_phases[1], start_phases[2]};
            start.frequency = loop_frequencies(channel.config());
            receiver.start(start);
        }

        receiver.push(x);
        const auto& trace = receiver.final_trace();
        if (trace && !trace->known) {
            const int64_t air = trace->block * loop.frame_length + trace->offset;
            auto& power = effective[trace->block];
            for (int s = 0; s < kStreams; ++s) {
                const ComplexValue e = error_of(trace->values.y[size_t(s)], sent[size_t(air)][size_t(s)]);
                power[size_t(s)] += double(e.i) * e.i + double(e.q) * e.q;
            }
        }
        if (const auto report = receiver.take_quality_report()) {
            reports.push_back(*report);
            report_read.push_back(pushed - loop.buffer_delay());
        }
        ++pushed;
    }

    void run_frames(int frames)
    {
        while (pushed < int64_t(frames) * loop.frame_length)
            push();
    }

    int64_t data_count() const { return frame.data_symbols(); }
    int64_t known_count() const { return loop.frame_length - AirFrame::kShortLength - frame.data_symbols(); }
};

double mean_figure(const std::array<uint32_t, kStreams>& sums, int64_t count, int mode)
{
    double total = 0.0;
    for (uint32_t sum : sums)
        total += quality_snr_db(sum, count, mode);
    return total / kStreams;
}

// The datapath's steps written out once more for one vector and stream:
// receive rotators on antenna 0, the equalizer, the transmit rotator.
ComplexValue slicer_input(const StreamValues& x, const Phases& phases, const ParameterSet& set, int stream)
{
    StreamValues z = x;
    for (int r = 0; r < 2; ++r)
        z[size_t(r)] = rotate(x[size_t(r)], derot(phases[kPhaseD]), kSampleWidth);
    const EqualizerOutput equalized = equalize(set.w_i, set.w_q, z);
    return rotate(equalized.u[size_t(stream)], derot(phases[size_t(kPhaseT0 + (stream >> 1))]), kEqualizedWidth);
}

}  // namespace

// Hand-worked terms: a plain error, each part at and past the clip on both
// signs, and both parts clipped, which is the largest term
PNT_TEST(quality_term_clips_each_part)
{
    EXPECT_EQ(quality_term(300, -100, 1, -1), 44u * 44u + 156u * 156u);
    EXPECT_EQ(quality_term(768, -1280, 3, -5), 0u);

    EXPECT_EQ(quality_term(-257, 0, -3, 1), 511u * 511u + 256u * 256u);
    EXPECT_EQ(quality_term(-256, 0, -3, 1), 511u * 511u + 256u * 256u);
    EXPECT_EQ(quality_term(1792 + 512, 1792, 7, 7), 261121u);
    EXPECT_EQ(quality_term(256 - 511, -256, 1, -1), 261121u);
    EXPECT_EQ(quality_term(256 - 600, -256, 1, -1), 261121u);
    EXPECT_EQ(quality_term(10 - 256, -256 + 2000, -1, -1), 100u + 261121u);
    EXPECT_EQ(quality_term(16118, 16128 - 40000, 63, 63), 100u + 261121u);
    EXPECT_EQ(quality_term(16128, 16128 - 511, 63, 63), 261121u);

    EXPECT_EQ(quality_term(65535, -65536, -63, 63), 522242u);
    EXPECT_EQ(quality_term(-65536, 65535, 63, -63), 522242u);
    EXPECT_EQ(quality_term(12032 - 511, 12032 + 511, 47, 47), 522242u);

    // the sums of a product-size frame stay within their words
    const AirFrame product(4096, 32);
    const int64_t known = 4096 - AirFrame::kShortLength - product.data_symbols();
    EXPECT_EQ(product.data_symbols(), 3875);
    EXPECT_EQ(known, 157);
    EXPECT(int64_t(product.data_symbols()) * 522242 < (int64_t(1) << 31));
    EXPECT(known * 522242 < (int64_t(1) << 27));
}

PNT_TEST(quality_words_follow_the_register_order)
{
    QualityReport report;
    report.block = 0x1A5;
    report.mode = 7;
    report.valid = true;
    report.data_sum = {2023687750u, 0x01020304u, 0u, 0xFFFFFFFFu};
    report.known_sum = {81991994u, 0x0A0B0C0Du, 1u, 0x80000000u};
    const std::array<uint32_t, kQualityWords> expected = {0x000107A5u, 2023687750u, 81991994u, 0x01020304u, 0x0A0B0C0Du,
                                                          0u,          1u,          0xFFFFFFFFu, 0x80000000u};
    EXPECT(quality_words(report) == expected);

    report.block = 0x300;
    report.mode = 4;
    report.valid = false;
    EXPECT_EQ(quality_words(report)[0], 0x00000400u);
    report.block = 255;
    report.mode = 1;
    EXPECT_EQ(quality_words(report)[0], 0x000001FFu);
}

// Every report against sums formed here from the received vectors, the
// smoother's phases, the block's set and the frame layout, in 4-QAM below
// its operating point, where parts clip often, and in 2048-QAM
PNT_TEST(quality_report_matches_a_plain_recomputation)
{
    struct Case {
        int mode;
        double snr_db;
        int64_t least_clipped;
    };
    for (const Case& scenario : {Case{1, 6.0, 1}, Case{7, 40.4, 0}}) {
        QualityRun run(LoopParameters{}, channel_config(scenario.snr_db, -110.0, 31), scenario.mode, 5);
        const int64_t delay = run.loop.buffer_delay();
        const int length = run.loop.frame_length;
        std::map<int64_t, StreamSums> data, known;
        int64_t clipped = 0;

        for (int n = 0; n < 8 * length; ++n) {
            run.push();
            const int64_t air = run.pushed - 1 - delay;
            const int64_t block = air / length;
            const int offset = int(air % length);
            if (air < 0 || block == 0 || offset < AirFrame::kShortLength)
                continue;

            const Phases phases = run.receiver.smoother().phases(block, offset);
            const ParameterSet& set = run.sets.at(scenario.mode);
            const bool is_known = run.frame.known(offset);
            for (int s = 0; s < kStreams; ++s) {
                const ComplexValue y = slicer_input(run.received[size_t(air)], phases, set, s);
                ComplexValue point = slice(y, scenario.mode).level;
                if (is_known) {
                    bool i_negative = false, q_negative = false;
                    run.frame.known_signs(s, offset, i_negative, q_negative);
                    const int level = mode_of(scenario.mode).known_level;
                    point = {i_negative ? -level : level, q_negative ? -level : level};
                }
                int64_t term = 0;
                for (const int64_t error : {int64_t(y.i) - 256 * point.i, int64_t(y.q) - 256 * point.q}) {
                    const int64_t kept = std::max<int64_t>(-511, std::min<int64_t>(511, error));
                    clipped += kept != error;
                    term += kept * kept;
                }
                (is_known ? known : data)[block][size_t(s)] += term;
            }
        }

        EXPECT_EQ(run.receiver.run_breaks(), 0);
        EXPECT_EQ(int64_t(run.reports.size()), (8 * length - delay) / length - 1);
        for (size_t k = 0; k < run.reports.size(); ++k) {
            const QualityReport& report = run.reports[k];
            EXPECT_EQ(report.block, int64_t(k) + 1);
            EXPECT_EQ(report.mode, scenario.mode);
            EXPECT(report.valid);
            EXPECT_EQ(run.report_read[k], (report.block + 1) * length - 1);
            for (int s = 0; s < kStreams; ++s) {
                EXPECT_EQ(int64_t(report.data_sum[size_t(s)]), data[report.block][size_t(s)]);
                EXPECT_EQ(int64_t(report.known_sum[size_t(s)]), known[report.block][size_t(s)]);
            }
        }
        std::printf("  %d-QAM at %.1f dB: %zu reports, %lld parts clipped, data figure %.2f dB, known %.2f dB\n",
                    mode_of(scenario.mode).points, scenario.snr_db, run.reports.size(), (long long)clipped,
                    mean_figure(run.reports.back().data_sum, run.data_count(), scenario.mode),
                    mean_figure(run.reports.back().known_sum, run.known_count(), scenario.mode));
        EXPECT(clipped >= scenario.least_clipped);
    }
}

// A loop stop and a reload cut the frames still in the buffer short: they
// give no report, and the report held before stays held
PNT_TEST(quality_report_needs_a_whole_frame)
{
    const LoopParameters loop;
    const int64_t delay = loop.buffer_delay();
    const int length = loop.frame_length;

    QualityRun stopped(loop, channel_config(31.4, -97.0, 32), 4, 6);
    while (stopped.pushed < 2 * length + 500 + delay)
        stopped.push();
    EXPECT_EQ(stopped.reports.size(), size_t(1));
    EXPECT_EQ(stopped.receiver.quality_reports(), 1);
    stopped.receiver.stop();
    while (stopped.pushed < 6 * length)
        stopped.push();
    EXPECT_EQ(stopped.reports.size(), size_t(1));
    EXPECT_EQ(stopped.receiver.quality_reports(), 1);
    EXPECT(stopped.receiver.quality_report().has_value());
    EXPECT_EQ(stopped.receiver.quality_report()->block, 1);
    EXPECT(!stopped.receiver.take_quality_report());

    // restarted at a frame start: its first frame has no smoothed phases, the next one reports
    LoopStart start;
    start.phase = stopped.channel.loop_phases();
    start.frequency = loop_frequencies(stopped.channel.config());
    stopped.receiver.start(start);
    const int64_t restart_block = stopped.receiver.block();
    while (stopped.pushed < 8 * length + delay)
        stopped.push();
    EXPECT_EQ(stopped.reports.size(), size_t(2));
    EXPECT_EQ(stopped.reports.back().block, restart_block + 1);

    // a reload while block 3 is being read
    QualityRun reloaded(loop, channel_config(31.4, -97.0, 33), 4, 7);
    while (reloaded.pushed < 3 * length + 704 + delay)
        reloaded.push();
    EXPECT_EQ(reloaded.reports.size(), size_t(2));
    LoopStart reload;
    reload.frame_offset = reloaded.receiver.frame_offset();
    reload.phase = reloaded.receiver.trace().phases;
    reload.frequency = loop_frequencies(reloaded.channel.config());
    reloaded.receiver.start(reload);
    while (reloaded.pushed < 4 * length - 1 + delay)
        reloaded.push();
    EXPECT_EQ(reloaded.reports.size(), size_t(2));
    EXPECT_EQ(reloaded.receiver.quality_report()->block, 2);
}

// After a datapath reset the model is a new instance. It holds no report,
// and a loop started inside a frame, as acquisition starts it, reports its
// first whole frame only.
PNT_TEST(quality_report_after_a_reset)
{
    const LoopParameters loop;
    const int length = loop.frame_length;
    ChannelConfig config = channel_config(25.0, -100.0, 34);
    Channel channel(config);
    AirFrame frame(length, loop.subblock_length);
    Transmitter transmitter(frame, 2, 8);
    Receiver receiver(loop);
    EXPECT(!receiver.quality_report());
    EXPECT(!receiver.take_quality_report());
    EXPECT_EQ(receiver.quality_reports(), 0);

    std::vector<QualityReport> reports;
    std::vector<int64_t> formed;
    for (int64_t n = 0; n < 4 * length + loop.buffer_delay(); ++n) {
        const ReceiveVector rx = channel.pass(transmitter.next());
        if (n == 128) {
            EXPECT(receiver.commit(genie_parameters(channel, 2, channel.loop_phases()), 0) == CommitResult::accepted);
            LoopStart start;
            start.frame_offset = 128;
            start.phase = channel.loop_phases();
            start.frequency = loop_frequencies(config);
            receiver.start(start);
        }
        receiver.push(rx);
        if (const auto report = receiver.take_quality_report()) {
            reports.push_back(*report);
            formed.push_back(n - loop.buffer_delay());
        }
    }
    EXPECT_EQ(reports.size(), size_t(3));
    EXPECT_EQ(reports.front().block, 1);
    EXPECT_EQ(formed.front(), 2 * length - 1);

    // the processor after its reset, started by acquisition at product size
    const LoopParameters product;
    AcquisitionParameters acquisition;
    ReceiveProcessor processor(product, acquisition);
    Channel air(channel_config(25.0, -100.0, 35));
    Transmitter sender(AirFrame(), 2, 9);
    EXPECT(processor.commit(genie_parameters(air, 2, {0, 0, 0}), 0) == CommitResult::accepted);
    const auto link = [](const ReceiveVector& v, int l) {
        return LinkSymbols{ComplexValue{v.i[size_t(2 * l)], v.q[size_t(2 * l)]},
                           ComplexValue{v.i[size_t(2 * l + 1)], v.q[size_t(2 * l + 1)]}};
    };
    std::vector<QualityReport> taken;
    int64_t start_block = -1;
    for (int64_t n = 0; n < 7 * 4096; ++n) {
        const ReceiveVector rx = air.pass(sender.next());
        if (n == 1000)
            processor.pair();
        if (n < 1000)
            continue;
        processor.step(link(rx, 0), link(rx, 1));
        if (processor.last_vector().load && start_block < 0)
            start_block = processor.receiver().block();
        if (const auto report = processor.take_quality_report())
            taken.push_back(*report);
    }
    EXPECT_EQ(processor.acquisition().loads(), 1);
    EXPECT(taken.size() >= 2);
    EXPECT_EQ(taken.front().block, start_block + 1);
    EXPECT_EQ(taken.back().block, processor.receiver().quality_report()->block);
    for (const QualityReport& report : taken)
        EXPECT(report.valid && report.mode == 2);
}

// The first report after a step from 256-QAM to 1024-QAM at the same Es/N0
// reads the known figure of the frames before, because the preamble that the
// final path equalizes with the old set is left out of the sums.
PNT_TEST(quality_known_figure_holds_across_a_mode_step_up)
{
    QualityRun run(LoopParameters{}, channel_config(37.5, -110.0, 36), 4, 10);
    run.mode_from[5] = 5;
    run.run_frames(9);

    const QualityReport* before = nullptr;
    const QualityReport* after = nullptr;
    for (const QualityReport& report : run.reports) {
        if (report.block == 4)
            before = &report;
        if (report.block == 5)
            after = &report;
    }
    EXPECT(before && after);
    EXPECT_EQ(before->mode, 4);
    EXPECT_EQ(after->mode, 5);

    // spread of the mean of four streams' figures, each over count symbols
    const int64_t count = run.known_count();
    const double spread = 10.0 / std::log(10.0) / std::sqrt(double(count)) / 2.0;
    const double known_before = mean_figure(before->known_sum, count, 4);
    const double known_after = mean_figure(after->known_sum, count, 5);
    const double data_after = mean_figure(after->data_sum, run.data_count(), 5);
    std::printf("  known figure %.2f dB before the step, %.2f dB after (spread %.2f dB), data after %.2f dB\n",
                known_before, known_after, spread, data_after);
    EXPECT_AT_MOST(std::fabs(known_after - known_before), 3.0 * std::sqrt(2.0) * spread);
    EXPECT_AT_MOST(std::fabs(data_after - 37.5), 1.0);
}

// The data figure against the effective figure, the same final path's
// unclipped error against the points sent. A decision is the nearest point
// and the clip only shrinks an error, so the data sum never exceeds the
// effective one, and near and above the operating point they agree.
PNT_TEST(quality_data_figure_tracks_the_effective_figure)
{
    struct Case {
        int mode;
        double wiener_db;
        double snr_db;
        double tolerance_db;   // negative: the data figure may read high without limit
    };
    for (const Case& scenario : {Case{4, -97.0, 31.4, 0.1}, Case{4, -97.0, 37.4, 0.1}, Case{7, -106.0, 40.4, 0.1},
                                 Case{2, -84.0, 13.0, -1.0}}) {
        QualityRun run(LoopParameters{}, channel_config(scenario.snr_db, scenario.wiener_db, 37), scenario.mode, 11);
        run.run_frames(8);
        EXPECT(run.reports.size() >= 4);
        double worst = 0.0;
        for (const QualityReport& report : run.reports) {
            const auto& power = run.effective.at(report.block);
            for (int s = 0; s < kStreams; ++s) {
                EXPECT(double(report.data_sum[size_t(s)]) <= power[size_t(s)]);
                const double effective = 10.0 * std::log10(double(mode_of(scenario.mode).energy) * 65536.0 *
                                                           double(run.data_count()) / power[size_t(s)]);
                const double difference = quality_snr_db(report.data_sum[size_t(s)], run.data_count(), scenario.mode) -
                                          effective;
                worst = std::max(worst, difference);
                if (scenario.tolerance_db >= 0.0)
                    EXPECT_AT_MOST(difference, scenario.tolerance_db);
            }
        }
        std::printf("  %d-QAM at %.1f dB, %.0f dB rad^2/Hz: data figure at most %.3f dB above the effective one\n",
                    mode_of(scenario.mode).points, scenario.snr_db, scenario.wiener_db, worst);
    }
}
