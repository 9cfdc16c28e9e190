import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import ddc_model as model  # noqa: E402


def reference_fp32(v):
    # v fits a double exactly, and the cast to single rounds to nearest even
    if v <= 0:
        return 0
    if v >= model.ONE:
        return model.FP32_ONE
    return struct.unpack("<I", struct.pack("<f", v / 2**40))[0]


def corner_values():
    values = [-(1 << 45), -1, 0, 1, 2, model.ONE - 1, model.ONE, model.ONE + 1, (1 << 45) - 1]
    for p in range(40):
        values += [1 << p, (2 << p) - 1]
        if p >= 24:
            # ties and their neighbours below and above
            for mantissa in (1 << 23, (1 << 23) + 1, (1 << 24) - 2, (1 << 24) - 1):
                tie = (mantissa << (p - 23)) | (1 << (p - 24))
                values += [tie - 1, tie, tie + 1]
    return values


def test_corners_match_single_cast():
    for v in corner_values():
        assert model.to_fp32(v) == reference_fp32(v), hex(v)


def test_random_match_single_cast():
    rng = random.Random(7)
    for _ in range(100000):
        p = rng.randrange(41)
        v = rng.randrange(1 << p, 2 << p) if rng.random() < 0.9 else rng.randrange(-(1 << 45), 1 << 45)
        assert model.to_fp32(v) == reference_fp32(v), hex(v)


def test_hand_worked():
    assert model.to_fp32(0) == 0x00000000
    assert model.to_fp32(-5) == 0x00000000
    assert model.to_fp32(1 << 40) == 0x3F800000
    assert model.to_fp32((1 << 40) + 16) == 0x3F800000
    # 0.5 and the smallest step 2^-40
    assert model.to_fp32(1 << 39) == 0x3F000000
    assert model.to_fp32(1) == (87 << 23)
    # p = 25: two bits dropped, tie 0b10 goes to the even neighbour
    assert model.to_fp32((((1 << 23) | 0) << 2) | 2) == (112 << 23) | 0
    assert model.to_fp32((((1 << 23) | 1) << 2) | 2) == (112 << 23) | 2
    # all ones below 2^40 round up into 1.0
    assert model.to_fp32((1 << 40) - 16) == 0x3F800000


def test_sample_and_ranges():
    plane = model.Plane(z0=1 << 35, dzdx=0, dzdy=0, stencil=0xA5)
    assert model.sample_value(plane, 6, 2) == (0xA5 << 32) | 0x3F000000
    # a gradient of 2^-36 per pixel adds 6 units of 2^-40 at sample 0 of pixel 0
    plane = model.Plane(z0=0, dzdx=1, dzdy=0, stencil=0)
    assert model.exact_depth(plane, 6, 2) == 6
    assert model.max16(0x3F7FFFFF) == 0x3F80
    assert model.min16(0x3F7FFFFF) == 0x3F7F
    assert model.merge_records([0x3F803000, 0x20001000, 0x00000000, 0x3F000500]) == 0x3F800000


def test_plane_fields_ignore_unused_bits():
    plane = model.Plane(z0=0x123456789, dzdx=-3, dzdy=(1 << 35) - 1, stencil=0xFF)
    for unused in (0, 0xFFF, 0x5A5):
        assert model.decode_plane(model.encode_plane(plane, unused)) == plane
