#include "pnt/datapath.hpp"

#include <cstdlib>
#include <stdexcept>
#include <string>

#include "pnt/loop_parameters.hpp"

namespace pnt {

namespace {

constexpr int64_t kCordicTable[14] = {131072, 77376, 40884, 20753, 10417, 5213, 2607,
                                      1304,   652,   326,   163,   81,    41,    20};
constexpr int64_t kCordicGain = 39797;

[[noreturn]] void width_error(int64_t value, int bits, const char* what)
{
    throw std::out_of_range(std::string(what) + " outside " + std::to_string(bits) + " bits: " +
                            std::to_string(value));
}

inline void check_width(int64_t value, int bits, const char* what)
{
    if (__builtin_expect(!fits(value, bits), 0))
        width_error(value, bits, what);
}

// exact complex product
void multiply_add(int64_t& sum_i, int64_t& sum_q, int64_t w_i, int64_t w_q, const ComplexValue& z)
{
    sum_i += w_i * z.i - w_q * z.q;
    sum_q += w_i * z.q + w_q * z.i;
}

}  // namespace

int bit_length(uint64_t value)
{
    int bits = 0;
    while (value) {
        ++bits;
        value >>= 1;
    }
    return bits;
}

void LoopParameters::validate() const
{
    const int l = subblock_length;
    if (l < 2 || (l & (l - 1)) != 0 || AirFrame::kPreambleLength % l != 0)
        throw std::invalid_argument("L must be a power of two from 2 to 32 that divides 96");
    if (frame_length <= AirFrame::kPreambleLength || frame_length % l != 0)
        throw std::invalid_argument("N must exceed the preamble and be a multiple of L");
    if (lookahead < l || lookahead % l != 0)
        throw std::invalid_argument("D must be a nonzero multiple of L");
    if (update_delay < 0 || update_delay % l != 0)
        throw std::invalid_argument("U must be a multiple of L");
    if (smooth_allowance < 0)
        throw std::invalid_argument("S must not be negative");
    if (training_subblocks < 0 || training_subblocks >= 32768)
        throw std::invalid_argument("training must be 0 to 32767 sub-blocks");
    if (gain_shift_phase < 0 || gain_shift_phase > 31 || gain_shift_frequency < 0 || gain_shift_frequency > 31 ||
        smoother_shift_phase < 0 || smoother_shift_phase > 31 || smoother_shift_frequency < 0 ||
        smoother_shift_frequency > 31)
        throw std::invalid_argument("gain shifts must be 0 to 31");
}

int LoopParameters::subblock_shift() const
{
    return bit_length(uint64_t(subblock_length)) - 1;
}

uint16_t derot(uint32_t phase)
{
    const uint32_t rounded = phase + 0x8000u;
    return uint16_t(0u - (rounded >> 16));
}

Angles derot(const Phases& phases)
{
    return {derot(phases[0]), derot(phases[1]), derot(phases[2])};
}

ComplexValue rotate(const ComplexValue& x, uint16_t angle, int width)
{
    check_width(x.i, width, "rotator input I");
    check_width(x.q, width, "rotator input Q");

    const int quadrant = ((angle + 8192) >> 14) & 3;
    const int64_t residual = int16_t(uint16_t(angle - 16384 * quadrant));

    // quadrant turn
    int64_t x1 = x.i, y1 = x.q;
    switch (quadrant) {
    case 1: x1 = -x.q; y1 = x.i; break;
    case 2: x1 = -x.i; y1 = -x.q; break;
    case 3: x1 = x.q; y1 = -x.i; break;
    default: break;
    }

    // two guard bits, angle in 2^-20 turn
    int64_t cx = x1 * 4, cy = y1 * 4, z = residual * 16;
    // branch-free: direction is +1 for z >= 0 and -1 otherwise
    for (int i = 0; i < 14; ++i) {
        const int64_t direction = (z >> 63) | 1;
        const int64_t dx = cy >> i;
        const int64_t dy = cx >> i;
        cx -= direction * dx;
        cy += direction * dy;
        z -= direction * kCordicTable[i];
    }

    // gain correction
    ComplexValue out;
    out.i = int32_t((cx * kCordicGain + (int64_t(1) << 17)) >> 18);
    out.q = int32_t((cy * kCordicGain + (int64_t(1) << 17)) >> 18);
    return out;
}

EqualizerOutput equalize(const CoefficientTable& w_i, const CoefficientTable& w_q, const StreamValues& z)
{
    for (int r = 0; r < kStreams; ++r) {
        const int width = r < 2 ? kRotatedWidth : kSampleWidth;
        check_width(z[r].i, width, "equalizer input I");
        check_width(z[r].q, width, "equalizer input Q");
    }

    EqualizerOutput out;
    for (int s = 0; s < kStreams; ++s) {
        int64_t p0_i = 0, p0_q = 0, p1_i = 0, p1_q = 0;
        for (int r = 0; r < kStreams; ++r) {
            check_width(w_i[s][r], 17, "coefficient I");
            check_width(w_q[s][r], 17, "coefficient Q");
            if (r < 2)
                multiply_add(p0_i, p0_q, w_i[s][r], w_q[s][r], z[r]);
            else
                multiply_add(p1_i, p1_q, w_i[s][r], w_q[s][r], z[r]);
        }
        out.u[s].i = int32_t(saturate((p0_i + p1_i + 2048) >> 12, kEqualizedWidth));
        out.u[s].q = int32_t(saturate((p0_q + p1_q + 2048) >> 12, kEqualizedWidth));
        out.p0[s].i = int32_t(saturate((p0_i + 2048) >> 12, kEqualizedWidth));
        out.p0[s].q = int32_t(saturate((p0_q + 2048) >> 12, kEqualizedWidth));
    }
    return out;
}

SliceResult slice(const ComplexValue& value, int mode)
{
    check_mode(mode);
    check_width(value.i, kYWidth, "slicer input I");
    check_width(value.q, kYWidth, "slicer input Q");
    const Mode& table = mode_of(mode);
    const int outer = table.outer_level;

    // each part alone
    SliceResult result;
    result.level.i = int32_t(clamp64(2 * int64_t(value.i >> 9) + 1, -outer, outer));
    result.level.q = int32_t(clamp64(2 * int64_t(value.q >> 9) + 1, -outer, outer));

    // removed corner of the cross: the part of smaller magnitude moves to
    // the edge level, and on equal magnitudes I keeps its level
    if (table.cross && std::abs(result.level.i) > kCrossEdgeLevel && std::abs(result.level.q) > kCrossEdgeLevel) {
        if (std::abs(int64_t(value.i)) >= std::abs(int64_t(value.q)))
            result.level.q = value.q < 0 ? -kCrossEdgeLevel : kCrossEdgeLevel;
        else
            result.level.i = value.i < 0 ? -kCrossEdgeLevel : kCrossEdgeLevel;
    }

    result.index_i = level_index(mode, result.level.i);
    result.index_q = level_index(mode, result.level.q);
    return result;
}

uint16_t label(int index_i, int index_q)
{
    return uint16_t(((index_i & 63) << 6) | (index_q & 63));
}

ComplexValue error_of(const ComplexValue& y, const ComplexValue& level)
{
    return {y.i - 256 * level.i, y.q - 256 * level.q};
}

KnownVector known_vector(const AirFrame& frame, int offset)
{
    KnownVector vector;
    vector.known = frame.known(offset);
    if (vector.known) {
        for (int s = 0; s < kStreams; ++s) {
            bool i_negative = false, q_negative = false;
            frame.known_signs(s, offset, i_negative, q_negative);
            vector.i_negative[s] = i_negative;
            vector.q_negative[s] = q_negative;
        }
    }
    return vector;
}

ComplexValue known_point(const KnownVector& known, int stream, int mode)
{
    check_mode(mode);
    const int level = mode_of(mode).known_level;
    return {known.i_negative[stream] ? -level : level, known.q_negative[stream] ? -level : level};
}

int first_data_offset(const AirFrame& frame)
{
    for (int offset = AirFrame::kPreambleLength; offset < frame.frame_length(); ++offset)
        if (!frame.known(offset))
            return offset;
    throw std::invalid_argument("frame carries no data symbol");
}

}  // namespace pnt
