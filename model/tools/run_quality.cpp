// Signal-quality figures per mode against the channel's and the effective Es/N0
#include <algorithm>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <map>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

#include "harness.hpp"

using namespace pnt;

namespace {

// highest phase-noise level each mode holds in the operating-limits runs
double limit_level(int mode)
{
    static const std::map<int, double> levels = {{1, -83.0}, {2, -84.0}, {3, -90.0}, {4, -97.0},
                                                 {5, -103.0}, {6, -110.0}, {7, -106.0}};
    return levels.at(mode);
}

constexpr double kBar = 0.5;
constexpr double kNone = -400.0;

int32_t frequency_word(double hz, double rate) { return int32_t(std::llround(hz / rate * 0x1.0p32)); }

struct Point {
    int mode = 1;
    double wiener_db = kNone;
    double snr_db = 0.0;
    double above_db = 0.0;   // over the operating point
};

struct Figures {
    int64_t figures = 0;     // reports times streams
    double effective = 0.0, effective_square = 0.0;
    double data = 0.0, data_square = 0.0;
    double known = 0.0, known_square = 0.0;
    double data_difference = 0.0, known_difference = 0.0;
    double worst_data_difference = 0.0;   // largest magnitude of one report's
    int64_t symbols = 0, errors = 0;
    int64_t breaks = 0;

    void add(double effective_db, double data_db, double known_db)
    {
        ++figures;
        effective += effective_db;
        effective_square += effective_db * effective_db;
        data += data_db;
        data_square += data_db * data_db;
        known += known_db;
        known_square += known_db * known_db;
        data_difference += data_db - effective_db;
        known_difference += known_db - effective_db;
        if (std::fabs(data_db - effective_db) > std::fabs(worst_data_difference))
            worst_data_difference = data_db - effective_db;
    }

    void merge(const Figures& other)
    {
        figures += other.figures;
        effective += other.effective;
        effective_square += other.effective_square;
        data += other.data;
        data_square += other.data_square;
        known += other.known;
        known_square += other.known_square;
        data_difference += other.data_difference;
        known_difference += other.known_difference;
        if (std::fabs(other.worst_data_difference) > std::fabs(worst_data_difference))
            worst_data_difference = other.worst_data_difference;
        symbols += other.symbols;
        errors += other.errors;
        breaks += other.breaks;
    }

