#!/usr/bin/env python3
"""Write the testbench case files in tests/cases/ from the reference model."""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bhc_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"

MAGIC = 0xB4C00001
END = 0xB4C000FF

RESET_WINDOW = 0x004000
RESET_MODE = model.MODE_ALL

# Definition flags
BURST = 1
OVERFLOW = 2

# Register sweep values, every window bit differs between the two
SWEEP_WINDOWS = (0x5A5A5A, 0xA5A5A5)
SWEEP_MODES = (1, 2)


def meters(value):
    return round(value * 2**15)


def clamp_range(value):
    return max(0, min(model.RANGE_MAX, value))


class Definition:
    """One beam: its node table, its hits in sending order and its results."""

    def __init__(self, source, group=0, flags=0):
        self.random = source
        self.group = group
        self.flags = flags
        self.nodes = {}
        self.root = None
        self.hits = []
        self.sequences = []
        self.visits = []

    def new_pointer(self):
        while True:
            pointer = self.random.getrandbits(32)
            if pointer not in self.nodes:
                return pointer

    def inner(self, child0, child1, hit0, hit1, near1):
        pointer = self.new_pointer()
        self.nodes[pointer] = {"kind": "inner", "child0": child0, "child1": child1,
                               "hit0": hit0, "hit1": hit1, "near1": near1}
        return pointer

    def leaf(self):
        pointer = self.new_pointer()
        counts = [self.random.randrange(0, 256) for _ in range(model.RAYS_PER_BEAM)]
        self.nodes[pointer] = {"kind": "leaf", "counts": counts}
        return pointer

    def traverse(self):
        """Walk every ray with the model and note the leaves each one closes."""
        self.sequences = []
        self.visits = []
        overflow = False
        for ray in range(model.RAYS_PER_BEAM):
            subray = model.SubRay()
            sequence = []
            pointer = subray.start(self.root)
            while pointer is not None:
                sequence.append(pointer)
                node = self.nodes[pointer]
                if node["kind"] == "inner":
                    pointer = subray.inner(node["child0"], node["child1"],
                                           node["hit0"] >> ray & 1, node["hit1"] >> ray & 1,
                                           node["near1"] >> ray & 1)
                else:
                    self.visits.append((pointer, ray))
                    pointer = subray.leaf()
            overflow |= subray.overflow
            self.sequences.append(sequence)
        if overflow:
            self.flags |= OVERFLOW
        return self

    def box_results(self):
        return 1 + sum(len(sequence) for sequence in self.sequences)

    def set_hits(self, hits):
        """Give each hit a ray by spreading the hits over the closed leaves."""
        if hits and not self.visits:
            raise ValueError("a beam with hits needs a leaf that some ray closes")
        for pointer, ray in self.visits:
            self.nodes[pointer]["counts"][ray] = 0
        self.hits = []
        for index, (hit_range, intensity) in enumerate(hits):
            if index < len(self.visits):
                pointer, ray = self.visits[index]
            else:
                pointer, ray = self.random.choice(self.visits)
            counts = self.nodes[pointer]["counts"]
            if counts[ray] == model.LEAF_COUNT_MAX:
                raise ValueError("leaf count over 255")
            counts[ray] += 1
            self.hits.append((ray, hit_range, intensity))
        return self

    def results(self, configs):
        """Return (record, dropped) under every configuration, from the model's Beam."""
        results = []
        for window, mode in configs:
            beam = model.Beam(0, window, mode)
            for _, hit_range, intensity in self.hits:
                beam.hit(hit_range, intensity)
            for pointer, ray in self.visits:
                beam.leaf(self.nodes[pointer]["counts"][ray])
            for _ in range(model.RAYS_PER_BEAM):
                beam.subray_done()
            assert beam.finished()
            results.append((beam.record(), beam.dropped))
        return results

    def words(self, configs):
        words = [self.group | self.flags << 8, len(self.nodes), self.root]
        for pointer, node in self.nodes.items():
            if node["kind"] == "inner":
                control = node["near1"] << 16 | node["hit1"] << 8 | node["hit0"]
                words += [pointer, control, node["child0"], node["child1"]]
            else:
                counts = node["counts"]
                low = sum(counts[ray] << 8 * ray for ray in range(4))
                high = sum(counts[ray + 4] << 8 * ray for ray in range(4))
                words += [pointer, 1 << 31, low, high]
        for sequence in self.sequences:
            words += [len(sequence)] + sequence
        words.append(len(self.hits))
        for ray, hit_range, intensity in self.hits:
            words += [hit_range, ray << 12 | intensity]
        for record, dropped in self.results(configs):
            words += [record >> 96 & 0xFFFFFFFF, record >> 64 & 0xFFFFFFFF,
                      record >> 32 & 0xFFFFFFFF, record & 0xFFFFFFFF, dropped]
        return words


