import dataclasses
import itertools

# CONSTANTS

TMAX = (1 << 21) - 1
GRID = (8, 8, 4)                      # coarse cells per axis
BRICK = (16, 16, 8)                   # voxels per axis
POSITION_MAX = (65535, 65535, 32767)
CHANNELS = 4
BANKS = 8
BANK_WORDS = 256
BRICK_WORDS = 514                     # two bitmap words, then 512 voxel words
STEP_MAX = 4095

KIND_SAMPLE = 0x01
KIND_RAY_END = 0x02
KIND_BATCH_END = 0x03

FLAG_RAY_PARITY = 0
FLAG_BRICK_PARITY = 1
FLAG_TAG_MISMATCH = 2
FLAG_OVERFLOW = 3
FLAG_FRAMING = 4
FLAG_RAY_UPSTREAM = 5
FLAG_BRICK_UPSTREAM = 6

FLAG_NAMES = (
    "ray_parity",
    "brick_parity",
    "tag_mismatch",
    "overflow",
    "framing",
    "ray_upstream",
    "brick_upstream",
)

CTRL_ENABLE = 0x1
CTRL_TAG_CHECK = 0x2
CTRL_RESET = CTRL_ENABLE | CTRL_TAG_CHECK


# BIT HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def parity(word):
    return bin(word).count("1") & 1


def flag_names(flags):
    return [name for bit, name in enumerate(FLAG_NAMES) if flags >> bit & 1]


# RAY DESCRIPTOR

@dataclasses.dataclass(frozen=True)
class Ray:
    origin: tuple                     # unsigned Q4.12 per axis
    direction: tuple                  # signed Q3.12 per axis
    k0: int
    k1: int
    ray_id: int


def encode_ray(ray):
    word = 0
    for axis in range(3):
        word |= (ray.origin[axis] & 0xFFFF) << (16 * axis)
        word |= (ray.direction[axis] & 0xFFFF) << (48 + 16 * axis)
    word |= (ray.k0 & 0xFFF) << 96
    word |= (ray.k1 & 0xFFF) << 108
    word |= (ray.ray_id & 0xFF) << 120
    return word


def decode_ray(word):
    origin = tuple(field(word, 16 * axis, 16) for axis in range(3))
    direction = tuple(signed(field(word, 48 + 16 * axis, 16), 16) for axis in range(3))
    return Ray(origin, direction, field(word, 96, 12), field(word, 108, 12), field(word, 120, 8))


# RAY SETUP

