// Top-level testbench: pnt_top driven at its pins against the model receiver
#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <limits>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"

#include "controller.hpp"
#include "decoder.hpp"
#include "reference.hpp"
#include "stimulus.hpp"

#ifndef TOP_N
#error "the build passes the sizes of pnt_top as TOP_N, TOP_L, TOP_D, TOP_U, TOP_S and TOP_SYNC_DELAY"
#endif

namespace {

using top::kNever;

constexpr double kMicro = 1e6;   // ps per us

// transmit link timing
constexpr double kDataSlot = 16.0 / 15.0 * pnt::kWordBits * 1e12 / pnt::kLaneBitRate;   // ps
constexpr int64_t kUnderflowSlots = 256;
constexpr double kClockGap = 5e3;   // ps without a tx_clk edge, three half periods

// The last bit of a one-word write is sampled 150 ns before the master
// raises the select, and a CONTROL bit reaches its domain within 1 us of the
// write. The pins show the change one slot and the gearbox later.
constexpr double kWordToSelect = 0.15 * kMicro;
constexpr double kTransferBound = 1.0 * kMicro;
constexpr double kPinMargin = 0.2 * kMicro;

// An aimed event needs this many label vectors compared in its phase before it.
constexpr int64_t kCutBefore = 64;

// A label held back across an event comes out at least a few us late, while
// the latency of fresh labels moves by well under 0.5 us.
constexpr double kStaleMargin = 0.5 * kMicro;
// a block with this many wrong labels marked valid is lost, as in the model runs
constexpr int64_t kLostBlock = 50;

constexpr uint32_t kScratchPattern = 0x5A5AC3C3;

// A header sent in the first 32 superframes after the framer leaves reset
// must not set the header-sent flag. At the pins that is a header with fewer
// than 32 good training slots before it.
constexpr int64_t kGuardSuperframes = 32;

// A header formed at offset 64 leaves about 33 data slots ahead of the first
// label at offset 97. One formed at offset 0 would come about 97 ahead.
constexpr int64_t kHeaderAhead = 48;

// A header reaches the pins within this time of the model forming it: the
// output FIFO and the framer's wait for a slot, with a wide margin.
constexpr double kHeaderDue = 20.0 * kMicro;

// symbol error rate allowed on the controller's own W
constexpr double kControllerErrorRate = 1e-2;

// resume after a lost link, from its return to the first valid label
constexpr double kResumeLimit = 2000.0 * kMicro;

// A commit after the dropped-sets event ends within this time of the loop
// stop, with a set write already running (external interface chapter).
constexpr double kRecommitBound = 140.0 * kMicro;

// Lead of the commit tag over the earliest one, in air symbols, taken over
// the frame length (external interface chapter: e + 12,288 / N).
constexpr int64_t kLeadSymbols = 12288;

// A report of the model shows at the pins well within this time, and is
// held there for one frame.
constexpr double kReportShows = 2.0 * kMicro;

// how far the known figure of two neighbouring modes may differ on one channel, dB
constexpr double kModeShortfall = 1.0;

// ------------------------------------------------------------------ case file

struct Phase {
    std::string kind;
    double duration = 0.0;   // ps
    std::map<std::string, std::string> values;
    double start = 0.0;

    double number(const std::string& name, double fallback) const
    {
        const auto found = values.find(name);
        return found == values.end() ? fallback : std::stod(found->second);
    }
    std::string text(const std::string& name, const std::string& fallback) const
    {
        const auto found = values.find(name);
        return found == values.end() ? fallback : found->second;
    }
};

struct Case {
    std::map<std::string, std::string> settings;
    std::vector<Phase> phases;

    double number(const std::string& name, double fallback) const
    {
        const auto found = settings.find(name);
        return found == settings.end() ? fallback : std::stod(found->second);
    }
};

void split_values(std::istringstream& line, std::map<std::string, std::string>& values, const std::string& where)
{
    std::string item;
    while (line >> item) {
        const size_t equals = item.find('=');
        if (equals == std::string::npos)
            throw std::invalid_argument(where + ": expected name=value, got " + item);
        values[item.substr(0, equals)] = item.substr(equals + 1);
    }
}

Case read_case(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        throw std::invalid_argument("cannot open case " + path);
    Case result;
    std::string text;
    int number = 0;
    double time = 0.0;
    static const char* kinds[] = {"start", "steady", "errors", "stall", "reset-dp", "reset-tx",
                                  "reset-rx", "lose", "modes", "reset-board", "idle", "underflow",
                                  "unlock", "slip", "controller", "hit", "ramp", "enable", "reference"};
    while (std::getline(file, text)) {
        ++number;
        const size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.resize(hash);
        std::istringstream line(text);
        std::string word;
        if (!(line >> word))
            continue;
        const std::string where = path + ":" + std::to_string(number);
        if (word == "set") {
            split_values(line, result.settings, where);
            continue;
        }
        bool known = false;
        for (const char* kind : kinds)
            known = known || word == kind;
        if (!known)
            throw std::invalid_argument(where + ": unknown phase " + word);
        Phase phase;
        phase.kind = word;
        double microseconds = 0.0;
        if (!(line >> microseconds) || microseconds <= 0.0)
            throw std::invalid_argument(where + ": phase needs a duration in us");
        phase.duration = microseconds * kMicro;
        split_values(line, phase.values, where);
        phase.start = time;
        time += phase.duration;
        result.phases.push_back(phase);
    }
    if (result.phases.empty() || result.phases.front().kind != "start")
        throw std::invalid_argument(path + ": the first phase must be start");
    return result;
}

// ------------------------------------------------------------------ results

struct PhaseResult {
    int64_t matched = 0;
    int64_t skipped = 0;
    double latency_min = kNever;
    double latency_max = 0.0;
    double event_end = -1.0;       // ps, disturbance over; resume counts from here
    double resumed = -1.0;         // ps, first valid label after event_end
    double first_output = -1.0;
    double last_output = -1.0;
    int64_t headers = 0;
    std::set<int64_t> blocks;      // blocks of the labels compared
    // labels against the far end's symbols, on the controller's W and before it
    int64_t truth_labels = 0;
    int64_t truth_errors = 0;
    int64_t baseline_labels = 0;
    int64_t baseline_errors = 0;
};

class Bench {
public:
    Bench(const Case& test_case, const std::string& name, int64_t plant, int print_limit);
    int run(double limit_ps);

private:
    // pins and time
    void drive_reference_clock(double time);
    void observe(double time);
    void on_dp_edge(double time);
    void on_tx_sample(double time);
    void decode(const std::array<uint8_t, pnt::kLanes>& bits, double time);
    void replay();

    // model and checks
    void new_model();
    void locate_first_pop(double time);
    void take_outputs(double time);
    void compare(const std::array<pnt::DecodedLabel, pnt::kStreams>& rtl, double time);
    void check_overdue(double time, bool final);
    void purge(double time);
    void fail(double time, const std::string& what);

    // headers and the commit table
    void take_headers(int64_t before_slot, double time);
    void on_header(const top::HeaderSlot& header, double time);
    void check_header_frames(double time, bool final);
    void check_label_header(const top::Expected& head, const std::array<pnt::DecodedLabel, pnt::kStreams>& rtl,
                            double time);
    void clear_header_flag(const std::string& reason, bool guard, double since = kNever);
    void reset_decoder();
    int mode_for_block(int generation, int64_t block) const;
    void note_loop_state(bool unpaired = false);
    int far_end_mode() const { return air_->mode_of(std::numeric_limits<int64_t>::max()); }
    const pnt::ParameterSet& far_end_set() const { return sets_[size_t(far_end_mode())]; }
    int64_t frame_of_block(int64_t block, double time);
    double offset_delay(double fraction, double extra) const;

    // controller
    void controller_start(double time);
    void stopped_recommit(double end);
    void commit_set(const pnt::ParameterSet& set, int64_t tag, int expected_result, const std::string& what,
                    bool staged = false, std::function<void(double, bool)> taken = nullptr,
                    std::function<void(double)> finished = nullptr);
    void read_counters(size_t phase);
    void start_phase(size_t index, double time);
    void finish_phase(size_t index, double time);

    // transmit idle, underflows and the bus reset
    using Check = std::function<void(double, uint8_t, const top::SpiMaster::Words&)>;
    void read_check(int address, int count, const std::string& what, Check check);
    void read_output(const std::string& what, std::function<void(double, int, int)> check);
    void write_control(uint32_t value, std::function<void(double)> done = nullptr);
    void transmit_idle(size_t index);
    void output_enable(size_t index);
    void underflows(size_t index, double time);
    void underflow_gap(double time, int64_t idle_slots);
    void starve(int stall, double time);
    void link_pll_unlock(size_t index);
    void board_reset(size_t index, double time, bool aimed);
    void stop_reference(size_t index, double time);
    void inside_bus_reset(double time, const std::string& what);
    void bus_released(double time);
    void valid_slot(double time, int64_t slot);
    void begin_resync(double time, const std::string& what);

    // events aimed into a valid data slot, found at the pins
    struct SlotBit {
        int slot;   // 1 to 15 for data slots, 0 for the training slot
        int bit;    // 1 to 7 in sending order
    };
    SlotBit slot_bit(int64_t index) const;
    void aim_at(size_t index, double time, const std::string& what, std::function<void(double)> action);
    void try_aim(double time);
    void report_cut(double time, int64_t bit_index, uint8_t clock, double into);
    void finish_cut(size_t index, double time);

    // half turn of t0, the controller's W, a loop stop with a queued set
    void half_turn(size_t index, double time);
    void slip_counts();
    void controller_set(size_t index);
    void queued_stop(size_t index, double time);
    void after_stop(size_t index);
    void wait_for_links(size_t index, double since);

    // mode decision from the quality reports
    void decision_start(double time);
    void decision_next(double time);
    void read_quality(double time, int64_t exact);
    void on_quality(double time, const top::SpiMaster::Words& words, int64_t exact);
    void decide(const top::ModeDecision::Outcome& outcome, int block, double time);
    void dropped_event(double time);
    void compare_report(const top::QualityRead& read, const top::SpiMaster::Words& words, double time, bool retry);
    void on_model_report(const pnt::QualityReport& report, double time);
    void mode_landed(int64_t block, int mode, double time, const char* where);
    void audit(const top::QualityRead& read, const top::ModeDecision::Outcome& outcome, double time);
    void step_read(const top::QualityRead& read, int64_t exact, double time);
    void step_figures();
    void lose_pending(double time, size_t change);
    int64_t full_block(int low, int64_t near) const;
    int last_committed_mode() const;

    size_t phase_at(double time) const;

    Case case_;
    std::string name_;
    int64_t plant_;
    int print_limit_;

    pnt::LoopParameters loop_;
    pnt::AcquisitionParameters acquisition_;
    int mode_;
    std::unique_ptr<top::Air> air_;
    std::array<std::unique_ptr<top::ReceiveLink>, 2> links_;
    std::unique_ptr<top::Reference> model_;
    int generation_ = 0;
    std::vector<pnt::ParameterSet> sets_;

    // sets accepted by the model, by model generation, in tag order
    struct Commit {
        int64_t tag;
        int mode;
    };
    std::map<int, std::vector<Commit>> commits_;
    bool model_running_ = false;

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_top> top_;
    top::SpiMaster spi_;
    top::TransmitDecoder decoder_;
    struct Sample {
        std::array<uint8_t, pnt::kLanes> bits{};
        double time = 0.0;
    };
    int64_t decoder_samples_ = 0;   // pushed into decoder_ since it was made
    int64_t decoder_epoch_ = 0;     // decoders made
    static constexpr int64_t kHistory = 8;
    std::array<std::array<uint8_t, pnt::kLanes>, kHistory> history_{};   // last samples, by index
    bool recording_ = false;
    bool replaying_ = false;
    int64_t recording_base_ = 0;
    std::vector<Sample> recorded_;
    std::array<std::vector<double>, pnt::kStreams> decoded_time_;
    std::array<size_t, pnt::kStreams> decoded_read_{};

    // pin state
    double ref_half_ = 0.0;
    double next_ref_ = 0.0;
    uint8_t ref_level_ = 0;
    double next_sample_ = kNever;
    std::deque<double> samples_due_;
    double release_time_ = 1.0 * kMicro;
    double links_start_ = 0.0;
    uint8_t last_tx_clock_ = 0;
    uint8_t last_dp_clock_ = 0;
    uint8_t pre_paired_ = 0;
    uint8_t pre_pop_ = 0;
    uint64_t pre_a_ = 0;
    uint64_t pre_b_ = 0;
    uint64_t dp_cycles_ = 0;

    // pairing
    bool was_paired_ = false;
    bool locate_ = false;
    int64_t index_a_ = 0;
    int64_t index_b_ = 0;
    bool rebuild_on_unpair_ = false;

    // checks
    std::deque<top::Expected> expected_;
    std::deque<top::Expected> expected_headers_;
    int64_t expected_count_ = 0;
    double allowance_ = 0.0;
    double gap_until_ = -1.0;          // training errors allowed
    double purge_at_ = kNever;         // older generations dropped
    int purge_generation_ = -1;
    int64_t mismatches_ = 0;
    int64_t compared_ = 0;
    int64_t matched_ = 0;
    int64_t headers_matched_ = 0;
    int64_t training_errors_seen_ = 0;
    bool stop_ = false;
    std::array<int64_t, 2> overflows_{};
    std::array<int64_t, 2> losses_{};
    bool counters_read_ = false;
    bool progress_ = std::getenv("TOP_PROGRESS") != nullptr;

    // register checks queued and not yet run
    std::multiset<std::string> awaited_;

    // actions at a simulation time
    std::multimap<double, std::function<void(double)>> timers_;

    // transmit idle: no valid slot in [quiet_from_, quiet_to_). After idle
    // or a transmit reset the first label after resync_after_ may skip the
    // labels lost since resync_from_, once.
    double quiet_from_ = kNever;
    double quiet_to_ = kNever;
    bool quiet_failed_ = false;
    bool resync_pending_ = false;
    double resync_after_ = kNever;
    double resync_from_ = kNever;
    std::string resync_what_;
    int64_t resync_headers_ = 0;       // model headers passed over

    // header-sent flag as the decoder keeps it: a valid label needs a
    // header of its own block since the last event that clears the flag
    size_t headers_read_ = 0;
    bool header_flag_ = false;
    bool header_faulted_ = false;
    top::HeaderSlot header_{};
    double header_time_ = -1.0;
    std::string flag_cleared_by_ = "the start";
    bool guard_pending_ = true;
    int previous_header_ = -1;
    bool header_gap_ = true;           // a header may be missing before the next one
    bool run_gap_ = false;             // and before the first one from block run_start_ on
    int64_t run_start_ = 0;
    struct HeaderFrame {
        int generation;
        int64_t block;
        int mode;
        double time;
    };
    std::deque<HeaderFrame> header_frames_;
    int64_t headers_ = 0;
    int64_t header_labels_ = 0;
    int64_t headers_unplaced_ = 0;

    // phases slip, controller and lose with a queued set
    int64_t slip_tag_ = -1;
    int64_t slip_faults_ = 0;
    int64_t slip_loads_ = 0;
    int64_t slip_resyncs_ = 0;
    int64_t slip_checks_ = -1;
    int64_t slip_load_count_ = -1;
    int64_t controller_tag_ = -1;
    int controller_generation_ = -1;
    uint32_t queue_before_ = 0;
    int64_t queued_tag_ = -1;

    // the first label after stale_after_ must be no older than those before
    double stale_after_ = kNever;
    double latency_reference_ = 0.0;

    // phase hit: its air symbol and the wrong labels per block from its frame on
    int64_t hit_air_ = -1;
    int64_t hit_loads_ = 0;
    std::map<int64_t, int64_t> hit_wrong_;
    double last_latency_ = 0.0;

    bool clock_watch_ = false;
    double last_tx_edge_ = -1.0;

    // idle data slots between valid ones, at the pins
    int64_t last_valid_slot_ = -1;
    bool gap_watch_ = false;
    int long_gaps_ = 0;
    size_t underflow_phase_ = 0;
    int underflows_ = 0;   // what OUTPUT bits 15:8 must show, -1 when not known
    int dropped_ = -1;

    // link PLL lock and the bus reset
    double unlocked_at_ = kNever;
    size_t unlock_phase_ = 0;
    bool awaiting_release_ = false;
    uint8_t bus_reset_level_ = 0;
    double bus_reset_rise_ = -1.0;

    // aimed events and the slot they cut
    struct Aim {
        bool armed = false;
        int64_t serial = 0;
        int bit = 6;
        double into = 200.0;        // ps after the rising edge of tx_clk
        int first_slot = 1;
        std::string what;
        std::function<void(double)> action;
    };
    Aim aim_;
    struct Cut {
        bool active = false;
        bool whole = false;         // the slot in flight must arrive whole
        std::string what;
        double time = -1.0;
        int slot = 0;
        int bit = 0;
        int64_t data_slot = -1;     // the decoder's count of the slot in flight
        int64_t epoch = -1;
        bool compared = false;
        bool matched = false;
        int64_t compared_start = 0;
        int64_t compared_cut = -1;
        int64_t compared_stop = -1;
        double stopped = -1.0;
    };
    Cut cut_;
    double reference_stopped_ = -1.0;

    // mode decision: the rule, the changes it asked for and the reports
    std::unique_ptr<top::ModeDecision> decision_;
    bool decision_parked_ = false;     // waiting for a report of the model, no access running
    bool irq_seen_ = false;
    bool irq_handling_ = false;
    double loop_stopped_at_ = -1.0;
    double dp_time_ = 0.0;
    struct ModeChange {
        int generation = 0;
        int from = 0;
        int to = 0;
        int64_t tag = -1;
        int64_t frame = -1;            // air frame of the tag
        double figure = 0.0;           // lowest data figure that asked for it
        double decided = 0.0;
        double committed = -1.0;
        double landed = -1.0;
        bool again = false;            // committed again after a loop stop
        bool dropped = false;
    };
    std::vector<ModeChange> changes_;
    struct ModelReport {
        int generation;
        pnt::QualityReport report;
        double time;
    };
    std::deque<ModelReport> model_reports_;
    int64_t reports_read_ = 0;
    int64_t reports_fresh_ = 0;
    int64_t reports_used_ = 0;
    int64_t reports_compared_ = 0;
    int64_t reports_invalid_ = 0;
    int64_t frames_skipped_ = 0;
    int64_t model_report_count_ = 0;
    double last_recommit_delay_ = -1.0;
    // the rule kept apart from the controller, from the interface chapter's table
    int audit_mode_ = 0;
    int audit_above_ = 0;
    int audit_last_block_ = -1;
    int64_t audited_ = 0;

