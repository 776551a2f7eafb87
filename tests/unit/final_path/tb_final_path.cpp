// pnt_final_path against pnt::final_labels and the quality report of every
// frame read whole, with the smoother and the parameter queue played by the
// testbench
#include <cmath>
#include <map>
#include <memory>

#include "Vpnt_final_path.h"
#include "bench.hpp"
#include "pnt/model.hpp"
#include "verilated.h"

#ifndef FINAL_N
#error "build with -DFINAL_N as the RTL parameter"
#endif

namespace {

constexpr int kN = FINAL_N;
constexpr int kMinimumReports = 8;
constexpr int kL = 32;
constexpr int kSmootherLatency = 8;
constexpr int kLatency = 1 + kSmootherLatency + 10 + 5 + 10 + 2 + 1;
constexpr int kFirstData = 97;
// cycles from the last vector of a frame to its report's word 8
constexpr int kReportAllowance = kLatency + 32;

struct Vector {
    pnt::StreamValues x;
    bool current = false;
    bool data = false;
    bool opens = false;
    bool switch_vector = false;   // offset 64 of a loop run
    int64_t block = 0;
    int offset = 0;
    bool ready = false;      // smoother's answer if this vector takes the block
    pnt::Phases phases{};
};

struct Expected {
    int64_t due;
    int64_t index;
    bool label_valid;
    bool frame_start;
    std::array<uint16_t, 4> labels;
    bool header;
};

// Nine words of one frame read whole, due once its last vector has entered
struct ExpectedReport {
    int64_t last_index;
    std::array<uint32_t, pnt::kQualityWords> words;
    bool entered = false;
    int64_t deadline = 0;
    int next_word = 0;
};

struct Answer {
    int64_t due;
    VlWide<4> tag;
    pnt::Phases phases;
};

void pack(VlWide<17>& coef, const pnt::ParameterSet& set)
{
    for (int word = 0; word < 17; ++word)
        coef[word] = 0;
    for (int s = 0; s < 4; ++s)
        for (int r = 0; r < 4; ++r)
            for (int part = 0; part < 2; ++part) {
                const uint64_t value = bench::low_bits(part == 0 ? set.w_i[s][r] : set.w_q[s][r], 17);
                const int base = ((s * 4 + r) * 2 + part) * 17;
                for (int bit = 0; bit < 17; ++bit)
                    if ((value >> bit) & 1)
                        coef[(base + bit) / 32] |= 1u << ((base + bit) % 32);
            }
}

pnt::ParameterSet random_set(bench::Random& random)
{
    pnt::ParameterSet set;
    set.mode = int(random.range(1, pnt::kModeCodes - 1));
    if (random.chance(0.5)) {
        const double amplitude = 1900.0 / double(pnt::mode_of(set.mode).outer_level) / std::sqrt(2.0);
        for (int s = 0; s < 4; ++s)
            set.w_i[s][s] = int(std::lround(4096.0 * 256.0 / amplitude));
    } else {
        const int bits = int(random.range(10, 17));
        for (int s = 0; s < 4; ++s)
            for (int r = 0; r < 4; ++r) {
                set.w_i[s][r] = int(random.signed_bits(bits));
                set.w_q[s][r] = int(random.signed_bits(bits));
            }
    }
    return set;
}

// The error of one part against 256 times its level, clipped as the
// datapath chapter states
int64_t clipped_error(int32_t value, int level)
{
    const int64_t error = int64_t(value) - 256 * int64_t(level);
    return std::clamp<int64_t>(error, -511, 511);
}

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker checker("unit-final_path", options);
    bench::Random random(uint64_t(options.number("seed", 12)));
    const int64_t vectors = options.number("vectors", 30 * kN);
    const double idle = double(options.number("idle_percent", 15)) / 100.0;
    const pnt::AirFrame frame(kN, kL);