def write_case(name, configs, definitions):
    """Write one case file for $readmemh, one 32-bit word a line.

    The words are the magic number, the configurations (window, mode), and for
    each beam its group and flags, its node table (pointer, control, two data
    words), the request sequence of each ray, its hits (range, then ray and
    intensity) and its record and drop count under each configuration.
    """
    lines = ["// Generated by tests/make_cases.py from model/bhc_model.py, do not edit",
             f"{MAGIC:08x}", f"{len(configs):08x}"]
    for window, mode in configs:
        lines += [f"{window:08x}", f"{mode:08x}"]
    lines.append(f"{len(definitions):08x}")
    for index, definition in enumerate(definitions):
        lines.append(f"// definition {index}")
        lines += [f"{word:08x}" for word in definition.words(configs)]
    lines.append(f"{END:08x}")
    (CASES / f"{name}.hex").write_text("\n".join(lines) + "\n")


def flags_for_rays(source, probability):
    return sum(1 << ray for ray in range(model.RAYS_PER_BEAM) if source.random() < probability)


def random_tree(definition, depth, probability):
    source = definition.random
    if depth == 0 or (depth < 3 and source.random() < 0.35):
        return definition.leaf()
    child0 = random_tree(definition, depth - 1, probability)
    child1 = random_tree(definition, depth - 1, probability)
    return definition.inner(child0, child1, flags_for_rays(source, probability),
                            flags_for_rays(source, probability), source.getrandbits(8))


def scene_hits(source, count, surfaces, spread):
    """Hits on a few surfaces, so that some merge and some lists overflow."""
    centres = [meters(source.uniform(0.5, 400.0)) for _ in range(surfaces)]
    hits = []
    for _ in range(count):
        centre = source.choice(centres)
        hit_range = clamp_range(centre + round(source.gauss(0, spread)))
        intensity = source.choice([source.randrange(0, 4096), source.randrange(1500, 4096),
                                   source.randrange(0, 64)])
        hits.append((hit_range, intensity))
    return hits


# Sustained workload

def traffic_definition(source, hits_low, hits_high, group=0):
    """A beam of about 24 box results, or one whose root misses on every ray."""
    if source.random() < 0.08:
        definition = Definition(source, group)
        left = definition.leaf()
        right = definition.leaf()
        definition.root = definition.inner(left, right, 0, 0, source.getrandbits(8))
        return definition.traverse().set_hits([])
    while True:
        definition = Definition(source, group)
        definition.root = random_tree(definition, 3, 0.55)
        definition.traverse()
        if definition.visits and 18 <= definition.box_results() <= 30:
            break
    count = source.randrange(hits_low, hits_high + 1)
    return definition.set_hits(scene_hits(source, count, source.randrange(3, 12), meters(0.4)))


def burst_definition(source, count):
    definition = Definition(source, 0, BURST)
    left = definition.leaf()
    right = definition.leaf()
    definition.root = definition.inner(left, right, 0xFF, 0xFF, source.getrandbits(8))
    definition.traverse()
    return definition.set_hits(scene_hits(source, count, 14, meters(0.3)))


def make_workload():
    source = random.Random(101)
    configs = [(RESET_WINDOW, RESET_MODE)]
    definitions = [traffic_definition(source, 20, 28) for _ in range(48)]
    definitions.append(burst_definition(source, 240))
    write_case("workload", configs, definitions)


# Uncontended latency

def chain_definition(source, depths, near_first, hits=0, group=0):
    """A chain of inner nodes, each with a leaf beside it, walked to a depth per ray.

    With near_first set the chain child is the nearer one, so every level pushes
    its leaf and the stack grows with the depth. Otherwise the leaf is nearer and
    the chain node is pushed and popped straight back.
    """
    definition = Definition(source, group)
    levels = max(depths) + 1
    pointer = definition.leaf()
    for level in reversed(range(levels)):
        side_leaf = definition.leaf()
        hit = sum(1 << ray for ray in range(model.RAYS_PER_BEAM) if depths[ray] > level)
        if near_first and source.random() < 0.5:
            child0, child1, near1 = (side_leaf, pointer, 0xFF)
        elif near_first:
            child0, child1, near1 = (pointer, side_leaf, 0)
        else:
            child0, child1, near1 = (pointer, side_leaf, 0xFF)
        pointer = definition.inner(child0, child1, hit, hit, near1)
    definition.root = pointer
    definition.traverse()
    if hits:
        definition.set_hits(scene_hits(source, hits, 4, meters(0.4)))
    else:
        definition.set_hits([])
    return definition