    // The first report after a step up against one before it, both read at
    // the pins in the frame time in which each is held
    enum class StepStage { off, wait_before, read_before, wait_after, read_after };
    struct StepCheck {
        StepStage stage = StepStage::off;
        size_t change = 0;
        int64_t before = -1;
        top::QualityRead before_read, after_read;
    };
    StepCheck step_;
    double step_due_ = 0.0;
    int64_t step_checks_ = 0;
    int64_t step_gap_ = 1;             // blocks between the two reports read
    double step_bound_ = 0.0;

    // ramp: labels against the far end, reports in a row, loop loads
    bool ramp_active_ = false;
    int64_t ramp_loads_ = 0;
    int64_t ramp_last_block_ = -1;
    std::map<int64_t, int64_t> ramp_wrong_;

    // link loss with a mode change pending
    size_t pending_phase_ = 0;
    bool pending_armed_ = false;
    bool pending_lost_ = false;

    size_t phase_ = 0;
    std::vector<PhaseResult> results_;
};


std::vector<int> parse_list(const std::string& text)
{
    std::vector<int> values;
    std::stringstream stream(text);
    std::string item;
    while (std::getline(stream, item, ','))
        values.push_back(std::stoi(item));
    return values;
}

int link_of(const std::string& text)
{
    if (text == "a")
        return 0;
    if (text == "b")
        return 1;
    throw std::invalid_argument("link must be a or b, got " + text);
}

std::vector<int> links_of(const std::string& text)
{
    if (text == "both")
        return {0, 1};
    return {link_of(text)};
}

Bench::Bench(const Case& test_case, const std::string& name, int64_t plant, int print_limit)
    : case_(test_case), name_(name), plant_(plant), print_limit_(print_limit)
{
    loop_.frame_length = TOP_N;
    loop_.subblock_length = TOP_L;
    loop_.lookahead = TOP_D;
    loop_.update_delay = TOP_U;
    loop_.smooth_allowance = TOP_S;
    loop_.validate();
    acquisition_.frame_length = TOP_N;
    acquisition_.subblock_length = TOP_L;
    acquisition_.sync_delay = TOP_SYNC_DELAY;
    acquisition_.validate();

    // channel and far end
    const uint64_t seed = uint64_t(case_.number("seed", 1));
    mode_ = int(case_.number("mode", 2));
    pnt::ChannelConfig config;
    config.seed = seed;
    config.snr_db = case_.number("snr", 30.0);
    const double wiener = case_.number("wiener", -105.0);
    const std::array<double, pnt::kOscillators> offsets = {12e3, -7e3, 20e3, -15e3};
    for (int k = 0; k < pnt::kOscillators; ++k) {
        config.oscillators[size_t(k)].wiener_db = wiener;
        config.oscillators[size_t(k)].frequency_offset_hz = offsets[size_t(k)];
    }
    const double symbol_ppm = case_.number("symbol.ppm", 20.0);
    air_ = std::make_unique<top::Air>(config, TOP_N, TOP_L, mode_, symbol_ppm,
                                      case_.number("air.start", 2.0) * kMicro, seed);
    air_->at(0);

    // one parameter set per mode, from the channel as the controller knows it
    sets_.resize(pnt::kModeCodes);
    for (int mode = 1; mode < pnt::kModeCodes; ++mode)
        sets_[size_t(mode)] = pnt::genie_parameters(air_->channel(), mode, air_->channel().loop_phases());

    pnt::RandomSource random(seed * 7919 + 3);
    for (int link = 0; link < 2; ++link) {
        const std::string prefix = link == 0 ? "a." : "b.";
        top::LinkSettings settings;
        settings.link = link;
        settings.ppm = case_.number(prefix + "ppm", link == 0 ? 60.0 : -45.0);
        settings.drift = case_.number(prefix + "drift", link == 0 ? 20.0 : -15.0);
        const double spread = case_.number(prefix + "spread", 12.0);   // bits
        for (auto& delay : settings.delay)
            delay = 200.0 + spread * top::kBitPs * random.uniform();
        settings.ready_delay = case_.number(prefix + "skew", link == 0 ? 0.0 : 3.0) * air_->period();
        settings.start = case_.number(prefix + "start", link == 0 ? 20.0 : 23.0) * kMicro;
        links_start_ = std::max(links_start_, settings.start);
        links_[size_t(link)] = std::make_unique<top::ReceiveLink>(*air_, settings, seed * 31 + uint64_t(link));
    }

    // disturbances planned ahead
    std::vector<std::pair<int64_t, double>> profile;
    double snr = config.snr_db;
    for (const Phase& phase : case_.phases) {
        const double at = phase.start + phase.number("at", 5.0) * kMicro;
        if (phase.values.count("aim")) {
            const int bit = int(phase.number("aim", 6));
            const double into = phase.number("into", 200.0);
            const int slot = int(phase.number("slot", 1));
            if (phase.kind != "reset-board" && phase.kind != "unlock")
                throw std::invalid_argument("aim= is for phases reset-board and unlock");
            // bit 1 carries the valid bit itself, so it cannot be known when the bit starts
            if (bit < 2 || bit > pnt::kWordBits || into <= 0.0 || into >= top::kBitPs || slot < 1 ||
                slot >= pnt::kSuperframe)
                throw std::invalid_argument("aim= takes bits 2 to 7, into= 0 to 1667 ps and slot= 1 to 15");
        }
        if (phase.kind == "errors") {
            for (int link : links_of(phase.text("link", "both"))) {
                links_[size_t(link)]->add_errors(phase.start, phase.start + phase.duration,
                                                 int(phase.number("data", 40)), false);
                links_[size_t(link)]->add_errors(phase.start, phase.start + phase.duration,
                                                 int(phase.number("training", 8)), true);
            }
        } else if (phase.kind == "stall") {
            for (int link : links_of(phase.text("link", "both")))
                links_[size_t(link)]->add_stall(at, at + phase.number("symbols", 24) * air_->period());
        } else if (phase.kind == "lose" && phase.values.count("pending")) {
            // the outage starts once the controller has a mode change pending
        } else if (phase.kind == "ramp") {
            // Es/N0 falls to low, rests there and rises to high, each over
            // its own time in us, or stays low when no rise is given
            double point = at;
            auto add = [&](double time, double value) {
                profile.push_back({air_->first_ready_after(time), value});
            };
            add(point, snr);
            snr = phase.number("low", snr);
            point += phase.number("fall", 500.0) * kMicro;
            add(point, snr);
            if (phase.values.count("rise")) {
                point += phase.number("rest", 0.0) * kMicro;
                add(point, snr);
                snr = phase.number("high", config.snr_db);
                point += phase.number("rise", 500.0) * kMicro;
                add(point, snr);
            }
        } else if (phase.kind == "lose") {
            const int link = link_of(phase.text("link", "a"));
            links_[size_t(link)]->add_outage(at, at + phase.number("outage", 50.0) * kMicro,
                                             phase.number("ppm", link == 0 ? -70.0 : 80.0),
                                             phase.number("drift", 0.0));
        } else if ((phase.kind == "idle" || phase.kind == "reset-tx") && phase.values.count("end")) {
            const double frame = double(TOP_N) * air_->period();
            if (phase.number("hold", 0.0) * kMicro < frame)
                throw std::invalid_argument(phase.kind + " with end= must hold for a frame, so that a header falls "
                                                         "inside it");
        } else if (phase.kind == "hit") {
            // a phase hit of one oscillator, or of several given as r0+t0
            const std::string names = phase.text("oscillator", "t0");
            const double turn = phase.number("turn", 90.0);
            const int64_t index = air_->first_ready_after(at);
            for (size_t from = 0; from < names.size();) {
                const size_t plus = std::min(names.find('+', from), names.size());
                const std::string name = names.substr(from, plus - from);
                const int oscillator = name == "r0" ? pnt::receive_0 : name == "r1" ? pnt::receive_1
                                     : name == "t0" ? pnt::transmit_0 : name == "t1" ? pnt::transmit_1 : -1;
                if (oscillator < 0)
                    throw std::invalid_argument("hit oscillator must be r0, r1, t0 or t1");
                air_->schedule_phase_step(index, oscillator, turn);
                from = plus + 1;
            }
        } else if (phase.kind == "underflow") {
            for (int length : parse_list(phase.text("symbols", "600,330")))
                if (double(length) * air_->period() < 300.0 * kDataSlot)
                    throw std::invalid_argument("underflow stalls must starve the transmit link for 300 data slots");
            if (phase.number("spacing", 10.0) < 5.0)
                throw std::invalid_argument("underflow stalls need 5 us of traffic between them");
        }
    }

    if (!profile.empty())
        air_->set_snr_profile(profile);

    ref_half_ = 1e12 / (24e6 * (1.0 + 1e-6 * case_.number("ref.ppm", -30.0))) / 2.0;
    const double slots = 16.0 / 15.0;
    allowance_ = double(loop_.buffer_delay()) * air_->period() * slots * 1.02 + 20.0 * kMicro;
    results_.resize(case_.phases.size());
    new_model();

    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vtb_top>(context_.get(), "top");
}

void Bench::new_model()
{
    model_ = std::make_unique<top::Reference>(loop_, acquisition_, ++generation_);
    was_paired_ = false;
    locate_ = false;
    model_running_ = false;
}

size_t Bench::phase_at(double time) const
{
    size_t index = 0;
    while (index + 1 < case_.phases.size() && case_.phases[index + 1].start <= time)
        ++index;
    return index;
}

void Bench::fail(double time, const std::string& what)
{
    ++mismatches_;
    if (mismatches_ <= print_limit_)
        std::printf("ERROR %s, phase %zu (%s), %.3f us, dp cycle %" PRIu64 ": %s\n", name_.c_str(),
                    phase_at(time), case_.phases[phase_at(time)].kind.c_str(), time / kMicro, dp_cycles_,
                    what.c_str());
    if (mismatches_ >= print_limit_)
        stop_ = true;
}

// ------------------------------------------------------------------ controller

// A staged commit writes only the commit word, so the set staged last is
// committed again under a new tag.
void Bench::commit_set(const pnt::ParameterSet& set, int64_t tag, int expected_result, const std::string& what,
                       bool staged, std::function<void(double, bool)> taken, std::function<void(double)> finished)
{
    auto model_result = std::make_shared<int>(0);
    top::SpiMaster::Words words = top::parameter_words(set, tag);
    const int address = staged ? top::reg::kCommit : top::reg::kW;
    if (staged)
        words = {words.back()};
    spi_.write(address, words,
               [this, set, tag, expected_result, what, model_result, taken](double time, uint8_t,
                                                                            const top::SpiMaster::Words&) {
                   const pnt::CommitResult result = model_->commit(set, tag);
                   *model_result = result == pnt::CommitResult::accepted ? top::reg::kAccepted
                                   : result == pnt::CommitResult::busy   ? top::reg::kBusy
                                                                         : top::reg::kLate;
                   // a second set for the start block of a stopped loop replaces the first
                   if (result == pnt::CommitResult::accepted) {
                       auto& list = commits_[generation_];
                       if (!list.empty() && list.back().tag == tag)
                           list.back().mode = set.mode;
                       else
                           list.push_back({tag, set.mode});
                   }
                   if (expected_result != 0 && *model_result != expected_result)
                       fail(time, what + ": the model gives commit result " + std::to_string(*model_result) +
                                      " where the case needs " + std::to_string(expected_result));
                   if (taken)
                       taken(time, result == pnt::CommitResult::accepted);
               });
    spi_.read(top::reg::kCommit, 1,
              [this, tag, what, model_result, finished, mode = set.mode](double time, uint8_t,
                                                                         const top::SpiMaster::Words& words) {
                  const uint32_t word = words[0];
                  const int result = int((word >> 8) & 7);
                  if ((word >> 15) & 1)
                      fail(time, what + ": commit still running when read back");
                  if (int(word & 0xFF) != int(tag & 0xFF))
                      fail(time, what + ": commit register holds tag " + std::to_string(word & 0xFF));
                  if (result != *model_result)
                      fail(time, what + ": commit result " + std::to_string(result) + ", model " +
                                     std::to_string(*model_result));
                  std::printf("%s: %.3f us, commit of mode %d for block %" PRId64 " gives result %d\n",
                              name_.c_str(), time / kMicro, mode, tag, result);
                  if (finished)
                      finished(time);
              });
}

void Bench::controller_start(double)
{
    spi_.pause(10.0 * kMicro);
    spi_.read(top::reg::kIdentification, 1, [this](double time, uint8_t, const top::SpiMaster::Words& words) {
        if (words[0] != top::reg::kIdentificationValue) {
            char text[64];
            std::snprintf(text, sizeof text, "identification reads 0x%08x", words[0]);
            fail(time, text);
        }
    });
    commit_set(far_end_set(), 0, top::reg::kAccepted, "first parameter set");
}

// From power-up with the loop stopped, a set for the block after the start
// block reads late and sets QUEUE bit 17. The controller commits the set
// again for the block that QUEUE bits 15:8 give, which must be accepted and
// clear bit 17, so that the links pair and the loop runs before `end`.
void Bench::stopped_recommit(double end)
{
    commit_set(far_end_set(), 1, top::reg::kLate, "set for the block after the start block", true);
    read_check(top::reg::kQueue, 1, "queue after the later block",
               [this](double when, uint8_t, const top::SpiMaster::Words& words) {
                   std::printf("%s: %.3f us, QUEUE 0x%08x after the set for the block after the start block\n",
                               name_.c_str(), when / kMicro, words[0]);
                   if (!(words[0] & top::reg::kQueueDropped))
                       fail(when, "QUEUE bit 17 clear after a set for the block after the start block");
                   const int64_t start = int64_t((words[0] >> 8) & 0xFF);
                   commit_set(far_end_set(), start, top::reg::kAccepted, "start block committed again", true);
                   read_check(top::reg::kQueue, 1, "queue after the start block again",
                              [this](double then, uint8_t, const top::SpiMaster::Words& queue) {
                                  std::printf("%s: %.3f us, QUEUE 0x%08x after the start block again\n",
                                              name_.c_str(), then / kMicro, queue[0]);
                                  if (queue[0] & top::reg::kQueueDropped)
                                      fail(then, "QUEUE bit 17 still set after the start block was committed again");
                                  if (!(queue[0] & top::reg::kQueueStartReady))
                                      fail(then, "QUEUE bit 16 clear after the start block was committed again");
                              });
                   spi_.kick(when);
               });
    timers_.emplace(end - 30.0 * kMicro, [this](double at) {
        read_check(top::reg::kLoop, 1, "loop after the start block again",
                   [this](double when, uint8_t, const top::SpiMaster::Words& words) {
                       std::printf("%s: %.3f us, LOOP 0x%08x\n", name_.c_str(), when / kMicro, words[0]);
                       if (!(words[0] & top::reg::kLoopRunning))
                           fail(when, "loop not running after the start block was committed again");
                   });
        spi_.kick(at);
    });
}

void Bench::start_phase(size_t index, double time)
{
    const Phase& phase = case_.phases[index];
    PhaseResult& result = results_[index];
    const double at = phase.start + phase.number("at", 5.0) * kMicro;
    std::printf("%s: %.3f us, phase %zu %s\n", name_.c_str(), time / kMicro, index, phase.kind.c_str());

    auto control = [this](uint32_t value, std::function<void(double)> done = nullptr) {
        spi_.write(top::reg::kControl, {value}, [done](double when, uint8_t, const top::SpiMaster::Words&) {
            if (done)
                done(when);
        });
    };
    const double hold = phase.number("hold", 2.0) * kMicro;

    // Stalls of both links and every outage interrupt the output, so the
    // underflow count is known again only after a transmit reset.
    if (phase.kind == "stall" || phase.kind == "lose" || phase.kind == "reset-rx" || phase.kind == "reset-dp")
        underflows_ = -1;
    if (phase.kind == "reset-board" || phase.kind == "reference")
        underflows_ = 0;
    cut_ = Cut();
    cut_.compared_start = compared_;

    if (phase.kind == "start") {
        result.event_end = links_start_;
        controller_start(time);
        if (phase.number("late", 0.0) != 0.0)
            stopped_recommit(phase.start + phase.duration);
    } else if (phase.kind == "lose" && phase.values.count("pending")) {
        if (!decision_) {
            fail(time, "phase lose with pending= needs the mode decision of a ramp before it");
            return;
        }
        pending_phase_ = index;
        pending_armed_ = true;
    } else if (phase.kind == "lose") {
        result.event_end = at + phase.number("outage", 50.0) * kMicro;
        if (phase.values.count("queue"))
            queued_stop(index, time);
    } else if (phase.kind == "ramp") {
        ramp_active_ = true;
        ramp_loads_ = model_->loads();
        ramp_last_block_ = -1;
        ramp_wrong_.clear();
        decision_start(time);
    } else if (phase.kind == "reset-dp") {
        control(top::reg::kControlDefault | top::reg::kDatapathReset, [this](double when) {
            rebuild_on_unpair_ = true;
            purge_generation_ = generation_;
            purge_at_ = when + 2.0 * kMicro;
        });
        spi_.pause(hold);
        control(top::reg::kControlDefault, [this, &result](double when) {
            result.event_end = when;
            clear_header_flag("the datapath reset", false, when - kWordToSelect);
            previous_header_ = -1;
        });
        // the first access after the reset ends
        spi_.read(top::reg::kBusStatus, 1, [this](double when, uint8_t, const top::SpiMaster::Words& words) {
            if (words[0] & 1)
                fail(when, "datapath still in reset after its release");
        });
        commit_set(far_end_set(), 0, top::reg::kAccepted, "parameter set after the datapath reset");
    } else if (phase.kind == "reset-tx") {
        gap_until_ = time + hold + 40.0 * kMicro;
        last_valid_slot_ = -1;
        underflows_ = -1;
        read_output("transmit underflows before the transmit reset", [this](double when, int count, int) {
            std::printf("%s: %.3f us, %d transmit underflows before the transmit reset\n", name_.c_str(),
                        when / kMicro, count);
        });
        control(top::reg::kControlDefault | top::reg::kTransmitReset, [this](double when) {
            latency_reference_ = last_latency_;
            begin_resync(when - kWordToSelect, "the transmit reset");
        });
        // With end=f the release comes when the final path is at f of its
        // frame, so that the next header may fall inside the guard.
        if (phase.values.count("end")) {
            const double fraction = phase.number("end", 0.5);
            spi_.pause(hold, [this, fraction](double when) {
                timers_.emplace(when + offset_delay(fraction, 0.0), [this](double at) { spi_.release(at); });
            });
            spi_.hold();
        } else {
            spi_.pause(hold);
        }
        control(top::reg::kControlDefault, [this, &result](double when) {
            result.event_end = when;
            stale_after_ = when;
            resync_after_ = when;
            clear_header_flag("the transmit reset", true, when - kWordToSelect);
            std::printf("%s: %.3f us, transmit reset released with the final path at offset %d\n", name_.c_str(),
                        when / kMicro, model_->final_position());
        });
        spi_.read(top::reg::kBusStatus, 1, [this](double when, uint8_t, const top::SpiMaster::Words& words) {
            if (words[0] & 2)
                fail(when, "transmit domain still in reset after its release");
        });
        spi_.pause(5.0 * kMicro);
        read_output("transmit underflows after the transmit reset", [this](double when, int count, int) {
            std::printf("%s: %.3f us, %d transmit underflows after the transmit reset\n", name_.c_str(),
                        when / kMicro, count);
            if (count != 0)
                fail(when, "transmit underflow count " + std::to_string(count) + " after a transmit reset");
            else
                underflows_ = 0;
        });
    } else if (phase.kind == "hit") {
        hit_loads_ = model_->loads();
        hit_air_ = air_->first_ready_after(at);
        hit_wrong_.clear();
    } else if (phase.kind == "idle") {
        transmit_idle(index);
    } else if (phase.kind == "enable") {
        output_enable(index);
    } else if (phase.kind == "underflow") {
        underflows(index, time);
    } else if (phase.kind == "unlock") {
        link_pll_unlock(index);
    } else if (phase.kind == "reset-rx") {
        const int link = link_of(phase.text("link", "a"));
        control(top::reg::kControlDefault | (link == 0 ? top::reg::kRestartA : top::reg::kRestartB));
        spi_.pause(hold);
        control(top::reg::kControlDefault, [&result](double when) { result.event_end = when; });
    } else if (phase.kind == "reset-board") {
        if (phase.values.count("aim"))
            timers_.emplace(at, [this, index](double when) {
                aim_at(index, when, "board reset", [this, index](double cut) { board_reset(index, cut, true); });
            });
        else
            board_reset(index, time, false);
    } else if (phase.kind == "reference") {
        timers_.emplace(at, [this, index](double when) { stop_reference(index, when); });
    } else if (phase.kind == "modes") {
        // three sets for consecutive blocks, then a fourth that must be refused
        if (!model_->running() || model_->last_block() < 0) {
            fail(time, "mode change needs a running loop");
            return;
        }
        const std::vector<int> modes = parse_list(phase.text("sequence", "3,1,2"));
        const int64_t first = model_->block() + int64_t(phase.number("ahead", 30));
        const int64_t first_frame = frame_of_block(first, time);
        if (first_frame < 0)
            return;
        for (size_t k = 0; k < modes.size(); ++k) {
            air_->schedule_mode(first_frame + int64_t(k), modes[k]);
            commit_set(sets_[size_t(modes[k])], first + int64_t(k), top::reg::kAccepted,
                       "mode " + std::to_string(modes[k]));
        }
        // the set in use and three new ones fill the queue
        if (modes.size() >= 3)
            commit_set(sets_[size_t(modes.back())], first + int64_t(modes.size()), top::reg::kBusy,
                       "commit to a full queue", true);
        result.event_end = -1.0;
    } else if (phase.kind == "slip") {
        half_turn(index, time);
    } else if (phase.kind == "controller") {
        controller_set(index);
    }
    spi_.kick(time);
}

// FIFO overflows may only come from a lost link or a reset
void Bench::read_counters(size_t phase)
{
    for (int link = 0; link < 2; ++link)
        spi_.read(link == 0 ? top::reg::kCountsA : top::reg::kCountsB, 1,
                  [this, link, phase](double when, uint8_t, const top::SpiMaster::Words& words) {
                      const int64_t count = (words[0] >> 16) & 0xFF;
                      const int64_t losses = words[0] & 0xFF;
                      const std::string& kind = case_.phases[phase].kind;
                      const Phase& which = case_.phases[phase];
                      if (kind == "reset-rx" && link == link_of(which.text("link", "a")) &&
                          losses == losses_[size_t(link)])
                          fail(when, std::string("the restart bit of phase reset-rx left link ") +
                                         (link == 0 ? "A" : "B") + " running");
                      losses_[size_t(link)] = losses;
                      const bool allowed = kind == "lose" || kind == "reference" || kind.compare(0, 5, "reset") == 0;
                      if (count != overflows_[size_t(link)] && !allowed)
                          fail(when, std::string("receive FIFO overflow on link ") + (link == 0 ? "A" : "B") +
                                         " in phase " + kind);
                      overflows_[size_t(link)] = count;
                      counters_read_ = true;
                  });
}

// ------------------------------------------------------------------ idle, underflows, bus reset

void Bench::read_check(int address, int count, const std::string& what, Check check)
{
    awaited_.insert(what);
    spi_.read(address, count, [this, what, check](double time, uint8_t status, const top::SpiMaster::Words& words) {
        awaited_.erase(awaited_.find(what));
        check(time, status, words);
    });
}

// OUTPUT: bits 7:0 labels dropped at the output FIFO, bits 15:8 underflows
void Bench::read_output(const std::string& what, std::function<void(double, int, int)> check)
{
    read_check(top::reg::kOutput, 1, what, [check](double time, uint8_t, const top::SpiMaster::Words& words) {
        check(time, int((words[0] >> 8) & 0xFF), int(words[0] & 0xFF));
    });
}

void Bench::write_control(uint32_t value, std::function<void(double)> done)
{
    spi_.write(top::reg::kControl, {value}, [done](double when, uint8_t, const top::SpiMaster::Words&) {
        if (done)
            done(when);
    });
}

// CONTROL bit 8 set for `hold` us in mid-traffic, then cleared
void Bench::transmit_idle(size_t index)
{
    const Phase& phase = case_.phases[index];
    clock_watch_ = true;
    read_output("output counts before transmit idle", [this](double when, int count, int dropped) {
        if (underflows_ >= 0 && count != underflows_)
            fail(when, "transmit underflow count " + std::to_string(count) + " where " + std::to_string(underflows_) +
                           " were made");
        dropped_ = dropped;
    });
    spi_.pause(phase.number("at", 5.0) * kMicro);
    write_control(top::reg::kControlDefault | top::reg::kTransmitIdle, [this](double when) {
        quiet_from_ = when - kWordToSelect + kTransferBound + kPinMargin;
        quiet_to_ = kNever;
        quiet_failed_ = false;
        begin_resync(when - kWordToSelect, "transmit idle");
        latency_reference_ = last_latency_;
        std::printf("%s: %.3f us, transmit idle set\n", name_.c_str(), when / kMicro);
    });
    // With end=f the clear reaches the framer when the final path is at f
    // of its frame, so the labels of the rest of that frame stay idle.
    if (phase.values.count("end")) {
        const double fraction = phase.number("end", 0.5);
        spi_.pause(phase.number("hold", 20.0) * kMicro, [this, fraction](double when) {
            timers_.emplace(when + offset_delay(fraction, kTransferBound / 2.0),
                            [this](double at) { spi_.release(at); });
        });
        spi_.hold();
    } else {
        spi_.pause(phase.number("hold", 20.0) * kMicro);
    }
    write_control(top::reg::kControlDefault, [this, index](double when) {
        quiet_to_ = when - kWordToSelect;
        resync_after_ = quiet_to_;
        stale_after_ = quiet_to_;
        results_[index].event_end = quiet_to_;
        // Idle held until the last bit of this write, so every header
        // decoded before it went out ahead of idle.
        clear_header_flag("transmit idle", false, when - kWordToSelect);
        std::printf("%s: %.3f us, transmit idle cleared with the final path at offset %d\n", name_.c_str(),
                    when / kMicro, model_->final_position());
    });
    spi_.pause(5.0 * kMicro);
    read_output("output counts after transmit idle", [this](double when, int count, int dropped) {
        std::printf("%s: %.3f us, after transmit idle %d labels dropped (%d before) and %d transmit underflows\n",
                    name_.c_str(), when / kMicro, dropped, dropped_, count);
        if (dropped != dropped_)
            fail(when, "the dropped-label count moved from " + std::to_string(dropped_) + " to " +
                           std::to_string(dropped) + " during transmit idle");
        if (underflows_ >= 0 && count != underflows_)
            fail(when, "transmit underflow count " + std::to_string(count) + " after transmit idle, " +
                           std::to_string(underflows_) + " before");
    });
}

// CONTROL bit 5 cleared with the final path at frame offset `offset`, and
// set again by the next SPI frame. The labels dropped in between shift the
// rest of the frame, so none of them may leave valid. A decoder sees the
// first valid label after the gap as the first of a frame, behind a header
// sent after the enable returned.
void Bench::output_enable(size_t index)
{
    const Phase& phase = case_.phases[index];
    const double fraction = phase.number("offset", 440.0) / double(TOP_N);
    spi_.pause(phase.number("at", 5.0) * kMicro, [this, fraction](double when) {
        timers_.emplace(when + offset_delay(fraction, kTransferBound / 2.0), [this](double at) { spi_.release(at); });
    });
    spi_.hold();
    write_control(top::reg::kControlDefault & ~top::reg::kOutputEnable, [this](double when) {
        begin_resync(when - kWordToSelect, "output enable");
        latency_reference_ = last_latency_;
        std::printf("%s: %.3f us, output enable cleared with the final path at offset %d\n", name_.c_str(),
                    when / kMicro, model_->final_position());
    });
    write_control(top::reg::kControlDefault, [this, index](double when) {
        resync_after_ = when - kWordToSelect;
        stale_after_ = resync_after_;
        results_[index].event_end = resync_after_;
        clear_header_flag("output enable", false, resync_from_);
        std::printf("%s: %.3f us, output enable set with the final path at offset %d\n", name_.c_str(),
                    when / kMicro, model_->final_position());
    });
}

// `count` starvations of the transmit link, a clear of the count, then one
// more starvation
void Bench::underflows(size_t index, double time)
{
    if (underflows_ != 0) {
        fail(time, "the underflow count is not known to be zero before phase underflow; put a transmit reset "
                   "or an unlock before it");
        return;
    }
    underflow_phase_ = index;
    long_gaps_ = 0;
    gap_watch_ = true;
    clock_watch_ = true;
    spi_.write(top::reg::kIrqPending, {top::reg::kOverflowEvent});
    read_output("transmit underflows after normal traffic", [this](double when, int count, int dropped) {
        if (count != 0)
            fail(when, "transmit underflow count " + std::to_string(count) + " after normal traffic alone");
        dropped_ = dropped;
    });
    // the first stall waits for these reads, so they see normal traffic only
    read_check(top::reg::kIrqPending, 1, "event 6 after normal traffic",
               [this, index](double when, uint8_t, const top::SpiMaster::Words& words) {
                   if (words[0] & top::reg::kOverflowEvent)
                       fail(when, "interrupt event 6 pending after normal traffic alone");
                   timers_.emplace(when + case_.phases[index].number("at", 5.0) * kMicro,
                                   [this](double at) { starve(0, at); });
               });
}

// Both links hold their symbols back together, so the datapath and then the
// output FIFO run dry without a lost link. A link keeps sending what it
// already holds, so each stall lasts for the larger queue plus `symbols`.
void Bench::starve(int stall, double time)
{
    const Phase& phase = case_.phases[underflow_phase_];
    const std::vector<int> lengths = parse_list(phase.text("symbols", "600,330"));
    const int count = int(phase.number("count", 2));
    const size_t queued = std::max(links_[0]->queued(), links_[1]->queued());
    const int symbols = int(queued) + lengths[size_t(std::min<int>(stall, int(lengths.size()) - 1))];
    const double from = time + 0.1 * kMicro;
    const double to = from + double(symbols) * air_->period();
    for (auto& link : links_)
        link->add_stall(from, to);
    std::printf("%s: %.3f us, both links stall for %d symbol times, %zu of them queued\n", name_.c_str(),
                from / kMicro, symbols, queued);
    if (stall + 1 < count)
        timers_.emplace(to + phase.number("spacing", 10.0) * kMicro,
                        [this, stall](double when) { starve(stall + 1, when); });
    if (stall == count)
        results_[underflow_phase_].event_end = to;
}

// a run of at least 256 idle data slots between two valid ones
void Bench::underflow_gap(double time, int64_t idle_slots)
{
    const Phase& phase = case_.phases[underflow_phase_];
    const int count = int(phase.number("count", 2));
    ++long_gaps_;
    std::printf("%s: %.3f us, %" PRId64 " idle data slots at the transmit pins\n", name_.c_str(), time / kMicro,
                idle_slots);

    if (long_gaps_ == count) {
        spi_.pause(2.0 * kMicro);
        read_output("transmit underflows after the stalls", [this, count](double when, int value, int dropped) {
            std::printf("%s: %.3f us, %d transmit underflows read, %d made\n", name_.c_str(), when / kMicro, value,
                        count);
            if (value != count)
                fail(when, "transmit underflow count " + std::to_string(value) + " where the testbench made " +
                               std::to_string(count));
            if (dropped != dropped_)
                fail(when, "labels dropped at the output FIFO while it ran dry");
        });
        read_check(top::reg::kIrqPending, 1, "event 6 after the stalls",
                   [this](double when, uint8_t, const top::SpiMaster::Words& words) {
                       if (!(words[0] & top::reg::kOverflowEvent))
                           fail(when, "transmit underflows did not raise interrupt event 6");
                   });
        spi_.write(top::reg::kOutput, {0xFFFFFFFF});
        spi_.pause(2.0 * kMicro);
        read_output("transmit underflows after the clear", [this, count](double when, int value, int dropped) {
            std::printf("%s: %.3f us, %d transmit underflows after the clear, %d labels dropped before and %d "
                        "after\n", name_.c_str(), when / kMicro, value, dropped_, dropped);
            if (value != 0)
                fail(when, "transmit underflow count " + std::to_string(value) + " after a write to OUTPUT");
            if (dropped != dropped_)
                fail(when, "a write to OUTPUT changed the dropped-label count from " + std::to_string(dropped_) +
                               " to " + std::to_string(dropped));
            timers_.emplace(when + 1.0 * kMicro, [this, count](double at) { starve(count, at); });
        });
        spi_.kick(time);
    } else if (long_gaps_ == count + 1) {
        spi_.pause(2.0 * kMicro);
        read_output("transmit underflows after the clear and one more stall", [this](double when, int value, int) {
            std::printf("%s: %.3f us, %d transmit underflows after one more stall\n", name_.c_str(), when / kMicro,
                        value);
            if (value != 1) {
                fail(when, "transmit underflow count " + std::to_string(value) +
                               " after the clear and one more stall, where 1 was made");
                underflows_ = -1;
            } else {
                underflows_ = 1;
            }
        });
        spi_.kick(time);
    }
}

// The link PLL loses lock for `hold` us, which resets the bus and transmit
// domains together. The datapath and the receive links keep running.
void Bench::link_pll_unlock(size_t index)
{
    const Phase& phase = case_.phases[index];
    const double hold = phase.number("hold", 15.0) * kMicro;
    unlock_phase_ = index;
    underflows_ = -1;

    // registers away from their reset values, besides the staged set
    spi_.pause(phase.number("at", 5.0) * kMicro);
    spi_.write(top::reg::kScratch, {kScratchPattern});
    spi_.write(top::reg::kIrqEnable, {top::reg::kOverflowEvent});
    read_check(top::reg::kScratch, 4, "registers before the unlock",
               [this](double when, uint8_t, const top::SpiMaster::Words& words) {
                   if (words[0] != kScratchPattern || words[3] != top::reg::kOverflowEvent)
                       fail(when, "SCRATCH or IRQ_ENABLE did not take its write before the unlock");
               });
    read_output("transmit underflows before the unlock", [this](double when, int count, int) {
        std::printf("%s: %.3f us, %d transmit underflows before the unlock\n", name_.c_str(), when / kMicro, count);
    });

    auto unlock = [this, hold](double when) {
        top_->link_pll_unlock = 1;
        unlocked_at_ = when;
        timers_.emplace(when + hold, [this](double) { top_->link_pll_unlock = 0; });
        gap_until_ = when + hold + 40.0 * kMicro;
        last_valid_slot_ = -1;
        latency_reference_ = last_latency_;
        begin_resync(when, "the link PLL's loss of lock");
        awaiting_release_ = true;
        std::printf("%s: %.3f us, link PLL lock forced low for %.1f us\n", name_.c_str(), when / kMicro,
                    hold / kMicro);
    };
    // An aimed loss of lock holds the frames below until it comes, so they
    // keep their timing against it.
    if (phase.values.count("aim")) {
        spi_.pause(1.0 * kMicro, [this, index, unlock](double when) {
            aim_at(index, when, "loss of lock", [this, unlock](double cut) {
                unlock(cut);
                spi_.release(cut);
            });
        });
        spi_.hold();
    } else {
        spi_.pause(1.0 * kMicro, unlock);
    }

    // No frame is taken while the bus is in reset. Had this write been
    // taken, CONTROL bit 0 would hold the datapath in reset at once.
    spi_.pause(0.3 * kMicro);
    spi_.write(top::reg::kScratch, {0x0BAD0BAD, top::reg::kControlDefault | top::reg::kDatapathReset},
               [this](double when, uint8_t, const top::SpiMaster::Words&) { inside_bus_reset(when, "write"); });
    read_check(top::reg::kIdentification, 1, "read during the bus reset",
               [this](double when, uint8_t status, const top::SpiMaster::Words& words) {
                   inside_bus_reset(when, "read");
                   if (status != 0xFF || words[0] != 0xFFFFFFFF) {
                       char text[160];
                       std::snprintf(text, sizeof text,
                                     "read during the bus reset gave status 0x%02x and word 0x%08x, where MISO "
                                     "must float high",
                                     status, words[0]);
                       fail(when, text);
                   }
               });

    // the select falls in the first bus_clk cycle after the bus reset
    spi_.hold();
    read_check(top::reg::kIdentification, 8, "first access after the bus reset",
               [this](double when, uint8_t status, const top::SpiMaster::Words& words) {
                   const uint32_t expected[7] = {top::reg::kIdentificationValue, top::reg::kVersionValue, 0, 0,
                                                 top::reg::kControlDefault, 0, 0};
                   const char* names[7] = {"ID", "VERSION", "0x02", "SCRATCH", "CONTROL", "", "IRQ_ENABLE"};
                   if ((status & 0x0F) != top::reg::kStatusMarker) {
                       char text[80];
                       std::snprintf(text, sizeof text, "first access after the bus reset shows status 0x%02x", status);
                       fail(when, text);
                   }
                   for (int k = 0; k < 7; ++k)
                       if (k != 5 && words[size_t(k)] != expected[k]) {
                           char text[160];
                           std::snprintf(text, sizeof text, "%s reads 0x%08x after the bus reset, reset value 0x%08x",
                                         names[k], words[size_t(k)], expected[k]);
                           fail(when, text);
                       }
                   if (words[7] & top::reg::kDatapathReset)
                       fail(when, "the datapath went into reset with the bus");
                   std::printf("%s: %.3f us, first access after the bus reset read ID 0x%08x\n", name_.c_str(),
                               when / kMicro, words[0]);
               });
    read_check(top::reg::kAngles, 4, "staging registers after the bus reset",
               [this](double when, uint8_t, const top::SpiMaster::Words& words) {
                   const uint32_t expected[4] = {0, 0, 1, 0};   // ANGLES_0, ANGLES_1, MODE, COMMIT
                   for (int k = 0; k < 4; ++k)
                       if (words[size_t(k)] != expected[k]) {
                           char text[160];
                           std::snprintf(text, sizeof text, "register 0x%02x reads 0x%08x after the bus reset, reset "
                                         "value 0x%08x", top::reg::kAngles + k, words[size_t(k)], expected[k]);
                           fail(when, text);
                       }
               });
    spi_.pause(10.0 * kMicro);
    read_output("transmit underflows after the unlock", [this](double when, int count, int) {
        std::printf("%s: %.3f us, %d transmit underflows after the unlock\n", name_.c_str(), when / kMicro, count);
        if (count != 0)
            fail(when, "transmit underflow count " + std::to_string(count) + " after the transmit domain's reset");
        else
            underflows_ = 0;
    });
}

void Bench::inside_bus_reset(double time, const std::string& what)
{
    const double rise = bus_reset_rise_ - unlocked_at_;
    if (!bus_reset_level_ || rise < -0.001 * kMicro || rise > 0.3 * kMicro)
        fail(time, "the " + what + " frame of phase unlock did not lie inside the bus reset");
}

void Bench::bus_released(double time)
{
    if (!awaiting_release_)
        return;
    awaiting_release_ = false;
    results_[unlock_phase_].event_end = time;
    stale_after_ = time;
    resync_after_ = time;
    clear_header_flag("the link PLL's loss of lock", true);
    std::printf("%s: %.3f us, bus reset over, %.3f us after the lock returned\n", name_.c_str(), time / kMicro,
                (time - unlocked_at_) / kMicro - case_.phases[unlock_phase_].number("hold", 15.0));
    if (!spi_.holding()) {
        fail(time, "no access was waiting when the bus reset ended");
        return;
    }
    spi_.release(time);
}

void Bench::valid_slot(double time, int64_t slot)
{
    if (time >= quiet_from_ && time < quiet_to_ && !quiet_failed_) {
        quiet_failed_ = true;
        fail(time, "valid slot while transmit idle is in force");
    }
    const int64_t idle_slots = slot - last_valid_slot_ - 1;
    if (gap_watch_ && last_valid_slot_ >= 0 && idle_slots >= kUnderflowSlots)
        underflow_gap(time, idle_slots);
    last_valid_slot_ = slot;
}

// rst_n low for `hold` us. After an aimed reset the header flag is cleared
// 1 us later, so that the slot in flight and any slot sent whole after it
// are still taken against the header before the reset.
void Bench::board_reset(size_t index, double time, bool aimed)
{
    top_->rst_n = 0;
    release_time_ = time + case_.phases[index].number("hold", 1.0) * kMicro;
    results_[index].event_end = release_time_;
    // The link finishes its slot and sends idle slots, with no training,
    // until its clock stops, as in a transmit reset.
    gap_until_ = std::max(gap_until_, release_time_ + 40.0 * kMicro);
    purge_generation_ = generation_;
    purge_at_ = time + 2.0 * kMicro;
    new_model();
    if (aimed)
        timers_.emplace(time + 1.0 * kMicro, [this](double) { clear_header_flag("the board reset", true); });
    else
        clear_header_flag("the board reset", true);
    previous_header_ = -1;
    controller_start(time);
    spi_.kick(time);
}

// The board reference stops for `hold` us. The link PLL drops its lock about
// two reference periods later and its clocks stop, the datapath PLL follows,
// and every domain restarts as after a board reset.
void Bench::stop_reference(size_t index, double time)
{
    const double hold = case_.phases[index].number("hold", 2.0) * kMicro;
    reference_stopped_ = time;
    next_ref_ = time + hold;
    results_[index].event_end = next_ref_;
    gap_until_ = next_ref_ + 40.0 * kMicro;
    rebuild_on_unpair_ = true;
    purge_generation_ = generation_;
    purge_at_ = time + 2.0 * kMicro;
    timers_.emplace(time + 1.0 * kMicro, [this](double) {
        clear_header_flag("the stop of the reference clock", true);
        previous_header_ = -1;
    });
    controller_start(time);
    spi_.kick(time);
    std::printf("%s: %.3f us, reference clock stopped for %.1f us\n", name_.c_str(), time / kMicro, hold / kMicro);
}

// superframe position of sample `index` of the live decoder
Bench::SlotBit Bench::slot_bit(int64_t index) const
{
    constexpr int64_t period = pnt::LaneAligner::kPeriod;
    const int64_t offset = ((index - decoder_.aligner().lane_phase(0) - 1) % period + period) % period;
    return {int(offset / pnt::kWordBits + 1) % pnt::kSuperframe, int(offset % pnt::kWordBits) + 1};
}

// The event comes `into` ps after the rising edge of tx_clk that starts bit
// `aim` of a data slot whose stream 0 is valid, from data slot `slot` of a
// superframe on.
void Bench::aim_at(size_t index, double time, const std::string& what, std::function<void(double)> action)
{
    const Phase& phase = case_.phases[index];
    aim_.armed = true;
    ++aim_.serial;
    aim_.bit = int(phase.number("aim", 6));
    aim_.into = phase.number("into", 200.0);
    aim_.first_slot = int(phase.number("slot", 1));
    aim_.what = what;
    aim_.action = std::move(action);

    // a frame's pilots leave no valid slot for about 1.2 us at the short frames
    timers_.emplace(time + 3.0 * kMicro, [this, serial = aim_.serial](double at) {
        if (!aim_.armed || aim_.serial != serial)
            return;
        aim_.armed = false;
        fail(at, "no valid data slot to aim the " + aim_.what + " at within 3 us");
        aim_.action(at);
    });
}

// at a rising edge of tx_clk, with the decoder aligned
void Bench::try_aim(double time)
{
    const int64_t index = decoder_samples_ + int64_t(samples_due_.size());
    const int64_t first = index - (aim_.bit - 1);
    if (first >= decoder_samples_ || decoder_samples_ - first > kHistory)
        return;
    const SlotBit position = slot_bit(index);
    if (position.bit != aim_.bit || position.slot < aim_.first_slot || !history_[size_t(first % kHistory)][0])
        return;

    aim_.armed = false;
    cut_.active = true;
    cut_.whole = true;
    cut_.what = aim_.what;
    cut_.slot = position.slot;
    cut_.bit = position.bit;
    cut_.data_slot = decoder_.data_slots();
    cut_.epoch = decoder_epoch_;
    timers_.emplace(time + aim_.into, [this, action = aim_.action](double at) {
        cut_.time = at;
        cut_.compared_cut = compared_;
        action(at);
    });
}

// where a bus reset found the transmit pins, and the cut of a stopped reference
void Bench::report_cut(double time, int64_t bit_index, uint8_t clock, double into)
{
    if (!decoder_.aligned() || recording_ || bit_index < 0)
        return;
    const SlotBit position = slot_bit(bit_index);
    const int64_t first = bit_index - (position.bit - 1);
    const bool known = first < decoder_samples_ && decoder_samples_ - first <= kHistory;
    const char* valid = !known ? "unknown" : history_[size_t(first % kHistory)][0] ? "1" : "0";
    std::printf("%s: %.3f us, bus reset with the transmit link in %s slot %d, %.0f ps into bit %d, tx_clk %s, "
                "stream 0 valid %s\n",
                name_.c_str(), time / kMicro, position.slot == 0 ? "training" : "data", position.slot, into,
                position.bit, clock ? "high" : "low", valid);
    if (reference_stopped_ < 0.0 || cut_.active)
        return;
    reference_stopped_ = -1.0;
    cut_.active = true;
    cut_.what = "stop of the reference clock";
    cut_.time = time;
    cut_.slot = position.slot;
    cut_.bit = position.bit;
    cut_.data_slot = position.slot == 0 ? -1 : decoder_.data_slots();
    cut_.epoch = decoder_epoch_;
    cut_.compared_cut = compared_;
}

// Labels compared around the cut, so a check that saw none fails.
void Bench::finish_cut(size_t index, double time)
{
    if (!cut_.active || cut_.time < 0.0)
        return;
    const int64_t before = cut_.compared_cut - cut_.compared_start;
    const int64_t stop = cut_.compared_stop >= 0 ? cut_.compared_stop : compared_;
    const int64_t until_stop = stop - cut_.compared_cut - (cut_.compared ? 1 : 0);
    const int64_t after = compared_ - stop;
    char stopped[64] = "tx_clk kept running";
    if (cut_.stopped >= 0.0)
        std::snprintf(stopped, sizeof stopped, "tx_clk stopped %.3f us %s it",
                      std::abs(cut_.stopped - cut_.time) / kMicro, cut_.stopped < cut_.time ? "before" : "after");
    std::printf("%s: %.3f us, %s in data slot %d, bit %d: %" PRId64 " label vectors compared in the phase before it, "
                "the slot in flight %s, %" PRId64 " more compared before %s, %" PRId64 " after\n",
                name_.c_str(), time / kMicro, cut_.what.c_str(), cut_.slot, cut_.bit, before,
                !cut_.compared ? "not decoded" : cut_.matched ? "compared and equal" : "compared and wrong",
                until_stop, stopped, after);
    if (before < kCutBefore)
        fail(time, "only " + std::to_string(before) + " label vectors compared in phase " + case_.phases[index].kind +
                       " before the " + cut_.what + ", so the check around it is empty");
    if (cut_.whole && !cut_.compared)
        fail(time, "the data slot in flight at the " + cut_.what + " never reached the decoder whole");
    cut_ = Cut();
}

// Labels lost from `time` on may be skipped once, at the first label after
// resync_after_, which the end of the event sets.
void Bench::begin_resync(double time, const std::string& what)
{
    resync_pending_ = true;
    resync_after_ = kNever;
    resync_from_ = time;
    resync_what_ = what;
    resync_headers_ = 0;
}

void Bench::finish_phase(size_t index, double time)
{
    const Phase& phase = case_.phases[index];
    PhaseResult& result = results_[index];
    read_counters(index);
    spi_.kick(time);
    check_overdue(time, false);
    finish_cut(index, time);
    if (result.matched == 0)
        fail(time, "no valid label reached the transmit pins in phase " + phase.kind);
    if (result.event_end >= 0.0 && result.resumed < 0.0)
        fail(time, "output did not resume after the event of phase " + phase.kind);
    if (phase.kind == "underflow") {
        gap_watch_ = false;
        const int made = int(phase.number("count", 2)) + 1;
        if (long_gaps_ != made)
            fail(time, "the transmit pins showed " + std::to_string(long_gaps_) + " runs of 256 or more idle data " +
                           "slots where the testbench starved the link " + std::to_string(made) + " times");
    }
    const bool header_wait = phase.kind == "idle" || phase.kind == "enable";
    if ((header_wait || phase.kind == "reset-tx" || phase.kind == "unlock") && resync_pending_)
        fail(time, "no valid label came out after " + resync_what_);

    // Labels stay idle up to the next header, which costs at most the rest
    // of a frame after idle, and two frames after a transmit reset because
    // of the guard. The allowance covers the transfer, the first label's
    // offset and the pins.
    const double frame = double(TOP_N) * air_->period();
    if ((header_wait || phase.kind == "reset-tx" || phase.kind == "unlock") && result.resumed >= 0.0) {
        const double bound = (header_wait ? 1.0 : 2.0) * frame + 2.0 * kMicro;
        if (result.resumed - result.event_end > bound) {
            char text[160];
            std::snprintf(text, sizeof text, "output resumed %.3f us after the event of phase %s, limit %.3f us",
                          (result.resumed - result.event_end) / kMicro, phase.kind.c_str(), bound / kMicro);
            fail(time, text);
        }
    }
    if (phase.kind == "slip") {
        for (int64_t block : {slip_tag_ - 1, slip_tag_})
            if (!result.blocks.count(block))
                fail(time, "no label of block " + std::to_string(block) +
                               " was compared, so the numbering after the reload went unchecked");
    }
    if (phase.kind == "controller") {
        std::printf("%s: %.3f us, symbol errors against the far end %" PRId64 " of %" PRId64
                    " labels on the controller's W, %" PRId64 " of %" PRId64 " before it\n",
                    name_.c_str(), time / kMicro, result.truth_errors, result.truth_labels, result.baseline_errors,
                    result.baseline_labels);
        if (result.truth_labels < 4 * int64_t(TOP_N) / 2)
            fail(time, "the controller's W was applied to less than half a frame of labels in the phase");
        else if (double(result.truth_errors) > kControllerErrorRate * double(result.truth_labels)) {
            char text[120];
            std::snprintf(text, sizeof text, "symbol error rate %.4f on the controller's W, limit %.4f",
                          double(result.truth_errors) / double(result.truth_labels), kControllerErrorRate);
            fail(time, text);
        }
    }
    if (result.matched > 0 && result.headers == 0)
        fail(time, "phase " + phase.kind + " compared labels and read no header");
    if (phase.kind == "lose" && result.resumed >= 0.0 && result.resumed - result.event_end > kResumeLimit) {
        char text[120];
        std::snprintf(text, sizeof text, "output resumed %.3f us after the link returned, limit %.0f us",
                      (result.resumed - result.event_end) / kMicro, kResumeLimit / kMicro);
        fail(time, text);
    }
    if (phase.kind == "lose" && phase.values.count("pending")) {
        pending_armed_ = false;
        if (!pending_lost_)
            fail(time, "no mode change came pending in phase lose, so the link was never lost");
        else if (std::none_of(changes_.begin(), changes_.end(), [](const ModeChange& c) { return c.dropped; }))
            fail(time, "the link loss dropped no pending mode change");
        else if (std::none_of(changes_.begin(), changes_.end(),
                              [](const ModeChange& c) { return c.again && c.committed >= 0.0; }))
            fail(time, "the controller did not commit again after the dropped-sets event");
    }
    if (phase.kind == "ramp") {
        ramp_active_ = false;
        if (phase.values.count("rise") &&
            std::none_of(changes_.begin(), changes_.end(), [&phase](const ModeChange& c) {
                return c.landed >= phase.start &&
                       top::ModeDecision::operating_point(c.to) > top::ModeDecision::operating_point(c.from);
            }))
            fail(time, "no step up landed in the ramp");
        int64_t worst = 0, worst_block = -1;
        for (const auto& [block, wrong] : ramp_wrong_)
            if (wrong > worst) {
                worst = wrong;
                worst_block = block;
            }
        std::printf("%s: %.3f us, ramp: %zu blocks against the sent labels, worst block %" PRId64 " with %" PRId64
                    " wrong labels marked valid, %" PRId64 " loop loads\n",
                    name_.c_str(), time / kMicro, ramp_wrong_.size(), worst_block, worst,
                    model_->loads() - ramp_loads_);
        if (worst >= kLostBlock)
            fail(time, "a block left valid with " + std::to_string(worst) + " wrong labels in the ramp");
        if (model_->loads() != ramp_loads_)
            fail(time, "the loop was loaded again in the ramp, so blocks were lost");
        if (ramp_last_block_ < 0)
            fail(time, "the model formed no quality report in the ramp");
    }
    if (phase.kind == "hit") {
        // every block from the hit's frame on against what the far end sent
        int64_t worst = 0, worst_block = -1;
        for (const auto& [block, wrong] : hit_wrong_)
            if (wrong > worst) {
                worst = wrong;
                worst_block = block;
            }
        std::printf("%s: %.3f us, after the hit: %" PRId64 " loop loads, %zu blocks against the sent labels, "
                    "worst block %" PRId64 " with %" PRId64 " wrong labels marked valid\n",
                    name_.c_str(), time / kMicro, model_->loads() - hit_loads_, hit_wrong_.size(), worst_block,
                    worst);
        if (worst >= kLostBlock)
            fail(time, "a block left valid with " + std::to_string(worst) + " wrong labels after the phase hit");
        if (model_->loads() == hit_loads_)
            fail(time, "the loop was not loaded again after the phase hit");
        hit_air_ = -1;
    }
    clock_watch_ = false;
}

// ------------------------------------------------------------------ headers

// A header decoded at `since` or later came after the event and keeps the flag.
void Bench::clear_header_flag(const std::string& reason, bool guard, double since)
{
    if (header_flag_ && header_time_ >= since)
        return;
    if (header_flag_)
        flag_cleared_by_ = reason;
    header_flag_ = false;
    header_faulted_ = false;
    header_gap_ = true;
    guard_pending_ = guard_pending_ || guard;
}

// the newest accepted set whose block has been reached, -1 when none
int Bench::mode_for_block(int generation, int64_t block) const
{
    const auto found = commits_.find(generation);
    if (found == commits_.end())
        return -1;
    int mode = -1;
    for (const Commit& commit : found->second)
        if (commit.tag <= block)
            mode = commit.mode;
    return mode;
}

// When the loop stops, the sets for blocks that the tentative path has not
// reached are dropped. A link loss stops it when the links unpair, which
// the model sees only at its next step.
void Bench::note_loop_state(bool unpaired)
{
    const bool running = model_->running() && !unpaired;
    if (model_running_ && !running) {
        auto& list = commits_[generation_];
        const int64_t reached = model_->last_block();
        const size_t before = list.size();
        list.erase(std::remove_if(list.begin(), list.end(), [reached](const Commit& c) { return c.tag > reached; }),
                   list.end());
        std::printf("%s: loop stopped in block %" PRId64 ", %zu sets for later blocks dropped\n", name_.c_str(),
                    reached, before - list.size());
        loop_stopped_at_ = dp_time_;
        for (ModeChange& change : changes_)
            if (change.generation == generation_ && change.tag > reached && change.landed < 0.0 && !change.dropped) {
                change.dropped = true;
                std::printf("%s: %.3f us, the change to mode %d for block %" PRId64 " was dropped at the stop\n",
                            name_.c_str(), dp_time_ / kMicro, change.to, change.tag);
            }
        if (decision_)
            decision_->stopped();
        audit_above_ = 0;
        if (step_.stage != StepStage::off) {
            std::printf("%s: %.3f us, the reports around the step up to block %" PRId64 " were not read before the "
                        "stop\n", name_.c_str(), dp_time_ / kMicro, changes_[step_.change].tag);
            step_.stage = StepStage::off;
            if (decision_parked_)
                timers_.emplace(dp_time_, [this](double at) {
                    if (decision_parked_)
                        decision_next(at);
                });
        }
    }
    // the first block of a new run has no header if the loop starts after offset 64
    if (!model_running_ && running) {
        run_start_ = model_->block();
        run_gap_ = true;
    }
    model_running_ = running;
}

void Bench::take_headers(int64_t before_slot, double time)
{
    const auto& headers = decoder_.headers();
    while (headers_read_ < headers.size() && headers[headers_read_].slot < before_slot)
        on_header(headers[headers_read_++], time);
}

void Bench::on_header(const top::HeaderSlot& header, double time)
{
    ++results_[phase_at(time)].headers;
    ++headers_;
    char text[240];
    if (time >= quiet_from_ && time < quiet_to_)
        fail(time, "header slot while transmit idle is in force");

    // the full number is the one nearest to the block that the model's final path reads
    const int64_t base = std::max<int64_t>(0, model_->final_block());
    int64_t difference = ((header.block - base) % 256 + 256) % 256;
    if (difference >= 128)
        difference -= 256;
    const int64_t block = base + difference;

    // Block numbers move forward, and while the loop runs and the framer
    // sends, every block read has its header. Blocks buffered before a loop
    // stop still come out ahead of the new run.
    const bool new_run = run_gap_ && block >= run_start_;
    if (previous_header_ >= 0) {
        const int step = (header.block - previous_header_ + 256) % 256;
        if (step == 0 || step >= 128 || (step != 1 && !header_gap_ && !new_run)) {
            std::snprintf(text, sizeof text, "header of block %d follows the header of block %d", header.block,
                          previous_header_);
            fail(time, text);
        }
    }
    previous_header_ = header.block;
    header_gap_ = false;
    if (new_run)
        run_gap_ = false;
    const int committed = mode_for_block(generation_, block);
    if (committed != header.mode) {
        std::snprintf(text, sizeof text, "header of block %" PRId64 " carries mode %d, where the commits give %s",
                      block, header.mode,
                      committed < 0 ? "no set" : ("mode " + std::to_string(committed)).c_str());
        fail(time, text);
    }
    mode_landed(block, header.mode, time, "header");
    header_frames_.push_back({generation_, block, header.mode, time});
    check_header_frames(time, false);

    // the model's next header, passing once over those lost in idle or a reset
    purge(time);
    const int word = (header.mode << 9) | header.block;
    if (expected_headers_.empty()) {
        std::snprintf(text, sizeof text, "header 0x%03x where the model has none", word);
        fail(time, text);
    } else {
        if (expected_headers_.front().label[0] != word && resync_pending_)
            for (size_t k = 1; k < expected_headers_.size(); ++k)
                if (expected_headers_[k].label[0] == word) {
                    resync_headers_ += int64_t(k);
                    expected_headers_.erase(expected_headers_.begin(), expected_headers_.begin() + ptrdiff_t(k));
                    break;
                }
        const top::Expected& head = expected_headers_.front();
        if (head.label[0] == word) {
            ++headers_matched_;
        } else {
            std::snprintf(text, sizeof text, "header 0x%03x where the model has 0x%03x of block %" PRId64, word,
                          head.label[0], head.block);
            fail(time, text);
        }
        expected_headers_.pop_front();
    }

    const bool counts = !guard_pending_ || header.training >= kGuardSuperframes;
    if (!header_flag_)
        std::printf("%s: %.3f us, header of block %" PRId64 " in mode %d after %" PRId64
                    " training slots in a row%s\n",
                    name_.c_str(), time / kMicro, block, header.mode, header.training,
                    counts ? "" : ", inside the guard, so it does not count");
    header_ = header;
    header_time_ = time;
    header_faulted_ = false;
    if (counts) {
        header_flag_ = true;
        guard_pending_ = false;
    }
}

// Every header carries the mode in which the far end sent its block's air
// frame. The frame is known once the final path has read the block's data.
void Bench::check_header_frames(double time, bool final)
{
    for (const std::string& fault : model_->take_frame_faults())
        fail(time, fault);
    while (!header_frames_.empty()) {
        const HeaderFrame& header = header_frames_.front();
        if (header.generation != generation_) {
            ++headers_unplaced_;
            header_frames_.pop_front();
            continue;
        }
        const int64_t frame = model_->air_frame(header.block);
        if (frame < 0) {
            if (!final && header_frames_.size() < 3)
                break;
            ++headers_unplaced_;
            header_frames_.pop_front();
            continue;
        }
        const int sent = air_->mode_of(frame);
        if (sent != header.mode) {
            char text[200];
            std::snprintf(text, sizeof text,
                          "header of block %" PRId64 " carries mode %d, and the far end sent its air frame %" PRId64
                          " in mode %d",
                          header.block, header.mode, frame, sent);
            fail(header.time, text);
        }
        header_frames_.pop_front();
    }
}

void Bench::check_label_header(const top::Expected& head, const std::array<pnt::DecodedLabel, pnt::kStreams>& rtl,
                               double time)
{
    // one report per header, so that a fault does not use up the run's errors
    ++header_labels_;
    if (header_faulted_)
        return;
    const int64_t mismatches = mismatches_;
    char text[240];
    if (!header_flag_) {
        std::snprintf(text, sizeof text,
                      "valid label of block %" PRId64 " offset %d without a header since %s that the decoder could "
                      "read",
                      head.block, head.offset, flag_cleared_by_.c_str());
        fail(time, text);
        header_faulted_ = true;
        return;
    }
    if ((head.block & 0xFF) != header_.block) {
        std::snprintf(text, sizeof text, "label of block %" PRId64 " offset %d follows the header of block %d",
                      head.block, head.offset, header_.block);
        fail(time, text);
    }
    const int64_t frame = head.air / TOP_N;
    const int sent = air_->mode_of(frame);
    if (header_.mode != sent) {
        std::snprintf(text, sizeof text,
                      "label of block %" PRId64 " (air frame %" PRId64 ", sent in mode %d) follows a header of mode %d",
                      head.block, frame, sent, header_.mode);
        fail(time, text);
    }
    // formed at offset 64, the header leaves about 33 symbols ahead of the first label
    if (rtl[0].frame_start && rtl[0].slot - header_.slot > kHeaderAhead) {
        std::snprintf(text, sizeof text,
                      "header of block %" PRId64 " left %" PRId64 " data slots ahead of the block's first label",
                      head.block, rtl[0].slot - header_.slot);
        fail(time, text);
    }
    for (int s = 0; s < pnt::kStreams; ++s)
        if (!top::label_in_mode(rtl[size_t(s)].label, header_.mode)) {
            std::snprintf(text, sizeof text, "label 0x%03x of stream %d, block %" PRId64 " offset %d, is not a point "
                          "of mode %d", rtl[size_t(s)].label, s, head.block, head.offset, header_.mode);
            fail(time, text);
            break;
        }
    header_faulted_ = mismatches_ != mismatches;
}

// ------------------------------------------------------------------ block numbers on air

// air frame of a block ahead of the loop, or -1 after a failure
int64_t Bench::frame_of_block(int64_t block, double time)
{
    const int64_t n = TOP_N;
    const int64_t frame_base = model_->last_air() - model_->last_offset();
    if (frame_base % n != 0) {
        fail(time, "loop frame is not an air frame");
        return -1;
    }
    const int64_t frame = frame_base / n + (block - model_->last_block());
    if (frame * n < air_->generated()) {
        fail(time, "mode change planned too late for the far end");
        return -1;
    }
    return frame;
}

// time until a write that takes `extra` plus a one-word frame acts with the
// final path at `fraction` of its frame
double Bench::offset_delay(double fraction, double extra) const
{
    const double period = air_->period();
    const double write = 4.15 * kMicro + extra;
    const double target = fraction * TOP_N;
    double symbols = target - double(model_->final_position()) - write / period;
    symbols = std::fmod(std::fmod(symbols, double(TOP_N)) + double(TOP_N), double(TOP_N));
    return symbols * period;
}

// The far end changes its mode `ahead` blocks on, and transmit oscillator 0
// turns by half a turn at the preamble two frames before. The pilot check
// then reloads the loop inside that frame, and the frames after it must keep
// their numbers, so that the new set meets the frame sent in its mode.
void Bench::half_turn(size_t index, double time)
{
    const Phase& phase = case_.phases[index];
    if (!model_->running() || model_->last_block() < 0) {
        fail(time, "phase slip needs a running loop");
        return;
    }
    const int mode = int(phase.number("mode", 7));
    const int64_t ahead = int64_t(phase.number("ahead", 14));
    const int64_t tag = model_->block() + ahead;
    const int64_t frame = frame_of_block(tag, time);
    if (frame < 0)
        return;
    air_->schedule_mode(frame, mode);
    air_->schedule_phase_step((frame - 2) * TOP_N, pnt::transmit_0, 180.0);
    slip_tag_ = tag;
    slip_faults_ = model_->faults();
    slip_loads_ = model_->loads();
    slip_resyncs_ = model_->resyncs();
    std::printf("%s: %.3f us, mode %d for block %" PRId64 " (air frame %" PRId64 "), t0 turns by half a turn at air "
                "symbol %" PRId64 "\n",
                name_.c_str(), time / kMicro, mode, tag, frame, (frame - 2) * TOP_N);
    read_check(top::reg::kChecks, 2, "pilot checks before the half turn",
               [this](double, uint8_t, const top::SpiMaster::Words& words) {
                   slip_checks_ = words[0] & 0xFFFF;
                   slip_load_count_ = words[1] & 0xFFFF;
               });
    commit_set(sets_[size_t(mode)], tag, top::reg::kAccepted, "mode " + std::to_string(mode) + " after a half turn");
    timers_.emplace(phase.start + phase.duration - 30.0 * kMicro, [this](double) { slip_counts(); });
}

void Bench::slip_counts()
{
    read_check(top::reg::kChecks, 2, "pilot checks after the half turn",
               [this](double when, uint8_t, const top::SpiMaster::Words& words) {
                   const int64_t faults = model_->faults() - slip_faults_;
                   const int64_t loads = model_->loads() - slip_loads_;
                   const int64_t checks = ((words[0] & 0xFFFF) - slip_checks_ + 0x10000) % 0x10000;
                   const int64_t load_count = ((words[1] & 0xFFFF) - slip_load_count_ + 0x10000) % 0x10000;
                   std::printf("%s: %.3f us, the half turn failed %" PRId64 " pilot checks and made %" PRId64
                               " loop loads (model %" PRId64 " and %" PRId64 ")\n",
                               name_.c_str(), when / kMicro, checks, load_count, faults, loads);
                   if (faults < 1)
                       fail(when, "the half turn of t0 failed no pilot check in the model");
                   if (model_->resyncs() != slip_resyncs_)
                       fail(when, "the half turn of t0 started a new frame search, so no reload inside a locked "
                                  "frame was made");
                   if (checks != faults || load_count != loads)
                       fail(when, "CHECKS and LOOP_COUNTS moved by " + std::to_string(checks) + " and " +
                                      std::to_string(load_count) + ", the model by " + std::to_string(faults) +
                                      " and " + std::to_string(loads));
               });
    spi_.kick(double(context_->time()));
}

// W and the angle table from the held pilot report, derotated into the
// loop's frame by the loop phases of the report, then committed ahead
void Bench::controller_set(size_t index)
{
    const Phase& phase = case_.phases[index];
    const int64_t ahead = int64_t(phase.number("ahead", 12));
    const int64_t frame_now = model_->last_air() / TOP_N;
    const int mode = air_->mode_of(frame_now);
    for (int64_t frame = frame_now - 3; frame <= frame_now + ahead + 3; ++frame)
        if (air_->mode_of(frame) != mode) {
            fail(phase.start, "phase controller needs the far end in one mode around it");
            return;
        }
    spi_.pause(phase.number("at", 5.0) * kMicro);
    read_check(top::reg::kPilots, top::reg::kPilotWords, "pilot report",
               [this, ahead, mode](double when, uint8_t, const top::SpiMaster::Words& words) {
                   if (!((words[33] >> 16) & 1) || ((words[33] >> 17) & 1)) {
                       fail(when, "the pilot report was not taken in a running loop without a fault");
                       return;
                   }
                   const double turn = 2.0 * 3.14159265358979323846 / 65536.0;
                   const std::array<uint32_t, 3> loop = {words[32] & 0xFFFF, words[32] >> 16, words[33] & 0xFFFF};
                   pnt::Matrix4 correlations;
                   for (int r = 0; r < pnt::kStreams; ++r)
                       for (int s = 0; s < pnt::kStreams; ++s) {
                           const uint32_t path = (r < 2 ? loop[0] : 0) + loop[size_t(1 + s / 2)];
                           const pnt::Cplx c(double(int32_t(words[size_t(2 * (4 * r + s))])),
                                             double(int32_t(words[size_t(2 * (4 * r + s) + 1)])));
                           correlations[size_t(r)][size_t(s)] = c * std::polar(1.0, -turn * double(path & 0xFFFF));
                       }
                   pnt::ParameterSet set;
                   try {
                       set = pnt::controller_parameters(pnt::channel_from_correlations(correlations, mode), mode);
                   } catch (const std::exception& error) {
                       fail(when, std::string("controller: ") + error.what());
                       return;
                   }
                   const pnt::ParameterSet& genie = sets_[size_t(mode)];
                   double largest = 0.0, difference = 0.0;
                   for (int s = 0; s < pnt::kStreams; ++s)
                       for (int r = 0; r < pnt::kStreams; ++r) {
                           largest = std::max({largest, std::abs(double(genie.w_i[size_t(s)][size_t(r)])),
                                               std::abs(double(genie.w_q[size_t(s)][size_t(r)]))});
                           difference = std::max({difference,
                                                  std::abs(double(set.w_i[size_t(s)][size_t(r)] -
                                                                  genie.w_i[size_t(s)][size_t(r)])),
                                                  std::abs(double(set.w_q[size_t(s)][size_t(r)] -
                                                                  genie.w_q[size_t(s)][size_t(r)]))});
                       }
                   controller_tag_ = model_->block() + ahead;
                   controller_generation_ = generation_;
                   std::printf("%s: %.3f us, W from the pilot report in mode %d differs from the genie's by %.2f%% "
                               "of its largest coefficient, %d coefficients saturated, committed for block %" PRId64
                               "\n",
                               name_.c_str(), when / kMicro, mode, 100.0 * difference / largest, set.saturated,
                               controller_tag_);
                   commit_set(set, controller_tag_, top::reg::kAccepted, "W from the pilot report");
                   spi_.kick(when);
               });
}

// A set for a block that the loop does not reach before the link is lost.
// The loss drops it, and the loop must wait for a new commit.
void Bench::queued_stop(size_t index, double time)
{
    const Phase& phase = case_.phases[index];
    const double outage = phase.start + phase.number("at", 5.0) * kMicro;
    if (!model_->running() || model_->last_block() < 0) {
        fail(time, "phase lose with queue= needs a running loop");
        return;
    }
    const int mode = int(phase.number("queue", 7));
    const int64_t tag = model_->block() + int64_t(phase.number("ahead", 14));
    const int64_t frame = frame_of_block(tag, time);
    if (frame < 0)
        return;
    if (air_->ready_time(frame * TOP_N) < outage + 5.0 * kMicro) {
        fail(time, "the queued block starts before the link is lost, so put it further ahead");
        return;
    }
    air_->schedule_mode(frame, mode);
    queued_tag_ = tag;
    spi_.write(top::reg::kIrqPending, {top::reg::kDroppedEvent});
    commit_set(sets_[size_t(mode)], tag, top::reg::kAccepted, "set queued ahead of the link loss");
    read_check(top::reg::kQueue, 1, "queue before the link loss",
               [this, outage](double when, uint8_t, const top::SpiMaster::Words& words) {
                   queue_before_ = words[0];
                   if (when > outage)
                       fail(when, "the queued set was read back after the link was lost, so start the outage later");
                   if (words[0] & top::reg::kQueueDropped)
                       fail(when, "QUEUE bit 17 set before the loop stop");
               });
    timers_.emplace(outage + 5.0 * kMicro, [this, index](double) { after_stop(index); });
}

void Bench::after_stop(size_t index)
{
    read_check(top::reg::kIrqPending, 1, "event 11 after the loop stop",
               [this](double when, uint8_t, const top::SpiMaster::Words& words) {
                   if (!(words[0] & top::reg::kDroppedEvent))
                       fail(when, "sets dropped at the loop stop raised no event 11");
               });
    read_check(top::reg::kQueue, 1, "queue after the loop stop",
               [this, index](double when, uint8_t, const top::SpiMaster::Words& words) {
                   const uint32_t queue = words[0];
                   const int held_before = int(queue_before_ & 7);
                   const int held = int(queue & 7);
                   const int start = int((queue >> 8) & 0xFF);
                   std::printf("%s: %.3f us, QUEUE 0x%08x after the loop stop, 0x%08x before\n", name_.c_str(),
                               when / kMicro, queue, queue_before_);
                   if (!(queue & top::reg::kQueueDropped))
                       fail(when, "QUEUE bit 17 clear after a loop stop with a set queued for a later block");
                   if (queue & top::reg::kQueueStartReady)
                       fail(when, "QUEUE bit 16 set while sets dropped at the stop wait for a commit");
                   if (held != held_before - 1)
                       fail(when, "QUEUE holds " + std::to_string(held) + " sets after the stop and " +
                                      std::to_string(held_before) + " before, where the stop drops one");
                   const auto& list = commits_[generation_];
                   if (std::any_of(list.begin(), list.end(), [this](const Commit& c) { return c.tag == queued_tag_; }))
                       fail(when, "the model's loop did not stop at the link loss, so the testbench kept the queued "
                                  "set");
                   if (start != int(model_->earliest_tag() & 0xFF))
                       fail(when, "QUEUE bits 15:8 give block " + std::to_string(start) + " for the restart, the " +
                                      "model " + std::to_string(model_->earliest_tag() & 0xFF));
                   wait_for_links(index, when);
               });
    spi_.kick(double(context_->time()));
}

// Once both links are aligned again the loop must still wait, and a new
// commit for the block of the restart lets it start.
void Bench::wait_for_links(size_t index, double since)
{
    read_check(top::reg::kLinkA, 4, "links and loop after the loop stop",
               [this, index, since](double when, uint8_t, const top::SpiMaster::Words& words) {
                   const bool aligned = (words[0] & top::reg::kLinkAligned) && (words[1] & top::reg::kLinkAligned);
                   if (!aligned) {
                       if (when - since > 1000.0 * kMicro)
                           fail(when, "the links did not align within 1 ms after the loss");
                       else
                           timers_.emplace(when + 10.0 * kMicro, [this, index, since](double at) {
                               wait_for_links(index, since);
                               spi_.kick(at);
                           });
                       return;
                   }
                   const double wait = case_.phases[index].number("recommit", 20.0) * kMicro;
                   timers_.emplace(when + wait, [this, index](double at) {
                       read_check(top::reg::kLoop, 2, "loop waiting for the controller",
                                  [this, index](double now, uint8_t, const top::SpiMaster::Words& state) {
                                      std::printf("%s: %.3f us, links aligned, LOOP 0x%08x QUEUE 0x%08x\n",
                                                  name_.c_str(), now / kMicro, state[0], state[1]);
                                      if (state[0] & (top::reg::kLoopPaired | top::reg::kLoopRunning) ||
                                          model_->running())
                                          fail(now, "the loop restarted before the dropped set was committed again");
                                      if (!(state[1] & top::reg::kQueueDropped))
                                          fail(now, "QUEUE bit 17 cleared without a commit");
                                      const int mode = int(case_.phases[index].number("queue", 7));
                                      if (air_->mode_of(air_->generated() / TOP_N) != mode)
                                          fail(now, "the far end has not reached the queued mode by the restart");
                                      // the staging registers still hold the dropped set
                                      commit_set(sets_[size_t(mode)], model_->earliest_tag(), top::reg::kAccepted,
                                                 "set committed again after the loop stop", true);
                                      read_check(top::reg::kQueue, 1, "queue after the new commit",
                                                 [this](double then, uint8_t, const top::SpiMaster::Words& queue) {
                                                     if (queue[0] & top::reg::kQueueDropped)
                                                         fail(then, "QUEUE bit 17 still set after an accepted "
                                                                    "commit");
                                                 });
                                      spi_.kick(now);
                                  });
                       spi_.kick(at);
                   });
               });
}

// ------------------------------------------------------------------ mode decision

int Bench::last_committed_mode() const
{
    const auto found = commits_.find(generation_);
    if (found == commits_.end() || found->second.empty())
        return far_end_mode();
    const Commit* last = &found->second.front();
    for (const Commit& commit : found->second)
        if (commit.tag >= last->tag)
            last = &commit;
    return last->mode;
}

// the block nearest to `near` with these low eight bits
int64_t Bench::full_block(int low, int64_t near) const
{
    int64_t difference = ((int64_t(low) - near) % 256 + 256) % 256;
    if (difference >= 128)
        difference -= 256;
    return near + difference;
}

// The controller stays on to the end of the case, reading the latest report
// whenever it is free.
void Bench::decision_start(double time)
{
    if (decision_)
        return;
    decision_ = std::make_unique<top::ModeDecision>(TOP_N, TOP_L, last_committed_mode());

    // The report before a step up is read in its own frame time, and the
    // read of the first one after it must still find that one held.
    const double frame = double(TOP_N) * air_->period();
    const double read = (16.0 + 32.0 * top::reg::kQualityWords) * 100e3 + 0.5 * kMicro;
    while (double(step_gap_ + 1) * frame <= read + kReportShows + 1.0 * kMicro)
        ++step_gap_;
    // Four sigma of the difference of two known figures of all four streams,
    // and 1 dB more because under phase noise the known figure falls short
    // of the data figure by an amount that grows with the mode.
    step_bound_ = 4.0 * std::sqrt(2.0) * 10.0 / std::log(10.0) / std::sqrt(4.0 * decision_->known_count()) +
                  kModeShortfall;

    std::printf("%s: %.3f us, mode decision from the quality reports in mode %d, %d data and %d known symbols per "
                "stream and frame, tags %" PRId64 " blocks ahead\n",
                name_.c_str(), time / kMicro, decision_->mode(), decision_->data_count(), decision_->known_count(),
                kLeadSymbols / TOP_N);
    spi_.write(top::reg::kIrqPending, {top::reg::kDroppedEvent});
    spi_.write(top::reg::kIrqEnable, {top::reg::kDroppedEvent});
    decision_next(time);
}

void Bench::decision_next(double time)
{
    decision_parked_ = false;
    auto wake = [this](double at) {
        if (decision_parked_)
            decision_next(at);
    };
    if (irq_seen_ && !irq_handling_) {
        dropped_event(time);
        return;
    }
    if (step_.stage == StepStage::wait_before || step_.stage == StepStage::wait_after) {
        decision_parked_ = true;
        return;
    }
    if (step_.stage == StepStage::read_before || step_.stage == StepStage::read_after) {
        if (time < step_due_) {
            decision_parked_ = true;
            timers_.emplace(step_due_, wake);
            return;
        }
        read_quality(time, step_.stage == StepStage::read_before ? step_.before : changes_[step_.change].tag);
        return;
    }
    read_quality(time, -1);
}

void Bench::read_quality(double time, int64_t exact)
{
    spi_.read(top::reg::kQualityFrame, top::reg::kQualityWords,
              [this, exact](double when, uint8_t, const top::SpiMaster::Words& words) {
                  on_quality(when, words, exact);
              });
    spi_.kick(time);
}

void Bench::on_quality(double time, const top::SpiMaster::Words& words, int64_t exact)
{
    ++reports_read_;
    const top::QualityRead read = top::parse_quality(words);
    const top::ModeDecision::Outcome outcome = decision_->take(read);
    if (outcome.fresh) {
        ++reports_fresh_;
        frames_skipped_ += outcome.skipped;
        compare_report(read, words, time, true);
    }
    if (outcome.used)
        ++reports_used_;
    audit(read, outcome, time);
    if (exact >= 0)
        step_read(read, exact, time);
    if (outcome.target != 0)
        decide(outcome, read.block, time);
    else
        decision_next(time);
}

// Every report read against the decision table of the external interface
// chapter, worked out from the sums apart from the controller model
void Bench::audit(const top::QualityRead& read, const top::ModeDecision::Outcome& outcome, double time)
{
    struct Row {
        int mode;
        double down, up;   // step down below, step up above, dB
    };
    constexpr double none = std::numeric_limits<double>::infinity();
    static const Row table[] = {{1, -none, 22.0}, {2, 20.0, 28.3}, {3, 26.3, 34.4}, {4, 32.4, 40.5},
                                {5, 38.5, 43.4}, {7, 41.4, 46.5}, {6, 44.5, none}};
    constexpr int rows = int(sizeof table / sizeof table[0]);
    if (audit_mode_ == 0) {
        audit_mode_ = decision_->mode();
        audit_above_ = 0;
    }
    int row = 0;
    while (row < rows && table[row].mode != audit_mode_)
        ++row;

    const bool fresh = read.held && read.block != audit_last_block_;
    if (fresh)
        audit_last_block_ = read.block;
    const bool used = fresh && read.valid && read.mode == audit_mode_;
    int target = 0;
    double lowest = none;
    if (used) {
        const double data = double(TOP_N - 96) * double(TOP_L - 1) / double(TOP_L);
        for (uint32_t sum : read.data_sum)
            lowest = std::min(lowest, sum == 0 ? none
                                               : 10.0 * std::log10(double(pnt::mode_of(read.mode).energy) * 65536.0 *
                                                                   data / double(sum)));
        if (lowest < table[row].down) {
            target = 1;
            for (int k = row - 1; k > 0; --k)
                if (table[k].down <= lowest) {
                    target = table[k].mode;
                    break;
                }
        } else if (lowest > table[row].up) {
            if (++audit_above_ >= 3)
                target = table[row + 1].mode;
        } else {
            audit_above_ = 0;
        }
    }
    ++audited_;
    if (used != outcome.used || target != outcome.target) {
        char text[240];
        std::snprintf(text, sizeof text, "controller %s the report of block %d (%.2f dB in mode %d) and commits %d, "
                      "where the rule %s it and commits %d", outcome.used ? "uses" : "passes over", read.block,
                      used ? lowest : outcome.lowest, read.mode, outcome.target, used ? "uses" : "passes over", target);
        fail(time, text);
        // follow the controller from here, so one fault is reported once
        target = outcome.target;
        audit_above_ = 0;
    }
    if (target != 0) {
        audit_mode_ = target;
        audit_above_ = 0;
    }
}

// QUEUE, then the whole set tagged the commit time ahead of the earliest tag
void Bench::decide(const top::ModeDecision::Outcome& outcome, int block, double time)
{
    ModeChange change;
    change.generation = generation_;
    change.from = decision_->mode();
    change.to = outcome.target;
    change.figure = outcome.lowest;
    change.decided = time;
    decision_->committed(change.to);
    std::printf("%s: %.3f us, report of block %d reads %.2f dB in mode %d, so mode %d is committed\n",
                name_.c_str(), time / kMicro, block, outcome.lowest, change.from, change.to);

    spi_.read(top::reg::kQueue, 1, [this, change](double at, uint8_t, const top::SpiMaster::Words& words) mutable {
        const int earliest = int((words[0] >> 8) & 0xFF);
        change.tag = full_block(earliest, model_->earliest_tag()) + kLeadSymbols / TOP_N;
        change.frame = frame_of_block(change.tag, at);
        if (change.frame < 0) {
            decision_next(at);
            return;
        }
        // the far end changes its mode from the same air frame
        air_->schedule_mode(change.frame, change.to);
        changes_.push_back(change);
        const size_t id = changes_.size() - 1;
        const bool up = top::ModeDecision::operating_point(change.to) > top::ModeDecision::operating_point(change.from);
        commit_set(
            sets_[size_t(change.to)], change.tag, top::reg::kAccepted,
            "mode " + std::to_string(change.to) + " from the quality reports", false,
            [this, id](double when, bool accepted) {
                if (!accepted)
                    return;
                changes_[id].committed = when;
                if (pending_armed_ && !pending_lost_)
                    lose_pending(when, id);
            },
            [this, id, up](double when) {
                if (up && step_.stage == StepStage::off) {
                    step_ = StepCheck();
                    step_.stage = StepStage::wait_before;
                    step_.change = id;
                }
                decision_next(when);
            });
    });
    spi_.kick(time);
}

// Event 11: the sets for blocks not reached were dropped at a loop stop, so
// the set of the mode in use is committed again, the COMMIT word alone, for
// the block in which the loop will start.
void Bench::dropped_event(double time)
{
    irq_seen_ = false;
    irq_handling_ = true;
    auto done = [this](double at) {
        irq_handling_ = false;
        decision_next(at);
    };
    spi_.read(top::reg::kIrqPending, 1, [this, done](double at, uint8_t, const top::SpiMaster::Words& words) {
        if (!(words[0] & top::reg::kDroppedEvent)) {
            fail(at, "irq_n asserted while event 11 is not pending");
            done(at);
            return;
        }
        spi_.write(top::reg::kIrqPending, {top::reg::kDroppedEvent});
        spi_.read(top::reg::kQueue, 1, [this, done](double then, uint8_t, const top::SpiMaster::Words& queue) {
            if (!(queue[0] & top::reg::kQueueDropped)) {
                fail(then, "event 11 pending while QUEUE bit 17 is clear");
                done(then);
                return;
            }
            ModeChange change;
            change.generation = generation_;
            change.from = change.to = decision_->mode();
            change.again = true;
            change.decided = then;
            change.tag = full_block(int((queue[0] >> 8) & 0xFF), model_->earliest_tag());
            if (far_end_mode() != change.to)
                fail(then, "the far end does not send the mode that the controller commits again");
            changes_.push_back(change);
            const size_t id = changes_.size() - 1;
            commit_set(
                sets_[size_t(change.to)], change.tag, top::reg::kAccepted, "set committed again after event 11", true,
                [this, id](double when, bool accepted) {
                    if (!accepted)
                        return;
                    changes_[id].committed = when;
                    last_recommit_delay_ = when - loop_stopped_at_;
                    std::printf("%s: %.3f us, mode %d committed again for block %" PRId64
                                ", %.3f us after the loop stop\n",
                                name_.c_str(), when / kMicro, changes_[id].to, changes_[id].tag,
                                last_recommit_delay_ / kMicro);
                    if (loop_stopped_at_ < 0.0 || last_recommit_delay_ > kRecommitBound) {
                        char text[160];
                        std::snprintf(text, sizeof text, "the commit after event 11 ended %.3f us after the loop stop, "
                                      "limit %.0f us", last_recommit_delay_ / kMicro, kRecommitBound / kMicro);
                        fail(when, text);
                    }
                },
                done);
        });
    });
    spi_.kick(time);
}

// a report read at the pins against the model's report of the same block
void Bench::compare_report(const top::QualityRead& read, const top::SpiMaster::Words& words, double time, bool retry)
{
    const pnt::QualityReport* found = nullptr;
    for (auto entry = model_reports_.rbegin(); entry != model_reports_.rend() && !found; ++entry)
        if (entry->generation == generation_ && (entry->report.block & 0xFF) == read.block)
            found = &entry->report;
    char text[200];
    if (!found) {
        if (retry) {
            timers_.emplace(time + 5.0 * kMicro,
                            [this, read, words](double at) { compare_report(read, words, at, false); });
        } else {
            std::snprintf(text, sizeof text, "quality report of block %d read at the pins, where the model formed none",
                          read.block);
            fail(time, text);
        }
        return;
    }

    // the sums of a report left invalid tell nothing, so only its frame word
    const auto expected = pnt::quality_words(*found);
    ++reports_compared_;
    reports_invalid_ += !read.valid;
    const int last = read.valid ? top::reg::kQualityWords : 1;
    for (int w = 0; w < last; ++w)
        if (words[size_t(w)] != expected[size_t(w)]) {
            std::snprintf(text, sizeof text, "quality word %d of block %" PRId64 " reads 0x%08x, the model 0x%08x", w,
                          found->block, words[size_t(w)], expected[size_t(w)]);
            fail(time, text);
            break;
        }
}

void Bench::on_model_report(const pnt::QualityReport& report, double time)
{
    model_reports_.push_back({generation_, report, time});
    while (model_reports_.size() > 1024)
        model_reports_.pop_front();
    ++model_report_count_;
    if (!decision_)
        return;
    char text[200];

    const int committed = mode_for_block(generation_, report.block);
    if (committed != report.mode) {
        std::snprintf(text, sizeof text, "quality report of block %" PRId64 " carries mode %d, where the commits give %d",
                      report.block, report.mode, committed);
        fail(time, text);
    }
    mode_landed(report.block, report.mode, time, "report");

    // each frame's figures against the channel's Es/N0 of its air frame
    double lowest = std::numeric_limits<double>::infinity(), highest = -lowest;
    for (uint32_t sum : report.data_sum) {
        lowest = std::min(lowest, decision_->data_db(sum, report.mode));
        highest = std::max(highest, decision_->data_db(sum, report.mode));
    }
    std::printf("%s: %.3f us, block %" PRId64 " mode %d%s: data %.2f to %.2f dB, known %.2f dB, channel %.2f dB\n",
                name_.c_str(), time / kMicro, report.block, report.mode, report.valid ? "" : " (invalid)", lowest,
                highest, decision_->known_db(report.known_sum, report.mode),
                air_->frame_snr_db(model_->air_frame(report.block)));

    if (ramp_active_) {
        if (ramp_last_block_ >= 0 && report.block != ramp_last_block_ + 1) {
            std::snprintf(text, sizeof text, "no quality report for blocks %" PRId64 " to %" PRId64
                          " in the ramp, so frames were cut short", ramp_last_block_ + 1, report.block - 1);
            fail(time, text);
        }
        if (!report.valid)
            fail(time, "block " + std::to_string(report.block) + " left invalid in the ramp");
        ramp_last_block_ = report.block;
    }

    // the two reports of a step check, each read once the pins show it
    auto due = [this, time](StepStage next) {
        step_.stage = next;
        step_due_ = time + kReportShows;
        if (decision_parked_)
            timers_.emplace(step_due_, [this](double at) {
                if (decision_parked_)
                    decision_next(at);
            });
    };
    auto give_up = [this, time](const std::string& why) {
        fail(time, why);
        step_.stage = StepStage::off;
        if (decision_parked_)
            timers_.emplace(time, [this](double at) {
                if (decision_parked_)
                    decision_next(at);
            });
    };
    const int64_t tag = step_.stage == StepStage::off ? -1 : changes_[step_.change].tag;
    if (step_.stage == StepStage::wait_before) {
        if (report.block > tag - step_gap_) {
            give_up("the step up to block " + std::to_string(tag) + " was committed too late to read a report " +
                    std::to_string(step_gap_) + " blocks before it");
        } else {
            step_.before = report.block;
            due(StepStage::read_before);
        }
    } else if (step_.stage == StepStage::wait_after) {
        if (report.block == tag)
            due(StepStage::read_after);
        else if (report.block > tag)
            give_up("no report of block " + std::to_string(tag) + ", the first after the step up");
    }
}

// A change lands when a header or a report of its block carries its mode,
// or after a loop stop that of the first block read from the restart on.
void Bench::mode_landed(int64_t block, int mode, double time, const char* where)
{
    for (ModeChange& change : changes_) {
        if (change.generation != generation_ || change.dropped || change.landed >= 0.0 || change.committed < 0.0)
            continue;
        if (mode == change.to && (block == change.tag || (change.again && block > change.tag))) {
            change.landed = time;
            std::printf("%s: %.3f us, mode %d landed at block %" PRId64 " (%s), %.3f us after the decision\n",
                        name_.c_str(), time / kMicro, mode, block, where, (time - change.decided) / kMicro);
        }
    }
}

void Bench::step_read(const top::QualityRead& read, int64_t exact, double time)
{
    if (read.block != int(exact & 0xFF)) {
        fail(time, "read the quality report of block " + std::to_string(read.block) + " where that of block " +
                       std::to_string(exact) + " was due");
        step_.stage = StepStage::off;
        return;
    }
    if (step_.stage == StepStage::read_before) {
        step_.before_read = read;
        step_.stage = StepStage::wait_after;
        // the first report in the new mode may have formed during this read
        const int64_t tag = changes_[step_.change].tag;
        for (const ModelReport& entry : model_reports_)
            if (entry.generation == generation_ && entry.report.block == tag) {
                step_.stage = StepStage::read_after;
                step_due_ = entry.time + kReportShows;
            }
    } else if (step_.stage == StepStage::read_after) {
        step_.after_read = read;
        step_.stage = StepStage::off;
        step_figures();
    }
}

// The known figure of the first frame in the new mode against a frame in the
// old one, less the channel's own change between the two. With offsets 0 to
// 63 in the known sum the first frame would read several dB low.
void Bench::step_figures()
{
    const ModeChange& change = changes_[step_.change];
    const int64_t tag = change.tag;
    auto channel = [this](int64_t block) { return air_->frame_snr_db(model_->air_frame(block)); };
    auto model_report = [this](int64_t block) -> const pnt::QualityReport* {
        for (auto entry = model_reports_.rbegin(); entry != model_reports_.rend(); ++entry)
            if (entry->generation == generation_ && entry->report.block == block)
                return &entry->report;
        return nullptr;
    };
    const top::QualityRead& before = step_.before_read;
    const top::QualityRead& after = step_.after_read;
    const double pins = decision_->known_db(after.known_sum, after.mode) -
                        decision_->known_db(before.known_sum, before.mode) - (channel(tag) - channel(step_.before));
    double model = std::nan("");
    const pnt::QualityReport* last_old = model_report(tag - 1);
    const pnt::QualityReport* first_new = model_report(tag);
    if (last_old && first_new)
        model = decision_->known_db(first_new->known_sum, first_new->mode) -
                decision_->known_db(last_old->known_sum, last_old->mode) - (channel(tag) - channel(tag - 1));
    ++step_checks_;
    std::printf("%s: step up from mode %d to %d at block %" PRId64 ": known figure %.2f dB at block %" PRId64
                " and %.2f dB at block %" PRId64 " read at the pins, channel %.2f and %.2f dB, so %+.2f dB off "
                "(model, block %" PRId64 " to %" PRId64 ": %+.2f dB), bound %.2f dB\n",
                name_.c_str(), change.from, change.to, tag, decision_->known_db(before.known_sum, before.mode),
                step_.before, decision_->known_db(after.known_sum, after.mode), tag, channel(step_.before),
                channel(tag), pins, tag - 1, tag, model, step_bound_);
    if (before.mode != change.from || after.mode != change.to || !before.valid || !after.valid) {
        fail(dp_time_, "the reports around the step up to block " + std::to_string(tag) +
                           " do not carry the old and the new mode with valid labels");
        return;
    }
    if (!(std::fabs(pins) <= step_bound_) || !(std::fabs(model) <= step_bound_)) {
        char text[200];
        std::snprintf(text, sizeof text, "the first report after the step up to block %" PRId64
                      " reads a known figure %+.2f dB (model %+.2f dB) off the frame before, bound %.2f dB",
                      tag, pins, model, step_bound_);
        fail(dp_time_, text);
    }
}

// The link is lost shortly after a mode change is accepted and before the
// loop reaches its block, so the change is dropped at the stop.
void Bench::lose_pending(double time, size_t change)
{
    const Phase& phase = case_.phases[pending_phase_];
    const int link = link_of(phase.text("link", "a"));
    const double from = time + phase.number("at", 2.0) * kMicro;
    const double to = from + phase.number("outage", 1000.0) * kMicro;
    const int64_t frame = changes_[change].frame;
    if (air_->ready_time(frame * TOP_N) < from + 10.0 * kMicro) {
        fail(time, "the block of the pending mode change starts before the link is lost");
        return;
    }
    links_[size_t(link)]->add_outage(from, to, phase.number("ppm", link == 0 ? -70.0 : 80.0),
                                     phase.number("drift", 0.0));
    results_[pending_phase_].event_end = to;
    pending_lost_ = true;
    std::printf("%s: %.3f us, link %s lost from %.3f us to %.3f us, with mode %d pending for block %" PRId64
                " (air frame %" PRId64 " from %.3f us)\n",
                name_.c_str(), time / kMicro, link == 0 ? "A" : "B", from / kMicro, to / kMicro, changes_[change].to,
                changes_[change].tag, frame, air_->ready_time(frame * TOP_N) / kMicro);
}

// ------------------------------------------------------------------ pins

void Bench::observe(double time)
{
    const uint8_t dp_clock = top_->observe_dp_clk;
    if (dp_clock && !last_dp_clock_)
        on_dp_edge(time);
    last_dp_clock_ = dp_clock;
    pre_paired_ = top_->observe_paired;
    pre_pop_ = top_->observe_pop;
    pre_a_ = top_->observe_a;
    pre_b_ = top_->observe_b;

    // the bit that the last edge of tx_clk started, for the bus reset below
    const int64_t bit_index = decoder_samples_ + int64_t(samples_due_.size()) - 1;
    const uint8_t clock_before = last_tx_clock_;
    const double into_bit = time - last_tx_edge_;

    if (top_->tx_clk != last_tx_clock_) {
        // Like the FEC decoder, the testbench loses its alignment when the
        // forwarded clock stops, because the link restarts at a new bit
        // phase of the word.
        if (last_tx_edge_ >= 0.0 && time - last_tx_edge_ > kClockGap) {
            std::printf("%s: %.3f us, tx_clk back after %.3f us, transmit decoder aligns again\n", name_.c_str(),
                        time / kMicro, (time - last_tx_edge_) / kMicro);
            reset_decoder();
            recording_ = false;
            last_valid_slot_ = -1;
            clear_header_flag("a stop of tx_clk", true);
        }
        if (aim_.armed && top_->tx_clk && decoder_.aligned() && !recording_)
            try_aim(time);

        // Each edge takes its own sample half a bit later, as a decoder that
        // delays the forwarded clock to the bit centres does. An early edge,
        // as when the cells are reset, adds a bit rather than moving one.
        samples_due_.push_back(time + top::kBitPs / 2.0);
        next_sample_ = samples_due_.front();
        last_tx_edge_ = time;
    }
    last_tx_clock_ = top_->tx_clk;
    if (cut_.active && cut_.time >= 0.0 && cut_.stopped < 0.0 && time - last_tx_edge_ > kClockGap) {
        cut_.stopped = last_tx_edge_;
        cut_.compared_stop = compared_;
    }
    if (clock_watch_ && time - last_tx_edge_ > kClockGap) {
        clock_watch_ = false;
        fail(time, "tx_clk stopped");
    }

    // the controller takes the interrupt between its own accesses
    if (decision_ && !top_->irq_n && !irq_seen_ && !irq_handling_) {
        irq_seen_ = true;
        if (decision_parked_)
            timers_.emplace(time, [this](double at) { decision_next(at); });
    }

    const uint8_t bus_reset = top_->observe_bus_reset;
    if (bus_reset && !bus_reset_level_) {
        bus_reset_rise_ = time;
        report_cut(time, bit_index, clock_before, into_bit);
    }
    if (!bus_reset && bus_reset_level_)
        bus_released(time);
    bus_reset_level_ = bus_reset;
}

pnt::LinkSymbols unpack(uint64_t word)
{
    auto part = [word](int shift) {
        const int32_t value = int32_t((word >> shift) & 0xFFF);
        return value >= 2048 ? value - 4096 : value;
    };
    return {pnt::ComplexValue{part(0), part(12)}, pnt::ComplexValue{part(24), part(36)}};
}

void Bench::on_dp_edge(double time)
{
    ++dp_cycles_;
    dp_time_ = time;
    const bool paired = pre_paired_ != 0;
    if (rebuild_on_unpair_ && !paired) {
        rebuild_on_unpair_ = false;
        new_model();
    }
    if (paired && !was_paired_) {
        model_->pair();
        locate_ = true;
    } else if (!paired && was_paired_) {
        model_->unpair();
        note_loop_state(true);
    }
    was_paired_ = paired;
    if (!pre_pop_)
        return;
    if (!paired) {
        fail(time, "pop without pairing");
        return;
    }
    if (locate_) {
        locate_ = false;
        locate_first_pop(time);
    }
    const auto& a = links_[0]->symbols();
    const auto& b = links_[1]->symbols();
    if (index_a_ >= int64_t(a.size()) || index_b_ >= int64_t(b.size())) {
        fail(time, "the datapath took a symbol that was never sent");
        return;
    }
    try {
        const size_t headers_before = expected_headers_.size();
        model_->pop(a[size_t(index_a_)], b[size_t(index_b_)], expected_, expected_headers_);
        // Blocks flushed after a loop stop send their headers long after
        // their input, so a header is due from the moment the model forms it.
        for (size_t k = headers_before; k < expected_headers_.size(); ++k)
            expected_headers_[k].input_time = time;
    } catch (const std::exception& error) {
        fail(time, std::string("model: ") + error.what());
        stop_ = true;
    }
    if (model_->paired())
        note_loop_state();
    if (const auto report = model_->take_quality_report())
        on_model_report(*report, time);
    ++index_a_;
    ++index_b_;
}

// The first vector after pairing is read from the aligner's input, only to
// find the link symbols at which the model starts.
void Bench::locate_first_pop(double time)
{
    const double window = 40.0 * kMicro;
    int matches = 0;
    index_a_ = links_[0]->find(unpack(pre_a_), time - window, time, matches);
    if (matches != 1)
        fail(time, "first vector of link A after pairing found " + std::to_string(matches) + " times");
    index_b_ = links_[1]->find(unpack(pre_b_), time - window, time, matches);
    if (matches != 1)
        fail(time, "first vector of link B after pairing found " + std::to_string(matches) + " times");
    if (index_a_ < 0 || index_b_ < 0) {
        stop_ = true;
        return;
    }
    const top::LinkSymbol& first_a = links_[0]->symbols()[size_t(index_a_)];
    const top::LinkSymbol& first_b = links_[1]->symbols()[size_t(index_b_)];
    std::printf("%s: %.3f us, links paired at air symbols %" PRId64 " (A, at the pins %.3f us before) and %" PRId64
                " (B, %.3f us before), skew %" PRId64 "\n",
                name_.c_str(), time / kMicro, first_a.air, (time - first_a.arrival) / kMicro, first_b.air,
                (time - first_b.arrival) / kMicro, first_b.air - first_a.air);
}

// While the decoder looks for its alignment the lane bits are kept, and once
// it has found it they are decoded again from the start, so no slot sent
// after a link restart goes unchecked.
void Bench::on_tx_sample(double time)
{
    Sample sample;
    sample.time = time;
    const uint8_t data = top_->tx_data;
    for (int lane = 0; lane < pnt::kLanes; ++lane)
        sample.bits[size_t(lane)] = (data >> lane) & 1;
    if (!decoder_.aligned() && !recording_) {
        recording_ = true;
        recording_base_ = decoder_samples_;
        recorded_.clear();
    }
    if (recording_)
        recorded_.push_back(sample);
    decode(sample.bits, time);
    if (recording_ && decoder_.aligned())
        replay();
}

// A new decoder is first given ideal superframes at the lane phases that the
// live decoder found, so it is aligned when the kept bits begin. Training
// errors of the kept bits are not checked, because the link sends no
// training before it restarts.
void Bench::replay()
{
    constexpr int64_t period = pnt::LaneAligner::kPeriod;
    std::array<int64_t, pnt::kLanes> phase{};
    for (int lane = 0; lane < pnt::kLanes; ++lane)
        phase[size_t(lane)] = ((decoder_.aligner().lane_phase(lane) - recording_base_) % period + period) % period;

    reset_decoder();
    clear_header_flag("a loss of alignment at the decoder", true);
    for (int64_t t = 0; t < 12 * period; ++t) {
        std::array<uint8_t, pnt::kLanes> bits{};
        for (int lane = 0; lane < pnt::kLanes; ++lane) {
            const int64_t distance = ((phase[size_t(lane)] - t) % period + period) % period;
            bits[size_t(lane)] = distance < pnt::kWordBits ? (pnt::kTrainingWord >> distance) & 1 : 0;
        }
        decoder_.push(bits);
        ++decoder_samples_;
    }
    decoder_.restart_training();

    recording_ = false;
    last_valid_slot_ = -1;
    std::vector<Sample> samples;
    samples.swap(recorded_);
    replaying_ = true;
    for (const Sample& sample : samples)
        decode(sample.bits, sample.time);
    replaying_ = false;
}

void Bench::reset_decoder()
{
    decoder_ = top::TransmitDecoder();
    decoder_samples_ = 0;
    ++decoder_epoch_;
    headers_read_ = 0;
    for (int s = 0; s < pnt::kStreams; ++s) {
        decoded_read_[size_t(s)] = 0;
        decoded_time_[size_t(s)].clear();
    }
}

void Bench::decode(const std::array<uint8_t, pnt::kLanes>& bits, double time)
{
    const int64_t training_before = decoder_.training_errors();
    const size_t valid_before = decoder_.symbols(0).size();
    const int64_t slots_before = decoder_.data_slots();
    const int64_t index = decoder_samples_;
    history_[size_t(index % kHistory)] = bits;
    decoder_.push(bits);
    ++decoder_samples_;

    // the slot positions that the aim reads from the sample count
    if (decoder_.data_slots() != slots_before) {
        const SlotBit position = slot_bit(index);
        if (position.slot == 0 || position.bit != pnt::kWordBits)
            fail(time, "testbench: a data slot ended at slot " + std::to_string(position.slot) + " bit " +
                           std::to_string(position.bit) + " of the superframe");
    }
    if (decoder_.symbols(0).size() > valid_before)
        valid_slot(time, decoder_.symbols(0).back().slot);
    for (const std::string& fault : decoder_.take_faults())
        fail(time, fault);
    if (decoder_.training_errors() != training_before) {
        training_errors_seen_ += decoder_.training_errors() - training_before;
        if (time >= gap_until_ && !replaying_)
            fail(time, "training slot missing on the transmit link");
    }
    for (int s = 0; s < pnt::kStreams; ++s)
        while (decoded_time_[size_t(s)].size() < decoder_.symbols(s).size())
            decoded_time_[size_t(s)].push_back(time);
    take_outputs(time);
}

// ------------------------------------------------------------------ checks

void Bench::take_outputs(double time)
{
    for (;;) {
        bool all = true;
        bool any = false;
        for (int s = 0; s < pnt::kStreams; ++s) {
            const bool has = decoded_read_[size_t(s)] < decoder_.symbols(s).size();
            all = all && has;
            any = any || has;
        }
        if (!all) {
            // one stream valid where another is not shows as a stream running ahead
            for (int s = 0; s < pnt::kStreams && any; ++s) {
                const size_t ahead = decoder_.symbols(s).size() - decoded_read_[size_t(s)];
                if (ahead > 64) {
                    fail(decoded_time_[size_t(s)].back(), "stream " + std::to_string(s) +
                                                              " carries valid labels that the others do not");
                    decoded_read_[size_t(s)] = decoder_.symbols(s).size();
                }
            }
            break;
        }
        std::array<pnt::DecodedLabel, pnt::kStreams> vector;
        double when = 0.0;
        for (int s = 0; s < pnt::kStreams; ++s) {
            vector[size_t(s)] = decoder_.symbols(s)[decoded_read_[size_t(s)]];
            when = std::max(when, decoded_time_[size_t(s)][decoded_read_[size_t(s)]]);
            ++decoded_read_[size_t(s)];
        }
        take_headers(vector[0].slot, when);
        compare(vector, when);
    }

    // headers with no label after them yet
    int64_t next_label = std::numeric_limits<int64_t>::max();
    for (int s = 0; s < pnt::kStreams; ++s)
        if (decoded_read_[size_t(s)] < decoder_.symbols(s).size())
            next_label = std::min(next_label, decoder_.symbols(s)[decoded_read_[size_t(s)]].slot);
    take_headers(next_label, time);

    bool drained = headers_read_ == decoder_.headers().size();
    for (int s = 0; s < pnt::kStreams; ++s)
        drained = drained && decoded_read_[size_t(s)] == decoder_.symbols(s).size();
    if (drained) {
        headers_read_ = 0;
        decoder_.clear();
        for (int s = 0; s < pnt::kStreams; ++s) {
            decoded_read_[size_t(s)] = 0;
            decoded_time_[size_t(s)].clear();
        }
    }
}

void Bench::compare(const std::array<pnt::DecodedLabel, pnt::kStreams>& rtl, double time)
{
    for (int s = 1; s < pnt::kStreams; ++s)
        if (rtl[size_t(s)].slot != rtl[0].slot || rtl[size_t(s)].frame_start != rtl[0].frame_start) {
            fail(time, "streams differ in valid or frame start in one slot");
            return;
        }
    ++compared_;
    purge(time);
    const bool in_flight = cut_.active && !cut_.compared && cut_.epoch == decoder_epoch_ &&
                           rtl[0].slot == cut_.data_slot;
    cut_.compared = cut_.compared || in_flight;

    auto same = [&rtl](const top::Expected& expected) {
        for (int s = 0; s < pnt::kStreams; ++s)
            if (rtl[size_t(s)].label != expected.label[size_t(s)] || rtl[0].frame_start != expected.frame_start)
                return false;
        return true;
    };

    if (plant_ != 0 && compared_ == plant_ && !expected_.empty())
        expected_.front().label[0] ^= 1;

    PhaseResult& result = results_[phase_at(time)];
    if (expected_.empty()) {
        char text[160];
        std::snprintf(text, sizeof text, "valid label 0x%03x 0x%03x 0x%03x 0x%03x where the model has none",
                      rtl[0].label, rtl[1].label, rtl[2].label, rtl[3].label);
        fail(time, text);
        return;
    }
    // Labels lost in transmit idle or a transmit reset are skipped once, in
    // order. The search passes over labels older than the stale bound,
    // because a label from before the event can equal the first one after it
    // by chance (one in 2^16 per vector at 16-QAM), and a stale label that
    // the RTL sends still fails, with no later match.
    const bool resync = resync_pending_ && time > resync_after_;
    int64_t skipped = 0;
    if (!same(expected_.front()) && resync) {
        for (size_t k = 1; k < expected_.size(); ++k)
            if (same(expected_[k]) &&
                !(resync && time - expected_[k].input_time > latency_reference_ + kStaleMargin)) {
                skipped = int64_t(k);
                result.skipped += skipped;
                expected_.erase(expected_.begin(), expected_.begin() + ptrdiff_t(k));
                break;
            }
    }
    if (resync) {
        resync_pending_ = false;
        std::printf("%s: %.3f us, first label after %s, %" PRId64 " labels and %" PRId64
                    " headers skipped, %.3f us after its end\n",
                    name_.c_str(), time / kMicro, resync_what_.c_str(), skipped, resync_headers_,
                    (time - resync_after_) / kMicro);
        if (skipped == 0)
            fail(time, "no label was lost in " + resync_what_);
        if (double(skipped) * kDataSlot > time - resync_from_ + kPinMargin)
            fail(time, std::to_string(skipped) + " labels skipped, more than the data slots since " + resync_what_ +
                           " began");
        if (!rtl[0].frame_start)
            fail(time, "the first valid label after " + resync_what_ + " is not the first of its frame");
    }
    const top::Expected& head = expected_.front();
    if (!same(head)) {
        char text[400];
        std::snprintf(text, sizeof text,
                      "label mismatch at block %" PRId64 " offset %d (air symbol %" PRId64
                      "): expected %03x %03x %03x %03x frame start %d, got %03x %03x %03x %03x frame start %d",
                      head.block, head.offset, head.air, head.label[0], head.label[1], head.label[2],
                      head.label[3], int(head.frame_start), rtl[0].label, rtl[1].label, rtl[2].label,
                      rtl[3].label, int(rtl[0].frame_start));
        fail(time, text);
        expected_.pop_front();
        return;
    }

    const double latency = time - head.input_time;
    if (time > stale_after_) {
        stale_after_ = kNever;
        if (latency > latency_reference_ + kStaleMargin) {
            char text[160];
            std::snprintf(text, sizeof text, "stale label: latency %.3f us after the event, %.3f us before it",
                          latency / kMicro, latency_reference_ / kMicro);
            fail(time, text);
        }
    }
    check_label_header(head, rtl, time);
    result.blocks.insert(head.block);
    if (controller_tag_ >= 0 && head.generation == controller_generation_ &&
        case_.phases[phase_at(time)].kind == "controller") {
        int64_t errors = 0;
        for (int s = 0; s < pnt::kStreams; ++s)
            errors += rtl[size_t(s)].label != air_->label(head.air, s);
        if (head.block >= controller_tag_) {
            result.truth_labels += pnt::kStreams;
            result.truth_errors += errors;
        } else {
            result.baseline_labels += pnt::kStreams;
            result.baseline_errors += errors;
        }
    }

    if (ramp_active_ && head.generation == generation_) {
        int64_t wrong = 0;
        for (int s = 0; s < pnt::kStreams; ++s)
            wrong += rtl[size_t(s)].label != air_->label(head.air, s);
        ramp_wrong_[head.block] += wrong;
    }

    if (hit_air_ >= 0 && head.air + loop_.frame_length > hit_air_) {
        int64_t wrong = 0;
        for (int s = 0; s < pnt::kStreams; ++s)
            wrong += rtl[size_t(s)].label != air_->label(head.air, s);
        hit_wrong_[head.block] += wrong;
    }
    last_latency_ = latency;
    result.latency_min = std::min(result.latency_min, latency);
    result.latency_max = std::max(result.latency_max, latency);
    if (result.first_output < 0.0)
        result.first_output = time;
    result.last_output = time;
    ++result.matched;
    ++matched_;
    if (latency > 120.0 * kMicro)
        fail(time, "pin-to-pin latency above the 120 us limit");
    if (result.event_end >= 0.0 && result.resumed < 0.0 && time > result.event_end)
        result.resumed = time;
    cut_.matched = cut_.matched || in_flight;
    expected_.pop_front();
}

// entries of the model replaced by a datapath or board reset
void Bench::purge(double time)
{
    if (time < purge_at_)
        return;
    for (auto* queue : {&expected_, &expected_headers_})
        while (!queue->empty() && queue->front().generation <= purge_generation_)
            queue->pop_front();
    purge_at_ = kNever;
}

void Bench::check_overdue(double time, bool final)
{
    purge(time);
    if (resync_pending_)
        return;
    for (auto* queue : {&expected_headers_, &expected_})
        while (!queue->empty() &&
               queue->front().input_time + (queue == &expected_ ? allowance_ : kHeaderDue) < time) {
            const top::Expected& head = queue->front();
            char text[200];
            std::snprintf(text, sizeof text,
                          "%s %s of block %" PRId64 " offset %d (air symbol %" PRId64 ") never arrived",
                          final ? "at the end," : "", head.header ? "header" : "label", head.block, head.offset,
                          head.air);
            fail(time, text);
            queue->pop_front();
            if (stop_)
                return;
        }
}

// ------------------------------------------------------------------ run

int Bench::run(double limit)
{
    const Phase& last = case_.phases.back();
    const double end = last.start + last.duration;
    if (limit > 0.0 && end > limit)
        throw std::invalid_argument("case runs longer than the limit");

    top_->ref_clk = 0;
    top_->rst_n = 0;
    top_->spi_sclk = 0;
    top_->spi_cs_n = 1;
    top_->spi_mosi = 0;
    top_->rx_a_clk = 0;
    top_->rx_a_data = 0;
    top_->rx_b_clk = 0;
    top_->rx_b_data = 0;
    top_->link_pll_unlock = 0;
    top_->eval();

    size_t started = 0;
    bool ended = false;
    double next_check = 10.0 * kMicro;

    while (!stop_) {
        const double boundary = started < case_.phases.size() ? case_.phases[started].start : kNever;
        double next = std::min({next_ref_, links_[0]->next_event(), links_[1]->next_event(), spi_.next_event(),
                                next_sample_, boundary, next_check,
                                timers_.empty() ? kNever : timers_.begin()->first, ended ? kNever : end});
        if (!top_->rst_n)
            next = std::min(next, release_time_);
        uint64_t step = uint64_t(std::llround(next));
        if (top_->eventsPending())
            step = std::min(step, top_->nextTimeSlot());
        step = std::max<uint64_t>(step, context_->time());
        context_->time(step);
        const double now = double(step);
        const double due = now + 0.5;
        if (!ended && end < due) {
            // the last counter reads finish after the case ends
            ended = true;
            finish_phase(case_.phases.size() - 1, now);
            check_overdue(now, true);
        }
        if (ended && (!spi_.busy() || now > end + 100.0 * kMicro))
            break;

        if (next_ref_ < due) {
            ref_level_ ^= 1;
            top_->ref_clk = ref_level_;
            next_ref_ += ref_half_;
        }
        if (!top_->rst_n && release_time_ < due)
            top_->rst_n = 1;
        while (!timers_.empty() && timers_.begin()->first < due) {
            const auto action = timers_.begin()->second;
            timers_.erase(timers_.begin());
            action(now);
        }
        for (int link = 0; link < 2; ++link)
            if (links_[size_t(link)]->next_event() < due) {
                links_[size_t(link)]->apply(due);
                if (link == 0) {
                    top_->rx_a_clk = links_[0]->clock();
                    top_->rx_a_data = links_[0]->data();
                } else {
                    top_->rx_b_clk = links_[1]->clock();
                    top_->rx_b_data = links_[1]->data();
                }
            }
        if (spi_.next_event() < due) {
            uint8_t sclk = top_->spi_sclk, cs_n = top_->spi_cs_n, mosi = top_->spi_mosi;
            spi_.apply(due, top_->spi_miso, sclk, cs_n, mosi);
            top_->spi_sclk = sclk;
            top_->spi_cs_n = cs_n;
            top_->spi_mosi = mosi;
        }
        if (next_sample_ < due) {
            samples_due_.pop_front();
            next_sample_ = samples_due_.empty() ? kNever : samples_due_.front();
            on_tx_sample(now);
        }
        if (boundary < due) {
            if (started > 0)
                finish_phase(started - 1, now);
            start_phase(started, now);
            ++started;
        }
        if (next_check < due) {
            check_overdue(now, false);
            next_check += 10.0 * kMicro;
            if (progress_)
                std::printf("%s: %.0f us\n", name_.c_str(), now / kMicro);
        }
        top_->eval();
        observe(now);
    }
    const double stopped = double(context_->time());
    top_->final();

    if (!counters_read_)
        fail(stopped, "link counters were never read");
    check_header_frames(stopped, true);
    for (const std::string& what : awaited_)
        fail(stopped, "register check never ran: " + what);

    // tally
    std::printf("\n%-4s %-12s %9s %9s %9s %8s %8s %9s %9s %9s %10s\n", "", "phase", "start us", "length us",
                "outputs", "headers", "skipped", "lat min", "lat max", "resume us", "rate M/s");
    for (size_t k = 0; k < case_.phases.size(); ++k) {
        const Phase& phase = case_.phases[k];
        const PhaseResult& result = results_[k];
        char latency_min[16] = "-", latency_max[16] = "-", resume[16] = "-", rate[16] = "-";
        if (result.matched > 0) {
            std::snprintf(latency_min, sizeof latency_min, "%.3f", result.latency_min / kMicro);
            std::snprintf(latency_max, sizeof latency_max, "%.3f", result.latency_max / kMicro);
        }
        if (result.matched > 1 && result.last_output > result.first_output)
            std::snprintf(rate, sizeof rate, "%.3f",
                          double(result.matched - 1) / ((result.last_output - result.first_output) / kMicro));
        if (result.resumed >= 0.0)
            std::snprintf(resume, sizeof resume, "%.3f", (result.resumed - result.event_end) / kMicro);
        std::printf("%-4zu %-12s %9.1f %9.1f %9" PRId64 " %8" PRId64 " %8" PRId64 " %9s %9s %9s %10s\n", k,
                    phase.kind.c_str(), phase.start / kMicro, phase.duration / kMicro, result.matched,
                    result.headers, result.skipped, latency_min, latency_max, resume, rate);
    }
    std::printf("\n%s: N=%d L=%d D=%d S=%d, %" PRIu64 " dp cycles, %" PRId64 " SPI frames, %" PRId64
                " and %" PRId64 " bit errors on links A and B, %" PRId64 " training errors at the decoder\n",
                name_.c_str(), TOP_N, TOP_L, TOP_D, TOP_S, dp_cycles_, spi_.frames(), links_[0]->flipped(),
                links_[1]->flipped(), training_errors_seen_);
    std::printf("%s: model loop loads %" PRId64 ", pilot check faults %" PRId64 ", new searches %" PRId64 "\n",
                name_.c_str(), model_->loads(), model_->faults(), model_->resyncs());
    std::printf("%s: transmit decoder %s, %" PRId64 " data slots\n", name_.c_str(),
                decoder_.aligned() ? "aligned" : "not aligned", decoder_.data_slots());
    std::printf("%s: %" PRId64 " headers read, %" PRId64 " equal to the model's, %" PRId64
                " label vectors checked against their header, %" PRId64
                " headers whose block the final path did not read in the loop\n",
                name_.c_str(), headers_, headers_matched_, header_labels_, headers_unplaced_);
    std::printf("%s: %" PRId64 " label vectors compared, %" PRId64 " matched, %" PRId64 " errors\n", name_.c_str(),
                compared_, matched_, mismatches_);
    if (matched_ == 0 && mismatches_ == 0)
        fail(stopped, "nothing was compared");
    if (decision_) {
        int downs = 0, ups = 0, again = 0, landed = 0, dropped = 0, ups_landed = 0;
        int64_t reported = -1;
        for (const ModelReport& entry : model_reports_)
            if (entry.generation == generation_)
                reported = std::max(reported, entry.report.block);
        std::printf("\n%-10s %-5s %-5s %9s %-6s %11s %11s %11s\n", "decided us", "from", "to", "figure dB", "block",
                    "commit us", "landed us", "reaction us");
        for (const ModeChange& change : changes_) {
            const bool up = top::ModeDecision::operating_point(change.to) >
                            top::ModeDecision::operating_point(change.from);
            again += change.again;
            downs += !change.again && !up;
            ups += up;
            landed += change.landed >= 0.0;
            ups_landed += up && change.landed >= 0.0;
            dropped += change.dropped;
            char figure[16] = "-", commit[16] = "-", land[16] = "-", reaction[16] = "-";
            if (!change.again)
                std::snprintf(figure, sizeof figure, "%.2f", change.figure);
            if (change.committed >= 0.0)
                std::snprintf(commit, sizeof commit, "%.3f", change.committed / kMicro);
            if (change.landed >= 0.0) {
                std::snprintf(land, sizeof land, "%.3f", change.landed / kMicro);
                std::snprintf(reaction, sizeof reaction, "%.3f", (change.landed - change.decided) / kMicro);
            }
            std::printf("%-10.3f %-5d %-5d %9s %-6" PRId64 " %11s %11s %11s%s%s\n", change.decided / kMicro,
                        change.from, change.to, figure, change.tag, commit, land, reaction,
                        change.again ? "  committed again" : "", change.dropped ? "  dropped at a loop stop" : "");
            if (change.landed < 0.0 && !change.dropped && change.generation == generation_ && change.tag <= reported)
                fail(stopped, "the change to mode " + std::to_string(change.to) + " for block " +
                                  std::to_string(change.tag) + " did not land there");
        }
        std::printf("\n%s: quality reports: %" PRId64 " read, %" PRId64 " new, %" PRId64 " compared with the model "
                    "(%" PRId64 " of them invalid, frame word only), %" PRId64 " frames passed unread, %" PRId64
                    " used for the decision, %" PRId64 " formed by the model\n",
                    name_.c_str(), reports_read_, reports_fresh_, reports_compared_, reports_invalid_,
                    frames_skipped_, reports_used_, model_report_count_);
        std::printf("%s: %" PRId64 " reports read checked against the decision table\n", name_.c_str(), audited_);
        std::printf("%s: mode changes: %zu committed (%d down, %d up, %d again after a loop stop), %d landed where "
                    "asked, %d dropped at a loop stop; %" PRId64 " step ups with the known figure checked\n",
                    name_.c_str(), changes_.size(), downs, ups, again, landed, dropped, step_checks_);
        if (reports_compared_ == 0)
            fail(stopped, "no quality report was compared with the model");
        if (step_checks_ < ups_landed)
            fail(stopped, std::to_string(ups_landed) + " step ups landed and " + std::to_string(step_checks_) +
                              " had their known figure checked");
    }
    std::printf("%s %s\n", name_.c_str(), mismatches_ ? "FAILED" : "passed");
    return mismatches_ ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv)
{
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    std::map<std::string, std::string> options;
    for (int k = 1; k < argc; ++k) {
        const std::string argument = argv[k];
        const size_t equals = argument.find('=');
        if (argument[0] == '+')
            continue;
        if (equals == std::string::npos) {
            std::fprintf(stderr, "argument %s is not name=value\n", argv[k]);
            return 2;
        }
        options[argument.substr(0, equals)] = argument.substr(equals + 1);
    }
    auto option = [&options](const std::string& name, const std::string& fallback) {
        const auto found = options.find(name);
        return found == options.end() ? fallback : found->second;
    };
    try {
        const Case test_case = read_case(option("case", ""));
        Bench bench(test_case, option("name", "top-sim"), std::stoll(option("plant", "0")),
                    std::stoi(option("print", "10")));
        return bench.run(std::stod(option("limit", "0")) * kMicro);
    } catch (const std::exception& error) {
        std::printf("ERROR %s\n", error.what());
        std::printf("%s FAILED\n", option("name", "top-sim").c_str());
        return 1;
    }
}
