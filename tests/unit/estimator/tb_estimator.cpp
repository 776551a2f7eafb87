// pnt_estimator closed with pnt_tentative_path, against pnt::Estimator and
// pnt::tentative_path on a line-of-sight link with phase noise
#include <cmath>
#include <complex>
#include <memory>
#include <optional>

#include "Vpnt_loop_bench.h"
#include "bench.hpp"
#include "pnt/model.hpp"
#include "verilated.h"

#ifndef LOOP_N
#error "build with -DLOOP_N, -DLOOP_U, -DLOOP_KA and -DLOOP_KB as the RTL parameters"
#endif

namespace {

constexpr int kN = LOOP_N;
constexpr int kL = 32;
constexpr int kU = LOOP_U;
constexpr int kAngleLatency = 3;
constexpr int kPathLatency = 3 + 29;
constexpr double kTwoPi = 6.283185307179586;

using Complex = std::complex<double>;

uint32_t phase_of(double turns)
{
    return uint32_t(uint64_t(int64_t(std::llround((turns - std::floor(turns)) * 4294967296.0))));
}

// Optimum-spacing LoS channel: the cross paths lag by 90 degrees. Phases in
// turns for receive 0, receive 1, transmit 0, transmit 1.
class Link {
public:
    explicit Link(uint64_t seed) : random_(seed) {}

    std::array<double, 4> phase{0.1, -0.3, 0.25, 0.6};
    std::array<double, 4> frequency{2e-6, -1e-6, 3e-6, -2.5e-6};
    double walk = 2e-5;
    double noise = 1.5;

    // Every 6000 symbols one oscillator in turn takes a 10 degree step, and
    // the next one a 2000-symbol frequency ramp of 10 MHz/s at 80 MBd.
    static constexpr int64_t kEventPeriod = 6000;
    static constexpr int64_t kRampLength = 2000;
    static constexpr double kStepTurns = 10.0 / 360.0;
    static constexpr double kRampPerSymbol = 1e7 / 80e6 / 80e6;
    int64_t count = 0;

    static Complex path(int r, int s)
    {
        if ((r & 1) != (s & 1))
            return 0.0;
        return (r >> 1) == (s >> 1) ? Complex(std::sqrt(0.5), 0.0) : Complex(0.0, std::sqrt(0.5));
    }

    static double amplitude(int mode) { return 1400.0 / double(pnt::mode_of(mode).outer_level) / std::sqrt(2.0); }

    static void coefficients(int mode, pnt::CoefficientTable& w_i, pnt::CoefficientTable& w_q)
    {
        const double scale = 4096.0 * 256.0 / amplitude(mode);
        for (int s = 0; s < 4; ++s)
            for (int r = 0; r < 4; ++r) {
                const Complex w = std::conj(path(r, s)) * scale;
                w_i[s][r] = int(std::lround(w.real()));
                w_q[s][r] = int(std::lround(w.imag()));
            }
    }

    pnt::Phases loop_phases() const
    {
        return {phase_of(phase[0] - phase[1]), phase_of(phase[2] + phase[1]), phase_of(phase[3] + phase[1])};
    }
    pnt::Frequencies loop_frequencies() const
    {
        const auto rate = [](double turns) { return int32_t(std::lround(turns * 4294967296.0)); };
        return {rate(frequency[0] - frequency[1]), rate(frequency[2] + frequency[1]),
                rate(frequency[3] + frequency[1])};
    }

