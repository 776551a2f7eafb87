#include <algorithm>
#include <cmath>
#include <complex>

#include "pnt/datapath.hpp"
#include "test.hpp"

using namespace pnt;

namespace {

constexpr double kTwoPi = 6.283185307179586;

int64_t draw(RandomSource& random, int64_t low, int64_t high)
{
    return low + int64_t(random.next() % uint64_t(high - low + 1));
}

// Rotator error bound. The 14 iterations leave up to about A_13 of angle
// (20 units of 2^-20 turn, 1.2e-4 rad), and the truncating shifts at two
// guard bits plus the output rounding add up to about two LSB.
double rotator_bound(double magnitude) { return 2.5 + 1.5e-4 * magnitude; }

void check_rotator(int width, uint64_t seed)
{
    RandomSource random(seed);
    const int64_t limit = int64_t(1) << (width - 1);
    for (int n = 0; n < 200000; ++n) {
        const ComplexValue x{int32_t(draw(random, -limit, limit - 1)), int32_t(draw(random, -limit, limit - 1))};
        const uint16_t angle = uint16_t(random.next());
        const ComplexValue out = rotate(x, angle, width);

        const std::complex<double> expected =
            std::complex<double>(x.i, x.q) * std::polar(1.0, kTwoPi * angle / 65536.0);
        const double error = std::abs(std::complex<double>(out.i, out.q) - expected);
        EXPECT_AT_MOST(error, rotator_bound(std::abs(expected)));
    }
}

}  // namespace

PNT_TEST(rotator_12_matches_double_rotation) { check_rotator(12, 11); }

PNT_TEST(rotator_16_matches_double_rotation) { check_rotator(16, 12); }

// The result must fit width + 1 bits for every angle, with no saturation.
PNT_TEST(rotator_output_fits_at_every_angle)
{
    for (int width : {12, 16}) {
        const int32_t low = -(1 << (width - 1)), high = (1 << (width - 1)) - 1;
        const ComplexValue corners[] = {{low, low}, {high, high}, {low, high}, {high, low}, {low, 0}, {0, high}};
        for (const ComplexValue& x : corners)
            for (int angle = 0; angle < 65536; ++angle) {
                const ComplexValue out = rotate(x, uint16_t(angle), width);
                EXPECT(fits(out.i, width + 1));
                EXPECT(fits(out.q, width + 1));
            }
    }
}

PNT_TEST(rotator_quarter_turns_are_exact)
{
    const ComplexValue x{1000, -300};
    EXPECT(rotate(x, 0, 12) == x);
    EXPECT(rotate(x, 16384, 12) == (ComplexValue{300, 1000}));
    EXPECT(rotate(x, 32768, 12) == (ComplexValue{-1000, 300}));
    EXPECT(rotate(x, 49152, 12) == (ComplexValue{-300, -1000}));
}

PNT_TEST(derot_removes_the_phase)
{
    EXPECT_EQ(derot(0u), 0u);
    EXPECT_EQ(derot(0x00007FFFu), 0u);
    EXPECT_EQ(derot(0x00008000u), 0xFFFFu);
    EXPECT_EQ(derot(0x00010000u), 0xFFFFu);
    EXPECT_EQ(derot(0xFFFF8000u), 0u);
    EXPECT_EQ(derot(0x80000000u), 0x8000u);

    RandomSource random(3);
    for (int n = 0; n < 100000; ++n) {
        const uint32_t phase = uint32_t(random.next());
        // angle plus phase is within half an angle step of a whole turn
        const uint32_t residue = uint32_t(derot(phase)) * 65536u + phase;
        EXPECT_AT_MOST(std::abs(int64_t(int32_t(residue))), 32768);
    }
}

PNT_TEST(equalizer_matches_direct_formula)
{
    RandomSource random(5);
    for (int n = 0; n < 20000; ++n) {
        CoefficientTable w_i{}, w_q{};
        // every fourth draw uses full-scale coefficients to reach saturation
        const int64_t scale = n % 4 == 0 ? 65535 : 8192;
        for (auto* table : {&w_i, &w_q})
            for (auto& row : *table)
                for (int& value : row)
                    value = int(draw(random, -scale - (scale == 65535), scale));
        StreamValues z;
        for (int r = 0; r < kStreams; ++r) {
            const int64_t limit = r < 2 ? 4096 : 2048;
            z[r] = {int32_t(draw(random, -limit, limit - 1)), int32_t(draw(random, -limit, limit - 1))};
        }

        const EqualizerOutput out = equalize(w_i, w_q, z);
        for (int s = 0; s < kStreams; ++s) {
            std::complex<double> partial[2];
            for (int r = 0; r < kStreams; ++r)
                partial[r >> 1] += std::complex<double>(w_i[s][r], w_q[s][r]) * std::complex<double>(z[r].i, z[r].q);
            const auto scaled = [](double value) {
                return std::clamp(std::floor((value + 2048.0) / 4096.0), -32768.0, 32767.0);
            };
            const std::complex<double> total = partial[0] + partial[1];
            EXPECT_EQ(double(out.u[s].i), scaled(total.real()));
            EXPECT_EQ(double(out.u[s].q), scaled(total.imag()));
            EXPECT_EQ(double(out.p0[s].i), scaled(partial[0].real()));
            EXPECT_EQ(double(out.p0[s].q), scaled(partial[0].imag()));
        }
    }
}

// Every level owns the values from 256 (level - 1) to 256 (level + 1) - 1,
// and the outer levels extend to the ends of the 17-bit range. The other part
// stays at level 1, so no value lies in a corner of the cross.
PNT_TEST(slicer_boundaries_in_every_mode)
{
    for (int mode = 1; mode < kModeCodes; ++mode) {
        const int outer = mode_of(mode).outer_level;
        for (int level = -outer; level <= outer; level += 2) {
            const int low = level == -outer ? -65536 : 256 * (level - 1);
            const int high = level == outer ? 65535 : 256 * (level + 1) - 1;
            for (int value : {low, low + 1, 256 * level, high - 1, high}) {
                const SliceResult by_i = slice({value, 256}, mode);
                EXPECT_EQ(by_i.level.i, level);
                EXPECT_EQ(by_i.index_i, (level + outer) / 2);
                EXPECT_EQ(by_i.level.q, 1);
                EXPECT_EQ(by_i.index_q, (1 + outer) / 2);

                const SliceResult by_q = slice({-1, value}, mode);
                EXPECT_EQ(by_q.level.q, level);
                EXPECT_EQ(by_q.index_q, (level + outer) / 2);
                EXPECT_EQ(by_q.level.i, -1);
            }
            if (level != -outer) {
                EXPECT_EQ(slice({low - 1, 0}, mode).level.i, level - 2);
                EXPECT_EQ(slice({0, low - 1}, mode).level.q, level - 2);
            }
        }
    }
    EXPECT_EQ(label(63, 0), 0xFC0u);
    EXPECT_EQ(label(5, 9), uint16_t(5 * 64 + 9));
}

PNT_TEST(error_is_output_minus_scaled_decision)
{
    const ComplexValue y{-65536, 65535};
    const ComplexValue level{63, -63};
    const ComplexValue e = error_of(y, level);
    EXPECT_EQ(e.i, -65536 - 256 * 63);
    EXPECT_EQ(e.q, 65535 + 256 * 63);
    EXPECT(fits(e.i, kErrorWidth));
    EXPECT(fits(e.q, kErrorWidth));
}
