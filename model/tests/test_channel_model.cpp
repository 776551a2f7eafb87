// Channel power, phase bookkeeping, null direction and phase-noise spectrum
#include <cmath>
#include <cstdio>
#include <vector>

#include "pnt/channel.hpp"
#include "pnt/controller.hpp"

#include "test.hpp"

using namespace pnt;

constexpr double kPi = 3.14159265358979323846;

static ChannelConfig quiet_config()
{
    ChannelConfig config;
    config.noise = false;
    for (auto& oscillator : config.oscillators) {
        oscillator.wiener_db = -400.0;
        oscillator.floor_db = -400.0;
    }
    return config;
}

static double degrees_of(uint64_t phase) { return 360.0 * turns_of(phase); }

PNT_TEST(channel_received_power)
{
    for (int mode : {1, 4, 6, 7}) {
        ChannelConfig config;
        config.snr_db = 20.0;
        config.seed = 5;
        Channel channel(config);
        Transmitter transmitter(AirFrame(), mode, 9);
        std::vector<double> power(kStreams, 0.0), noise(kStreams, 0.0);
        const int count = 200000;
        int data = 0;
        for (int k = 0; k < count; ++k) {
            const auto tx = transmitter.next();
            const auto rx = channel.pass(tx);
            if (tx.known)
                continue;
            ++data;
            const Matrix4 h = channel.effective_matrix();
            for (int r = 0; r < kStreams; ++r) {
                power[size_t(r)] += double(rx.i[r]) * rx.i[r] + double(rx.q[r]) * rx.q[r];
                Cplx clean = 0.0;
                for (int s = 0; s < kStreams; ++s)
                    clean += h[r][s] * Cplx(tx.level_i[s], tx.level_q[s]);
                noise[size_t(r)] += std::norm(Cplx(rx.i[r], rx.q[r]) - channel.level_scale(mode) * clean);
            }
        }
        // rows of unit power: signal Es plus noise Es / SNR, in LSB^2
        const double scale = channel.level_scale(mode);
        const double expected = scale * scale * mode_of(mode).energy * (1.0 + 0.01);
        for (int r = 0; r < kStreams; ++r) {
            const double ratio = power[size_t(r)] / data / expected;
            EXPECT(ratio > 0.98 && ratio < 1.02);

            // noise alone, with the rounding of the front end (1/6 LSB^2)
            const double expected_noise = scale * scale * mode_of(mode).energy / 100.0 + 1.0 / 6.0;
            const double noise_ratio = noise[size_t(r)] / data / expected_noise;
            EXPECT(noise_ratio > 0.98 && noise_ratio < 1.02);
        }
        EXPECT(channel.clipped() == 0);
    }
}

PNT_TEST(channel_static_matrix)
{
    ChannelConfig config = quiet_config();
    config.xpd_db = 25.0;
    Channel channel(config);
    const Matrix4& h = channel.static_matrix();

    for (int r = 0; r < kStreams; ++r) {
        double row = 0.0;
        for (int s = 0; s < kStreams; ++s)
            row += std::norm(h[r][s]);
        EXPECT(std::fabs(row - 1.0) < 1e-12);
    }

    // cross paths lead by 90 degrees, cross-polar gain 25 dB down
    const double cross = std::arg(h[0][2] / h[0][0]) * 180.0 / kPi;
    EXPECT(std::fabs(cross - 90.0) < 1e-9);
    const double xpd = 20.0 * std::log10(std::abs(h[0][0]) / std::abs(h[0][1]));
    EXPECT(std::fabs(xpd - 25.0) < 1e-9);

    config.spacing_ratio = 1.1;
    Channel wide(config);
    const double wider = std::arg(wide.static_matrix()[2][0] / wide.static_matrix()[2][2]) * 180.0 / kPi;
    EXPECT(std::fabs(wider - 90.0 * 1.21) < 1e-9);
}

