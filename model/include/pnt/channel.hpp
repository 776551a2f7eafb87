// 2x2 dual-polarized line-of-sight channel with four free-running oscillators
#pragma once

#include <array>
#include <complex>
#include <cstdint>

#include "pnt/channel_random.hpp"
#include "pnt/transmitter.hpp"

namespace pnt {

using Cplx = std::complex<double>;
using Matrix4 = std::array<std::array<Cplx, kStreams>, kStreams>;

// Oscillator order in every array below
enum Oscillator { receive_0 = 0, receive_1 = 1, transmit_0 = 2, transmit_1 = 3 };
constexpr int kOscillators = 4;

struct OscillatorSpec {
    double wiener_db = -90.0;        // phase PSD at 100 kHz, dB rad^2/Hz, falling 20 dB/decade
    double floor_db = -135.0;        // flat phase PSD, dB rad^2/Hz
    double frequency_offset_hz = 0.0;
    double initial_phase_deg = 0.0;
};

struct ChannelConfig {
    double symbol_rate = 80e6;
    double spacing_ratio = 1.0;      // antenna spacing over the optimum, both ends
    double xpd_db = 25.0;
    double snr_db = 40.0;            // per receive stream, Es/N0
    bool noise = true;
    double corner_fraction = 0.4;    // largest level over full scale
    bool random_initial_phases = true;
    std::array<OscillatorSpec, kOscillators> oscillators{};
    uint64_t seed = 1;
};

// Phases are fractions of a turn in 64 bits, so sums of oscillator phases are
// exact and a null-direction change leaves every path bit-identical.
class PhaseNoise {
public:
    PhaseNoise(const OscillatorSpec& spec, double symbol_rate, uint64_t seed);

    // phase for the current symbol, then advance by one symbol
    uint64_t step();

    void add_phase(double turns);
    void set_frequency(double hz);
    void set_frequency_ramp(double hz_per_second);
    double frequency_hz() const { return double(frequency_) * 0x1.0p-64 * rate_; }

    double wiener_sigma() const { return wiener_sigma_; }
    double floor_sigma() const { return floor_sigma_; }

private:
    double rate_;
    double wiener_sigma_;   // turns per symbol
    double floor_sigma_;    // turns
    // Frequency and ramp are integers in 2^-64 turn per symbol (per symbol),
    // so that opposite changes on two oscillators cancel exactly.
    int64_t frequency_;
    int64_t ramp_ = 0;
    uint64_t accumulated_ = 0;
    RandomSource random_;
};

struct ReceiveVector {
    int64_t index = 0;
    std::array<int, kStreams> i{};
    std::array<int, kStreams> q{};
};

class Channel {
public:
    explicit Channel(const ChannelConfig& config);

    ReceiveVector pass(const TransmitVector& vector);

    // path gains without oscillator phases, rows normalized to unit power
    const Matrix4& static_matrix() const { return static_; }

    // path gains with the oscillator phases of the last symbol passed
    Matrix4 effective_matrix() const;

    // oscillator phases of the last symbol passed, 2^-64 turn
    const std::array<uint64_t, kOscillators>& phases() const { return phase_; }

    // tracked angles of the last symbol passed, 2^-32 turn: d, t0, t1
    std::array<uint32_t, 3> loop_phases() const;

    double level_scale(int mode) const;   // LSB per level
    double noise_sigma(int mode) const;   // LSB per component
    int64_t clipped() const { return clipped_; }

    PhaseNoise& oscillator(int index) { return noise_[index]; }
    void add_phase_deg(int index, double degrees) { noise_[index].add_phase(degrees / 360.0); }
    const ChannelConfig& config() const { return config_; }
    // Es/N0 from the next symbol on, for a channel that fades
    void set_snr_db(double snr_db) { config_.snr_db = snr_db; }

private:
    ChannelConfig config_;
    Matrix4 static_;
    std::array<PhaseNoise, kOscillators> noise_;
    std::array<uint64_t, kOscillators> phase_{};
    RandomSource random_;
    int64_t clipped_ = 0;
};

inline double turns_of(uint64_t phase) { return double(int64_t(phase)) * 0x1.0p-64; }

}  // namespace pnt
