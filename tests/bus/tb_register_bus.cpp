// Register bus testbench: SPI master, three free-running clocks, queue
// against the model's ParameterQueue
#include <algorithm>
#include <array>
#include <functional>
#include <memory>
#include <optional>

#include "Vpnt_bus_bench.h"
#include "verilated.h"

#include "bench.hpp"
#include "pnt/parameter_queue.hpp"

namespace {

// register map
constexpr int kId = 0x00;
constexpr int kVersion = 0x01;
constexpr int kScratch = 0x03;
constexpr int kControl = 0x04;
constexpr int kIrqPending = 0x05;
constexpr int kIrqEnable = 0x06;
constexpr int kBusStatus = 0x07;
constexpr int kLinkA = 0x08;
constexpr int kQueue = 0x0B;
constexpr int kReport = 0x0C;
constexpr int kSnapshot = 0x0D;
constexpr int kCountsA = 0x10;
constexpr int kOutput = 0x18;
constexpr int kW = 0x20;
constexpr int kAngles0 = 0x40;
constexpr int kMode = 0x42;
constexpr int kCommit = 0x43;
constexpr int kReportData = 0x50;
constexpr int kQuality = 0x0E;
constexpr int kQualityFrame = 0x72;
constexpr int kQualityWords = 9;

// spi_cs_n high between frames, the interface chapter's minimum
constexpr double kSelectHighNs = 300.0;

constexpr int kAccepted = 1, kBusy = 2, kLate = 3, kInvalid = 4, kInReset = 5;

constexpr int kIrqLinkA = 0, kIrqLoad = 2, kIrqCheck = 3, kIrqOverflow = 6, kIrqReport = 7, kIrqCommit = 8,
              kIrqReset = 10, kIrqDrop = 11, kIrqQuality = 12;

struct Clock {
    const char* name;
    uint64_t half;
    uint64_t next;
    bool level = false;
    uint64_t cycles = 0;
};

// what the bench staged through the registers
struct Staging {
    std::array<int, 32> coef{};
    uint64_t angles = 0;
    int mode = 1;
};

class Bench {
public:
    Bench(const bench::Options& options, bench::Checker& check)
        : options_(options), check_(check), random_(uint64_t(options.number("seed", 1))),
          sclk_ps_(uint64_t(options.number("sclk_ns", 100)) * 1000)
    {
        top_ = std::make_unique<Vpnt_bus_bench>(context_.get());
        // clocks with a small offset and a random phase
        bus_ = {"bus", 10000 + uint64_t(random_.range(-2, 2)), uint64_t(random_.range(0, 9000))};
        dp_ = {"dp", 5952 + uint64_t(random_.range(-2, 2)), uint64_t(random_.range(0, 5000))};
        tx_ = {"tx", 3333 + uint64_t(random_.range(-1, 1)), uint64_t(random_.range(0, 3000))};
        top_->spi_cs_n = 1;
        top_->spi_sclk = 0;
        top_->spi_mosi = 0;
        top_->bus_reset = 1;
        top_->dp_reset = 1;
        top_->tx_reset = 1;
        top_->eval();
        run_ns(200);
        top_->bus_reset = 0;
        release_dp_reset();
        release_tx_reset();
        run_ns(2000);
    }

    Vpnt_bus_bench& top() { return *top_; }
    bench::Random& random() { return random_; }
    uint64_t now() const { return now_; }

    // ------------------------------------------------------------ time

    void schedule_dp_assert(uint64_t at) { dp_assert_at_ = at; }
    void schedule_dp_release(uint64_t at) { dp_release_at_ = at; }
    uint64_t sclk_ps() const { return sclk_ps_; }

    void run_until(uint64_t until)
    {
        for (;;) {
            const uint64_t next = std::min({bus_.next, dp_.next, tx_.next});
            if (dp_assert_at_ && *dp_assert_at_ <= std::min(next, until)) {
                now_ = *dp_assert_at_;
                dp_assert_at_.reset();
                assert_dp_reset();
            }
            if (next > until)
                break;
            now_ = next;
            bool dp_rise = false, bus_rise = false;
            for (Clock* clock : {&bus_, &dp_, &tx_}) {
                if (clock->next != next)
                    continue;
                clock->level = !clock->level;
                clock->next += clock->half;
                if (clock->level)
                    ++clock->cycles;
                if (clock == &dp_ && clock->level)
                    dp_rise = true;
                if (clock == &bus_ && clock->level)
                    bus_rise = true;
            }
            top_->bus_clk = bus_.level;
            top_->dp_clk = dp_.level;
            top_->tx_sclk = tx_.level;
            top_->eval();
            if (dp_rise)
                dp_cycle();
            top_->eval();
            if (bus_rise)
                time_commit();
            if (bus_rise && bus_watch)
                bus_watch();
        }
        now_ = until;
    }

    void run_ns(double ns) { run_until(now_ + uint64_t(ns * 1000.0)); }

    // From the end of a COMMIT word that no running commit holds back to
    // the end of its commit, against the specification's 1 us
    void time_commit()
    {
        if (commit_word_end_ && committing_seen_ && !top_->probe_committing) {
            const double taken = double(now_ - *commit_word_end_) / 1e3;
            longest_commit_ns_ = std::max(longest_commit_ns_, taken);
            if (taken > 1000.0)
                check_.error(bus_.cycles, 0, "commit took longer than 1 us after its COMMIT word");
            commit_word_end_.reset();
        }
        committing_seen_ = commit_word_end_ && top_->probe_committing;
        if (top_->probe_write && top_->probe_write_address == kCommit && !top_->probe_committing) {
            commit_word_end_ = now_;
            committing_seen_ = false;
            ++timed_commits_;
        }
        if (top_->bus_reset || top_->dp_reset)
            commit_word_end_.reset();
    }

    double longest_commit_ns() const { return longest_commit_ns_; }
    int timed_commits() const { return timed_commits_; }

    // called after every rising bus_clk edge
    std::function<void()> bus_watch;

    void run_bus_cycles(int cycles)
    {
        const uint64_t target = bus_.cycles + uint64_t(cycles);
        while (bus_.cycles < target)
            run_until(bus_.next);
    }

    // resets are released right after an edge of their own clock, as the
    // reset tree does
    void release_dp_reset()
    {
        run_until(dp_.next + (dp_.level ? dp_.half : 0));
        top_->dp_reset = 0;
        top_->eval();
    }

    void release_tx_reset()
    {
        run_until(tx_.next + (tx_.level ? tx_.half : 0));
        top_->tx_reset = 0;
        top_->eval();
    }

    void release_bus_reset()
    {
        run_until(bus_.next + (bus_.level ? bus_.half : 0));
        top_->bus_reset = 0;
        top_->eval();
    }

    void assert_dp_reset()
    {
        top_->dp_reset = 1;
        top_->eval();
        queue_ = pnt::ParameterQueue();
        next_block_ = 0;
        current_block_ = 0;
        started_ = false;
        stopped_ = true;
        running_ = false;
        stop_pending_ = false;
        opens_.clear();
        open_armed_ = false;
        final_block_.reset();
        pending_commits_.clear();
        expect_result_.reset();
        quality_words_.clear();
    }

    // ------------------------------------------------------------ SPI master

    // One frame: the command byte, then `bits` more bits of MOSI. Returns
    // every MISO bit sampled at the rising SCLK edges.
    std::vector<int> spi_frame(const std::vector<int>& mosi_bits, std::function<void(size_t)> at_bit = nullptr)
    {
        const uint64_t half = sclk_ps_ / 2;
        std::vector<int> miso;
        top_->spi_cs_n = 0;
        top_->eval();
        run_ns(100);
        for (size_t n = 0; n < mosi_bits.size(); ++n) {
            if (at_bit)
                at_bit(n);
            top_->spi_mosi = uint8_t(mosi_bits[n]);
            top_->eval();
            run_until(now_ + half);
            if (!top_->spi_miso_enable && !top_->bus_reset)
                check_.error(bus_.cycles, int64_t(n), "MISO not driven inside a frame");
            miso.push_back(top_->spi_miso);
            top_->spi_sclk = 1;
            top_->eval();
            run_until(now_ + half);
            top_->spi_sclk = 0;
            top_->eval();
        }
        run_ns(100);
        top_->spi_cs_n = 1;
        top_->eval();
        run_ns(kSelectHighNs);
        if (top_->spi_miso_enable)
            check_.error(bus_.cycles, 0, "MISO still driven after the frame");
        return miso;
    }

    static void push_bits(std::vector<int>& bits, uint64_t value, int count)
    {
        for (int n = count - 1; n >= 0; --n)
            bits.push_back(int((value >> n) & 1));
    }

    static uint64_t take_bits(const std::vector<int>& bits, size_t first, int count)
    {
        uint64_t value = 0;
        for (int n = 0; n < count; ++n)
            value = (value << 1) | uint64_t(bits[first + size_t(n)]);
        return value;
    }

    void write(int address, const std::vector<uint32_t>& words)
    {
        std::vector<int> bits;
        push_bits(bits, uint64_t(address & 0x7F), 8);
        for (uint32_t word : words)
            push_bits(bits, word, 32);
        // noted ahead, because a commit can reach the queue before the frame ends
        for (size_t n = 0; n < words.size(); ++n)
            note_write(address + int(n), words[n]);
        const std::vector<int> miso = spi_frame(bits);
        check_status_byte(miso);
    }

    void write(int address, uint32_t word) { write(address, std::vector<uint32_t>{word}); }

    std::vector<uint32_t> read(int address, int count)
    {
        std::vector<int> bits;
        push_bits(bits, uint64_t(0x80 | (address & 0x7F)), 8);
        push_bits(bits, 0, 8 + 32 * count);
        const std::vector<int> miso = spi_frame(bits);
        check_status_byte(miso);
        std::vector<uint32_t> words;
        for (int n = 0; n < count; ++n)
            words.push_back(uint32_t(take_bits(miso, 16 + 32 * size_t(n), 32)));
        return words;
    }

    uint32_t read(int address) { return read(address, 1)[0]; }

    void check_status_byte(const std::vector<int>& miso)
    {
        check_.compare(bus_.cycles, 0, "status byte marker", 0x5, int64_t(take_bits(miso, 4, 4)));
    }

    // ------------------------------------------------------------ staging and commits

    void note_write(int address, uint32_t word)
    {
        if (address >= kW && address < kW + 32)
            staging_.coef[size_t(address - kW)] = int(bench::sext(word, 17));
        else if (address == kAngles0)
            staging_.angles = (staging_.angles & ~uint64_t(0xFFFFFFFF)) | word;
        else if (address == kAngles0 + 1)
            staging_.angles = (staging_.angles & uint64_t(0xFFFFFFFF)) | (uint64_t(word) << 32);
        else if (address == kMode)
            staging_.mode = int(word & 7);
        else if (address == kCommit) {
            pending_commits_.push_back({staging_, int(word & 0xFF)});
            commit_probed_ = false;
        }
    }