// the channel seen through the orthogonal pilots matches the bookkept phases
PNT_TEST(channel_phase_bookkeeping)
{
    ChannelConfig config = quiet_config();
    config.oscillators[receive_0].frequency_offset_hz = 20e3;
    config.oscillators[receive_1].frequency_offset_hz = -35e3;
    config.oscillators[transmit_0].frequency_offset_hz = 5e3;
    config.oscillators[transmit_1].frequency_offset_hz = 60e3;
    config.oscillators[receive_0].initial_phase_deg = 10.0;
    config.oscillators[receive_1].initial_phase_deg = -40.0;
    config.oscillators[transmit_0].initial_phase_deg = 100.0;
    config.oscillators[transmit_1].initial_phase_deg = 250.0;
    config.random_initial_phases = false;
    const int mode = 4;

    Channel channel(config);
    const AirFrame frame(1024, 32);
    Transmitter transmitter(frame, mode, 1);

    // phase of oscillator k after n symbols
    const int n = 5000;
    for (int k = 0; k < n; ++k)
        channel.pass(transmitter.next());
    for (int k = 0; k < kOscillators; ++k) {
        const double expected = config.oscillators[size_t(k)].initial_phase_deg +
                                360.0 * config.oscillators[size_t(k)].frequency_offset_hz * (n - 1) / 80e6;
        const double error = std::remainder(degrees_of(channel.phases()[size_t(k)]) - expected, 360.0);
        EXPECT(std::fabs(error) < 1e-6);
    }

    // the loop angles d, t0, t1 from the oscillator phases
    const auto loop = channel.loop_phases();
    const auto& phase = channel.phases();
    const auto degrees32 = [](uint32_t value) { return 360.0 * double(int32_t(value)) / 4294967296.0; };
    EXPECT(std::fabs(std::remainder(degrees32(loop[0]) - degrees_of(phase[0] - phase[1]), 360.0)) < 1e-6);
    EXPECT(std::fabs(std::remainder(degrees32(loop[1]) - degrees_of(phase[2] + phase[1]), 360.0)) < 1e-6);
    EXPECT(std::fabs(std::remainder(degrees32(loop[2]) - degrees_of(phase[3] + phase[1]), 360.0)) < 1e-6);

    // pilots of the next frame, with the frequency offsets stopped so that
    // the correlation sees one channel
    ChannelConfig still = config;
    for (auto& oscillator : still.oscillators)
        oscillator.frequency_offset_hz = 0.0;
    Channel fixed(still);
    PilotCorrelator correlator(frame, mode);
    Transmitter fresh(frame, mode, 2);
    for (int o = 0; o < 96; ++o) {
        const auto rx = fixed.pass(fresh.next());
        correlator.add(o, rx.i, rx.q);
    }
    EXPECT(correlator.complete());
    const Matrix4 estimate = correlator.channel();
    const Matrix4 truth = loop_frame_matrix(fixed, mode, {0, 0, 0});
    double worst = 0.0;
    for (int r = 0; r < kStreams; ++r)
        for (int s = 0; s < kStreams; ++s)
            worst = std::max(worst, std::abs(estimate[r][s] - truth[r][s]) / std::abs(truth[r][r]));
    EXPECT(worst < 2e-3);

    // W from the pilots equals the genie W to within quantization
    const ParameterSet from_pilots = controller_parameters(estimate, mode);
    const ParameterSet genie = genie_parameters(fixed, mode, {0, 0, 0});
    int largest = 0;
    for (int s = 0; s < kStreams; ++s)
        for (int r = 0; r < kStreams; ++r) {
            largest = std::max(largest, std::abs(from_pilots.w_i[s][r] - genie.w_i[s][r]));
            largest = std::max(largest, std::abs(from_pilots.w_q[s][r] - genie.w_q[s][r]));
        }
    EXPECT(largest < 100);
    EXPECT(genie.saturated == 0);

    // genie W in the true loop frame takes every level to 256
    const auto start = fixed.loop_phases();
    const Matrix4 seen = loop_frame_matrix(fixed, mode, start);
    const ParameterSet set = genie_parameters(fixed, mode, start);
    for (int s = 0; s < kStreams; ++s)
        for (int t = 0; t < kStreams; ++t) {
            Cplx sum = 0.0;
            for (int r = 0; r < kStreams; ++r)
                sum += Cplx(set.w_i[s][r], set.w_q[s][r]) / 4096.0 * seen[r][t];
            EXPECT(std::abs(sum - (s == t ? 256.0 : 0.0)) < 0.05);
        }

    // reference angles: direct paths at zero, cross paths at 90 degrees
    EXPECT(set.reference_angle[0] < 3 || set.reference_angle[0] > 65533);
    EXPECT(std::abs(int(set.reference_angle[1]) - 16384) < 3);
    EXPECT(std::abs(int(set.reference_angle[2]) - 16384) < 3);
    EXPECT(set.reference_angle[3] < 3 || set.reference_angle[3] > 65533);
}

// (c, c, -c, -c) steps and ramps change no sample, a common rotation
// changes them all
PNT_TEST(channel_null_direction)
{
    ChannelConfig config;
    config.seed = 21;
    config.snr_db = 30.0;
    Channel plain(config), moved(config), common(config);
    Transmitter a(AirFrame(), 6, 4), b(AirFrame(), 6, 4), c(AirFrame(), 6, 4);
    int differ = 0, common_differ = 0;
    for (int k = 0; k < 20000; ++k) {
        if (k == 5000) {
            moved.add_phase_deg(receive_0, 37.0);
            moved.add_phase_deg(receive_1, 37.0);
            moved.add_phase_deg(transmit_0, -37.0);
            moved.add_phase_deg(transmit_1, -37.0);
            common.add_phase_deg(transmit_0, 37.0);
            common.add_phase_deg(transmit_1, 37.0);
        }
        if (k == 8000) {
            moved.oscillator(receive_0).set_frequency_ramp(3e6);
            moved.oscillator(receive_1).set_frequency_ramp(3e6);
            moved.oscillator(transmit_0).set_frequency_ramp(-3e6);
            moved.oscillator(transmit_1).set_frequency_ramp(-3e6);
        }
        const auto x = plain.pass(a.next());
        const auto y = moved.pass(b.next());
        const auto z = common.pass(c.next());
        for (int r = 0; r < kStreams; ++r) {
            differ += x.i[r] != y.i[r] || x.q[r] != y.q[r];
            common_differ += x.i[r] != z.i[r] || x.q[r] != z.q[r];
        }
        if (k == 6000) {
            EXPECT(plain.loop_phases() == moved.loop_phases());
            EXPECT(plain.phases() != moved.phases());
        }
    }
    EXPECT(differ == 0);
    EXPECT(common_differ > 4 * 14000 * 9 / 10);

    // every path phase exactly as before, to the last of its 64 bits
    for (int a = 0; a < 2; ++a)
        for (int b = 0; b < 2; ++b)
            EXPECT(plain.phases()[size_t(a)] + plain.phases()[size_t(2 + b)] ==
                   moved.phases()[size_t(a)] + moved.phases()[size_t(2 + b)]);
}

