#include "decoder.hpp"

#include <cstdio>

namespace top {

namespace {

enum class Kind { label, header, idle };

// outer level O of each mode code, 2048-QAM being code 7
constexpr int kOuterLevel[8] = {0, 1, 3, 7, 15, 31, 63, 47};

}  // namespace

bool label_in_mode(int label, int mode)
{
    if (mode < 1 || mode > 7)
        return false;
    const int top_index = kOuterLevel[mode];
    const int index_i = (label >> 6) & 0x3F;
    const int index_q = label & 0x3F;
    if (index_i > top_index || index_q > top_index)
        return false;
    // the removed corners of the cross
    auto outer = [](int index) { return index < 8 || index > 39; };
    return mode != 7 || !(outer(index_i) && outer(index_q));
}

void TransmitDecoder::push(const std::array<uint8_t, pnt::kLanes>& bits)
{
    aligner_.push(bits);
    pnt::LinkWord word;
    while (aligner_.pop(word))
        take(word);
}

void TransmitDecoder::clear()
{
    for (auto& list : symbols_)
        list.clear();
    headers_.clear();
}

std::vector<std::string> TransmitDecoder::take_faults()
{
    std::vector<std::string> faults;
    faults.swap(faults_);
    return faults;
}

void TransmitDecoder::take(const pnt::LinkWord& word)
{
    if (word.slot == 0) {
        bool good = true;
        for (uint8_t lane : word.lanes)
            good = good && lane == pnt::kTrainingWord;
        training_run_ = good ? training_run_ + 1 : 0;
        return;
    }

    std::array<Kind, pnt::kStreams> kinds{};
    std::array<int, pnt::kStreams> payload{};
    for (int s = 0; s < pnt::kStreams; ++s) {
        const uint8_t high = word.lanes[size_t(2 * s)];
        const uint8_t low = word.lanes[size_t(2 * s + 1)];
        const bool valid = (high & 0x40) != 0;
        const bool frame_start = (low & 0x40) != 0;
        payload[size_t(s)] = ((high & 0x3F) << 6) | (low & 0x3F);
        kinds[size_t(s)] = valid ? Kind::label : frame_start ? Kind::header : Kind::idle;

        if (valid) {
            pnt::DecodedLabel label;
            label.label = payload[size_t(s)];
            label.frame_start = frame_start;
            label.slot = data_slots_;
            symbols_[size_t(s)].push_back(label);
        }
    }

    char text[160];
    for (int s = 1; s < pnt::kStreams; ++s)
        if (kinds[size_t(s)] != kinds[0] ||
            (kinds[0] == Kind::header && payload[size_t(s)] != payload[0])) {
            std::snprintf(text, sizeof text, "data slot %lld: streams differ in slot kind or header (%03x %03x %03x %03x)",
                          static_cast<long long>(data_slots_), payload[0], payload[1], payload[2], payload[3]);
            faults_.push_back(text);
            break;
        }

    if (kinds[0] == Kind::header) {
        HeaderSlot header;
        header.mode = (payload[0] >> 9) & 7;
        header.block = payload[0] & 0xFF;
        header.slot = data_slots_;
        header.training = training_run_;
        if (payload[0] & 0x100 || header.mode == 0) {
            std::snprintf(text, sizeof text, "data slot %lld: header 0x%03x has bit 8 set or mode code 0",
                          static_cast<long long>(data_slots_), payload[0]);
            faults_.push_back(text);
        }
        headers_.push_back(header);
    } else if (kinds[0] == Kind::idle) {
        ++idle_slots_;
    }
    for (int s = 0; s < pnt::kStreams; ++s)
        if (kinds[size_t(s)] == Kind::idle && payload[size_t(s)] != 0) {
            std::snprintf(text, sizeof text, "data slot %lld: idle slot of stream %d carries payload 0x%03x",
                          static_cast<long long>(data_slots_), s, payload[size_t(s)]);
            faults_.push_back(text);
        }
    ++data_slots_;
}

}  // namespace top
