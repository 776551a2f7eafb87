// The model receiver fed with the vectors that the RTL pops, and the labels
// and headers it expects at the transmit pins
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <optional>
#include <string>
#include <vector>

#include "pnt/processor.hpp"
#include "stimulus.hpp"

namespace top {

struct Expected {
    std::array<uint16_t, pnt::kStreams> label{};   // the header word on every stream of a header
    bool header = false;
    bool frame_start = false;
    int64_t block = 0;
    int offset = 0;
    int64_t air = 0;          // air symbol of the link A part
    double input_time = 0.0;  // ps, later of the two link slots at the pins
    int generation = 0;       // model instance, new after a datapath reset
};

class Reference {
public:
    Reference(const pnt::LoopParameters& loop, const pnt::AcquisitionParameters& acquisition, int generation);

    pnt::CommitResult commit(const pnt::ParameterSet& set, int64_t block) { return processor_.commit(set, block); }

    void pair();
    void unpair();
    bool paired() const { return paired_; }

    // one pop of both links; valid labels of the final path go to `out`
    // and its headers to `headers`
    void pop(const LinkSymbol& a, const LinkSymbol& b, std::deque<Expected>& out, std::deque<Expected>& headers);

    // the quality report of the frame that the last pop completed, once
    std::optional<pnt::QualityReport> take_quality_report() { return processor_.take_quality_report(); }

    int64_t block() const { return processor_.receiver().block(); }
    int64_t earliest_tag() const { return processor_.receiver().earliest_tag(); }
    bool running() const { return processor_.receiver().running(); }
    int64_t pops() const { return pops_; }
    int64_t loads() const { return processor_.acquisition().loads(); }
    int64_t faults() const { return processor_.acquisition().faults(); }
    int64_t resyncs() const { return processor_.acquisition().resyncs(); }
    // air symbol, block and offset of the last locked vector in the loop
    int64_t last_air() const { return last_air_; }
    int64_t last_block() const { return last_block_; }
    int last_offset() const { return last_offset_; }

    // block and offset of the last vector that the final path read
    int64_t final_block() const { return final_block_; }
    int final_offset() const { return final_offset_; }
    // frame offset of the final path now, counted on from its last data symbol
    int final_position() const
    {
        return int((final_offset_ + pops_ - final_pops_) % loop_.frame_length);
    }
    // air frame of a block as the final path read it, -1 when not known
    int64_t air_frame(int64_t block) const;
    // blocks that the final path read from two air frames, or from a loop
    // frame that is not an air frame
    std::vector<std::string> take_frame_faults();

private:
    struct Source {
        int64_t air = 0;
        double time = 0.0;
        int64_t block = 0;
        int offset = 0;
        bool in_loop = false;
        bool located = false;   // air and time known
    };

    void note_air_frame(const Source& source);

    pnt::LoopParameters loop_;
    pnt::AcquisitionParameters parameters_;
    pnt::ReceiveProcessor processor_;
    int generation_;
    bool paired_ = false;
    int64_t pops_ = 0;
    int64_t last_air_ = -1;
    int64_t last_block_ = -1;
    int last_offset_ = 0;
    int64_t final_block_ = -1;
    int final_offset_ = 0;
    int64_t final_pops_ = 0;
    std::map<int64_t, int64_t> air_frames_;
    std::vector<std::string> frame_faults_;

    // link symbols by pop number since pairing, for the link delays
    std::deque<std::array<LinkSymbol, 2>> popped_;
    int64_t popped_base_ = 0;
    // one entry per vector in the block buffer
    std::deque<Source> buffered_;
};

}  // namespace top
