// Operating limits per mode: phase noise, acquisition pull-in, polarization twist
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <sstream>
#include <string>
#include <vector>

#include "harness.hpp"
#include "pnt/frame_sync.hpp"

using namespace pnt;

namespace {

// A block carrying this many wrong labels or more is lost. At a symbol
// error rate of 10^-4 a block of 15,500 labels carries about 1.6.
constexpr int64_t kLostBlock = 50;
constexpr double kSlipDegrees = 30.0;

std::vector<double> parse(const std::string& text)
{
    std::vector<double> values;
    std::stringstream list(text);
    for (std::string item; std::getline(list, item, ',');)
        values.push_back(std::stod(item));
    return values;
}

uint64_t seed_of(int mode, int k) { return uint64_t(100 + mode + 16 * k); }

struct Tally {
    int64_t symbols = 0, errors = 0, genie_errors = 0;
    int64_t slips = 0, lost_blocks = 0, worst_block = 0;
    int64_t loads = 0, faults = 0, resyncs = 0, disagreed = 0;
    int runs = 0, failed_runs = 0;
    double smoothed_square = 0.0;

    void add(const Outcome& outcome, bool failed)
    {
        symbols += outcome.symbols;
        errors += outcome.errors;
        genie_errors += outcome.genie_errors;
        slips += outcome.slips;
        for (int64_t count : outcome.block_errors) {
            lost_blocks += count >= kLostBlock;
            worst_block = std::max(worst_block, count);
        }
        loads += outcome.loads;
        faults += outcome.faults;
        resyncs += outcome.resyncs;
        disagreed += outcome.check_faults;
        smoothed_square += outcome.smoothed_rms[0] * outcome.smoothed_rms[0];
        ++runs;
        failed_runs += failed;
    }

