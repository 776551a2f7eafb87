// Link pairing, coarse frame detection and exact frame timing
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "pnt/datapath.hpp"
#include "pnt/transmitter.hpp"

namespace pnt {

struct AcquisitionParameters {
    int frame_length = 4096;      // N
    int subblock_length = 32;     // L
    int coarse_threshold = 1536;
    int coarse_warmup = 80;       // symbols after a search starts
    int coarse_window = 40;       // peak search from the first crossing
    int pair_timeout = 32;        // from one link's window end to the other's
    int fine_span = 8;            // candidates either side of the coarse estimate
    int fine_first = 32;          // first frame offset of the fine template
    int fine_shift = 4;
    int skew_limit = 15;
    int sync_delay = 3072;        // from the later coarse peak to the switch
    int output_delay = 384;       // aligned vectors to the datapath
    int load_offset = 128;        // frame offset at which a loaded loop starts
    int check_limit = 8192;       // 45 degrees in 2^-16 turn
    int fault_limit = 4;
    // the pilot agreement of the frame before counts at each decision; off
    // reproduces the check of release 1.1 in model runs
    bool agreement_check = true;

    void validate() const;
};

constexpr int kLinks = 2;
constexpr int kHistoryLength = 512;
constexpr int kReferenceOffset = 80;   // loop snapshot
constexpr int kLastPilotOffset = 95;

// H and V of one receive link
using LinkSymbols = std::array<ComplexValue, 2>;

// Sign-and-add known symbols of the preamble: negative sign bits per stream
struct PreambleSigns {
    explicit PreambleSigns(const AirFrame& frame);
    std::array<std::array<bool, AirFrame::kPreambleLength>, kStreams> i_negative{};
    std::array<std::array<bool, AirFrame::kPreambleLength>, kStreams> q_negative{};
};

// x conj(k) for a known QPSK point k = (+-1, +-1)
inline ComplexValue conj_sign_product(const ComplexValue& x, bool i_negative, bool q_negative)
{
    const int32_t ki = i_negative ? -1 : 1;
    const int32_t kq = q_negative ? -1 : 1;
    return {x.i * ki + x.q * kq, x.q * ki - x.i * kq};
}

// Delay-and-correlate detector on the sign bits of one link's two streams
class CoarseDetector {
public:
    // takes the next vector of the link and returns its metric M(n)
    int push(const LinkSymbols& x);

private:
    std::array<uint8_t, 16> signs_{};           // {vQ, vI, hQ, hI} of n-1 .. n-16
    std::array<std::array<int, 2>, 16> terms_{};
    std::array<int, 2> sum_{};                  // P(n)
    std::array<std::array<int, 2>, 32> sums_{}; // P(n-1) .. P(n-32)
    int head_ = 0;
    int sum_head_ = 0;
};

// Stored vectors of the aligned stream, indexed by symbol count
class SymbolHistory {
public:
    void push(int64_t index, const StreamValues& x);
    const StreamValues& at(int64_t index) const;
    bool holds(int64_t index) const;

private:
    std::array<StreamValues, kHistoryLength> store_{};
    std::array<int64_t, kHistoryLength> owner_{};
};

// Sum over the receive streams of a link and all transmit streams of
// |C_rs >> shift|^2, C_rs the template correlation of a frame starting at tau
int64_t fine_metric(const SymbolHistory& history, const PreambleSigns& signs,
                    const AcquisitionParameters& parameters, int link, int64_t tau);

// Pairs links A and B and delays the earlier one by whole symbols
class LinkAligner {
public:
    void restart() { written_ = 0; }
    void set_delays(int delay_a, int delay_b) { delay_ = {delay_a, delay_b}; }
    StreamValues push(const LinkSymbols& a, const LinkSymbols& b);

private:
    std::array<std::array<LinkSymbols, 16>, kLinks> line_{};
    std::array<int, kLinks> delay_{};
    int64_t written_ = 0;
};

struct SyncDecision {
    bool valid = false;
    int64_t peak[kLinks] = {0, 0};     // coarse estimates, index of offset 63
    int64_t start[kLinks] = {0, 0};    // exact frame start of each link
    int64_t switch_index = 0;
    int delay[kLinks] = {0, 0};
    int switch_offset = 0;             // frame offset of the switch vector
};

// Coarse detection on both links and the exact search around it
class FrameSync {
public:
    FrameSync(const AcquisitionParameters& parameters, const PreambleSigns& signs)
        : parameters_(parameters), signs_(&signs) {}

    // start a search whose first usable vector is index
    void restart(int64_t index);

    // one aligned vector; history must already hold it. Returns true on the
    // vector that completes the template of the later link, with the
    // decision filled in.
    bool push(int64_t index, const StreamValues& x, const SymbolHistory& history, SyncDecision& decision);

    int last_metric(int link) const { return metric_[link]; }
    int64_t pair_timeouts() const { return pair_timeouts_; }
    int64_t skew_rejects() const { return skew_rejects_; }
    int64_t edge_rejects() const { return edge_rejects_; }

private:
    AcquisitionParameters parameters_;
    const PreambleSigns* signs_;
    std::array<CoarseDetector, kLinks> detector_{};
    std::array<int, kLinks> metric_{};
    int64_t start_ = 0;
    bool searching_ = false;
    bool pending_ = false;
    std::array<int, kLinks> window_left_{};   // >0 while a peak window is open
    std::array<bool, kLinks> found_{};
    std::array<int, kLinks> best_{};
    std::array<int64_t, kLinks> peak_{};
    int64_t first_found_ = 0;
    int64_t pair_timeouts_ = 0;
    int64_t skew_rejects_ = 0;
    int64_t edge_rejects_ = 0;
};

}  // namespace pnt
