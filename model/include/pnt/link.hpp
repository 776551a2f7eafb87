// Lane words of the receive and transmit links, serial pin drive and decoders
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "pnt/channel.hpp"

namespace pnt {

constexpr int kLanes = 8;
constexpr int kWordBits = 7;
constexpr int kSuperframe = 16;
constexpr uint8_t kTrainingWord = 0x0F;
constexpr double kLaneBitRate = 600e6;
constexpr double kSymbolRate = 80e6;

using LaneWords = std::array<uint8_t, kLanes>;

struct LinkWord {
    LaneWords lanes{};
    int slot = 0;            // 0 is the training slot
    int64_t symbol = -1;     // index of the symbol carried, -1 when idle or training
};

// Slot timing of one link. Symbols become ready at the far end's symbol rate
// and leave on the next free data slot of the link's own word clock.
struct LinkTiming {
    double symbol_ppm = 0.0;
    double word_clock_ppm = 0.0;
    int first_slot = 0;        // slot index of the first word
    double first_credit = 0.0; // fraction of a symbol ready at the first word
    int lead_words = 16 * 16;  // words sent before the first symbol is ready
};

// One symbol of each polarization of a receive link
struct PolarizationPair {
    std::array<int, 2> i{};    // H, V
    std::array<int, 2> q{};
};

class SlotScheduler {
public:
    explicit SlotScheduler(const LinkTiming& timing);

    // slot of the next word and whether it may carry a symbol
    int slot() const { return slot_; }
    bool symbol_due() const { return lead_ == 0 && slot_ != 0 && credit_ >= 1.0; }
    void advance(bool sent);
    // the next word is a training slot
    void restart() { slot_ = 0; }

private:
    double ratio_;
    double credit_;
    int slot_;
    int lead_;
};

// Receive link words: lanes 0 to 3 polarization H, 4 to 7 polarization V
class ReceiveLinkEncoder {
public:
    explicit ReceiveLinkEncoder(const LinkTiming& timing) : scheduler_(timing) {}

    void push(const PolarizationPair& pair) { queue_.push_back(pair); }
    size_t pending() const { return queue_.size(); }
    int64_t starved() const { return starved_; }   // due slots with nothing queued
    LinkWord next_word();

private:
    SlotScheduler scheduler_;
    std::deque<PolarizationPair> queue_;
    int64_t sent_ = 0;
    int64_t starved_ = 0;
};

// Kinds of transmit data slot. An idle entry is a label that leaves invalid.
enum class SlotKind { idle, label, header };

// One stream's part of an output FIFO entry
struct OutputSymbol {
    int label = 0;             // the label, or the header word
    bool frame_start = false;
    SlotKind kind = SlotKind::label;
};

// Transmit link words: lanes 2s and 2s + 1 carry stream s. An entry holds
// one label per stream, or the block header on every stream, in the order
// the final path writes them into the output FIFO. The framer sends a label
// valid only while its header-sent flag is set: a header sets it once the
// framer has been out of reset for kGuardSuperframes, and transmit idle, a
// transmit reset and an entry marked by a refusal before it clear it.
class TransmitLinkEncoder {
public:
    static constexpr int kGuardSuperframes = 32;

    explicit TransmitLinkEncoder(const LinkTiming& timing) : scheduler_(timing) {}

    // an entry the output FIFO accepts, and one it refuses (FIFO full or its
    // write side in reset), which marks the next entry accepted
    void push(const std::array<OutputSymbol, kStreams>& vector);
    void refuse() { mark_ = true; }

    // output FIFO reset from the datapath side: its entries are lost
    void clear_fifo();
    // transmit-domain reset: the FIFO empties and the superframe and the
    // header guard start again
    void reset();
    void set_idle(bool idle);

    bool header_sent() const { return header_sent_; }
    size_t pending() const { return queue_.size(); }
    LinkWord next_word();

private:
    struct Entry {
        std::array<OutputSymbol, kStreams> symbols;
        bool marked = false;
    };

    SlotScheduler scheduler_;
    std::deque<Entry> queue_;
    int64_t sent_ = 0;
    bool mark_ = true;
    bool idle_ = false;
    bool header_sent_ = false;
    int training_sent_ = 0;   // training slots since the reset, saturating
};

// whole receive link for a list of symbols, ending after the last one
std::vector<LinkWord> encode_receive_link(const std::vector<PolarizationPair>& symbols,
                                          const LinkTiming& timing, int trailing_words = kSuperframe);

// split a receive vector into the symbols of links A (antenna 0) and B
PolarizationPair link_pair(const ReceiveVector& vector, int link);

// bits of one lane, bit 6 of each word first
std::vector<uint8_t> lane_bits(const std::vector<LinkWord>& words, int lane);

// flip one bit of one lane word (bit 6 is the control bit)
inline void flip_bit(std::vector<LinkWord>& words, int64_t word, int lane, int bit)
{
    words[size_t(word)].lanes[lane] ^= uint8_t(1u << bit);
}

// Symbols of an aligned receive link, as the receiver writes them into its
// clock-crossing FIFO. Each polarization is taken on its own valid bit.
struct ReceiveLinkSymbols {
    std::vector<std::array<int, 2>> h;   // I, Q
    std::vector<std::array<int, 2>> v;
    int64_t training_errors = 0;
    int64_t format_errors = 0;           // idle slot or reserved bit not zero
};
void decode_receive_word(const LinkWord& word, ReceiveLinkSymbols& out);
ReceiveLinkSymbols decode_receive_link(const std::vector<LinkWord>& words);

// vectors as the datapath takes them, one whenever both links have one
std::vector<ReceiveVector> pair_links(const ReceiveLinkSymbols& link_a, const ReceiveLinkSymbols& link_b);

// Pin levels of a link against simulation time. The bit clock runs at
// 600 Mb/s with an offset in ppm and a linear drift, every lane has its own
// delay and whole-word skew, and the forwarded clock toggles at bit centres
// (receive, centre-aligned) or at bit edges (transmit, edge-aligned).
class SerialDriver {
public:
    SerialDriver(const std::vector<LinkWord>& words, bool centre_aligned = true);