    // A whole set takes about 110 us at 10 MHz, so most sets change only a
    // few coefficients and the mode, as a controller would.
    void stage_random_set(int mode, bool whole = false)
    {
        if (whole) {
            std::vector<uint32_t> words;
            for (int n = 0; n < 32; ++n)
                words.push_back(uint32_t(random_.signed_bits(17)) | (random_.chance(0.5) ? 0u : 0xFFFE0000u));
            write(kW, words);
            write(kAngles0, {uint32_t(random_.word()), uint32_t(random_.word())});
        } else {
            const int first = int(random_.range(0, 31));
            write(kW + first, {uint32_t(random_.signed_bits(17)), uint32_t(random_.signed_bits(17))});
            write(kAngles0 + int(random_.range(0, 1)), uint32_t(random_.word()));
        }
        write(kMode, uint32_t(mode));
    }

    // Commit and read the result in the next frame, whose fetch comes about
    // 1.5 us after the last bit of the COMMIT word, so the commit must have
    // finished by then.
    int commit(int tag)
    {
        write(kCommit, uint32_t(tag & 0xFF));
        const uint32_t value = read(kCommit);
        if (value & 0x8000) {
            check_.error(bus_.cycles, tag, "commit still running in the next frame");
            run_ns(5000);
            return -1;
        }
        const int result = int((value >> 8) & 7);
        if (options_.number("debug", 0))
            std::printf("commit tag %d result %d probed %d expected %d at dp %lu earliest %ld current %ld size %d\n",
                        tag, result, commit_probed_, last_expected_, dp_.cycles, next_block_, current_block_,
                        queue_.size());
        check_.compare(bus_.cycles, tag, "commit tag readback", tag & 0xFF, int64_t(value & 0xFF));
        if (result == kInReset) {
            check_.compare(bus_.cycles, tag, "commit in reset but seen by the queue", 0, commit_probed_);
        } else {
            check_.compare(bus_.cycles, tag, "commit reached the queue", 1, commit_probed_);
            check_.compare(bus_.cycles, tag, "commit result against the model", last_expected_, result);
        }
        ++commits_;
        return result;
    }

    // ------------------------------------------------------------ datapath side

    void start_loop() { start_request_ = true; }
    // the datapath pulses loop_stop when a running loop stops
    void stop_loop()
    {
        stop_pending_ = stop_pending_ || running_;
        running_ = false;
        start_request_ = false;
    }
    bool running() const { return running_; }
    int64_t earliest() const { return next_block_; }
    int64_t current_block() const { return current_block_; }
    const pnt::ParameterQueue& queue() const { return queue_; }
    void set_block_cycles(int cycles) { block_cycles_ = cycles; }
    void set_lag(int cycles) { lag_ = cycles; }
    void advance_on_commit(int offset) { advance_on_commit_ = offset; }
    // the loop stops in the cycle in which the next commit is judged
    void stop_on_commit() { stop_on_commit_ = true; }
    void open_on_commit() { open_on_commit_ = true; }
    int early_opens() const { return early_opens_; }
    void final() { top_->final(); }
    int64_t commits() const { return commits_; }
    int64_t set_checks() const { return set_checks_; }

    // reports from the acquisition, words in order, one per cycle
    void send_report(const std::array<uint32_t, 34>& words)
    {
        for (uint32_t word : words)
            report_words_.push_back(word);
    }
    bool report_idle() const { return report_words_.empty(); }

    // quality words from the final path, `count` of them from word 0, one per cycle
    void send_quality(const std::array<uint32_t, kQualityWords>& words, int count = kQualityWords)
    {
        for (int n = 0; n < count; ++n)
            quality_words_.push_back({n, words[size_t(n)]});
    }
    size_t quality_pending() const { return quality_words_.size(); }

    // W of the staging registers, packed as the queue hands it to the paths
    std::vector<uint32_t> staged_w() const { return model_set(staging_)->packed_w(); }

private:
    static std::optional<pnt::ParameterSet> model_set(const Staging& staging)
    {
        pnt::ParameterSet set;
        for (int s = 0; s < 4; ++s)
            for (int r = 0; r < 4; ++r) {
                set.w_i[size_t(s)][size_t(r)] = staging.coef[size_t((s * 4 + r) * 2)];
                set.w_q[size_t(s)][size_t(r)] = staging.coef[size_t((s * 4 + r) * 2 + 1)];
            }
        for (int path = 0; path < 4; ++path)
            set.reference_angle[size_t(path)] = uint16_t(staging.angles >> (16 * path));
        set.mode = staging.mode;
        return set;
    }

    int64_t widen(int tag) const
    {
        return next_block_ + int64_t(int8_t(uint8_t(tag - int(next_block_ & 0xFF))));
    }

    template <typename Wide>
    void compare_wide(const char* field, const Wide& actual, const std::vector<uint32_t>& expected, int bits)
    {
        for (int word = 0; word * 32 < bits; ++word) {
            const uint32_t mask = bits - word * 32 >= 32 ? 0xFFFFFFFFu : (1u << (bits - word * 32)) - 1;
            check_.compare(dp_.cycles, current_block_, field, expected[size_t(word)] & mask,
                           actual[size_t(word)] & mask);
        }
    }

    void check_sets()
    {
        if (top_->dp_reset)
            return;
        ++tentative_age_;
        ++final_age_;
        // While the loop is stopped the tentative set is the one for the
        // block in which it will start.
        if (started_ && tentative_age_ >= 2) {
            const pnt::ParameterSet* set = queue_.find(stopped_ ? next_block_ : current_block_);
            if (set) {
                compare_wide("tentative W", top_->tentative_coef, set->packed_w(), 544);
                check_.compare(dp_.cycles, current_block_, "tentative angles", int64_t(set->packed_angles()),
                               int64_t(top_->tentative_angles));
                check_.compare(dp_.cycles, current_block_, "tentative mode", set->mode, top_->tentative_mode);
                ++set_checks_;
            }
        }
        if (final_block_ && final_age_ >= 3 && tentative_age_ >= 2) {
            const pnt::ParameterSet* set = queue_.find(*final_block_);
            if (set) {
                compare_wide("final W", top_->final_coef, set->packed_w(), 544);
                check_.compare(dp_.cycles, *final_block_, "final mode", set->mode, top_->final_mode);
                ++set_checks_;
            }
        }
    }

    void dp_cycle()
    {
        if (dp_release_at_ && now_ >= *dp_release_at_ && top_->dp_reset) {
            dp_release_at_.reset();
            top_->dp_reset = 0;
        }
        // results of the edge just taken
        if (expect_result_) {
            check_.compare(dp_.cycles, current_block_, "queue result", *expect_result_, top_->probe_result);
            expect_result_.reset();
        }
        if (!top_->dp_reset) {
            check_.compare(dp_.cycles, current_block_, "queue entries", queue_.size(), top_->probe_entries);
            check_.compare(dp_.cycles, current_block_, "tentative block", current_block_ & 0xFF,
                           top_->tentative_block);
            const bool ready = !queue_.dropped() && queue_.find(next_block_) != nullptr;
            check_.compare(dp_.cycles, next_block_, "start ready", ready, top_->start_ready);
        }
        check_sets();

        // inputs for the next edge
        top_->tentative_advance = 0;
        top_->loop_stop = 0;
        top_->final_open = 0;
        top_->loop_load = 0;
        top_->block_invalid = 0;
        top_->report_valid = 0;
        top_->quality_valid = 0;
        if (top_->dp_reset)
            return;

        if (!quality_words_.empty()) {
            top_->quality_valid = 1;
            top_->quality_address = uint8_t(quality_words_.front().first);
            top_->quality_data = quality_words_.front().second;
            quality_words_.pop_front();
        }

        if (!report_words_.empty()) {
            top_->report_valid = 1;
            top_->report_address = uint8_t(report_index_);
            top_->report_data = report_words_.front();
            report_words_.pop_front();
            report_index_ = (report_index_ + 1) % 34;
        }
        if (pulse_loads_ > 0) {
            top_->loop_load = 1;
            --pulse_loads_;
        }
        if (pulse_invalid_ > 0) {
            top_->block_invalid = 1;
            --pulse_invalid_;
        }

        bool advance = false;
        if (start_request_ && top_->start_ready) {
            start_request_ = false;
            running_ = true;
            advance = true;
        } else if (running_ && ++cycle_in_block_ >= block_cycles_) {
            advance = true;
        }
        if (top_->probe_commit && advance_on_commit_ == 0 && running_)
            advance = true;
        if (advance_delayed_) {
            advance_delayed_ = false;
            advance = advance || running_;
        }
        if (top_->probe_commit && advance_on_commit_ == 1)
            advance_delayed_ = true;


        if (advance) {
            if (options_.number("debug", 0) > 1)
                std::printf("advance to %ld at dp %lu (in block %d)\n", next_block_, dp_.cycles, cycle_in_block_);
            top_->tentative_advance = 1;
            cycle_in_block_ = 0;
            current_block_ = next_block_;
            next_block_ = current_block_ + 1;
            started_ = true;
            stopped_ = false;
            tentative_age_ = 0;
            opens_.push_back({dp_.cycles + uint64_t(lag_), current_block_});
        }

        if (top_->probe_commit) {
            if (pending_commits_.empty()) {
                check_.error(dp_.cycles, current_block_, "commit reached the queue with nothing committed");
                pending_commits_.push_back({staging_, 0});
            }
            const auto [staging, tag] = pending_commits_.front();
            pending_commits_.pop_front();
            commit_probed_ = true;
            int result;
            if (staging.mode == 0) {
                result = kInvalid;
            } else {
                const pnt::CommitResult model = queue_.commit(*model_set(staging), widen(tag), next_block_, stopped_);
                result = model == pnt::CommitResult::accepted ? kAccepted
                         : model == pnt::CommitResult::busy   ? kBusy
                                                              : kLate;
            }
            expect_result_ = result;
            last_expected_ = result;
            if (result == kAccepted) {
                tentative_age_ = 0;
                final_age_ = 0;
            }
        }

        if (top_->probe_commit && stop_on_commit_) {
            stop_on_commit_ = false;
            stop_loop();
        }

        // a stop drops what the commit of the same cycle queued
        if (stop_pending_) {
            stop_pending_ = false;
            top_->loop_stop = 1;
            queue_.stop(current_block_);
            stopped_ = true;
        }

        // The final path opens a block, retiring after any commit of the
        // cycle. It shows the block at least a cycle before the open, so an
        // open that is due waits a cycle when its block is not shown yet.
        if (!opens_.empty()) {
            const int64_t block = opens_.front().second;
            const uint8_t shown = uint8_t(block & 0xFF);
            const bool early = open_armed_;
            open_armed_ = open_on_commit_ && top_->probe_commit;
            if (open_armed_)
                open_on_commit_ = false;
            if ((opens_.front().first <= dp_.cycles || early) && top_->final_block == shown) {
                if (early)
                    ++early_opens_;
                opens_.pop_front();
                top_->final_open = 1;
                queue_.retire(block);
                final_block_ = block;
                final_age_ = 0;
            } else {
                top_->final_block = shown;
            }
        }
    }

public:
    int pulse_loads_ = 0;
    int pulse_invalid_ = 0;
    std::deque<std::pair<Staging, int>> pending_commits_;

private:
    std::unique_ptr<VerilatedContext> context_ = std::make_unique<VerilatedContext>();
    std::unique_ptr<Vpnt_bus_bench> top_;
    const bench::Options& options_;
    bench::Checker& check_;
    bench::Random random_;
    uint64_t sclk_ps_;
    uint64_t now_ = 0;
    Clock bus_, dp_, tx_;

