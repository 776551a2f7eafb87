#include "pnt/quality.hpp"

#include <cmath>
#include <limits>
#include <stdexcept>

#include "pnt/modes.hpp"

namespace pnt {

namespace {

int64_t clip(int64_t error)
{
    return error < -kQualityClip ? -kQualityClip : error > kQualityClip ? kQualityClip : error;
}

}  // namespace

uint32_t quality_term(int32_t y_i, int32_t y_q, int level_i, int level_q)
{
    const int64_t e_i = clip(int64_t(y_i) - 256 * int64_t(level_i));
    const int64_t e_q = clip(int64_t(y_q) - 256 * int64_t(level_q));
    return uint32_t(e_i * e_i + e_q * e_q);
}

std::array<uint32_t, kQualityWords> quality_words(const QualityReport& report)
{
    std::array<uint32_t, kQualityWords> words{};
    words[0] = uint32_t(report.block & 0xFF) | uint32_t(report.mode & 7) << 8 | uint32_t(report.valid) << 16;
    for (int s = 0; s < kStreams; ++s) {
        words[size_t(1 + 2 * s)] = report.data_sum[size_t(s)];
        words[size_t(2 + 2 * s)] = report.known_sum[size_t(s)];
    }
    return words;
}

double quality_snr_db(uint32_t sum, int64_t count, int mode)
{
    check_mode(mode);
    if (count <= 0)
        throw std::invalid_argument("a quality figure needs at least one symbol");
    if (sum == 0)
        return std::numeric_limits<double>::infinity();
    return 10.0 * std::log10(double(mode_of(mode).energy) * 65536.0 * double(count) / double(sum));
}

}  // namespace pnt