def make_latency():
    source = random.Random(202)
    configs = [(RESET_WINDOW, RESET_MODE)]
    definitions = [
        chain_definition(source, [6, 1, 3, 0, 9, 2, 5, 4], True, hits=6),
        chain_definition(source, [3, 5, 0, 2, 4, 1, 6, 2], False, hits=4),
        traffic_definition(source, 4, 8),
    ]
    write_case("latency", configs, definitions)


# Stack spill, fill and overflow

def make_stack():
    source = random.Random(303)
    configs = [(RESET_WINDOW, RESET_MODE)]
    definitions = []
    for _ in range(10):
        depths = [source.randrange(0, 17) for _ in range(model.RAYS_PER_BEAM)]
        definitions.append(chain_definition(source, depths, True, hits=source.randrange(0, 12)))
    for _ in range(4):
        depths = [source.randrange(0, 10) for _ in range(model.RAYS_PER_BEAM)]
        definitions.append(chain_definition(source, depths, False, hits=source.randrange(0, 6)))
    for depth in (16, 17):
        definitions.append(chain_definition(source, [depth] * 8, True, hits=3))
    assert not any(definition.flags & OVERFLOW for definition in definitions)
    for depths in ([18, 17, 19, 16, 24, 17, 18, 20], [20] * 8, [0, 0, 0, 22, 0, 0, 0, 0]):
        definition = chain_definition(source, depths, True, hits=5, group=1)
        assert definition.flags & OVERFLOW
        definitions.append(definition)
    write_case("stack", configs, definitions)


# List corner cases

def fixed_definition(source, hits, group):
    """A beam whose root has two leaves that every ray closes, carrying the given hits."""
    definition = Definition(source, group)
    left = definition.leaf()
    right = definition.leaf()
    definition.root = definition.inner(left, right, 0xFF, 0xFF, source.getrandbits(8))
    definition.traverse()
    return definition.set_hits(hits)


def probe_hits(source, window, count):
    """Hits just inside and just outside the gate bounds of the entries listed so far."""
    entries = []
    hits = []
    for _ in range(count):
        if len(entries) < 3 or source.random() < 0.2:
            hit_range = meters(source.uniform(1.0, 500.0))
        else:
            entry_range = source.choice(entries)[0]
            lower, upper = model.gate_bounds(entry_range, window)
            hit_range = clamp_range(source.choice([lower - 1, lower, upper, upper + 1]))
        hit = (hit_range, source.randrange(0, 4096))
        entries, _ = model.apply_hit(entries, hit[0], hit[1], window)
        hits.append(hit)
    return hits


