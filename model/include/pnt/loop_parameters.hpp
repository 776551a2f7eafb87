// Run-time sizes of the loop, smoother and block buffer
#pragma once

#include <cstdint>

namespace pnt {

struct LoopParameters {
    int frame_length = 4096;       // N
    int subblock_length = 32;      // L
    int lookahead = 256;           // D
    int update_delay = 96;         // U
    int smooth_allowance = 768;    // S
    int gain_shift_phase = 1;      // KA
    int gain_shift_frequency = 11; // KB
    int smoother_shift_phase = 1;      // KSA
    int smoother_shift_frequency = 11; // KSB

    // sub-blocks after every load in which only known symbols enter the
    // normal equations; 0 is the loop of release 1.1
    int training_subblocks = 32;

    // throws std::invalid_argument on a set the datapath cannot run
    void validate() const;

    int subblock_shift() const;    // log2(L)
    int64_t buffer_delay() const { return int64_t(frame_length) + lookahead + smooth_allowance; }
};

}  // namespace pnt
