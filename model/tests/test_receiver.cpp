#include <algorithm>
#include <cmath>
#include <complex>
#include <deque>
#include <functional>
#include <stdexcept>
#include <vector>

#include "pnt/receiver.hpp"
#include "test.hpp"

using namespace pnt;

namespace {

using Complex = std::complex<double>;
constexpr double kTwoPi = 6.283185307179586;

uint32_t phase_of(double turns)
{
    return uint32_t(uint64_t(int64_t(std::llround((turns - std::floor(turns)) * 4294967296.0))));
}

// Optimum-spacing LoS channel without cross-polar leakage: path (a, b) has
// gain 1/sqrt(2) and the cross paths lag by 90 degrees. Oscillator phases
// are in turns: receive 0, receive 1, transmit 0, transmit 1.
class TestLink {
public:
    TestLink(const AirFrame& frame, uint64_t seed) : frame_(frame), random_(seed) {}

    std::array<double, 4> phase{};
    std::array<double, 4> frequency{};
    double walk = 0.0;    // random-walk step per symbol, turns
    double noise = 0.0;   // LSB per part

    static Complex path(int r, int s)
    {
        if ((r & 1) != (s & 1))
            return 0.0;
        return (r >> 1) == (s >> 1) ? Complex(std::sqrt(0.5), 0.0) : Complex(0.0, std::sqrt(0.5));
    }

    // LSB per level for a mode, keeping the corner well inside 12 bits
    static double amplitude(int mode) { return 1400.0 / double(mode_of(mode).outer_level) / std::sqrt(2.0); }

    static ParameterSet parameters(int mode)
    {
        ParameterSet set;
        set.mode = mode;
        const double scale = 4096.0 * 256.0 / amplitude(mode);
        for (int s = 0; s < kStreams; ++s)
            for (int r = 0; r < kStreams; ++r) {
                const Complex w = std::conj(path(r, s)) * scale;
                set.w_i[size_t(s)][size_t(r)] = int(std::lround(w.real()));
                set.w_q[size_t(s)][size_t(r)] = int(std::lround(w.imag()));
            }
        return set;
    }

    // tracked angles of the next symbol
    Phases loop_phases() const
    {
        return {phase_of(phase[0] - phase[1]), phase_of(phase[2] + phase[1]), phase_of(phase[3] + phase[1])};
    }
    Frequencies loop_frequencies() const
    {
        const auto rate = [](double turns) { return int32_t(std::lround(turns * 4294967296.0)); };
        return {rate(frequency[0] - frequency[1]), rate(frequency[2] + frequency[1]), rate(frequency[3] + frequency[1])};
    }

    // next vector at frame offset `offset`; labels of data symbols go to `labels`
    StreamValues next(int offset, int mode, std::array<uint16_t, kStreams>& labels)
    {
        const KnownVector known = known_vector(frame_, offset);
        Complex level[kStreams];
        const int outer = mode_of(mode).outer_level;
        for (int s = 0; s < kStreams; ++s) {
            if (known.known) {
                const ComplexValue point = known_point(known, s, mode);
                level[s] = Complex(point.i, point.q);
            } else {
                int index_i, index_q;
                do {
                    index_i = int(random_.below(uint32_t(outer + 1)));
                    index_q = int(random_.below(uint32_t(outer + 1)));
                } while (!constellation_point(mode, 2 * index_i - outer, 2 * index_q - outer));
                level[s] = Complex(2 * index_i - outer, 2 * index_q - outer);
                labels[size_t(s)] = label(index_i, index_q);
            }
        }

        StreamValues x;
        for (int r = 0; r < kStreams; ++r) {
            Complex sum = 0.0;
            for (int s = 0; s < kStreams; ++s)
                sum += path(r, s) * std::polar(1.0, kTwoPi * (phase[size_t(r >> 1)] + phase[size_t(2 + (s >> 1))])) *
                       level[s];
            sum = sum * amplitude(mode) + noise * Complex(random_.normal(), random_.normal());
            x[size_t(r)] = {int32_t(std::clamp(std::lround(sum.real()), -2048L, 2047L)),
                            int32_t(std::clamp(std::lround(sum.imag()), -2048L, 2047L))};
        }

        for (int k = 0; k < 4; ++k)
            phase[size_t(k)] += frequency[size_t(k)] + walk * random_.normal();
        return x;
    }

private:
    AirFrame frame_;
    RandomSource random_;
};

LoopParameters short_frames()
{
    LoopParameters parameters;
    parameters.frame_length = 1024;
    parameters.subblock_length = 32;
    parameters.lookahead = 128;
    parameters.update_delay = 64;
    parameters.smooth_allowance = 64;
    return parameters;
}

// Runs the link and the receiver symbol by symbol and checks every output
// against the labels sent buffer_delay() pushes earlier.
struct Harness {
    LoopParameters parameters;
    Receiver receiver;
    TestLink link;
    int64_t pushed = 0;
    std::deque<std::array<uint16_t, kStreams>> sent;
    std::deque<int64_t> sent_frame;
    std::vector<FinalSymbol> outputs;
    std::vector<int64_t> output_frame;   // transmit frame of each output
    std::vector<FinalHeader> headers;
    std::vector<size_t> header_place;    // outputs before each header
    int64_t label_errors = 0;
    double worst_degrees = 0.0;          // loop phase error after `settle`
    int64_t settle = 0;

