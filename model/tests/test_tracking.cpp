// Pilot training, the pilot agreement check and the settling of a new loop
#include <cmath>
#include <cstdio>
#include <vector>

#include "pnt/controller.hpp"
#include "pnt/estimator.hpp"
#include "pnt/pilot_check.hpp"
#include "pnt/processor.hpp"
#include "test.hpp"

using namespace pnt;

namespace {

constexpr double kPi = 3.14159265358979323846;

// Tentative output of one vector whose far part (y - g) is turned by `far`
// and near part (g) by `near` degrees, known signs from `random`
TentativeOutput pilot_output(RandomSource& random, int mode, double far, double near)
{
    const int corner = (1 << mode) - 1;
    const double scale = 8000.0 / corner;
    TentativeOutput out;
    for (int s = 0; s < kStreams; ++s) {
        const int ai = random.below(2) ? corner : -corner;
        const int aq = random.below(2) ? corner : -corner;
        out.level[s] = {ai, aq};
        const std::complex<double> point(ai * scale, aq * scale);
        const auto near_part = point * std::polar(1.0, near * kPi / 180.0);
        const auto far_part = point * std::polar(1.0, far * kPi / 180.0);
        out.g[s] = {int32_t(std::lround(near_part.real())), int32_t(std::lround(near_part.imag()))};
        out.y[s] = {int32_t(std::lround((near_part + far_part).real())),
                    int32_t(std::lround((near_part + far_part).imag()))};
    }
    return out;
}

// One frame of pilots into the check; far and near angles by frame offset
template <typename Angles>
bool run_frame(PilotCheck& check, RandomSource& random, int mode, Angles angles)
{
    bool closed = false;
    for (int offset = 0; offset < 4096; offset += 32) {
        double far = 0.0, near = 0.0;
        angles(offset, far, near);
        closed = check.add(offset, pilot_output(random, mode, far, near), mode) || closed;
    }
    return closed;
}

}  // namespace

PNT_TEST(pilot_check_agrees_with_a_clean_loop)
{
    RandomSource random(11);
    PilotCheck check(4096, 32);
    EXPECT(run_frame(check, random, 2, [](int, double& far, double& near) { far = 2.0; near = -3.0; }));
    EXPECT(check.result_valid());
    EXPECT(!check.result_fault());
    EXPECT(check.result_settled());
    EXPECT(!check.take_break());
}

// A quarter or half turn of t_b turns both parts, one of d the near part
// alone, and every one of them is a fault
PNT_TEST(pilot_check_faults_on_every_multiple_of_a_quarter_turn)
{
    RandomSource random(12);
    for (int turn = 1; turn < 4; ++turn)
        for (int which = 0; which < 3; ++which) {
            PilotCheck check(4096, 32);
            const double t = which == 1 ? 0.0 : 90.0 * turn;
            const double d = which == 0 ? 0.0 : 90.0 * turn;
            run_frame(check, random, 3, [&](int, double& far, double& near) { far = t; near = t + d; });
            EXPECT(check.result_fault());
        }
}

// A loop whose error turns four times per frame agrees at offset 80 of every
// preamble, and only the magnitude test sees it
PNT_TEST(pilot_check_faults_on_a_loop_that_spins_through_the_frame)
{
    RandomSource random(13);
    PilotCheck check(4096, 32);
    run_frame(check, random, 2, [](int offset, double& far, double& near) {
        far = near = 360.0 * 4.0 * (offset - 80) / 4096.0;
    });
    EXPECT(check.result_fault());
    const PilotSums::Part& part = check.closed().far[0];
    EXPECT(4 * part.i <= part.magnitude);
}

