import argparse
import math
import pathlib
import random
import sys

import vrs_model as model
from vrs_model import LinkWord, Ray

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CELLS = [(cx, cy, cz) for cz in range(4) for cy in range(8) for cx in range(8)]


def q12(voxels):
    return round(voxels * 4096)


def point(x, y, z):
    return (q12(x), q12(y), q12(z))


# SCENES

def bitmap_of(cells):
    bitmap = 0
    for cell in cells:
        bitmap |= 1 << model.cell_bit(cell)
    return bitmap


def clustered_bitmap(rng, count):
    # Rational blobs instead of exp() keep the ranking identical on every platform.
    blobs = []
    for _ in range(rng.randint(3, 5)):
        centre = (rng.uniform(0, 8), rng.uniform(0, 8), rng.uniform(0, 4))
        radius = rng.uniform(1.0, 2.5)
        blobs.append((centre, radius, rng.uniform(0.6, 1.0)))

    scores = []
    for cell in CELLS:
        score = rng.uniform(0, 0.35)
        for centre, radius, amplitude in blobs:
            distance = sum((cell[axis] + 0.5 - centre[axis]) ** 2 for axis in range(3))
            score += amplitude / (1 + distance / (radius * radius))
        scores.append((score, model.cell_bit(cell)))

    bitmap = 0
    for _, bit in sorted(scores, reverse=True)[:count]:
        bitmap |= 1 << bit
    return bitmap


def random_voxel_words(rng):
    return [rng.getrandbits(128) for _ in range(512)]


# RAYS

def random_direction(rng, low=0.25, high=1.0):
    while True:
        vector = [rng.uniform(-1, 1) for _ in range(3)]
        length = math.sqrt(sum(component * component for component in vector))
        if 0.1 < length <= 1:
            break
    scale = rng.uniform(low, high) / length
    return tuple(q12(component * scale) for component in vector)


def random_origin(rng):
    return (rng.randint(0, 65535), rng.randint(0, 65535), rng.randint(0, 32767))


def random_rays(rng, count, k1=model.STEP_MAX):
    ids = rng.sample(range(256), count)
    return [Ray(random_origin(rng), random_direction(rng), 0, k1, ray_id) for ray_id in ids]


def numbered(rays, rng):
    ids = rng.sample(range(256), len(rays))
    return [Ray(ray.origin, ray.direction, ray.k0, ray.k1, ray_id) for ray, ray_id in zip(rays, ids)]


def ray(origin, direction, k0=0, k1=model.STEP_MAX):
    return Ray(tuple(origin), tuple(direction), k0, k1, 0)


def empty_tail(traced, bitmap):
    lane = model.Lane(traced)
    entered = []
    last_sample = 0
    while True:
        action = lane.action(bitmap)
        if action == model.END:
            return len(entered) - last_sample
        if action == model.REQUEST:
            last_sample = len(entered)
        before = tuple(lane.cell)
        lane.advance(action)
        if tuple(lane.cell) != before and model.cell_inside(lane.cell):
            entered.append(tuple(lane.cell))


# LINK WORDS

def ray_words(rays, tag, framing=None, flip_parity=False, flags=0, extra=0):
    framing = framing or {}
    words = []
    running = 0
    for index, item in enumerate(rays):
        data = model.encode_ray(item)
        eob, eop = framing.get(index, (0, 1))
        words.append(LinkWord(eob, eop, data))
        running ^= model.parity(data)
    running ^= int(flip_parity)
    words.append(LinkWord(1, 1, model.batch_end_word(tag, running, flags, extra)))
    return words


def brick_words(bitmap, voxels, tag, early_eop=None, missing_eop=False, stop_before=None,
                trailing=(), flip_parity=False, flags=0, extra=0):
    data = [bitmap & (1 << 128) - 1, bitmap >> 128] + list(voxels)
    if stop_before is not None:
        data = data[:stop_before]
    if early_eop is not None:
        data = data[:early_eop + 1]

    words = [LinkWord(0, 0, value) for value in data]
    if not missing_eop and stop_before is None:
        words[-1] = LinkWord(0, 1, words[-1].data)
    words += [LinkWord(0, 0, value) for value in trailing]

    running = 0
    for word in words:
        running ^= model.parity(word.data)
    running ^= int(flip_parity)
    words.append(LinkWord(1, 1, model.batch_end_word(tag, running, flags, extra)))
    return words