    // The vectors as the buffer delivers them: current runs that start at any
    // offset and end at a loss, with a parameter set and a smoother answer per block.
    std::vector<Vector> stream;
    std::map<int64_t, pnt::ParameterSet> sets;
    {
        int64_t block = 0;
        int offset = int(random.range(0, kN - 1));
        bool current = false;
        int64_t run_left = random.range(kN, 3 * kN);
        double phase[3] = {0, 0, 0}, slope[3] = {0, 0, 0};
        for (int64_t n = 0; n < vectors; ++n) {
            if (--run_left <= 0) {
                current = !current;
                run_left = current ? random.range(3 * kN, 8 * kN) : random.range(kN / 4, 2 * kN);
            }
            if (offset == 0) {
                ++block;
                sets[block] = random_set(random);
                for (int a = 0; a < 3; ++a) {
                    phase[a] = double(random.bits(32));
                    slope[a] = double(random.range(-(1 << 22), 1 << 22));
                }
            }
            Vector v;
            const pnt::ParameterSet& set = sets.count(block) ? sets[block] : sets[block] = random_set(random);
            const int outer = pnt::mode_of(set.mode).outer_level;
            const double amplitude = 1900.0 / double(outer) / std::sqrt(2.0);
            for (int s = 0; s < 4; ++s) {
                if (set.w_i[0][0] != 0 && set.w_i[0][1] == 0 && random.chance(0.8)) {
                    const auto sample = [&](int) {
                        const int level = 2 * int(random.range(0, outer)) - outer;
                        return int32_t(std::clamp(std::lround(level * amplitude + random.range(-3, 3)), -2048L, 2047L));
                    };
                    v.x[s] = {sample(0), sample(0)};
                } else {
                    v.x[s] = {int32_t(random.signed_bits(12)), int32_t(random.signed_bits(12))};
                }
            }
            v.current = current;
            v.offset = offset;
            v.block = block;
            v.data = current && !frame.known(offset);
            if (!current)
                v.data = random.chance(0.5) && !frame.known(offset);
            v.opens = (offset == 0) || (n == 0);
            // a switch vector outside a loop run is not marked
            v.switch_vector = offset == pnt::AirFrame::kShortLength && (current || random.chance(0.7));
            v.ready = offset == 0 && random.chance(0.8);
            for (int a = 0; a < 3; ++a) {
                phase[a] += slope[a];
                v.phases[a] = random.chance(0.02) ? uint32_t(random.bits(32)) : uint32_t(uint64_t(int64_t(phase[a])));
            }
            stream.push_back(v);
            offset = (offset + 1) % kN;
        }
    }

    // Datapath resets in mid-frame, each inside a frame that would otherwise
    // be read whole and ahead of another whole frame, so a report follows.
    const auto whole_from = [&](size_t first) {
        if (stream[first].offset != 0 || first + size_t(kN) > stream.size())
            return false;
        for (size_t n = first; n < first + size_t(kN); ++n)
            if (!stream[n].current)
                return false;
        return true;
    };
    std::vector<size_t> reset_at;
    {
        std::vector<size_t> candidates;
        for (size_t n = 0; n + 2 * size_t(kN) <= stream.size(); ++n)
            if (whole_from(n) && whole_from(n + size_t(kN)))
                candidates.push_back(n);
        const int64_t resets = options.number("resets", 3);
        for (size_t k = 0; k < candidates.size() && int64_t(reset_at.size()) < resets; k += 3)
            reset_at.push_back(candidates[k] + size_t(kN / 2 + random.range(-kN / 8, kN / 8)));
    }

