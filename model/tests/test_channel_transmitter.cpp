// Air frame, known symbols and data of the transmitter
#include <cstdio>
#include <cstdlib>
#include <set>

#include "pnt/transmitter.hpp"

#include "test.hpp"

using namespace pnt;

// PRBS15 stepped as a plain shift register of bits
static std::vector<int> reference_signs(int count)
{
    std::vector<int> reg(15);
    for (int k = 0; k < 15; ++k)
        reg[k] = (0x1ACE >> k) & 1;
    std::vector<int> out;
    for (int n = 0; n < count; ++n) {
        const int b = reg[14] ^ reg[13];
        for (int k = 14; k > 0; --k)
            reg[k] = reg[k - 1];
        reg[0] = b;
        out.push_back(b);
    }
    return out;
}

PNT_TEST(channel_sign_sequence)
{
    const auto& c = AirFrame::sign_sequence();
    const auto expected = reference_signs(int(c.size()));
    int differ = 0;
    for (size_t n = 0; n < c.size(); ++n)
        differ += c[n] != expected[n];
    EXPECT(differ == 0);

    // roughly balanced, as a maximal-length sequence is
    int ones = 0;
    for (auto bit : c)
        ones += bit;
    EXPECT(ones > int(c.size()) * 45 / 100 && ones < int(c.size()) * 55 / 100);
}

PNT_TEST(channel_frame_layout)
{
    const AirFrame frame(4096, 32);
    EXPECT(frame.data_symbols() == 3875);
    EXPECT(frame.kind(0) == SymbolKind::short_sequence);
    EXPECT(frame.kind(63) == SymbolKind::short_sequence);
    EXPECT(frame.kind(64) == SymbolKind::orthogonal_pilot);
    EXPECT(frame.kind(95) == SymbolKind::orthogonal_pilot);
    EXPECT(frame.kind(96) == SymbolKind::pilot);
    EXPECT(frame.kind(97) == SymbolKind::data);
    EXPECT(frame.kind(128) == SymbolKind::pilot);
    EXPECT(frame.kind(4095) == SymbolKind::data);

    const AirFrame short_frame(512, 16);
    EXPECT(short_frame.data_symbols() == 512 - 96 - (512 - 96) / 16);
}

PNT_TEST(channel_pilots_through_transmitter)
{
    for (int mode = 1; mode < kModeCodes; ++mode) {
        const AirFrame frame(1024, 32);
        Transmitter transmitter(frame, mode, 7);
        std::vector<TransmitVector> vectors;
        for (int k = 0; k < 2 * frame.frame_length(); ++k)
            vectors.push_back(transmitter.next());
        const int known = mode_of(mode).known_level;

        // orthogonal pilots: sum of p_s conj(p_t) is zero off the diagonal
        for (int s = 0; s < kStreams; ++s)
            for (int t = 0; t < kStreams; ++t) {
                long real = 0, imag = 0;
                for (int o = 64; o < 96; ++o) {
                    const auto& v = vectors[size_t(o)];
                    real += long(v.level_i[s]) * v.level_i[t] + long(v.level_q[s]) * v.level_q[t];
                    imag += long(v.level_q[s]) * v.level_i[t] - long(v.level_i[s]) * v.level_q[t];
                }
                const long expected = s == t ? 32L * 2 * known * known : 0;
                EXPECT(real == expected);
                EXPECT(imag == 0);
            }

        // short sequence q q q -q, every known point at the known level
        for (int s = 0; s < kStreams; ++s)
            for (int o = 0; o < 16; ++o) {
                const auto& first = vectors[size_t(o)];
                for (int repeat = 1; repeat < 4; ++repeat) {
                    const auto& later = vectors[size_t(o + 16 * repeat)];
                    const int sign = repeat == 3 ? -1 : 1;
                    EXPECT(later.level_i[s] == sign * first.level_i[s]);
                    EXPECT(later.level_q[s] == sign * first.level_q[s]);
                }
            }
        for (const auto& v : vectors)
            if (v.known)
                for (int s = 0; s < kStreams; ++s)
                    EXPECT(std::abs(v.level_i[s]) == known && std::abs(v.level_q[s]) == known);

        // the short sequences of the four streams differ
        std::set<std::vector<int>> distinct;
        for (int s = 0; s < kStreams; ++s) {
            std::vector<int> sequence;
            for (int o = 0; o < 16; ++o)
                sequence.push_back(vectors[size_t(o)].level_i[s] * 3 + vectors[size_t(o)].level_q[s]);
            distinct.insert(sequence);
        }
        EXPECT(distinct.size() == 4);

        // pilot vector signs from c[192 + 8p + 2s]
        const auto& c = AirFrame::sign_sequence();
        for (int o = 96; o < frame.frame_length(); o += 32) {
            const int p = (o / 32) % 128;
            for (int s = 0; s < kStreams; ++s) {
                const auto& v = vectors[size_t(o)];
                EXPECT((v.level_i[s] < 0) == (c[size_t(192 + 8 * p + 2 * s)] != 0));
                EXPECT((v.level_q[s] < 0) == (c[size_t(192 + 8 * p + 2 * s + 1)] != 0));
            }
        }

        // every frame repeats its known symbols
        for (int o = 0; o < frame.frame_length(); ++o)
            if (frame.known(o))
                for (int s = 0; s < kStreams; ++s)
                    EXPECT(vectors[size_t(o)].level_i[s] == vectors[size_t(o + frame.frame_length())].level_i[s]);
    }
}

