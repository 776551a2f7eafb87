#include "pnt/frame_sync.hpp"

#include <algorithm>
#include <cstdlib>
#include <stdexcept>

namespace pnt {

void AcquisitionParameters::validate() const
{
    const int preamble = AirFrame::kPreambleLength;
    if (subblock_length <= 0 || frame_length % subblock_length != 0 || preamble % subblock_length != 0)
        throw std::invalid_argument("sub-block length must divide the frame and the preamble");
    if (load_offset % subblock_length != 0 || load_offset < preamble + 32 || load_offset >= frame_length)
        throw std::invalid_argument("load offset must be a sub-block boundary at least 32 symbols after the preamble");
    if (output_delay < 256 || output_delay > 448 || load_offset + output_delay + 64 > frame_length)
        throw std::invalid_argument("output delay out of range");
    if (fine_span < 0 || fine_span > 15 || fine_first < 0 || fine_first >= preamble)
        throw std::invalid_argument("fine search out of range");
    if (skew_limit < 0 || skew_limit > 15)
        throw std::invalid_argument("skew limit beyond the delay lines");
    if (coarse_warmup < 64 + fine_span || coarse_window < 33 || coarse_window > 64 || pair_timeout < 1)
        throw std::invalid_argument("coarse search too short");
    // the switch must come after the last sample of the later link's
    // template, and the history must still hold the earlier one's
    if (sync_delay < 2560 + output_delay || sync_delay >= 32768)
        throw std::invalid_argument("sync delay out of range");
    if (check_limit <= 0 || check_limit >= 32768 || fault_limit < 1)
        throw std::invalid_argument("check limits out of range");
}

PreambleSigns::PreambleSigns(const AirFrame& frame)
{
    for (int s = 0; s < kStreams; ++s)
        for (int o = 0; o < AirFrame::kPreambleLength; ++o) {
            bool negative_i, negative_q;
            frame.known_signs(s, o, negative_i, negative_q);
            i_negative[s][o] = negative_i;
            q_negative[s][o] = negative_q;
        }
}

int CoarseDetector::push(const LinkSymbols& x)
{
    // sign bits, 1 meaning negative
    const uint8_t now = uint8_t((x[0].i < 0) | (x[0].q < 0) << 1 | (x[1].i < 0) << 2 | (x[1].q < 0) << 3);
    const uint8_t then = signs_[head_];

    // x~(n) conj(x~(n - 16)) summed over H and V
    std::array<int, 2> term{0, 0};
    for (int p = 0; p < 2; ++p) {
        const int a = (now >> (2 * p)) & 1 ? -1 : 1;
        const int b = (now >> (2 * p + 1)) & 1 ? -1 : 1;
        const int c = (then >> (2 * p)) & 1 ? -1 : 1;
        const int d = (then >> (2 * p + 1)) & 1 ? -1 : 1;
        term[0] += a * c + b * d;
        term[1] += b * c - a * d;
    }

    // P(n) as a running sum over the last 16 terms
    for (int k = 0; k < 2; ++k)
        sum_[k] += term[k] - terms_[head_][k];
    terms_[head_] = term;
    signs_[head_] = now;
    head_ = (head_ + 1) & 15;

    // M(n) = -Re{(P(n - 32) + P(n - 16)) conj(P(n))}
    const auto& older = sums_[sum_head_];
    const auto& old = sums_[(sum_head_ + 16) & 31];
    const int metric = -((older[0] + old[0]) * sum_[0] + (older[1] + old[1]) * sum_[1]);
    sums_[sum_head_] = sum_;
    sum_head_ = (sum_head_ + 1) & 31;
    return metric;
}

void SymbolHistory::push(int64_t index, const StreamValues& x)
{
    const size_t slot = size_t(index & (kHistoryLength - 1));
    store_[slot] = x;
    owner_[slot] = index;
}

const StreamValues& SymbolHistory::at(int64_t index) const
{
    if (!holds(index))
        throw std::logic_error("symbol history no longer holds the vector");
    return store_[size_t(index & (kHistoryLength - 1))];
}

bool SymbolHistory::holds(int64_t index) const
{
    return index >= 0 && owner_[size_t(index & (kHistoryLength - 1))] == index;
}

int64_t fine_metric(const SymbolHistory& history, const PreambleSigns& signs,
                    const AcquisitionParameters& parameters, int link, int64_t tau)
{
    int64_t correlation[2][kStreams][2] = {};
    for (int o = parameters.fine_first; o < AirFrame::kPreambleLength; ++o) {
        const StreamValues& x = history.at(tau + o);
        for (int p = 0; p < 2; ++p)
            for (int s = 0; s < kStreams; ++s) {
                const ComplexValue product =
                    conj_sign_product(x[2 * link + p], signs.i_negative[s][o], signs.q_negative[s][o]);
                correlation[p][s][0] += product.i;
                correlation[p][s][1] += product.q;
            }
    }
    int64_t metric = 0;
    for (int p = 0; p < 2; ++p)
        for (int s = 0; s < kStreams; ++s)
            for (int k = 0; k < 2; ++k) {
                const int64_t scaled = correlation[p][s][k] >> parameters.fine_shift;
                metric += scaled * scaled;
            }
    return metric;
}

StreamValues LinkAligner::push(const LinkSymbols& a, const LinkSymbols& b)
{
    const int slot = int(written_ & 15);
    line_[0][slot] = a;
    line_[1][slot] = b;
    ++written_;

    StreamValues out;
    for (int link = 0; link < kLinks; ++link) {
        const LinkSymbols& source = line_[link][(slot - delay_[link]) & 15];
        out[2 * link] = source[0];
        out[2 * link + 1] = source[1];
    }
    return out;
}

void FrameSync::restart(int64_t index)
{
    start_ = index;
    searching_ = true;
    window_left_ = {0, 0};
    found_ = {false, false};
    pending_ = false;
}

bool FrameSync::push(int64_t index, const StreamValues& x, const SymbolHistory& history, SyncDecision& decision)
{
    for (int link = 0; link < kLinks; ++link)
        metric_[link] = detector_[link].push({x[2 * link], x[2 * link + 1]});
    if (!searching_)
        return false;

    // peak windows
    const bool armed = index - start_ >= parameters_.coarse_warmup;
    for (int link = 0; link < kLinks; ++link) {
        const int metric = metric_[link];
        if (found_[link])
            continue;
        if (window_left_[link] > 0) {
            if (metric > best_[link]) {
                best_[link] = metric;
                peak_[link] = index;
            }
        } else if (armed && metric >= parameters_.coarse_threshold) {
            best_[link] = metric;
            peak_[link] = index;
            window_left_[link] = parameters_.coarse_window;
        } else {
            continue;
        }
        if (--window_left_[link] == 0) {
            found_[link] = true;
            if (!found_[1 - link])
                first_found_ = index;
        }
    }

    if (found_[0] != found_[1]) {
        const int waiting = found_[0] ? 1 : 0;
        if (window_left_[waiting] == 0 && index - first_found_ >= parameters_.pair_timeout) {
            ++pair_timeouts_;
            restart(index + 1);
        }
        return false;
    }
    if (!found_[0])
        return false;

    // both peaks found, exact search once the later template is stored
    const int64_t later_peak = std::max(peak_[0], peak_[1]);
    if (window_left_[0] == 0 && window_left_[1] == 0 && !pending_) {
        if (std::llabs(peak_[0] - peak_[1]) > parameters_.skew_limit) {
            ++skew_rejects_;
            restart(index + 1);
            return false;
        }
        pending_ = true;
    }
    if (index < later_peak + 32 + parameters_.fine_span)
        return false;
    searching_ = false;
    pending_ = false;

    // A start on the edge of the span may lie beyond it, when noise made the
    // coarse peak late or early, so such a decision is not taken.
    decision = SyncDecision();
    bool edge = false;
    for (int link = 0; link < kLinks; ++link) {
        decision.peak[link] = peak_[link];
        const int64_t first = peak_[link] - 63 - parameters_.fine_span;
        int64_t best = -1;
        int chosen = 0;
        for (int j = 0; j <= 2 * parameters_.fine_span; ++j) {
            const int64_t metric = fine_metric(history, *signs_, parameters_, link, first + j);
            if (metric > best) {
                best = metric;
                chosen = j;
            }
        }
        decision.start[link] = first + chosen;
        edge = edge || chosen == 0 || chosen == 2 * parameters_.fine_span;
    }
    edge_rejects_ += edge;

    const int64_t later_start = std::max(decision.start[0], decision.start[1]);
    const int64_t skew = decision.start[1] - decision.start[0];
    decision.switch_index = later_peak + parameters_.sync_delay;
    decision.valid = std::llabs(skew) <= parameters_.skew_limit && !edge;
    decision.delay[0] = skew > 0 ? int(skew) : 0;
    decision.delay[1] = skew < 0 ? int(-skew) : 0;
    decision.switch_offset = int((decision.switch_index - later_start) % parameters_.frame_length);
    return true;
}

}  // namespace pnt
