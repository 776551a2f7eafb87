// Acquisition and receiver composed as the RTL datapath composes them
#pragma once

#include <optional>

#include "pnt/acquisition.hpp"
#include "pnt/receiver.hpp"

namespace pnt {

// One step is one pop of both receive link FIFOs. The caller says when the
// links are paired, because that depends on clocks the model does not have.
// A link counts as up for pairing only while a parameter set covers the
// block in which the loop would start (the queue's start_ready), and no set
// counts while sets dropped at a loop stop wait for a new commit.
class ReceiveProcessor {
public:
    ReceiveProcessor(const LoopParameters& loop, const AcquisitionParameters& acquisition);

    CommitResult commit(const ParameterSet& set, int64_t block) { return receiver_.commit(set, block); }
    bool start_ready() const
    {
        return !receiver_.queue().dropped() && receiver_.queue().find(receiver_.earliest_tag()) != nullptr;
    }

    void pair() { acquisition_.pair(); }
    void unpair()
    {
        acquisition_.unpair();
        receiver_.stop();
    }

    // the final path's symbol, when the vector read from the buffer is a data
    // symbol of a frame
    std::optional<FinalSymbol> step(const LinkSymbols& a, const LinkSymbols& b);

    // the receiver's newest quality report, once
    std::optional<QualityReport> take_quality_report() { return receiver_.take_quality_report(); }

    const AlignedVector& last_vector() const { return vector_; }
    const Acquisition& acquisition() const { return acquisition_; }
    Acquisition& acquisition() { return acquisition_; }
    const Receiver& receiver() const { return receiver_; }

private:
    Acquisition acquisition_;
    Receiver receiver_;
    AlignedVector vector_;
};

}  // namespace pnt
