#include "pnt/parameter_queue.hpp"

#include <stdexcept>

namespace pnt {

CommitResult ParameterQueue::commit(const ParameterSet& set, int64_t tag, int64_t earliest, bool stopped)
{
    check_mode(set.mode);

    // start set again while stopped, in place and so even when full
    if (stopped && tag == earliest && !entries_.empty() && entries_.back().tag == earliest) {
        entries_.back().set = set;
        dropped_ = false;
        return CommitResult::accepted;
    }

    if (busy())
        return CommitResult::busy;
    if (stopped && tag != earliest) {
        dropped_ = true;
        return CommitResult::late;
    }
    if (tag < earliest || (!entries_.empty() && tag <= entries_.back().tag))
        return CommitResult::late;
    entries_.push_back({tag, set});
    dropped_ = false;
    return CommitResult::accepted;
}

const ParameterSet* ParameterQueue::find(int64_t block) const
{
    const ParameterSet* found = nullptr;
    for (const Entry& entry : entries_)
        if (entry.tag <= block)
            found = &entry.set;
    return found;
}

bool ParameterQueue::stop(int64_t block)
{
    const size_t before = entries_.size();
    while (!entries_.empty() && entries_.back().tag > block)
        entries_.pop_back();
    if (entries_.size() == before)
        return false;
    dropped_ = true;
    return true;
}

void ParameterQueue::retire(int64_t block)
{
    while (entries_.size() > 1 && entries_[1].tag <= block)
        entries_.pop_front();
}

}  // namespace pnt
