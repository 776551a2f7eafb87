// Board controller on the SPI pins: frames, register accesses and parameter sets
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "pnt/controller.hpp"
#include "stimulus.hpp"

namespace top {

// register map of the external interface
namespace reg {
constexpr int kIdentification = 0x00;
constexpr int kScratch = 0x03;
constexpr int kControl = 0x04;
constexpr int kIrqPending = 0x05;
constexpr int kIrqEnable = 0x06;
constexpr int kBusStatus = 0x07;
constexpr int kLinkA = 0x08;
constexpr int kLoop = 0x0A;
constexpr int kQueue = 0x0B;
constexpr int kCountsA = 0x10;
constexpr int kCountsB = 0x11;
constexpr int kChecks = 0x16;
constexpr int kOutput = 0x18;
constexpr int kW = 0x20;
constexpr int kAngles = 0x40;
constexpr int kCommit = 0x43;
constexpr int kPilots = 0x50;
constexpr int kPilotWords = 34;
constexpr int kQualityFrame = 0x72;
constexpr int kQualityWords = 9;

constexpr uint32_t kIdentificationValue = 0x504E5431;
constexpr uint32_t kVersionValue = 0x00020001;
constexpr uint32_t kControlDefault = 0x030;   // loop and output enabled
constexpr uint32_t kDatapathReset = 1u << 0;
constexpr uint32_t kTransmitReset = 1u << 1;
constexpr uint32_t kRestartA = 1u << 2;
constexpr uint32_t kRestartB = 1u << 3;
constexpr uint32_t kOutputEnable = 1u << 5;
constexpr uint32_t kTransmitIdle = 1u << 8;
constexpr uint32_t kOverflowEvent = 1u << 6;   // FIFO overflow, dropped label, transmit underflow
constexpr uint32_t kDroppedEvent = 1u << 11;   // sets dropped at a loop stop
constexpr uint32_t kLinkAligned = 1u << 1;
constexpr uint32_t kLoopPaired = 1u << 0;
constexpr uint32_t kLoopRunning = 1u << 2;
constexpr uint32_t kQueueStartReady = 1u << 16;
constexpr uint32_t kQueueDropped = 1u << 17;
constexpr uint8_t kStatusMarker = 0x5;         // status byte bits 3:0

// commit results
constexpr int kAccepted = 1;
constexpr int kBusy = 2;
constexpr int kLate = 3;
constexpr int kInReset = 5;
}  // namespace reg

// SPI master in mode 0 at 10 MHz. Every access is one frame: a command byte
// (bit 7 for a read), a turnaround byte for reads, then 32-bit words MSB
// first. Operations run one after the other.
class SpiMaster {
public:
    using Words = std::vector<uint32_t>;
    using Done = std::function<void(double time, uint8_t status, const Words& words)>;

    void write(int address, const Words& words, Done done = nullptr);
    void read(int address, int count, Done done);
    void pause(double picoseconds, std::function<void(double)> done = nullptr);
    // waits until release(), so that the next frame starts at a moment the
    // harness picks
    void hold() { pause(kNever); }
    void release(double time);
    bool holding() const { return active_ && current_.pause && next_ == kNever; }

    bool busy() const { return active_ || !queue_.empty(); }
    // starts the next operation if the master is idle
    void kick(double time)
    {
        if (!active_)
            begin(time);
    }
    double next_event() const { return next_; }
    // drives the pins at `time`; miso is the level before this step
    void apply(double time, uint8_t miso, uint8_t& sclk, uint8_t& cs_n, uint8_t& mosi);

    int64_t frames() const { return frames_; }

private:
    struct Operation {
        bool pause = false;
        double duration = 0.0;
        std::function<void(double)> pause_done;
        bool read = false;
        int address = 0;
        Words words;
        int count = 0;
        Done done;
    };

    void begin(double time);

    static constexpr double kHalf = 50e3;   // ps

    std::deque<Operation> queue_;
    Operation current_;
    bool active_ = false;
    double next_ = kNever;
    std::vector<uint8_t> out_;   // bits to send
    std::vector<uint8_t> in_;    // bits seen
    size_t bit_ = 0;
    int step_ = 0;
    int64_t frames_ = 0;
};

// W, angles and mode as register words, staged from 0x20 to the commit word
SpiMaster::Words parameter_words(const pnt::ParameterSet& set, int64_t tag);

// QUALITY_FRAME to QUALITY_KNOWN_3 as read in one frame
struct QualityRead {
    bool held = false;   // mode field not zero
    int block = 0;       // low eight bits
    int mode = 0;
    bool valid = false;
    std::array<uint32_t, pnt::kStreams> data_sum{};
    std::array<uint32_t, pnt::kStreams> known_sum{};
};

QualityRead parse_quality(const SpiMaster::Words& words);

// The mode decision of the external interface chapter. The controller reads
// the latest report whenever it is free, so it counts its hysteresis in
// reports read and tells a new report from the last one by its block number.
class ModeDecision {
public:
    ModeDecision(int frame_length, int subblock_length, int mode);

    struct Outcome {
        bool fresh = false;   // not the report read before
        int skipped = 0;      // frames since the report read before
        bool used = false;    // valid and in the mode in use
        double lowest = 0.0;  // lowest data figure of the four streams, dB
        int target = 0;       // mode to commit, 0 to stay
    };
    Outcome take(const QualityRead& report);

    // a commit of `mode` and a loop stop both restart the count
    void committed(int mode);
    void stopped() { above_ = 0; }

    int mode() const { return mode_; }
    int data_count() const { return data_count_; }
    int known_count() const { return known_count_; }

    // Es/N0 of one sum against the mode's mean energy, infinite for zero
    double data_db(uint32_t sum, int mode) const { return figure(sum, data_count_, mode); }
    // the known figure of the four streams together
    double known_db(const std::array<uint32_t, pnt::kStreams>& sums, int mode) const;

    static double operating_point(int mode);
    static double step_down(int mode);   // -infinity for 4-QAM
    static double step_up(int mode);     // +infinity for 4096-QAM
    static int next_up(int mode);        // 0 above 4096-QAM

    static constexpr int kStepUpReports = 3;

private:
    static double figure(uint64_t sum, int64_t count, int mode);

    int mode_;
    int data_count_ = 0;
    int known_count_ = 0;
    int last_block_ = -1;
    int above_ = 0;
};

}  // namespace top
