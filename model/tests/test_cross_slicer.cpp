#include <algorithm>
#include <cstdlib>
#include <vector>

#include "pnt/datapath.hpp"
#include "test.hpp"

using namespace pnt;

namespace {

constexpr int kCross = 7;

struct Point {
    int i;
    int q;
};

std::vector<Point> cross_points()
{
    std::vector<Point> points;
    for (int i = -47; i <= 47; i += 2)
        for (int q = -47; q <= 47; q += 2)
            if (constellation_point(kCross, i, q))
                points.push_back({i, q});
    return points;
}

// level of one part alone, whose cell is 256 (level - 1) to 256 (level + 1) - 1
int cell_level(int32_t value) { return std::max(-47, std::min(47, 2 * (value >> 9) + 1)); }

// Nearest point of the cross by search over all 2048 points. Among equally
// near points the one that keeps the I part's own level wins, then the one
// that keeps the Q part's, which is the cell rule on each axis and the tie
// rule of the corners.
Point nearest(int32_t value_i, int32_t value_q, const std::vector<Point>& points)
{
    const int own_i = cell_level(value_i);
    const int own_q = cell_level(value_q);
    Point best{0, 0};
    int64_t best_distance = -1;
    int best_rank = 0;
    for (const Point& point : points) {
        const int64_t di = int64_t(value_i) - 256 * point.i;
        const int64_t dq = int64_t(value_q) - 256 * point.q;
        const int64_t distance = di * di + dq * dq;
        const int rank = 2 * (point.i != own_i) + (point.q != own_q);
        if (best_distance < 0 || distance < best_distance || (distance == best_distance && rank < best_rank)) {
            best = point;
            best_distance = distance;
            best_rank = rank;
        }
    }
    return best;
}

void expect_decision(int32_t value_i, int32_t value_q, int level_i, int level_q)
{
    const SliceResult decision = slice({value_i, value_q}, kCross);
    EXPECT_EQ(decision.level.i, level_i);
    EXPECT_EQ(decision.level.q, level_q);
    EXPECT_EQ(decision.index_i, (level_i + 47) / 2);
    EXPECT_EQ(decision.index_q, (level_q + 47) / 2);
}

void expect_nearest(int32_t value_i, int32_t value_q, const std::vector<Point>& points)
{
    const Point expected = nearest(value_i, value_q, points);
    const SliceResult decision = slice({value_i, value_q}, kCross);
    if (decision.level.i == expected.i && decision.level.q == expected.q)
        return;
    EXPECT_EQ(decision.level.i, expected.i);
    EXPECT_EQ(decision.level.q, expected.q);
}

}  // namespace

// the examples of the datapath arithmetic chapter, values in units of 256
PNT_TEST(cross_slicer_examples)
{
    expect_decision(10291, 2560, 41, 11);     // 40.2, 10.0
    expect_decision(10291, 9114, 41, 31);     // 40.2, 35.6
    expect_decision(9114, -10291, 31, -41);   // 35.6, -40.2
    expect_decision(9300, -9300, 37, -31);    // tie keeps I
    expect_decision(-9300, 9300, -37, 31);
    expect_decision(9216, -9217, 31, -37);    // Q larger by one
    expect_decision(15360, 14080, 47, 31);    // 60.0, 55.0, beyond the clamp
    expect_decision(-65536, 65535, -47, 31);
    expect_decision(65535, -65536, 31, -47);
}

// Exact nearest point against a search over the whole constellation: a
// grid over the square and beyond the clamp, the diagonals of the corners
// to within one LSB, and every pair of cell boundaries.
PNT_TEST(cross_slicer_is_nearest_point)
{
    const std::vector<Point> points = cross_points();
    EXPECT_EQ(int(points.size()), 2048);

    std::vector<int32_t> grid = {-65536, -40000, -20000, 20000, 40000, 65535};
    for (int32_t value = -15000; value <= 15000; value += 97)
        grid.push_back(value);
    for (int32_t value_i : grid)
        for (int32_t value_q : grid)
            expect_nearest(value_i, value_q, points);

    for (int32_t magnitude = 7900; magnitude <= 16500; magnitude += 3)
        for (int offset = -1; offset <= 1; ++offset)
            for (int sign_i : {-1, 1})
                for (int sign_q : {-1, 1})
                    expect_nearest(sign_i * magnitude, sign_q * (magnitude + offset), points);

    std::vector<int32_t> boundaries;
    for (int k = -25; k <= 25; ++k)
        for (int offset : {-1, 0})
            boundaries.push_back(512 * k + offset);
    for (int32_t value_i : boundaries)
        for (int32_t value_q : boundaries)
            expect_nearest(value_i, value_q, points);
}
