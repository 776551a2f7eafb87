#include "pnt/receiver.hpp"

#include <stdexcept>

namespace pnt {

namespace {

LoopParameters checked(const LoopParameters& parameters)
{
    parameters.validate();
    return parameters;
}

}  // namespace

Receiver::Receiver(const LoopParameters& parameters)
    : parameters_(checked(parameters)),
      frame_(parameters.frame_length, parameters.subblock_length),
      first_data_(first_data_offset(frame_)),
      estimator_(parameters),
      smoother_(parameters),
      check_(parameters.frame_length, parameters.subblock_length),
      buffer_(parameters.buffer_delay())
{
}

CommitResult Receiver::commit(const ParameterSet& set, int64_t block)
{
    return queue_.commit(set, block, next_block_, !running_);
}

void Receiver::start(const LoopStart& start)
{
    // a reload inside the running loop's frame keeps the frame's number
    const bool reload = running_;
    if (reload && start.frame_offset != offset_)
        throw std::logic_error("loop reload away from the frame position of the running loop");
    if (!reload && (queue_.dropped() || !queue_.find(next_block_)))
        throw std::logic_error("no parameter set for the block in which the loop starts");

    estimator_.load(start.frame_offset, start.phase, start.frequency);
    smoother_.start(start.frame_offset / parameters_.subblock_length);
    check_.restart();
    running_ = true;
    ++run_;
    if (!reload) {
        block_ = next_block_;
        next_block_ = block_ + 1;
    }
    run_base_ = block_;
    offset_ = start.frame_offset;
}

void Receiver::stop()
{
    if (!running_)
        return;
    estimator_.halt();
    smoother_.stop();
    check_.restart();
    running_ = false;
    ++run_;
    queue_.stop(block_);
}

std::optional<FinalSymbol> Receiver::push(const ReceiveVector& vector)
{
    StreamValues x;
    for (int s = 0; s < kStreams; ++s)
        x[s] = {vector.i[s], vector.q[s]};
    return push(x);
}

std::optional<FinalSymbol> Receiver::push(const StreamValues& x) { return push(x, nullptr); }

std::optional<FinalSymbol> Receiver::push(const StreamValues& x, const StreamValues* decided)
{
    BufferEntry entry;
    entry.x = x;
    header_.reset();
    trace_.in_loop = running_;
    trace_.record.reset();

    if (running_) {
        const ParameterSet* set = queue_.find(block_);
        if (!set)
            throw std::logic_error("no parameter set for the current block");

        // the pilot check can end the run at a frame start
        if (offset_ == 0 && check_.take_break()) {
            ++run_;
            ++breaks_;
        }

        // tentative path and estimator
        TentativeInput in;
        in.x = x;
        trace_.phases = estimator_.next_phases();
        in.angles = derot(trace_.phases);
        in.known = known_vector(frame_, offset_);
        trace_.tentative = tentative_path(in, set->w_i, set->w_q, set->mode);
        if (decided && !in.known.known)
            for (int s = 0; s < kStreams; ++s) {
                trace_.tentative.level[s] = (*decided)[s];
                trace_.tentative.error[s] = error_of(trace_.tentative.y[s], trace_.tentative.level[s]);
            }
        trace_.record = estimator_.accept(trace_.tentative);
        if (trace_.record)
            smoother_.add(*trace_.record);
        check_.add(offset_, trace_.tentative, set->mode);
        trace_.block = block_;
        trace_.offset = offset_;

        entry.in_frame = true;
        entry.offset = offset_;
        entry.block = block_;
        entry.run = run_;

        if (++offset_ == parameters_.frame_length) {
            offset_ = 0;
            ++block_;
            next_block_ = block_ + 1;
        }
    }

    const std::optional<BufferEntry> old = buffer_.write(entry);
    if (!old || !old->in_frame)
        return std::nullopt;
    return read(*old);
}

std::optional<FinalSymbol> Receiver::read(const BufferEntry& entry)
{
    const bool current = running_ && entry.run == run_;
    const int64_t loop_block = entry.block - run_base_;
    final_trace_.reset();

    // the final path takes its set at the start of each block
    if (entry.block > final_block_) {
        final_block_ = entry.block;
        queue_.retire(final_block_);
        if (current)
            smoother_.release(loop_block);
    }

    // the header of every block read, whether its labels leave valid or not
    if (entry.offset == AirFrame::kShortLength) {
        const ParameterSet* set = queue_.find(entry.block);
        if (!set)
            throw std::logic_error("no parameter set for the header of the block being read");
        header_ = FinalHeader{set->mode, entry.block};
    }

    // A block is clean from a current offset 0 until a vector that is not
    // current, and the equalizer takes a clean block's set at its switch.
    // Before the switch it still holds the set of the block before.
    if (!current)
        block_clean_ = false;
    else if (entry.offset == 0)
        block_clean_ = true;
    if (block_clean_ && entry.offset == AirFrame::kShortLength) {
        equalizer_set_ = *queue_.find(entry.block);
        equalizer_block_ = entry.block;
    }

    // Quality frame. A clean block with no smoothed phases (the loop's first
    // block, when the loop starts at offset 0) forms no report, because the
    // datapath would sum it with whatever angles the smoother still serves.
    if (!block_clean_) {
        quality_clean_ = false;
    } else if (entry.offset == 0) {
        quality_clean_ = smoother_.smoothable(loop_block);
        quality_frame_ = QualityReport{};
        quality_frame_.block = entry.block;
        quality_frame_.valid = quality_clean_;
    }
    const bool summed = quality_clean_ && entry.offset >= AirFrame::kShortLength;
    if (summed && entry.offset == AirFrame::kShortLength)
        quality_frame_.mode = equalizer_set_->mode;

    const bool known = frame_.known(entry.offset);
    const bool valid = current && smoother_.smoothable(loop_block);
    if (summed || (valid && !known)) {
        if (!equalizer_set_ || (entry.offset >= AirFrame::kShortLength && equalizer_block_ != entry.block))
            throw std::logic_error("the final path holds no set of the block being read");
        const ParameterSet& set = *equalizer_set_;
        const Phases phases = smoother_.phases(loop_block, entry.offset);
        FinalTrace trace;
        trace.block = entry.block;
        trace.offset = entry.offset;
        trace.known = known;
        trace.values = final_vector(entry.x, phases, set.w_i, set.w_q, set.mode, known_vector(frame_, entry.offset));
        final_trace_ = trace;
    }

    if (summed) {
        auto& sums = known ? quality_frame_.known_sum : quality_frame_.data_sum;
        for (int s = 0; s < kStreams; ++s)
            sums[size_t(s)] += final_trace_->values.term[size_t(s)];
    }

    // the report at the frame's last vector
    if (quality_clean_ && entry.offset == parameters_.frame_length - 1) {
        quality_ = quality_frame_;
        quality_taken_ = false;
        ++quality_count_;
        quality_clean_ = false;
    }

    if (known)
        return std::nullopt;
    FinalSymbol out;
    out.block = entry.block;
    out.offset = entry.offset;
    out.valid = valid;
    if (!valid)
        return out;
    out.label = final_trace_->values.label;
    out.frame_start = entry.offset == first_data_;
    return out;
}

std::optional<QualityReport> Receiver::take_quality_report()
{
    if (quality_taken_)
        return std::nullopt;
    quality_taken_ = true;
    return quality_;
}

}  // namespace pnt
