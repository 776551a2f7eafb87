#include "stimulus.hpp"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace top {

Air::Air(const pnt::ChannelConfig& config, int frame_length, int subblock_length, int mode, double symbol_ppm,
         double origin_ps, uint64_t seed)
    : frame_(frame_length, subblock_length), transmitter_(frame_, mode, seed * 131 + 7), channel_(config),
      origin_(origin_ps), period_(1e12 / (pnt::kSymbolRate * (1.0 + 1e-6 * symbol_ppm))), first_mode_(mode)
{
}

int Air::mode_of(int64_t frame) const
{
    if (frame >= 0 && frame < int64_t(frame_modes_.size()))
        return frame_modes_[size_t(frame)];
    int mode = frame_modes_.empty() ? first_mode_ : frame_modes_.back();
    for (const auto& [from, scheduled] : schedule_)
        if (from <= frame && from >= int64_t(frame_modes_.size()))
            mode = scheduled;
    return mode;
}

void Air::schedule_phase_step(int64_t index, int oscillator, double degrees)
{
    if (index < generated())
        throw std::logic_error("phase step planned for a symbol already sent");
    steps_.insert({index, {oscillator, degrees}});
}

void Air::set_snr_profile(const std::vector<std::pair<int64_t, double>>& points)
{
    if (!points.empty() && points.front().first < generated())
        throw std::logic_error("Es/N0 profile starts at a symbol already sent");
    for (size_t k = 1; k < points.size(); ++k)
        if (points[k].first < points[k - 1].first)
            throw std::invalid_argument("Es/N0 profile points out of order");
    profile_ = points;
    profile_next_ = 0;
}

double Air::frame_snr_db(int64_t frame) const
{
    if (frame < 0 || frame >= int64_t(frame_snr_.size()))
        return std::nan("");
    return frame_snr_[size_t(frame)];
}

const pnt::ReceiveVector& Air::at(int64_t index)
{
    if (index < 0)
        throw std::out_of_range("negative air symbol");
    while (int64_t(vectors_.size()) <= index) {
        const int64_t next = int64_t(vectors_.size());
        if (next % frame_.frame_length() == 0) {
            const auto mode = schedule_.find(next / frame_.frame_length());
            if (mode != schedule_.end())
                transmitter_.set_mode(mode->second);
        }
        for (auto step = steps_.find(next); step != steps_.end() && step->first == next; ++step)
            channel_.add_phase_deg(step->second.oscillator, step->second.degrees);

        // Es/N0 on the line between the two points around this symbol
        while (profile_next_ < profile_.size() && profile_[profile_next_].first <= next)
            ++profile_next_;
        if (profile_next_ > 0 && profile_next_ < profile_.size()) {
            const auto& [from, low] = profile_[profile_next_ - 1];
            const auto& [to, high] = profile_[profile_next_];
            channel_.set_snr_db(low + (high - low) * double(next - from) / double(to - from));
        } else if (profile_next_ > 0) {
            channel_.set_snr_db(profile_.back().second);
        }

        const pnt::TransmitVector sent = transmitter_.next();
        if (sent.offset == 0) {
            frame_modes_.push_back(sent.mode);
            noise_sum_ = 0.0;
        }
        if (sent.offset >= pnt::AirFrame::kShortLength)
            noise_sum_ += std::pow(10.0, -channel_.config().snr_db / 10.0);
        if (sent.offset == frame_.frame_length() - 1)
            frame_snr_.push_back(-10.0 * std::log10(noise_sum_ / double(frame_.frame_length() -
                                                                           pnt::AirFrame::kShortLength)));
        std::array<int16_t, pnt::kStreams> labels{};
        for (int s = 0; s < pnt::kStreams; ++s)
            labels[size_t(s)] = int16_t(sent.known ? -1 : sent.label[size_t(s)]);
        labels_.push_back(labels);
        vectors_.push_back(channel_.pass(sent));
    }
    return vectors_[size_t(index)];
}

int64_t Air::first_ready_after(double time) const
{
    return std::max<int64_t>(0, int64_t(std::ceil((time - origin_) / period_)));
}

