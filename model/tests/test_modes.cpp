// Mode table, the 2048-QAM cross and its known level, against the figures of
// the datapath arithmetic and channel chapters typed in here
#include <cmath>
#include <cstdlib>
#include <set>

#include "pnt/channel.hpp"
#include "pnt/controller.hpp"
#include "pnt/datapath.hpp"
#include "pnt/modes.hpp"
#include "pnt/transmitter.hpp"

#include "test.hpp"

using namespace pnt;

namespace {

struct ModeRow {
    int code;
    int outer;
    int known;
    bool cross;
    int energy;            // level^2
    double known_ratio;    // to two decimals
    int points;
};

const ModeRow kModeTable[] = {
    {0, 0, 0, false, 0, 0.0, 0},
    {1, 1, 1, false, 2, 1.00, 4},
    {2, 3, 3, false, 10, 1.80, 16},
    {3, 7, 7, false, 42, 2.33, 64},
    {4, 15, 15, false, 170, 2.65, 256},
    {5, 31, 31, false, 682, 2.82, 1024},
    {6, 63, 63, false, 2730, 2.91, 4096},
    {7, 47, 39, true, 1322, 2.30, 2048},
};

bool removed_corner(int level_i, int level_q) { return std::abs(level_i) >= 33 && std::abs(level_q) >= 33; }

}  // namespace

PNT_TEST(modes_table_of_the_model)
{
    for (const ModeRow& row : kModeTable) {
        const Mode& mode = mode_of(row.code);
        EXPECT_EQ(mode.outer_level, row.outer);
        EXPECT_EQ(mode.known_level, row.known);
        EXPECT_EQ(mode.cross, row.cross);
        EXPECT_EQ(mode.energy, row.energy);
        EXPECT_EQ(mode.points, row.points);
        EXPECT_EQ(slicer_mode(row.code), row.code != 0);
        if (row.code == 0)
            continue;
        const double ratio = 2.0 * mode.known_level * mode.known_level / mode.energy;
        EXPECT(std::fabs(ratio - row.known_ratio) < 0.005);

        // label indices run from 0 at -O to O at +O, on both axes, also
        // through the slicer's clamp
        EXPECT_EQ(level_index(row.code, -row.outer), 0);
        EXPECT_EQ(level_index(row.code, row.outer), row.outer);
        const SliceResult high = slice({65535, 0}, row.code);
        const SliceResult low = slice({0, -65536}, row.code);
        EXPECT_EQ(high.level.i, row.outer);
        EXPECT_EQ(high.index_i, row.outer);
        EXPECT_EQ(low.level.q, -row.outer);
        EXPECT_EQ(low.index_q, 0);

        // known points at the known level
        KnownVector known;
        known.known = true;
        known.i_negative = {false, true, false, true};
        known.q_negative = {false, false, true, true};
        for (int s = 0; s < kStreams; ++s) {
            const ComplexValue point = known_point(known, s, row.code);
            EXPECT_EQ(point.i, known.i_negative[size_t(s)] ? -row.known : row.known);
            EXPECT_EQ(point.q, known.q_negative[size_t(s)] ? -row.known : row.known);
        }
    }

    // 2048-QAM at 40 levels slices to 41, where code 7 once gave level 0
    const SliceResult forty = slice({10240, 0}, 7);
    EXPECT_EQ(forty.level.i, 41);
    EXPECT_EQ(forty.index_i, 44);
}

PNT_TEST(modes_constellations_give_the_table)
{
    for (const ModeRow& row : kModeTable) {
        if (row.code == 0)
            continue;

        // points and mean energy counted over the constellation
        int points = 0;
        double energy = 0.0;
        for (int level_i = -row.outer; level_i <= row.outer; level_i += 2)
            for (int level_q = -row.outer; level_q <= row.outer; level_q += 2) {
                if (row.cross && removed_corner(level_i, level_q))
                    continue;
                ++points;
                energy += double(level_i * level_i + level_q * level_q);
            }
        EXPECT_EQ(points, row.points);
        EXPECT(std::fabs(energy / points - row.energy) < 1e-9);

        const double ratio = 2.0 * row.known * row.known / row.energy;
        EXPECT(std::fabs(ratio - row.known_ratio) < 0.005);
    }
}