    pnt::StreamValues next(const pnt::KnownVector& known, int mode)
    {
        const int outer = pnt::mode_of(mode).outer_level;
        Complex level[4];
        for (int s = 0; s < 4; ++s) {
            if (known.known) {
                const pnt::ComplexValue point = pnt::known_point(known, s, mode);
                level[s] = Complex(point.i, point.q);
            } else {
                int level_i, level_q;
                do {
                    level_i = 2 * int(random_.below(uint32_t(outer + 1))) - outer;
                    level_q = 2 * int(random_.below(uint32_t(outer + 1))) - outer;
                } while (!pnt::constellation_point(mode, level_i, level_q));
                level[s] = Complex(level_i, level_q);
            }
        }
        pnt::StreamValues x;
        for (int r = 0; r < 4; ++r) {
            Complex sum = 0.0;
            for (int s = 0; s < 4; ++s)
                sum += path(r, s) * std::polar(1.0, kTwoPi * (phase[r >> 1] + phase[2 + (s >> 1)])) * level[s];
            sum = sum * amplitude(mode) + noise * Complex(random_.normal(), random_.normal());
            x[r] = {int32_t(std::clamp(std::lround(sum.real()), -2048L, 2047L)),
                    int32_t(std::clamp(std::lround(sum.imag()), -2048L, 2047L))};
        }
        for (int k = 0; k < 4; ++k)
            phase[k] += frequency[k] + walk * random_.normal();

        // step and ramp
        const int64_t event = count / kEventPeriod;
        const int64_t within = count % kEventPeriod;
        if (within == kEventPeriod / 2)
            phase[size_t(event % 4)] += kStepTurns;
        if (within < kRampLength)
            frequency[size_t((event + 1) % 4)] += kRampPerSymbol;
        ++count;
        return x;
    }

private:
    pnt::RandomSource random_;
};

struct AngleExpected {
    int64_t due;
    int64_t symbol;
    bool compare;
    pnt::Angles angles;
};

struct PathExpected {
    int64_t due;
    int64_t symbol;
    bool compare;
    pnt::TentativeOutput out;
};

struct RecordExpected {
    int64_t subblock;
    pnt::SubblockRecord record;
    bool cancelled = false;
};

void pack(VlWide<17>& coef, const pnt::CoefficientTable& w_i, const pnt::CoefficientTable& w_q)
{
    for (int word = 0; word < 17; ++word)
        coef[word] = 0;
    for (int s = 0; s < 4; ++s)
        for (int r = 0; r < 4; ++r)
            for (int part = 0; part < 2; ++part) {
                const uint64_t value = bench::low_bits(part == 0 ? w_i[s][r] : w_q[s][r], 17);
                const int base = ((s * 4 + r) * 2 + part) * 17;
                for (int bit = 0; bit < 17; ++bit)
                    if ((value >> bit) & 1)
                        coef[(base + bit) / 32] |= 1u << ((base + bit) % 32);
            }
}

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker checker("unit-estimator", options);
    bench::Random random(uint64_t(options.number("seed", 9)));
    const int64_t symbols = options.number("symbols", 24 * kN);
    const double idle = double(options.number("idle_percent", 10)) / 100.0;
    const int first_mode = int(options.number("first_mode", 1));
    const int last_mode = int(options.number("last_mode", 7));

    pnt::LoopParameters parameters;
    parameters.frame_length = kN;
    parameters.subblock_length = kL;
    parameters.update_delay = kU;
    parameters.lookahead = 64;
    parameters.smooth_allowance = 64;
    parameters.gain_shift_phase = LOOP_KA;
    parameters.gain_shift_frequency = LOOP_KB;
    const pnt::AirFrame frame(kN, kL);

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpnt_loop_bench>(context.get());

    Link link(uint64_t(options.number("seed", 9)) + 100);
    int64_t cycle = 0, angles_seen = 0, paths_seen = 0, records_seen = 0;
    int64_t angles_promised = 0, paths_promised = 0, records_promised = 0, records_cancelled = 0;
    std::deque<AngleExpected> angles;
    std::deque<PathExpected> paths;
    std::deque<RecordExpected> records;