    Staging staging_;
    bool commit_probed_ = false;
    int last_expected_ = 0;
    std::optional<int> expect_result_;
    int64_t commits_ = 0;
    int64_t set_checks_ = 0;

    pnt::ParameterQueue queue_;
    int64_t next_block_ = 0;
    int64_t current_block_ = 0;
    bool started_ = false;
    bool running_ = false;
    bool stopped_ = true;
    bool start_request_ = false;
    bool stop_pending_ = false;
    int block_cycles_ = 240;
    int cycle_in_block_ = 0;
    int lag_ = 300;
    int advance_on_commit_ = -1;
    bool stop_on_commit_ = false;
    bool open_on_commit_ = false;
    std::optional<uint64_t> commit_word_end_;
    bool committing_seen_ = false;
    double longest_commit_ns_ = 0.0;
    int timed_commits_ = 0;
    bool open_armed_ = false;
    int early_opens_ = 0;
    bool advance_delayed_ = false;
    std::deque<std::pair<uint64_t, int64_t>> opens_;
    std::optional<int64_t> final_block_;
    int tentative_age_ = 0;
    int final_age_ = 0;
    std::deque<uint32_t> report_words_;
    int report_index_ = 0;
    std::deque<std::pair<int, uint32_t>> quality_words_;
    std::optional<uint64_t> dp_assert_at_;
    std::optional<uint64_t> dp_release_at_;
};

// ---------------------------------------------------------------- tests

void test_registers(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    check.compare(0, 0, "ID", 0x504E5431, b.read(kId));
    check.compare(0, 0, "VERSION", 0x00020001, b.read(kVersion));
    check.compare(0, 0, "unmapped", 0, b.read(0x7F));

    // scratch, bursts and sign extension of W
    for (int n = 0; n < 4; ++n) {
        const uint32_t value = uint32_t(b.random().word());
        b.write(kScratch, value);
        check.compare(0, n, "SCRATCH", value, b.read(kScratch));
    }
    std::vector<uint32_t> coef;
    for (int n = 0; n < 32; ++n)
        coef.push_back(uint32_t(b.random().word()));
    b.write(kW, coef);
    const std::vector<uint32_t> back = b.read(kW, 32);
    for (int n = 0; n < 32; ++n)
        check.compare(0, n, "W readback", uint32_t(bench::sext(coef[size_t(n)], 17)), back[size_t(n)]);
    b.write(kAngles0, {0x12345678u, 0x9ABCDEF0u, 5u});
    const std::vector<uint32_t> staged = b.read(kAngles0, 3);
    check.compare(0, 0, "ANGLES_0", 0x12345678u, staged[0]);
    check.compare(0, 1, "ANGLES_1", 0x9ABCDEF0u, staged[1]);
    check.compare(0, 2, "MODE", 5, staged[2]);

    // control reaches both far domains and the reset requests
    check.compare(0, 0, "CONTROL reset value", 0x30, b.read(kControl));
    check.compare(0, 0, "loop enable after reset", 1, top.loop_enable);
    b.write(kControl, 0x10C);
    b.run_ns(1000);
    check.compare(0, 0, "link A restart", 1, top.rx_a_restart);
    check.compare(0, 0, "link B restart", 1, top.rx_b_restart);
    check.compare(0, 0, "loop enable", 0, top.loop_enable);
    check.compare(0, 0, "output enable", 0, top.output_enable);
    check.compare(0, 0, "transmit idle", 1, top.tx_idle);
    check.compare(0, 0, "dp reset request", 0, top.dp_request);
    b.write(kControl, 0x33);
    check.compare(0, 0, "dp reset request", 1, top.dp_request);
    check.compare(0, 0, "tx reset request", 1, top.tx_request);
    b.write(kControl, 0x30);
    b.run_ns(1000);
    check.compare(0, 0, "controls back", 0x30,
                  top.rx_a_restart | top.rx_b_restart << 1 | top.loop_enable << 4 | top.output_enable << 5 |
                      top.tx_idle << 8);

    // status and counters
    const uint64_t errors_a = b.random().word();
    top.rx_a_clock_active = 1;
    top.rx_a_aligned = 1;
    top.rx_a_lanes_aligned = 0xA5;
    top.rx_a_restarts = 3;
    top.rx_a_alignment_losses = 4;
    top.rx_a_overflows = 5;
    top.rx_a_lane_errors = errors_a;
    top.rx_b_clock_active = 0;
    top.rx_b_aligned = 1;
    top.rx_b_lanes_aligned = 0x3C;
    top.rx_b_restarts = 6;
    top.rx_b_alignment_losses = 7;
    top.rx_b_overflows = 8;
    top.acq_paired = 1;
    top.acq_locked = 1;
    top.loop_running = 1;
    top.acq_faults = 0x1234;
    top.acq_resyncs = 0x0042;
    top.output_dropped = 9;
    top.tx_underflows = 10;
    b.pulse_loads_ = 3;
    b.pulse_invalid_ = 2;
    b.run_ns(1000);
    const std::vector<uint32_t> status = b.read(kLinkA, 6);
    check.compare(0, 0, "LINK_A", 0xA503, status[0]);
    check.compare(0, 0, "LINK_B", 0x3C02, status[1]);
    check.compare(0, 0, "LOOP flags", 7, status[2] & 0xFF);
    check.compare(0, 0, "SNAPSHOT valid", 3, b.read(kSnapshot) & 3);
    const std::vector<uint32_t> counts = b.read(kCountsA, 9);
    check.compare(0, 0, "COUNTS_A", 0x050403, counts[0]);
    check.compare(0, 0, "COUNTS_B", 0x080706, counts[1]);
    check.compare(0, 0, "ERRORS_A0", uint32_t(errors_a), counts[2]);
    check.compare(0, 0, "ERRORS_A1", uint32_t(errors_a >> 32), counts[3]);
    check.compare(0, 0, "CHECKS", 0x00421234, counts[6]);
    check.compare(0, 0, "LOOP_COUNTS", 0x00020003, counts[7]);
    check.compare(0, 0, "OUTPUT", 0x0A09, counts[8]);

    // interrupt: a check event, cleared by writing one
    b.write(kIrqPending, 0x7FF);
    b.write(kIrqEnable, 1u << kIrqCheck);
    check.compare(0, 0, "irq idle", 0, top.irq);
    top.acq_faults = 0x1235;
    b.run_ns(1000);
    check.compare(0, 0, "irq on a check event", 1, top.irq);
    check.compare(0, 0, "IRQ_PENDING check bit", 1, (b.read(kIrqPending) >> kIrqCheck) & 1);
    b.write(kIrqPending, 1u << kIrqCheck);
    b.run_ns(200);
    check.compare(0, 0, "irq cleared", 0, top.irq);
    top.rx_a_aligned = 0;
    b.run_ns(1000);
    check.compare(0, 0, "link A event", 1, (b.read(kIrqPending) >> kIrqLinkA) & 1);
    check.compare(0, 0, "irq masked", 0, top.irq);
    b.write(kIrqEnable, 0);

    // pilot report
    std::array<uint32_t, 34> report{};
    for (int n = 0; n < 34; ++n)
        report[size_t(n)] = uint32_t(b.random().word());
    check.compare(0, 0, "no report yet", 0, b.read(kReportData));
    b.send_report(report);
    b.run_ns(2000);
    const std::vector<uint32_t> words = b.read(kReportData, 34);
    for (int n = 0; n < 34; ++n)
        check.compare(0, n, "report word", report[size_t(n)], words[size_t(n)]);
    check.compare(0, 0, "REPORT", 0x0101, b.read(kReport));
    check.compare(0, 0, "report event", 1, (b.read(kIrqPending) >> kIrqReport) & 1);
}

// Reports arrive back to back while the bus reads: every frame sees one
// whole report, never older than the one before.
void test_report_consistency(Bench& b, bench::Checker& check)
{
    std::array<uint32_t, 34> first{};
    for (int n = 0; n < 34; ++n)
        first[size_t(n)] = 1u << 8 | uint32_t(n);
    b.send_report(first);
    b.run_ns(3000);
    uint32_t last = 1;
    for (int frame = 0; frame < 12; ++frame) {
        for (int r = 0; r < 3; ++r) {
            std::array<uint32_t, 34> report{};
            const uint32_t id = uint32_t(frame * 3 + r + 2);
            for (int n = 0; n < 34; ++n)
                report[size_t(n)] = id << 8 | uint32_t(n);
            b.send_report(report);
        }
        b.run_ns(double(b.random().range(0, 1500)));
        const std::vector<uint32_t> words = b.read(kReportData, 34);
        const uint32_t id = words[0] >> 8;
        for (int n = 0; n < 34; ++n)
            check.compare(0, n, "report from one preamble", id << 8 | uint32_t(n), words[size_t(n)]);
        if (id < last)
            check.error(0, id, "older report after a newer one");
        last = id;
    }
}

// The model's own case: a running set, a late commit, sets for three
// consecutive blocks and a fourth commit that reads busy. Each path must
// apply every set to exactly its own block. The blocks are four times the
// product length, so that all commits fit before the first set retires even
// at the slower SPI clock.
void test_queue_sequence(Bench& b, bench::Checker& check)
{
    b.set_block_cycles(16384);
    b.set_lag(20480);
    b.stage_random_set(2, true);
    check.compare(0, 0, "first set", kAccepted, b.commit(int(b.earliest())));
    b.start_loop();
    b.run_ns(1000);
    b.stage_random_set(4);
    check.compare(0, 1, "block already started", kLate, b.commit(int(b.current_block())));
    const int64_t first = b.earliest() + 1;
    check.compare(0, 3, "set for the first block", kAccepted, b.commit(int(first)));
    b.stage_random_set(6);
    check.compare(0, 4, "set for the second block", kAccepted, b.commit(int(first + 1)));
    b.stage_random_set(3);
    check.compare(0, 5, "set for the third block", kAccepted, b.commit(int(first + 2)));
    b.stage_random_set(1);
    check.compare(0, 6, "fourth commit", kBusy, b.commit(int(first + 3)));
    check.compare(0, 6, "second commit for one block", kBusy, b.commit(int(first + 2)));
    check.compare(0, 0, "QUEUE busy", 1, (b.read(kQueue) >> 3) & 1);
    check.compare(0, 0, "commit event", 1, (b.read(kIrqPending) >> kIrqCommit) & 1);
    check.compare(0, 0, "QUEUE entries", 4, int(b.read(kQueue) & 7));
    while (b.current_block() < first + 4)
        b.run_ns(5000);
    b.run_ns(80000);
    const uint32_t queue = b.read(kQueue);
    check.compare(0, 0, "one set left", 1, queue & 7);
    check.compare(0, 0, "tag of the set left", first + 2, b.queue().tag(0));
    b.stop_loop();
}

// A 2048-QAM set (mode 7) is queued like any other and reaches both paths
// at its block, and an idle set (mode 0) reads invalid and changes nothing.
void test_cross_mode(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    b.set_block_cycles(2000);
    b.set_lag(2600);
    b.stop_loop();
    b.run_ns(2000);
    const int held = b.queue().size();
    const int64_t tag = held ? std::max(b.earliest(), b.queue().tag(held - 1) + 1) : b.earliest();
    b.stage_random_set(7);
    check.compare(0, 7, "MODE staged", 7, b.read(kMode) & 7);
    check.compare(0, tag, "commit of mode 7", kAccepted, b.commit(int(tag)));
    check.compare(0, 7, "QUEUE entries after mode 7", held + 1, int(b.read(kQueue) & 7));

    b.write(kMode, 0);
    check.compare(0, tag + 1, "commit of mode 0", kInvalid, b.commit(int(tag + 1)));
    check.compare(0, 0, "QUEUE entries after mode 0", held + 1, int(b.read(kQueue) & 7));

    b.start_loop();
    bool tentative = false, final_path = false;
    for (int step = 0; step < 400 && !(tentative && final_path); ++step) {
        b.run_ns(500);
        tentative |= b.current_block() == tag && top.tentative_mode == 7;
        final_path |= top.final_mode == 7;
    }
    check.compare(0, tag, "tentative path in mode 7", 1, tentative);
    check.compare(0, tag, "final path in mode 7", 1, final_path);
    b.stop_loop();
}

// A commit lands in the same cycle as a block boundary, or one cycle before
// it. The boundary goes first, so the commit is judged against the new block.
void test_boundary_coincidence(Bench& b, bench::Checker& check)
{
    b.set_block_cycles(100000);
    b.start_loop();
    b.run_ns(3000);
    for (int offset : {0, 1}) {
        for (int ahead : {1, 2}) {
            b.advance_on_commit(offset);
            const int64_t tag = b.earliest() + ahead - 1;
            b.stage_random_set(int(b.random().range(1, 6)));
            const int result = b.commit(int(tag));
            if (result != kAccepted && result != kLate)
                check.error(0, tag, "unexpected result at a boundary");
            b.advance_on_commit(-1);
            b.run_ns(3000);
        }
    }
    b.stop_loop();
}

// The final path opens a block in the cycle after a commit is written, so
// the queue's tag flag of the new slot must come from the new tag.
void test_open_after_commit(Bench& b, bench::Checker& check)
{
    b.set_block_cycles(3000);
    b.set_lag(3500);
    b.start_loop();
    b.run_ns(100000);
    const int before = b.early_opens();
    for (int step = 0; step < 6; ++step) {
        const int held = b.queue().size();
        if (held == 4) {
            b.run_ns(40000);
            continue;
        }
        const int64_t tag = held ? std::max(b.earliest() + 1, b.queue().tag(held - 1) + 1) : b.earliest() + 1;
        b.stage_random_set(int(b.random().range(1, 7)));
        b.open_on_commit();
        check.compare(0, tag, "commit before an open", kAccepted, b.commit(int(tag)));
        b.run_ns(40000);
    }
    if (b.early_opens() - before < 3)
        check.error(0, 0, "fewer than three opens in the cycle after a commit");
    b.stop_loop();
}

// Random commits, block lengths, lags, stops and restarts, every step
// against the model
void test_random(Bench& b, bench::Checker& check, int commits)
{
    auto& random = b.random();
    b.set_block_cycles(int(random.range(300, 3000)));
    if (b.queue().size() == 0) {
        b.stage_random_set(2);
        b.commit(int(b.earliest()));
    }
    b.start_loop();
    for (int n = 0; n < commits; ++n) {
        const int block_cycles = int(random.range(300, 6000));
        b.set_block_cycles(block_cycles);
        b.set_lag(int(double(block_cycles) * (1.05 + 0.9 * double(random.range(0, 100)) / 100.0)));
        const int mode = random.chance(0.05) ? 0 : int(random.range(1, 7));
        b.stage_random_set(mode);
        const int64_t tag = b.earliest() + random.range(-3, 5);
        b.run_ns(double(random.range(0, 4000)));
        b.commit(int(tag));
        if (random.chance(0.08)) {
            b.stop_loop();
            b.run_ns(double(random.range(1000, 8000)));
            b.start_loop();
        }
    }
    b.run_ns(20000);
    check.compare(0, 0, "random run reached the queue", 1, b.commits() > 0);
}

// A loop stop drops the sets of blocks not yet reached: QUEUE bit 17 and
// event 11 come up, bit 16 stays low and the loop cannot start until a commit
// for the start block is accepted, which clears bit 17. A stop with nothing pending drops nothing.
void test_stop_drop(Bench& b, bench::Checker& check)
{
    b.set_block_cycles(3000);
    b.set_lag(3500);
    if (b.queue().dropped()) {
        b.stage_random_set(2);
        check.compare(0, 0, "commit after the random run", kAccepted, b.commit(int(b.earliest())));
    }
    b.start_loop();
    while (b.queue().size() > 1 || b.queue().tag(0) > b.current_block())
        b.run_ns(2000);
    b.write(kIrqPending, 0xFFF);
    b.stop_loop();
    b.run_ns(2000);
    uint32_t queue = b.read(kQueue);
    check.compare(0, 0, "stop with nothing pending: bit 17", 0, (queue >> 17) & 1);
    check.compare(0, 0, "stop with nothing pending: bit 16", 1, (queue >> 16) & 1);
    check.compare(0, 0, "stop with nothing pending: event 11", 0, (b.read(kIrqPending) >> kIrqDrop) & 1);

    b.start_loop();
    b.run_ns(3000);
    const int64_t reached = b.current_block();
    b.stage_random_set(3);
    check.compare(0, 0, "set ahead", kAccepted, b.commit(int(b.earliest() + 2)));
    b.stage_random_set(5);
    check.compare(0, 0, "second set ahead", kAccepted, b.commit(int(b.earliest() + 3)));
    const int before = b.queue().size();
    b.stop_loop();
    b.run_ns(2000);
    queue = b.read(kQueue);
    check.compare(0, reached, "sets left after the stop", before - 2, int(queue & 7));
    check.compare(0, reached, "QUEUE bit 17 after the stop", 1, (queue >> 17) & 1);
    check.compare(0, reached, "QUEUE bit 16 after the stop", 0, (queue >> 16) & 1);
    check.compare(0, reached, "event 11", 1, (b.read(kIrqPending) >> kIrqDrop) & 1);
    b.start_loop();
    b.run_ns(8000);
    check.compare(0, reached, "no restart before a commit", 0, b.running());
    b.stage_random_set(4);
    check.compare(0, reached, "commit after the stop", kAccepted, b.commit(int(b.earliest())));
    b.run_ns(2000);
    queue = b.read(kQueue);
    check.compare(0, reached, "QUEUE bit 17 after the commit", 0, (queue >> 17) & 1);
    check.compare(0, reached, "restart after the commit", 1, b.running());
    while (b.queue().size() > 1 || b.queue().tag(0) > b.current_block())
        b.run_ns(2000);
    b.stop_loop();
    b.run_ns(2000);
}

// Loop stops as the interface chapter's table of meeting requests has them:
// a refused commit keeps bit 17, one for a block after the start block is
// refused and raises event 11 again, one for the start block clears bit 17
// and applies from the restart, and a commit judged in the cycle of the stop
// is dropped with the others. Event 11 reaches irq.
void test_stop_rules(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    constexpr int kDropped = 17, kCovers = 16;
    auto queue_bit = [&](int bit) { return int((b.read(kQueue) >> bit) & 1); };

    b.set_block_cycles(3000);
    b.set_lag(3500);
    if (b.queue().dropped()) {
        b.stage_random_set(2);
        check.compare(0, 0, "commit before the stop rules", kAccepted, b.commit(int(b.earliest())));
    }
    b.start_loop();
    while (!b.running() || b.queue().size() > 1 || b.queue().tag(0) > b.current_block())
        b.run_ns(2000);
    b.run_ns(1000);
    const int in_use = top.tentative_mode;
    const int64_t stopped_in = b.current_block();

    // a 2048-QAM set ahead, dropped by the stop
    b.write(kIrqPending, 0xFFF);
    b.write(kIrqEnable, 1u << kIrqDrop);
    b.stage_random_set(7);
    check.compare(0, 0, "mode 7 set ahead", kAccepted, b.commit(int(b.earliest() + 1)));
    check.compare(0, 0, "irq before the stop", 0, top.irq);
    b.stop_loop();
    b.run_ns(2000);
    check.compare(0, stopped_in, "stop: sets held", 1, int(b.read(kQueue) & 7));
    check.compare(0, stopped_in, "stop: QUEUE bit 17", 1, queue_bit(kDropped));
    check.compare(0, stopped_in, "stop: QUEUE bit 16", 0, queue_bit(kCovers));
    check.compare(0, stopped_in, "stop: event 11", 1, (b.read(kIrqPending) >> kIrqDrop) & 1);
    check.compare(0, stopped_in, "stop: irq", 1, top.irq);
    b.write(kIrqPending, 1u << kIrqDrop);
    b.run_ns(1000);
    check.compare(0, stopped_in, "stop: irq cleared", 0, top.irq);

    // refused commits leave bit 17 set and the loop stopped
    b.start_loop();
    b.write(kMode, 0);
    check.compare(0, 0, "mode 0 after the stop", kInvalid, b.commit(int(b.earliest() + 1)));
    check.compare(0, 0, "mode 0 after the stop: QUEUE bit 17", 1, queue_bit(kDropped));
    b.stage_random_set(5);
    check.compare(0, 0, "late tag after the stop", kLate, b.commit(int(b.earliest() - 1)));
    check.compare(0, 0, "late tag after the stop: QUEUE bit 17", 1, queue_bit(kDropped));
    b.run_ns(5000);
    check.compare(0, 0, "no restart after refused commits", 0, b.running());

    // A set for the block after the start block is refused too, and raises
    // event 11 again with bit 17 already set. The same set committed for the
    // start block clears bit 17 and applies from the restart.
    const int64_t start_block = b.earliest();
    const int later_mode = in_use == 7 ? 6 : 7;
    b.stage_random_set(later_mode);
    check.compare(0, start_block + 1, "set after the start block", kLate, b.commit(int(start_block + 1)));
    check.compare(0, 0, "set after the start block: QUEUE bit 17", 1, queue_bit(kDropped));
    check.compare(0, 0, "set after the start block: event 11", 1, (b.read(kIrqPending) >> kIrqDrop) & 1);
    check.compare(0, 0, "set after the start block: irq", 1, top.irq);
    check.compare(0, 0, "set after the start block: sets held", 1, int(b.read(kQueue) & 7));
    b.write(kIrqPending, 1u << kIrqDrop);
    b.run_ns(5000);
    check.compare(0, 0, "no restart after the set after the start block", 0, b.running());
    check.compare(0, start_block, "same set for the start block", kAccepted, b.commit(int(start_block)));
    check.compare(0, 0, "accepted commit: QUEUE bit 17", 0, queue_bit(kDropped));
    for (int step = 0; step < 20 && !b.running(); ++step)
        b.run_ns(500);
    b.run_ns(200);
    check.compare(0, start_block, "restart block", start_block, b.current_block());
    check.compare(0, start_block, "new set applies from the restart", later_mode, top.tentative_mode);

    // a commit judged in the cycle in which the loop stops is dropped too
    while (b.queue().size() > 1 || b.queue().tag(0) > b.current_block())
        b.run_ns(2000);
    b.write(kIrqPending, 0xFFF);
    b.stage_random_set(7);
    b.stop_on_commit();
    check.compare(0, 0, "commit in the stop cycle", kAccepted, b.commit(int(b.earliest() + 1)));
    check.compare(0, 0, "commit in the stop cycle: loop stopped", 0, b.running());
    check.compare(0, 0, "commit in the stop cycle: sets held", 1, int(b.read(kQueue) & 7));
    check.compare(0, 0, "commit in the stop cycle: QUEUE bit 17", 1, queue_bit(kDropped));
    check.compare(0, 0, "commit in the stop cycle: event 11", 1, (b.read(kIrqPending) >> kIrqDrop) & 1);

    b.stage_random_set(3);
    check.compare(0, 0, "commit for the start block", kAccepted, b.commit(int(b.earliest())));
    check.compare(0, 0, "commit for the start block: QUEUE bit 17", 0, queue_bit(kDropped));
    b.start_loop();
    b.run_ns(3000);
    check.compare(0, 0, "restart with the new set", 1, b.running());
    b.stop_loop();
    b.run_ns(2000);
    b.write(kIrqEnable, 0);
    b.write(kIrqPending, 0xFFF);
}

// The loop stops with three sets reached, and the set for the start block
// fills the queue, so a later tag reads busy. Committed again, more often
// than there are free rows, it takes the start set's place each time, also
// with four sets held. Both paths use the last one from the restart.
void test_start_set_again(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    constexpr int kDropped = 17, kCovers = 16;

    // final path 2.5 blocks behind, so the stop keeps three reached sets
    b.set_block_cycles(16384);
    b.set_lag(40960);
    if (b.queue().dropped()) {
        b.stage_random_set(2);
        check.compare(0, 0, "commit before the start set again", kAccepted, b.commit(int(b.earliest())));
    }
    b.start_loop();
    while (!b.running() || b.queue().size() > 1 || b.queue().tag(0) > b.current_block())
        b.run_ns(2000);

    const int64_t first = b.earliest() + 1;
    for (int n = 0; n < 3; ++n) {
        b.stage_random_set(int(b.random().range(1, 6)));
        check.compare(0, first + n, "set ahead of the stop", kAccepted, b.commit(int(first + n)));
    }
    while (b.current_block() < first + 2 || b.queue().size() > 3)
        b.run_ns(2000);
    b.stop_loop();
    b.run_ns(2000);
    uint32_t queue = b.read(kQueue);
    check.compare(0, first + 2, "sets kept at the stop", 3, int(queue & 7));
    check.compare(0, first + 2, "sets kept at the stop: QUEUE bit 17", 0, (queue >> kDropped) & 1);

    const int64_t start_block = b.earliest();
    b.stage_random_set(2);
    check.compare(0, start_block, "start set", kAccepted, b.commit(int(start_block)));
    check.compare(0, start_block, "start set: sets held", 4, int(b.read(kQueue) & 7));
    b.stage_random_set(3);
    check.compare(0, start_block + 1, "later set with four held", kBusy, b.commit(int(start_block + 1)));

    // The final path still opens the blocks reached, so sets retire meanwhile.
    int mode = 0, full = 0;
    for (int n = 0; n < 6; ++n) {
        mode = n == 5 ? 7 : 2 + n;
        b.stage_random_set(mode);
        const int held = int(b.read(kQueue) & 7);
        full += held == 4;
        check.compare(0, start_block, "start set again", kAccepted, b.commit(int(start_block)));
        queue = b.read(kQueue);
        check.compare(0, start_block, "start set again: no set added", 1, int(queue & 7) <= held);
        check.compare(0, start_block, "start set again: QUEUE bit 16", 1, (queue >> kCovers) & 1);
        check.compare(0, start_block, "start set again: QUEUE bit 17", 0, (queue >> kDropped) & 1);
        check.compare(0, start_block, "start set again: tentative mode", mode, top.tentative_mode);
    }
    check.compare(0, start_block, "start set again with four held", 1, full >= 2);

    b.start_loop();
    for (int step = 0; step < 20 && !b.running(); ++step)
        b.run_ns(500);
    b.run_ns(200);
    check.compare(0, start_block, "restart after the start set again", start_block, b.current_block());
    check.compare(0, start_block, "restart in the last start set", mode, top.tentative_mode);
    bool final_path = false;
    for (int step = 0; step < 2000 && !final_path; ++step) {
        b.run_ns(500);
        final_path = top.final_mode == mode;
    }
    check.compare(0, start_block, "final path in the last start set", 1, final_path);
    b.stop_loop();
    b.run_ns(2000);
}

// The link is lost while the controller writes a set for a later block, and
// the stop finds nothing to drop. The COMMIT word arrives after the stop and
// is refused like a dropped set, and the same set committed again for the
// start block with the COMMIT word alone is accepted and used at the restart.
void test_commit_after_stop(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    constexpr int kDropped = 17, kCovers = 16;
    auto queue_bit = [&](int bit) { return int((b.read(kQueue) >> bit) & 1); };

    b.set_block_cycles(3000);
    b.set_lag(3500);
    if (b.queue().dropped()) {
        b.stage_random_set(2);
        check.compare(0, 0, "commit before the stop", kAccepted, b.commit(int(b.earliest())));
    }
    b.start_loop();
    while (!b.running() || b.queue().size() > 1 || b.queue().tag(0) > b.current_block())
        b.run_ns(2000);
    b.run_ns(1000);
    const int in_use = top.tentative_mode;
    const int new_mode = in_use == 5 ? 6 : 5;
    const int64_t tag = b.earliest() + 3;

    // the set is written, then the link is lost before its COMMIT word
    b.write(kIrqPending, 0xFFF);
    b.write(kIrqEnable, 1u << kIrqDrop);
    b.stage_random_set(new_mode);
    b.stop_loop();
    b.run_ns(2000);
    const int64_t start_block = b.earliest();
    check.compare(0, start_block, "stop with nothing pending: QUEUE bit 17", 0, queue_bit(kDropped));
    check.compare(0, start_block, "stop with nothing pending: QUEUE bit 16", 1, queue_bit(kCovers));
    check.compare(0, start_block, "stop with nothing pending: event 11", 0, (b.read(kIrqPending) >> kIrqDrop) & 1);

    check.compare(0, tag, "COMMIT after the stop for a later block", kLate, b.commit(int(tag)));
    check.compare(0, tag, "COMMIT after the stop: QUEUE bit 17", 1, queue_bit(kDropped));
    check.compare(0, tag, "COMMIT after the stop: QUEUE bit 16", 0, queue_bit(kCovers));
    check.compare(0, tag, "COMMIT after the stop: sets held", 1, int(b.read(kQueue) & 7));
    check.compare(0, tag, "COMMIT after the stop: event 11", 1, (b.read(kIrqPending) >> kIrqDrop) & 1);
    check.compare(0, tag, "COMMIT after the stop: irq", 1, top.irq);
    b.write(kIrqPending, 1u << kIrqDrop);
    b.start_loop();
    b.run_ns(8000);
    check.compare(0, tag, "no restart with the refused set", 0, b.running());

    check.compare(0, start_block, "COMMIT again for the start block", kAccepted, b.commit(int(start_block)));
    check.compare(0, start_block, "COMMIT again: QUEUE bit 17", 0, queue_bit(kDropped));
    check.compare(0, start_block, "COMMIT again: no event 11", 0, (b.read(kIrqPending) >> kIrqDrop) & 1);
    for (int step = 0; step < 20 && !b.running(); ++step)
        b.run_ns(500);
    b.run_ns(200);
    check.compare(0, start_block, "restart block after the new commit", start_block, b.current_block());
    check.compare(0, start_block, "new mode from the restart", new_mode, top.tentative_mode);
    b.stop_loop();
    b.run_ns(2000);
    b.write(kIrqEnable, 0);
    b.write(kIrqPending, 0xFFF);
}

// From power-up with the loop stopped, the controller commits the start
// block, then a later block (late, bit 17 and event 11), then the start block
// that QUEUE bits 15:8 give. That last commit is accepted and clears bit 17,
// so the loop can start. After a datapath reset, a second commit for the
// start block replaces the first set, and the loop starts with it.
void test_stopped_recommit(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    constexpr int kDropped = 17, kCovers = 16;

    // recommit after a refused later block
    b.write(kIrqPending, 0xFFF);
    b.stage_random_set(2, true);
    uint32_t queue = b.read(kQueue);
    const int earliest = int((queue >> 8) & 0xFF);
    check.compare(0, earliest, "stopped: QUEUE bit 17 at power-up", 0, (queue >> kDropped) & 1);
    check.compare(0, earliest, "stopped: first commit for the start block", kAccepted, b.commit(earliest));
    check.compare(0, earliest + 1, "stopped: commit for the block after the start block", kLate,
                  b.commit(earliest + 1));
    queue = b.read(kQueue);
    check.compare(0, earliest + 1, "stopped: QUEUE bit 17 after the later block", 1, (queue >> kDropped) & 1);
    check.compare(0, earliest + 1, "stopped: event 11 after the later block", 1,
                  (b.read(kIrqPending) >> kIrqDrop) & 1);
    const int restart_tag = int((queue >> 8) & 0xFF);
    check.compare(0, restart_tag, "stopped: start block unchanged", earliest, restart_tag);
    check.compare(0, restart_tag, "stopped: recommit for the start block", kAccepted, b.commit(restart_tag));
    queue = b.read(kQueue);
    check.compare(0, restart_tag, "stopped: QUEUE bit 17 after the recommit", 0, (queue >> kDropped) & 1);
    check.compare(0, restart_tag, "stopped: QUEUE bit 16 after the recommit", 1, (queue >> kCovers) & 1);
    check.compare(0, restart_tag, "stopped: sets held after the recommit", 1, int(queue & 7));
    b.run_ns(1000);
    check.compare(0, restart_tag, "stopped: start ready after the recommit", 1, top.start_ready);
    b.start_loop();
    for (int step = 0; step < 20 && !b.running(); ++step)
        b.run_ns(500);
    check.compare(0, restart_tag, "stopped: loop started after the recommit", 1, b.running());
    b.run_ns(200);
    check.compare(0, restart_tag, "stopped: mode at the start", 2, top.tentative_mode);
    b.stop_loop();
    b.run_ns(2000);

    // a second set for the start block replaces the first
    b.assert_dp_reset();
    b.run_ns(500);
    b.release_dp_reset();
    b.run_ns(3000);
    b.stage_random_set(2, true);
    const int start_block = int((b.read(kQueue) >> 8) & 0xFF);
    check.compare(0, start_block, "replace: first set for the start block", kAccepted, b.commit(start_block));
    b.stage_random_set(4, true);
    const std::vector<uint32_t> second_w = b.staged_w();
    check.compare(0, start_block, "replace: second set for the start block", kAccepted, b.commit(start_block));
    queue = b.read(kQueue);
    check.compare(0, start_block, "replace: sets held", 1, int(queue & 7));
    check.compare(0, start_block, "replace: QUEUE bit 17", 0, (queue >> kDropped) & 1);
    check.compare(0, start_block, "replace: QUEUE bit 16", 1, (queue >> kCovers) & 1);
    b.start_loop();
    for (int step = 0; step < 20 && !b.running(); ++step)
        b.run_ns(500);
    check.compare(0, start_block, "replace: loop started", 1, b.running());
    b.run_ns(200);
    check.compare(0, start_block, "replace: mode of the second set at the start", 4, top.tentative_mode);
    for (size_t word = 0; word < second_w.size(); ++word) {
        const int bits = 544 - int(word) * 32;
        const uint32_t mask = bits >= 32 ? 0xFFFFFFFFu : (1u << bits) - 1;
        check.compare(0, start_block, "replace: W of the second set at the start", second_w[word] & mask,
                      top.tentative_coef[word] & mask);
    }
    b.stop_loop();
    b.run_ns(2000);
}

// A receive outage: reads and a W write with its commit complete in bounded
// time, and the new set takes the block in which the loop restarts.
void test_outage(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    b.set_block_cycles(300);
    b.set_lag(375);
    b.start_loop();
    while (b.queue().size() > 1 || b.queue().tag(0) > b.current_block())
        b.run_ns(2000);
    b.stop_loop();
    top.rx_a_clock_active = 0;
    top.rx_a_aligned = 0;
    top.rx_a_lanes_aligned = 0;
    top.acq_paired = 0;
    top.loop_running = 0;
    b.run_ns(2000);

    const uint64_t start = b.now();
    const std::vector<uint32_t> status = b.read(kLinkA, 6);
    check.compare(0, 0, "link A down in the snapshot", 0, status[0] & 3);
    b.stage_random_set(3, true);
    const int64_t tag = int64_t((b.read(kQueue) >> 8) & 0xFF);
    check.compare(0, 0, "QUEUE earliest", b.earliest() & 0xFF, tag);
    check.compare(0, 0, "commit during the outage", kAccepted, b.commit(int(tag)));
    // seven frames of 1488 SCLK periods with 0.5 us around each, so only
    // 2 us are left for anything that waits
    const double taken = double(b.now() - start) / 1e6;
    const double bound = 1488.0 * double(b.sclk_ps()) / 1e6 + 7 * 0.5 + 2.0;
    std::printf("outage: status read, whole W written and committed in %.1f us (bound %.1f us)\n", taken, bound);
    if (taken > bound)
        check.error(0, 0, "outage accesses took too long");

    top.rx_a_clock_active = 1;
    top.rx_a_aligned = 1;
    top.acq_paired = 1;
    top.loop_running = 1;
    b.start_loop();
    b.run_ns(3000);
    check.compare(0, 0, "restart block takes the new set", tag, b.current_block() & 0xFF);
    b.run_ns(12000);
    b.stop_loop();
}

// dp reset in mid-traffic, at every point of a commit, and then a commit
// whose write lands at each bus cycle around the end of the reset. Nothing
// committed before a reset comes back after it.
void test_dp_reset(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    b.set_block_cycles(300);
    int outcomes[8] = {};

    // reset asserted from the last bit of the COMMIT word on
    for (int shift = 0; shift < 20; ++shift) {
        if (!b.running())
            b.start_loop();
        b.stage_random_set(4);
        b.run_ns(2000);
        const uint64_t last_rise = b.now() + 100000 + 39 * b.sclk_ps() + b.sclk_ps() / 2;
        b.schedule_dp_assert(last_rise + uint64_t(shift) * 25000);
        // a stopped loop takes a set for its start block alone
        b.write(kCommit, uint32_t(b.running() ? b.earliest() + 1 : b.earliest()));
        b.run_ns(1000);
        const uint32_t value = b.read(kCommit);
        const int result = int((value >> 8) & 7);
        check.compare(0, shift, "commit cut by a reset finished", 0, (value >> 15) & 1);
        if (result != kInReset && result != kAccepted)
            check.error(0, result, "commit cut by a dp reset");
        ++outcomes[result & 7];
        check.compare(0, shift, "BUS_STATUS dp in reset", 1, b.read(kBusStatus) & 1);
        b.pending_commits_.clear();
        b.release_dp_reset();
        b.run_ns(3000);
        check.compare(0, shift, "no phantom commit after the reset", 0, top.probe_entries);
    }
    std::printf("dp reset during a commit: %d in reset, %d accepted before it\n", outcomes[kInReset],
                outcomes[kAccepted]);

    // release swept across the COMMIT write
    b.stage_random_set(2);
    int in_reset = 0, accepted = 0;
    for (int shift = 0; shift < 24; ++shift) {
        b.assert_dp_reset();
        b.run_ns(500);
        const uint64_t last_rise = b.now() + 100000 + 39 * b.sclk_ps() + b.sclk_ps() / 2;
        b.schedule_dp_release(last_rise + uint64_t(shift) * 10000);
        b.write(kCommit, 0);
        b.run_ns(1000);
        const uint32_t value = b.read(kCommit);
        const int result = int((value >> 8) & 7);
        check.compare(0, shift, "commit at the release finished", 0, (value >> 15) & 1);
        if (result == kInReset) {
            ++in_reset;
            check.compare(0, shift, "nothing queued after an in-reset commit", 0, top.probe_entries);
        } else if (result == kAccepted) {
            ++accepted;
            check.compare(0, shift, "commit after the reset queued", 1, top.probe_entries);
        } else {
            check.error(0, result, "commit at the reset release");
        }
        b.pending_commits_.clear();
        b.run_ns(3000);
        check.compare(0, shift, "no phantom commit", result == kAccepted ? 1 : 0, top.probe_entries);
    }
    std::printf("dp reset release: %d commits in reset, %d accepted\n", in_reset, accepted);
    check.compare(0, 0, "both outcomes seen at the release", 1, in_reset > 0 && accepted > 0);
    check.compare(0, 0, "SNAPSHOT dp valid again", 1, b.read(kSnapshot) & 1);
}

// tx reset: the snapshot flags it, the control comes back after release,
// and a status read in the first cycle after release completes
void test_tx_reset(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    b.write(kIrqPending, 0x7FF);
    b.write(kIrqEnable, 1u << kIrqReset);
    b.write(kControl, 0x130);
    b.run_ns(1000);
    check.compare(0, 0, "transmit idle", 1, top.tx_idle);
    top.tx_reset = 1;
    b.run_ns(1500);
    check.compare(0, 0, "tx control reset", 0, top.tx_idle);
    check.compare(0, 0, "SNAPSHOT tx invalid", 1, b.read(kSnapshot) & 3);
    check.compare(0, 0, "irq on the tx reset", 1, top.irq);
    b.release_tx_reset();
    const std::vector<uint32_t> words = b.read(kLinkA, 9);
    check.compare(0, 0, "read at the tx release", 9, words.size());
    b.run_ns(1000);
    check.compare(0, 0, "tx control restored", 1, top.tx_idle);
    check.compare(0, 0, "SNAPSHOT tx valid", 3, b.read(kSnapshot) & 3);
    b.write(kControl, 0x30);
    b.write(kIrqEnable, 0);
}

// Datapath and transmit resets, each held over many snapshots, with the
// status of the domain non-zero before the reset and zero after it, as a
// real reset leaves it. The refused snapshots raise event 10 alone, the
// first snapshot after the reset raises nothing, and a later change does.
void test_reset_events(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    constexpr uint32_t kAll = 0x7FF;
    constexpr uint32_t kCompared = 0x2FF;
    constexpr uint32_t kResetEvent = 1u << kIrqReset;
    auto pending = [&] { return b.read(kIrqPending) & kAll; };
    auto snapshots = [&] { return (b.read(kSnapshot) >> 8) & 0xFF; };

    auto datapath_status = [&](bool on) {
        top.rx_a_clock_active = on;
        top.rx_a_aligned = on;
        top.rx_a_lanes_aligned = on ? 0xFF : 0;
        top.rx_a_restarts = on ? 0x11 : 0;
        top.rx_a_alignment_losses = on ? 0x12 : 0;
        top.rx_a_overflows = on ? 0x13 : 0;
        top.rx_a_lane_errors = on ? 0x0102030405060708u : 0;
        top.rx_b_clock_active = on;
        top.rx_b_aligned = on;
        top.rx_b_lanes_aligned = on ? 0xFF : 0;
        top.rx_b_restarts = on ? 0x14 : 0;
        top.rx_b_alignment_losses = on ? 0x15 : 0;
        top.rx_b_overflows = on ? 0x16 : 0;
        top.rx_b_lane_errors = on ? 0x1112131415161718u : 0;
        top.acq_paired = on;
        top.acq_locked = on;
        top.loop_running = on;
        top.acq_faults = on ? 0x21 : 0;
        top.acq_resyncs = on ? 0x22 : 0;
        top.output_dropped = on ? 0x23 : 0;
    };

    // One domain: reset with its status zeroed, held, released, then a real
    // change whose events are `expected`. Returns the snapshots refused.
    auto run_reset = [&](const std::string& domain, int valid_bit, const std::function<void()>& assert_reset,
                         const std::function<void()>& release_reset, const std::function<void()>& change,
                         uint32_t expected) {
        b.write(kIrqPending, kAll);
        check.compare(0, 0, domain + ": IRQ_PENDING clear before the reset", 0, pending());
        b.write(kIrqEnable, kAll);
        const uint32_t first = snapshots();
        assert_reset();

        // held
        b.run_ns(3000);
        uint32_t value = pending();
        check.compare(0, 0, domain + ": event 10 in the reset", 1, (value >> kIrqReset) & 1);
        check.compare(0, 0, domain + ": no compared event in the reset", 0, value & kCompared);
        check.compare(0, 0, domain + ": irq in the reset", 1, top.irq);
        check.compare(0, 0, domain + ": SNAPSHOT status invalid", 0, (b.read(kSnapshot) >> valid_bit) & 1);
        b.write(kIrqPending, kAll & ~kResetEvent);
        b.run_ns(3000);
        check.compare(0, 0, domain + ": other bits cleared, event 10 kept", kResetEvent, pending());
        const uint32_t refused = (snapshots() - first) & 0xFF;
        check.compare(0, int64_t(refused), domain + ": reset held over ten snapshots", 1, refused >= 10);

        // released, status still zero
        release_reset();
        b.run_ns(3000);
        value = pending();
        check.compare(0, 0, domain + ": no compared event after the reset", 0, value & kCompared);
        check.compare(0, 0, domain + ": SNAPSHOT status valid again", 1, (b.read(kSnapshot) >> valid_bit) & 1);
        b.write(kIrqPending, kResetEvent);
        check.compare(0, 0, domain + ": IRQ_PENDING cleared after the reset", 0, pending());
        b.run_ns(2000);
        check.compare(0, 0, domain + ": irq off after the clear", 0, top.irq);
        check.compare(0, 0, domain + ": nothing raised after the clear", 0, pending());

        // a real change
        change();
        b.run_ns(1500);
        check.compare(0, 0, domain + ": events of a change after the reset", expected, pending());
        check.compare(0, 0, domain + ": irq on the change", 1, top.irq);
        b.write(kIrqPending, kAll);
        check.compare(0, 0, domain + ": IRQ_PENDING cleared at the end", 0, pending());
        b.write(kIrqEnable, 0);
        return refused;
    };

    // Datapath: non-zero counters, a held report and a full queue. A stopped
    // loop takes a set for its start block alone, so the queue is filled
    // while the loop runs in one long block.
    b.stop_loop();
    b.run_ns(2000);
    b.set_block_cycles(1000000);
    b.set_lag(1200000);
    if (b.queue().size() == 0 || b.queue().dropped()) {
        b.write(kMode, uint32_t(b.random().range(1, 6)));
        check.compare(0, 0, "set for the start block", kAccepted, b.commit(int(b.earliest())));
    }
    b.start_loop();
    for (int step = 0; step < 20 && !b.running(); ++step)
        b.run_ns(500);
    check.compare(0, 0, "loop running to fill the queue", 1, b.running());
    for (int tries = 0; tries < 8 && b.queue().size() < 4; ++tries) {
        const int size = b.queue().size();
        const int64_t tag = size ? std::max(b.earliest(), b.queue().tag(size - 1) + 1) : b.earliest();
        b.write(kMode, uint32_t(b.random().range(1, 6)));
        check.compare(0, tag, "set for a full queue", kAccepted, b.commit(int(tag)));
    }
    datapath_status(true);
    b.pulse_loads_ = 2;
    b.pulse_invalid_ = 3;
    std::array<uint32_t, 34> report{};
    for (int n = 0; n < 34; ++n)
        report[size_t(n)] = uint32_t(b.random().word());
    b.send_report(report);
    b.run_ns(2000);
    const std::vector<uint32_t> status = b.read(kLinkA, 17);
    check.compare(0, 0, "before the reset: LINK_A", 0xFF03, status[0]);
    check.compare(0, 0, "before the reset: QUEUE busy", 1, (status[3] >> 3) & 1);
    check.compare(0, 0, "before the reset: reports counted", 1, ((status[4] >> 8) & 0xFF) != 0);
    check.compare(0, 0, "before the reset: COUNTS_A", 0x131211, status[8]);
    check.compare(0, 0, "before the reset: COUNTS_B", 0x161514, status[9]);
    check.compare(0, 0, "before the reset: CHECKS", 0x00220021, status[14]);
    check.compare(0, 0, "before the reset: LOOP_COUNTS", 0x00030002, status[15]);
    check.compare(0, 0, "before the reset: dropped labels", 0x23, status[16] & 0xFF);

    const uint32_t datapath_refused = run_reset(
        "datapath", 0,
        [&] {
            b.assert_dp_reset();
            datapath_status(false);
        },
        [&] { b.release_dp_reset(); },
        [&] {
            top.acq_faults = 1;
            b.pulse_loads_ = 1;
        },
        1u << kIrqCheck | 1u << kIrqLoad);
    b.set_block_cycles(300);
    b.set_lag(375);

    // Both links restart and count it before the first snapshot after a
    // datapath reset. That snapshot is still only the new reference.
    b.write(kIrqPending, kAll);
    b.assert_dp_reset();
    datapath_status(false);
    b.run_ns(2000);
    b.release_dp_reset();
    top.rx_a_clock_active = 1;
    top.rx_a_restarts = 1;
    top.rx_b_clock_active = 1;
    top.rx_b_restarts = 1;
    top.eval();
    b.run_ns(3000);
    const uint32_t restarted = pending();
    check.compare(0, 0, "restart at the release: event 10", 1, (restarted >> kIrqReset) & 1);
    check.compare(0, 0, "restart at the release: no compared event", 0, restarted & kCompared);
    check.compare(0, 0, "restart at the release: COUNTS_A", 1, b.read(kCountsA));
    b.write(kIrqPending, kAll);

    // transmit: a non-zero underflow count
    top.tx_underflows = 0x31;
    b.run_ns(2000);
    check.compare(0, 0, "before the reset: underflows", 0x31, (b.read(kOutput) >> 8) & 0xFF);
    const uint32_t transmit_refused = run_reset(
        "transmit", 1,
        [&] {
            top.tx_reset = 1;
            top.tx_underflows = 0;
            top.eval();
        },
        [&] { b.release_tx_reset(); },
        [&] { top.tx_underflows = 1; },
        1u << kIrqOverflow);

    std::printf("reset events: datapath reset over %u snapshots, transmit reset over %u\n", datapath_refused,
                transmit_refused);
}

// bus reset in mid-frame: the datapath keeps its controls and queue until
// the bus sends again, and a frame opened in the first cycle after the
// release works
void test_bus_reset(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    b.write(kControl, 0x00);
    b.run_ns(1000);
    const int entries = top.probe_entries;
    check.compare(0, 0, "loop enable off", 0, top.loop_enable);
    std::vector<int> bits;
    Bench::push_bits(bits, kScratch, 8);
    Bench::push_bits(bits, 0xDEADBEEF, 32);
    b.spi_frame(bits, [&](size_t n) {
        if (n == 20)
            top.bus_reset = 1;
    });
    b.run_ns(2000);
    check.compare(0, 0, "dp controls kept through the bus reset", 0, top.loop_enable);
    check.compare(0, 0, "queue kept through the bus reset", entries, top.probe_entries);
    b.release_bus_reset();
    b.run_bus_cycles(1);
    check.compare(0, 0, "ID right after the bus reset", 0x504E5431, b.read(kId));
    check.compare(0, 0, "SCRATCH reset", 0, b.read(kScratch));
    b.run_ns(1000);
    check.compare(0, 0, "bus defaults sent again", 1, top.loop_enable);
    check.compare(0, 0, "queue after the bus reset", entries, top.probe_entries);
}

// Bus reset ending while the select is low: the rest of that frame is
// ignored whatever its bits decode as, and the frames after it work, down to
// one whose select falls in the first cycle after the reset. Each tail below
// would write 0x100 to CONTROL or read ID if it were taken as a new frame.
void test_bus_reset_in_frame(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    bool watching = false;
    int watched = 0, driven = 0, writes = 0;
    b.bus_watch = [&] {
        if (!watching)
            return;
        ++watched;
        driven += top.spi_miso_enable;
        writes += top.probe_write;
    };

    // The reset is asserted at the start of bit `assert_bit`, or before the
    // select falls if that is negative, and released at the start of bit
    // `release_bit`, or after the select rises if that is past the end. The
    // release waits for a bus_clk edge at the start of the bit's low phase,
    // so a slave that restarted at the release would take that bit as the
    // first of a command.
    auto frame = [&](const std::vector<int>& bits, int assert_bit, int release_bit) {
        const uint64_t half = b.sclk_ps() / 2;
        auto assert_reset = [&] {
            top.bus_reset = 1;
            top.eval();
            watching = true;
        };
        watched = driven = writes = 0;
        if (assert_bit < 0) {
            assert_reset();
            b.run_ns(300);
        }
        top.spi_cs_n = 0;
        top.eval();
        b.run_ns(100);
        for (size_t n = 0; n < bits.size(); ++n) {
            if (int(n) == assert_bit)
                assert_reset();
            if (int(n) == release_bit)
                b.release_bus_reset();
            top.spi_mosi = uint8_t(bits[n]);
            top.eval();
            b.run_until(b.now() + half);
            top.spi_sclk = 1;
            top.eval();
            b.run_until(b.now() + half);
            top.spi_sclk = 0;
            top.eval();
        }
        b.run_ns(100);
        top.spi_cs_n = 1;
        top.eval();
        watching = false;
        if (release_bit >= int(bits.size())) {
            b.run_ns(300);
            b.release_bus_reset();
        }
        b.run_ns(400);
    };

    auto command = [](std::vector<int>& bits, int head, int value) {
        bits.resize(size_t(head), 1);
        Bench::push_bits(bits, uint64_t(value), 8);
    };
    auto write_tail = [&](std::vector<int>& bits, int head) {
        command(bits, head, kControl);
        Bench::push_bits(bits, 0x100, 32);
        Bench::push_bits(bits, 0, 8);
    };
    auto read_tail = [&](std::vector<int>& bits, int head) {
        command(bits, head, 0x80 | kId);
        Bench::push_bits(bits, 0, 8 + 64);
    };

    struct Cut {
        const char* name;
        int first;
        int assert_bit;
        int release_bit;
        bool read_tail;
    };
    const Cut cuts[] = {
        {"write cut in its data", kScratch, 52, 60, false},
        {"write cut in its command", kW, 3, 9, false},
        {"write opened during the reset", kScratch, -1, 5, false},
        {"write with a read tail", kScratch, 20, 30, true},
        {"read cut in its data", 0x80 | kId, 36, 44, true},
        {"read cut in its turnaround", 0x80 | kScratch, 10, 14, false},
    };
    int index = 0;
    for (const Cut& cut : cuts) {
        std::vector<int> bits;
        Bench::push_bits(bits, uint64_t(cut.first), 8);
        Bench::push_bits(bits, 0xA5A5A5A5C3C3C3C3u, 64);
        if (cut.read_tail)
            read_tail(bits, cut.release_bit);
        else
            write_tail(bits, cut.release_bit);
        frame(bits, cut.assert_bit, cut.release_bit);

        const std::string name(cut.name);
        check.compare(0, index, name + ": bus cycles watched", 1, watched >= 48 * 5);
        check.compare(0, index, name + ": MISO driven in the frame", 0, driven);
        check.compare(0, index, name + ": register writes in the frame", 0, writes);
        const std::vector<uint32_t> after = b.read(kScratch, 2);
        check.compare(0, index, name + ": SCRATCH after", 0, after[0]);
        check.compare(0, index, name + ": CONTROL after", 0x30, after[1]);
        const uint32_t value = uint32_t(b.random().word());
        b.write(kScratch, value);
        check.compare(0, index, name + ": SCRATCH written after", value, b.read(kScratch));
        check.compare(0, index, name + ": ID read after", 0x504E5431, b.read(kId));
        b.run_ns(1000);
        check.compare(0, index, name + ": loop enable", 1, top.loop_enable);
        check.compare(0, index, name + ": transmit idle", 0, top.tx_idle);
        ++index;
    }

    // a whole frame inside the reset
    std::vector<int> bits;
    Bench::push_bits(bits, kScratch, 8);
    Bench::push_bits(bits, 0x12345678, 32);
    Bench::push_bits(bits, 0x100, 32);
    frame(bits, -1, int(bits.size()));
    check.compare(0, 0, "frame in the reset: bus cycles watched", 1, watched > 72 * 5);
    check.compare(0, 0, "frame in the reset: MISO driven", 0, driven);
    check.compare(0, 0, "frame in the reset: register writes", 0, writes);
    const std::vector<uint32_t> after = b.read(kScratch, 2);
    check.compare(0, 0, "frame in the reset: SCRATCH after", 0, after[0]);
    check.compare(0, 0, "frame in the reset: CONTROL after", 0x30, after[1]);
    b.bus_watch = nullptr;

    // select falling at the start, middle and end of the first cycle
    int first_cycle = 0;
    for (int offset : {0, 9, 19}) {
        top.bus_reset = 1;
        top.eval();
        b.run_ns(300);
        b.release_bus_reset();
        b.run_ns(offset);
        check.compare(0, offset, "read in the first cycle", 0x504E5431, b.read(kId));

        top.bus_reset = 1;
        top.eval();
        b.run_ns(300);
        b.release_bus_reset();
        b.run_ns(offset);
        const uint32_t value = uint32_t(b.random().word());
        b.write(kScratch, value);
        check.compare(0, offset, "write in the first cycle", value, b.read(kScratch));
        first_cycle += 2;
    }
    std::printf("bus reset inside a frame: %d cut frames, one frame inside the reset, %d frames opened in the "
                "first cycle after it\n", index, first_cycle);
}

// Quality report words as the interface chapter lays them out
std::array<uint32_t, kQualityWords> quality_report(bench::Random& random)
{
    std::array<uint32_t, kQualityWords> words{};
    words[0] = uint32_t(random.bits(8)) | uint32_t(random.range(1, 7)) << 8 | uint32_t(random.bits(1)) << 16;
    for (int s = 0; s < 4; ++s) {
        words[size_t(1 + 2 * s)] = uint32_t(random.bits(31));
        words[size_t(2 + 2 * s)] = uint32_t(random.bits(27));
    }
    return words;
}

// The quality report store: zero until held, read back whole through the
// snapshot, event 12 once per report, one report per SPI frame while reports
// complete around the snapshot and during the burst, and emptied by a
// datapath reset, also in the middle of a write.
void test_quality(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    constexpr uint32_t kAll = 0x1FFF;
    const auto pending = [&] { return (b.read(kIrqPending) >> kIrqQuality) & 1; };

    const auto expect_empty = [&](const std::string& when) {
        check.compare(0, 0, when + ": QUALITY", 0, b.read(kQuality));
        const std::vector<uint32_t> words = b.read(kQualityFrame, kQualityWords);
        for (int n = 0; n < kQualityWords; ++n)
            check.compare(0, n, when + ": quality word", 0, words[size_t(n)]);
    };

    const auto expect_report = [&](const std::string& when, const std::array<uint32_t, kQualityWords>& report) {
        const std::vector<uint32_t> words = b.read(kQualityFrame, kQualityWords);
        for (int n = 0; n < kQualityWords; ++n)
            check.compare(0, n, when + ": quality word", report[size_t(n)], words[size_t(n)]);
    };

    // nothing held yet, not even after eight words of a report
    b.write(kIrqPending, kAll);
    b.write(kIrqEnable, 1u << kIrqQuality);
    expect_empty("before any report");
    b.send_quality(quality_report(b.random()), kQualityWords - 1);
    b.run_ns(2000);
    expect_empty("eight words written");
    check.compare(0, 0, "no event 12 for eight words", 0, pending());

    // whole reports, one at a time, each word at its own register
    uint32_t expected_count = 0;
    std::array<uint32_t, kQualityWords> held{};
    for (int r = 0; r < 4; ++r) {
        held = quality_report(b.random());
        b.send_quality(held);
        ++expected_count;
        b.run_ns(2000);
        const std::string name = "report " + std::to_string(r);
        check.compare(0, r, name + ": QUALITY", expected_count << 8 | 1, b.read(kQuality));
        expect_report(name, held);
        check.compare(0, r, name + ": QUALITY_FRAME", held[0], b.read(kQualityFrame));
        for (int s = 0; s < 4; ++s) {
            check.compare(0, s, name + ": QUALITY_DATA", held[size_t(1 + 2 * s)], b.read(kQualityFrame + 1 + 2 * s));
            check.compare(0, s, name + ": QUALITY_KNOWN", held[size_t(2 + 2 * s)], b.read(kQualityFrame + 2 + 2 * s));
        }
        check.compare(0, r, name + ": event 12", 1, pending());
        check.compare(0, r, name + ": irq on event 12", 1, top.irq);
        b.write(kIrqPending, 1u << kIrqQuality);
        b.run_ns(3000);
        check.compare(0, r, name + ": event 12 once", 0, pending());
        check.compare(0, r, name + ": irq off after the clear", 0, top.irq);
    }

    // Two to four reports back to back, written at a point swept from before
    // the snapshot of a read frame to the end of its burst. The burst must
    // hold one report whole, and the next frame the last one. From the third
    // report on, one of them goes to a bank that the burst could be reading.
    using Report = std::array<uint32_t, kQualityWords>;
    int held_whole = 0, earlier_whole = 0, last_whole = 0;
    uint32_t id = 0x100;
    const double burst_ns = double(b.sclk_ps()) / 1e3 * (16 + 32 * kQualityWords);
    const int trials = 120;
    for (int trial = 0; trial < trials; ++trial) {
        std::vector<Report> sent(size_t(2 + trial % 3));
        for (Report& report : sent) {
            ++id;
            for (int n = 0; n < kQualityWords; ++n)
                report[size_t(n)] = id << 12 | uint32_t(n) << 8 | uint32_t(b.random().bits(8));
        }
        // half of the trials around the snapshot and the command byte, half
        // over the burst
        const double sweep = double(trial % (trials / 2)) / double(trials / 2);
        const double at_ns = (trial < trials / 2 ? -1200.0 + 2800.0 * sweep : burst_ns * sweep) +
                             double(b.random().range(0, 20));
        const auto send_all = [&] {
            for (const Report& report : sent)
                b.send_quality(report);
        };
        std::vector<int> bits;
        Bench::push_bits(bits, uint64_t(0x80 | kQualityFrame), 8);
        Bench::push_bits(bits, 0, 8 + 32 * kQualityWords);
        if (at_ns < 0.0) {
            send_all();
            b.run_ns(-at_ns);
        }
        const size_t at_bit =
            at_ns < 0.0 ? bits.size() : std::min(bits.size() - 1, size_t(at_ns * 1e3 / double(b.sclk_ps())));
        const std::vector<int> miso = b.spi_frame(bits, [&](size_t n) {
            if (n == at_bit)
                send_all();
        });
        Report burst{};
        for (int n = 0; n < kQualityWords; ++n)
            burst[size_t(n)] = uint32_t(Bench::take_bits(miso, 16 + 32 * size_t(n), 32));
        const auto match = std::find(sent.begin(), sent.end(), burst);
        if (burst == held)
            ++held_whole;
        else if (match == sent.end())
            check.error(0, trial, "quality burst not one report whole, word 0 " + std::to_string(burst[0]) +
                                      ", word 8 " + std::to_string(burst[8]));
        else if (match + 1 == sent.end())
            ++last_whole;
        else
            ++earlier_whole;
        b.run_ns(1000);
        expected_count += uint32_t(sent.size());
        held = sent.back();
        expect_report("after the burst", held);
    }
    check.compare(0, 0, "QUALITY after the bursts", (expected_count & 0xFF) << 8 | 1, b.read(kQuality));
    std::printf("quality bursts: %d trials, %d read the report held before, %d an earlier new one, %d the last\n",
                trials, held_whole, earlier_whole, last_whole);
    if (held_whole == 0 || last_whole == 0)
        check.error(0, 0, "the bursts never met both the old and a new report");

    // A datapath reset empties the store, with all three banks written
    b.write(kIrqPending, kAll);
    b.assert_dp_reset();
    b.run_ns(3000);
    expect_empty("in the datapath reset");
    b.release_dp_reset();
    b.run_ns(3000);
    expect_empty("after the datapath reset");
    check.compare(0, 0, "no event 12 after the datapath reset", 0, pending());
    held = quality_report(b.random());
    b.send_quality(held);
    b.run_ns(2000);
    check.compare(0, 0, "first report after the reset: QUALITY", 0x0101, b.read(kQuality));
    expect_report("first report after the reset", held);
    check.compare(0, 0, "first report after the reset: event 12", 1, pending());

    // a reset with four words of a report still to come
    b.write(kIrqPending, kAll);
    b.send_quality(quality_report(b.random()));
    while (b.quality_pending() > 4)
        b.run_ns(1);
    b.assert_dp_reset();
    b.run_ns(1000);
    b.release_dp_reset();
    b.run_ns(3000);
    expect_empty("reset during a write");
    check.compare(0, 0, "reset during a write: no event 12", 0, pending());
    held = quality_report(b.random());
    b.send_quality(held);
    b.run_ns(2000);
    check.compare(0, 0, "report after a cut write: QUALITY", 0x0101, b.read(kQuality));
    expect_report("report after a cut write", held);
    std::printf("quality: %u reports counted before the datapath reset\n", expected_count);
    b.write(kIrqEnable, 0);
    b.write(kIrqPending, kAll);
}

// Bus reset while the datapath is held in reset. The bus then does not know
// which rows of the set memory the queue holds until a refusal after its own
// reset shows that the queue was reset, so a commit must still end in reset
// within the usual time, and the first commit after the release is queued.
void test_bus_reset_datapath_held(Bench& b, bench::Checker& check)
{
    auto& top = b.top();
    b.assert_dp_reset();
    b.run_ns(500);
    top.bus_reset = 1;
    top.eval();
    b.run_ns(300);
    b.release_bus_reset();
    b.run_ns(2000);
    check.compare(0, 0, "commit after a bus reset, datapath in reset", kInReset, b.commit(0));
    b.pending_commits_.clear();
    b.release_dp_reset();
    b.run_ns(3000);
    b.stage_random_set(5, true);
    check.compare(0, 0, "first commit after the datapath reset", kAccepted, b.commit(int(b.earliest())));
    b.run_ns(3000);
    check.compare(0, 0, "set queued after the datapath reset", 1, top.probe_entries);
}

}  // namespace

