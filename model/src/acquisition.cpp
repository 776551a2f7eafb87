#include "pnt/acquisition.hpp"

#include <algorithm>
#include <cstdlib>
#include <stdexcept>

namespace pnt {

namespace {

constexpr int32_t kArctangent[14] = {131072, 77376, 40884, 20753, 10417, 5213, 2607,
                                     1304,   652,   326,   163,   81,    41,    20};

inline int32_t signed16(int32_t value) { return int32_t(int16_t(uint16_t(value & 0xFFFF))); }

}  // namespace

uint16_t vector_angle(int32_t x, int32_t y)
{
    if (x < -(1 << 19) || x >= (1 << 19) || y < -(1 << 19) || y >= (1 << 19))
        throw std::range_error("vectoring input beyond 20 bits");

    // half-turn pre-rotation into the right half plane
    int32_t z = 0;
    if (x < 0) {
        x = -x;
        y = -y;
        z = 1 << 19;
    }
    x *= 16;
    y *= 16;

    for (int i = 0; i < 14; ++i) {
        const int32_t x_shift = x >> i;
        const int32_t y_shift = y >> i;
        if (y >= 0) {
            x += y_shift;
            y -= x_shift;
            z += kArctangent[i];
        } else {
            x -= y_shift;
            y += x_shift;
            z -= kArctangent[i];
        }
    }
    return uint16_t((z + 8) >> 4);
}

PilotCorrelations correlate_pilots(const SymbolHistory& history, const PreambleSigns& signs, int64_t first)
{
    PilotCorrelations pilots;
    for (int k = 0; k < 32; ++k) {
        const int o = AirFrame::kShortLength + k;
        const StreamValues& x = history.at(first + k);
        auto& half = pilots.half[k >> 4];
        for (int r = 0; r < kStreams; ++r)
            for (int s = 0; s < kStreams; ++s) {
                const ComplexValue product = conj_sign_product(x[r], signs.i_negative[s][o], signs.q_negative[s][o]);
                half[r][s].i += product.i;
                half[r][s].q += product.q;
            }
    }
    return pilots;
}

AcquisitionResult acquire(const PilotCorrelations& pilots, const std::array<uint16_t, 4>& reference,
                          const AcquisitionParameters& parameters)
{
    // co-polar sums per path, whole pilot section and each half
    int32_t angle[2][2], first[2][2], second[2][2];
    for (int a = 0; a < 2; ++a)
        for (int b = 0; b < 2; ++b) {
            ComplexValue sum[2];
            for (int h = 0; h < 2; ++h) {
                const ComplexValue& co_h = pilots.half[h][2 * a][2 * b];
                const ComplexValue& co_v = pilots.half[h][2 * a + 1][2 * b + 1];
                sum[h] = {co_h.i + co_v.i, co_h.q + co_v.q};
            }
            angle[a][b] = vector_angle(sum[0].i + sum[1].i, sum[0].q + sum[1].q);
            first[a][b] = vector_angle(sum[0].i, sum[0].q);
            second[a][b] = vector_angle(sum[1].i, sum[1].q);
        }

    // path (1, b) turns by t_b, path (0, b) by d + t_b
    AcquisitionResult result;
    const int32_t t0 = angle[1][0] - reference[2];
    const int32_t t1 = angle[1][1] - reference[3];
    const int32_t d0 = angle[0][0] - reference[0] - t0;
    const int32_t d1 = angle[0][1] - reference[1] - t1;
    const int32_t d = d0 + (signed16(d1 - d0) >> 1);
    result.phase = {uint16_t(d & 0xFFFF), uint16_t(t0 & 0xFFFF), uint16_t(t1 & 0xFFFF)};

    // turn from the first half to the second, 16 symbols apart
    int32_t turn[2][2];
    for (int a = 0; a < 2; ++a)
        for (int b = 0; b < 2; ++b)
            turn[a][b] = signed16(second[a][b] - first[a][b]);
    const int32_t step_d0 = signed16(turn[0][0] - turn[1][0]);
    const int32_t step_d1 = signed16(turn[0][1] - turn[1][1]);
    result.step = {int16_t(signed16(step_d0 + (signed16(step_d1 - step_d0) >> 1))), int16_t(turn[1][0]),
                   int16_t(turn[1][1])};

    // phases of the first loop symbol, the angles belonging to the pilot
    // centre 79.5
    const int64_t twice_span = 2 * int64_t(parameters.load_offset) - 159;
    for (int k = 0; k < kPhases; ++k) {
        result.load_frequency[k] = int32_t(result.step[k]) * 4096;
        const int64_t advance = int64_t(result.step[k]) * twice_span * 2048;
        result.load_phase[k] = uint32_t((uint64_t(result.phase[k]) << 16) + uint64_t(advance));
    }
    return result;
}

int phase_distance(const AcquisitionResult& result, const std::array<uint16_t, kPhases>& loop)
{
    int distance = 0;
    for (int k = 0; k < kPhases; ++k)
        distance = std::max(distance, std::abs(signed16(int32_t(result.phase[k]) - loop[k])));
    return distance;
}

PilotReport make_report(const PilotCorrelations& pilots, const std::array<uint16_t, kPhases>& loop,
                        bool running, bool fault, bool disagreed)
{
    PilotReport report;
    for (int r = 0; r < kStreams; ++r)
        for (int s = 0; s < kStreams; ++s) {
            const ComplexValue value = pilots.full(r, s);
            report.word[2 * (4 * r + s)] = uint32_t(value.i);
            report.word[2 * (4 * r + s) + 1] = uint32_t(value.q);
        }
    const std::array<uint16_t, kPhases> shown = running ? loop : std::array<uint16_t, kPhases>{};
    report.word[32] = uint32_t(shown[kPhaseD]) | uint32_t(shown[kPhaseT0]) << 16;
    report.word[33] = uint32_t(shown[kPhaseT1]) | uint32_t(running) << 16 | uint32_t(fault) << 17 |
                      uint32_t(disagreed) << 18;
    return report;
}

Acquisition::Acquisition(const AcquisitionParameters& parameters)
    : parameters_(parameters),
      frame_(parameters.frame_length, parameters.subblock_length),
      signs_(frame_),
      sync_(parameters, signs_)
{
    parameters_.validate();
}

void Acquisition::unpair()
{
    state_ = AcquisitionState::unpaired;
    running_ = false;
    switch_pending_ = false;
    result_pending_ = false;
    lock_age_ = 0;
}

void Acquisition::pair()
{
    unpair();
    state_ = AcquisitionState::search;
    index_ = 0;
    epoch_ = uint8_t((epoch_ + 1) & 15);
    fault_run_ = 0;
    aligner_.set_delays(0, 0);
    aligner_.restart();
    sync_.restart(0);
}

void Acquisition::unlock(int64_t next_index)
{
    state_ = AcquisitionState::search;
    running_ = false;
    result_pending_ = false;
    lock_age_ = 0;
    aligner_.set_delays(0, 0);
    sync_.restart(next_index);
}

void Acquisition::observe_loop(int offset, const Angles& angles)
{
    if (lock_age_ < parameters_.output_delay || offset != kReferenceOffset)
        return;
    for (int k = 0; k < kPhases; ++k)
        snapshot_[k] = uint16_t(-angles[k]);
    snapshot_taken_ = running_;
}

AlignedVector Acquisition::step(const LinkSymbols& a, const LinkSymbols& b)
{
    if (state_ == AcquisitionState::unpaired)
        throw std::logic_error("step without paired links");

    // new delays and frame position take effect on the switch vector
    if (switch_pending_ && index_ == decision_.switch_index) {
        switch_pending_ = false;
        if (decision_.valid) {
            aligner_.set_delays(decision_.delay[0], decision_.delay[1]);
            offset_ = decision_.switch_offset;
            state_ = AcquisitionState::acquire;
        } else {
            unlock(index_);
        }
    }

    // input side
    const StreamValues x = aligner_.push(a, b);
    history_.push(index_, x);
    SyncDecision decision;
    if (sync_.push(index_, x, history_, decision)) {
        decision_ = decision;
        switch_pending_ = true;
        state_ = AcquisitionState::switching;
    }
    const bool locked = input_locked();
    const int offset = offset_;
    if (locked) {
        if (offset == kLastPilotOffset && lock_age_ >= 31) {
            pilots_ = correlate_pilots(history_, signs_, index_ - 31);
            result_ = acquire(pilots_, reference_, parameters_);
            result_pending_ = true;
        }
        offset_ = offset_ + 1 == parameters_.frame_length ? 0 : offset_ + 1;
    }

    // output side, output_delay vectors behind
    AlignedVector out;
    out.index = index_ - parameters_.output_delay;
    if (history_.holds(out.index))
        out.x = history_.at(out.index);
    out.locked = locked && lock_age_ >= parameters_.output_delay;
    if (out.locked) {
        out.offset = offset - parameters_.output_delay;
        if (out.offset < 0)
            out.offset += parameters_.frame_length;
        if (out.offset == 0)
            snapshot_taken_ = false;
        if (out.offset == parameters_.load_offset && result_pending_)
            decide(out);
    }
    if (input_locked() && lock_age_ < parameters_.output_delay)
        ++lock_age_;
    if (!out.locked)
        out.offset = parameters_.frame_length - 1;
    out.run = running_;
    out.epoch = epoch_;
    ++index_;
    return out;
}

// Acts on the preamble of the frame whose load_offset vector is leaving
void Acquisition::decide(AlignedVector& out)
{
    result_pending_ = false;
    const bool was_running = state_ == AcquisitionState::run;
    bool fault = false;
    bool disagreed = false;
    if (was_running) {
        // a running frame without a snapshot counts as a fault
        distance_ = snapshot_taken_ ? phase_distance(result_, snapshot_) : 32768;
        disagreed = parameters_.agreement_check && agreement_valid_ && agreement_fault_;
        fault = distance_ > parameters_.check_limit || disagreed;
        disagreements_ += disagreed;
    }
    reports_.push_back(make_report(pilots_, snapshot_, was_running, fault, disagreed));

    if (was_running && !fault) {
        fault_run_ = 0;
        return;
    }
    if (fault) {
        ++faults_;
        if (++fault_run_ >= parameters_.fault_limit) {
            fault_run_ = 0;
            ++resyncs_;
            epoch_ = uint8_t((epoch_ + 1) & 15);
            out.locked = false;
            unlock(index_ + 1);
            return;
        }
    }
    running_ = true;
    state_ = AcquisitionState::run;
    epoch_ = uint8_t((epoch_ + 1) & 15);
    ++loads_;
    out.load = true;
    out.loop.subblock = parameters_.load_offset / parameters_.subblock_length;
    out.loop.phase = result_.load_phase;
    out.loop.frequency = result_.load_frequency;
}

}  // namespace pnt