    // Reference reports from the slicer inputs and points of each whole
    // frame, offsets 64 to N - 1, with the clip and sums of the datapath chapter
    std::deque<ExpectedReport> reports;
    int64_t clipped[2][2] = {{0, 0}, {0, 0}};   // part I/Q, sign -/+
    int64_t cut_frames = 0, mode_changes = 0, invalid_reports = 0, after_reset = 0;
    {
        size_t next_reset = 0;
        for (size_t first = 0; first < stream.size(); ++first) {
            if (stream[first].offset != 0 || !stream[first].current)
                continue;
            while (next_reset < reset_at.size() && reset_at[next_reset] <= first)
                ++next_reset;
            const bool reset_inside = next_reset < reset_at.size() && reset_at[next_reset] < first + size_t(kN);
            if (!whole_from(first)) {
                cut_frames += first + size_t(kN) <= stream.size();
                continue;
            }
            if (reset_inside)
                continue;
            const Vector& opening = stream[first];
            const pnt::ParameterSet& set = sets[opening.block];
            const int level = pnt::mode_of(set.mode).known_level;
            uint64_t data_sum[4] = {0, 0, 0, 0}, known_sum[4] = {0, 0, 0, 0};
            for (int offset = pnt::AirFrame::kShortLength; offset < kN; ++offset) {
                const Vector& v = stream[first + size_t(offset)];
                const bool known = frame.known(offset);
                const pnt::KnownVector known_vector = pnt::known_vector(frame, offset);
                if (known_vector.known != known)
                    checker.error(0, int64_t(first) + offset, "model's known vector disagrees with the frame");
                const pnt::FinalVector values = pnt::final_vector(v.x, v.phases, set.w_i, set.w_q, set.mode, known_vector);
                for (int s = 0; s < 4; ++s) {
                    pnt::ComplexValue point = values.point[s];
                    if (known) {
                        bool i_negative = false, q_negative = false;
                        frame.known_signs(s, offset, i_negative, q_negative);
                        point = {i_negative ? -level : level, q_negative ? -level : level};
                    }
                    const int64_t error_i = clipped_error(values.y[s].i, point.i);
                    const int64_t error_q = clipped_error(values.y[s].q, point.q);
                    const int64_t raw_i = int64_t(values.y[s].i) - 256 * int64_t(point.i);
                    const int64_t raw_q = int64_t(values.y[s].q) - 256 * int64_t(point.q);
                    if (raw_i > 511 || raw_i < -511)
                        ++clipped[0][raw_i > 0];
                    if (raw_q > 511 || raw_q < -511)
                        ++clipped[1][raw_q > 0];
                    const uint64_t term = uint64_t(error_i * error_i + error_q * error_q);
                    if (term != values.term[s])
                        checker.report(0, int64_t(first) + offset, "model term[" + std::to_string(s) + "]",
                                       int64_t(term), values.term[s]);
                    (known ? known_sum : data_sum)[s] += term;
                }
            }
            ExpectedReport report;
            report.last_index = int64_t(first) + kN - 1;
            report.words[0] = uint32_t(opening.block & 0xFF) | uint32_t(set.mode) << 8 | uint32_t(opening.ready) << 16;
            for (int s = 0; s < 4; ++s) {
                if (data_sum[s] >> 32 || known_sum[s] >> 32)
                    checker.error(0, report.last_index, "a sum beyond 32 bits");
                report.words[size_t(1 + 2 * s)] = uint32_t(data_sum[s]);
                report.words[size_t(2 + 2 * s)] = uint32_t(known_sum[s]);
            }
            mode_changes += sets.count(opening.block - 1) && sets[opening.block - 1].mode != set.mode;
            invalid_reports += !opening.ready;
            after_reset += next_reset > 0 && reset_at[next_reset - 1] + size_t(kN) > first;
            reports.push_back(report);
        }
    }
    const int64_t reports_expected = int64_t(reports.size());

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpnt_final_path>(context.get());

    int64_t cycle = 0, seen = 0, promised = 0, valid_labels = 0, frame_starts = 0, headers = 0;
    int64_t reports_seen = 0, report_words = 0, last_word_delay = 0;
    std::deque<Expected> expected;
    std::deque<Answer> answers;
    std::deque<size_t> served;   // stream index of each vector sent, in order

