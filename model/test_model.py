import filecmp
import pathlib
import subprocess
import sys

import pytest

import gen_cases
import vrs_model as model
from vrs_model import LinkWord, Ray, TMAX

MODEL = pathlib.Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"


def q12(voxels):
    return round(voxels * 4096)


def cells(*cell_list):
    return gen_cases.bitmap_of(cell_list)


def steps(origin, direction, bitmap, k0=0, k1=4095):
    ray = Ray(tuple(q12(value) for value in origin), tuple(direction), k0, k1, 0)
    return model.sample_steps(ray, bitmap)


FULL = (1 << 256) - 1
HALF = 2048


# LERP AND SATURATION

@pytest.mark.parametrize("u, v, w, result", [
    (10, 20, 128, 15),
    (20, 10, 128, 15),
    (0, 1, 128, 1),
    (0, 1, 127, 0),
    (0, -1, 128, 0),
    (0, -1, 129, -1),
    (-128, 127, 255, 126),
    (127, -128, 255, -127),
    (-128, 127, 1, -127),
    (5, 5, 255, 5),
    (-7, 100, 0, -7),
])
def test_lerp(u, v, w, result):
    assert model.lerp(u, v, w) == result


def test_saturate():
    assert [model.saturate(value) for value in (-200, -128, 0, 127, 300)] == [-128, -128, 0, 127, 127]


# POSITION AND FACE RULE

def test_weight_from_position():
    ray = Ray((q12(2.25), q12(4.5), q12(5.75)), (0, 0, 0), 0, 0, 0)
    assert model.sample_position(ray, 0) == ((2, 4, 5), (64, 128, 192))


@pytest.mark.parametrize("origin, corner, weight", [
    ((15.5, 4.5, 2.5), (15, 4, 2), (0, 128, 128)),
    ((4.5, 15.5, 2.5), (4, 15, 2), (128, 0, 128)),
    ((4.5, 4.5, 7.5), (4, 4, 7), (128, 128, 0)),
    ((15.75, 15.25, 7.9), (15, 15, 7), (0, 0, 0)),
    ((14.5, 14.5, 6.5), (14, 14, 6), (128, 128, 128)),
])
def test_face_rule(origin, corner, weight):
    ray = Ray(tuple(q12(value) for value in origin), (0, 0, 0), 0, 0, 0)
    assert model.sample_position(ray, 0) == (corner, weight)


def test_position_saturates():
    ray = Ray((100, 65000, 32000), (-200, 4000, 4000), 0, 4095, 0)
    assert model.sample_position(ray, 1) == ((0, 15, 7), (0, 0, 0))


# BANK MAP

@pytest.mark.parametrize("voxel, bank, address", [
    ((0, 0, 0), 0, 0),
    ((1, 0, 0), 1, 0),
    ((0, 1, 0), 2, 0),
    ((0, 0, 1), 4, 0),
    ((3, 5, 6), 3, 209),
    ((15, 15, 7), 7, 255),
    ((14, 14, 6), 0, 255),
])
def test_bank_map(voxel, bank, address):
    assert model.bank_map(*voxel) == (bank, address)


def test_corners_use_eight_banks():
    for x in range(15):
        for y in range(15):
            for z in range(7):
                banks = {model.bank_map(x + a, y + b, z + c)[0]
                         for a in (0, 1) for b in (0, 1) for c in (0, 1)}
                assert len(banks) == 8


# BRICK DECODE AND INTERPOLATION

def hand_voxel(x, y, z, channel):
    return model.signed(37 * x + 11 * y - 23 * z + 61 * channel, 8)


def hand_brick():
    words = []
    for number in range(512):
        quad_x, quad_y, z = number & 7, number >> 3 & 7, number >> 6
        word = 0
        for a in (0, 1):
            for b in (0, 1):
                for channel in range(4):
                    value = hand_voxel(2 * quad_x + a, 2 * quad_y + b, z, channel) & 0xFF
                    word |= value << (32 * (a + 2 * b) + 8 * channel)
        words.append(word)
    store = model.BrickStore()
    store.load(model.Brick(bitmap=FULL, voxels=list(enumerate(words))))
    return store


def test_brick_word_decode():
    store = hand_brick()
    for x in range(16):
        for y in range(16):
            for z in range(8):
                for channel in range(4):
                    assert store.voxel(x, y, z, channel) == hand_voxel(x, y, z, channel)


def test_interpolation_by_hand():
    store = model.BrickStore()
    store.load(model.Brick(bitmap=FULL, voxels=[(number, 0) for number in range(512)]))
    corners = {
        (0, 0, 0): 0, (1, 0, 0): 10, (0, 1, 0): 20, (1, 1, 0): 30,
        (0, 0, 1): -30, (1, 0, 1): -20, (0, 1, 1): -10, (1, 1, 1): 0,
    }
    for (a, b, c), value in corners.items():
        bank, address = model.bank_map(2 + a, 4 + b, 5 + c)
        store.banks[bank][address] = value & 0xFF

    # The x-lerps at weight 64 give 3, 23, -27 and -7, the y-lerps at 128 give 13 and -17,
    # and the z-lerp at 192 gives -9
    ray = Ray((q12(2.25), q12(4.5), q12(5.75)), (0, 0, 0), 0, 0, 0)
    assert store.interpolate(ray, 0)[0] == -9


