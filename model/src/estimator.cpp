#include <algorithm>
#include "pnt/estimator.hpp"

#include <stdexcept>

namespace pnt {

namespace {

int64_t sat18(int64_t value) { return saturate(value, 18); }

int64_t max1(int64_t value) { return value < 1 ? 1 : value; }

}  // namespace

void NormalEquations::add(const TentativeOutput& symbol)
{
    for (int s = 0; s < kStreams; ++s) {
        const int b = s >> 1;
        const int64_t a_i = symbol.level[s].i, a_q = symbol.level[s].q;
        const int64_t g_i = symbol.g[s].i, g_q = symbol.g[s].q;
        const int64_t e_i = symbol.error[s].i, e_q = symbol.error[s].q;

        A[b] += a_i * a_i + a_q * a_q;
        C[b] += a_i * g_i + a_q * g_q;
        B[b] += a_i * e_q - a_q * e_i;
        Ad += g_i * g_i + g_q * g_q;
        Bd += g_i * e_q - g_q * e_i;
    }
}

// small sums are scaled up so that A_0 + A_1 always has 16 bits
static int64_t scale_down(int64_t value, int shift)
{
    return shift >= 0 ? value >> shift : value * (int64_t(1) << -shift);
}

Solution solve(const NormalEquations& sums)
{
    Solution x;

    // normalize to 18-bit operands
    const int length = bit_length(uint64_t(sums.A[0] + sums.A[1]));
    x.sh = std::max(-8, length - 16);
    for (int b = 0; b < 2; ++b) {
        x.a[b] = max1(scale_down(sums.A[b], x.sh));
        x.c[b] = sat18(sums.C[b] >> (8 + x.sh));
        x.t[b] = sat18(sums.B[b] >> (8 + x.sh));
    }
    x.ad = max1(sat18(sums.Ad >> (16 + x.sh)));
    x.bd = sat18(sums.Bd >> (16 + x.sh));

    // arrow-shaped 3x3 system in closed form
    for (int b = 0; b < 2; ++b) {
        x.g[b] = sat18(x.c[b] * 65536 / x.a[b]);
        x.h[b] = sat18(x.t[b] * 65536 / x.a[b]);
    }
    x.sc = max1(x.ad - ((x.c[0] * x.g[0]) >> 16) - ((x.c[1] * x.g[1]) >> 16));
    x.nu = x.bd - ((x.c[0] * x.h[0]) >> 16) - ((x.c[1] * x.h[1]) >> 16);
    x.dd = sat18(x.nu * 65536 / x.sc);
    for (int b = 0; b < 2; ++b)
        x.dt[b] = sat18(x.h[b] - ((x.g[b] * x.dd) >> 16));
    return x;
}

uint32_t phase_step(int64_t increment)
{
    return uint32_t(uint64_t(increment * 10430));
}

void predict(LoopState& state, const Phases& estimate, const LoopParameters& parameters)
{
    const int64_t length = parameters.subblock_length;
    for (int n = 0; n < kPhases; ++n) {
        const uint32_t prediction = state.th[n] + uint32_t(uint64_t(state.w[n] * length));
        const int32_t error = wrap32(int64_t(estimate[n]) - prediction);
        state.th[n] = prediction + uint32_t(error >> parameters.gain_shift_phase);
        state.w[n] = int32_t(clamp64(int64_t(state.w[n]) + (error >> parameters.gain_shift_frequency),
                                     -kFrequencyLimit, kFrequencyLimit - 1));
    }
}

Estimator::Estimator(const LoopParameters& parameters) : parameters_(parameters)
{
    parameters_.validate();
}

void Estimator::load(int offset, const Phases& phase, const Frequencies& frequency)
{
    const int length = parameters_.subblock_length;
    if (offset < 0 || offset >= parameters_.frame_length || offset % length != 0)
        throw std::invalid_argument("the loop must start at a sub-block boundary inside the frame");
    for (int32_t w : frequency)
        if (w < -kFrequencyLimit || w >= kFrequencyLimit)
            throw std::invalid_argument("start frequency outside the predictor's range");

    running_ = true;
    start_ = generated_ = accepted_ = offset;
    first_subblock_ = offset / length;
    phase_ = phase;
    frequency_ = frequency;
    pending_.clear();
    centres_.clear();
    sums_.clear();
    solution_ = Solution();

    // predictor state of the sub-block before the first one
    for (int n = 0; n < kPhases; ++n) {
        state_.th[n] = phase[n] - uint32_t(uint64_t(int64_t(frequency[n]) * (length / 2)));
        state_.w[n] = frequency[n];
    }
}

void Estimator::halt()
{
    running_ = false;
    pending_.clear();
    centres_.clear();
    sums_.clear();
}

Phases Estimator::next_phases()
{
    if (!running_)
        throw std::logic_error("estimator is not running");
    const int64_t length = parameters_.subblock_length;
    const int64_t delay = parameters_.update_delay;
    const int64_t n = generated_;

    // every update due by now must have been solved
    const int64_t solved_through = (n - delay) / length * length;
    if (n - delay >= start_ + length && accepted_ < solved_through)
        throw std::logic_error("phase generator ran more than U symbols ahead of the builder");

    if (!pending_.empty() && pending_.front().effect < n)
        throw std::logic_error("a predictor update missed its symbol");

    if (n != start_) {
        if (!pending_.empty() && pending_.front().effect == n) {
            const Pending& update = pending_.front();
            for (int k = 0; k < kPhases; ++k) {
                phase_[k] = update.th[k] + uint32_t(uint64_t(int64_t(update.w[k]) * (length / 2 + delay)));
                frequency_[k] = update.w[k];
            }
            pending_.pop_front();
        } else {
            for (int k = 0; k < kPhases; ++k)
                phase_[k] += uint32_t(frequency_[k]);
        }
    }

    if (n % length == length / 2)
        centres_.emplace_back(n / length, phase_);
    ++generated_;
    return phase_;
}

std::optional<SubblockRecord> Estimator::accept(const TentativeOutput& symbol)
{
    if (!running_)
        throw std::logic_error("estimator is not running");
    if (accepted_ >= generated_)
        throw std::logic_error("tentative output of a symbol that has no phases yet");
    const int64_t length = parameters_.subblock_length;
    const bool training = this->training();
    const int64_t n = accepted_++;

    // data symbols stay out while the loop trains
    const int64_t offset = n % parameters_.frame_length;
    const bool known = offset < AirFrame::kPreambleLength || offset % length == 0;
    if (known || !training)
        sums_.add(symbol);
    if (n % length != length - 1)
        return std::nullopt;

    // end of sub-block k
    const int64_t k = n / length;
    if (centres_.empty() || centres_.front().first != k)
        throw std::logic_error("centre phase of the sub-block is missing");
    const Phases centre = centres_.front().second;
    centres_.pop_front();

    solution_ = solve(sums_);
    sums_.clear();
    const auto increments = solution_.increments();

    SubblockRecord record;
    record.k = k;
    for (int a = 0; a < kPhases; ++a)
        record.m[a] = centre[a] + phase_step(increments[a]);
    predict(state_, record.m, parameters_);
    record.th = state_.th;
    record.w = state_.w;

    pending_.push_back({n + 1 + parameters_.update_delay, state_.th, state_.w});
    return record;
}

}  // namespace pnt
