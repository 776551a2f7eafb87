// Per-stream signal-quality sums of the final path
#pragma once

#include <array>
#include <cstdint>

#include "pnt/transmitter.hpp"

namespace pnt {

constexpr int kQualityClip = 511;
constexpr int kQualityWords = 9;

// clipped squared error of one stream's value (y_i, y_q) against 256 times
// the point (level_i, level_q)
uint32_t quality_term(int32_t y_i, int32_t y_q, int level_i, int level_q);

// Sums of one frame that the final path read whole within one loop run.
// Data symbols go to data_sum, known symbols from offset 64 on to known_sum.
struct QualityReport {
    int64_t block = 0;   // low 8 bits go to the frame word
    int mode = 0;
    bool valid = false;
    std::array<uint32_t, kStreams> data_sum{};
    std::array<uint32_t, kStreams> known_sum{};
};

// frame word, then data and known sum of each stream
std::array<uint32_t, kQualityWords> quality_words(const QualityReport& report);

// Es/N0 in dB that a sum over `count` symbols gives against the mode's
// mean energy; a sum of zero gives +infinity
double quality_snr_db(uint32_t sum, int64_t count, int mode);

}  // namespace pnt
