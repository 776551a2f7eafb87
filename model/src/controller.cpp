#include "pnt/controller.hpp"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace pnt {

namespace {

constexpr double kPi = 3.14159265358979323846;

int quantize_coefficient(double value, int& saturated)
{
    const double limit = double(1 << (kCoefficientBits - 1));
    const double rounded = std::floor(value * (1 << kCoefficientFraction) + 0.5);
    const double clamped = std::clamp(rounded, -limit, limit - 1.0);
    saturated += clamped != rounded;
    return int(clamped);
}

uint16_t angle_code(double radians)
{
    const double turns = radians / (2.0 * kPi);
    return uint16_t(int64_t(std::floor(turns * 65536.0 + 0.5)) & 0xFFFF);
}

}  // namespace

bool invert(const Matrix4& matrix, Matrix4& inverse)
{
    Matrix4 a = matrix;
    for (int r = 0; r < kStreams; ++r)
        for (int c = 0; c < kStreams; ++c)
            inverse[r][c] = r == c ? 1.0 : 0.0;

    for (int column = 0; column < kStreams; ++column) {
        int pivot = column;
        for (int r = column + 1; r < kStreams; ++r)
            if (std::abs(a[r][column]) > std::abs(a[pivot][column]))
                pivot = r;
        if (std::abs(a[pivot][column]) < 1e-12)
            return false;
        std::swap(a[pivot], a[column]);
        std::swap(inverse[pivot], inverse[column]);

        const Cplx scale = 1.0 / a[column][column];
        for (int c = 0; c < kStreams; ++c) {
            a[column][c] *= scale;
            inverse[column][c] *= scale;
        }
        for (int r = 0; r < kStreams; ++r) {
            if (r == column)
                continue;
            const Cplx factor = a[r][column];
            for (int c = 0; c < kStreams; ++c) {
                a[r][c] -= factor * a[column][c];
                inverse[r][c] -= factor * inverse[column][c];
            }
        }
    }
    return true;
}

ParameterSet controller_parameters(const Matrix4& channel, int mode)
{
    Matrix4 inverse;
    if (!invert(channel, inverse))
        throw std::runtime_error("channel estimate is singular");

    ParameterSet set;
    set.mode = mode;
    for (int s = 0; s < kStreams; ++s)
        for (int r = 0; r < kStreams; ++r) {
            const Cplx w = inverse[s][r] * double(kOutputLevel);
            set.w_i[s][r] = quantize_coefficient(w.real(), set.saturated);
            set.w_q[s][r] = quantize_coefficient(w.imag(), set.saturated);
        }

    // path angle from its two co-polar gains
    for (int a = 0; a < 2; ++a)
        for (int b = 0; b < 2; ++b) {
            const Cplx sum = channel[2 * a][2 * b] + channel[2 * a + 1][2 * b + 1];
            set.reference_angle[a * 2 + b] = angle_code(std::arg(sum));
        }
    return set;
}

std::vector<uint32_t> ParameterSet::packed_w() const
{
    std::vector<uint32_t> words((kStreams * kStreams * 2 * kCoefficientBits + 31) / 32, 0);
    const uint32_t mask = (1u << kCoefficientBits) - 1;
    for (int s = 0; s < kStreams; ++s)
        for (int r = 0; r < kStreams; ++r)
            for (int part = 0; part < 2; ++part) {
                const uint32_t value = uint32_t(part == 0 ? w_i[s][r] : w_q[s][r]) & mask;
                const int base = ((s * 4 + r) * 2 + part) * kCoefficientBits;
                for (int bit = 0; bit < kCoefficientBits; ++bit)
                    if ((value >> bit) & 1)
                        words[(base + bit) / 32] |= 1u << ((base + bit) % 32);
            }
    return words;
}

uint64_t ParameterSet::packed_angles() const
{
    uint64_t packed = 0;
    for (int path = 0; path < 4; ++path)
        packed |= uint64_t(reference_angle[path]) << (16 * path);
    return packed;
}

void PilotCorrelator::add(int offset, const std::array<int, kStreams>& x_i,
                          const std::array<int, kStreams>& x_q)
{
    if (frame_.kind(offset) != SymbolKind::orthogonal_pilot)
        return;
    for (int s = 0; s < kStreams; ++s) {
        bool i_negative, q_negative;
        frame_.known_signs(s, offset, i_negative, q_negative);
        const int64_t k_i = i_negative ? -1 : 1;
        const int64_t k_q = q_negative ? -1 : 1;
        for (int r = 0; r < kStreams; ++r) {
            real_[r][s] += x_i[r] * k_i + x_q[r] * k_q;
            imag_[r][s] += x_q[r] * k_i - x_i[r] * k_q;
        }
    }
    ++count_;
}

Matrix4 PilotCorrelator::channel() const
{
    if (!complete())
        throw std::logic_error("pilot correlation is incomplete");
    Matrix4 correlations;
    for (int r = 0; r < kStreams; ++r)
        for (int s = 0; s < kStreams; ++s)
            correlations[r][s] = Cplx(double(real_[r][s]), double(imag_[r][s]));
    return channel_from_correlations(correlations, mode_);
}

Matrix4 channel_from_correlations(const Matrix4& correlations, int mode)
{
    // each pilot of a stream adds |k|^2 = 2 times the known level to its own sum
    const int pilots = AirFrame::kPreambleLength - AirFrame::kShortLength;
    const double norm = 1.0 / (2.0 * pilots * mode_of(mode).known_level);
    Matrix4 estimate;
    for (int r = 0; r < kStreams; ++r)
        for (int s = 0; s < kStreams; ++s)
            estimate[r][s] = correlations[r][s] * norm;
    return estimate;
}

Matrix4 loop_frame_matrix(const Channel& channel, int mode, const std::array<uint32_t, 3>& loop_start)
{
    const auto radians = [](uint32_t phase) { return 2.0 * kPi * double(phase) * 0x1.0p-32; };
    const Matrix4 path = channel.effective_matrix();
    const double scale = channel.level_scale(mode);

    Matrix4 seen;
    for (int r = 0; r < kStreams; ++r)
        for (int s = 0; s < kStreams; ++s) {
            double turn = -radians(loop_start[1 + (s >> 1)]);
            if ((r >> 1) == 0)
                turn -= radians(loop_start[0]);
            seen[r][s] = scale * path[r][s] * std::polar(1.0, turn);
        }
    return seen;
}

ParameterSet genie_parameters(const Channel& channel, int mode, const std::array<uint32_t, 3>& loop_start)
{
    return controller_parameters(loop_frame_matrix(channel, mode, loop_start), mode);
}

}  // namespace pnt