// A new loop that is a degree out in one window at 4096-QAM is not settled,
// so the next frame start breaks the run; once settled, only a window that
// is not steady breaks it
PNT_TEST(pilot_check_breaks_the_run_until_the_loop_settles)
{
    RandomSource random(14);
    PilotCheck check(4096, 32);
    run_frame(check, random, 6, [](int offset, double& far, double& near) {
        far = near = offset < 1000 ? 1.0 : 0.0;
    });
    EXPECT(!check.result_fault());
    EXPECT(!check.result_settled());
    EXPECT(check.take_break());
    EXPECT(!check.take_break());

    run_frame(check, random, 6, [](int, double& far, double& near) { far = near = 0.05; });
    EXPECT(check.result_settled());
    EXPECT(check.settled());
    EXPECT(!check.take_break());

    // the same degree later is within the steady limit, four degrees are not
    run_frame(check, random, 6, [](int offset, double& far, double& near) {
        far = near = offset > 3000 ? 0.4 : 0.0;
    });
    EXPECT(!check.take_break());
    run_frame(check, random, 6, [](int offset, double& far, double& near) {
        far = near = offset > 3000 ? 4.0 : 0.0;
    });
    EXPECT(!check.result_fault());
    EXPECT(check.take_break());

    check.restart();
    EXPECT(!check.result_valid());
    EXPECT(!check.settled());
}

// The last window of a frame counts for the next frame too: a loop four
// degrees out at the end of one frame breaks the run at the next two frame
// starts, and a frame that is not yet settled at its end keeps the next
// frame from settling
PNT_TEST(pilot_check_carries_the_last_window_into_the_next_frame)
{
    RandomSource random(15);
    PilotCheck check(4096, 32);
    const auto clean = [](int, double& far, double& near) { far = near = 0.05; };
    const auto late = [](int degrees) {
        return [degrees](int offset, double& far, double& near) { far = near = offset > 3000 ? degrees : 0.05; };
    };
    run_frame(check, random, 6, clean);
    EXPECT(check.settled());
    run_frame(check, random, 6, late(4));
    EXPECT(check.take_break());
    run_frame(check, random, 6, clean);
    EXPECT(!check.result_steady());
    EXPECT(check.take_break());
    run_frame(check, random, 6, clean);
    EXPECT(!check.take_break());

    check.restart();
    run_frame(check, random, 6, late(1));
    EXPECT(!check.result_settled());
    EXPECT(check.take_break());
    run_frame(check, random, 6, clean);
    EXPECT(!check.result_settled());
    EXPECT(check.take_break());
    run_frame(check, random, 6, clean);
    EXPECT(check.result_settled());
    EXPECT(!check.take_break());
}

// The steady limit is atan(1/4) at 4-QAM, where four times the settled limit
// would be 26.6 degrees
PNT_TEST(pilot_check_steady_limit_stops_at_14_degrees)
{
    EXPECT_EQ(steady_shift(1), 2);
    EXPECT_EQ(steady_shift(2), 2);
    EXPECT_EQ(steady_shift(6), 6);
    RandomSource random(16);
    PilotCheck check(4096, 32);
    run_frame(check, random, 1, [](int, double& far, double& near) { far = near = 0.0; });
    EXPECT(check.settled());
    run_frame(check, random, 1, [](int offset, double& far, double& near) {
        far = near = offset < 1000 ? 20.0 : 0.0;
    });
    EXPECT(!check.result_steady());
    EXPECT(check.take_break());
}

// While the loop trains, a data symbol with a large error leaves the sums
// alone; afterwards it enters them
PNT_TEST(estimator_trains_on_known_symbols_only)
{
    LoopParameters parameters;
    Estimator estimator(parameters);
    estimator.load(128, {0, 0, 0}, {0, 0, 0});
    TentativeOutput data;
    for (int s = 0; s < kStreams; ++s) {
        data.level[s] = {3, -1};
        data.g[s] = {700, 300};
        data.error[s] = {200, -150};
        data.y[s] = {968, -406};
    }
    NormalEquations expected;
    for (int n = 128; n < 160; ++n) {
        EXPECT(estimator.training());
        estimator.next_phases();
        if (n == 128)
            expected.add(data);   // the pilot
        estimator.accept(data);
        if (n < 159)
            EXPECT_EQ(estimator.sums().A[0], expected.A[0]);
    }

    // after training the pilot and the data symbol behind it both count
    const int64_t first_after = 128 + 32 * int64_t(parameters.training_subblocks);
    while (estimator.accepted() < first_after + 2) {
        estimator.next_phases();
        estimator.accept(data);
    }
    EXPECT(!estimator.training());
    NormalEquations two;
    two.add(data);
    two.add(data);
    EXPECT_EQ(estimator.sums().A[0], two.A[0]);
}

