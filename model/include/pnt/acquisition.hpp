// Frame sync, acquisition and the per-frame pilot check in front of the loop
#pragma once

#include <array>
#include <cstdint>
#include <deque>

#include "pnt/datapath.hpp"
#include "pnt/frame_sync.hpp"

namespace pnt {

// 14-iteration vectoring CORDIC, angle of (x, y) in 2^-16 turn
uint16_t vector_angle(int32_t x, int32_t y);

// Pilot correlations of one preamble, C_rs = sum x_r conj(k_s) over the two
// halves of the orthogonal pilots (offsets 64 to 79 and 80 to 95)
struct PilotCorrelations {
    std::array<std::array<std::array<ComplexValue, kStreams>, kStreams>, 2> half{};   // [h][r][s]
    ComplexValue full(int r, int s) const
    {
        return {half[0][r][s].i + half[1][r][s].i, half[0][r][s].q + half[1][r][s].q};
    }
};

PilotCorrelations correlate_pilots(const SymbolHistory& history, const PreambleSigns& signs, int64_t first);

// Phases and frequencies of d, t0, t1 from one preamble
struct AcquisitionResult {
    std::array<uint16_t, kPhases> phase{};        // at the pilot centre, 2^-16 turn
    std::array<int16_t, kPhases> step{};          // 2^-16 turn per 16 symbols
    Phases load_phase{};                          // at the first loop symbol
    Frequencies load_frequency{};                 // 2^-32 turn per symbol
};

// reference: path (a, b) at a * 2 + b
AcquisitionResult acquire(const PilotCorrelations& pilots, const std::array<uint16_t, 4>& reference,
                          const AcquisitionParameters& parameters);

// largest |acquired - loop| over the three angles, 2^-16 turn
int phase_distance(const AcquisitionResult& result, const std::array<uint16_t, kPhases>& loop);

// Register words of one preamble for the board controller
struct PilotReport {
    static constexpr int kWords = 34;
    std::array<uint32_t, kWords> word{};
};

PilotReport make_report(const PilotCorrelations& pilots, const std::array<uint16_t, kPhases>& loop,
                        bool running, bool fault, bool disagreed);

// Loop start carried by the vector at load_offset: that vector is rotated
// with `phase`, later ones gain `frequency` per symbol until the first update
struct LoopLoad {
    int subblock = 0;
    Phases phase{};
    Frequencies frequency{};
};

// One vector to the datapath, output_delay vectors after it left the aligner
struct AlignedVector {
    int64_t index = 0;       // aligner vectors since pairing, negative at first
    StreamValues x{};        // unspecified while not locked
    bool locked = false;     // frame offset valid
    int offset = 0;          // N - 1 while not locked
    uint8_t epoch = 0;       // 4 bits
    bool run = false;        // loop running from this vector on
    bool load = false;       // loop takes `loop` at this vector
    LoopLoad loop{};
};

enum class AcquisitionState { unpaired, search, switching, acquire, run };

class Acquisition {
public:
    explicit Acquisition(const AcquisitionParameters& parameters = AcquisitionParameters());

    // reference angle table of the parameter set in use
    void set_reference(const std::array<uint16_t, 4>& reference) { reference_ = reference; }

    // either link lost, or both links up again
    void unpair();
    void pair();

    // one vector from each link, popped together
    AlignedVector step(const LinkSymbols& a, const LinkSymbols& b);

    // rotator angles that the estimator applied to an output vector
    void observe_loop(int offset, const Angles& angles);

    // pilot agreement of the loop's last closed frame, as it stands when the
    // next vector leaves
    void observe_agreement(bool valid, bool fault)
    {
        agreement_valid_ = valid;
        agreement_fault_ = fault;
    }

    // reports of every preamble since the last call
    std::deque<PilotReport>& reports() { return reports_; }

    AcquisitionState state() const { return state_; }
    const SyncDecision& decision() const { return decision_; }
    const AcquisitionResult& last_result() const { return result_; }
    int last_distance() const { return distance_; }
    int64_t loads() const { return loads_; }
    int64_t faults() const { return faults_; }
    int64_t resyncs() const { return resyncs_; }
    int64_t disagreements() const { return disagreements_; }
    int metric(int link) const { return sync_.last_metric(link); }
    const FrameSync& sync() const { return sync_; }

private:
    bool input_locked() const { return state_ == AcquisitionState::acquire || state_ == AcquisitionState::run; }
    void unlock(int64_t next_index);
    void decide(AlignedVector& out);

    AcquisitionParameters parameters_;
    AirFrame frame_;
    PreambleSigns signs_;
    LinkAligner aligner_;
    SymbolHistory history_;
    FrameSync sync_;
    std::array<uint16_t, 4> reference_{};

    AcquisitionState state_ = AcquisitionState::unpaired;
    int64_t index_ = 0;
    SyncDecision decision_;
    bool switch_pending_ = false;
    int offset_ = 0;          // input side
    int lock_age_ = 0;        // input vectors since the switch, saturating
    uint8_t epoch_ = 0;
    bool running_ = false;

    std::array<uint16_t, kPhases> snapshot_{};
    bool snapshot_taken_ = false;
    bool agreement_valid_ = false;
    bool agreement_fault_ = false;

    bool result_pending_ = false;
    PilotCorrelations pilots_;
    AcquisitionResult result_;
    int distance_ = 0;
    int fault_run_ = 0;
    int64_t loads_ = 0;
    int64_t faults_ = 0;
    int64_t resyncs_ = 0;
    int64_t disagreements_ = 0;
    std::deque<PilotReport> reports_;
};

}  // namespace pnt
