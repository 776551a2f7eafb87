// Symbol error rate per mode and phase-noise level against the receiver
// that knows the phases
#include <cmath>
#include <cstdio>
#include <sstream>
#include <vector>

#include "harness.hpp"

using namespace pnt;

int main(int argc, char** argv)
{
    const Options options(argc, argv);
    options.print_command();
    const int64_t vectors = int64_t(options.number("vectors", 1e6));
    const double target = options.number("target", 1e-4);
    const int first = int(options.number("first", 1));
    const int last = int(options.number("last", 7));
    const bool check = options.number("check", 0) != 0;
    LoopParameters loop;
    loop.gain_shift_phase = int(options.number("KA", loop.gain_shift_phase));
    loop.gain_shift_frequency = int(options.number("KB", loop.gain_shift_frequency));
    loop.update_delay = int(options.number("U", loop.update_delay));
    loop.smoother_shift_phase = int(options.number("KSA", loop.smoother_shift_phase));
    loop.smoother_shift_frequency = int(options.number("KSB", loop.smoother_shift_frequency));

    std::vector<double> levels;
    std::stringstream list(options.text("wiener", "-400,-110,-100"));
    for (std::string item; std::getline(list, item, ',');)
        levels.push_back(std::stod(item));

    // snr=a,b,... replaces the operating point, for a scan
    std::vector<double> scan;
    std::stringstream scan_list(options.text("snr", ""));
    for (std::string item; std::getline(scan_list, item, ',');)
        scan.push_back(std::stod(item));

    char operating[32] = "as listed";
    if (scan.empty())
        std::snprintf(operating, sizeof operating, "for %.0e in AWGN", target);
    std::printf("%lld vectors per point, Es/N0 %s, floor -135 dB rad^2/Hz, KA %d, KB %d, U %d\n", (long long)vectors,
                operating, loop.gain_shift_phase, loop.gain_shift_frequency, loop.update_delay);
    std::printf("%-5s %7s %6s %10s %10s %10s %8s %7s %7s %7s %6s %s\n", "qam", "wiener", "snr", "theory",
                "genie", "receiver", "loss_db", "rms_d", "rms_t0", "rms_t1", "slips", "invalid");

    int failures = 0;
    for (int mode = first; mode <= last; ++mode) {
        std::vector<double> points = scan;
        if (points.empty())
            points.push_back(target == 1e-4 ? operating_snr(mode) : std::round(theory_snr(mode, target) * 10.0) / 10.0);
        for (double snr_db : points)
            for (double wiener_db : levels) {
                Scenario scenario;
                scenario.mode = mode;
                scenario.loop = loop;
                scenario.snr_db = snr_db;
                scenario.wiener_db = wiener_db;
                scenario.floor_db = wiener_db < -300.0 ? -400.0 : -135.0;
                scenario.vectors = vectors;
                scenario.seed = uint64_t(100 + mode);
                const Outcome outcome = simulate(scenario);

                const double ser = double(outcome.errors) / double(outcome.symbols);
                const double genie = double(outcome.genie_errors) / double(outcome.genie_symbols);
                const double loss = outcome.errors > 0 ? scenario.snr_db - theory_snr(mode, ser) : 0.0;
                char wiener[16];
                std::snprintf(wiener, sizeof wiener, wiener_db < -300.0 ? "none" : "%.0f", wiener_db);
                std::printf("%-5d %7s %6.1f %10.3e %10.3e %10.3e %8.2f %7.3f %7.3f %7.3f %6lld %lld\n",
                            mode_of(mode).points, wiener, scenario.snr_db, theory_ser(mode, scenario.snr_db), genie,
                            ser, loss, outcome.smoothed_rms[0], outcome.smoothed_rms[1], outcome.smoothed_rms[2],
                            (long long)outcome.slips, (long long)outcome.invalid);
                if (outcome.saturated || outcome.clipped)
                    std::printf("      %d coefficients saturated, %lld samples clipped\n", outcome.saturated,
                                (long long)outcome.clipped);
                std::fflush(stdout);
                failures += outcome.symbols == 0;

                // with check=1 the receiver must hold lock and stay near the genie
                if (check && (outcome.slips > 0 || outcome.errors > 2 * outcome.genie_errors + 20)) {
                    std::printf("      receiver falls short of the genie\n");
                    ++failures;
                }
            }
    }
    return failures == 0 ? 0 : 1;
}
