#include "pnt/transmitter.hpp"

#include <stdexcept>

namespace pnt {

namespace {

// c[n] up to the last pilot vector of a 128-vector cycle
constexpr int kSignBits = 192 + 8 * 128;

std::vector<uint8_t> make_sign_sequence()
{
    std::vector<uint8_t> bits(kSignBits);
    uint32_t reg = 0x1ACE;
    for (auto& bit : bits) {
        const uint32_t b = ((reg >> 14) ^ (reg >> 13)) & 1;
        reg = ((reg << 1) | b) & 0x7FFF;
        bit = uint8_t(b);
    }
    return bits;
}

constexpr int kHadamard[4][4] = {
    {1, 1, 1, 1},
    {1, -1, 1, -1},
    {1, 1, -1, -1},
    {1, -1, -1, 1},
};

}  // namespace

AirFrame::AirFrame(int frame_length, int subblock_length)
    : frame_length_(frame_length), subblock_length_(subblock_length)
{
    if (subblock_length <= 0 || kPreambleLength % subblock_length != 0 ||
        frame_length % subblock_length != 0 || frame_length <= kPreambleLength)
        throw std::invalid_argument("frame length and sub-block length do not fit the preamble");
    data_symbols_ = 0;
    for (int offset = 0; offset < frame_length; ++offset)
        data_symbols_ += kind(offset) == SymbolKind::data;
}

SymbolKind AirFrame::kind(int offset) const
{
    if (offset < kShortLength)
        return SymbolKind::short_sequence;
    if (offset < kPreambleLength)
        return SymbolKind::orthogonal_pilot;
    if (offset % subblock_length_ == 0)
        return SymbolKind::pilot;
    return SymbolKind::data;
}

const std::vector<uint8_t>& AirFrame::sign_sequence()
{
    static const std::vector<uint8_t> bits = make_sign_sequence();
    return bits;
}

void AirFrame::known_signs(int stream, int offset, bool& i_negative, bool& q_negative) const
{
    const auto& c = sign_sequence();
    int first;
    bool flip = false;

    switch (kind(offset)) {
    case SymbolKind::short_sequence:
        first = 2 * (16 * stream + offset % 16);
        flip = offset >= 48;
        break;
    case SymbolKind::orthogonal_pilot: {
        const int k = offset - kShortLength;
        first = 128 + 2 * k;
        flip = kHadamard[stream][k % 4] < 0;
        break;
    }
    case SymbolKind::pilot:
        first = 192 + 8 * ((offset / subblock_length_) % 128) + 2 * stream;
        break;
    default:
        throw std::invalid_argument("not a known symbol");
    }

    i_negative = (c[first] != 0) != flip;
    q_negative = (c[first + 1] != 0) != flip;
}

Transmitter::Transmitter(const AirFrame& frame, int mode, uint64_t seed)
    : frame_(frame), mode_(mode), pending_mode_(mode), random_(seed)
{
    check_mode(mode);
}

TransmitVector Transmitter::next()
{
    TransmitVector vector;
    vector.index = index_;
    vector.offset = int(index_ % frame_.frame_length());
    if (vector.offset == 0)
        mode_ = pending_mode_;
    vector.mode = mode_;
    vector.known = frame_.known(vector.offset);

    const Mode& mode = mode_of(mode_);
    for (int s = 0; s < kStreams; ++s) {
        if (vector.known) {
            bool i_negative, q_negative;
            frame_.known_signs(s, vector.offset, i_negative, q_negative);
            vector.level_i[s] = i_negative ? -mode.known_level : mode.known_level;
            vector.level_q[s] = q_negative ? -mode.known_level : mode.known_level;
            vector.label[s] = 0;
        } else {
            // The cross redraws a pair that falls in a removed corner, so
            // its points stay equally likely and the square modes keep
            // their draws.
            const uint32_t levels = uint32_t(mode.outer_level + 1);
            do {
                vector.level_i[s] = 2 * int(random_.below(levels)) - mode.outer_level;
                vector.level_q[s] = 2 * int(random_.below(levels)) - mode.outer_level;
            } while (!constellation_point(mode_, vector.level_i[s], vector.level_q[s]));
            vector.label[s] = label_of(mode_, vector.level_i[s], vector.level_q[s]);
        }
    }

    ++index_;
    return vector;
}

}  // namespace pnt
