// Block buffer and final path
#pragma once

#include <array>
#include <cstdint>
#include <optional>
#include <vector>

#include "pnt/datapath.hpp"

namespace pnt {

// a stored vector and its flags
struct BufferEntry {
    StreamValues x;
    bool in_frame = false;   // written while the loop ran
    int offset = 0;          // frame offset
    int64_t block = 0;       // block number, as the parameter queue counts
    int64_t run = 0;         // loop run (link epoch) at the write
};

// fixed delay in written vectors
class BlockBuffer {
public:
    explicit BlockBuffer(int64_t delay);

    // the entry written `delay` writes before this one, if any
    std::optional<BufferEntry> write(const BufferEntry& entry);
    int64_t delay() const { return int64_t(ring_.size()); }

private:
    std::vector<BufferEntry> ring_;
    size_t position_ = 0;
    int64_t written_ = 0;
};

struct FinalSymbol {
    std::array<uint16_t, kStreams> label{};
    bool valid = false;
    bool frame_start = false;
    int64_t block = 0;
    int offset = 0;
};

// Header entry of a block, formed when the final path reads the block's
// parameter switch (offset 64). It goes out on every stream ahead of the
// block's first label.
struct FinalHeader {
    int mode = 0;
    int64_t block = 0;
};

// mode code in bits 11:9, bit 8 zero, low eight bits of the block number
uint16_t header_word(int mode, int64_t block);

// One vector through the final path with the given phases d, t0, t1. The
// point is the slicer's level for a data vector and the known point for a
// known one, and the term is the clipped squared error that the quality sums
// take. The labels are the slicer's in either case.
struct FinalVector {
    StreamValues y;
    StreamValues point;
    std::array<uint16_t, kStreams> label{};
    std::array<uint32_t, kStreams> term{};
};

FinalVector final_vector(const StreamValues& x, const Phases& phases, const CoefficientTable& w_i,
                         const CoefficientTable& w_q, int mode, const KnownVector& known = KnownVector{});

// labels of one vector with the given phases d, t0, t1
std::array<uint16_t, kStreams> final_labels(const StreamValues& x, const Phases& phases,
                                            const CoefficientTable& w_i, const CoefficientTable& w_q, int mode);

}  // namespace pnt
