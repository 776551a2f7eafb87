// Transmit link decoder of the testbench: label, header and idle slots
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "pnt/link.hpp"

namespace top {

struct HeaderSlot {
    int mode = 0;
    int block = 0;            // low eight bits of the block number
    int64_t slot = 0;         // data slot count since alignment
    int64_t training = 0;     // good training slots in a row before it
};

// Aligns on the training slots alone, like the FEC decoder, and reads every
// data slot of the four streams by its two control bits.
class TransmitDecoder {
public:
    void push(const std::array<uint8_t, pnt::kLanes>& bits);
    bool aligned() const { return aligner_.locked(); }
    const pnt::LaneAligner& aligner() const { return aligner_; }

    const std::vector<pnt::DecodedLabel>& symbols(int stream) const { return symbols_[size_t(stream)]; }
    const std::vector<HeaderSlot>& headers() const { return headers_; }
    void clear();

    // Training slots seen since the decoder was made are counted from here
    // on only, so that the ideal superframes of a replay do not count.
    void restart_training() { training_run_ = 0; }

    int64_t data_slots() const { return data_slots_; }
    int64_t training_errors() const { return aligner_.training_errors(); }
    int64_t idle_slots() const { return idle_slots_; }

    // format faults since the last call, one line each
    std::vector<std::string> take_faults();

private:
    void take(const pnt::LinkWord& word);

    pnt::LaneAligner aligner_;
    std::array<std::vector<pnt::DecodedLabel>, pnt::kStreams> symbols_;
    std::vector<HeaderSlot> headers_;
    std::vector<std::string> faults_;
    int64_t data_slots_ = 0;
    int64_t idle_slots_ = 0;
    int64_t training_run_ = 0;
};

// whether a label is a point of the mode's constellation
bool label_in_mode(int label, int mode);

}  // namespace top