def make_lists():
    source = random.Random(404)
    configs = [
        (0, model.MODE_ALL),
        (model.WINDOW_MAX, model.MODE_ALL),
        (RESET_WINDOW, model.MODE_ALL),
        (RESET_WINDOW, model.MODE_FIRST),
        (RESET_WINDOW, model.MODE_STRONGEST),
        (RESET_WINDOW, model.MODE_LAST),
        (1, model.MODE_ALL),
    ]
    top = model.RANGE_MAX
    full = [(meters(10 * k), 100) for k in range(1, 9)]
    groups = {
        # window 0
        0: [
            full + [(meters(95), 4000)],
            list(reversed(full)) + [(meters(95), 4000)],
            full + [(meters(5), 7)],
            full + [(meters(45), 4095), (meters(95), 4000), (meters(1), 1)],
            full + [(meters(30), 3000), (meters(30), 3000)],
            [(meters(1.0 + 0.37 * k), 50 + k) for k in range(20)],
            [(meters(400.0 - 13.1 * k), 4095 - k) for k in range(20)],
            [(0, 5), (0, 6), (1, 7), (top, 8), (top, 9), (top - 1, 10)],
            [(meters(7), 4095), (meters(7), 4095), (meters(7), 1)],
            [(meters(3), 200), (meters(9), 200), (meters(6), 200)],
            [],
        ],
        # window maximum: every hit merges into entry 0
        1: [
            [(meters(200), 10), (0, 20), (top, 30), (meters(50), 4000)],
            [(top, 1), (0, 1)],
            [(0, 4095), (top, 4095)],
            [(meters(30 + 17 * k), 300) for k in range(20)],
        ],
        # reset window 0.5 m: bounds clamp at 0 and 2^24 - 1
        2: [
            [(0x100, 10), (0, 20), (0x3FFF, 30), (0x4100, 40), (0x4101, 50)],
            [(top - 0x100, 10), (top, 20), (top - 0x4000 - 0x100, 30), (top - 0x8101, 40)],
            [(meters(10.0), 100), (meters(10.4), 200), (meters(10.8), 300), (meters(10.6), 50)],
            [(meters(10.0), 100), (meters(9.75), 5), (meters(10.25), 5), (meters(9.5), 1),
             (meters(10.5), 1), (meters(9.5) - 1, 2), (meters(10.5) + 1, 3)],
            [(meters(5), 3000), (meters(5.1), 3000), (meters(5.2), 3000), (meters(20), 4095)],
            [(meters(2 + 3 * k), 600 + 100 * (k % 3)) for k in range(20)],
            [(meters(100), 7)],
            [(0, 0), (top, 0)],
        ],
        # reset window in modes first, strongest and last
        3: [],
        4: [],
        5: [],
        # window 1
        6: [
            [(1000, 5), (1001, 6), (1002, 7), (1004, 8), (999, 9), (998, 10)],
            [(0, 1), (1, 2), (2, 3), (top, 4), (top - 1, 5), (top - 2, 6)],
        ],
    }
    mode_lists = [
        [(meters(12), 800), (meters(4), 800), (meters(30), 1200), (meters(50), 1200)],
        [(meters(100), 5)],
        [(meters(8), 4095), (meters(8.2), 10), (meters(70), 4095)],
        [],
        [(meters(1 + 5 * k), 100 * k) for k in range(12)],
    ]
    for group in (3, 4, 5):
        groups[group] = mode_lists
    for group in (0, 2, 6):
        window = configs[group][0]
        groups[group] += [probe_hits(source, window, 40) for _ in range(6)]
    definitions = []
    for group, lists in groups.items():
        for hits in lists:
            definitions.append(fixed_definition(source, hits, group))
    write_case("lists", configs, definitions)


# Output backpressure

def small_definition(source):
    """A beam whose root is a leaf on every ray, with at most three hits."""
    definition = Definition(source)
    definition.root = definition.leaf()
    definition.traverse()
    count = source.randrange(0, 4)
    return definition.set_hits(scene_hits(source, count, 3, meters(0.4)))


def make_backpressure():
    source = random.Random(505)
    configs = [(RESET_WINDOW, RESET_MODE)]
    definitions = [small_definition(source) for _ in range(40)]
    # Deep beams in group 1, for the case with few ray contexts
    definitions += [traffic_definition(source, 20, 28, group=1) for _ in range(8)]
    write_case("backpressure", configs, definitions)


# Configuration changes in traffic

def make_config():
    source = random.Random(606)
    windows = (RESET_WINDOW, 0x000800, 0x030000)
    configs = [(window, mode) for window in windows for mode in range(4)]
    definitions = []
    for _ in range(32):
        definition = traffic_definition(source, 8, 16)
        if definition.hits:
            hits = scene_hits(source, len(definition.hits), 6, meters(0.8))
            definition.set_hits(hits)
        definitions.append(definition)
    write_case("config", configs, definitions)


# Protocol errors

def make_errors():
    source = random.Random(707)
    configs = [(RESET_WINDOW, RESET_MODE)]
    definitions = [traffic_definition(source, 6, 14) for _ in range(24)]
    write_case("errors", configs, definitions)


# Resets

def make_reset():
    source = random.Random(808)
    windows = (RESET_WINDOW,) + SWEEP_WINDOWS
    modes = (RESET_MODE,) + SWEEP_MODES
    configs = [(window, mode) for window in windows for mode in modes]
    definitions = [traffic_definition(source, 10, 24) for _ in range(32)]
    write_case("reset", configs, definitions)


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    make_workload()
    make_latency()
    make_stack()
    make_lists()
    make_backpressure()
    make_config()
    make_errors()
    make_reset()


if __name__ == "__main__":
    main()
