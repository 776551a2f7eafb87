// Pilot agreement of each frame in the tentative path
#pragma once

#include <array>
#include <cstdint>

#include "pnt/tentative_path.hpp"

namespace pnt {

// Sums over pilots after the preamble, per transmit antenna b. The antenna-1
// part y - g turns with the error of t_b and the antenna-0 part g with that
// of d + t_b, each correlated with the known signs. The magnitude sums add
// |I| + |Q| of every correlated stream.
struct PilotSums {
    struct Part {
        int64_t i = 0;
        int64_t q = 0;
        int64_t magnitude = 0;
    };
    std::array<Part, 2> far{};    // antenna 1
    std::array<Part, 2> near{};   // antenna 0
};

// A frame's part agrees when its angle lies within 45 degrees (I > |Q|) and
// its coherent sum is more than a quarter of its magnitude sum, which a loop
// that turns through a whole cycle within the frame cannot reach.
bool part_agrees(const PilotSums::Part& part);
bool sums_agree(const PilotSums& sums);

// A window of the frame's pilots shows the loop settled when the angle of
// each antenna's whole sum (near plus far) is within atan(2^-shift), the
// shift growing by one per bit of the mode so that the limit follows the
// angle between the outer points. It shows the loop steady when the angle
// is within four times that, but never more than atan(1/4) (14 degrees):
// the whole sum turns by about half of d, and at 4-QAM a d error that
// breaks the decisions would otherwise pass.
int settle_shift(int mode);
int steady_shift(int mode);
constexpr int kSteadyMargin = 2;
constexpr int kSteadyShiftLeast = 2;

// Frame offsets come with every output of the running loop. The sums clear
// at offset 0 and at every restart. The pilots at offsets 96 to N - 2L form
// four windows of equal length, and the last one closes the frame early
// enough for a result to reach the next frame start. The result then stands
// until the next frame closes, the loop restarts or it stops. Until a closed
// frame shows every window settled, and afterwards whenever a closed frame
// shows a window that is not steady, the next frame start breaks the run.
// A frame's windows include the last window of the frame before, because
// a loop error at the end of one frame is pulled back only after the
// preamble of the next, and its first data symbols still carry it.
class PilotCheck {
public:
    PilotCheck(int frame_length, int subblock_length);

    void restart();
    // true when this output closed a frame
    bool add(int offset, const TentativeOutput& out, int mode);
    // a frame start enters the datapath; true when it breaks the run
    bool take_break();

    bool result_valid() const { return result_valid_; }
    bool result_fault() const { return result_fault_; }
    bool result_settled() const { return result_settled_; }
    bool result_steady() const { return result_steady_; }
    bool settled() const { return settled_; }
    bool break_pending() const { return break_pending_; }
    const PilotSums& closed() const { return closed_; }
    int window_length() const { return window_; }
    int64_t frames() const { return frames_; }
    int64_t faults() const { return faults_; }
    int64_t unsettled() const { return unsettled_; }
    int64_t unsteady() const { return unsteady_; }

private:
    void clear_frame();

    int frame_length_;
    int subblock_length_;
    int window_;
    PilotSums sums_;
    std::array<int64_t, 2> whole_i_{}, whole_q_{};
    bool windows_settled_ = true;
    bool windows_steady_ = true;
    bool last_settled_ = true;    // last window of the frame before
    bool last_steady_ = true;
    PilotSums closed_;
    bool result_valid_ = false;
    bool result_fault_ = false;
    bool result_settled_ = false;
    bool result_steady_ = false;
    bool settled_ = false;
    bool break_pending_ = false;
    int64_t frames_ = 0;
    int64_t faults_ = 0;
    int64_t unsettled_ = 0;
    int64_t unsteady_ = 0;
};

}  // namespace pnt