    Harness(const LoopParameters& p, uint64_t seed) : parameters(p), receiver(p), link(receiver.frame(), seed) {}

    void push(int mode)
    {
        const int offset = int(pushed % parameters.frame_length);
        const Phases truth = link.loop_phases();
        std::array<uint16_t, kStreams> labels{};
        const StreamValues x = link.next(offset, mode, labels);
        sent.push_back(labels);
        sent_frame.push_back(pushed / parameters.frame_length);

        const std::optional<FinalSymbol> out = receiver.push(x);
        if (receiver.header()) {
            headers.push_back(*receiver.header());
            header_place.push_back(outputs.size());
        }
        if (receiver.trace().in_loop && pushed >= settle)
            for (int a = 0; a < kPhases; ++a) {
                const double error = std::fabs(360.0 * wrap32(int64_t(receiver.trace().phases[size_t(a)]) -
                                                               truth[size_t(a)]) / 4294967296.0);
                worst_degrees = std::max(worst_degrees, error);
            }

        if (int64_t(sent.size()) > parameters.buffer_delay()) {
            const auto expected = sent.front();
            const int64_t frame = sent_frame.front();
            sent.pop_front();
            sent_frame.pop_front();
            if (out) {
                outputs.push_back(*out);
                output_frame.push_back(frame);
                if (out->valid && out->label != expected)
                    ++label_errors;
            }
        }
        ++pushed;
    }

    void start_at_next_symbol()
    {
        LoopStart start;
        start.frame_offset = int(pushed % parameters.frame_length);
        start.phase = link.loop_phases();
        start.frequency = link.loop_frequencies();
        receiver.start(start);
    }

    // valid outputs per transmit frame
    std::vector<int> valid_per_frame(int frames) const
    {
        std::vector<int> count(size_t(frames), 0);
        for (size_t n = 0; n < outputs.size(); ++n)
            if (outputs[n].valid && output_frame[n] < frames)
                ++count[size_t(output_frame[n])];
        return count;
    }

    // Headers number consecutive blocks, and every output belongs to the
    // block of the last header before it
    bool headers_lead_their_blocks() const
    {
        if (headers.empty())
            return false;
        for (size_t k = 1; k < headers.size(); ++k)
            if (headers[k].block != headers[k - 1].block + 1)
                return false;
        size_t header = 0;
        for (size_t n = 0; n < outputs.size(); ++n) {
            while (header + 1 < headers.size() && header_place[header + 1] <= n)
                ++header;
            if (header_place[header] > n || headers[header].block != outputs[n].block)
                return false;
        }
        return true;
    }
};

int data_symbols(const LoopParameters& parameters)
{
    return AirFrame(parameters.frame_length, parameters.subblock_length).data_symbols();
}

}  // namespace

