// Phase steps and frequency ramps on each oscillator alone, the common
// rotation, and the null direction
#include <cmath>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "harness.hpp"

using namespace pnt;

namespace {

struct Event {
    const char* name;
    std::array<double, kOscillators> weight;   // per oscillator
};

const Event kEvents[] = {
    {"receive 0", {1, 0, 0, 0}},
    {"receive 1", {0, 1, 0, 0}},
    {"transmit 0", {0, 0, 1, 0}},
    {"transmit 1", {0, 0, 0, 1}},
    {"common", {0, 0, 1, 1}},
    {"null", {1, 1, -1, -1}},
};

constexpr int64_t kEventIndex = 30000;
constexpr double kSettleDegrees = 0.5;

Scenario quiet_scenario(const Options& options)
{
    Scenario scenario;
    scenario.mode = int(options.number("mode", 3));
    scenario.snr_db = options.number("snr", 35.0);
    scenario.noise = options.number("noise", 0) != 0;
    scenario.wiener_db = -400.0;
    scenario.floor_db = -400.0;
    scenario.vectors = int64_t(options.number("vectors", 200000));
    scenario.loop.gain_shift_phase = int(options.number("KA", 1));
    scenario.loop.gain_shift_frequency = int(options.number("KB", 7));
    scenario.loop.update_delay = int(options.number("U", 128));
    scenario.trace = true;
    scenario.seed = 5;
    return scenario;
}

struct Response {
    double peak = 0.0;        // largest error after the event, degrees
    double settle_us = -1.0;  // until the error stays within kSettleDegrees
    double tail_rms = 0.0;    // over the last quarter of the run
    double tail_span = 0.0;   // peak to peak over the last quarter
};

// error of the largest-moving angle after the event
Response measure(const Outcome& outcome, const Scenario& scenario)
{
    Response response;
    const int length = scenario.loop.subblock_length;
    const size_t first = size_t(kEventIndex / length);
    const size_t count = outcome.centre_error.size();
    size_t last_outside = first;
    for (size_t k = first; k < count; ++k)
        for (int a = 0; a < 3; ++a) {
            const double error = std::fabs(outcome.centre_error[k][size_t(a)]);
            response.peak = std::max(response.peak, error);
            if (error > kSettleDegrees)
                last_outside = k;
        }
    if (last_outside + 1 < count)
        response.settle_us = double((last_outside + 1 - first) * size_t(length)) / 80.0;

    const size_t tail = count - count / 4;
    double sum = 0.0, low = 1e9, high = -1e9;
    for (size_t k = tail; k < count; ++k)
        for (int a = 0; a < 3; ++a) {
            const double error = outcome.centre_error[k][size_t(a)];
            sum += error * error;
            low = std::min(low, error);
            high = std::max(high, error);
        }
    response.tail_rms = std::sqrt(sum / double(3 * (count - tail)));
    response.tail_span = high - low;
    return response;
}

}  // namespace

int main(int argc, char** argv)
{
    const Options options(argc, argv);
    options.print_command();
    const double step_deg = options.number("step", 10.0);
    const double ramp = options.number("ramp", 10e6);   // Hz per second
    const bool check = options.number("check", 0) != 0;
    int failures = 0;

    // reference without any event
    Scenario base = quiet_scenario(options);
    const Outcome reference = simulate(base, true);
    const Response quiet = measure(reference, base);
    std::printf("%d-QAM, %s, no phase noise, KA %d, KB %d, U %d, event at symbol %lld\n",
                mode_of(base.mode).points, base.noise ? "with AWGN" : "no AWGN", base.loop.gain_shift_phase,
                base.loop.gain_shift_frequency, base.loop.update_delay, (long long)kEventIndex);
    std::printf("no event: tail rms %.3f deg, span %.3f deg, %lld errors in %lld symbols\n", quiet.tail_rms,
                quiet.tail_span, (long long)reference.errors, (long long)reference.symbols);

    std::printf("%-11s %-5s %9s %11s %10s %10s %8s %8s\n", "oscillator", "event", "peak_deg", "settle_us",
                "tail_rms", "tail_span", "errors", "slips");
    for (const Event& event : kEvents) {
        for (int kind = 0; kind < 2; ++kind) {
            Scenario scenario = quiet_scenario(options);
            const auto weight = event.weight;
            if (kind == 0)
                scenario.event = [weight, step_deg](int64_t index, Channel& channel) {
                    if (index == kEventIndex)
                        for (int k = 0; k < kOscillators; ++k)
                            if (weight[size_t(k)] != 0.0)
                                channel.add_phase_deg(k, weight[size_t(k)] * step_deg);
                };
            else
                scenario.event = [weight, ramp](int64_t index, Channel& channel) {
                    if (index == kEventIndex)
                        for (int k = 0; k < kOscillators; ++k)
                            if (weight[size_t(k)] != 0.0)
                                channel.oscillator(k).set_frequency_ramp(weight[size_t(k)] * ramp);
                };
            const Outcome outcome = simulate(scenario, true);
            const Response response = measure(outcome, scenario);

            char settle[32];
            std::snprintf(settle, sizeof settle, response.settle_us < 0 ? "never" : "%.1f", response.settle_us);
            std::printf("%-11s %-5s %9.2f %11s %10.3f %10.3f %8lld %8lld\n", event.name, kind == 0 ? "step" : "ramp",
                        response.peak, settle, response.tail_rms, response.tail_span, (long long)outcome.errors,
                        (long long)outcome.slips);

            // with check=1 every event must settle, and stay settled
            if (check && (outcome.slips > 0 || response.settle_us < 0 || response.tail_span > 2 * kSettleDegrees)) {
                std::printf("            does not settle\n");
                ++failures;
            }

            // the null direction must leave every output bit as it was
            if (std::strcmp(event.name, "null") == 0) {
                const bool same = outcome.labels == reference.labels && outcome.valid == reference.valid &&
                                  outcome.centre_error == reference.centre_error;
                std::printf("            null %s: %zu outputs and %zu loop phases, %s\n", kind == 0 ? "step" : "ramp",
                            outcome.labels.size(), outcome.centre_error.size(),
                            same ? "identical to the run without it" : "DIFFERENT");
                failures += !same;
            }
        }
    }
    return failures == 0 ? 0 : 1;
}