int main(int argc, char** argv)
{
    const bench::Options options(argc, argv);
    bench::Checker check("register bus", options);
    Bench b(options, check);

    if (options.number("restart", 0)) {
        test_stopped_recommit(b, check);
        b.final();
        return check.finish(1, b.commits() > 0 ? 1 : 0);
    }

    test_registers(b, check);
    test_report_consistency(b, check);
    test_queue_sequence(b, check);
    test_cross_mode(b, check);
    test_boundary_coincidence(b, check);
    test_open_after_commit(b, check);
    test_random(b, check, int(options.number("commits", 60)));
    test_stop_drop(b, check);
    test_stop_rules(b, check);
    test_start_set_again(b, check);
    test_commit_after_stop(b, check);
    test_outage(b, check);
    test_tx_reset(b, check);
    test_dp_reset(b, check);
    test_reset_events(b, check);
    test_bus_reset(b, check);
    test_bus_reset_in_frame(b, check);
    test_quality(b, check);
    test_bus_reset_datapath_held(b, check);

    std::printf("register bus: %" PRId64 " commits, %" PRId64 " set comparisons, %.1f us simulated\n", b.commits(),
                b.set_checks(), double(b.now()) / 1e6);
    std::printf("register bus: longest commit %.0f ns after its COMMIT word, over %d commits\n",
                b.longest_commit_ns(), b.timed_commits());
    if (b.timed_commits() < 20)
        check.error(0, 0, "fewer than 20 commits timed");
    b.final();
    return check.finish(1, b.set_checks() > 0 ? 1 : 0);
}
