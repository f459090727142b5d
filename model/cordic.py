"""CORDIC rotation (derotator) and vectoring (pilot unit, CP angle), bit-exact."""

from .arith import sat

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
ITERATIONS = len(ATAN)
GAIN_CORRECTION = 2487


def rotate(x, y, angle):
    """Rotate (x, y) by angle (unsigned 16-bit turn) on registers without gain correction."""
    angle &= 0xFFFF
    quadrant = angle >> 14
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    z = angle & 0x3FFF
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return x, y


def vector(i, q):
    """Phase (unsigned 16-bit turn) and 8-bit magnitude of a 12-bit sample."""
    if not (-2048 <= i < 2048 and -2048 <= q < 2048):
        raise ValueError("vectoring CORDIC input outside 12 bits")
    x, y = 4 * i, 4 * q
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
    return z & 0xFFFF, min(255, x >> 7)


def derotate(i, q, phase, mu, freq):
    """Rotate a Farrow output by minus the NCO phase at its own instant."""
    if not (-2048 <= i < 2048 and -2048 <= q < 2048):
        raise ValueError("derotator input outside 12 bits")
    theta = (phase - ((mu * freq) >> 16)) & 0xFFFF
    x, y = rotate(4 * i, 4 * q, -theta)
    out_i = sat((x * GAIN_CORRECTION + (1 << 13)) >> 14, 12)
    out_q = sat((y * GAIN_CORRECTION + (1 << 13)) >> 14, 12)
    return out_i, out_q