double BitClock::position(double time) const
{
    const double tau = time - start;
    return (tau + 1e-6 * (ppm * tau + drift * tau * tau / 2e9)) / kBitPs;
}

double BitClock::time_of(double target) const
{
    double tau = target * kBitPs / (1.0 + 1e-6 * ppm);
    for (int k = 0; k < 3; ++k) {
        const double rate = (1.0 + 1e-6 * (ppm + drift * tau / 1e9)) / kBitPs;
        tau -= (position(start + tau) - target) / rate;
    }
    return start + tau;
}

ReceiveLink::ReceiveLink(Air& air, const LinkSettings& settings, uint64_t seed)
    : air_(air), settings_(settings), random_(seed)
{
    last_training_flip_.fill(-16);
    outages_.push_back({-1.0, settings.start, settings.ppm, settings.drift});
}

void ReceiveLink::add_outage(double from, double to, double ppm, double drift)
{
    if (!outages_.empty() && from < outages_.back().to)
        throw std::invalid_argument("outages overlap");
    outages_.push_back({from, to, ppm, drift});
}

void ReceiveLink::add_errors(double from, double to, int count, bool training)
{
    for (int k = 0; k < count; ++k)
        flips_.push_back({from + (to - from) * random_.uniform(), training});
    std::sort(flips_.begin() + ptrdiff_t(next_flip_), flips_.end(),
              [](const Flip& a, const Flip& b) { return a.time < b.time; });
}

bool ReceiveLink::stalled(double time) const
{
    for (const auto& stall : stalls_)
        if (time >= stall.from && time < stall.to)
            return true;
    return false;
}

void ReceiveLink::start_segment(double time, double ppm, double drift)
{
    // The encoder is given more slot credit than it can use, so it sends a
    // symbol on every data slot for which one is queued, and the symbols are
    // queued when the far end has them ready in real time. A drifting word
    // clock then changes the share of idle slots and never the symbol rate.
    pnt::LinkTiming timing;
    timing.symbol_ppm = 2000.0;
    timing.word_clock_ppm = 0.0;
    timing.first_credit = 1.0;
    timing.lead_words = 0;
    encoder_ = std::make_unique<pnt::ReceiveLinkEncoder>(timing);

    bit_clock_ = {time, ppm, drift};
    words_.clear();
    first_word_ = 0;
    next_air_ = air_.first_ready_after(time - settings_.ready_delay);
    segment_air_ = next_air_;
    running_ = true;
    for (int lane = 0; lane < pnt::kLanes; ++lane) {
        next_bit_[size_t(lane)] = 0;
        schedule_lane(lane);
    }
    next_edge_ = 0;
    schedule_clock();
}

void ReceiveLink::stop_segment(double)
{
    running_ = false;
    clock_ = 0;
    data_ = 0;
    encoder_.reset();
    words_.clear();
}

const pnt::LinkWord& ReceiveLink::word(int64_t index)
{
    while (first_word_ + int64_t(words_.size()) <= index) {
        const int64_t number = first_word_ + int64_t(words_.size());
        const double time = bit_clock_.time_of(7.0 * double(number));

        if (!stalled(time))
            while (air_.ready_time(next_air_) + settings_.ready_delay <= time) {
                encoder_->push(pnt::link_pair(air_.at(next_air_), settings_.link));
                ++next_air_;
            }
        pnt::LinkWord out = encoder_->next_word();

        // bit errors: training words anywhere, data words in the payload only
        while (next_flip_ < flips_.size() && flips_[next_flip_].time <= time) {
            const Flip& flip = flips_[next_flip_];
            const int64_t superframe = number / pnt::kSuperframe;
            if (flip.training != (out.slot == 0))
                break;
            const int lane = int(random_.below(pnt::kLanes));
            if (flip.training) {
                // never two training words of one lane close together, so a
                // lane keeps its alignment
                if (superframe - last_training_flip_[size_t(lane)] < 3)
                    break;
                last_training_flip_[size_t(lane)] = superframe;
                out.lanes[size_t(lane)] ^= uint8_t(1u << random_.below(pnt::kWordBits));
            } else {
                out.lanes[size_t(lane)] ^= uint8_t(1u << random_.below(6));
            }
            ++flipped_;
            ++next_flip_;
        }

        const size_t before = decoded_.h.size();
        pnt::decode_receive_word(out, decoded_);
        if (decoded_.h.size() != decoded_.v.size())
            throw std::logic_error("receive link lost the pairing of H and V");
        if (decoded_.h.size() != before) {
            LinkSymbol symbol;
            for (int p = 0; p < 2; ++p) {
                const auto& part = p == 0 ? decoded_.h.back() : decoded_.v.back();
                symbol.value[size_t(p)] = {part[0], part[1]};
            }
            symbol.air = segment_air_ + out.symbol;
            symbol.arrival = bit_clock_.time_of(7.0 * double(number + 1)) + settings_.delay[0];
            symbols_.push_back(symbol);
            decoded_.h.clear();
            decoded_.v.clear();
        }
        words_.push_back(out);
    }
    return words_[size_t(index - first_word_)];
}

