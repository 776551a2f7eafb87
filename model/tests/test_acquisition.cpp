// Frame sync and acquisition against a channel with known phases
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "pnt/acquisition.hpp"
#include "pnt/channel.hpp"
#include "pnt/transmitter.hpp"
#include "test.hpp"

using namespace pnt;

namespace {

#define EXPECT_MSG(condition, ...)                                                  \
    do {                                                                            \
        if (!(condition)) {                                                         \
            char text[256];                                                         \
            std::snprintf(text, sizeof text, __VA_ARGS__);                          \
            ::pnt_test::fail(__FILE__, __LINE__, std::string(#condition ": ") + text); \
        }                                                                           \
    } while (0)

constexpr double kPi = 3.14159265358979323846;

bool long_run() { return std::getenv("PNT_LONG") != nullptr; }

int signed_angle(uint32_t a) { return int(int16_t(uint16_t(a & 0xFFFF))); }
double degrees16(int a) { return a * 360.0 / 65536.0; }
double degrees32(int64_t a) { return double(int32_t(uint32_t(a))) * 360.0 / 4294967296.0; }

struct Scenario {
    int frame_length = 4096;
    int mode = 1;
    int start = 0;           // air symbol of the first pop
    int skew = 0;            // > 0: link A delivers later air symbols
    double snr_db = 30.0;
    double spacing = 1.0;
    double xpd_db = 25.0;
    double frequency_hz[4] = {0, 0, 0, 0};
    double initial_deg[4] = {0, 0, 0, 0};
    bool random_phases = false;
    double wiener_db = -90.0;
    double floor_db = -135.0;
    uint64_t seed = 1;
};

// Air symbols of a channel, kept with their tracked phases
struct Air {
    std::vector<ReceiveVector> rx;
    std::vector<std::array<uint32_t, 3>> phases;
    std::array<uint16_t, 4> reference{};
};

Air run_air(const Scenario& scenario, int symbols)
{
    ChannelConfig config;
    config.snr_db = scenario.snr_db;
    config.spacing_ratio = scenario.spacing;
    config.xpd_db = scenario.xpd_db;
    config.random_initial_phases = scenario.random_phases;
    config.seed = scenario.seed;
    for (int k = 0; k < 4; ++k) {
        config.oscillators[k].frequency_offset_hz = scenario.frequency_hz[k];
        config.oscillators[k].initial_phase_deg = scenario.initial_deg[k];
        config.oscillators[k].wiener_db = scenario.wiener_db;
        config.oscillators[k].floor_db = scenario.floor_db;
    }
    AirFrame frame(scenario.frame_length, 32);
    Transmitter transmitter(frame, scenario.mode, scenario.seed * 7 + 3);
    Channel channel(config);

    Air air;
    for (int a = 0; a < 2; ++a)
        for (int b = 0; b < 2; ++b) {
            const Cplx sum = channel.static_matrix()[2 * a][2 * b] + channel.static_matrix()[2 * a + 1][2 * b + 1];
            const double turns = std::arg(sum) / (2 * kPi);
            air.reference[a * 2 + b] = uint16_t(int64_t(std::floor(turns * 65536.0 + 0.5)) & 0xFFFF);
        }
    air.rx.reserve(symbols);
    for (int n = 0; n < symbols; ++n) {
        air.rx.push_back(channel.pass(transmitter.next()));
        air.phases.push_back(channel.loop_phases());
    }
    return air;
}

LinkSymbols link_symbols(const ReceiveVector& v, int link)
{
    return {ComplexValue{v.i[2 * link], v.q[2 * link]}, ComplexValue{v.i[2 * link + 1], v.q[2 * link + 1]}};
}

// Loop stand-in: true phases plus an error, as rotator angles
using LoopModel = std::function<Angles(int64_t air, const std::array<uint32_t, 3>& truth)>;

struct Outcome {
    bool locked = false;
    int64_t lock_index = -1;
    int64_t load_index = -1;
    int64_t load_air = -1;
    LoopLoad load;
    int mismatches = 0;
    int64_t checked = 0;
    std::vector<int64_t> load_airs;
    std::vector<LoopLoad> loads;
    std::vector<AcquisitionResult> results;
};

// Pops both links from scenario.start with the skew, checks every locked
// vector against the air symbols, and feeds a loop stand-in back
Outcome run_receiver(const Scenario& scenario, const Air& air, Acquisition& acquisition, int pops,
                     const LoopModel& loop = nullptr)
{
    Outcome outcome;
    const int lead_a = scenario.skew > 0 ? scenario.skew : 0;
    const int lead_b = scenario.skew < 0 ? -scenario.skew : 0;
    const int later = std::min(lead_a, lead_b);
    acquisition.set_reference(air.reference);
    acquisition.pair();
    for (int n = 0; n < pops; ++n) {
        const int64_t index_a = scenario.start + n + lead_a;
        const int64_t index_b = scenario.start + n + lead_b;
        if (std::max(index_a, index_b) >= int64_t(air.rx.size()))
            break;
        const AlignedVector out =
            acquisition.step(link_symbols(air.rx[index_a], 0), link_symbols(air.rx[index_b], 1));
        const int64_t air_index = scenario.start + out.index + later;
        if (out.locked) {
            if (!outcome.locked) {
                outcome.locked = true;
                outcome.lock_index = n;
            }
            ++outcome.checked;
            const ReceiveVector& expected = air.rx[air_index];
            bool same = out.offset == int(air_index % scenario.frame_length);
            for (int r = 0; r < kStreams; ++r)
                same = same && out.x[r].i == expected.i[r] && out.x[r].q == expected.q[r];
            outcome.mismatches += !same;
        }
        if (out.load) {
            if (outcome.load_index < 0) {
                outcome.load_index = n;
                outcome.load_air = air_index;
                outcome.load = out.loop;
            }
            outcome.load_airs.push_back(air_index);
            outcome.loads.push_back(out.loop);
            outcome.results.push_back(acquisition.last_result());
        }
        if (out.locked) {
            const auto& truth = air.phases[air_index];
            acquisition.observe_loop(out.offset, loop ? loop(air_index, truth)
                                                      : derot(Phases{truth[0], truth[1], truth[2]}));
        }
    }
    return outcome;
}

// error of a load against the phases of the vector that carries it
void load_error(const Outcome& outcome, const Air& air, double error_deg[3], size_t which = 0)
{
    const auto& truth = air.phases[outcome.load_airs[which]];
    for (int k = 0; k < 3; ++k)
        error_deg[k] = degrees32(int64_t(outcome.loads[which].phase[k]) - int64_t(truth[k]));
}

// ---------------------------------------------------------------- unit steps

void test_vector_angle()
{
    for (double radius : {300.0, 1000.0, 5000.0, 260000.0, 524000.0}) {
        int worst = 0;
        for (int k = 0; k < 720; ++k) {
            const double radians = 2 * kPi * (k + 0.37) / 720.0;
            const int32_t x = int32_t(std::lround(radius * std::cos(radians)));
            const int32_t y = int32_t(std::lround(radius * std::sin(radians)));
            const double expected = std::atan2(double(y), double(x)) / (2 * kPi) * 65536.0;
            const int error = signed_angle(uint32_t(vector_angle(x, y) - int64_t(std::lround(expected))));
            worst = std::max(worst, std::abs(error));
        }
        // truncation in the iterations costs a few codes on short vectors
        EXPECT_MSG(worst <= (radius < 1000.0 ? 8 : 3), "radius %.0f: error %d codes", radius, worst);
    }
    EXPECT_MSG(std::abs(signed_angle(vector_angle(-1000, 0) - 0x8000u)) <= 2, "half turn gives %04x", vector_angle(-1000, 0));
    EXPECT_MSG(std::abs(signed_angle(vector_angle(0, 1000) - 0x4000u)) <= 2, "quarter turn gives %04x", vector_angle(0, 1000));
    EXPECT_MSG(std::abs(signed_angle(vector_angle(0, -1000) - 0xC000u)) <= 2, "three quarters give %04x", vector_angle(0, -1000));
}

void test_coarse_metric_bounds()
{
    // |P| <= 64 per part, so |M| <= 2 * 128 * 64
    CoarseDetector detector;
    RandomSource random(5);
    int largest = 0;
    for (int n = 0; n < 200000; ++n) {
        LinkSymbols x;
        for (auto& value : x)
            value = {int32_t(random.below(4096)) - 2048, int32_t(random.below(4096)) - 2048};
        largest = std::max(largest, std::abs(detector.push(x)));
    }
    EXPECT_MSG(largest <= 16384, "metric %d", largest);
    EXPECT_MSG(largest < AcquisitionParameters().coarse_threshold, "random data reaches %d", largest);

    // a clean repeated sequence peaks at 2 E^2 = 8192 on the negated copy
    AirFrame frame(4096, 32);
    const PreambleSigns signs(frame);
    CoarseDetector clean;
    int peak = 0, at = -1;
    for (int o = 0; o < 96; ++o) {
        LinkSymbols x;
        for (int p = 0; p < 2; ++p)
            x[p] = {signs.i_negative[p][o] ? -100 : 100, signs.q_negative[p][o] ? -100 : 100};
        const int metric = clean.push(x);
        if (metric > peak) {
            peak = metric;
            at = o;
        }
    }
    EXPECT_MSG(peak == 8192 && at == 63, "peak %d at offset %d", peak, at);
}

// ---------------------------------------------------------------- frame sync

void test_every_offset(int frame_length, int step, double snr_db, int skew, double spacing, double xpd_db,
                       const char* name)
{
    AcquisitionParameters parameters;
    parameters.frame_length = frame_length;
    Scenario scenario;
    scenario.frame_length = frame_length;
    scenario.snr_db = snr_db;
    scenario.spacing = spacing;
    scenario.xpd_db = xpd_db;
    scenario.random_phases = true;
    scenario.frequency_hz[0] = 40e3;
    scenario.frequency_hz[1] = -25e3;
    scenario.frequency_hz[2] = 60e3;
    scenario.frequency_hz[3] = -70e3;
    scenario.seed = 11;
    const int span = 3 * frame_length + 2 * parameters.load_offset + 64;
    const Air air = run_air(scenario, frame_length + span);

    int failed = 0, mismatched = 0, worst_lock = 0;
    for (int start = 0; start < frame_length; start += step) {
        scenario.start = start;
        scenario.skew = skew;
        Acquisition acquisition(parameters);
        const Outcome outcome = run_receiver(scenario, air, acquisition, span);
        if (!outcome.locked || outcome.load_index < 0) {
            ++failed;
            continue;
        }
        mismatched += outcome.mismatches > 0;
        worst_lock = std::max(worst_lock, int(outcome.load_index));
    }
    std::printf("  %s: N %d, SNR %.0f dB, skew %+d, spacing %.2f, XPD %.0f dB: %d starts, %d unlocked, "
                "%d misaligned, loop start within %d symbols\n",
                name, frame_length, snr_db, skew, spacing, xpd_db, frame_length / step, failed, mismatched,
                worst_lock);
    EXPECT_MSG(failed == 0 && mismatched == 0, "%s", name);
    EXPECT_MSG(worst_lock <= 2 * frame_length + parameters.load_offset + parameters.output_delay + 80, "%s: loop start after %d symbols", name,
           worst_lock);
}

void test_skews()
{
    for (int skew = -8; skew <= 8; ++skew)
        test_every_offset(4096, long_run() ? 13 : 331, 6.0, skew, 0.5, 15.0, "skew");
}

// ---------------------------------------------------------------- acquisition

void test_acquisition_phases()
{
    AcquisitionParameters parameters;
    double worst_pilot = 0, worst_load = 0, worst_frequency = 0, sum_load = 0;
    int runs = 0;
    for (int grid = 0; grid < 64; ++grid) {
        Scenario scenario;
        scenario.snr_db = 20.0;
        scenario.seed = 100 + grid;
        scenario.start = 1000 + 37 * grid;
        scenario.skew = grid % 9 - 4;
        // receive phases put d on a grid over the whole circle with a cluster
        // at 180 degrees, transmit phases anywhere
        const double d = grid < 48 ? grid * 7.5 : 180.0 + (grid - 56) * 0.05;
        scenario.initial_deg[0] = -170.0 + d;
        scenario.initial_deg[1] = -170.0;
        scenario.initial_deg[2] = 360.0 * ((grid * 37) % 64) / 64.0 - 180.0;
        scenario.initial_deg[3] = 360.0 * ((grid * 23 + 5) % 64) / 64.0 - 180.0;
        // offsets up to 50 kHz per oscillator, none for the cluster at 180
        // degrees so that d is still there at the preamble
        if (grid < 48) {
            scenario.frequency_hz[0] = (grid % 5 - 2) * 25e3;
            scenario.frequency_hz[1] = (grid % 3 - 1) * 35e3;
            scenario.frequency_hz[2] = (grid % 7 - 3) * 16e3;
            scenario.frequency_hz[3] = -(grid % 4) * 15e3;
        } else {
            scenario.wiener_db = -200.0;
        }
        const int pops = 3 * 4096;
        const Air air = run_air(scenario, scenario.start + pops + 16);
        Acquisition acquisition(parameters);
        const Outcome outcome = run_receiver(scenario, air, acquisition, pops);
        EXPECT_MSG(outcome.load_index >= 0, "grid %d: no load", grid);

        // angles at the pilot centre, the load and the frequency
        const int64_t load = outcome.load_airs[0];
        const int64_t pilot = load - parameters.load_offset + 80;
        double error[3];
        load_error(outcome, air, error);
        for (int k = 0; k < 3; ++k) {
            const int64_t before = air.phases[pilot - 1][k];
            const int64_t centre = before + int64_t(int32_t(air.phases[pilot][k] - uint32_t(before))) / 2;
            const double at_pilot = degrees32((int64_t(outcome.results[0].phase[k]) << 16) - centre);
            const double true_step = degrees32(int64_t(air.phases[load][k]) - int64_t(air.phases[pilot][k])) /
                                     double(load - pilot);
            const double step = degrees32(outcome.load.frequency[k]);
            worst_pilot = std::max(worst_pilot, std::fabs(at_pilot));
            worst_load = std::max(worst_load, std::fabs(error[k]));
            worst_frequency = std::max(worst_frequency, std::fabs(step - true_step));
            sum_load += error[k] * error[k];
        }
        ++runs;
    }
    std::printf("  acquisition, %d runs at 20 dB: worst error at the pilots %.2f deg, at the load %.2f deg "
                "(rms %.2f), frequency %.3f deg per symbol\n",
                runs, worst_pilot, worst_load, std::sqrt(sum_load / (3 * runs)), worst_frequency);
    EXPECT_MSG(worst_pilot < 4.0, "pilot angle error %.2f deg", worst_pilot);
    EXPECT_MSG(worst_load < 20.0, "load phase error %.2f deg", worst_load);
    EXPECT_MSG(worst_frequency < 0.4, "frequency error %.3f deg per symbol", worst_frequency);
}

// acquired d when the two paths' own estimates straddle a wrap
int acquired_d(double path_00, double path_01)
{
    PilotCorrelations pilots;
    const std::array<uint16_t, 4> reference{0, 0, 0, 0};
    const double angles[4] = {path_00, path_01, 0.0, 0.0};
    for (int path = 0; path < 4; ++path) {
        const int a = path >> 1, b = path & 1;
        const double radians = angles[path] * kPi / 180.0;
        for (int h = 0; h < 2; ++h) {
            pilots.half[h][2 * a][2 * b] = {int32_t(30000 * std::cos(radians)), int32_t(30000 * std::sin(radians))};
            pilots.half[h][2 * a + 1][2 * b + 1] = pilots.half[h][2 * a][2 * b];
        }
    }
    return signed_angle(acquire(pilots, reference, AcquisitionParameters()).phase[kPhaseD]);
}

void test_wrap_average()
{
    const int half_turn = acquired_d(179.0, -179.0);
    EXPECT_MSG(std::abs(std::abs(half_turn) - 32768) < 16, "d %d codes, expected a half turn", half_turn);
    const int zero = acquired_d(-1.0, 1.0);
    EXPECT_MSG(std::abs(zero) < 16, "d %d codes, expected zero", zero);
}

// ---------------------------------------------------------------- pilot check

struct CheckRun {
    int64_t faults = 0;
    int64_t loads = 0;
    int64_t resyncs = 0;
    Outcome outcome;
    int worst_distance = 0;
};

CheckRun run_check(double snr_db, double slip_deg, int slip_frame, int frames, double loop_error_deg,
                   bool sticky_slip)
{
    AcquisitionParameters parameters;
    Scenario scenario;
    scenario.snr_db = snr_db;
    scenario.spacing = 0.5;
    scenario.xpd_db = 15.0;
    scenario.random_phases = true;
    scenario.frequency_hz[2] = 30e3;
    scenario.seed = 77;
    scenario.start = 500;
    const int pops = frames * 4096;
    const Air air = run_air(scenario, scenario.start + pops + 16);
    const int64_t slip_air = int64_t(slip_frame) * 4096 + 2000;

    Acquisition acquisition(parameters);
    // the stand-in loop follows the truth with an error, and from the slip on
    // carries t0 half a turn out until the next load
    int64_t cleared_at = -1;
    int64_t last_loads = 0;
    int worst = 0;
    const LoopModel loop = [&](int64_t air_index, const std::array<uint32_t, 3>& truth) {
        Phases phase{truth[0], truth[1], truth[2]};
        const double wobble = loop_error_deg * std::sin(0.001 * double(air_index));
        for (auto& p : phase)
            p += uint32_t(int64_t(std::llround(wobble / 360.0 * 4294967296.0)));
        if (slip_deg != 0.0 && air_index >= slip_air && cleared_at < 0)
            phase[kPhaseT0] += uint32_t(int64_t(std::llround(slip_deg / 360.0 * 4294967296.0)));
        if (acquisition.loads() > last_loads && air_index > slip_air && !sticky_slip)
            cleared_at = air_index;
        last_loads = acquisition.loads();
        worst = std::max(worst, acquisition.last_distance());
        return derot(phase);
    };
    CheckRun run;
    run.outcome = run_receiver(scenario, air, acquisition, pops, loop);
    run.faults = acquisition.faults();
    run.loads = acquisition.loads();
    run.resyncs = acquisition.resyncs();
    run.worst_distance = worst;
    return run;
}

void test_check()
{
    // no slip: the check stays quiet at low SNR with a wandering loop
    const CheckRun quiet = run_check(6.0, 0.0, 0, 40, 10.0, false);
    std::printf("  check, no slip, 6 dB, 40 frames: %lld faults, worst distance %.1f deg\n",
                (long long)quiet.faults, degrees16(quiet.worst_distance));
    EXPECT_MSG(quiet.faults == 0 && quiet.loads == 1, "faults %lld loads %lld", (long long)quiet.faults,
           (long long)quiet.loads);

    // a half turn of t0 fires on the next preamble and the reload clears it
    const CheckRun slip = run_check(10.0, 180.0, 4, 10, 3.0, false);
    std::printf("  check, 180 deg slip of t0 in frame 4: %lld faults, %lld loads\n", (long long)slip.faults,
                (long long)slip.loads);
    EXPECT_MSG(slip.faults == 1 && slip.loads == 2, "faults %lld loads %lld", (long long)slip.faults,
           (long long)slip.loads);
    if (slip.loads == 2) {
        const int64_t reload = slip.outcome.load_airs[1];
        EXPECT_MSG(reload / 4096 == 5 && reload % 4096 == 128, "reload at air symbol %lld", (long long)reload);
    }

    // 40 degrees stays below the limit
    const CheckRun small = run_check(20.0, 40.0, 4, 8, 0.0, false);
    EXPECT_MSG(small.faults == 0, "40 deg slip fired %lld times", (long long)small.faults);

    // a slip that reloading does not clear ends in a new frame sync
    const CheckRun sticky = run_check(20.0, 180.0, 3, 14, 0.0, true);
    std::printf("  check, slip that stays: %lld faults, %lld loads, %lld resyncs\n", (long long)sticky.faults,
                (long long)sticky.loads, (long long)sticky.resyncs);
    EXPECT_MSG(sticky.resyncs >= 1, "no resync after %lld faults", (long long)sticky.faults);
}

// ---------------------------------------------------------------- report

void test_report_layout()
{
    PilotCorrelations pilots;
    for (int r = 0; r < 4; ++r)
        for (int s = 0; s < 4; ++s) {
            pilots.half[0][r][s] = {r * 100 + s, -(r * 10 + s)};
            pilots.half[1][r][s] = {1, 1};
        }
    const PilotReport report = make_report(pilots, {0x1111, 0x2222, 0x3333}, true, true, false);
    EXPECT_MSG(report.word[2 * (4 * 2 + 3)] == 204, "C23 I %u", report.word[2 * (4 * 2 + 3)]);
    EXPECT_MSG(report.word[2 * (4 * 2 + 3) + 1] == uint32_t(-22), "C23 Q %u", report.word[2 * (4 * 2 + 3) + 1]);
    EXPECT_MSG(report.word[32] == 0x22221111u, "word 32 %08x", report.word[32]);
    EXPECT_MSG(report.word[33] == 0x00033333u, "word 33 %08x", report.word[33]);
    const PilotReport disagreed = make_report(pilots, {0x1111, 0x2222, 0x3333}, true, true, true);
    EXPECT_MSG(disagreed.word[33] == 0x00073333u, "word 33 %08x", disagreed.word[33]);
}

}  // namespace

PNT_TEST(acquisition_vector_angle) { test_vector_angle(); }
PNT_TEST(acquisition_coarse_metric) { test_coarse_metric_bounds(); }
PNT_TEST(acquisition_wrap_average) { test_wrap_average(); }
PNT_TEST(acquisition_report_layout) { test_report_layout(); }

PNT_TEST(frame_sync_every_offset)
{
    test_every_offset(4096, long_run() ? 1 : 97, 10.0, 3, 1.0, 25.0, "every offset");
}

PNT_TEST(frame_sync_low_snr_worst_mixing)
{
    test_every_offset(4096, long_run() ? 7 : 331, 6.0, -5, 0.5, 15.0, "low SNR, worst mixing");
}

PNT_TEST(frame_sync_skews) { test_skews(); }
PNT_TEST(acquisition_whole_circle) { test_acquisition_phases(); }
PNT_TEST(acquisition_pilot_check) { test_check(); }