// 256-QAM with phase noise on every oscillator, a receive frequency offset
// and a common rotation of all paths from equal transmit offsets.
PNT_TEST(receiver_tracks_phase_noise_and_common_rotation)
{
    const LoopParameters parameters = short_frames();
    Harness run(parameters, 51);
    run.link.frequency = {2e-6, -1e-6, 5e-6, 5e-6};
    run.link.walk = 2e-5;
    run.link.noise = 2.0;
    run.settle = 2 * parameters.frame_length;
    EXPECT(run.receiver.commit(TestLink::parameters(4), 0) == CommitResult::accepted);

    run.start_at_next_symbol();
    const int frames = 10;
    for (int n = 0; n < frames * parameters.frame_length; ++n)
        run.push(4);

    EXPECT_EQ(run.label_errors, 0);
    EXPECT_AT_MOST(run.worst_degrees, 2.0);

    // frame 0 holds the loop start, so it leaves invalid
    const std::vector<int> valid = run.valid_per_frame(frames);
    EXPECT_EQ(valid[0], 0);
    const int complete = int((frames * int64_t(parameters.frame_length) - parameters.buffer_delay()) /
                             parameters.frame_length);
    for (int f = 1; f < complete; ++f)
        EXPECT_EQ(valid[size_t(f)], data_symbols(parameters));

    // frame start on the first data symbol of every valid frame only
    for (const FinalSymbol& out : run.outputs)
        EXPECT_EQ(out.frame_start, out.valid && out.offset == 97);
}

// A 10 degree step on transmit oscillator 1 and a 800 Hz frequency step on
// receive oscillator 0: the loop settles again without a symbol error.
PNT_TEST(receiver_recovers_from_phase_and_frequency_steps)
{
    const LoopParameters parameters = short_frames();
    Harness run(parameters, 52);
    run.link.noise = 1.0;
    run.settle = 9000;
    EXPECT(run.receiver.commit(TestLink::parameters(2), 0) == CommitResult::accepted);
    run.start_at_next_symbol();

    for (int n = 0; n < 12 * parameters.frame_length; ++n) {
        if (n == 3000)
            run.link.phase[3] += 10.0 / 360.0;
        if (n == 6000)
            run.link.frequency[0] = 1e-5;
        run.push(2);
    }
    EXPECT_EQ(run.label_errors, 0);
    EXPECT_AT_MOST(run.worst_degrees, 1.0);
}

// Sets committed for three consecutive blocks are applied by both paths to
// exactly their own blocks, and a fifth set is refused while four are held.
PNT_TEST(receiver_parameter_sets_follow_their_blocks)
{
    const LoopParameters parameters = short_frames();
    Harness run(parameters, 53);
    run.link.noise = 0.5;
    EXPECT(run.receiver.commit(TestLink::parameters(2), 0) == CommitResult::accepted);
    run.start_at_next_symbol();

    const auto mode_of_frame = [](int64_t frame) { return frame < 3 ? 2 : frame == 3 ? 4 : frame == 4 ? 6 : 3; };
    const int frames = 9;
    for (int n = 0; n < frames * parameters.frame_length; ++n) {
        if (n == parameters.frame_length + 10) {
            EXPECT(run.receiver.commit(TestLink::parameters(4), 1) == CommitResult::late);
            EXPECT(run.receiver.commit(TestLink::parameters(4), 3) == CommitResult::accepted);
            EXPECT(run.receiver.commit(TestLink::parameters(6), 4) == CommitResult::accepted);
            EXPECT(run.receiver.commit(TestLink::parameters(3), 5) == CommitResult::accepted);
            EXPECT(run.receiver.commit(TestLink::parameters(1), 6) == CommitResult::busy);
            EXPECT(run.receiver.queue().busy());
        }
        run.push(mode_of_frame(run.pushed / parameters.frame_length));
    }

    EXPECT_EQ(run.label_errors, 0);
    const std::vector<int> valid = run.valid_per_frame(frames);
    for (int f = 1; f < 7; ++f)
        EXPECT_EQ(valid[size_t(f)], data_symbols(parameters));
    // the final path has passed block 5, so only its set is left
    EXPECT_EQ(run.receiver.queue().size(), 1);
    EXPECT_EQ(run.receiver.queue().tag(0), 5);
}

