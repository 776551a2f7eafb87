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
    return queue_.commit(set, block, next_block_);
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

std::optional<FinalSymbol> Receiver::push(const StreamValues& x)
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

    if (frame_.known(entry.offset))
        return std::nullopt;

    FinalSymbol out;
    out.block = entry.block;
    out.offset = entry.offset;
    out.valid = current && smoother_.smoothable(loop_block);
    if (!out.valid)
        return out;

    const ParameterSet* set = queue_.find(entry.block);
    if (!set)
        throw std::logic_error("no parameter set for the block being read");
    const Phases phases = smoother_.phases(loop_block, entry.offset);
    out.label = final_labels(entry.x, phases, set->w_i, set->w_q, set->mode);
    out.frame_start = entry.offset == first_data_;
    return out;
}

}  // namespace pnt
