#include "reference.hpp"

#include <algorithm>
#include <stdexcept>
#include <string>

namespace top {

Reference::Reference(const pnt::LoopParameters& loop, const pnt::AcquisitionParameters& acquisition,
                     int generation)
    : loop_(loop), parameters_(acquisition), processor_(loop, acquisition), generation_(generation)
{
}

void Reference::pair()
{
    processor_.pair();
    paired_ = true;
    popped_.clear();
    popped_base_ = 0;
}

void Reference::unpair()
{
    if (!paired_)
        return;
    processor_.unpair();
    paired_ = false;
}

void Reference::pop(const LinkSymbol& a, const LinkSymbol& b, std::deque<Expected>& out,
                    std::deque<Expected>& headers)
{
    if (!paired_)
        throw std::logic_error("pop without paired links");
    ++pops_;
    popped_.push_back({a, b});

    const auto final = processor_.step(a.value, b.value);
    const pnt::AlignedVector& vector = processor_.last_vector();

    // where the two link parts of this vector came from
    Source source;
    if (vector.locked) {
        const auto& decision = processor_.acquisition().decision();
        const int64_t index_a = vector.index - decision.delay[0] - popped_base_;
        const int64_t index_b = vector.index - decision.delay[1] - popped_base_;
        if (index_a < 0 || index_b < 0)
            throw std::logic_error("locked vector older than the pop history");
        const LinkSymbol& part_a = popped_[size_t(index_a)][0];
        const LinkSymbol& part_b = popped_[size_t(index_b)][1];
        source.air = part_a.air;
        source.time = std::max(part_a.arrival, part_b.arrival);
        source.located = true;
    }

    const pnt::ReceiverTrace& trace = processor_.receiver().trace();
    source.in_loop = trace.in_loop;
    source.block = trace.block;
    source.offset = trace.offset;
    if (trace.in_loop && vector.locked) {
        last_air_ = source.air;
        last_block_ = trace.block;
        last_offset_ = trace.offset;
    }

    // the buffer gives back the vector written N + D + S pushes before
    buffered_.push_back(source);
    if (int64_t(buffered_.size()) > loop_.buffer_delay()) {
        const Source old = buffered_.front();
        buffered_.pop_front();
        const auto& header = processor_.receiver().header();
        if (header) {
            if (!old.in_loop || old.block != header->block || old.offset != pnt::AirFrame::kShortLength)
                throw std::logic_error("buffer bookkeeping lost its place at a header");
            Expected expected;
            expected.label.fill(pnt::header_word(header->mode, header->block));
            expected.header = true;
            expected.block = header->block;
            expected.offset = old.offset;
            expected.air = old.air;
            expected.input_time = old.time;
            expected.generation = generation_;
            headers.push_back(expected);
        }
        if (final) {
            if (!old.in_loop || old.block != final->block || old.offset != final->offset)
                throw std::logic_error("buffer bookkeeping lost its place");
            final_block_ = final->block;
            final_offset_ = final->offset;
            final_pops_ = pops_;
            if (old.located)
                note_air_frame(old);
            if (final->valid) {
                Expected expected;
                expected.label = final->label;
                expected.frame_start = final->frame_start;
                expected.block = final->block;
                expected.offset = final->offset;
                expected.air = old.air;
                expected.input_time = old.time;
                expected.generation = generation_;
                out.push_back(expected);
            }
        }
    } else if (final || processor_.receiver().header()) {
        throw std::logic_error("buffer gave a vector back early");
    }

    // keep enough pops for the longest link delay
    while (int64_t(popped_.size()) > parameters_.output_delay + 64) {
        popped_.pop_front();
        ++popped_base_;
    }
}

void Reference::note_air_frame(const Source& source)
{
    const int64_t start = source.air - source.offset;
    const int64_t frame = start / loop_.frame_length;
    if (start % loop_.frame_length != 0 || start < 0) {
        if (frame_faults_.size() < 10)
            frame_faults_.push_back("block " + std::to_string(source.block) + " offset " +
                                    std::to_string(source.offset) + " holds air symbol " +
                                    std::to_string(source.air) + ", so its frame is not an air frame");
        return;
    }
    const auto [entry, added] = air_frames_.emplace(source.block, frame);
    if (!added && entry->second != frame && frame_faults_.size() < 10)
        frame_faults_.push_back("block " + std::to_string(source.block) + " holds air frames " +
                                std::to_string(entry->second) + " and " + std::to_string(frame));
}

int64_t Reference::air_frame(int64_t block) const
{
    const auto found = air_frames_.find(block);
    return found == air_frames_.end() ? -1 : found->second;
}

std::vector<std::string> Reference::take_frame_faults()
{
    std::vector<std::string> faults;
    faults.swap(frame_faults_);
    return faults;
}

}  // namespace top