PNT_TEST(modes_cross_from_the_transmitter)
{
    const AirFrame frame(4096, 32);
    Transmitter transmitter(frame, 7, 5);
    std::set<int> labels;
    double energy = 0.0;
    long count = 0;
    int outside_inner = 0;
    for (int k = 0; k < 3 * 4096; ++k) {
        const auto v = transmitter.next();
        EXPECT_EQ(v.mode, 7);
        for (int s = 0; s < kStreams; ++s) {
            const int level_i = v.level_i[s], level_q = v.level_q[s];
            if (v.known) {
                EXPECT_EQ(std::abs(level_i), 39);
                EXPECT_EQ(std::abs(level_q), 39);
                continue;
            }
            EXPECT(std::abs(level_i) <= 47 && (level_i & 1) != 0);
            EXPECT(std::abs(level_q) <= 47 && (level_q & 1) != 0);
            EXPECT(!removed_corner(level_i, level_q));

            const int index_i = (level_i + 47) >> 1, index_q = (level_q + 47) >> 1;
            EXPECT_EQ(v.label[s], index_i << 6 | index_q);
            const bool outside_i = index_i < 8 || index_i > 39, outside_q = index_q < 8 || index_q > 39;
            EXPECT(!(outside_i && outside_q));
            outside_inner += outside_i || outside_q;

            labels.insert(v.label[s]);
            energy += double(level_i * level_i + level_q * level_q);
            ++count;
        }
    }
    EXPECT_EQ(int(labels.size()), 2048);
    EXPECT(*labels.begin() == (0 << 6 | 8));
    EXPECT(*labels.rbegin() == (47 << 6 | 39));
    EXPECT(outside_inner > 0);
    const double ratio = energy / double(count) / 1322.0;
    EXPECT(ratio > 0.97 && ratio < 1.03);
}

// A clean 2048-QAM preamble through a still channel, estimated from the
// orthogonal pilots as He = C / (64 K), returns the channel within 1%
PNT_TEST(modes_cross_preamble_returns_the_channel)
{
    ChannelConfig config;
    config.noise = false;
    for (auto& oscillator : config.oscillators) {
        oscillator.wiener_db = -400.0;
        oscillator.floor_db = -400.0;
        oscillator.frequency_offset_hz = 0.0;
    }
    config.seed = 17;
    Channel channel(config);

    // front-end scale of the channel chapter, 0.4 of full scale at the outer level
    const double scale = 819.2 / 47.0;
    EXPECT(std::fabs(channel.level_scale(7) - scale) < 1e-9);

    const AirFrame frame(4096, 32);
    Transmitter transmitter(frame, 7, 23);
    PilotCorrelator correlator(frame, 7);
    for (int o = 0; o < AirFrame::kPreambleLength; ++o) {
        const auto rx = channel.pass(transmitter.next());
        correlator.add(o, rx.i, rx.q);
    }
    EXPECT(correlator.complete());
    const Matrix4 estimate = correlator.channel();
    const Matrix4 paths = channel.effective_matrix();

    double worst = 0.0;
    for (int r = 0; r < kStreams; ++r) {
        double largest = 0.0;
        for (int s = 0; s < kStreams; ++s)
            largest = std::max(largest, std::abs(paths[r][s]) * scale);
        for (int s = 0; s < kStreams; ++s)
            worst = std::max(worst, std::abs(estimate[r][s] - paths[r][s] * scale) / largest);
    }
    EXPECT_AT_MOST(worst, 0.01);

    // W from that estimate takes every level to 256
    const ParameterSet set = controller_parameters(estimate, 7);
    EXPECT_EQ(set.saturated, 0);
    double largest_error = 0.0;
    for (int s = 0; s < kStreams; ++s)
        for (int t = 0; t < kStreams; ++t) {
            Cplx sum = 0.0;
            for (int r = 0; r < kStreams; ++r)
                sum += Cplx(set.w_i[s][r], set.w_q[s][r]) / 4096.0 * paths[r][t] * scale;
            largest_error = std::max(largest_error, std::abs(sum - (s == t ? 256.0 : 0.0)));
        }
    EXPECT_AT_MOST(largest_error, 2.56);
}