    const auto observe = [&]() {
        const uint64_t c = uint64_t(cycle);

        // quality words, in order, only for a frame whose last vector entered
        if (!reports.empty() && reports.front().entered && reports.front().deadline < cycle) {
            checker.error(c, reports.front().last_index,
                          "quality report missing, word " + std::to_string(reports.front().next_word) + " not written");
            reports.pop_front();
        }
        if (top->quality_valid) {
            if (reports.empty() || !reports.front().entered) {
                checker.error(c, -1, "quality word " + std::to_string(top->quality_address) + " without a frame read whole");
            } else {
                ExpectedReport& report = reports.front();
                const int word = report.next_word;
                checker.compare(c, report.last_index, "quality_address", word, top->quality_address);
                checker.compare(c, report.last_index, "quality word " + std::to_string(word), report.words[size_t(word)],
                                top->quality_data);
                ++report_words;
                if (++report.next_word == pnt::kQualityWords) {
                    last_word_delay = std::max(last_word_delay, cycle - (report.deadline - kReportAllowance));
                    reports.pop_front();
                    ++reports_seen;
                }
            }
        }

        if (!expected.empty() && expected.front().due < cycle) {
            checker.error(c, expected.front().index, "missing label");
            expected.pop_front();
        }
        const bool due = !expected.empty() && expected.front().due == cycle;
        if (top->out_valid && !due)
            checker.error(c, -1, "out_valid without a data symbol or header due");
        if (!due || !top->out_valid)
            return;
        const Expected& e = expected.front();
        checker.compare(c, e.index, "out_header", e.header, top->out_header);
        checker.compare(c, e.index, "out_label_valid", e.label_valid, top->out_label_valid);
        checker.compare(c, e.index, "out_frame_start", e.frame_start, top->out_frame_start);
        for (int s = 0; s < 4; ++s)
            checker.compare(c, e.index, "out_label[" + std::to_string(s) + "]", e.labels[s], top->out_label[s]);
        expected.pop_front();
        ++seen;
    };

    // the queue answers for the block the path announced
    const auto drive_queue = [&]() {
        top->eval();
        const int64_t announced = top->param_block;
        const pnt::ParameterSet* set = nullptr;
        for (auto it = sets.rbegin(); it != sets.rend(); ++it)
            if ((it->first & 0xff) == announced) {
                set = &it->second;
                break;
            }
        if (set) {
            pack(top->param_coef, *set);
            top->param_mode = uint8_t(set->mode);
        }
        top->eval();
    };

    const auto tick = [&]() {
        drive_queue();

        // smoother: a request now is answered kSmootherLatency cycles later
        if (top->serve_valid) {
            if (served.empty()) {
                checker.error(uint64_t(cycle), -1, "serve_valid without a vector");
            } else {
                Answer answer;
                answer.due = cycle + kSmootherLatency;
                answer.tag = top->serve_tag;
                answer.phases = stream[served.front()].phases;
                served.pop_front();
                answers.push_back(answer);
            }
        }
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->angle_valid = 0;
        if (!answers.empty() && answers.front().due == cycle + 1) {
            const Answer& answer = answers.front();
            top->angle_valid = 1;
            top->angle_tag = answer.tag;
            top->angle_d = pnt::derot(answer.phases[0]);
            top->angle_t0 = pnt::derot(answer.phases[1]);
            top->angle_t1 = pnt::derot(answer.phases[2]);
            answers.pop_front();
        }
        top->eval();
        observe();
        ++cycle;
    };

    top->clk = 0;
    top->rst = 1;
    top->in_valid = 0;
    top->angle_valid = 0;
    top->block_ready = 0;
    top->eval();
    for (int n = 0; n < 3; ++n)
        tick();
    top->rst = 0;

