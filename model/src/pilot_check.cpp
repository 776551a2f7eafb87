#include "pnt/pilot_check.hpp"

#include <algorithm>
#include <cstdlib>
#include <stdexcept>

namespace pnt {

namespace {

// x conj(k) with the known signs taken from the level of the known point
ComplexValue correlate(const ComplexValue& x, const ComplexValue& level)
{
    const int32_t ki = level.i < 0 ? -1 : 1;
    const int32_t kq = level.q < 0 ? -1 : 1;
    return {x.i * ki + x.q * kq, x.q * ki - x.i * kq};
}

void accumulate(PilotSums::Part& part, const ComplexValue& term)
{
    part.i += term.i;
    part.q += term.q;
    part.magnitude += std::abs(term.i) + std::abs(term.q);
}

bool within_sector(int64_t i, int64_t q) { return i > std::abs(q); }

}  // namespace

bool part_agrees(const PilotSums::Part& part)
{
    return within_sector(part.i, part.q) && 4 * part.i > part.magnitude;
}

bool sums_agree(const PilotSums& sums)
{
    for (int b = 0; b < 2; ++b)
        if (!part_agrees(sums.far[size_t(b)]) || !part_agrees(sums.near[size_t(b)]))
            return false;
    return true;
}

int settle_shift(int mode) { return mode < 6 ? mode + 2 : 8; }

int steady_shift(int mode) { return std::max(settle_shift(mode) - kSteadyMargin, kSteadyShiftLeast); }

PilotCheck::PilotCheck(int frame_length, int subblock_length)
    : frame_length_(frame_length), subblock_length_(subblock_length)
{
    const int pilots = frame_length / subblock_length - AirFrame::kPreambleLength / subblock_length - 1;
    if (subblock_length <= 0 || frame_length % subblock_length != 0 || pilots < 4 || pilots % 4 != 0)
        throw std::invalid_argument("pilot check needs four equal windows of pilots after the preamble");
    window_ = pilots / 4;
}

void PilotCheck::clear_frame()
{
    sums_ = PilotSums();
    whole_i_ = {};
    whole_q_ = {};
    windows_settled_ = last_settled_;
    windows_steady_ = last_steady_;
}

void PilotCheck::restart()
{
    last_settled_ = true;
    last_steady_ = true;
    clear_frame();
    result_valid_ = false;
    result_fault_ = false;
    result_settled_ = false;
    result_steady_ = false;
    settled_ = false;
    break_pending_ = false;
}

bool PilotCheck::take_break()
{
    const bool taken = break_pending_;
    break_pending_ = false;
    return taken;
}

bool PilotCheck::add(int offset, const TentativeOutput& out, int mode)
{
    if (offset == 0)
        clear_frame();
    const int first = AirFrame::kPreambleLength;
    if (offset < first || offset % subblock_length_ != 0 || offset > frame_length_ - 2 * subblock_length_)
        return false;

    for (int s = 0; s < kStreams; ++s) {
        const ComplexValue total = correlate(out.y[s], out.level[s]);
        const ComplexValue near = correlate(out.g[s], out.level[s]);
        const ComplexValue far = {total.i - near.i, total.q - near.q};
        const size_t b = size_t(s >> 1);
        accumulate(sums_.near[b], near);
        accumulate(sums_.far[b], far);
        whole_i_[b] += total.i;
        whole_q_[b] += total.q;
    }

    // window end
    const int pilot = (offset - first) / subblock_length_;
    if (pilot % window_ == window_ - 1) {
        const int shift = settle_shift(mode);
        bool settled = true, steady = true;
        for (size_t b = 0; b < 2; ++b) {
            const int64_t q = std::abs(whole_q_[b]);
            settled = settled && q * (int64_t(1) << shift) <= whole_i_[b];
            steady = steady && q * (int64_t(1) << steady_shift(mode)) <= whole_i_[b];
        }
        windows_settled_ = windows_settled_ && settled;
        windows_steady_ = windows_steady_ && steady;
        last_settled_ = settled;
        last_steady_ = steady;
        whole_i_ = {};
        whole_q_ = {};
    }
    if (offset != frame_length_ - 2 * subblock_length_)
        return false;

    closed_ = sums_;
    result_valid_ = true;
    result_fault_ = !sums_agree(sums_);
    result_settled_ = windows_settled_;
    result_steady_ = windows_steady_;
    break_pending_ = settled_ ? !result_steady_ : !result_settled_;
    settled_ = settled_ || result_settled_;
    ++frames_;
    faults_ += result_fault_;
    unsettled_ += !result_settled_;
    unsteady_ += !result_steady_;
    return true;
}

}  // namespace pnt
