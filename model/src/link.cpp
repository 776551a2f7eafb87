#include "pnt/link.hpp"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace pnt {

namespace {

constexpr double kWordRate = kLaneBitRate / kWordBits;

int sign_extend_12(int value) { return (value & 0x800) ? (value | ~0xFFF) : (value & 0xFFF); }

uint8_t high_part(int value) { return uint8_t((value >> 6) & 0x3F); }
uint8_t low_part(int value) { return uint8_t(value & 0x3F); }

}  // namespace

SlotScheduler::SlotScheduler(const LinkTiming& timing)
    : ratio_(kSymbolRate * (1.0 + 1e-6 * timing.symbol_ppm) /
             (kWordRate * (1.0 + 1e-6 * timing.word_clock_ppm))),
      credit_(timing.first_credit), slot_(timing.first_slot % kSuperframe), lead_(timing.lead_words)
{
    if (ratio_ >= double(kSuperframe - 1) / kSuperframe)
        throw std::invalid_argument("symbol rate exceeds the data slot rate");
}

void SlotScheduler::advance(bool sent)
{
    if (sent)
        credit_ -= 1.0;
    if (lead_ > 0)
        --lead_;
    else
        credit_ += ratio_;
    slot_ = (slot_ + 1) % kSuperframe;
}

LinkWord ReceiveLinkEncoder::next_word()
{
    LinkWord word;
    word.slot = scheduler_.slot();
    const bool due = scheduler_.symbol_due();
    bool sent = false;

    if (word.slot == 0) {
        word.lanes.fill(kTrainingWord);
    } else if (due && !queue_.empty()) {
        const PolarizationPair& pair = queue_.front();
        for (int p = 0; p < 2; ++p) {
            word.lanes[4 * p + 0] = uint8_t(0x40 | high_part(pair.i[p]));
            word.lanes[4 * p + 1] = low_part(pair.i[p]);
            word.lanes[4 * p + 2] = high_part(pair.q[p]);
            word.lanes[4 * p + 3] = low_part(pair.q[p]);
        }
        word.symbol = sent_++;
        queue_.pop_front();
        sent = true;
    } else if (due) {
        ++starved_;
    }

    scheduler_.advance(sent);
    return word;
}

void TransmitLinkEncoder::push(const std::array<OutputSymbol, kStreams>& vector)
{
    queue_.push_back({vector, mark_});
    mark_ = false;
}

void TransmitLinkEncoder::clear_fifo()
{
    queue_.clear();
    mark_ = true;
}

void TransmitLinkEncoder::reset()
{
    queue_.clear();
    mark_ = true;
    header_sent_ = false;
    training_sent_ = 0;
    scheduler_.restart();
}

void TransmitLinkEncoder::set_idle(bool idle)
{
    idle_ = idle;
    if (idle)
        header_sent_ = false;
}

LinkWord TransmitLinkEncoder::next_word()
{
    LinkWord word;
    word.slot = scheduler_.slot();
    bool sent = false;

    if (word.slot == 0) {
        word.lanes.fill(kTrainingWord);
        training_sent_ = std::min(training_sent_ + 1, kGuardSuperframes + 1);
    } else if (scheduler_.symbol_due() && !queue_.empty()) {
        // idle uses the entry up and sends nothing
        const Entry entry = queue_.front();
        queue_.pop_front();
        sent = true;
        const bool header = entry.symbols[0].kind == SlotKind::header;
        if (entry.marked)
            header_sent_ = false;
        if (!idle_ && (header || header_sent_)) {
            for (int s = 0; s < kStreams; ++s) {
                const OutputSymbol& symbol = entry.symbols[size_t(s)];
                if (symbol.kind == SlotKind::idle)
                    continue;
                const bool valid = symbol.kind == SlotKind::label;
                const bool frame_start = header || symbol.frame_start;
                word.lanes[2 * s] = uint8_t((valid ? 0x40 : 0) | high_part(symbol.label));
                word.lanes[2 * s + 1] = uint8_t((frame_start ? 0x40 : 0) | low_part(symbol.label));
            }
            word.symbol = sent_;
        }
        if (!idle_ && header)
            header_sent_ = training_sent_ > kGuardSuperframes;
        ++sent_;
    }

    scheduler_.advance(sent);
    return word;
}