# CASE

class Case:
    def __init__(self, name, title, text):
        self.name = name
        self.title = title
        self.text = text
        self.rays = []
        self.bricks = []
        self.notes = []
        self.expected = []
        self.summaries = []

    def add(self, rays, tag, brick, note="", **ray_options):
        self.rays += ray_words(rays, tag, **ray_options)
        self.bricks += brick
        self.notes.append(note)

    def run(self):
        self.expected, self.summaries = model.run_batches(self.rays, self.bricks)

    def count(self, kind):
        return sum(1 for line_kind, _ in self.expected if line_kind == kind)

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "ray.hex").write_text("".join(word.hex() + "\n" for word in self.rays))
        (folder / "brick.hex").write_text("".join(word.hex() + "\n" for word in self.bricks))
        (folder / "expect.hex").write_text(
            "".join(model.expect_line(kind, payload) + "\n" for kind, payload in self.expected))
        counts = (len(self.rays), len(self.bricks), len(self.expected))
        (folder / "counts.hex").write_text("".join(f"{value:08x}\n" for value in counts))
        (folder / "README.rst").write_text(self.readme())

    def readme(self):
        lines = [self.title, "=" * len(self.title), "", self.text.strip(), ""]
        lines += [
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - Batch",
            "     - Ray tag",
            "     - Brick tag",
            "     - Rays",
            "     - Samples",
            "     - Batch-end word",
            "     - Flags",
            "     - Content",
        ]
        for index, (summary, note) in enumerate(zip(self.summaries, self.notes)):
            flags = ", ".join(f"``{name}``" for name in model.flag_names(summary["flags"])) or "none"
            lines += [
                f"   * - {index}",
                f"     - 0x{summary['tag']:02X}",
                f"     - 0x{summary['brick_tag']:02X}",
                f"     - {summary['rays']}",
                f"     - {summary['samples']}",
                f"     - ``0x{summary['end_word']:05X}``",
                f"     - {flags}",
                f"     - {note}",
            ]
        lines += [
            "",
            "These files were generated by ``model/gen_cases.py`` and are not edited by hand.",
            "To regenerate every case, run ``python3 model/gen_cases.py`` from the repository root.",
            "",
        ]
        return "\n".join(lines)


# WORKLOAD

def workload():
    rng = random.Random(0x5652_0001)
    case = Case("workload", "Sustained workload", """
Twelve batches of 256 rays, each batch on a brick of its own. Every brick holds
random INT8 voxels and a clustered occupancy bitmap of 70 to 84 occupied cells
(27% to 33%), drawn as a few blobs with some noise added, so occupied cells
come in clumps as in a radiance field. Every ray starts at a random
point inside the brick with k0 = 0 and k1 = 4095, and its direction has a
random orientation and a length of 0.25 to 1 voxel per step, so it marches
until it leaves the grid. Each batch uses every ray ID once, in random order.

This is the case on which the throughput figure and the lane occupancy are
measured. No error flag is expected.
""")
    for batch in range(12):
        tag = 0x10 + batch
        bitmap = clustered_bitmap(rng, rng.randint(70, 84))
        occupancy = bin(bitmap).count("1")
        brick = brick_words(bitmap, random_voxel_words(rng), tag)
        case.add(random_rays(rng, 256), tag, brick, f"{occupancy} occupied cells")
    return case


# EDGES

