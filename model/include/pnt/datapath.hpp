// Integer arithmetic shared with the RTL: rotator, equalizer, slicer, error
#pragma once

#include <array>
#include <cstdint>

#include "pnt/transmitter.hpp"

namespace pnt {

// tracked angles, in this order in every array
enum PhaseIndex { kPhaseD = 0, kPhaseT0 = 1, kPhaseT1 = 2 };
constexpr int kPhases = 3;

using Phases = std::array<uint32_t, kPhases>;       // 2^-32 turn
using Frequencies = std::array<int32_t, kPhases>;   // 2^-32 turn per symbol
using Angles = std::array<uint16_t, kPhases>;       // rotator angles, 2^-16 turn

constexpr int kSampleWidth = 12;
constexpr int kRotatedWidth = 13;
constexpr int kEqualizedWidth = 16;
constexpr int kYWidth = 17;
constexpr int kErrorWidth = 18;
constexpr int kLevelWidth = 7;
constexpr int kLabelWidth = 12;
constexpr int32_t kFrequencyLimit = 1 << 27;

struct ComplexValue {
    int32_t i = 0;
    int32_t q = 0;
    bool operator==(const ComplexValue& other) const { return i == other.i && q == other.q; }
    bool operator!=(const ComplexValue& other) const { return !(*this == other); }
};

using StreamValues = std::array<ComplexValue, kStreams>;

// W[s][r], one table per part, 17-bit with 12 fractional bits
using CoefficientTable = std::array<std::array<int, kStreams>, kStreams>;

// helpers with the rounding of the datapath chapter
inline int32_t wrap32(int64_t value) { return int32_t(uint32_t(uint64_t(value))); }
inline int64_t clamp64(int64_t value, int64_t low, int64_t high)
{
    return value < low ? low : value > high ? high : value;
}
inline int64_t saturate(int64_t value, int bits)
{
    const int64_t high = (int64_t(1) << (bits - 1)) - 1;
    return clamp64(value, -high - 1, high);
}
inline bool fits(int64_t value, int bits) { return saturate(value, bits) == value; }
int bit_length(uint64_t value);

// rotator angle that removes a phase
uint16_t derot(uint32_t phase);
Angles derot(const Phases& phases);

// rot_w: turns x by +angle, x within width bits, result within width + 1
ComplexValue rotate(const ComplexValue& x, uint16_t angle, int width);

struct EqualizerOutput {
    StreamValues u;
    StreamValues p0;   // antenna-0 partial sum
};

// z[0], z[1] are the 13-bit rotated antenna-0 streams, z[2], z[3] the 12-bit
// antenna-1 streams
EqualizerOutput equalize(const CoefficientTable& w_i, const CoefficientTable& w_q, const StreamValues& z);

// decision on one stream, always a point of the mode's constellation
struct SliceResult {
    ComplexValue level;
    int index_i = 0;
    int index_q = 0;
};

SliceResult slice(const ComplexValue& value, int mode);
uint16_t label(int index_i, int index_q);
inline uint16_t label(const SliceResult& decision) { return label(decision.index_i, decision.index_q); }

// e = y - 256 a
ComplexValue error_of(const ComplexValue& y, const ComplexValue& level);

// known symbols of one vector at a frame offset
struct KnownVector {
    bool known = false;
    std::array<bool, kStreams> i_negative{};
    std::array<bool, kStreams> q_negative{};
};

KnownVector known_vector(const AirFrame& frame, int offset);
ComplexValue known_point(const KnownVector& known, int stream, int mode);

// first data symbol of a frame, which carries the frame start bit
int first_data_offset(const AirFrame& frame);

}  // namespace pnt