def test_edge_voxel_exact():
    store = hand_brick()
    ray = Ray((q12(15.5), q12(15.5), q12(7.5)), (0, 0, 0), 0, 0, 0)
    assert store.interpolate(ray, 0) == tuple(hand_voxel(15, 15, 7, channel) for channel in range(4))


def test_unloaded_voxel_is_caught():
    store = model.BrickStore()
    ray = Ray((q12(1.5), q12(1.5), q12(1.5)), (0, 0, 0), 0, 0, 0)
    with pytest.raises(ValueError):
        store.interpolate(ray, 0)


# RECIPROCAL AND SETUP

@pytest.mark.parametrize("direction, tdelta", [
    (0, TMAX),
    (1, TMAX),
    (-1, TMAX),
    (2, 1 << 20),
    (3, 699050),
    (1365, 1536),
    (2048, 1024),
    (-2048, 1024),
    (32767, 64),
    (-32768, 64),
])
def test_reciprocal(direction, tdelta):
    assert model.reciprocal(direction) == tdelta


def test_setup_axis():
    assert model.setup_axis(q12(1.0), HALF, 0) == (0, 1, 1024, 512)
    assert model.setup_axis(q12(3.0), -HALF, 0) == (1, -1, 1024, 512)
    assert model.setup_axis(q12(5.5), 0, 7) == (2, 0, TMAX, TMAX)
    assert model.setup_axis(4097, 1, 4095) == (1, 1, TMAX, TMAX)
    assert model.setup_axis(q12(1.0), -HALF, 10)[0] == -2


# DDA

def test_exact_crossing():
    assert steps((1.0, 0.5, 0.5), (HALF, 0, 0), cells((0, 0, 0))) == [0, 1]
    assert steps((1.0, 0.5, 0.5), (HALF, 0, 0), cells((1, 0, 0))) == [2, 3, 4, 5]


def test_near_exact_crossing():
    assert steps((0.0, 0.5, 0.5), (1365, 0, 0), cells((0, 0, 0))) == [0, 1, 2, 3, 4, 5]
    assert steps((0.0, 0.5, 0.5), (1365, 0, 0), cells((1, 0, 0))) == list(range(6, 12))

    # Step 6 is sampled in cell 1 while its position still lies in cell 0
    ray = Ray((0, q12(0.5), q12(0.5)), (1365, 0, 0), 0, 4095, 0)
    assert model.sample_position(ray, 6) == ((1, 0, 0), (255, 128, 128))


def test_negative_exact_crossing():
    assert steps((3.0, 0.5, 0.5), (-HALF, 0, 0), cells((1, 0, 0))) == [0, 1]
    assert steps((3.0, 0.5, 0.5), (-HALF, 0, 0), cells((0, 0, 0))) == [2, 3, 4, 5]


def test_zero_direction():
    assert steps((5.5, 6.5, 2.5), (0, 0, 0), FULL, 100, 110) == list(range(100, 111))
    assert steps((5.5, 6.5, 2.5), (0, 0, 0), 0, 100, 110) == []


def test_step_ranges():
    assert steps((2.0, 2.0, 1.0), (1229, 819, 410), FULL, 37, 37) == [37]
    assert steps((2.0, 2.0, 1.0), (1229, 819, 410), FULL, 50, 49) == []
    assert steps((2.0, 2.0, 1.0), (0, 0, 0), FULL, 4095, 4095) == [4095]


def test_start_outside():
    assert steps((3.0, 3.0, 9.0), (819, 819, -1229), FULL) == []
    assert steps((1.0, 1.0, 1.0), (-HALF, 0, 0), FULL, 10, 100) == []
    assert steps((15.0, 2.0, 2.0), (4096, 0, 0), FULL, 4, 100) == []


def test_exit_axis_tie():
    origin = (1.0, 1.0, 0.5)
    direction = (HALF, HALF, 0)
    assert steps(origin, direction, cells((0, 0, 0), (1, 0, 0))) == [0, 1]
    assert steps(origin, direction, cells((0, 1, 0))) == []
    assert steps(origin, direction, cells((1, 1, 0))) == [2, 3, 4, 5]

    # The order of tied crossings never changes the sample set, so check the lane itself
    lane = model.Lane(Ray(tuple(q12(value) for value in origin), direction, 0, 4095, 0))
    visited = []
    for _ in range(4):
        lane.cross()
        visited.append(tuple(lane.cell))
    assert visited == [(1, 0, 0), (1, 1, 0), (2, 1, 0), (2, 2, 0)]
    lane = model.Lane(Ray((q12(1.0), q12(1.0), q12(1.0)), (HALF, HALF, HALF), 0, 4095, 0))
    lane.cross()
    lane.cross()
    assert lane.cell == [1, 1, 0]


def test_extreme_direction():
    assert steps((0.1, 5.5, 2.5), (32767, 0, 0), FULL) == [0, 1]
    assert steps((15.9, 9.5, 4.5), (-32768, 0, 0), FULL) == [0, 1]