std::vector<LinkWord> encode_receive_link(const std::vector<PolarizationPair>& symbols,
                                          const LinkTiming& timing, int trailing_words)
{
    ReceiveLinkEncoder encoder(timing);
    for (const auto& pair : symbols)
        encoder.push(pair);

    std::vector<LinkWord> words;
    words.reserve(size_t(double(symbols.size()) * 1.08) + size_t(timing.lead_words + trailing_words));
    while (encoder.pending() > 0)
        words.push_back(encoder.next_word());
    for (int k = 0; k < trailing_words; ++k)
        words.push_back(encoder.next_word());
    return words;
}

PolarizationPair link_pair(const ReceiveVector& vector, int link)
{
    PolarizationPair pair;
    for (int p = 0; p < 2; ++p) {
        pair.i[p] = vector.i[2 * link + p];
        pair.q[p] = vector.q[2 * link + p];
    }
    return pair;
}

std::vector<uint8_t> lane_bits(const std::vector<LinkWord>& words, int lane)
{
    std::vector<uint8_t> bits;
    bits.reserve(words.size() * kWordBits);
    for (const auto& word : words)
        for (int bit = kWordBits - 1; bit >= 0; --bit)
            bits.push_back((word.lanes[lane] >> bit) & 1);
    return bits;
}

void decode_receive_word(const LinkWord& word, ReceiveLinkSymbols& out)
{
    if (word.slot == 0) {
        for (uint8_t lane : word.lanes)
            out.training_errors += lane != kTrainingWord;
        return;
    }
    for (int p = 0; p < 2; ++p) {
        const uint8_t* lanes = &word.lanes[4 * p];
        out.format_errors += (lanes[1] | lanes[2] | lanes[3]) >> 6;
        if (lanes[0] & 0x40) {
            const int i = sign_extend_12(((lanes[0] & 0x3F) << 6) | (lanes[1] & 0x3F));
            const int q = sign_extend_12(((lanes[2] & 0x3F) << 6) | (lanes[3] & 0x3F));
            (p == 0 ? out.h : out.v).push_back({i, q});
        } else {
            out.format_errors += (lanes[0] | lanes[1] | lanes[2] | lanes[3]) != 0;
        }
    }
}

ReceiveLinkSymbols decode_receive_link(const std::vector<LinkWord>& words)
{
    ReceiveLinkSymbols out;
    for (const auto& word : words)
        decode_receive_word(word, out);
    return out;
}

std::vector<ReceiveVector> pair_links(const ReceiveLinkSymbols& link_a, const ReceiveLinkSymbols& link_b)
{
    const size_t count = std::min(std::min(link_a.h.size(), link_a.v.size()),
                                  std::min(link_b.h.size(), link_b.v.size()));
    std::vector<ReceiveVector> vectors(count);
    for (size_t k = 0; k < count; ++k) {
        ReceiveVector& vector = vectors[k];
        vector.index = int64_t(k);
        const std::array<int, 2>* parts[kStreams] = {&link_a.h[k], &link_a.v[k], &link_b.h[k], &link_b.v[k]};
        for (int r = 0; r < kStreams; ++r) {
            vector.i[r] = (*parts[r])[0];
            vector.q[r] = (*parts[r])[1];
        }
    }
    return vectors;
}

SerialDriver::SerialDriver(const std::vector<LinkWord>& words, bool centre_aligned)
    : centre_aligned_(centre_aligned)
{
    for (int lane = 0; lane < kLanes; ++lane)
        bits_[lane] = lane_bits(words, lane);
}

double SerialDriver::position(double picoseconds) const
{
    const double nominal = kLaneBitRate * 1e-12;
    const double t = picoseconds;
    return nominal * (t + 1e-6 * (ppm_ * t + drift_ * t * t / 2e9));
}

double SerialDriver::time_of(double target) const
{
    double t = target / (kLaneBitRate * 1e-12);
    for (int k = 0; k < 4; ++k) {
        const double rate = kLaneBitRate * 1e-12 * (1.0 + 1e-6 * (ppm_ + drift_ * t / 1e9));
        t -= (position(t) - target) / rate;
    }
    return t;
}

int SerialDriver::bit(int lane, int64_t index) const
{
    if (index < 0 || index >= int64_t(bits_[lane].size()))
        return 0;
    return bits_[lane][size_t(index)];
}

int SerialDriver::data(int lane, double picoseconds) const
{
    const double at = position(picoseconds - delay_[lane]) - double(skew_[lane] * kWordBits);
    return bit(lane, int64_t(std::floor(at)));
}