namespace {

// Outcome of an acquired run as the limit runs make it: pairing at a seeded
// point of a frame, offsets (+F, -F, +F, -F), an optional turn of some
// oscillators at air symbol `jump`
struct AcquiredRun {
    int64_t worst = 0;    // wrong labels marked valid in one block
    int64_t valid_blocks = 0;
    const Acquisition* acquisition = nullptr;
};

AcquiredRun run_acquired(ReceiveProcessor& processor, const LoopParameters& loop, int mode, double snr_db,
                         uint64_t seed, double offset_hz, const std::vector<int>& turned = {}, int64_t jump = -1)
{
    ChannelConfig config;
    config.snr_db = snr_db;
    config.seed = seed;
    for (int k = 0; k < kOscillators; ++k) {
        config.oscillators[size_t(k)].wiener_db = -110.0;
        config.oscillators[size_t(k)].frequency_offset_hz = k % 2 == 0 ? offset_hz : -offset_hz;
    }
    const AirFrame frame(loop.frame_length, loop.subblock_length);
    Transmitter transmitter(frame, mode, seed * 131 + 7);
    Channel channel(config);
    processor.commit(genie_parameters(channel, mode, {0, 0, 0}), 0);

    RandomSource random(seed * 977 + 3);
    const int64_t pairing_air = int64_t(random.below(uint32_t(loop.frame_length)));
    std::vector<std::array<int, kStreams>> sent;
    std::vector<std::pair<int64_t, int64_t>> starts;
    std::vector<int64_t> block_errors, block_valid;
    for (int64_t index = 0; index < 24 * int64_t(loop.frame_length); ++index) {
        if (index == jump)
            for (int oscillator : turned)
                channel.add_phase_deg(oscillator, 90.0);
        const TransmitVector tx = transmitter.next();
        const ReceiveVector rx = channel.pass(tx);
        sent.push_back(tx.label);
        if (index < pairing_air)
            continue;
        if (index == pairing_air)
            processor.pair();
        const auto link = [&](int l) {
            return LinkSymbols{ComplexValue{rx.i[size_t(2 * l)], rx.q[size_t(2 * l)]},
                               ComplexValue{rx.i[size_t(2 * l + 1)], rx.q[size_t(2 * l + 1)]}};
        };
        const auto out = processor.step(link(0), link(1));
        const AlignedVector& vector = processor.last_vector();
        if (vector.load)
            starts.emplace_back(processor.receiver().block(), pairing_air + vector.index - vector.offset);
        if (!out || !out->valid)
            continue;
        auto origin = starts.begin();
        for (auto entry = starts.begin(); entry != starts.end(); ++entry)
            if (entry->first <= out->block)
                origin = entry;
        const int64_t air = origin->second + (out->block - origin->first) * loop.frame_length + out->offset;
        if (block_errors.size() <= size_t(out->block)) {
            block_errors.resize(size_t(out->block) + 1);
            block_valid.resize(size_t(out->block) + 1);
        }
        block_valid[size_t(out->block)] = 1;
        for (int s = 0; s < kStreams; ++s)
            block_errors[size_t(out->block)] += out->label[size_t(s)] != sent[size_t(air)][size_t(s)];
    }
    AcquiredRun run;
    for (int64_t errors : block_errors)
        run.worst = std::max(run.worst, errors);
    for (int64_t valid : block_valid)
        run.valid_blocks += valid;
    run.acquisition = &processor.acquisition();
    return run;
}

}  // namespace

