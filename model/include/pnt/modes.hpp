// Slicer mode table, the one source of every quantity that depends on the mode
#pragma once

#include <cstdlib>
#include <stdexcept>

namespace pnt {

struct Mode {
    int points = 0;        // constellation size
    int outer_level = 0;   // O, the largest level on each axis and the slicer's clamp
    int known_level = 0;   // K, the level of the preamble and pilot points
    bool cross = false;    // corners of the square removed
    int energy = 0;        // Es, mean over the points in level^2
};

constexpr int kModeCodes = 8;

// The cross keeps no point whose two levels both exceed the edge level
constexpr int kCrossEdgeLevel = 31;

inline const Mode& mode_of(int code)
{
    static constexpr Mode table[kModeCodes] = {
        {0, 0, 0, false, 0},              // idle
        {4, 1, 1, false, 2},              // 4-QAM
        {16, 3, 3, false, 10},            // 16-QAM
        {64, 7, 7, false, 42},            // 64-QAM
        {256, 15, 15, false, 170},        // 256-QAM
        {1024, 31, 31, false, 682},       // 1024-QAM
        {4096, 63, 63, false, 2730},      // 4096-QAM
        {2048, 47, 39, true, 1322},       // 2048-QAM
    };
    if (code < 0 || code >= kModeCodes)
        throw std::invalid_argument("mode code must be 0 to 7");
    return table[code];
}

// the codes a slicer, a transmitter and a parameter set accept
inline bool slicer_mode(int code) { return code >= 1 && code < kModeCodes; }

inline void check_mode(int code)
{
    if (!slicer_mode(code))
        throw std::invalid_argument("slicer mode code must be 1 to 7");
}

// whether a pair of odd levels is a point of the constellation
inline bool constellation_point(int code, int level_i, int level_q)
{
    const Mode& mode = mode_of(code);
    const int outer = mode.outer_level;
    if ((level_i & 1) == 0 || (level_q & 1) == 0 || std::abs(level_i) > outer || std::abs(level_q) > outer)
        return false;
    return !mode.cross || std::abs(level_i) <= kCrossEdgeLevel || std::abs(level_q) <= kCrossEdgeLevel;
}

// index of a level on its axis
inline int level_index(int code, int level) { return (level + mode_of(code).outer_level) >> 1; }

}  // namespace pnt