def face_batch(rng):
    cells = [cell for cell in CELLS if cell[0] >= 6 or cell[1] >= 6 or cell[2] == 3]
    zero = (0, 0, 0)
    rays = [
        ray(point(15.5, 4.25, 2.75), zero, 0, 1),
        ray((65535, q12(8.5), q12(3.5)), zero, 0, 0),
        ray(point(6.25, 15.5, 1.5), zero, 0, 1),
        ray(point(3.5, 9.25, 7.5), zero, 0, 1),
        ray(point(15.5, 15.5, 2.5), zero, 5, 6),
        ray(point(15.5, 4.5, 7.5), zero, 0, 0),
        ray(point(4.5, 15.5, 7.5), zero, 0, 0),
        ray(point(15.5, 15.5, 7.5), zero, 0, 2),
        ray((65535, 65535, 32767), zero, 0, 0),
        ray(point(15.0, 15.0, 7.0), zero, 0, 0),
        ray(point(15.25, 0.1, 0.3), point(0, 0.2, 0.05)),
        ray(point(0.2, 15.75, 0.4), point(0.25, 0, 0.06)),
        ray(point(0.3, 0.6, 7.6), point(0.2, 0.15, 0)),
        ray(point(13.0, 13.0, 5.0), point(0.3, 0.3, 0.2)),
        ray(point(12.5, 14.2, 6.1), point(0.31, 0.17, 0.13)),
        ray(point(15.6, 15.3, 0.2), point(0, 0, 0.25)),
        ray(point(15.7, 0.4, 7.3), point(0, 0.3, 0)),
        ray(point(0.5, 15.8, 7.9), point(0.4, 0, 0)),
    ]
    return numbered(rays, rng), bitmap_of(cells), "high faces, their edges and the corner (15, 15, 7)"