// The loop of release 1.1 (no training) at 16-QAM and 500 kHz sits in a
// false lock that turns four times per frame, which the preamble check
// passes. The pilot agreement check faults on it, and no block with 50 wrong
// labels or more leaves valid.
PNT_TEST(pilot_agreement_catches_a_loop_that_spins_through_the_frame)
{
    LoopParameters loop;
    loop.training_subblocks = 0;
    ReceiveProcessor processor(loop, AcquisitionParameters());
    const AcquiredRun run = run_acquired(processor, loop, 2, 19.0, 134, 500e3);
    std::printf("  spinning loop: %lld disagreeing frames, %lld loads, worst block %lld wrong labels\n",
                (long long)run.acquisition->disagreements(), (long long)run.acquisition->loads(),
                (long long)run.worst);
    EXPECT(run.acquisition->disagreements() >= 1);
    EXPECT(run.worst < 50);
}

// At 4096-QAM and 200 kHz the loop ends the frame after its load 5 degrees
// out in t0. The next preamble pulls it back, but the first data symbols of
// that frame still carry the error, which its own windows average away
// (53 wrong labels when only a frame's own windows count).
PNT_TEST(first_frame_after_an_unsettled_one_stays_invalid)
{
    LoopParameters loop;
    ReceiveProcessor processor(loop, AcquisitionParameters());
    const AcquiredRun run = run_acquired(processor, loop, 6, 43.5, 122, 200e3);
    std::printf("  4096-QAM at 200 kHz: worst block %lld wrong labels, %lld valid blocks\n", (long long)run.worst,
                (long long)run.valid_blocks);
    EXPECT(run.worst < 50);
    EXPECT(run.valid_blocks >= 18);
}

// A quarter turn of d that the loop pulls back by itself: at 256-QAM it is
// still 30 degrees out at the next preamble (679 wrong labels in the frame
// after the one that broke), at 4-QAM it passes within a frame whose whole
// sums turn by only about half of d (1753 wrong labels with a steady limit
// of 26.6 degrees)
PNT_TEST(quarter_turn_pulled_back_by_the_loop_leaves_no_lost_block)
{
    struct Case {
        int mode;
        double snr_db;
        uint64_t seed;
        double offset_hz;
    };
    for (const Case& c : {Case{4, 31.4, 104, 0.0}, Case{1, 11.8, 133, 500e3}}) {
        LoopParameters loop;
        ReceiveProcessor processor(loop, AcquisitionParameters());
        const int64_t jump = 12 * int64_t(loop.frame_length) + int64_t((c.seed * 7919) % uint64_t(loop.frame_length));
        const AcquiredRun run = run_acquired(processor, loop, c.mode, c.snr_db, c.seed, c.offset_hz, {receive_0}, jump);
        std::printf("  quarter turn of d, mode %d: worst block %lld wrong labels, %lld valid blocks\n", c.mode,
                    (long long)run.worst, (long long)run.valid_blocks);
        EXPECT(run.worst < 50);
        EXPECT(run.valid_blocks >= 16);
    }
}

// At 200 kHz the coarse metric of link A is weak, and a late value of the
// window put its peak 10 vectors late, so the true start lay outside the
// fine span and the fine search took its edge candidate. A decision on the
// edge is not taken, and the next search finds the frame exactly (four
// faults and a new search when it was taken).
PNT_TEST(frame_sync_rejects_a_start_on_the_edge_of_its_span)
{
    LoopParameters loop;
    ReceiveProcessor processor(loop, AcquisitionParameters());
    const AcquiredRun run = run_acquired(processor, loop, 4, 31.4, 200, 200e3);
    const Acquisition& acquisition = *run.acquisition;
    std::printf("  256-QAM at 200 kHz: %lld edge rejects, %lld loads, %lld faults, %lld new searches, worst block "
                "%lld\n",
                (long long)acquisition.sync().edge_rejects(), (long long)acquisition.loads(),
                (long long)acquisition.faults(), (long long)acquisition.resyncs(), (long long)run.worst);
    EXPECT(acquisition.sync().edge_rejects() >= 1);
    EXPECT_EQ(acquisition.loads(), 1);
    EXPECT_EQ(acquisition.faults(), 0);
    EXPECT_EQ(acquisition.resyncs(), 0);
    EXPECT(run.worst < 50);
}