// A link loss in mid-frame: nothing buffered before it leaves valid, the
// restarted loop's first frame is invalid and the next one is correct.
PNT_TEST(receiver_invalidates_across_a_restart)
{
    const LoopParameters parameters = short_frames();
    Harness run(parameters, 54);
    run.link.frequency = {1e-6, 0.0, -2e-6, 3e-6};
    run.link.noise = 1.0;
    EXPECT(run.receiver.commit(TestLink::parameters(3), 0) == CommitResult::accepted);
    run.start_at_next_symbol();

    const int64_t loss = 4 * parameters.frame_length + 300;
    while (run.pushed < loss)
        run.push(3);
    const size_t before_loss = run.outputs.size();
    run.receiver.stop();
    EXPECT_EQ(run.receiver.earliest_tag(), 5);

    // link back, loop idle while acquisition runs, restart at a frame start
    while (run.pushed < 6 * parameters.frame_length)
        run.push(3);
    run.start_at_next_symbol();
    EXPECT_EQ(run.receiver.block(), 5);
    while (run.pushed < 11 * parameters.frame_length)
        run.push(3);

    EXPECT_EQ(run.label_errors, 0);
    for (size_t n = before_loss; n < run.outputs.size(); ++n)
        if (run.output_frame[n] < 7)
            EXPECT(!run.outputs[n].valid);
    const std::vector<int> valid = run.valid_per_frame(11);
    EXPECT_EQ(valid[1], data_symbols(parameters));
    EXPECT_EQ(valid[7], data_symbols(parameters));
    EXPECT_EQ(valid[8], data_symbols(parameters));

    // blocks 3 and 4 are read after the loss and still get their headers
    EXPECT(run.headers_lead_their_blocks());
    EXPECT_EQ(run.headers.front().block, 0);
    EXPECT_EQ(run.headers.back().block, 8);
}

// One header per block, with the mode of the block's set, ahead of the
// block's first data symbol
PNT_TEST(receiver_headers_lead_their_blocks)
{
    const LoopParameters parameters = short_frames();
    Harness run(parameters, 56);
    run.link.noise = 0.5;
    EXPECT(run.receiver.commit(TestLink::parameters(2), 0) == CommitResult::accepted);
    run.start_at_next_symbol();
    EXPECT(run.receiver.commit(TestLink::parameters(4), 2) == CommitResult::accepted);
    EXPECT(run.receiver.commit(TestLink::parameters(6), 3) == CommitResult::accepted);

    const auto mode_of_frame = [](int64_t frame) { return frame < 2 ? 2 : frame == 2 ? 4 : 6; };
    const int frames = 7;
    for (int n = 0; n < frames * parameters.frame_length; ++n)
        run.push(mode_of_frame(run.pushed / parameters.frame_length));

    EXPECT_EQ(run.label_errors, 0);
    EXPECT(run.headers_lead_their_blocks());
    const int64_t read = (frames * int64_t(parameters.frame_length) - parameters.buffer_delay() - 65) /
                         parameters.frame_length + 1;
    EXPECT_EQ(int64_t(run.headers.size()), read);
    for (const FinalHeader& header : run.headers)
        EXPECT_EQ(header.mode, mode_of_frame(header.block));
    EXPECT_EQ(header_word(6, 259), (6 << 9) | 3);
}