    const auto observe = [&]() {
        const uint64_t c = uint64_t(cycle);
        if (!angles.empty() && angles.front().due < cycle) {
            checker.error(c, angles.front().symbol, "missing angles");
            angles.pop_front();
        }
        if (!paths.empty() && paths.front().due < cycle) {
            checker.error(c, paths.front().symbol, "missing tentative output");
            paths.pop_front();
        }

        const bool angle_due = !angles.empty() && angles.front().due == cycle;
        if (top->angle_valid && !angle_due)
            checker.error(c, -1, "angle_valid without a symbol due");
        if (angle_due && top->angle_valid) {
            const AngleExpected& e = angles.front();
            if (e.compare) {
                checker.compare(c, e.symbol, "angle_d", e.angles[0], top->angle_d);
                checker.compare(c, e.symbol, "angle_t0", e.angles[1], top->angle_t0);
                checker.compare(c, e.symbol, "angle_t1", e.angles[2], top->angle_t1);
            }
            angles.pop_front();
            ++angles_seen;
        }

        const bool path_due = !paths.empty() && paths.front().due == cycle;
        if (top->path_valid && !path_due)
            checker.error(c, -1, "path_valid without a symbol due");
        if (path_due && top->path_valid) {
            const PathExpected& e = paths.front();
            if (e.compare)
                for (int s = 0; s < 4; ++s) {
                    const std::string n = "[" + std::to_string(s) + "]";
                    checker.compare(c, e.symbol, "level_i" + n, e.out.level[s].i, bench::sext(top->level_i[s], 7));
                    checker.compare(c, e.symbol, "level_q" + n, e.out.level[s].q, bench::sext(top->level_q[s], 7));
                    checker.compare(c, e.symbol, "error_i" + n, e.out.error[s].i, bench::sext(top->error_i[s], 18));
                    checker.compare(c, e.symbol, "error_q" + n, e.out.error[s].q, bench::sext(top->error_q[s], 18));
                    checker.compare(c, e.symbol, "g_i" + n, e.out.g[s].i, bench::sext(top->g_i[s], 17));
                    checker.compare(c, e.symbol, "g_q" + n, e.out.g[s].q, bench::sext(top->g_q[s], 17));
                    checker.compare(c, e.symbol, "y_i" + n, e.out.y[s].i, bench::sext(top->y_i[s], 17));
                    checker.compare(c, e.symbol, "y_q" + n, e.out.y[s].q, bench::sext(top->y_q[s], 17));
                }
            paths.pop_front();
            ++paths_seen;
        }

        if (top->record_valid) {
            while (!records.empty() && records.front().cancelled)
                records.pop_front();
            if (records.empty()) {
                checker.error(c, -1, "record without a solved sub-block");
            } else {
                const RecordExpected& e = records.front();
                const int64_t k = e.subblock;
                checker.compare(c, k * kL, "record_subblock", k & 0xffff, top->record_subblock);
                for (int a = 0; a < 3; ++a) {
                    const std::string n = "[" + std::to_string(a) + "]";
                    checker.compare(c, k * kL, "record_estimate" + n, e.record.m[a], top->record_estimate[a]);
                    checker.compare(c, k * kL, "record_phase" + n, e.record.th[a], top->record_phase[a]);
                    checker.compare(c, k * kL, "record_frequency" + n, e.record.w[a],
                                    int32_t(top->record_frequency[a]));
                }
                records.pop_front();
                ++records_seen;
            }
        }
    };

    // a reload or a lost link drops the solves still in flight
    const auto cancel_records = [&]() {
        for (RecordExpected& e : records)
            if (!e.cancelled) {
                e.cancelled = true;
                ++records_cancelled;
            }
    };

    const auto tick = [&]() {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        observe();
        ++cycle;
    };

    // modes in turn, one per frame
    int mode = first_mode;
    pnt::CoefficientTable w_i{}, w_q{};
    Link::coefficients(mode, w_i, w_q);
    pack(top->coef, w_i, w_q);

    top->clk = 0;
    top->rst = 1;
    top->run = 0;
    top->load = 0;
    top->in_valid = 0;
    top->eval();
    for (int n = 0; n < 3; ++n)
        tick();
    top->rst = 0;
    top->run = 1;

    std::optional<pnt::Estimator> model;
    int64_t global = -int64_t(random.range(1, kN - 1));   // global symbol 0 is the first frame start
    int64_t loop_base = 0, start_symbol = -1, load_at = 2 * kL, next_event = 0;
    int64_t stall = 0;
    pnt::Phases load_phase{};
    pnt::Frequencies load_frequency{};
    bool pending_load = true;
    double worst_degrees = 0.0;

