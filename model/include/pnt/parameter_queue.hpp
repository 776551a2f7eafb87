// Parameter sets (W, reference angles, mode) tagged with their first block
#pragma once

#include <cstdint>
#include <deque>

#include "pnt/controller.hpp"

namespace pnt {

enum class CommitResult { accepted, busy, late };

// Holds up to four sets. Both paths use the newest set whose tag is not
// after the block they are in. A set is dropped once the final path reads a
// block at or after the next set's tag, because the tentative path is never
// behind the final path.
class ParameterQueue {
public:
    static constexpr int kCapacity = 4;

    // `earliest` is the first block that has not started in the tentative
    // path; a tag before it or not after the newest tag is late. While the
    // loop is stopped, `earliest` is the start block and a tag for any other
    // block is late and counts as a dropped set, and a second set for the
    // start block replaces the first, even in a full queue.
    CommitResult commit(const ParameterSet& set, int64_t tag, int64_t earliest, bool stopped);

    const ParameterSet* find(int64_t block) const;
    const ParameterSet* oldest() const { return entries_.empty() ? nullptr : &entries_.front().set; }
    void retire(int64_t block);

    // Loop stop with the tentative path in `block`: every set for a later
    // block is dropped, and dropped() holds until the next accepted commit.
    // Returns true when a set was dropped.
    bool stop(int64_t block);
    bool dropped() const { return dropped_; }

    int size() const { return int(entries_.size()); }
    bool busy() const { return size() >= kCapacity; }
    int64_t tag(int index) const { return entries_[size_t(index)].tag; }

private:
    struct Entry {
        int64_t tag;
        ParameterSet set;
    };
    std::deque<Entry> entries_;
    bool dropped_ = false;
};

}  // namespace pnt