    double mean(double sum) const { return sum / double(std::max<int64_t>(1, figures)); }
    double spread(double sum, double square) const
    {
        if (figures < 2)
            return 0.0;
        const double m = mean(sum);
        return std::sqrt(std::max(0.0, (square - double(figures) * m * m) / double(figures - 1)));
    }
};

double figure_db(double sum, int64_t count, int mode)
{
    return 10.0 * std::log10(double(mode_of(mode).energy) * 65536.0 * double(count) / sum);
}

// One seed: the loop starts from the true phases at the first vector, so
// block n is air frame n. Block 0 never leaves valid and is skipped.
Figures run_seed(const Point& point, const LoopParameters& loop, int frames, uint64_t seed)
{
    Scenario scenario;
    ChannelConfig config;
    config.snr_db = point.snr_db;
    config.seed = seed;
    config.xpd_db = scenario.xpd_db;
    config.spacing_ratio = scenario.spacing_ratio;
    config.corner_fraction = scenario.corner_fraction;
    for (int k = 0; k < kOscillators; ++k) {
        config.oscillators[size_t(k)].wiener_db = point.wiener_db;
        config.oscillators[size_t(k)].floor_db = point.wiener_db <= kNone ? kNone : scenario.floor_db;
        config.oscillators[size_t(k)].frequency_offset_hz = scenario.frequency_hz[size_t(k)];
    }
    const AirFrame frame(loop.frame_length, loop.subblock_length);
    const int64_t data_count = frame.data_symbols();
    const int64_t known_count = loop.frame_length - AirFrame::kShortLength - data_count;
    Transmitter transmitter(frame, point.mode, seed * 131 + 7);
    Channel channel(config);
    Receiver receiver(loop);

    std::vector<StreamValues> sent;
    std::vector<std::array<uint16_t, kStreams>> labels;
    std::map<int64_t, std::array<double, kStreams>> effective;
    Figures figures;
    const int64_t vectors = int64_t(frames + 1) * loop.frame_length + loop.buffer_delay();

    for (int64_t index = 0; index < vectors; ++index) {
        const TransmitVector tx = transmitter.next();
        const ReceiveVector rx = channel.pass(tx);
        StreamValues levels;
        std::array<uint16_t, kStreams> row{};
        for (int s = 0; s < kStreams; ++s) {
            levels[size_t(s)] = {tx.level_i[size_t(s)], tx.level_q[size_t(s)]};
            row[size_t(s)] = uint16_t(tx.label[size_t(s)]);
        }
        sent.push_back(levels);
        labels.push_back(row);

        if (index == 0) {
            const auto phases = channel.loop_phases();
            receiver.commit(genie_parameters(channel, point.mode, phases), 0);
            const auto& f = scenario.frequency_hz;
            LoopStart start;
            start.phase = {phases[0], phases[1], phases[2]};
            start.frequency = {frequency_word(f[receive_0] - f[receive_1], config.symbol_rate),
                               frequency_word(f[transmit_0] + f[receive_1], config.symbol_rate),
                               frequency_word(f[transmit_1] + f[receive_1], config.symbol_rate)};
            receiver.start(start);
        }

        receiver.push(rx);

        // unclipped error against the points sent, and the symbol errors
        const auto& trace = receiver.final_trace();
        if (trace && !trace->known) {
            const size_t air = size_t(trace->block * loop.frame_length + trace->offset);
            auto& power = effective[trace->block];
            for (int s = 0; s < kStreams; ++s) {
                const ComplexValue e = error_of(trace->values.y[size_t(s)], sent[air][size_t(s)]);
                power[size_t(s)] += double(e.i) * e.i + double(e.q) * e.q;
                figures.errors += trace->values.label[size_t(s)] != labels[air][size_t(s)];
            }
            figures.symbols += kStreams;
        }

        if (const auto report = receiver.take_quality_report()) {
            const auto& power = effective.at(report->block);
            for (int s = 0; s < kStreams; ++s)
                figures.add(figure_db(power[size_t(s)], data_count, point.mode),
                            quality_snr_db(report->data_sum[size_t(s)], data_count, point.mode),
                            quality_snr_db(report->known_sum[size_t(s)], known_count, point.mode));
            effective.erase(report->block);
        }
    }
    figures.breaks = receiver.run_breaks();
    return figures;
}

std::vector<double> parse(const std::string& text)
{
    std::vector<double> values;
    std::stringstream list(text);
    for (std::string item; std::getline(list, item, ',');)
        values.push_back(std::stod(item));
    return values;
}

// ceiling that leaves `effective` of `channel`, both in dB, if the two add as powers
double ceiling_db(double channel, double effective)
{
    const double added = std::pow(10.0, -effective / 10.0) - std::pow(10.0, -channel / 10.0);
    return added > 0.0 ? -10.0 * std::log10(added) : INFINITY;
}

}  // namespace

