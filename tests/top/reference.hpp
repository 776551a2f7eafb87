// The model receiver fed with the vectors that the RTL pops, and the labels
// and headers it expects at the transmit pins
#pragma once

#include <array>
#include <cstdint>
#include <deque>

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

    // one pop of both links; headers and valid labels of the final path go to `out`
    void pop(const LinkSymbol& a, const LinkSymbol& b, std::deque<Expected>& out);

    int64_t block() const { return processor_.receiver().block(); }
    bool running() const { return processor_.receiver().running(); }
    int64_t pops() const { return pops_; }
    int64_t loads() const { return processor_.acquisition().loads(); }
    int64_t faults() const { return processor_.acquisition().faults(); }
    int64_t resyncs() const { return processor_.acquisition().resyncs(); }
    // air symbol, block and offset of the last locked vector in the loop
    int64_t last_air() const { return last_air_; }
    int64_t last_block() const { return last_block_; }
    int last_offset() const { return last_offset_; }

private:
    struct Source {
        int64_t air = 0;
        double time = 0.0;
        int64_t block = 0;
        int offset = 0;
        bool in_loop = false;
    };

    pnt::LoopParameters loop_;
    pnt::AcquisitionParameters parameters_;
    pnt::ReceiveProcessor processor_;
    int generation_;
    bool paired_ = false;
    int64_t pops_ = 0;
    int64_t last_air_ = -1;
    int64_t last_block_ = -1;
    int last_offset_ = 0;

    // link symbols by pop number since pairing, for the link delays
    std::deque<std::array<LinkSymbol, 2>> popped_;
    int64_t popped_base_ = 0;
    // one entry per vector in the block buffer
    std::deque<Source> buffered_;
};

}  // namespace top
