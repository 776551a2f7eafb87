#include "controller.hpp"

#include <algorithm>
#include <cmath>
#include <limits>
#include <stdexcept>
#include <string>

#include "pnt/modes.hpp"

namespace top {

void SpiMaster::write(int address, const Words& words, Done done)
{
    Operation operation;
    operation.address = address;
    operation.words = words;
    operation.done = std::move(done);
    queue_.push_back(std::move(operation));
}

void SpiMaster::read(int address, int count, Done done)
{
    Operation operation;
    operation.read = true;
    operation.address = address;
    operation.count = count;
    operation.done = std::move(done);
    queue_.push_back(std::move(operation));
}

void SpiMaster::pause(double picoseconds, std::function<void(double)> done)
{
    Operation operation;
    operation.pause = true;
    operation.duration = picoseconds;
    operation.pause_done = std::move(done);
    queue_.push_back(std::move(operation));
}

void SpiMaster::release(double time)
{
    if (holding())
        next_ = time;
}

void SpiMaster::begin(double time)
{
    if (queue_.empty()) {
        next_ = kNever;
        return;
    }
    current_ = std::move(queue_.front());
    queue_.pop_front();
    active_ = true;
    step_ = -1;
    if (current_.pause) {
        next_ = time + current_.duration;
        return;
    }

    auto append = [&](uint32_t value, int bits) {
        for (int k = bits - 1; k >= 0; --k)
            out_.push_back(uint8_t((value >> k) & 1));
    };
    out_.clear();
    in_.clear();
    append(uint32_t((current_.read ? 0x80 : 0) | (current_.address & 0x7F)), 8);
    if (current_.read) {
        append(0, 8);
        for (int k = 0; k < current_.count; ++k)
            append(0, 32);
    } else {
        for (uint32_t word : current_.words)
            append(word, 32);
    }
    bit_ = 0;
    next_ = time;
}

void SpiMaster::apply(double time, uint8_t miso, uint8_t& sclk, uint8_t& cs_n, uint8_t& mosi)
{
    if (!active_) {
        begin(time);
        if (!active_)
            return;
    }
    if (time < next_)
        return;

    if (current_.pause) {
        active_ = false;
        if (current_.pause_done)
            current_.pause_done(time);
        begin(time);
        return;
    }

    if (step_ == -1) {
        // select, first bit, then 200 ns before the first edge
        cs_n = 0;
        sclk = 0;
        mosi = out_[0];
        step_ = 0;
        next_ = time + 4 * kHalf;
    } else if (step_ == 0) {
        in_.push_back(miso);
        sclk = 1;
        step_ = 1;
        next_ = time + kHalf;
    } else if (step_ == 1) {
        sclk = 0;
        ++bit_;
        if (bit_ < out_.size()) {
            mosi = out_[bit_];
            step_ = 0;
            next_ = time + kHalf;
        } else {
            step_ = 2;
            next_ = time + 2 * kHalf;
        }
    } else if (step_ == 2) {
        cs_n = 1;
        mosi = 0;
        ++frames_;
        uint8_t status = 0;
        for (int k = 0; k < 8; ++k)
            status = uint8_t((status << 1) | in_[size_t(k)]);
        Words words;
        if (current_.read) {
            for (int w = 0; w < current_.count; ++w) {
                uint32_t value = 0;
                for (int k = 0; k < 32; ++k)
                    value = (value << 1) | in_[size_t(16 + 32 * w + k)];
                words.push_back(value);
            }
        }
        step_ = 3;
        next_ = time + 4 * kHalf;
        if (current_.done)
            current_.done(time, status, words);
    } else {
        active_ = false;
        begin(time);
    }
}

SpiMaster::Words parameter_words(const pnt::ParameterSet& set, int64_t tag)
{
    SpiMaster::Words words;
    for (int s = 0; s < pnt::kStreams; ++s)
        for (int r = 0; r < pnt::kStreams; ++r) {
            words.push_back(uint32_t(set.w_i[size_t(s)][size_t(r)]) & 0x1FFFF);
            words.push_back(uint32_t(set.w_q[size_t(s)][size_t(r)]) & 0x1FFFF);
        }
    const uint64_t angles = set.packed_angles();
    words.push_back(uint32_t(angles));
    words.push_back(uint32_t(angles >> 32));
    words.push_back(uint32_t(set.mode));
    words.push_back(uint32_t(tag & 0xFF));
    return words;
}

QualityRead parse_quality(const SpiMaster::Words& words)
{
    if (words.size() != size_t(reg::kQualityWords))
        throw std::invalid_argument("a quality report is nine words");
    QualityRead report;
    report.block = int(words[0] & 0xFF);
    report.mode = int((words[0] >> 8) & 7);
    report.valid = (words[0] >> 16) & 1;
    report.held = report.mode != 0;
    for (int s = 0; s < pnt::kStreams; ++s) {
        report.data_sum[size_t(s)] = words[size_t(1 + 2 * s)];
        report.known_sum[size_t(s)] = words[size_t(2 + 2 * s)];
    }
    return report;
}

namespace {

// modes in the order of their operating points
struct Step {
    int mode;
    double operating_point;
};
constexpr Step kLadder[] = {{1, 11.8}, {2, 19.0}, {3, 25.3}, {4, 31.4}, {5, 37.5}, {7, 40.4}, {6, 43.5}};
constexpr int kRungs = int(sizeof kLadder / sizeof kLadder[0]);
constexpr double kDownMargin = 1.0;   // dB above the mode's own operating point
constexpr double kUpMargin = 3.0;     // dB above the next mode's operating point

int rung(int mode)
{
    for (int k = 0; k < kRungs; ++k)
        if (kLadder[k].mode == mode)
            return k;
    throw std::invalid_argument("no slicer mode " + std::to_string(mode));
}

}  // namespace

ModeDecision::ModeDecision(int frame_length, int subblock_length, int mode) : mode_(mode)
{
    rung(mode);
    const pnt::AirFrame frame(frame_length, subblock_length);
    for (int offset = pnt::AirFrame::kShortLength; offset < frame_length; ++offset)
        ++(frame.known(offset) ? known_count_ : data_count_);
}

double ModeDecision::operating_point(int mode) { return kLadder[rung(mode)].operating_point; }

double ModeDecision::step_down(int mode)
{
    const int k = rung(mode);
    return k == 0 ? -std::numeric_limits<double>::infinity() : kLadder[k].operating_point + kDownMargin;
}

double ModeDecision::step_up(int mode)
{
    const int k = rung(mode);
    return k + 1 == kRungs ? std::numeric_limits<double>::infinity() : kLadder[k + 1].operating_point + kUpMargin;
}

int ModeDecision::next_up(int mode)
{
    const int k = rung(mode);
    return k + 1 == kRungs ? 0 : kLadder[k + 1].mode;
}

double ModeDecision::figure(uint64_t sum, int64_t count, int mode)
{
    if (sum == 0)
        return std::numeric_limits<double>::infinity();
    return 10.0 * std::log10(double(pnt::mode_of(mode).energy) * 65536.0 * double(count) / double(sum));
}

double ModeDecision::known_db(const std::array<uint32_t, pnt::kStreams>& sums, int mode) const
{
    uint64_t total = 0;
    for (uint32_t sum : sums)
        total += sum;
    return figure(total, int64_t(known_count_) * pnt::kStreams, mode);
}

void ModeDecision::committed(int mode)
{
    rung(mode);
    mode_ = mode;
    above_ = 0;
}

ModeDecision::Outcome ModeDecision::take(const QualityRead& report)
{
    Outcome outcome;
    if (!report.held || report.block == last_block_)
        return outcome;
    outcome.fresh = true;
    if (last_block_ >= 0)
        outcome.skipped = (report.block - last_block_ - 1 + 256) % 256;
    last_block_ = report.block;

    // reports of frames before the last commit's tag still carry the old mode
    if (!report.valid || report.mode != mode_)
        return outcome;
    outcome.used = true;
    outcome.lowest = std::numeric_limits<double>::infinity();
    for (uint32_t sum : report.data_sum)
        outcome.lowest = std::min(outcome.lowest, data_db(sum, mode_));

    if (outcome.lowest < step_down(mode_)) {
        outcome.target = kLadder[0].mode;
        for (int k = rung(mode_) - 1; k > 0; --k)
            if (step_down(kLadder[k].mode) <= outcome.lowest) {
                outcome.target = kLadder[k].mode;
                break;
            }
    } else if (outcome.lowest > step_up(mode_)) {
        if (++above_ >= kStepUpReports)
            outcome.target = next_up(mode_);
    } else {
        above_ = 0;
    }
    return outcome;
}

}  // namespace top