def reciprocal(direction):
    if direction == 0:
        return TMAX
    return min((1 << 21) // abs(direction), TMAX)


def setup_axis(origin, direction, k0):
    start = origin + k0 * direction
    cell = start >> 13
    step = (direction > 0) - (direction < 0)
    tdelta = reciprocal(direction)
    if direction == 0:
        return cell, step, tdelta, TMAX

    remainder = start & 8191
    dist = 8192 - remainder if direction > 0 else remainder + 1
    tmax = min(k0 * 256 + ((dist * tdelta) >> 13), TMAX)
    return cell, step, tdelta, tmax


def cell_inside(cell):
    return all(0 <= cell[axis] < GRID[axis] for axis in range(3))


def cell_bit(cell):
    return cell[0] + 8 * cell[1] + 64 * cell[2]


def occupied(bitmap, cell):
    return bitmap >> cell_bit(cell) & 1 == 1


# DDA

END = "end"
REQUEST = "request"
CROSS = "cross"


class Lane:
    def __init__(self, ray):
        self.ray = ray
        axes = [setup_axis(ray.origin[axis], ray.direction[axis], ray.k0) for axis in range(3)]
        self.cell = [axis[0] for axis in axes]
        self.step = [axis[1] for axis in axes]
        self.tdelta = [axis[2] for axis in axes]
        self.tmax = [axis[3] for axis in axes]
        self.k = ray.k0

    def ends_at_setup(self):
        return self.ray.k0 > self.ray.k1 or not cell_inside(self.cell)

    def exit_axis(self):
        axis = 0
        for candidate in (1, 2):
            if self.tmax[candidate] < self.tmax[axis]:
                axis = candidate
        return axis

    def action(self, bitmap):
        if self.k > self.ray.k1 or not cell_inside(self.cell):
            return END
        tm = self.tmax[self.exit_axis()]
        if occupied(bitmap, self.cell) and self.k * 256 < tm:
            return REQUEST
        return CROSS

    def cross(self):
        axis = self.exit_axis()
        tm = self.tmax[axis]
        self.cell[axis] += self.step[axis]
        self.tmax[axis] = min(tm + self.tdelta[axis], TMAX)
        self.k = max(self.k, (tm + 255) >> 8)

    def grant(self):
        tm = self.tmax[self.exit_axis()]
        self.k += 1
        if self.k * 256 >= tm:
            self.cross()

    def advance(self, action, granted=True):
        if action == REQUEST and granted:
            self.grant()
        elif action == CROSS:
            self.cross()


def sample_steps(ray, bitmap):
    lane = Lane(ray)
    if lane.ends_at_setup():
        return []
    steps = []
    while True:
        action = lane.action(bitmap)
        if action == END:
            return steps
        if action == REQUEST:
            steps.append(lane.k)
        lane.advance(action)


# SAMPLE POSITION

def sample_position(ray, k):
    corner = []
    weight = []
    for axis in range(3):
        position = ray.origin[axis] + k * ray.direction[axis]
        position = min(max(position, 0), POSITION_MAX[axis])
        index = position >> 12
        corner.append(index)
        weight.append(0 if index == BRICK[axis] - 1 else (position >> 4) & 255)
    return tuple(corner), tuple(weight)


def bank_map(x, y, z):
    bank = (x & 1) + 2 * (y & 1) + 4 * (z & 1)
    address = ((x >> 1) & 7) + 8 * ((y >> 1) & 7) + 64 * ((z >> 1) & 3)
    return bank, address


# INTERPOLATION

def lerp(u, v, w):
    return u + ((w * (v - u) + 128) >> 8)


def saturate(value):
    return min(max(value, -128), 127)


# BRICK STORE

class BrickStore:
    def __init__(self):
        self.banks = [[None] * BANK_WORDS for _ in range(BANKS)]
        self.bitmap = 0

    def write_voxel_word(self, number, word):
        quad_x = number & 7
        quad_y = (number >> 3) & 7
        z = (number >> 6) & 7
        for quarter in range(4):
            a = quarter & 1
            b = quarter >> 1
            bank, address = bank_map(2 * quad_x + a, 2 * quad_y + b, z)
            self.banks[bank][address] = field(word, 32 * quarter, 32)

    def load(self, brick):
        self.bitmap = brick.bitmap
        for number, word in brick.voxels:
            self.write_voxel_word(number, word)

    def voxel(self, x, y, z, channel):
        bank, address = bank_map(x & 15, y & 15, z & 7)
        word = self.banks[bank][address]
        if word is None:
            return None
        return signed(field(word, 8 * channel, 8), 8)

    def interpolate(self, ray, k):
        corner, weight = sample_position(ray, k)
        features = []
        for channel in range(CHANNELS):
            v = {}
            for a, b, c in itertools.product((0, 1), repeat=3):
                v[a, b, c] = self.voxel(corner[0] + a, corner[1] + b, corner[2] + c, channel)

            # Every corner is read, used or not, so a voxel that no brick has written is refused.
            if None in v.values():
                raise ValueError(f"ray {ray.ray_id} step {k} reads a voxel that was never loaded")

            e = {(b, c): lerp(v[0, b, c], v[1, b, c], weight[0]) for b in (0, 1) for c in (0, 1)}
            f = {c: lerp(e[0, c], e[1, c], weight[1]) for c in (0, 1)}
            g = lerp(f[0], f[1], weight[2])
            features.append(saturate(g))
        return tuple(features)


# SAMPLE LINK WORDS

def sample_payload(features, k, ray_id):
    word = 0
    for channel, value in enumerate(features):
        word |= (value & 0xFF) << (8 * channel)
    word |= (k & 0xFFF) << 32
    word |= (ray_id & 0xFF) << 44
    word |= 1 << 52
    return word


def ray_end_bits(ray_id):
    return (1 << 53) | ((ray_id & 0xFF) << 54)


def batch_end_word(tag, parity_bit, flags, extra=0):
    return (tag & 0xFF) | (parity_bit & 1) << 8 | (flags & 0xFF) << 9 | extra << 17


# LINK WORDS

@dataclasses.dataclass(frozen=True)
class LinkWord:
    eob: int
    eop: int
    data: int

    def hex(self):
        return f"{self.eob << 129 | self.eop << 128 | self.data:033x}"


def parse_link_line(line):
    value = int(line, 16)
    return LinkWord(field(value, 129, 1), field(value, 128, 1), field(value, 0, 128))


def is_batch_end(word):
    return word.eob == 1 and word.eop == 1


# RAY RECEIVER

@dataclasses.dataclass
class RayBatch:
    rays: list = dataclasses.field(default_factory=list)
    tag: int = 0
    flags: int = 0


def receive_rays(words):
    batches = []
    current = RayBatch()
    running = 0
    for word in words:
        if is_batch_end(word):
            current.tag = field(word.data, 0, 8)
            if field(word.data, 8, 1) != running:
                current.flags |= 1 << FLAG_RAY_PARITY
            if field(word.data, 9, 8):
                current.flags |= 1 << FLAG_RAY_UPSTREAM
            batches.append(current)
            current = RayBatch()
            running = 0
            continue

        # A descriptor without eop, or with eob alone, is still a descriptor.
        if word.eop == 0:
            current.flags |= 1 << FLAG_FRAMING
        current.rays.append(decode_ray(word.data))
        running ^= parity(word.data)

    if current.rays or current.flags:
        raise ValueError("ray link ends inside a batch")
    return batches


# BRICK RECEIVER

@dataclasses.dataclass
class Brick:
    bitmap: int = 0
    voxels: list = dataclasses.field(default_factory=list)
    tag: int = 0
    flags: int = 0


def receive_bricks(words):
    bricks = []
    current = Brick()
    received = 0
    packet_open = True
    running = 0
    for word in words:
        if is_batch_end(word):
            if packet_open:
                current.flags |= 1 << FLAG_FRAMING
            current.tag = field(word.data, 0, 8)
            if field(word.data, 8, 1) != running:
                current.flags |= 1 << FLAG_BRICK_PARITY
            if field(word.data, 9, 8):
                current.flags |= 1 << FLAG_BRICK_UPSTREAM
            bricks.append(current)
            current = Brick()
            received = 0
            packet_open = True
            running = 0
            continue

        # Dropped words still count in the parity, since the sender covers every word it sends.
        running ^= parity(word.data)
        if word.eob == 1:
            current.flags |= 1 << FLAG_FRAMING
        if not packet_open:
            continue

        if received < 2:
            current.bitmap |= word.data << (128 * received)
        else:
            current.voxels.append((received - 2, word.data))

        if word.eop == 1:
            if received != BRICK_WORDS - 1:
                current.flags |= 1 << FLAG_FRAMING
            packet_open = False
        elif received == BRICK_WORDS - 1:
            current.flags |= 1 << FLAG_FRAMING
            packet_open = False
        received += 1

    if received:
        raise ValueError("brick link ends inside a batch")
    return bricks


# BATCHES

def run_batches(ray_words, brick_words, ctrl=CTRL_RESET):
    ray_batches = receive_rays(ray_words)
    bricks = receive_bricks(brick_words)
    if len(ray_batches) != len(bricks):
        raise ValueError(f"{len(ray_batches)} ray batches against {len(bricks)} bricks")
    if not ctrl & CTRL_ENABLE:
        return [], []

    store = BrickStore()
    expected = []
    summaries = []
    for batch, brick in zip(ray_batches, bricks):
        store.load(brick)
        ids = [ray.ray_id for ray in batch.rays]
        if len(set(ids)) != len(ids):
            raise ValueError(f"ray batch {batch.tag:#04x} repeats a ray ID")

        flags = batch.flags | brick.flags
        if ctrl & CTRL_TAG_CHECK and batch.tag != brick.tag:
            flags |= 1 << FLAG_TAG_MISMATCH

        running = 0
        samples = 0
        for ray in batch.rays:
            for k in sample_steps(ray, store.bitmap):
                payload = sample_payload(store.interpolate(ray, k), k, ray.ray_id)
                expected.append((KIND_SAMPLE, payload))
                running ^= parity(payload)
                samples += 1
            expected.append((KIND_RAY_END, ray.ray_id))
            running ^= parity(ray_end_bits(ray.ray_id))

        end_word = batch_end_word(batch.tag, running, flags)
        expected.append((KIND_BATCH_END, end_word))
        summaries.append({
            "tag": batch.tag,
            "brick_tag": brick.tag,
            "rays": len(batch.rays),
            "samples": samples,
            "flags": flags,
            "end_word": end_word,
        })
    return expected, summaries


def expect_line(kind, payload):
    return f"{kind << 64 | payload:018x}"
