// Far end of the receive links: air symbols, lane words and pin levels
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <limits>
#include <map>
#include <memory>
#include <utility>
#include <vector>

#include "pnt/acquisition.hpp"
#include "pnt/channel.hpp"
#include "pnt/link.hpp"

namespace top {

constexpr double kNever = std::numeric_limits<double>::infinity();
constexpr double kBitPs = 1e12 / pnt::kLaneBitRate;

// Air symbols of the far-end modulator through the channel, made on demand.
// Symbol k is ready at the far end at origin + k / rate.
class Air {
public:
    Air(const pnt::ChannelConfig& config, int frame_length, int subblock_length, int mode, double symbol_ppm,
        double origin_ps, uint64_t seed);

    const pnt::ReceiveVector& at(int64_t index);
    double ready_time(int64_t index) const { return origin_ + double(index) * period_; }
    int64_t first_ready_after(double time) const;

    // the mode of a frame not yet generated
    void schedule_mode(int64_t frame, int mode) { schedule_[frame] = mode; }
    // the mode in which the far end sends a frame, scheduled or sent
    int mode_of(int64_t frame) const;
    // a phase step of one oscillator ahead of a symbol not yet generated
    void schedule_phase_step(int64_t index, int oscillator, double degrees);
    // Es/N0 of the channel as a line through (air symbol, dB) points, held
    // before the first point and after the last
    void set_snr_profile(const std::vector<std::pair<int64_t, double>>& points);
    // mean Es/N0 of an air frame from offset 64 on, NaN while it is not sent
    double frame_snr_db(int64_t frame) const;
    // the label sent on a stream, -1 for a known symbol
    int label(int64_t index, int stream) const { return labels_[size_t(index)][size_t(stream)]; }
    int64_t generated() const { return int64_t(vectors_.size()); }
    double period() const { return period_; }
    pnt::Channel& channel() { return channel_; }

private:
    pnt::AirFrame frame_;
    pnt::Transmitter transmitter_;
    pnt::Channel channel_;
    double origin_;
    double period_;
    int first_mode_;
    std::vector<pnt::ReceiveVector> vectors_;
    std::vector<std::array<int16_t, pnt::kStreams>> labels_;
    std::vector<int> frame_modes_;
    std::map<int64_t, int> schedule_;
    struct PhaseStep {
        int oscillator;
        double degrees;
    };
    std::multimap<int64_t, PhaseStep> steps_;
    std::vector<std::pair<int64_t, double>> profile_;
    size_t profile_next_ = 0;
    double noise_sum_ = 0.0;               // N0 over Es of the frame so far
    std::vector<double> frame_snr_;
};

// Bit clock of a link from one start, with an offset and a linear drift
struct BitClock {
    double start = 0.0;   // ps
    double ppm = 0.0;
    double drift = 0.0;   // ppm per ms

    double position(double time) const;
    double time_of(double position) const;
};

struct LinkSettings {
    int link = 0;   // 0 is A (antenna 0), 1 is B
    double ppm = 0.0;
    double drift = 0.0;
    std::array<double, pnt::kLanes> delay{};   // ps, pin against the far end
    double ready_delay = 0.0;                  // ps, front-end latency of this link
    double start = 0.0;                        // ps, forwarded clock starts
};

// One symbol of a receive link as the datapath takes it
struct LinkSymbol {
    pnt::LinkSymbols value{};   // H, V after any bit errors
    int64_t air = 0;
    double arrival = 0.0;       // ps, last bit of the slot at lane 0
};

// One receive link: lane words from the model's encoder and the pin levels
// of its eight lanes and forwarded clock.
class ReceiveLink {
public:
    ReceiveLink(Air& air, const LinkSettings& settings, uint64_t seed);

    // pins
    double next_event() const;
    void apply(double time);
    uint8_t clock() const { return clock_; }
    uint8_t data() const { return data_; }

    // disturbances, each planned before it starts
    void add_outage(double from, double to, double ppm, double drift);
    void add_stall(double from, double to) { stalls_.push_back({from, to}); }
    // symbols the far end has handed to the link and not yet sent
    size_t queued() const { return encoder_ ? encoder_->pending() : 0; }
    void add_errors(double from, double to, int count, bool training);

    const std::vector<LinkSymbol>& symbols() const { return symbols_; }
    // index of the symbol with this value that arrived in a window, or -1
    int64_t find(const pnt::LinkSymbols& value, double earliest, double latest, int& matches) const;

    int64_t flipped() const { return flipped_; }

private:
    struct Outage {
        double from, to, ppm, drift;
    };
    struct Window {
        double from, to;
    };
    struct Flip {
        double time;
        bool training;
    };

    void start_segment(double time, double ppm, double drift);
    void stop_segment(double time);
    const pnt::LinkWord& word(int64_t index);
    uint8_t bit_value(int lane, int64_t bit);
    bool stalled(double time) const;
    void schedule_lane(int lane);
    void schedule_clock();

    Air& air_;
    LinkSettings settings_;
    pnt::RandomSource random_;

    // current segment
    bool running_ = false;
    BitClock bit_clock_;
    int64_t segment_air_ = 0;    // air index of the segment's first symbol
    std::unique_ptr<pnt::ReceiveLinkEncoder> encoder_;
    std::deque<pnt::LinkWord> words_;
    int64_t first_word_ = 0;     // index of words_.front() in the segment
    int64_t next_air_ = 0;
    std::array<int64_t, pnt::kLanes> next_bit_{};
    std::array<double, pnt::kLanes> lane_time_{};
    int64_t next_edge_ = 0;
    double clock_time_ = kNever;

    std::vector<Outage> outages_;
    size_t next_outage_ = 0;
    std::vector<Window> stalls_;
    std::vector<Flip> flips_;
    size_t next_flip_ = 0;
    std::array<int64_t, pnt::kLanes> last_training_flip_{};

    pnt::ReceiveLinkSymbols decoded_;
    std::vector<LinkSymbol> symbols_;
    uint8_t clock_ = 0;
    uint8_t data_ = 0;
    int64_t flipped_ = 0;
};

}  // namespace top
