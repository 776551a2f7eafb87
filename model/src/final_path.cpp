#include "pnt/final_path.hpp"

#include <stdexcept>

#include "pnt/quality.hpp"

namespace pnt {

BlockBuffer::BlockBuffer(int64_t delay)
{
    if (delay < 1)
        throw std::invalid_argument("block buffer delay must be at least one vector");
    ring_.resize(size_t(delay));
}

std::optional<BufferEntry> BlockBuffer::write(const BufferEntry& entry)
{
    std::optional<BufferEntry> old;
    if (written_ >= delay())
        old = ring_[position_];
    ring_[position_] = entry;
    position_ = (position_ + 1) % ring_.size();
    ++written_;
    return old;
}

uint16_t header_word(int mode, int64_t block)
{
    return uint16_t((mode & 7) << 9 | (block & 0xFF));
}

FinalVector final_vector(const StreamValues& x, const Phases& phases, const CoefficientTable& w_i,
                         const CoefficientTable& w_q, int mode, const KnownVector& known)
{
    const Angles angles = derot(phases);

    StreamValues z = x;
    z[0] = rotate(x[0], angles[kPhaseD], kSampleWidth);
    z[1] = rotate(x[1], angles[kPhaseD], kSampleWidth);
    const EqualizerOutput equalized = equalize(w_i, w_q, z);

    FinalVector out;
    for (int s = 0; s < kStreams; ++s) {
        const ComplexValue y = rotate(equalized.u[s], angles[kPhaseT0 + (s >> 1)], kEqualizedWidth);
        const SliceResult decision = slice(y, mode);
        out.y[s] = y;
        out.label[s] = label(decision);
        out.point[s] = known.known ? known_point(known, s, mode) : decision.level;
        out.term[s] = quality_term(y.i, y.q, out.point[s].i, out.point[s].q);
    }
    return out;
}

std::array<uint16_t, kStreams> final_labels(const StreamValues& x, const Phases& phases,
                                            const CoefficientTable& w_i, const CoefficientTable& w_q, int mode)
{
    return final_vector(x, phases, w_i, w_q, mode).label;
}

}  // namespace pnt
