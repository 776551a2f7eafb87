#include "pnt/channel.hpp"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace pnt {

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr double kReferenceOffset = 1e5;   // Hz, where wiener_db is stated

int64_t fixed_turns(double turns)
{
    if (!(std::fabs(turns) < 0.5))
        throw std::range_error("phase increment of half a turn or more");
    return std::llround(turns * 0x1.0p64);
}

// any number of turns, taken modulo one turn. The conversion is odd, so
// opposite steps on two oscillators cancel exactly.
uint64_t phase_of_turns(double turns)
{
    const int64_t half_units = std::llround(std::remainder(turns, 1.0) * 0x1.0p63);
    return uint64_t(half_units) << 1;
}

}  // namespace

PhaseNoise::PhaseNoise(const OscillatorSpec& spec, double symbol_rate, uint64_t seed)
    : rate_(symbol_rate), random_(seed)
{
    // S(f) = D / (2 pi f)^2 gives a per-symbol variance of D / rate in rad^2
    wiener_sigma_ = kReferenceOffset * std::sqrt(std::pow(10.0, spec.wiener_db / 10.0) / rate_);
    floor_sigma_ = std::sqrt(std::pow(10.0, spec.floor_db / 10.0) * rate_) / (2.0 * kPi);
    set_frequency(spec.frequency_offset_hz);
    accumulated_ = phase_of_turns(spec.initial_phase_deg / 360.0);
}

uint64_t PhaseNoise::step()
{
    uint64_t phase = accumulated_;
    if (floor_sigma_ > 0.0)
        phase += uint64_t(fixed_turns(floor_sigma_ * random_.normal()));

    accumulated_ += uint64_t(frequency_);
    if (wiener_sigma_ > 0.0)
        accumulated_ += uint64_t(fixed_turns(wiener_sigma_ * random_.normal()));
    frequency_ += ramp_;
    return phase;
}

void PhaseNoise::add_phase(double turns)
{
    accumulated_ += phase_of_turns(turns);
}

void PhaseNoise::set_frequency(double hz) { frequency_ = fixed_turns(hz / rate_); }

void PhaseNoise::set_frequency_ramp(double hz_per_second)
{
    ramp_ = fixed_turns(hz_per_second / (rate_ * rate_));
}

Channel::Channel(const ChannelConfig& config)
    : config_(config),
      noise_{PhaseNoise(config.oscillators[0], config.symbol_rate, config.seed * 8 + 1),
             PhaseNoise(config.oscillators[1], config.symbol_rate, config.seed * 8 + 2),
             PhaseNoise(config.oscillators[2], config.symbol_rate, config.seed * 8 + 3),
             PhaseNoise(config.oscillators[3], config.symbol_rate, config.seed * 8 + 4)},
      random_(config.seed * 8 + 5)
{
    // cross paths lag the direct ones by 90 degrees at the optimum spacing,
    // growing with the square of the spacing
    const double cross = kPi / 2.0 * config.spacing_ratio * config.spacing_ratio;
    const double leak = std::pow(10.0, -config.xpd_db / 20.0);
    const double co = 1.0 / std::sqrt(1.0 + leak * leak);
    const double x = leak * co;

    // cross-polar coupling has its own fixed phase per path and direction
    RandomSource geometry(config.seed * 8 + 6);
    for (int a = 0; a < 2; ++a)
        for (int b = 0; b < 2; ++b) {
            const Cplx path = std::polar(1.0 / std::sqrt(2.0), a == b ? 0.0 : cross);
            for (int p = 0; p < 2; ++p)
                for (int q = 0; q < 2; ++q) {
                    Cplx coupling = co;
                    if (p != q)
                        coupling = std::polar(x, 2.0 * kPi * geometry.uniform());
                    static_[2 * a + p][2 * b + q] = path * coupling;
                }
        }

    if (config.random_initial_phases)
        for (auto& oscillator : noise_)
            oscillator.add_phase(geometry.uniform() - 0.5);
}

double Channel::level_scale(int mode) const
{
    return config_.corner_fraction * 2048.0 / mode_of(mode).outer_level;
}

double Channel::noise_sigma(int mode) const
{
    if (!config_.noise)
        return 0.0;
    const double n0 = mode_of(mode).energy / std::pow(10.0, config_.snr_db / 10.0);
    return level_scale(mode) * std::sqrt(n0 / 2.0);
}

ReceiveVector Channel::pass(const TransmitVector& vector)
{
    for (int k = 0; k < kOscillators; ++k)
        phase_[k] = noise_[k].step();

    // path (a, b) turns by receive phase a plus transmit phase b
    Cplx rotation[2][2];
    for (int a = 0; a < 2; ++a)
        for (int b = 0; b < 2; ++b)
            rotation[a][b] = std::polar(1.0, 2.0 * kPi * turns_of(phase_[a] + phase_[2 + b]));

    const double scale = level_scale(vector.mode);
    const double sigma = noise_sigma(vector.mode);

    ReceiveVector out;
    out.index = vector.index;
    for (int r = 0; r < kStreams; ++r) {
        Cplx sum = 0.0;
        for (int s = 0; s < kStreams; ++s)
            sum += static_[r][s] * rotation[r >> 1][s >> 1] * Cplx(vector.level_i[s], vector.level_q[s]);
        sum *= scale;
        if (sigma > 0.0)
            sum += Cplx(sigma * random_.normal(), sigma * random_.normal());

        // 12-bit front end
        double parts[2] = {sum.real(), sum.imag()};
        int codes[2];
        for (int k = 0; k < 2; ++k) {
            const double rounded = std::floor(parts[k] + 0.5);
            codes[k] = int(std::clamp(rounded, -2048.0, 2047.0));
            clipped_ += rounded != codes[k];
        }
        out.i[r] = codes[0];
        out.q[r] = codes[1];
    }
    return out;
}

Matrix4 Channel::effective_matrix() const
{
    Matrix4 matrix;
    for (int r = 0; r < kStreams; ++r)
        for (int s = 0; s < kStreams; ++s) {
            const uint64_t phase = phase_[r >> 1] + phase_[2 + (s >> 1)];
            matrix[r][s] = static_[r][s] * std::polar(1.0, 2.0 * kPi * turns_of(phase));
        }
    return matrix;
}

std::array<uint32_t, 3> Channel::loop_phases() const
{
    const auto top = [](uint64_t phase) { return uint32_t((phase + (1ull << 31)) >> 32); };
    return {top(phase_[receive_0] - phase_[receive_1]),
            top(phase_[transmit_0] + phase_[receive_1]),
            top(phase_[transmit_1] + phase_[receive_1])};
}

}  // namespace pnt
