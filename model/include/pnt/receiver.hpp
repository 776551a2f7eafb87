// Symbol-level receiver: tentative path, estimator, smoother, buffer, final path
#pragma once

#include <cstdint>
#include <optional>

#include "pnt/channel.hpp"
#include "pnt/estimator.hpp"
#include "pnt/final_path.hpp"
#include "pnt/parameter_queue.hpp"
#include "pnt/pilot_check.hpp"
#include "pnt/quality.hpp"
#include "pnt/smoother.hpp"

namespace pnt {

// State from which acquisition starts the loop. The next vector pushed is at
// frame offset `frame_offset` (a multiple of L) and is rotated with `phase`
// (d, t0, t1). Later vectors gain `frequency` per symbol until the first
// update takes effect.
struct LoopStart {
    int frame_offset = 0;
    Phases phase{};
    Frequencies frequency{};
};

// what the loop did with the last vector pushed
struct ReceiverTrace {
    bool in_loop = false;
    int64_t block = 0;
    int offset = 0;
    Phases phases{};
    TentativeOutput tentative;
    std::optional<SubblockRecord> record;
};

// the final path's last vector, when it was read with smoothed phases
struct FinalTrace {
    int64_t block = 0;
    int offset = 0;
    bool known = false;
    FinalVector values;
};

// Blocks are numbered over the receiver's lifetime. The frame in which the
// loop starts takes the next unused number, so parameter-set tags stay
// ordered across restarts, and a reload of a running loop keeps the number
// of its frame. Every start() and stop() begins a new link epoch, and
// vectors of an earlier epoch leave invalid. A frame start at which the
// pilot check breaks the run (the loop not yet settled, or no longer steady)
// begins a new epoch too, so the frame before it and everything older leave
// invalid.
class Receiver {
public:
    explicit Receiver(const LoopParameters& parameters);

    // commit a parameter set for blocks from `block` on
    CommitResult commit(const ParameterSet& set, int64_t block);

    // Acquisition hook: start (or reload) the loop at the next vector
    void start(const LoopStart& start);

    // link lost: the loop stops, every buffered vector leaves invalid and
    // the sets for blocks not yet reached are dropped
    void stop();

    // one input vector; returns the final path's symbol when the vector read
    // from the buffer is a data symbol of a frame
    std::optional<FinalSymbol> push(const StreamValues& x);
    std::optional<FinalSymbol> push(const ReceiveVector& vector);

    // Model runs only: the loop takes `decided` (levels of the sent data
    // points) in place of the tentative slicer's decisions.
    std::optional<FinalSymbol> push(const StreamValues& x, const StreamValues* decided);

    // header formed by the last push, when the vector read from the buffer
    // was the parameter switch of a block
    const std::optional<FinalHeader>& header() const { return header_; }

    // Quality report of the last frame that the final path read whole within
    // one loop run. A frame cut short leaves the report held before in place.
    const std::optional<QualityReport>& quality_report() const { return quality_; }
    int64_t quality_reports() const { return quality_count_; }
    // the newest report, once, if one was formed since the last take
    std::optional<QualityReport> take_quality_report();

    const std::optional<FinalTrace>& final_trace() const { return final_trace_; }

    bool running() const { return running_; }
    int64_t block() const { return block_; }        // block of the next vector
    int frame_offset() const { return offset_; }    // its frame offset
    int64_t earliest_tag() const { return next_block_; }

    const ParameterQueue& queue() const { return queue_; }
    const ReceiverTrace& trace() const { return trace_; }
    const LoopParameters& parameters() const { return parameters_; }
    const AirFrame& frame() const { return frame_; }
    const Estimator& estimator() const { return estimator_; }
    const Smoother& smoother() const { return smoother_; }
    const PilotCheck& pilot_check() const { return check_; }
    int64_t run_breaks() const { return breaks_; }

private:
    std::optional<FinalSymbol> read(const BufferEntry& entry);

    LoopParameters parameters_;
    AirFrame frame_;
    int first_data_;
    ParameterQueue queue_;
    Estimator estimator_;
    Smoother smoother_;
    PilotCheck check_;
    BlockBuffer buffer_;

    bool running_ = false;
    int64_t run_ = 0;
    int64_t run_base_ = 0;     // block number of the run's first frame
    int64_t block_ = 0;
    int64_t next_block_ = 0;
    int offset_ = 0;
    int64_t final_block_ = -1;
    std::optional<FinalHeader> header_;
    int64_t breaks_ = 0;
    ReceiverTrace trace_;
    std::optional<FinalTrace> final_trace_;

    bool block_clean_ = false;
    std::optional<ParameterSet> equalizer_set_;
    int64_t equalizer_block_ = -1;

    QualityReport quality_frame_;
    bool quality_clean_ = false;
    std::optional<QualityReport> quality_;
    bool quality_taken_ = true;
    int64_t quality_count_ = 0;
};

}  // namespace pnt
