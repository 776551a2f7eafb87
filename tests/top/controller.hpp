// Board controller on the SPI pins: frames, register accesses and parameter sets
#pragma once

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

constexpr uint32_t kIdentificationValue = 0x504E5431;
constexpr uint32_t kVersionValue = 0x00020001;
constexpr uint32_t kControlDefault = 0x030;   // loop and output enabled
constexpr uint32_t kDatapathReset = 1u << 0;
constexpr uint32_t kTransmitReset = 1u << 1;
constexpr uint32_t kRestartA = 1u << 2;
constexpr uint32_t kRestartB = 1u << 3;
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

}  // namespace top
