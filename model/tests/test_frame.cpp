#include <vector>

#include "pnt/datapath.hpp"
#include "test.hpp"

using namespace pnt;

namespace {

// c[n] = c[n - 15] xor c[n - 14], the register holding c[n - 1 - k] in bit k
std::vector<int> recurrence(int count)
{
    std::vector<int> history(15);
    for (int k = 0; k < 15; ++k)
        history[size_t(14 - k)] = (0x1ACE >> k) & 1;   // history[j] = c[j - 15]
    for (int n = 0; n < count; ++n)
        history.push_back(history[size_t(n)] ^ history[size_t(n + 1)]);
    return std::vector<int>(history.begin() + 15, history.end());
}

}  // namespace

PNT_TEST(sign_sequence_follows_its_recurrence)
{
    const auto& bits = AirFrame::sign_sequence();
    const std::vector<int> expected = recurrence(int(bits.size()));
    EXPECT(bits.size() >= 1216u);
    for (size_t n = 0; n < bits.size(); ++n)
        EXPECT_EQ(int(bits[n]), expected[n]);
}

PNT_TEST(sign_sequence_has_full_period)
{
    const int period = 32767;
    const std::vector<int> c = recurrence(2 * period);
    for (int n = 0; n < period; ++n)
        EXPECT_EQ(c[size_t(n)], c[size_t(n + period)]);
    // 32767 = 7 x 31 x 151, so no proper divisor may be a period
    for (int divisor : {7, 31, 151, 217, 1057, 4681}) {
        bool repeats = true;
        for (int n = 0; n < period && repeats; ++n)
            repeats = c[size_t(n)] == c[size_t(n + divisor)];
        EXPECT(!repeats);
    }
}

PNT_TEST(orthogonal_pilots_are_orthogonal_across_streams)
{
    const AirFrame frame(1024, 32);
    for (int mode = 1; mode < kModeCodes; ++mode) {
        const int64_t known_level = mode_of(mode).known_level;
        for (int s = 0; s < kStreams; ++s)
            for (int t = 0; t < kStreams; ++t) {
                int64_t real = 0, imag = 0;
                for (int offset = 64; offset < 96; ++offset) {
                    const KnownVector known = known_vector(frame, offset);
                    EXPECT(known.known);
                    const ComplexValue p = known_point(known, s, mode);
                    const ComplexValue q = known_point(known, t, mode);
                    real += int64_t(p.i) * q.i + int64_t(p.q) * q.q;
                    imag += int64_t(p.i) * q.q - int64_t(p.q) * q.i;
                }
                EXPECT_EQ(real, s == t ? 64 * known_level * known_level : 0);
                EXPECT_EQ(imag, 0);
            }
    }
}

PNT_TEST(short_sequence_repeats_with_last_copy_negated)
{
    const AirFrame frame(1024, 32);
    const std::vector<int> c = recurrence(1216);
    for (int s = 0; s < kStreams; ++s)
        for (int offset = 0; offset < 64; ++offset) {
            const KnownVector known = known_vector(frame, offset);
            const int j = offset % 16;
            const bool negate = offset >= 48;
            EXPECT_EQ(known.i_negative[s], bool(c[size_t(2 * (16 * s + j))]) != negate);
            EXPECT_EQ(known.q_negative[s], bool(c[size_t(2 * (16 * s + j) + 1)]) != negate);
        }
}

PNT_TEST(pilot_vectors_and_data_positions)
{
    const std::vector<int> c = recurrence(1216);
    const AirFrame product(4096, 32);
    int data = 0, pilots = 0;
    for (int offset = 96; offset < 4096; ++offset) {
        const KnownVector known = known_vector(product, offset);
        if (!known.known) {
            ++data;
            continue;
        }
        ++pilots;
        EXPECT_EQ(offset % 32, 0);
        const int p = (offset / 32) % 128;
        for (int s = 0; s < kStreams; ++s) {
            EXPECT_EQ(known.i_negative[s], bool(c[size_t(192 + 8 * p + 2 * s)]));
            EXPECT_EQ(known.q_negative[s], bool(c[size_t(193 + 8 * p + 2 * s)]));
        }
    }
    EXPECT_EQ(data, 3875);
    EXPECT_EQ(pilots, 125);
    EXPECT_EQ(first_data_offset(product), 97);

    for (int mode = 1; mode < kModeCodes; ++mode) {
        const ComplexValue point = known_point(known_vector(product, 128), 2, mode);
        EXPECT_EQ(std::abs(point.i), mode_of(mode).known_level);
        EXPECT_EQ(std::abs(point.q), mode_of(mode).known_level);
    }
}
