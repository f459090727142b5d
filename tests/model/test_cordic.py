import cmath
import math
import random

from model.cordic import ATAN, derotate, rotate, vector

CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(len(ATAN)))


def turn_error(phase, expected):
    return (phase - expected + 32768) % 65536 - 32768


def test_atan_table():
    assert ATAN == tuple(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(14))


def test_vector_angle_and_magnitude():
    # The last iterations shift x and y to nothing, so the angle error grows as 1/radius:
    # at most 3 + 8000 / radius in 2^-16 turn, 10 units (0.055 degree) at radius 1000.
    rng = random.Random(11)
    for _ in range(20000):
        i, q = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
        radius = math.hypot(i, q)
        if radius < 64:
            continue
        phase, magnitude = vector(i, q)
        expected = math.atan2(q, i) / (2 * math.pi) * 65536
        assert abs(turn_error(phase, expected)) <= 3 + 8000 / radius
        expected_magnitude = min(255.0, 4 * CORDIC_GAIN * radius / 128)
        assert expected_magnitude - 1.5 <= magnitude <= expected_magnitude + 0.5


def test_vector_axes():
    for value_i, value_q, expected in ((1000, 0, 0), (0, 1000, 16384), (-1000, 0, 32768),
                                       (0, -1000, 49152), (-2048, -2048, 40960),
                                       (2047, -2048, 57344)):
        phase, _ = vector(value_i, value_q)
        assert abs(turn_error(phase, expected)) <= 6


def test_rotate_every_quadrant():
    rng = random.Random(5)
    for _ in range(3000):
        x, y = rng.randint(-8192, 8188), rng.randint(-8192, 8188)
        angle = rng.randint(0, 65535)
        out_x, out_y = rotate(x, y, angle)
        expected = complex(x, y) * CORDIC_GAIN * cmath.exp(2j * math.pi * angle / 65536)
        assert abs(complex(out_x, out_y) - expected) <= 12


def test_derotate_removes_the_phase_at_the_output_instant():
    rng = random.Random(9)
    worst = 0.0
    for _ in range(3000):
        i, q = rng.randint(-1400, 1400), rng.randint(-1400, 1400)
        phase = rng.randint(0, 65535)
        mu = rng.randint(0, 4095)
        freq = rng.randint(-32768, 32767)
        theta = (phase - math.floor(mu * freq / 65536)) % 65536
        expected = complex(i, q) * cmath.exp(-2j * math.pi * theta / 65536)
        out = complex(*derotate(i, q, phase, mu, freq))
        worst = max(worst, abs(out - expected))
    assert worst <= 2.0


def test_derotate_saturates():
    # An eighth turn takes a full-scale corner onto the axis at 2895, beyond 12 bits.
    out_i, out_q = derotate(2047, 2047, 8192, 0, 0)
    assert out_i == 2047
    assert abs(out_q) <= 2