// in-place radix-2 FFT
static void fft(std::vector<Cplx>& data)
{
    const size_t n = data.size();
    for (size_t i = 1, j = 0; i < n; ++i) {
        size_t bit = n >> 1;
        for (; j & bit; bit >>= 1)
            j ^= bit;
        j ^= bit;
        if (i < j)
            std::swap(data[i], data[j]);
    }
    for (size_t length = 2; length <= n; length <<= 1) {
        const Cplx step = std::polar(1.0, -2.0 * kPi / double(length));
        for (size_t i = 0; i < n; i += length) {
            Cplx w = 1.0;
            for (size_t k = 0; k < length / 2; ++k) {
                const Cplx u = data[i + k], v = data[i + k + length / 2] * w;
                data[i + k] = u + v;
                data[i + k + length / 2] = u - v;
                w *= step;
            }
        }
    }
}

// Two-sided phase PSD in rad^2/Hz. It is taken from the first difference,
// which is stationary, and divided by |1 - exp(-j 2 pi f T)|^2.
static std::vector<double> phase_spectrum(PhaseNoise& noise, size_t length, int segments, double rate)
{
    std::vector<double> window(length), psd(length / 2, 0.0);
    double window_power = 0.0;
    for (size_t n = 0; n < length; ++n) {
        window[n] = 0.5 - 0.5 * std::cos(2.0 * kPi * double(n) / double(length));
        window_power += window[n] * window[n];
    }
    uint64_t previous = noise.step();
    std::vector<Cplx> data(length);
    for (int segment = 0; segment < segments; ++segment) {
        for (size_t n = 0; n < length; ++n) {
            const uint64_t phase = noise.step();
            data[n] = window[n] * 2.0 * kPi * turns_of(phase - previous);
            previous = phase;
        }
        fft(data);
        for (size_t k = 1; k < length / 2; ++k) {
            const double f = double(k) / double(length);
            const double shaping = 4.0 * std::pow(std::sin(kPi * f), 2);
            psd[k] += std::norm(data[k]) / (rate * window_power) / shaping / segments;
        }
    }
    return psd;
}

// mean in dB over the bins between two offsets
static double band_db(const std::vector<double>& psd, double low, double high, double resolution)
{
    double sum = 0.0;
    int count = 0;
    for (size_t k = size_t(std::ceil(low / resolution)); k <= size_t(high / resolution); ++k) {
        sum += psd[k];
        ++count;
    }
    return 10.0 * std::log10(sum / count);
}

PNT_TEST(channel_spectrum)
{
    const double rate = 80e6;
    const size_t length = 8192;
    const double resolution = rate / double(length);

    OscillatorSpec spec;
    spec.wiener_db = -90.0;
    spec.floor_db = -125.0;
    PhaseNoise noise(spec, rate, 77);
    const auto psd = phase_spectrum(noise, length, 96, rate);

    // Wiener part: -90 dB at 100 kHz, -20 dB per decade
    const double at_100k = band_db(psd, 90e3, 110e3, resolution);
    EXPECT(std::fabs(at_100k + 90.0) < 1.0);

    // least-squares slope over 40 kHz to 1 MHz in log-log
    double sx = 0, sy = 0, sxx = 0, sxy = 0;
    int count = 0;
    for (size_t k = size_t(40e3 / resolution); k <= size_t(1e6 / resolution); ++k) {
        const double x = std::log10(double(k) * resolution);
        const double y = 10.0 * std::log10(psd[k]);
        sx += x, sy += y, sxx += x * x, sxy += x * y;
        ++count;
    }
    const double slope = (count * sxy - sx * sy) / (count * sxx - sx * sx);
    std::printf("phase noise: %.2f dB rad^2/Hz at 100 kHz, slope %.2f dB/decade, ", at_100k, slope);
    EXPECT(std::fabs(slope + 20.0) < 1.0);

    // flat floor: the Wiener part is at -141 dB at 35 MHz
    const double floor_db = band_db(psd, 30e6, 39e6, resolution);
    std::printf("%.2f dB at 30 to 39 MHz\n", floor_db);
    EXPECT(std::fabs(floor_db + 125.0) < 0.5);
}
