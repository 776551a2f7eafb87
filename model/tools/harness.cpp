#include "harness.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>

#include "pnt/processor.hpp"

namespace pnt {

namespace {

constexpr int kHistory = 1 << 14;
constexpr double kCrossOperatingSnr = 40.4;
constexpr double kPi = 3.14159265358979323846;

int32_t frequency_word(double hz, double rate) { return int32_t(std::llround(hz / rate * 0x1.0p32)); }

}  // namespace

ChannelConfig channel_config(const Scenario& scenario)
{
    ChannelConfig config;
    config.snr_db = scenario.snr_db;
    config.noise = scenario.noise;
    config.xpd_db = scenario.xpd_db;
    config.spacing_ratio = scenario.spacing_ratio;
    config.corner_fraction = scenario.corner_fraction;
    config.seed = scenario.seed;
    for (int k = 0; k < kOscillators; ++k) {
        config.oscillators[size_t(k)].wiener_db = scenario.wiener_db;
        config.oscillators[size_t(k)].floor_db = scenario.floor_db;
        config.oscillators[size_t(k)].frequency_offset_hz = scenario.frequency_hz[size_t(k)];
    }
    return config;
}

namespace {

Outcome simulate_acquired(const Scenario& scenario, bool keep_labels);

void add_block(std::vector<int64_t>& counts, int64_t block, int64_t errors)
{
    if (counts.size() <= size_t(block))
        counts.resize(size_t(block) + 1);
    counts[size_t(block)] += errors;
}

}  // namespace

AirChannel::AirChannel(const ChannelConfig& config, const std::array<double, 2>& twist_deg, bool own_pass)
    : channel_(config), own_(own_pass || twist_deg[0] != 0.0 || twist_deg[1] != 0.0), random_(config.seed * 8 + 5)
{
    // port H of receive antenna a takes cos H + sin V of the untwisted field
    const Matrix4& plain = channel_.static_matrix();
    for (int a = 0; a < 2; ++a) {
        const double c = std::cos(twist_deg[size_t(a)] * kPi / 180.0);
        const double s = std::sin(twist_deg[size_t(a)] * kPi / 180.0);
        for (int t = 0; t < kStreams; ++t) {
            static_[size_t(2 * a)][size_t(t)] = c * plain[size_t(2 * a)][size_t(t)] + s * plain[size_t(2 * a + 1)][size_t(t)];
            static_[size_t(2 * a + 1)][size_t(t)] = -s * plain[size_t(2 * a)][size_t(t)] + c * plain[size_t(2 * a + 1)][size_t(t)];
        }
    }
}

ReceiveVector AirChannel::pass(const TransmitVector& vector)
{
    if (!own_)
        return channel_.pass(vector);

    for (int k = 0; k < kOscillators; ++k)
        phase_[size_t(k)] = channel_.oscillator(k).step();

    Cplx rotation[2][2];
    for (int a = 0; a < 2; ++a)
        for (int b = 0; b < 2; ++b)
            rotation[a][b] = std::polar(1.0, 2.0 * kPi * turns_of(phase_[size_t(a)] + phase_[size_t(2 + b)]));

    const double scale = channel_.level_scale(vector.mode);
    const double sigma = channel_.noise_sigma(vector.mode);

    ReceiveVector out;
    out.index = vector.index;
    for (int r = 0; r < kStreams; ++r) {
        Cplx sum = 0.0;
        for (int s = 0; s < kStreams; ++s)
            sum += static_[size_t(r)][size_t(s)] * rotation[r >> 1][s >> 1] * Cplx(vector.level_i[size_t(s)], vector.level_q[size_t(s)]);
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
        out.i[size_t(r)] = codes[0];
        out.q[size_t(r)] = codes[1];
    }
    return out;
}

std::array<uint32_t, 3> AirChannel::loop_phases() const
{
    if (!own_)
        return channel_.loop_phases();
    const auto top = [](uint64_t phase) { return uint32_t((phase + (1ull << 31)) >> 32); };
    return {top(phase_[receive_0] - phase_[receive_1]), top(phase_[transmit_0] + phase_[receive_1]),
            top(phase_[transmit_1] + phase_[receive_1])};
}

ParameterSet AirChannel::genie(int mode, const std::array<uint32_t, 3>& loop_start) const
{
    if (!own_)
        return genie_parameters(channel_, mode, loop_start);

    const auto radians = [](uint32_t phase) { return 2.0 * kPi * double(phase) * 0x1.0p-32; };
    const double scale = channel_.level_scale(mode);
    Matrix4 seen;
    for (int r = 0; r < kStreams; ++r)
        for (int s = 0; s < kStreams; ++s) {
            const uint64_t phase = phase_[size_t(r >> 1)] + phase_[size_t(2 + (s >> 1))];
            const Cplx path = static_[size_t(r)][size_t(s)] * std::polar(1.0, 2.0 * kPi * turns_of(phase));
            double turn = -radians(loop_start[size_t(1 + (s >> 1))]);
            if ((r >> 1) == 0)
                turn -= radians(loop_start[0]);
            seen[size_t(r)][size_t(s)] = scale * path * std::polar(1.0, turn);
        }
    return controller_parameters(seen, mode);
}

double wrap_degrees(uint32_t phase) { return 360.0 * double(int32_t(phase)) * 0x1.0p-32; }

Outcome simulate(const Scenario& scenario, bool keep_labels)
{
    const LoopParameters& loop = scenario.loop;
    if (loop.buffer_delay() + loop.frame_length >= kHistory)
        throw std::invalid_argument("buffer delay exceeds the run history");
    if (scenario.acquire)
        return simulate_acquired(scenario, keep_labels);

    const ChannelConfig config = channel_config(scenario);
    const AirFrame frame(loop.frame_length, loop.subblock_length);
    Transmitter transmitter(frame, scenario.mode, scenario.seed * 131 + 7);
    AirChannel channel(config, scenario.twist_deg);
    Receiver receiver(loop);

    // history of what was sent and the true phases, by symbol index
    std::vector<std::array<uint16_t, kStreams>> sent(kHistory);
    std::vector<Phases> truth(kHistory);

    Outcome outcome;
    ParameterSet set;
    std::array<double, 3> tentative_sum{}, smoothed_sum{};
    int64_t tentative_count = 0, smoothed_count = 0;
    const int centre = loop.subblock_length / 2;

    for (int64_t index = 0; index < scenario.vectors; ++index) {
        if (scenario.event)
            scenario.event(index, channel.channel());
        const TransmitVector tx = transmitter.next();
        const ReceiveVector rx = channel.pass(tx);
        const auto phases = channel.loop_phases();
        const size_t slot = size_t(index % kHistory);
        for (int s = 0; s < kStreams; ++s)
            sent[slot][size_t(s)] = uint16_t(tx.label[s]);
        truth[slot] = {phases[0], phases[1], phases[2]};

        // genie start at the first vector: true phases and frequencies
        if (index == 0) {
            set = channel.genie(scenario.mode, phases);
            outcome.saturated = set.saturated;
            receiver.commit(set, 0);
            LoopStart start;
            start.frame_offset = 0;
            start.phase = truth[slot];
            const auto& f = scenario.frequency_hz;
            start.frequency = {frequency_word(f[receive_0] - f[receive_1], config.symbol_rate),
                               frequency_word(f[transmit_0] + f[receive_1], config.symbol_rate),
                               frequency_word(f[transmit_1] + f[receive_1], config.symbol_rate)};
            receiver.start(start);
        }

        StreamValues x;
        for (int s = 0; s < kStreams; ++s)
            x[s] = {rx.i[s], rx.q[s]};

        // receiver that knows the phases
        if (!tx.known && index >= loop.frame_length) {
            const auto labels = final_labels(x, truth[slot], set.w_i, set.w_q, scenario.mode);
            int64_t errors = 0;
            for (int s = 0; s < kStreams; ++s)
                errors += labels[size_t(s)] != sent[slot][size_t(s)];
            outcome.genie_errors += errors;
            outcome.genie_symbols += kStreams;
            add_block(outcome.block_genie_errors, index / loop.frame_length, errors);
        }

        StreamValues decided;
        for (int s = 0; s < kStreams; ++s)
            decided[s] = {tx.level_i[size_t(s)], tx.level_q[size_t(s)]};
        const auto out = receiver.push(x, scenario.ideal_decisions ? &decided : nullptr);
        const auto& trace = receiver.trace();
        if (trace.in_loop) {
            for (int a = 0; a < 3; ++a) {
                const double error = wrap_degrees(trace.phases[size_t(a)] - truth[slot][size_t(a)]);
                tentative_sum[size_t(a)] += error * error;
            }
            ++tentative_count;
            if (trace.offset % loop.subblock_length == centre) {
                std::array<double, 3> error;
                double largest = 0.0;
                for (int a = 0; a < 3; ++a) {
                    error[size_t(a)] = wrap_degrees(trace.phases[size_t(a)] - truth[slot][size_t(a)]);
                    largest = std::max(largest, std::fabs(error[size_t(a)]));
                }
                // The loop trains on pilots in the start frame, which never
                // leaves valid, so slips there are counted apart.
                if (largest > 30.0 && index < loop.frame_length) {
                    ++outcome.start_slips;
                } else if (largest > 30.0) {
                    if (outcome.slips++ == 0)
                        outcome.first_slip = index;
                    if (outcome.slip_indices.size() < 10000)
                        outcome.slip_indices.push_back(index);
                }
                if (scenario.trace)
                    outcome.centre_error.push_back(error);
            }
        }

        if (!out)
            continue;
        const int64_t source = out->block * loop.frame_length + out->offset;
        const size_t from = size_t(source % kHistory);
        if (keep_labels) {
            outcome.labels.push_back(out->label);
            outcome.valid.push_back(out->valid);
        }
        if (!out->valid) {
            outcome.invalid += out->block > 0;
            continue;
        }
        int64_t errors = 0;
        for (int s = 0; s < kStreams; ++s)
            errors += out->label[size_t(s)] != sent[from][size_t(s)];
        outcome.errors += errors;
        outcome.symbols += kStreams;
        add_block(outcome.block_errors, out->block, errors);
        add_block(outcome.block_symbols, out->block, kStreams);

        const Phases smoothed = receiver.smoother().phases(out->block, out->offset);
        for (int a = 0; a < 3; ++a) {
            const double error = wrap_degrees(smoothed[size_t(a)] - truth[from][size_t(a)]);
            smoothed_sum[size_t(a)] += error * error;
            outcome.smoothed_peak[size_t(a)] = std::max(outcome.smoothed_peak[size_t(a)], std::fabs(error));
        }
        ++smoothed_count;
    }

    for (int a = 0; a < 3; ++a) {
        outcome.tentative_rms[size_t(a)] = std::sqrt(tentative_sum[size_t(a)] / double(std::max<int64_t>(1, tentative_count)));
        outcome.smoothed_rms[size_t(a)] = std::sqrt(smoothed_sum[size_t(a)] / double(std::max<int64_t>(1, smoothed_count)));
    }
    outcome.clipped = channel.clipped();
    outcome.check_frames = receiver.pilot_check().frames();
    outcome.check_faults = receiver.pilot_check().faults();
    outcome.check_unsettled = receiver.pilot_check().unsettled();
    outcome.check_unsteady = receiver.pilot_check().unsteady();
    return outcome;
}

namespace {

LinkSymbols link_symbols(const ReceiveVector& vector, int link)
{
    return {ComplexValue{vector.i[size_t(2 * link)], vector.q[size_t(2 * link)]},
            ComplexValue{vector.i[size_t(2 * link + 1)], vector.q[size_t(2 * link + 1)]}};
}

Outcome simulate_acquired(const Scenario& scenario, bool keep_labels)
{
    const LoopParameters& loop = scenario.loop;
    const ChannelConfig config = channel_config(scenario);
    const AirFrame frame(loop.frame_length, loop.subblock_length);
    Transmitter transmitter(frame, scenario.mode, scenario.seed * 131 + 7);
    AirChannel channel(config, scenario.twist_deg);

    AcquisitionParameters parameters;
    parameters.frame_length = loop.frame_length;
    parameters.subblock_length = loop.subblock_length;
    parameters.agreement_check = scenario.agreement_check;
    ReceiveProcessor processor(loop, parameters);
    const Receiver& receiver = processor.receiver();

    // genie set in the loop frame of zero phases, before the first symbol
    const ParameterSet set = channel.genie(scenario.mode, {0, 0, 0});
    processor.commit(set, 0);

    // air symbols before pairing are passed and dropped
    RandomSource random(scenario.seed * 977 + 3);
    const int64_t lead = int64_t(random.below(uint32_t(loop.frame_length)));

    std::vector<std::array<uint16_t, kStreams>> sent(kHistory);
    std::vector<Phases> truth(kHistory);
    std::vector<StreamValues> received(kHistory);

    // block and air index of the frame of every loop start
    std::vector<std::pair<int64_t, int64_t>> starts;

    Outcome outcome;
    outcome.saturated = set.saturated;
    std::array<double, 3> tentative_sum{}, smoothed_sum{};
    int64_t tentative_count = 0, smoothed_count = 0;
    bool seen_valid = false;
    const int centre = loop.subblock_length / 2;

    for (int64_t index = 0; index < scenario.vectors; ++index) {
        if (scenario.event)
            scenario.event(index, channel.channel());
        const TransmitVector tx = transmitter.next();
        const ReceiveVector rx = channel.pass(tx);
        const size_t slot = size_t(index % kHistory);
        for (int s = 0; s < kStreams; ++s) {
            sent[slot][size_t(s)] = uint16_t(tx.label[size_t(s)]);
            received[slot][size_t(s)] = {rx.i[size_t(s)], rx.q[size_t(s)]};
        }
        const auto phases = channel.loop_phases();
        truth[slot] = {phases[0], phases[1], phases[2]};
        if (index < lead)
            continue;
        if (index == lead)
            processor.pair();

        const auto out = processor.step(link_symbols(rx, 0), link_symbols(rx, 1));
        const AlignedVector& vector = processor.last_vector();

        const int64_t source = lead + vector.index;
        if (vector.load) {
            if (outcome.first_load < 0)
                outcome.first_load = source;
            starts.emplace_back(receiver.block(), source - vector.offset);
        }

        const auto& trace = receiver.trace();
        if (trace.in_loop) {
            if (source < 0 || index - source >= kHistory)
                throw std::logic_error("loop vector outside the run history");
            const size_t from = size_t(source % kHistory);
            std::array<double, 3> error;
            for (int a = 0; a < 3; ++a) {
                error[size_t(a)] = wrap_degrees(trace.phases[size_t(a)] - truth[from][size_t(a)]);
                tentative_sum[size_t(a)] += error[size_t(a)] * error[size_t(a)];
            }
            ++tentative_count;
            if (trace.offset % loop.subblock_length == centre) {
                const double largest = std::max({std::fabs(error[0]), std::fabs(error[1]), std::fabs(error[2])});
                if (largest > 30.0) {
                    if (outcome.slips++ == 0)
                        outcome.first_slip = source;
                    if (outcome.slip_indices.size() < 10000)
                        outcome.slip_indices.push_back(source);
                }
                if (scenario.trace)
                    outcome.centre_error.push_back(error);
            }
        }

        if (!out)
            continue;
        if (keep_labels) {
            outcome.labels.push_back(out->label);
            outcome.valid.push_back(out->valid);
        }
        if (!out->valid) {
            outcome.invalid += seen_valid;
            continue;
        }
        seen_valid = true;

        auto origin = starts.end();
        for (auto entry = starts.begin(); entry != starts.end(); ++entry)
            if (entry->first <= out->block)
                origin = entry;
        if (origin == starts.end())
            throw std::logic_error("valid output before the first loop start");
        const int64_t air = origin->second + (out->block - origin->first) * loop.frame_length + out->offset;
        if (air < 0 || index - air >= kHistory)
            throw std::logic_error("output outside the run history");
        const size_t from = size_t(air % kHistory);

        const auto genie = final_labels(received[from], truth[from], set.w_i, set.w_q, scenario.mode);
        int64_t errors = 0, genie_errors = 0;
        for (int s = 0; s < kStreams; ++s) {
            errors += out->label[size_t(s)] != sent[from][size_t(s)];
            genie_errors += genie[size_t(s)] != sent[from][size_t(s)];
        }
        outcome.errors += errors;
        outcome.genie_errors += genie_errors;
        outcome.symbols += kStreams;
        outcome.genie_symbols += kStreams;
        add_block(outcome.block_errors, out->block, errors);
        add_block(outcome.block_genie_errors, out->block, genie_errors);
        if (outcome.block_air.size() <= size_t(out->block))
            outcome.block_air.resize(size_t(out->block) + 1, -1);
        outcome.block_air[size_t(out->block)] = air - out->offset;
        add_block(outcome.block_symbols, out->block, kStreams);

        // the smoother numbers blocks from the frame of the loop start
        const Phases smoothed = receiver.smoother().phases(out->block - origin->first, out->offset);
        for (int a = 0; a < 3; ++a) {
            const double error = wrap_degrees(smoothed[size_t(a)] - truth[from][size_t(a)]);
            smoothed_sum[size_t(a)] += error * error;
            outcome.smoothed_peak[size_t(a)] = std::max(outcome.smoothed_peak[size_t(a)], std::fabs(error));
        }
        ++smoothed_count;
    }

    for (int a = 0; a < 3; ++a) {
        outcome.tentative_rms[size_t(a)] = std::sqrt(tentative_sum[size_t(a)] / double(std::max<int64_t>(1, tentative_count)));
        outcome.smoothed_rms[size_t(a)] = std::sqrt(smoothed_sum[size_t(a)] / double(std::max<int64_t>(1, smoothed_count)));
    }
    outcome.starts = starts;
    outcome.loads = processor.acquisition().loads();
    outcome.faults = processor.acquisition().faults();
    outcome.resyncs = processor.acquisition().resyncs();
    outcome.check_frames = receiver.pilot_check().frames();
    outcome.check_faults = receiver.pilot_check().faults();
    outcome.check_unsettled = receiver.pilot_check().unsettled();
    outcome.check_unsteady = receiver.pilot_check().unsteady();
    outcome.clipped = channel.clipped();
    return outcome;
}

}  // namespace

double theory_ser(int mode, double snr_db)
{
    // points by their number of neighbours along I and along Q
    const int outer = mode_of(mode).outer_level;
    double share[3][3] = {};
    for (int i = -outer; i <= outer; i += 2)
        for (int q = -outer; q <= outer; q += 2) {
            if (!constellation_point(mode, i, q))
                continue;
            const int along_i = constellation_point(mode, i - 2, q) + constellation_point(mode, i + 2, q);
            const int along_q = constellation_point(mode, i, q - 2) + constellation_point(mode, i, q + 2);
            share[along_i][along_q] += 1.0 / mode_of(mode).points;
        }

    // half the level spacing over the noise deviation per part
    const double snr = std::pow(10.0, snr_db / 10.0);
    const double distance = std::sqrt(2.0 * snr / mode_of(mode).energy);
    const double tail = 0.5 * std::erfc(distance / std::sqrt(2.0));
    double ser = 0.0;
    for (int along_i = 0; along_i < 3; ++along_i)
        for (int along_q = 0; along_q < 3; ++along_q)
            ser += share[along_i][along_q] * (1.0 - (1.0 - along_i * tail) * (1.0 - along_q * tail));
    return ser;
}

double theory_snr(int mode, double ser)
{
    double low = -10.0, high = 80.0;
    for (int k = 0; k < 100; ++k) {
        const double middle = 0.5 * (low + high);
        if (theory_ser(mode, middle) > ser)
            low = middle;
        else
            high = middle;
    }
    return 0.5 * (low + high);
}

double operating_snr(int mode)
{
    // scan of run_ser with the true phases, runs/model-ser
    if (mode_of(mode).cross)
        return kCrossOperatingSnr;
    return std::round(theory_snr(mode, 1e-4) * 10.0) / 10.0;
}

Options::Options(int argc, char** argv)
{
    const std::string program = argv[0];
    command_ = program.substr(program.find_last_of('/') + 1);
    for (int k = 1; k < argc; ++k) {
        command_ += std::string(" ") + argv[k];
        const std::string argument = argv[k];
        const size_t equals = argument.find('=');
        if (equals == std::string::npos)
            throw std::invalid_argument("expected name=value, got " + argument);
        values_.emplace_back(argument.substr(0, equals), argument.substr(equals + 1));
    }
}

void Options::print_command() const
{
    std::printf("generated by %s (model/tools)\n", command_.c_str());
}

double Options::number(const std::string& name, double fallback) const
{
    for (const auto& value : values_)
        if (value.first == name)
            return std::stod(value.second);
    return fallback;
}

std::string Options::text(const std::string& name, const std::string& fallback) const
{
    for (const auto& value : values_)
        if (value.first == name)
            return value.second;
    return fallback;
}

}  // namespace pnt