    // equivalent Es/N0 of the known-phase receiver's error rate minus the receiver's
    double loss_db(int mode) const
    {
        if (errors == 0 || genie_errors == 0)
            return NAN;
        return theory_snr(mode, double(genie_errors) / double(symbols)) -
               theory_snr(mode, double(errors) / double(symbols));
    }
};

int64_t lost_blocks(const Outcome& outcome)
{
    int64_t lost = 0;
    for (int64_t count : outcome.block_errors)
        lost += count >= kLostBlock;
    return lost;
}

int64_t worst_block(const Outcome& outcome)
{
    int64_t worst = 0;
    for (int64_t count : outcome.block_errors)
        worst = std::max(worst, count);
    return worst;
}

void print_header()
{
    std::printf("%-4s %-8s %-4s %5s %10s %10s %10s %7s %6s %5s %6s %5s %6s %6s %6s %s\n", "qam", "point", "seed",
                "snr", "symbols", "receiver", "genie", "loss", "slips", "lost", "worst", "loads", "faults",
                "resync", "disagr", "verdict");
}

void print_run(int mode, const std::string& point, uint64_t seed, double snr, const Outcome& outcome, bool failed,
               const std::string& verdict)
{
    Tally one;
    one.add(outcome, failed);
    std::printf("%-4d %-8s %-4llu %5.1f %10lld %10.3e %10.3e %7.2f %6lld %5lld %6lld %5lld %6lld %6lld %6lld %s\n",
                mode_of(mode).points, point.c_str(), (unsigned long long)seed, snr, (long long)outcome.symbols,
                double(outcome.errors) / double(std::max<int64_t>(1, outcome.symbols)),
                double(outcome.genie_errors) / double(std::max<int64_t>(1, outcome.symbols)), one.loss_db(mode),
                (long long)outcome.slips, (long long)lost_blocks(outcome), (long long)worst_block(outcome),
                (long long)outcome.loads, (long long)outcome.faults, (long long)outcome.resyncs,
                (long long)outcome.check_faults, verdict.c_str());
    std::fflush(stdout);
}

void print_pooled(int mode, const std::string& point, const Tally& tally, const std::string& note)
{
    std::printf("%-4d %-8s %-4s %5s %10lld %10.3e %10.3e %7.2f %6lld %5lld %6lld %5lld %6lld %6lld %6lld %s "
                "(%d of %d runs fail%s, rms d %.3f deg)\n",
                mode_of(mode).points, point.c_str(), "all", "", (long long)tally.symbols,
                double(tally.errors) / double(std::max<int64_t>(1, tally.symbols)),
                double(tally.genie_errors) / double(std::max<int64_t>(1, tally.symbols)), tally.loss_db(mode),
                (long long)tally.slips, (long long)tally.lost_blocks, (long long)tally.worst_block,
                (long long)tally.loads, (long long)tally.faults, (long long)tally.resyncs,
                (long long)tally.disagreed, tally.failed_runs == 0 ? "HOLDS" : "FAILS", tally.failed_runs, tally.runs, note.c_str(),
                std::sqrt(tally.smoothed_square / std::max(1, tally.runs)));
    std::fflush(stdout);
}

// Mean of the largest tentative error of each sub-block centre from the
// third frame of the loop on, by sub-block index modulo (U + L) / L. With
// KA = 0 each residue class is its own chain, since an estimate takes effect
// (U + L) / L sub-blocks after its own.
void print_chains(const Outcome& outcome, const LoopParameters& loop)
{
    const int count = (loop.update_delay + loop.subblock_length) / loop.subblock_length;
    const size_t first = size_t(2 * loop.frame_length / loop.subblock_length);
    std::vector<double> sum(size_t(count), 0.0);
    std::vector<int64_t> taken(size_t(count), 0);
    for (size_t k = first; k < outcome.centre_error.size(); ++k) {
        const auto& error = outcome.centre_error[k];
        sum[k % size_t(count)] += std::max({std::fabs(error[0]), std::fabs(error[1]), std::fabs(error[2])});
        ++taken[k % size_t(count)];
    }
    std::printf("     mean error by chain, deg:");
    for (int c = 0; c < count; ++c)
        std::printf(" %.2f", sum[size_t(c)] / double(std::max<int64_t>(1, taken[size_t(c)])));
    std::printf("\n");
}

// a tracking run fails on a slip, a lost block or no output at all
bool tracking_failed(const Outcome& outcome)
{
    return outcome.slips > 0 || lost_blocks(outcome) > 0 || outcome.symbols == 0;
}

// An acquired run pulls in when no new search began and, from the second
// block after the last loop start on, at least eight blocks left valid in
// full, with no slip and no lost block. It is clean when besides the loop
// started once, never slipped and the first valid block was not lost.
struct Acquired {
    bool pulled = false;
    bool clean = false;
    bool first_lost = false;
    int64_t steady_blocks = 0;
    int64_t first_valid = -1;   // blocks from the last start to the first valid one
};

Acquired judge_acquired(const Outcome& outcome, const AirFrame& frame)
{
    Acquired result;
    if (outcome.starts.empty())
        return result;
    const int64_t start_block = outcome.starts.back().first;
    const int64_t steady_air = outcome.starts.back().second + 2 * int64_t(frame.frame_length());
    const int64_t full = int64_t(frame.data_symbols()) * kStreams;
    const auto count = [](const std::vector<int64_t>& counts, int64_t block) {
        return block < int64_t(counts.size()) ? counts[size_t(block)] : 0;
    };

    result.first_lost = count(outcome.block_errors, start_block + 1) >= kLostBlock;
    for (int64_t block = start_block; block < int64_t(outcome.block_symbols.size()); ++block)
        if (outcome.block_symbols[size_t(block)] > 0) {
            result.first_valid = block - start_block;
            break;
        }
    bool steady = true;
    const int64_t last = int64_t(outcome.block_symbols.size()) - 1;   // may be cut short by the run's end
    for (int64_t block = start_block + 2; block < last; ++block) {
        steady = steady && count(outcome.block_symbols, block) == full &&
                 count(outcome.block_errors, block) < kLostBlock;
        ++result.steady_blocks;
    }
    for (int64_t index : outcome.slip_indices)
        steady = steady && index < steady_air;
    steady = steady && outcome.slips == int64_t(outcome.slip_indices.size());
    result.pulled = steady && outcome.resyncs == 0 && result.steady_blocks >= 8;
    result.clean = result.pulled && outcome.loads == 1 && outcome.slips == 0 && !result.first_lost;
    return result;
}

// After a turn injected at air symbol `jump`, no block from the jump's frame
// on may leave 50 or more wrong labels marked valid, and valid output must
// resume. A loop that stays off must be reloaded by the frame after the
// jump's, while one that pulls back by itself needs no reload.
struct Injected {
    bool locked_before = false;
    int64_t reload_after = -1;     // symbols from the jump to the next load
    int64_t wrong_after = 0;       // wrong labels marked valid from the jump's frame on
    int64_t lost_after = 0;
    int64_t valid_after = 0;
    bool caught = false;
};

Injected judge_injected(const Outcome& outcome, const AirFrame& frame, int64_t jump, int load_offset,
                        int output_delay)
{
    Injected result;
    const int64_t length = frame.frame_length();
    for (const auto& start : outcome.starts) {
        const int64_t load_air = start.second + load_offset;
        if (load_air < jump)
            result.locked_before = true;
        else if (result.reload_after < 0)
            result.reload_after = load_air - jump;
    }
    for (size_t block = 0; block < outcome.block_air.size(); ++block) {
        const int64_t air = outcome.block_air[block];
        if (air < 0 || air + length <= jump)
            continue;
        const int64_t errors = outcome.block_errors[block];
        result.wrong_after += errors;
        result.lost_after += errors >= kLostBlock;
        result.valid_after += outcome.block_symbols[block];
    }
    // the frame after the jump closes its check and decides at load_offset,
    // which leaves acquisition output_delay vectors after the air symbol
    const int64_t deadline = 2 * length + load_offset + output_delay;
    result.caught = result.locked_before && result.lost_after == 0 && result.valid_after > 0 &&
                    (result.reload_after < 0 || result.reload_after <= deadline);
    return result;
}

// Oscillator offsets of a pull-in pattern, over receive 0, receive 1,
// transmit 0, transmit 1. "alternate" turns paths (0, 0) and (1, 1) against
// each other by 4F, the largest spread between paths at |offset| <= F, and
// moves d and t1 by 2F. "common" moves every path by 2F.
std::array<double, kOscillators> pattern_offsets(const std::string& pattern, double offset)
{
    if (pattern == "alternate")
        return {offset, -offset, offset, -offset};
    if (pattern == "common")
        return {offset, offset, offset, offset};
    throw std::invalid_argument("unknown pattern " + pattern);
}

// The twisted channel's own pass at zero twist against the library's,
// vector for vector, with its genie set, and a clean acquired 16-QAM run.
// check_twist and check_offset spoil either half, to see the check fail.
int self_check(const Options& options)
{
    int failures = 0;
    const double twist = options.number("check_twist", 0.0);

    ChannelConfig config;
    config.snr_db = 43.5;
    config.seed = 9;
    const double offsets[kOscillators] = {12e3, -7e3, 20e3, -15e3};
    for (int k = 0; k < kOscillators; ++k) {
        config.oscillators[size_t(k)].wiener_db = -100.0;
        config.oscillators[size_t(k)].frequency_offset_hz = offsets[k];
    }
    AirChannel library(config, {0.0, 0.0});
    AirChannel own(config, {twist, 0.0}, true);
    Transmitter first(AirFrame(), 6, 5), second(AirFrame(), 6, 5);
    int64_t differing = 0;
    for (int n = 0; n < 20000; ++n) {
        const ReceiveVector a = library.pass(first.next());
        const ReceiveVector b = own.pass(second.next());
        differing += a.i != b.i || a.q != b.q || library.loop_phases() != own.loop_phases();
    }
    const ParameterSet set_a = library.genie(6, {1u << 28, 3u << 29, 5u << 27});
    const ParameterSet set_b = own.genie(6, {1u << 28, 3u << 29, 5u << 27});
    const bool same_set = set_a.w_i == set_b.w_i && set_a.w_q == set_b.w_q &&
                          set_a.reference_angle == set_b.reference_angle;
    std::printf("twisted pass at %.4g deg against the library: %lld of 20000 vectors differ, genie set %s\n", twist,
                (long long)differing, same_set ? "equal" : "DIFFERENT");
    failures += differing != 0 || !same_set;

    Scenario acquired;
    acquired.mode = 2;
    acquired.snr_db = operating_snr(2);
    acquired.wiener_db = -100.0;
    acquired.acquire = true;
    if (options.number("check_offset", 0.0) != 0.0)
        acquired.frequency_hz = pattern_offsets("alternate", options.number("check_offset", 0.0));
    acquired.vectors = 16 * 4096;
    acquired.seed = 102;
    const Outcome outcome = simulate(acquired);
    print_header();
    const Acquired judged = judge_acquired(outcome, AirFrame());
    const bool failed = !judged.clean || outcome.errors > 2 * outcome.genie_errors + 20;
    print_run(2, "acquired", acquired.seed, acquired.snr_db, outcome, failed, failed ? "fails" : "clean");
    failures += failed;
    return failures;
}

}  // namespace