int main(int argc, char** argv)
{
    const Options options(argc, argv);
    options.print_command();
    const std::vector<double> modes = parse(options.text("modes", "1,2,3,4,5,6,7"));
    const double below = options.number("below", 6.0);
    const double above = options.number("above", 10.0);
    const double step = options.number("step", 1.0);
    const int seeds = int(options.number("seeds", 4));
    const int frames = int(options.number("frames", 16));
    const int threads = std::max(1, int(options.number("threads", 4)));
    const std::string noise = options.text("noise", "awgn,limit");
    const LoopParameters loop;

    std::vector<Point> points;
    for (double code : modes) {
        const int mode = int(code);
        std::vector<double> levels;
        if (noise.find("awgn") != std::string::npos)
            levels.push_back(kNone);
        if (noise.find("limit") != std::string::npos)
            levels.push_back(limit_level(mode));
        const double operating = operating_snr(mode);
        for (double wiener_db : levels)
            for (double offset = -below; offset <= above + 1e-9; offset += step) {
                Point point;
                point.mode = mode;
                point.wiener_db = wiener_db;
                point.above_db = std::fabs(offset) < 1e-9 ? 0.0 : offset;
                point.snr_db = operating + point.above_db;
                points.push_back(point);
            }
    }

    std::printf("genie start, %d seeds of %d reported frames per point, %d streams each, %d threads\n", seeds,
                frames, kStreams, threads);
    std::printf("N %d, %d data and %d known symbols per stream and frame, clip %d, offsets +12, -7, +20, -15 kHz\n",
                loop.frame_length, AirFrame(loop.frame_length, loop.subblock_length).data_symbols(),
                loop.frame_length - AirFrame::kShortLength - AirFrame(loop.frame_length, loop.subblock_length).data_symbols(),
                kQualityClip);
    std::printf("phase noise: none, or the mode's limit in dB rad^2/Hz at 100 kHz with a -135 dB floor\n");
    std::printf("figures in dB, mean and spread over reports and streams; bar: |data - effective| <= %.1f dB from "
                "the operating point up\n\n", kBar);

    // every seed of every point is one job
    std::vector<Figures> results(points.size() * size_t(seeds));
    std::atomic<size_t> next{0};
    std::vector<std::thread> workers;
    for (int t = 0; t < threads; ++t)
        workers.emplace_back([&]() {
            for (size_t job = next++; job < results.size(); job = next++) {
                const Point& point = points[job / size_t(seeds)];
                const int k = int(job % size_t(seeds));
                results[job] = run_seed(point, loop, frames, uint64_t(100 + point.mode + 16 * k));
            }
        });
    for (std::thread& worker : workers)
        worker.join();

    std::printf("%-4s %6s %6s %6s %6s %5s %6s %5s %6s %5s %6s %6s %6s %9s %4s %5s %s\n", "qam", "noise", "above",
                "chan", "eff", "sd", "data", "sd", "known", "sd", "d-eff", "worst", "k-eff", "ser", "figs", "brks",
                "verdict");
    int misses = 0, empty = 0;
    std::string last_key;
    for (size_t p = 0; p < points.size(); ++p) {
        const Point& point = points[p];
        Figures all;
        for (int k = 0; k < seeds; ++k)
            all.merge(results[p * size_t(seeds) + size_t(k)]);
        char level[16];
        std::snprintf(level, sizeof level, point.wiener_db <= kNone ? "none" : "%.0f", point.wiener_db);
        const std::string key = std::to_string(point.mode) + level;
        if (!last_key.empty() && key != last_key)
            std::printf("\n");
        last_key = key;

        if (all.figures == 0) {
            std::printf("%-4d %6s %+6.1f %6.1f no report, %lld run breaks: MISS\n", mode_of(point.mode).points, level,
                        point.above_db, point.snr_db, (long long)all.breaks);
            ++empty;
            misses += point.above_db >= -1e-9;
            continue;
        }
        const double data_difference = all.mean(all.data_difference);
        std::string verdict = "-";
        if (point.above_db >= -1e-9) {
            const bool held = std::fabs(data_difference) <= kBar;
            verdict = held ? "holds" : "MISS";
            misses += !held;
        }
        std::printf("%-4d %6s %+6.1f %6.1f %6.2f %5.2f %6.2f %5.2f %6.2f %5.2f %+6.2f %+6.2f %+6.2f %9.2e %4lld %5lld %s\n",
                    mode_of(point.mode).points, level, point.above_db, point.snr_db, all.mean(all.effective),
                    all.spread(all.effective, all.effective_square), all.mean(all.data),
                    all.spread(all.data, all.data_square), all.mean(all.known), all.spread(all.known, all.known_square),
                    data_difference, all.worst_data_difference, all.mean(all.known_difference),
                    double(all.errors) / double(std::max<int64_t>(1, all.symbols)), (long long)all.figures,
                    (long long)all.breaks, verdict.c_str());
    }

    // phase-noise ceiling from the highest step of each mode at its limit level
    std::printf("\nceiling of the effective figure, from the highest step, if the loop's error adds as a power:\n");
    for (size_t p = 0; p < points.size(); ++p) {
        const Point& point = points[p];
        if (point.wiener_db <= kNone || (p + 1 < points.size() && points[p + 1].mode == point.mode &&
                                         points[p + 1].wiener_db == point.wiener_db))
            continue;
        Figures all;
        for (int k = 0; k < seeds; ++k)
            all.merge(results[p * size_t(seeds) + size_t(k)]);
        if (all.figures == 0)
            continue;
        std::printf("  %d-QAM at %.0f dB rad^2/Hz: channel %.1f dB, effective %.2f dB, ceiling %.1f dB\n",
                    mode_of(point.mode).points, point.wiener_db, point.snr_db, all.mean(all.effective),
                    ceiling_db(point.snr_db, all.mean(all.effective)));
    }

    std::printf("\n%d of %zu points missed the bar or gave no report (%d without a report)\n", misses, points.size(),
                empty);
    return misses == 0 ? 0 : 1;
}