    void set_clock_offset(double ppm, double ppm_per_ms = 0.0) { ppm_ = ppm; drift_ = ppm_per_ms; }
    void set_lane_delay(int lane, double picoseconds) { delay_[lane] = picoseconds; }
    void set_word_skew(int lane, int words) { skew_[lane] = words; }
    void set_clock_delay(double picoseconds) { clock_delay_ = picoseconds; }
    void flip(int lane, int64_t bit) { bits_[lane][size_t(bit)] ^= 1; }

    // bit position (bits since the start, fractional) at a time
    double position(double picoseconds) const;
    // time at which a bit position is reached
    double time_of(double position) const;

    int data(int lane, double picoseconds) const;
    int clock(double picoseconds) const;
    int64_t bits() const { return int64_t(bits_[0].size()); }
    int bit(int lane, int64_t index) const;

private:
    std::array<std::vector<uint8_t>, kLanes> bits_;
    std::array<double, kLanes> delay_{};
    std::array<int, kLanes> skew_{};
    double clock_delay_ = 0.0;
    double ppm_ = 0.0;
    double drift_ = 0.0;
    bool centre_aligned_;
};

// Word alignment of eight lanes from the training slots alone. Every call of
// push takes one bit of every lane, sampled at the same bit time.
class LaneAligner {
public:
    static constexpr int kLockSuperframes = 8;
    static constexpr int kLossSuperframes = 4;
    static constexpr int kPeriod = kSuperframe * kWordBits;

    void push(const std::array<uint8_t, kLanes>& bits);

    bool locked() const { return started_; }
    // word group of all lanes with its slot index, false when none is ready
    bool pop(LinkWord& word);
    int lane_skew(int lane) const { return skew_[lane]; }   // bits, against lane 0
    int lane_phase(int lane) const { return phase_[lane]; }
    int64_t training_errors() const { return training_errors_; }
    int64_t realignments() const { return realignments_; }

private:
    int64_t time_ = 0;
    std::array<uint8_t, kLanes> window_{};
    std::array<std::array<uint8_t, kPeriod>, kLanes> count_{};
    std::array<int, kLanes> phase_{};
    std::array<bool, kLanes> lane_locked_{};
    std::array<int, kLanes> skew_{};
    bool started_ = false;
    std::array<int64_t, kLanes> start_{};
    std::array<int, kLanes> gathered_{};
    std::array<uint8_t, kLanes> word_{};
    std::array<std::deque<uint8_t>, kLanes> words_;
    int64_t groups_ = 0;
    int64_t training_errors_ = 0;
    int miss_streak_ = 0;
    int64_t realignments_ = 0;
};

struct DecodedLabel {
    int label = 0;            // the label, or the header word
    bool frame_start = false;
    int64_t slot = 0;         // data slot count since alignment
    SlotKind kind = SlotKind::label;
};

// Transmit link decoder: labels and headers in slot order per stream. A
// slot with valid and frame start clear but payload bits set fits no kind
// and counts as an idle error.
class TransmitLinkDecoder {
public:
    void push(const std::array<uint8_t, kLanes>& bits);
    bool aligned() const { return aligner_.locked(); }

    const std::vector<DecodedLabel>& symbols(int stream) const { return symbols_[stream]; }
    void clear() { for (auto& list : symbols_) list.clear(); }

    int64_t data_slots() const { return data_slots_; }
    int64_t training_errors() const { return aligner_.training_errors(); }
    int64_t idle_errors() const { return idle_errors_; }
    const LaneAligner& aligner() const { return aligner_; }

private:
    void take(const LinkWord& word);

    LaneAligner aligner_;
    std::array<std::vector<DecodedLabel>, kStreams> symbols_;
    int64_t data_slots_ = 0;
    int64_t idle_errors_ = 0;
};

// Receive link decoder from pins, used to check the stimulus
class ReceiveLinkDecoder {
public:
    void push(const std::array<uint8_t, kLanes>& bits);
    bool aligned() const { return aligner_.locked(); }
    const ReceiveLinkSymbols& symbols() const { return symbols_; }
    int64_t training_errors() const { return aligner_.training_errors(); }

private:
    LaneAligner aligner_;
    ReceiveLinkSymbols symbols_;
};

}  // namespace pnt
