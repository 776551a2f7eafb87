// Far-end modulator: air frame, known symbols and random data
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "pnt/channel_random.hpp"
#include "pnt/modes.hpp"

namespace pnt {

constexpr int kStreams = 4;

enum class SymbolKind { short_sequence, orthogonal_pilot, pilot, data };

// Symbol positions and known symbols of the air frame
class AirFrame {
public:
    static constexpr int kShortLength = 64;
    static constexpr int kPreambleLength = 96;

    explicit AirFrame(int frame_length = 4096, int subblock_length = 32);

    int frame_length() const { return frame_length_; }
    int subblock_length() const { return subblock_length_; }
    int data_symbols() const { return data_symbols_; }

    SymbolKind kind(int offset) const;
    bool known(int offset) const { return kind(offset) != SymbolKind::data; }

    // sign bits of a known symbol, true meaning negative
    void known_signs(int stream, int offset, bool& i_negative, bool& q_negative) const;

    // PRBS15 sign sequence c[n]
    static const std::vector<uint8_t>& sign_sequence();

private:
    int frame_length_;
    int subblock_length_;
    int data_symbols_;
};

// Label of a data point, {I index, Q index}
inline int label_of(int mode, int level_i, int level_q)
{
    return (level_index(mode, level_i) << 6) | level_index(mode, level_q);
}

struct TransmitVector {
    int64_t index = 0;   // symbol count since the start
    int offset = 0;      // position in the frame
    int mode = 1;
    bool known = false;
    std::array<int, kStreams> level_i{};
    std::array<int, kStreams> level_q{};
    std::array<int, kStreams> label{};   // data symbols only
};

// Four streams of frames. A mode change takes effect at the next frame.
class Transmitter {
public:
    Transmitter(const AirFrame& frame, int mode, uint64_t seed);

    TransmitVector next();
    void set_mode(int mode)
    {
        check_mode(mode);
        pending_mode_ = mode;
    }
    const AirFrame& frame() const { return frame_; }

private:
    AirFrame frame_;
    int mode_;
    int pending_mode_;
    int64_t index_ = 0;
    RandomSource random_;
};

}  // namespace pnt