def boundary_batch(rng):
    cells = [cell for cell in CELLS if sum(cell) % 2 == 0]
    rays = []
    speeds = (2048, 1365, 1366, 2731, 4096, 819)
    starts = (0.0, 1.0, 1.5)
    index = 0
    for axis in range(3):
        others = [other for other in range(3) if other != axis]
        for sign in (1, -1):
            for speed in speeds:
                offset = starts[index % 3]
                origin = [0.0, 0.0, 0.0]
                origin[axis] = offset if sign > 0 else model.BRICK[axis] - 2 - offset
                origin[others[0]] = 2.0 * (index % 4) + 0.75
                origin[others[1]] = 2.0 * (index // 4 % 4) + 0.25
                direction = [0, 0, 0]
                direction[axis] = sign * speed
                rays.append(ray(point(*origin), direction))
                index += 1

    # Ties between exit axes
    half = q12(0.5)
    rays += [
        ray(point(1.0, 1.0, 4.5), (half, half, 0)),
        ray(point(1.0, 3.0, 2.5), (half, half, 0)),
        ray(point(0.5, 1.0, 1.0), (0, half, half)),
        ray(point(1.0, 0.5, 1.0), (half, 0, half)),
        ray(point(1.0, 1.0, 1.0), (half, half, half)),
        ray(point(7.0, 7.0, 3.0), (-half, -half, -half)),
        ray(point(10.0, 6.0, 4.0), (half, -half, half)),
    ]

    # Random directions from boundary points
    for _ in range(10):
        origin = list(random_origin(rng))
        axis = rng.randrange(3)
        origin[axis] = 8192 * rng.randrange(1, model.GRID[axis])
        rays.append(ray(origin, random_direction(rng)))
    return numbered(rays, rng), bitmap_of(cells), "exact and near-exact coarse crossings, exit-axis ties"


def extreme_batch(rng):
    empty = {(3, 3, 1), (4, 4, 2)}
    cells = [cell for cell in CELLS if cell not in empty]
    zero = (0, 0, 0)
    rays = [
        ray(point(0.1, 5.5, 2.5), (32767, 0, 0)),
        ray(point(15.9, 9.5, 4.5), (-32768, 0, 0)),
        ray((0, 65535, 0), (32767, -32768, 32767)),
        ray(point(4.5, 4.5, 0.0), (0, 0, 32767)),
        ray(point(9.5, 2.5, 7.9), (0, 0, -32768)),
        ray(point(2.5, 0.0, 3.3), (0, 32767, 0)),
        ray((q12(6.5), 65535, q12(5.5)), (0, -32768, 0)),
        ray(point(15.5, 12.5, 6.5), (-32767, -32767, 0)),
        ray((16383, q12(10.5), q12(2.5)), (1, 0, 0), 0, 300),
        ray((16384, q12(6.5), q12(1.5)), (-1, 0, 0), 0, 200),
        ray(point(9.0, 9.0, 1.0), (-1, 1, -1), 0, 150),
        ray(point(5.5, 6.5, 2.5), zero, 100, 110),
        ray(point(7.0, 7.0, 3.0), zero),
        ray(point(2.0, 2.0, 1.0), point(0.3, 0.2, 0.1), 37, 37),
        ray(point(9.0, 9.0, 5.0), zero, 12, 12),
        ray(point(4.0, 4.0, 4.0), point(0.3, 0.2, 0.1), 50, 49),
        ray(point(4.0, 4.0, 4.0), point(0.3, 0.2, 0.1), 4095, 0),
        ray(point(3.0, 3.0, 9.0), point(0.2, 0.2, -0.3)),
        ray(point(1.0, 1.0, 1.0), point(-0.5, 0, 0), 10, 100),
        ray(point(15.0, 2.0, 2.0), point(1.0, 0, 0), 4, 100),
        ray(point(1.0, 2.0, 2.0), (32767, 0, 0), 4095, 4095),
        ray(point(0.0, 3.5, 1.5), (1, 0, 0), 0, 4095),
        ray(point(11.5, 12.5, 6.5), zero, 4095, 4095),
        ray((8292, q12(2.5), q12(0.5)), (-1, 0, 0), 0, 1000),
        ray((8000, q12(7.5), q12(3.5)), (-1, 0, 0), 4000, 4095),
        ray(point(0.0, 2.5, 2.5), (1, 0, 0), 4095, 4095),
    ]
    return numbered(rays, rng), bitmap_of(cells), \
        "extreme and zero directions, step ranges, start outside the grid, steps 0 to 4095"


def exit_batch(rng):
    cells = [cell for cell in CELLS
             if cell[0] in (0, 7) or cell[1] in (0, 7) or cell[2] in (0, 3) or rng.random() < 0.6]
    rays = [
        ray(point(3.3, 8.1, 4.2), point(-0.6, 0.1, 0.05)),
        ray(point(12.2, 7.7, 3.9), point(0.7, -0.1, 0.04)),
        ray(point(7.9, 3.1, 4.4), point(0.05, -0.55, -0.1)),
        ray(point(8.3, 12.6, 3.2), point(-0.08, 0.45, 0.12)),
        ray(point(6.6, 9.4, 2.1), point(0.12, 0.09, -0.35)),
        ray(point(9.2, 5.7, 5.8), point(-0.1, 0.07, 0.4)),
        ray(point(1.0, 14.0, 6.0), point(-0.03, 0.02, 0.01)),
        ray(point(14.8, 1.3, 0.9), point(0.02, -0.01, -0.03)),
    ]
    return numbered(rays, rng), bitmap_of(cells), "rays leaving through each of the six faces"


def tail_batch(rng):
    bitmap = bitmap_of([(0, 0, 0)])
    diagonal = ray(point(0.5, 0.5, 0.25), point(15.4 / 31, 15.35 / 31, 7.65 / 31))
    rays = [
        diagonal,
        ray(point(15.5, 0.5, 0.3), point(-15.4 / 31, 15.4 / 31, 7.6 / 31)),
        ray(point(0.7, 0.3, 0.1), point(0.26, 0.25, 0.13)),
        ray(point(1.5, 1.5, 1.5), point(-0.4, 0.1, 0.1)),
    ]
    tail = empty_tail(diagonal, bitmap)
    if tail < 17:
        raise ValueError(f"the diagonal ray crosses only {tail} empty cells after its last sample")
    return numbered(rays, rng), bitmap, f"last occupied cell followed by {tail} empty cells"


def passed_cells(traced, bitmap):
    # Occupied cells that the ray leaves before its next step, where that step is never sampled.
    lane = model.Lane(traced)
    if lane.ends_at_setup():
        return 0
    sampled = set(model.sample_steps(traced, bitmap))
    count = 0
    while True:
        action = lane.action(bitmap)
        if action == model.END:
            return count
        if action == model.CROSS and model.occupied(bitmap, lane.cell) and lane.k not in sampled:
            count += 1
        lane.advance(action)


def passed_batch(rng):
    cells = [cell for cell in CELLS if cell[1] % 2 == 0]
    bitmap = bitmap_of(cells)

    # Ties between x and y, so each corner is turned through a cell with no step inside it
    ties = []
    while len(ties) < 40:
        speed = rng.randint(700, 2400)
        sign_x, sign_y = rng.choice((1, -1)), rng.choice((1, -1))
        offset = rng.randint(100, 8000)
        origin = (8192 * rng.randrange(8) + (offset if sign_x > 0 else 8191 - offset),
                  8192 * rng.randrange(8) + (offset if sign_y > 0 else 8191 - offset),
                  rng.randint(0, 32767))
        item = ray(origin, (sign_x * speed, sign_y * speed, rng.randint(-600, 600)))
        if passed_cells(item, bitmap) and model.sample_steps(item, bitmap):
            ties.append(item)

    # Faster than one cell a step along y
    fast = []
    while len(fast) < 8:
        origin = random_origin(rng)
        direction = (rng.randint(-900, 900), rng.choice((1, -1)) * rng.randint(8400, 16000),
                     rng.randint(-300, 300))
        item = ray(origin, direction)
        if passed_cells(item, bitmap) and model.sample_steps(item, bitmap):
            fast.append(item)

    others = []
    while len(others) < 16:
        item = ray(random_origin(rng), random_direction(rng, 0.4, 1.0))
        if passed_cells(item, bitmap) and model.sample_steps(item, bitmap):
            others.append(item)

    rays = ties + fast + others
    rng.shuffle(rays)
    count = sum(passed_cells(item, bitmap) for item in rays)
    return numbered(rays, rng), bitmap, f"{count} occupied cells passed between two steps"


def reversed_ray(rng, bitmap, k0, k1, ray_id, still=False):
    # Retry until a ray with the same start but an open range would request a sample at k0.
    cells = [cell for cell in CELLS if model.occupied(bitmap, cell)]
    for _ in range(1000):
        cell = rng.choice(cells)
        target = [8192 * cell[axis] + rng.randint(200, 7992) for axis in range(3)]
        direction = (0, 0, 0) if still else random_direction(rng, 0.0002, min(1.0, 6.0 / k0))
        origin = tuple(target[axis] - k0 * direction[axis] for axis in range(3))
        if not all(0 <= value <= 65535 for value in origin):
            continue
        item = Ray(origin, direction, k0, k1, ray_id)
        if model.Lane(Ray(origin, direction, k0, model.STEP_MAX, ray_id)).action(bitmap) == model.REQUEST:
            return item
    raise ValueError(f"no reversed ray with k0 = {k0} found on this bitmap")


def with_reversed_rays(rng, rays, bitmap, wide):
    free = sorted(set(range(256)) - {item.ray_id for item in rays})
    ids = rng.sample(free, 4)
    short = rng.randint(0, 99)
    first = reversed_ray(rng, bitmap, short + 1, short, ids[0], still=True)
    middle = reversed_ray(rng, bitmap, rng.randint(3000, 4095), rng.randint(0, 200), ids[1])
    near_last = reversed_ray(rng, bitmap, 4095, 0, ids[2]) if wide else \
        reversed_ray(rng, bitmap, rng.randint(500, 2500), rng.randint(0, 400), ids[2])
    last = reversed_ray(rng, bitmap, 4095, 4094, ids[3])
    half = len(rays) // 2
    return [first] + rays[:half] + [middle] + rays[half:] + [near_last, last]


def edges():
    rng = random.Random(0x5652_0002)
    case = Case("edges", "Edge cases of the DDA and the sample arithmetic", """
Six batches, each on a brick of its own with random voxels and an occupancy
bitmap chosen for its rays. They cover:

- the weight rule on the three high faces, their edges and the corner
  (15, 15, 7)
- coarse crossings at exact and near-exact steps along every axis and in both
  directions, on a checkerboard bitmap, where a sampled step and its position
  can lie in different cells near a boundary
- ties between exit axes
- direction components of 0, 1, -1, 32767, -32767 and -32768, and an all-zero
  direction
- k0 = k1, k0 > k1 and start cells outside the grid
- four reversed step ranges (k0 > k1) in every batch, on rays whose start
  cell is inside the grid and occupied and whose step k0 lies in that cell,
  so that a block which did not compare k0 with k1 would sample them. They
  stand first in the batch (k0 - k1 = 1, zero direction), in the middle
  (k0 - k1 of 2,800 or more) and as the last two, back to back (k0 - k1 of
  100 to 2,500, or k0 = 4095 with k1 = 0 in batch 2, then k0 = 4095 with
  k1 = 4094)
- the full step range 0 to 4095, on a ray that sweeps every weight of its
  x axis
- rays that leave through each of the six faces
- a ray whose last occupied cell is followed by 17 empty cells before it
  leaves the grid, so its ray end comes well after its last sample
- occupied cells that a ray enters after its exit step has already passed,
  so no step lies inside them, where the next step falls in an empty cell or
  outside the grid. The bitmap holds the even y layers. Most of these rays
  tie in x and y and cross the x face first at every corner, others are
  faster than one cell a step along y. A block that sampled the current step
  in such a cell would add a sample that no other cell gives. Batch 5 holds
  64 such rays, so that several lanes are busy with them at once

Note that k0 = k1 gives a range of exactly one step, since k1 is the last
step. No error flag is expected.
""")
    builders = (face_batch, boundary_batch, extreme_batch, exit_batch, tail_batch, passed_batch)

    # Separate generators keep the older rays and voxels of each batch as they were.
    reversed_rng = random.Random(0x5652_0012)
    passed_rng = random.Random(0x5652_0022)
    for index, builder in enumerate(builders):
        tag = 0xE0 + index
        rays, bitmap, note = builder(passed_rng if builder is passed_batch else rng)
        rays = with_reversed_rays(reversed_rng, rays, bitmap, builder is extreme_batch)
        case.add(rays, tag, brick_words(bitmap, random_voxel_words(rng), tag), f"{note}, four reversed ranges")
    return case


# BATCHES

def batches():
    rng = random.Random(0x5652_0003)
    case = Case("batches", "Batch pairing, tags and upstream flags", """
Twelve short batches, several of them empty. Every batch, empty or not, pairs
with one brick and gives exactly one sample batch-end word. Batches 1, 4, 8
and 10 are empty, and the testbench is expected to send the brick of batch 1
late. Batches 3 and 4 carry a ray tag that differs from their brick's tag, so
their batch-end words carry ``tag_mismatch``. Batches 5 to 8 receive batch-end
words with nonzero upstream flag fields, which are passed on as
``ray_upstream`` or ``brick_upstream``. Batch 9 receives batch-end words whose
bits above bit 16 are nonzero and whose flag fields are zero, and must raise
no flag. Flags never carry over into the next batch.
""")
    plan = [
        (5, 0x20, 0x20, {}, {}, "short batch"),
        (0, 0x21, 0x21, {}, {}, "empty, late brick"),
        (1, 0x22, 0x22, {}, {}, "one ray"),
        (2, 0x33, 0x3C, {}, {}, "tag mismatch"),
        (0, 0x44, 0x45, {}, {}, "empty, tag mismatch"),
        (3, 0x25, 0x25, {"flags": 0x01}, {}, "ray batch-end flag 0 set upstream"),
        (2, 0x26, 0x26, {}, {"flags": 0x80}, "brick batch-end flag 7 set upstream"),
        (4, 0x27, 0x27, {"flags": 0x10}, {"flags": 0x02}, "both batch-end words carry flags"),
        (0, 0x28, 0x28, {"flags": 0x40}, {}, "empty, ray batch-end flag 6 set upstream"),
        (2, 0x29, 0x29, {"extra": 0x5A5}, {"extra": 1 << 110}, "nonzero bits above bit 16 only"),
        (0, 0x2A, 0x2A, {}, {}, "empty"),
        (6, 0x2B, 0x2B, {}, {}, "short batch"),
    ]
    for count, ray_tag, brick_tag, ray_options, brick_options, note in plan:
        bitmap = clustered_bitmap(rng, rng.randint(70, 84))
        brick = brick_words(bitmap, random_voxel_words(rng), brick_tag, **brick_options)
        case.add(random_rays(rng, count), ray_tag, brick, note, **ray_options)
    return case


# ERRORS

def errors():
    rng = random.Random(0x5652_0004)
    case = Case("errors", "Parity and framing errors", """
Nine batches, with at most one error source in each. Every ray of an errored
batch is still marched and closed, and its samples are as in a clean batch,
so the errors show only in the flags of the batch's own sample batch-end word
and in the sticky ``ERRORS`` register. The batch-end word's tag and parity are
computed as usual. Batch 0 and batch 8 are clean.

What the block must do, batch by batch:

- Batch 1. The parity bit of the ray batch-end word is inverted. The block
  raises ``ray_parity``.
- Batch 2. The parity bit of the brick batch-end word is inverted. The block
  raises ``brick_parity``.
- Batch 3. The descriptor at position 7 of the batch has eop = 0. The block
  raises ``framing`` and queues the word as an ordinary descriptor.
- Batch 4. The descriptor at position 3 has eob = 1 and eop = 0. The block
  raises ``framing``, queues the word as a descriptor and does not close the
  batch on it.
- Batch 5. The brick packet ends with eop on word 300. The block raises
  ``framing``. Voxel words 299 to 511 (brick words 301 to 513) are not sent,
  so those voxels keep the values of the brick of batch 4, and the rays
  sample both old and new voxels.
- Batch 6. Word 513 of the brick packet has no eop, and two identical extra
  words follow before the batch-end word. The block raises ``framing``, keeps
  the 514 words of the packet and drops the two extra words, which must not
  reach the banks. The rays sample the low corner of the brick, where a
  wrapped write would land. The two extra words cancel in the parity, so the
  case holds whether or not dropped words are counted.
- Batch 7. Only word 0 of the brick is sent, without eop, before the
  batch-end word. The block raises ``framing``. Bitmap bits 255:128 read as
  zero (only cells with cz = 0 or 1 are occupied), and every voxel keeps its
  value from the brick of batch 6.

The overflow flag cannot be made by a case file, since it needs a sender that
breaks the four-word rule.
""")
    def scene():
        return clustered_bitmap(rng, rng.randint(90, 110)), random_voxel_words(rng)

    bitmap, voxels = scene()
    case.add(random_rays(rng, 12), 0x40, brick_words(bitmap, voxels, 0x40), "clean")

    bitmap, voxels = scene()
    case.add(random_rays(rng, 10), 0x41, brick_words(bitmap, voxels, 0x41),
             "ray batch parity inverted", flip_parity=True)

    bitmap, voxels = scene()
    case.add(random_rays(rng, 10), 0x42, brick_words(bitmap, voxels, 0x42, flip_parity=True),
             "brick parity inverted")

    bitmap, voxels = scene()
    case.add(random_rays(rng, 12), 0x43, brick_words(bitmap, voxels, 0x43),
             "descriptor 7 with eop = 0", framing={7: (0, 0)})

    bitmap, voxels = scene()
    case.add(random_rays(rng, 8), 0x44, brick_words(bitmap, voxels, 0x44),
             "descriptor 3 with eob = 1, eop = 0", framing={3: (1, 0)})

    bitmap, voxels = scene()
    case.add(random_rays(rng, 16), 0x45, brick_words(bitmap, voxels, 0x45, early_eop=300),
             "brick eop on word 300")

    bitmap, voxels = scene()
    bitmap |= bitmap_of([(0, 0, 0), (1, 0, 0), (0, 1, 0), (1, 1, 0)])
    extra = rng.getrandbits(128)
    low_rays = [Ray((rng.randint(0, 16383), rng.randint(0, 16383), rng.randint(0, 8191)),
                    random_direction(rng), 0, model.STEP_MAX, ray_id)
                for ray_id in rng.sample(range(256), 12)]
    case.add(low_rays, 0x46,
             brick_words(bitmap, voxels, 0x46, missing_eop=True, trailing=(extra, extra)),
             "no eop on brick word 513, two extra words")

    bitmap, voxels = scene()
    case.add(random_rays(rng, 12), 0x47, brick_words(bitmap, voxels, 0x47, stop_before=1),
             "batch-end word after brick word 0")

    bitmap, voxels = scene()
    case.add(random_rays(rng, 12), 0x48, brick_words(bitmap, voxels, 0x48), "clean")
    return case


# EMPTY BITMAP UNDER HOLD

def empty_hold():
    rng = random.Random(0x5652_0005)
    case = Case("empty_hold", "Empty bitmap under a long hold", """
Two batches of 256 and 144 rays on bricks with an all-zero occupancy bitmap.
Every ray marches through empty cells only and ends with no sample, so the
sample link carries only ray-end words and the two batch-end words. The
testbench holds ``smp_ready`` low for a long time while the ray queue is full.
Every ray must still be closed exactly once, and each batch-end word must
follow the last ray end of its batch.
""")
    for tag, count in ((0x60, 256), (0x61, 144)):
        brick = brick_words(0, random_voxel_words(rng), tag)
        case.add(random_rays(rng, count), tag, brick, "all cells empty")
    return case


# INDEX

INDEX = """Test cases
==========

Each folder holds one case for the top-level testbench, written by
``model/gen_cases.py`` from the reference model with fixed seeds. The files
are not edited by hand. To regenerate every case, run
``python3 model/gen_cases.py`` from the repository root. Each folder's
README.rst lists its batches, their expected flags and what the block must do.

Every file is read with ``$readmemh`` and holds one word per line, in hex
digits only, with no comments or address marks.

.. list-table::
   :header-rows: 1

   * - File
     - Digits
     - Content
   * - ``counts.hex``
     - 8
     - three lines: the line counts of ``ray.hex``, ``brick.hex`` and ``expect.hex``
   * - ``ray.hex``
     - 33
     - ray link words in send order: bit 129 eob, bit 128 eop, bits 127:0 data
   * - ``brick.hex``
     - 33
     - brick link words in send order, laid out as ``ray.hex``
   * - ``expect.hex``
     - 18
     - expected sample link items: bits 71:64 kind, bits 63:0 payload

The kinds in ``expect.hex`` are 0x01 for a sample, 0x02 for a ray end and
0x03 for a batch end. A sample payload is bits 51:0 of the sample word with
bit 52 (S) set. A ray-end payload is the ray ID in bits 7:0. A batch-end
payload is the whole 64-bit sample batch-end word. The lines are grouped by
batch in batch order. Within a batch they run ray by ray in descriptor order,
each ray's samples in step order followed by its ray end, and then the
batch-end line. Since the order across rays on the sample link is free, the
testbench matches each received item against the next expected item of the
same ray ID within the current batch.

Every case runs with ``CTRL`` at its reset value (enable and tag check on).

.. list-table::
   :header-rows: 1

   * - Case
     - Batches
     - Rays
     - Samples
     - Content
"""


def index(cases):
    lines = [INDEX.rstrip("\n")]
    for case in cases:
        lines += [
            f"   * - ``{case.name}``",
            f"     - {len(case.summaries)}",
            f"     - {case.count(model.KIND_RAY_END)}",
            f"     - {case.count(model.KIND_SAMPLE)}",
            f"     - {case.title}",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    arguments = parser.parse_args()

    cases = [workload(), edges(), batches(), errors(), empty_hold()]
    print(f"{'case':<12}{'batches':>8}{'rays':>8}{'samples':>9}{'lines':>8}")
    for case in cases:
        case.run()
        case.write(arguments.out / case.name)
        print(f"{case.name:<12}{len(case.summaries):>8}{case.count(model.KIND_RAY_END):>8}"
              f"{case.count(model.KIND_SAMPLE):>9}{len(case.expected):>8}")
    (arguments.out / "README.rst").write_text(index(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
