#include "pnt/tentative_path.hpp"

namespace pnt {

TentativeOutput tentative_path(const TentativeInput& in, const CoefficientTable& w_i,
                               const CoefficientTable& w_q, int mode)
{
    // receive rotators, antenna 0 only
    StreamValues z = in.x;
    z[0] = rotate(in.x[0], in.angles[kPhaseD], kSampleWidth);
    z[1] = rotate(in.x[1], in.angles[kPhaseD], kSampleWidth);

    const EqualizerOutput equalized = equalize(w_i, w_q, z);

    TentativeOutput out;
    for (int s = 0; s < kStreams; ++s) {
        const uint16_t angle = in.angles[kPhaseT0 + (s >> 1)];
        out.y[s] = rotate(equalized.u[s], angle, kEqualizedWidth);
        out.g[s] = rotate(equalized.p0[s], angle, kEqualizedWidth);

        if (in.known.known) {
            out.level[s] = known_point(in.known, s, mode);
        } else {
            out.level[s] = slice(out.y[s], mode).level;
        }
        out.error[s] = error_of(out.y[s], out.level[s]);
    }
    return out;
}

}  // namespace pnt