// A reload by the per-frame check keeps the number of its frame, so block
// numbers go on following the air frames, and its frame leaves invalid
PNT_TEST(receiver_reload_keeps_the_block_number)
{
    const LoopParameters parameters = short_frames();
    Harness run(parameters, 57);
    run.link.noise = 0.5;
    EXPECT(run.receiver.commit(TestLink::parameters(3), 0) == CommitResult::accepted);
    run.start_at_next_symbol();

    while (run.pushed < 2 * parameters.frame_length + 128)
        run.push(3);
    EXPECT_EQ(run.receiver.block(), 2);
    run.start_at_next_symbol();
    EXPECT_EQ(run.receiver.block(), 2);
    EXPECT_EQ(run.receiver.earliest_tag(), 3);
    while (run.pushed < 7 * parameters.frame_length)
        run.push(3);
    EXPECT_EQ(run.receiver.block(), 7);

    EXPECT_EQ(run.label_errors, 0);
    bool follows = true;
    for (size_t n = 0; n < run.outputs.size(); ++n)
        follows = follows && run.outputs[n].block == run.output_frame[n];
    EXPECT(follows);
    EXPECT(run.headers_lead_their_blocks());
    const std::vector<int> valid = run.valid_per_frame(5);
    EXPECT_EQ(valid[1], 0);
    EXPECT_EQ(valid[2], 0);
    EXPECT_EQ(valid[3], data_symbols(parameters));
    EXPECT_EQ(valid[4], data_symbols(parameters));
}

// At a loop stop the sets for blocks not yet reached are dropped and the
// loop cannot start again until a commit is accepted
PNT_TEST(receiver_stop_drops_sets_not_reached)
{
    ParameterQueue queue;
    EXPECT(queue.commit(TestLink::parameters(2), 0, 0, true) == CommitResult::accepted);
    EXPECT(queue.commit(TestLink::parameters(3), 3, 1, false) == CommitResult::accepted);
    EXPECT(queue.commit(TestLink::parameters(4), 5, 1, false) == CommitResult::accepted);
    EXPECT(!queue.dropped());
    EXPECT(queue.stop(2));
    EXPECT(queue.dropped());
    EXPECT_EQ(queue.size(), 1);
    EXPECT_EQ(queue.tag(0), 0);
    EXPECT(queue.commit(TestLink::parameters(5), 2, 3, true) == CommitResult::late);
    EXPECT(queue.dropped());
    EXPECT(queue.commit(TestLink::parameters(5), 3, 3, true) == CommitResult::accepted);
    EXPECT(!queue.dropped());
    EXPECT(!queue.stop(3));
    EXPECT(!queue.dropped());
    EXPECT_EQ(queue.size(), 2);

    // a stop that drops nothing, then a commit for a block after the start block
    EXPECT(queue.commit(TestLink::parameters(6), 6, 3, true) == CommitResult::late);
    EXPECT(queue.dropped());
    EXPECT_EQ(queue.size(), 2);
    EXPECT(queue.commit(TestLink::parameters(6), 4, 4, true) == CommitResult::accepted);
    EXPECT(!queue.dropped());
    EXPECT_EQ(queue.size(), 3);

    // in the receiver: a commit just before the stop is dropped with the rest
    const LoopParameters parameters = short_frames();
    Harness run(parameters, 58);
    EXPECT(run.receiver.commit(TestLink::parameters(3), 0) == CommitResult::accepted);
    run.start_at_next_symbol();
    while (run.pushed < parameters.frame_length + 500)
        run.push(3);
    EXPECT(run.receiver.commit(TestLink::parameters(4), 3) == CommitResult::accepted);
    run.receiver.stop();
    EXPECT(run.receiver.queue().dropped());
    EXPECT_EQ(run.receiver.queue().size(), 1);
    EXPECT_EQ(run.receiver.earliest_tag(), 2);
    while (run.pushed < 3 * parameters.frame_length)
        run.push(3);
    bool refused = false;
    try {
        run.start_at_next_symbol();
    } catch (const std::logic_error&) {
        refused = true;
    }
    EXPECT(refused);
    EXPECT(!run.receiver.running());

    // While stopped, a set for a block after the start block is refused and
    // counts as dropped. The set for the start block clears the flag, and
    // the later set is committed again once the loop runs.
    EXPECT(run.receiver.commit(TestLink::parameters(4), 3) == CommitResult::late);
    EXPECT(run.receiver.queue().dropped());
    EXPECT_EQ(run.receiver.queue().size(), 1);
    EXPECT(run.receiver.commit(TestLink::parameters(3), 2) == CommitResult::accepted);
    EXPECT(!run.receiver.queue().dropped());

    // A later set refused after the start set leaves the flag set, and the
    // start set committed again clears it without a second entry.
    EXPECT(run.receiver.commit(TestLink::parameters(4), 3) == CommitResult::late);
    EXPECT(run.receiver.queue().dropped());
    EXPECT(run.receiver.commit(TestLink::parameters(3), 2) == CommitResult::accepted);
    EXPECT(!run.receiver.queue().dropped());
    EXPECT_EQ(run.receiver.queue().size(), 2);
    run.start_at_next_symbol();
    EXPECT_EQ(run.receiver.block(), 2);
    EXPECT(run.receiver.commit(TestLink::parameters(4), 3) == CommitResult::accepted);
    while (run.pushed < 7 * parameters.frame_length)
        run.push(run.pushed < 4 * parameters.frame_length ? 3 : 4);
    EXPECT_EQ(run.label_errors, 0);
    const std::vector<int> valid = run.valid_per_frame(6);
    EXPECT_EQ(valid[4], data_symbols(parameters));
}