    bool good = false, opens_next = false;
    size_t next_reset = 0;
    for (size_t n = 0; n < stream.size();) {
        // A datapath reset drops whatever is inside the path, and the
        // buffer's next vector opens a block.
        if (next_reset < reset_at.size() && reset_at[next_reset] == n) {
            ++next_reset;
            top->rst = 1;
            top->in_valid = 0;
            promised -= int64_t(expected.size());
            expected.clear();
            answers.clear();
            served.clear();
            while (!reports.empty() && reports.front().entered)
                reports.pop_front();
            for (int k = 0; k < 3; ++k)
                tick();
            top->rst = 0;
            good = false;
            opens_next = true;
        }
        if (random.chance(idle)) {
            top->in_valid = 0;
            top->in_offset = uint16_t(random.bits(16) % kN);
            top->in_current = random.chance(0.5);
            tick();
            continue;
        }
        const Vector& v = stream[n];
        top->in_valid = 1;
        for (int s = 0; s < 4; ++s) {
            top->in_i[s] = uint16_t(bench::low_bits(v.x[s].i, 12));
            top->in_q[s] = uint16_t(bench::low_bits(v.x[s].q, 12));
        }
        top->in_data = v.data;
        top->in_opens = v.opens || opens_next;
        opens_next = false;
        top->in_switch = v.switch_vector;
        top->in_block = uint8_t(v.block & 0xff);
        top->in_current = v.current;
        top->in_offset = uint16_t(v.offset);
        served.push_back(n);

        // block_ready is sampled with the take, one cycle after the vector enters
        if (v.current && v.offset == 0)
            good = v.ready;
        if (!v.current)
            good = false;
        if (v.switch_vector) {
            // the set of the block the path opened last, current or not
            const uint16_t word = pnt::header_word(sets[v.block].mode, v.block);
            expected.push_back({cycle + kLatency - 1, int64_t(n), false, false, {word, word, word, word}, true});
            ++headers;
            ++promised;
        }
        if (v.data) {
            Expected e{cycle + kLatency - 1, int64_t(n), v.current && good, false, {0, 0, 0, 0}, false};
            if (e.label_valid) {
                const pnt::ParameterSet& set = sets[v.block];
                e.labels = pnt::final_labels(v.x, v.phases, set.w_i, set.w_q, set.mode);
                e.frame_start = v.offset == kFirstData;
                ++valid_labels;
                frame_starts += e.frame_start;
            }
            expected.push_back(e);
            ++promised;
        }
        tick();
        if (!reports.empty() && reports.front().last_index == int64_t(n)) {
            reports.front().entered = true;
            reports.front().deadline = cycle + kReportAllowance;
        }
        top->in_valid = 0;
        top->block_ready = v.ready;
        ++n;
        if (!random.chance(idle))
            continue;
        tick();
    }

    top->in_valid = 0;
    for (int n = 0; n < 2 * kLatency; ++n)
        tick();

    top->final();
    std::printf("%" PRId64 " valid labels, %" PRId64 " frame starts, %" PRId64 " headers\n", valid_labels,
                frame_starts, headers);
    if (valid_labels == 0 || frame_starts == 0 || headers == 0)
        checker.error(uint64_t(cycle), -1, "no valid label, frame start or header");

    std::printf("quality: %" PRId64 " of %" PRId64 " reports, %" PRId64 " words compared, word 8 at most %" PRId64
                " cycles after the last vector\n",
                reports_seen, reports_expected, report_words, last_word_delay);
    std::printf("quality: clipped parts I- %" PRId64 " I+ %" PRId64 " Q- %" PRId64 " Q+ %" PRId64 "\n", clipped[0][0],
                clipped[0][1], clipped[1][0], clipped[1][1]);
    std::printf("quality: %" PRId64 " frames cut short, %zu resets in mid-frame, %" PRId64 " reports after a reset, %" PRId64
                " after a mode change, %" PRId64 " with labels invalid\n",
                cut_frames, reset_at.size(), after_reset, mode_changes, invalid_reports);
    if (!reports.empty())
        checker.error(uint64_t(cycle), reports.front().last_index, "quality report missing at the end");
    if (reports_seen < kMinimumReports)
        checker.error(uint64_t(cycle), -1, "fewer than " + std::to_string(kMinimumReports) + " quality reports");
    if (clipped[0][0] == 0 || clipped[0][1] == 0 || clipped[1][0] == 0 || clipped[1][1] == 0)
        checker.error(uint64_t(cycle), -1, "the clip was not reached on both signs of both parts");
    if (cut_frames == 0 || reset_at.empty() || after_reset == 0 || mode_changes == 0 || invalid_reports == 0 ||
        invalid_reports == reports_expected)
        checker.error(uint64_t(cycle), -1, "a quality case did not occur");
    return checker.finish(promised, seen);
}