    while (global < symbols) {
        const int offset = int(((global % kN) + kN) % kN);

        // events: a reload in mid-run and a lost link
        if (!pending_load && global > next_event && global > 0) {
            if (random.chance(0.5)) {
                top->run = 0;
                top->in_valid = 0;
                top->load = 0;
                model.reset();
                start_symbol = -1;
                for (AngleExpected& e : angles)
                    e.compare = false;
                for (PathExpected& e : paths)
                    e.compare = false;
                cancel_records();
                for (int n = int(random.range(2, 40)); n > 0; --n)
                    tick();
                top->run = 1;
            }
            pending_load = true;
            load_at = (global / kL + random.range(2, 6)) * kL;
        }

        // acquisition: the loop starts at load_at with the link's own phases
        top->load = 0;
        if (pending_load && global + 8 < load_at && random.chance(0.3)) {
            const int64_t ahead = load_at - global;
            load_phase = link.loop_phases();
            load_frequency = link.loop_frequencies();
            for (int a = 0; a < 3; ++a) {
                load_phase[a] += uint32_t(uint64_t(int64_t(load_frequency[a]) * ahead));
                top->load_phase[a] = load_phase[a] - uint32_t(uint64_t(int64_t(load_frequency[a]) * (kL / 2)));
                top->load_frequency[a] = uint32_t(load_frequency[a]);
            }
            top->load_subblock = uint16_t(load_at / kL);
            top->load = 1;
            model.emplace(parameters);
            loop_base = load_at / kN * kN;
            model->load(int(load_at - loop_base), load_phase, load_frequency);
            start_symbol = load_at;
            next_event = load_at + random.range(4 * kN, 8 * kN);
            cancel_records();
            pending_load = false;
        }

        if (stall == 0 && random.chance(0.0003))
            stall = random.range(50, 400);
        const bool valid = !top->load && stall == 0 && !random.chance(idle);
        if (stall > 0)
            --stall;

        top->in_valid = valid;
        if (valid) {
            if (offset == 0 && global > 0) {
                mode = mode == last_mode ? first_mode : mode + 1;
                Link::coefficients(mode, w_i, w_q);
                pack(top->coef, w_i, w_q);
            }
            pnt::TentativeInput in;
            in.known = pnt::known_vector(frame, offset);
            const pnt::Phases truth = link.loop_phases();
            in.x = link.next(in.known, mode);
            for (int s = 0; s < 4; ++s) {
                top->x_i[s] = uint16_t(bench::low_bits(in.x[s].i, 12));
                top->x_q[s] = uint16_t(bench::low_bits(in.x[s].q, 12));
                top->known_i_negative[s] = in.known.i_negative[s];
                top->known_q_negative[s] = in.known.q_negative[s];
            }
            top->known = in.known.known;
            top->mode = uint8_t(mode);
            top->in_offset = uint16_t(offset);

            const bool in_loop = model && start_symbol >= 0 && global >= start_symbol;
            AngleExpected angle{cycle + kAngleLatency - 1, global, in_loop, {}};
            PathExpected path{cycle + kPathLatency - 1, global, in_loop, {}};
            if (in_loop) {
                const pnt::Phases phases = model->next_phases();
                in.angles = pnt::derot(phases);
                for (int a = 0; a < 3; ++a)
                    worst_degrees = std::max(worst_degrees,
                                             std::fabs(360.0 * pnt::wrap32(int64_t(phases[a]) - truth[a]) / 4294967296.0));
                angle.angles = in.angles;
                path.out = pnt::tentative_path(in, w_i, w_q, mode);
                const auto record = model->accept(path.out);
                if (record) {
                    records.push_back({record->k + loop_base / kL, *record});
                    ++records_promised;
                }
            }
            angles.push_back(angle);
            paths.push_back(path);
            ++angles_promised;
            ++paths_promised;
            ++global;
        } else {
            top->in_offset = uint16_t(random.bits(16) % kN);
            top->known = random.chance(0.5);
        }

        tick();
        if (cycle > 4 * symbols + 10 * kN) {
            checker.error(uint64_t(cycle), global, "time-out");
            break;
        }
    }

    top->in_valid = 0;
    for (int n = 0; n < 4 * kU; ++n)
        tick();

    top->final();
    std::printf("largest loop phase error of the model against the link: %.1f degrees\n", worst_degrees);
    std::printf("%" PRId64 " angle sets, %" PRId64 " tentative outputs, %" PRId64 " of %" PRId64 " records\n",
                angles_seen, paths_seen, records_seen, records_promised);
    if (angles_seen < angles_promised || paths_seen < paths_promised)
        checker.error(uint64_t(cycle), global, "symbols went missing");
    return checker.finish(records_promised - records_cancelled, records_seen);
}