// While the loop is stopped a set for the start block replaces the one held
// for it, even in a full queue. While it runs, a second set for one block is
// late.
PNT_TEST(queue_start_set_committed_again)
{
    ParameterQueue queue;
    EXPECT(queue.commit(TestLink::parameters(2), 4, 4, true) == CommitResult::accepted);
    EXPECT(queue.commit(TestLink::parameters(3), 5, 4, true) == CommitResult::late);
    EXPECT(queue.dropped());
    EXPECT(queue.commit(TestLink::parameters(4), 4, 4, true) == CommitResult::accepted);
    EXPECT(!queue.dropped());
    EXPECT_EQ(queue.size(), 1);
    EXPECT_EQ(queue.find(4)->mode, 4);
    EXPECT(queue.commit(TestLink::parameters(5), 4, 4, false) == CommitResult::late);
    EXPECT_EQ(queue.find(4)->mode, 4);

    ParameterQueue full;
    EXPECT(full.commit(TestLink::parameters(2), 0, 0, false) == CommitResult::accepted);
    EXPECT(full.commit(TestLink::parameters(3), 1, 0, false) == CommitResult::accepted);
    EXPECT(full.commit(TestLink::parameters(4), 2, 0, false) == CommitResult::accepted);
    EXPECT(!full.stop(2));
    EXPECT(full.commit(TestLink::parameters(5), 3, 3, true) == CommitResult::accepted);
    EXPECT(full.busy());
    EXPECT(full.commit(TestLink::parameters(6), 4, 3, true) == CommitResult::busy);
    EXPECT(full.commit(TestLink::parameters(6), 3, 3, true) == CommitResult::accepted);
    EXPECT_EQ(full.size(), 4);
    EXPECT_EQ(full.find(3)->mode, 6);
    EXPECT_EQ(full.find(2)->mode, 4);
}

// A loop started at offset 256 of a frame leaves that frame invalid and the
// next one valid.
PNT_TEST(receiver_starts_inside_a_frame)
{
    const LoopParameters parameters = short_frames();
    Harness run(parameters, 55);
    run.link.noise = 1.0;
    EXPECT(run.receiver.commit(TestLink::parameters(4), 0) == CommitResult::accepted);
    while (run.pushed < 256)
        run.push(4);
    run.start_at_next_symbol();
    while (run.pushed < 5 * parameters.frame_length)
        run.push(4);

    EXPECT_EQ(run.label_errors, 0);
    const std::vector<int> valid = run.valid_per_frame(5);
    EXPECT_EQ(valid[0], 0);
    EXPECT_EQ(valid[1], data_symbols(parameters));
    EXPECT_EQ(valid[2], data_symbols(parameters));
}
