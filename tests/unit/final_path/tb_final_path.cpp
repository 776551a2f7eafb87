// pnt_final_path against pnt::final_labels, with the smoother and the
// parameter queue played by the testbench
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
constexpr int kL = 32;
constexpr int kSmootherLatency = 8;
constexpr int kLatency = 1 + kSmootherLatency + 10 + 5 + 10 + 2 + 1;
constexpr int kFirstData = 97;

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

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpnt_final_path>(context.get());

    int64_t cycle = 0, seen = 0, promised = 0, valid_labels = 0, frame_starts = 0, headers = 0;
    std::deque<Expected> expected;
    std::deque<Answer> answers;
    std::deque<size_t> served;   // stream index of each vector sent, in order

    const auto observe = [&]() {
        const uint64_t c = uint64_t(cycle);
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

    bool good = false;
    for (size_t n = 0; n < stream.size();) {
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
        top->in_opens = v.opens;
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
    return checker.finish(promised, seen);
}