uint8_t ReceiveLink::bit_value(int lane, int64_t bit)
{
    const pnt::LinkWord& w = word(bit / pnt::kWordBits);
    return (w.lanes[size_t(lane)] >> (pnt::kWordBits - 1 - bit % pnt::kWordBits)) & 1;
}

void ReceiveLink::schedule_lane(int lane)
{
    // skip bits that leave the pin as it is
    int64_t bit = next_bit_[size_t(lane)];
    const uint8_t level = (data_ >> lane) & 1;
    while (bit_value(lane, bit) == level)
        ++bit;
    next_bit_[size_t(lane)] = bit;
    lane_time_[size_t(lane)] = bit_clock_.time_of(double(bit)) + settings_.delay[size_t(lane)];
}

void ReceiveLink::schedule_clock()
{
    clock_time_ = bit_clock_.time_of(0.5 + double(next_edge_));
}

double ReceiveLink::next_event() const
{
    double next = next_outage_ < outages_.size() ? (running_ ? outages_[next_outage_].from : outages_[next_outage_].to)
                                                 : kNever;
    if (running_) {
        next = std::min(next, clock_time_);
        for (double time : lane_time_)
            next = std::min(next, time);
    }
    return next;
}

void ReceiveLink::apply(double time)
{
    if (next_outage_ < outages_.size()) {
        const Outage& outage = outages_[next_outage_];
        if (running_ && outage.from <= time) {
            stop_segment(outage.from);
            return;
        }
        if (!running_ && outage.to <= time) {
            ++next_outage_;
            start_segment(outage.to, outage.ppm, outage.drift);
        }
    }
    if (!running_)
        return;

    if (clock_time_ <= time) {
        clock_ = (next_edge_ % 2 == 0) ? 1 : 0;
        ++next_edge_;
        schedule_clock();
    }
    for (int lane = 0; lane < pnt::kLanes; ++lane) {
        if (lane_time_[size_t(lane)] > time)
            continue;
        const int64_t bit = next_bit_[size_t(lane)];
        data_ = uint8_t((data_ & ~(1u << lane)) | (bit_value(lane, bit) << lane));
        next_bit_[size_t(lane)] = bit + 1;
        schedule_lane(lane);
    }

    // drop words that every lane has sent
    int64_t oldest = next_bit_[0];
    for (int64_t bit : next_bit_)
        oldest = std::min(oldest, bit);
    while (!words_.empty() && (first_word_ + 1) * pnt::kWordBits <= oldest) {
        words_.pop_front();
        ++first_word_;
    }
}

int64_t ReceiveLink::find(const pnt::LinkSymbols& value, double earliest, double latest, int& matches) const
{
    matches = 0;
    int64_t found = -1;
    for (int64_t k = int64_t(symbols_.size()) - 1; k >= 0; --k) {
        const LinkSymbol& symbol = symbols_[size_t(k)];
        if (symbol.arrival > latest)
            continue;
        if (symbol.arrival < earliest)
            break;
        if (symbol.value[0] == value[0] && symbol.value[1] == value[1]) {
            ++matches;
            found = k;
        }
    }
    return found;
}

}  // namespace top
