#include "pnt/processor.hpp"

namespace pnt {

ReceiveProcessor::ReceiveProcessor(const LoopParameters& loop, const AcquisitionParameters& acquisition)
    : acquisition_(acquisition), receiver_(loop)
{
}

std::optional<FinalSymbol> ReceiveProcessor::step(const LinkSymbols& a, const LinkSymbols& b)
{
    // reference angles of the set the tentative path holds
    const int64_t block = receiver_.running() ? receiver_.block() : receiver_.earliest_tag();
    const ParameterSet* set = receiver_.queue().find(block);
    if (!set && receiver_.queue().size() > 0)
        set = receiver_.queue().oldest();
    if (set)
        acquisition_.set_reference(set->reference_angle);

    const PilotCheck& check = receiver_.pilot_check();
    acquisition_.observe_agreement(check.result_valid(), check.result_fault());
    vector_ = acquisition_.step(a, b);

    // loop start or stop before the vector enters
    if (vector_.load) {
        LoopStart start;
        start.frame_offset = vector_.offset;
        start.phase = vector_.loop.phase;
        start.frequency = vector_.loop.frequency;
        receiver_.start(start);
    } else if (!vector_.run && receiver_.running()) {
        receiver_.stop();
    }

    const std::optional<FinalSymbol> out = receiver_.push(vector_.x);
    if (receiver_.trace().in_loop && vector_.offset == kReferenceOffset)
        acquisition_.observe_loop(vector_.offset, derot(receiver_.trace().phases));
    return out;
}

}  // namespace pnt