PNT_TEST(channel_data_symbols)
{
    for (int mode = 1; mode < kModeCodes; ++mode) {
        const AirFrame frame(4096, 32);
        Transmitter transmitter(frame, mode, 11);
        const Mode& table = mode_of(mode);
        double energy = 0.0;
        long count = 0;
        std::set<int> labels;
        for (int k = 0; k < 3 * 4096; ++k) {
            const auto v = transmitter.next();
            if (v.known)
                continue;
            for (int s = 0; s < kStreams; ++s) {
                EXPECT(std::abs(v.level_i[s]) <= table.outer_level && (v.level_i[s] & 1) != 0);
                EXPECT(std::abs(v.level_q[s]) <= table.outer_level && (v.level_q[s] & 1) != 0);
                EXPECT(constellation_point(mode, v.level_i[s], v.level_q[s]));
                EXPECT(v.label[s] == label_of(mode, v.level_i[s], v.level_q[s]));
                energy += double(v.level_i[s]) * v.level_i[s] + double(v.level_q[s]) * v.level_q[s];
                labels.insert(v.label[s]);
                ++count;
            }
        }
        const double ratio = energy / count / table.energy;
        EXPECT(ratio > 0.97 && ratio < 1.03);

        // 46,500 draws reach each of the 2048 points of the cross with
        // a probability of 1 - 1e-10
        if (mode <= 4 || table.cross)
            EXPECT_EQ(int(labels.size()), table.points);
    }

    // label layout: I index in bits 11:6
    EXPECT(label_of(6, -63, -63) == 0);
    EXPECT(label_of(6, 63, -63) == (63 << 6));
    EXPECT(label_of(6, 63, 63) == 4095);
    EXPECT(label_of(1, 1, -1) == (1 << 6));
    EXPECT(label_of(7, -47, 31) == 39);
    EXPECT(label_of(7, 31, -47) == (39 << 6));
    EXPECT(label_of(7, 47, -31) == ((47 << 6) | 8));
}

PNT_TEST(channel_mode_change_at_frame)
{
    const AirFrame frame(512, 32);
    Transmitter transmitter(frame, 2, 3);
    for (int k = 0; k < 100; ++k)
        transmitter.next();
    transmitter.set_mode(5);
    for (int k = 100; k < 512; ++k)
        EXPECT(transmitter.next().mode == 2);
    EXPECT(transmitter.next().mode == 5);
}
