// Transmitter, channel and fixed-point receiver run side by side
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "pnt/channel.hpp"
#include "pnt/channel_random.hpp"
#include "pnt/controller.hpp"
#include "pnt/model.hpp"

namespace pnt {

// The channel model with the polarization of each receive antenna turned by
// a twist angle. The library channel has no twist, so a twisted vector is
// formed here from the channel's own oscillators and static matrix, in the
// same steps as Channel::pass. Without twist the library's pass is used.
class AirChannel {
public:
    // own_pass forces the steps here even without twist, for the check
    // that they match the library bit for bit
    AirChannel(const ChannelConfig& config, const std::array<double, 2>& twist_deg, bool own_pass = false);

    ReceiveVector pass(const TransmitVector& vector);

    // d, t0, t1 of the last symbol passed, 2^-32 turn
    std::array<uint32_t, 3> loop_phases() const;

    // controller set from the true channel, in the loop frame of loop_start
    ParameterSet genie(int mode, const std::array<uint32_t, 3>& loop_start) const;

    Channel& channel() { return channel_; }
    int64_t clipped() const { return own_ ? clipped_ : channel_.clipped(); }

private:
    Channel channel_;
    bool own_;
    Matrix4 static_{};
    std::array<uint64_t, kOscillators> phase_{};
    RandomSource random_;
    int64_t clipped_ = 0;
};

struct Scenario {
    int mode = 4;
    double snr_db = 30.0;
    double wiener_db = -100.0;       // every oscillator
    double floor_db = -135.0;
    std::array<double, kOscillators> frequency_hz{12e3, -7e3, 20e3, -15e3};
    double xpd_db = 25.0;
    double spacing_ratio = 1.0;
    std::array<double, 2> twist_deg{};   // per receive antenna
    double corner_fraction = 0.4;        // largest level over full scale
    bool noise = true;
    LoopParameters loop;
    int64_t vectors = 1000000;
    uint64_t seed = 1;

    // Start the loop from acquisition rather than from the true phases. W
    // and the reference table are then the genie's at zero loop phases, and
    // the links are paired at a seeded point of a frame.
    bool acquire = false;
    bool agreement_check = true;   // acquisition counts the pilot agreement of each frame

    // called before each vector enters the channel
    std::function<void(int64_t index, Channel& channel)> event;
    // keep the tentative phase error of every sub-block centre
    bool trace = false;
    // genie start only: the loop takes the sent data points as its decisions
    bool ideal_decisions = false;
};

struct Outcome {
    int64_t symbols = 0;          // valid data symbols over all streams
    int64_t errors = 0;
    int64_t genie_symbols = 0;    // same symbols, sliced with the true phases
    int64_t genie_errors = 0;
    int64_t invalid = 0;          // invalid outputs after the first block (acquire: after the first valid one)
    int64_t slips = 0;            // sub-block centres with a tentative error over 30 degrees
    int64_t start_slips = 0;      // genie start: such centres in the start frame, which never leaves valid
    int64_t first_slip = -1;      // symbol index
    int64_t loads = 0;            // acquisition only: loop loads, faults, new searches
    int64_t faults = 0;
    int64_t resyncs = 0;
    int64_t first_load = -1;      // symbol index
    int64_t check_frames = 0;     // frames closed by the pilot agreement check
    int64_t check_faults = 0;     // of them, frames that disagreed
    int64_t check_unsettled = 0;  // frames with a window outside the settled limit
    int64_t check_unsteady = 0;   // frames with a window outside the steady limit
    std::vector<int64_t> block_errors;         // final path errors per output block
    std::vector<int64_t> block_genie_errors;
    std::vector<int64_t> block_symbols;        // valid labels per output block
    std::vector<std::pair<int64_t, int64_t>> starts;   // acquisition: block and first symbol of each loop-start frame
    std::vector<int64_t> block_air;            // acquisition: first air symbol of each output block, -1 if none valid
    std::vector<int64_t> slip_indices;         // first 10,000 slips
    std::array<double, 3> tentative_rms{};   // degrees, d, t0, t1
    std::array<double, 3> smoothed_rms{};
    std::array<double, 3> smoothed_peak{};
    int64_t clipped = 0;
    int saturated = 0;
    std::vector<std::array<double, 3>> centre_error;   // degrees per sub-block
    std::vector<std::array<uint16_t, kStreams>> labels;   // final path, when kept
    std::vector<uint8_t> valid;
};

Outcome simulate(const Scenario& scenario, bool keep_labels = false);

ChannelConfig channel_config(const Scenario& scenario);

// Symbol error rate in AWGN at Es/N0, with each point's cell taken as the
// rectangle between its neighbours. That is exact for square QAM and the
// nearest-neighbour estimate for the cross.
double theory_ser(int mode, double snr_db);
// Es/N0 at which the theory gives a symbol error rate
double theory_snr(int mode, double ser);
// Es/N0 of the runs at a symbol error rate of 1e-4: the theory's for square
// QAM, to 0.1 dB, and the model's AWGN run with the true phases for the cross
double operating_snr(int mode);

double wrap_degrees(uint32_t phase);

// command line: name=value pairs
class Options {
public:
    Options(int argc, char** argv);

    // first line of every run output: the program and its arguments
    void print_command() const;
    double number(const std::string& name, double fallback) const;
    std::string text(const std::string& name, const std::string& fallback) const;

private:
    std::string command_;
    std::vector<std::pair<std::string, std::string>> values_;
};

}  // namespace pnt