int main(int argc, char** argv)
{
    const Options options(argc, argv);
    options.print_command();
    const std::string sweep = options.text("sweep", "noise");
    const bool check = options.number("check", 0) != 0;
    if (sweep == "check")
        return self_check(options) == 0 ? 0 : 1;

    const int first = int(options.number("first", 1));
    const int last = int(options.number("last", 6));
    const int seeds = int(options.number("seeds", 4));
    LoopParameters loop;
    loop.gain_shift_phase = int(options.number("KA", loop.gain_shift_phase));
    loop.gain_shift_frequency = int(options.number("KB", loop.gain_shift_frequency));
    loop.update_delay = int(options.number("U", loop.update_delay));
    loop.smoother_shift_phase = int(options.number("KSA", loop.smoother_shift_phase));
    loop.smoother_shift_frequency = int(options.number("KSB", loop.smoother_shift_frequency));
    loop.training_subblocks = int(options.number("training", loop.training_subblocks));
    const bool agreement = options.number("agreement", 1) != 0;
    const AirFrame frame(loop.frame_length, loop.subblock_length);

    std::printf("KA %d, KB %d, U %d, KSA %d, KSB %d, Es/N0 for 1e-04 in AWGN, floor -135 dB rad^2/Hz, "
                "slip over %.0f deg, lost block at %lld errors\n",
                loop.gain_shift_phase, loop.gain_shift_frequency, loop.update_delay, loop.smoother_shift_phase,
                loop.smoother_shift_frequency, kSlipDegrees, (long long)kLostBlock);
    std::printf("pilot training for %d sub-blocks after a load, pilot agreement check %s\n",
                loop.training_subblocks, agreement ? "on" : "off");

    // every point of the sweep as a scenario with its label
    struct Point {
        std::string label;
        Scenario scenario;
        std::vector<int> oscillators;   // inject: turned by `turn` degrees
        double turn = 0.0;
    };
    std::vector<Point> points;
    bool acquired = false;
    int frames = 0;
    if (sweep == "noise") {
        const int64_t vectors = int64_t(options.number("vectors", 1e6));
        std::printf("phase noise at 100 kHz, genie start, %lld vectors per seed, offsets +12, -7, +20, -15 kHz\n",
                    (long long)vectors);
        for (double wiener_db : parse(options.text("wiener", "-110,-100"))) {
            Point point;
            char label[16];
            std::snprintf(label, sizeof label, "%.1f", wiener_db);
            point.label = label;
            point.scenario.wiener_db = wiener_db;
            point.scenario.vectors = vectors;
            points.push_back(point);
        }
    } else if (sweep == "pullin" || sweep == "twist") {
        acquired = options.number("acquire", 1) != 0;
        frames = int(options.number("frames", 24));
        const double wiener_db = options.number("wiener", -110.0);
        if (sweep == "pullin") {
            const std::string pattern = options.text("pattern", "alternate");
            std::printf("frequency offset F per oscillator, pattern %s, phase noise %.0f dB at 100 kHz, %d frames, %s\n",
                        pattern.c_str(), wiener_db, frames, acquired ? "acquisition start" : "genie start");
            for (double offset : parse(options.text("offset", "0,100e3"))) {
                Point point;
                char label[16];
                std::snprintf(label, sizeof label, "%.0fk", offset / 1e3);
                point.label = label;
                point.scenario.frequency_hz = pattern_offsets(pattern, offset);
                point.scenario.wiener_db = wiener_db;
                points.push_back(point);
            }
        } else {
            const std::string antennas = options.text("antennas", "both");
            if (antennas != "both" && antennas != "one")
                throw std::invalid_argument("antennas is both or one");
            std::printf("polarization twist of %s, phase noise %.0f dB at 100 kHz, %d frames, %s, "
                        "offsets +12, -7, +20, -15 kHz\n",
                        antennas == "both" ? "both receive antennas" : "receive antenna 0", wiener_db, frames,
                        acquired ? "acquisition start" : "genie start");
            for (double twist : parse(options.text("twist", "0,45"))) {
                Point point;
                char label[16];
                std::snprintf(label, sizeof label, "%.1f", twist);
                point.label = label;
                point.scenario.twist_deg = {twist, antennas == "both" ? twist : 0.0};
                point.scenario.wiener_db = wiener_db;
                points.push_back(point);
            }
        }
        for (Point& point : points) {
            point.scenario.acquire = acquired;
            point.scenario.vectors = int64_t(frames) * loop.frame_length;
        }
    } else if (sweep == "inject") {
        acquired = true;
        frames = int(options.number("frames", 24));
        const double wiener_db = options.number("wiener", -110.0);
        const double turn = options.number("turn", 90.0);
        std::printf("a turn of %.0f deg injected in mid-frame %d, pattern alternate, phase noise %.0f dB at 100 kHz, "
                    "%d frames, acquisition start\n", turn, frames / 2, wiener_db, frames);
        for (double offset : parse(options.text("offset", "0,500e3")))
            for (const std::string& angle : {std::string("d"), std::string("t0"), std::string("t1"), std::string("all")}) {
                const std::string wanted = "," + options.text("angles", "d,t0,t1,all") + ",";
                if (wanted.find("," + angle + ",") == std::string::npos)
                    continue;
                Point point;
                char label[16];
                std::snprintf(label, sizeof label, "%s/%.0fk", angle.c_str(), offset / 1e3);
                point.label = label;
                point.scenario.frequency_hz = pattern_offsets("alternate", offset);
                point.scenario.wiener_db = wiener_db;
                point.scenario.acquire = true;
                point.scenario.vectors = int64_t(frames) * loop.frame_length;
                // d alone turns receive 0, t_b alone transmit b, all three turn together
                std::vector<int> oscillators;
                if (angle == "d" || angle == "all")
                    oscillators.push_back(receive_0);
                if (angle == "t0" || angle == "all")
                    oscillators.push_back(transmit_0);
                if (angle == "t1" || angle == "all")
                    oscillators.push_back(transmit_1);
                point.oscillators = oscillators;
                point.turn = turn;
                points.push_back(point);
            }
    } else {
        throw std::invalid_argument("sweep is noise, pullin, twist, inject or check");
    }

    const bool ideal = options.number("ideal", 0) != 0;
    if (ideal && acquired)
        throw std::invalid_argument("ideal decisions need the genie start");
    if (ideal)
        std::printf("the loop takes the sent data points as its decisions\n");
    const double corner = options.number("corner", 0.4);
    const bool chains = options.number("chains", 0) != 0;
    for (Point& point : points) {
        point.scenario.corner_fraction = corner;
        point.scenario.trace = chains;
        point.scenario.agreement_check = agreement;
        point.scenario.ideal_decisions = ideal;
    }
    if (corner != 0.4)
        std::printf("largest level at %.2f of full scale\n", corner);

    print_header();
    int failures = 0;
    for (int mode = first; mode <= last; ++mode)
        for (const Point& point : points) {
            Tally tally;
            int clean = 0, first_lost = 0, caught = 0;
            for (int k = 0; k < seeds; ++k) {
                Scenario scenario = point.scenario;
                scenario.mode = mode;
                scenario.loop = loop;
                scenario.snr_db = operating_snr(mode);
                scenario.seed = seed_of(mode, k);
                const int64_t jump = int64_t(frames / 2) * loop.frame_length +
                                     int64_t((scenario.seed * 7919) % uint64_t(loop.frame_length));
                if (!point.oscillators.empty()) {
                    const std::vector<int> turned = point.oscillators;
                    const double turn = point.turn;
                    scenario.event = [jump, turned, turn](int64_t index, Channel& channel) {
                        if (index == jump)
                            for (int oscillator : turned)
                                channel.add_phase_deg(oscillator, turn);
                    };
                }
                const Outcome outcome = simulate(scenario);
                bool failed = tracking_failed(outcome);
                std::string verdict = failed ? "fails" : "holds";
                if (!point.oscillators.empty()) {
                    const AcquisitionParameters acquisition;
                    const Injected judged = judge_injected(outcome, frame, jump, acquisition.load_offset,
                                                           acquisition.output_delay);
                    failed = !judged.caught;
                    verdict = !judged.locked_before ? "no loop before the jump"
                              : !judged.caught      ? "missed"
                              : judged.reload_after >= 0 ? "caught, reloaded" : "caught, pulled back";
                    caught += judged.caught;
                    print_run(mode, point.label, scenario.seed, scenario.snr_db, outcome, failed, verdict);
                    std::printf("     turn at %lld, reload after %lld symbols, %lld valid and %lld wrong labels from "
                                "its frame on, %lld lost blocks\n",
                                (long long)jump, (long long)judged.reload_after, (long long)judged.valid_after,
                                (long long)judged.wrong_after, (long long)judged.lost_after);
                    tally.add(outcome, failed);
                    continue;
                }
                if (acquired) {
                    const Acquired judged = judge_acquired(outcome, frame);
                    failed = !judged.pulled;
                    verdict = failed ? "fails" : judged.clean ? "clean" : "pulled";
                    if (judged.first_lost)
                        verdict += ", first block lost";
                    if (judged.first_valid > 1)
                        verdict += ", first valid block " + std::to_string(judged.first_valid) + " after the start";
                    clean += judged.clean;
                    first_lost += judged.first_lost;
                }
                if (outcome.start_slips > 0)
                    verdict += ", " + std::to_string(outcome.start_slips) + " slips in the start frame";
                if (!acquired && options.number("settle", 0) != 0)
                    verdict += ", pilot check: " + std::to_string(outcome.check_frames) + " frames, " +
                               std::to_string(outcome.check_unsettled) + " unsettled, " +
                               std::to_string(outcome.check_unsteady) + " not steady";
                print_run(mode, point.label, scenario.seed, scenario.snr_db, outcome, failed, verdict);
                if (chains)
                    print_chains(outcome, loop);
                for (size_t block = 0; block < outcome.block_errors.size(); ++block)
                    if (outcome.block_errors[block] >= kLostBlock)
                        std::printf("     lost block %zu: %lld wrong labels, %lld with the true phases\n", block,
                                    (long long)outcome.block_errors[block],
                                    (long long)(block < outcome.block_genie_errors.size()
                                                    ? outcome.block_genie_errors[block]
                                                    : 0));
                if (outcome.saturated || outcome.clipped)
                    std::printf("     %d coefficients saturated, %lld samples clipped\n", outcome.saturated,
                                (long long)outcome.clipped);
                tally.add(outcome, failed);
            }
            char note[96] = "";
            if (!point.oscillators.empty())
                std::snprintf(note, sizeof note, ", %d caught", caught);
            else if (acquired)
                std::snprintf(note, sizeof note, ", %d clean, first block lost in %d", clean, first_lost);
            print_pooled(mode, point.label, tally, note);
            failures += tally.failed_runs > 0;
        }
    return check && failures > 0 ? 1 : 0;
}