def test_full_step_range():
    ray = Ray((0, q12(0.5), q12(0.5)), (1, 0, 0), 0, 4095, 0)
    assert model.sample_steps(ray, cells((0, 0, 0))) == list(range(4096))
    weights = {model.sample_position(ray, k)[1][0] for k in range(4096)}
    assert weights == set(range(256))


def test_lane_grant_and_cross():
    lane = model.Lane(Ray((q12(1.0), q12(0.5), q12(0.5)), (HALF, 0, 0), 0, 4095, 0))
    bitmap = cells((0, 0, 0), (1, 0, 0))
    assert lane.action(bitmap) == model.REQUEST
    lane.advance(model.REQUEST, granted=False)
    assert lane.k == 0
    lane.advance(model.REQUEST)
    lane.advance(model.REQUEST)
    assert (lane.cell, lane.k, lane.tmax[0]) == ([1, 0, 0], 2, 1536)


# LINK WORDS

def test_descriptor_fields():
    ray = Ray((0x1234, 0x5678, 0x7ABC), (-1, 0x7FFF, -32768), 0x123, 0xFED, 0xA5)
    word = model.encode_ray(ray)
    assert word == 0xA5_FED_123_8000_7FFF_FFFF_7ABC_5678_1234
    assert model.decode_ray(word) == ray


def test_sample_payload():
    payload = model.sample_payload((1, -1, 127, -128), 0xABC, 0x5D)
    assert payload == 0x0015_DABC_807F_FF01


def test_batch_end_word():
    assert model.batch_end_word(0x5A, 1, 0x14) == 0x295A


def test_parity_ignores_merging():
    sample = model.sample_payload((3, -5, 17, 99), 1234, 0x42)
    end = model.ray_end_bits(0x99)
    assert model.parity(sample | end) == model.parity(sample) ^ model.parity(end)


def test_ray_receiver_flags():
    rays = [Ray((1, 2, 3), (4, 5, 6), 0, 9, ray_id) for ray_id in range(4)]
    clean = gen_cases.ray_words(rays, 0x11, extra=0x3F)
    bad = gen_cases.ray_words(rays, 0x12, framing={2: (0, 0)}, flip_parity=True, flags=0x80)
    batches = model.receive_rays(clean + bad)
    assert [batch.flags for batch in batches] == [0, 0b0110001]
    assert [len(batch.rays) for batch in batches] == [4, 4]


def test_brick_receiver_framing():
    voxels = list(range(512))
    full = gen_cases.brick_words(FULL, voxels, 1)
    early = gen_cases.brick_words(FULL, voxels, 2, early_eop=300)
    missing = gen_cases.brick_words(FULL, voxels, 3, missing_eop=True, trailing=(7, 7))
    short = gen_cases.brick_words(FULL, voxels, 4, stop_before=1)
    bricks = model.receive_bricks(full + early + missing + short)
    framing = 1 << model.FLAG_FRAMING
    assert [brick.flags for brick in bricks] == [0, framing, framing, framing]
    assert [len(brick.voxels) for brick in bricks] == [512, 299, 512, 0]
    assert bricks[3].bitmap == (1 << 128) - 1

    stray = gen_cases.brick_words(FULL, voxels, 5)
    stray[40] = LinkWord(1, 0, stray[40].data)
    assert model.receive_bricks(stray)[0].flags == framing


def test_batch_order():
    ray = Ray((q12(4.5), q12(4.5), q12(2.5)), (0, 0, 0), 0, 1, 7)
    words = gen_cases.brick_words(FULL, [0] * 512, 0x31)
    expected, _ = model.run_batches(gen_cases.ray_words([ray], 0x31) + gen_cases.ray_words([], 0x32),
                                    words + gen_cases.brick_words(FULL, [0] * 512, 0x32))
    kinds = [kind for kind, _ in expected]
    assert kinds == [model.KIND_SAMPLE, model.KIND_SAMPLE, model.KIND_RAY_END, model.KIND_BATCH_END,
                     model.KIND_BATCH_END]
    assert expected[-1][1] == model.batch_end_word(0x32, 0, 0)


# GENERATED CASES

def generate(folder):
    subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--out", str(folder)],
                   check=True, capture_output=True)
    return sorted(path.relative_to(folder) for path in folder.rglob("*") if path.is_file())


def test_generator_is_deterministic(tmp_path):
    first = generate(tmp_path / "first")
    second = generate(tmp_path / "second")
    assert first == second
    assert len(first) == 26
    for name in first:
        assert filecmp.cmp(tmp_path / "first" / name, tmp_path / "second" / name, shallow=False), name


def test_committed_cases_are_current(tmp_path):
    fresh = generate(tmp_path / "fresh")
    # Other test inputs share tests/cases, so only the generator's own folders and index are compared.
    owned = {name.parts[0] for name in fresh}
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*")
                       if path.is_file() and path.relative_to(CASES).parts[0] in owned)
    assert committed == fresh
    for name in fresh:
        assert filecmp.cmp(CASES / name, tmp_path / "fresh" / name, shallow=False), name