int SerialDriver::clock(double picoseconds) const
{
    const double at = position(picoseconds - clock_delay_);
    const int64_t phase = int64_t(std::floor(centre_aligned_ ? at - 0.5 : at));
    return (phase & 1) == 0 ? 1 : 0;
}

void LaneAligner::push(const std::array<uint8_t, kLanes>& bits)
{
    const int phase = int(time_ % kPeriod);

    for (int lane = 0; lane < kLanes; ++lane) {
        window_[lane] = uint8_t(((window_[lane] << 1) | (bits[lane] & 1)) & 0x7F);
        uint8_t& count = count_[lane][phase];
        count = window_[lane] == kTrainingWord ? uint8_t(std::min(count + 1, 255)) : 0;
        if (!lane_locked_[lane] && count >= kLockSuperframes) {
            lane_locked_[lane] = true;
            phase_[lane] = phase;
        }
    }

    // start all lanes on one superframe once every lane has its phase
    if (!started_) {
        bool all = true;
        for (bool locked : lane_locked_)
            all = all && locked;
        if (all) {
            int64_t training_end = time_ + 64;
            training_end += ((phase_[0] - training_end) % kPeriod + kPeriod) % kPeriod;
            for (int lane = 0; lane < kLanes; ++lane) {
                int skew = ((phase_[lane] - phase_[0]) % kPeriod + kPeriod) % kPeriod;
                if (skew > kPeriod / 2)
                    skew -= kPeriod;
                skew_[lane] = skew;
                start_[lane] = training_end + skew + 1;
                gathered_[lane] = 0;
                word_[lane] = 0;
                words_[lane].clear();
            }
            groups_ = 0;
            started_ = true;
        }
    } else {
        for (int lane = 0; lane < kLanes; ++lane) {
            if (time_ < start_[lane])
                continue;
            word_[lane] = uint8_t((word_[lane] << 1) | (bits[lane] & 1));
            if (++gathered_[lane] == kWordBits) {
                words_[lane].push_back(word_[lane] & 0x7F);
                gathered_[lane] = 0;
                word_[lane] = 0;
            }
        }
    }

    ++time_;
}

bool LaneAligner::pop(LinkWord& word)
{
    for (const auto& queue : words_)
        if (queue.empty())
            return false;

    word.slot = int((groups_ + 1) % kSuperframe);
    word.symbol = -1;
    int mismatches = 0;
    for (int lane = 0; lane < kLanes; ++lane) {
        word.lanes[lane] = words_[lane].front();
        words_[lane].pop_front();
        if (word.slot == 0)
            mismatches += word.lanes[lane] != kTrainingWord;
    }
    ++groups_;

    if (word.slot == 0) {
        training_errors_ += mismatches;
        miss_streak_ = mismatches > 0 ? miss_streak_ + 1 : 0;
    }

    // several lost training slots in a row drop the alignment
    if (miss_streak_ >= kLossSuperframes) {
        miss_streak_ = 0;
        ++realignments_;
        started_ = false;
        lane_locked_.fill(false);
        for (auto& queue : words_)
            queue.clear();
        return false;
    }
    return true;
}

void TransmitLinkDecoder::push(const std::array<uint8_t, kLanes>& bits)
{
    aligner_.push(bits);
    LinkWord word;
    while (aligner_.pop(word))
        take(word);
}

void TransmitLinkDecoder::take(const LinkWord& word)
{
    if (word.slot == 0)
        return;
    for (int s = 0; s < kStreams; ++s) {
        const uint8_t high = word.lanes[2 * s];
        const uint8_t low = word.lanes[2 * s + 1];
        if ((high | low) & 0x40) {
            DecodedLabel label;
            label.label = ((high & 0x3F) << 6) | (low & 0x3F);
            label.kind = (high & 0x40) ? SlotKind::label : SlotKind::header;
            label.frame_start = label.kind == SlotKind::label && (low & 0x40) != 0;
            label.slot = data_slots_;
            symbols_[s].push_back(label);
        } else {
            idle_errors_ += (high | low) != 0;
        }
    }
    ++data_slots_;
}

void ReceiveLinkDecoder::push(const std::array<uint8_t, kLanes>& bits)
{
    aligner_.push(bits);
    LinkWord word;
    while (aligner_.pop(word))
        decode_receive_word(word, symbols_);
}

}  // namespace pnt
