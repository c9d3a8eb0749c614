import argparse
import collections
import pathlib
import sys

import vrs_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent

BRICK_LOAD = 515                      # 514 brick words and the batch-end word
SETUP_LATENCY = 8                     # assumed depth of the ray setup pipeline
GATHER_STAGES = 10                    # G0 to G9
CLOSE_CYCLES = 2                      # batch-end word through the sample sender
TERMINATOR_DEPTH = 4                  # assumed


class Slot:
    def __init__(self, ray):
        self.lane = model.Lane(ray)
        self.ray_id = ray.ray_id
        self.state = "ended" if self.lane.ends_at_setup() else "march"


def march(rays, bitmap, lanes):
    waiting = collections.deque(rays)
    setup = collections.deque()
    setup_out = None
    slots = []
    terminators = collections.deque()
    counters = collections.Counter()
    cycle = 0

    while waiting or setup or setup_out or slots or terminators:
        cycle += 1

        # LANE STEP
        actions = [slot.lane.action(bitmap) if slot.state == "march" else None for slot in slots]
        requests = [index for index, action in enumerate(actions) if action == model.REQUEST]
        granted = requests[0] if requests else None

        # COUNTERS
        counters["busy"] += bool(requests)
        counters["active"] += bool(slots)
        counters["live"] += len(slots)

        # G0 LOAD
        if granted is not None or terminators:
            counters["samples"] += granted is not None
            if terminators:
                terminators.popleft()
                counters["ray_ends"] += 1

        # TERMINATOR QUEUE
        accepting = len(terminators) < TERMINATOR_DEPTH
        leaving = []
        for index, slot in enumerate(slots):
            if slot.state == "freeing":
                leaving.append(index)
            elif slot.state == "ended" and accepting:
                terminators.append(slot.ray_id)
                slot.state = "freeing"
                accepting = False

        for index, (slot, action) in enumerate(zip(slots, actions)):
            if action == model.END:
                slot.state = "ended"
            elif action is not None:
                slot.lane.advance(action, granted=index == granted)

        # COMPACTION AND REFILL
        slots = [slot for index, slot in enumerate(slots) if index not in leaving]
        if setup_out is not None and len(slots) < lanes:
            slots.append(Slot(setup_out))
            setup_out = None

        # RAY SETUP
        if setup_out is None and setup and setup[0][0] <= cycle:
            setup_out = setup.popleft()[1]
        if waiting and len(setup) < SETUP_LATENCY:
            setup.append((cycle + SETUP_LATENCY, waiting.popleft()))

    counters["cycles"] = cycle + GATHER_STAGES + CLOSE_CYCLES
    return counters


def load_case(folder):
    ray_words = [model.parse_link_line(line) for line in (folder / "ray.hex").read_text().split()]
    brick_words = [model.parse_link_line(line) for line in (folder / "brick.hex").read_text().split()]
    batches = model.receive_rays(ray_words)
    bricks = model.receive_bricks(brick_words)
    if len(batches) != len(bricks):
        raise ValueError(f"{folder}: {len(batches)} ray batches against {len(bricks)} bricks")
    return [(batch.rays, brick.bitmap) for batch, brick in zip(batches, bricks)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", nargs="?", type=pathlib.Path, default=ROOT / "tests" / "cases" / "workload")
    parser.add_argument("--lanes", type=int, nargs="+", default=[6, 8, 12])
    arguments = parser.parse_args()

    batches = load_case(arguments.case)
    expected_samples = sum(len(model.sample_steps(ray, bitmap)) for rays, bitmap in batches for ray in rays)
    expected_rays = sum(len(rays) for rays, _ in batches)

    for lanes in arguments.lanes:
        total = collections.Counter()
        for rays, bitmap in batches:
            total += march(rays, bitmap, lanes)
            total["run"] += BRICK_LOAD
        if total["samples"] != expected_samples or total["ray_ends"] != expected_rays:
            print(f"LANES {lanes}: lost work, {total['samples']} of {expected_samples} samples, "
                  f"{total['ray_ends']} of {expected_rays} ray ends")
            return 1

        print(f"LANES {lanes:2d}: samples_per_busy_cycle {total['samples'] / total['busy']:.3f}"
              f"  lane_occupancy {total['live'] / (total['active'] * lanes):.3f}"
              f"  busy/active {total['busy'] / total['active']:.3f}"
              f"  samples {total['samples']}  busy {total['busy']}  active {total['active']}"
              f"  run_cycles {total['run'] + total['cycles']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
