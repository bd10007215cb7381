"""Reference model of bhc, bit-exact with the interface specification.

It covers the hit list of a beam, the return record, the traversal of one
sub-ray and the completion rule of a beam, plus encoders and decoders for
every record on the streams. Timing and arbitration are not modelled.
"""

RANGE_BITS = 24
INTENSITY_BITS = 12
RANGE_MAX = 2**RANGE_BITS - 1
INTENSITY_MAX = 2**INTENSITY_BITS - 1
WINDOW_MAX = RANGE_MAX

LIST_SIZE = 8
STACK_ENTRIES = 17
RAYS_PER_BEAM = 8
COUNT_MODULUS = 2**16

MODE_FIRST = 0
MODE_STRONGEST = 1
MODE_LAST = 2
MODE_ALL = 3

MASK_FIRST = 0b100
MASK_STRONGEST = 0b010
MASK_LAST = 0b001

BOX_START = 0
BOX_INNER = 1
BOX_LEAF = 2
BOX_INVALID = 3

NODE_TEST = 0
NODE_SLOT_FREE = 1

SLOT_MAX = 15
RAY_MAX = 7
TAG_MAX = 2**16 - 1
POINTER_MAX = 2**32 - 1
LEAF_COUNT_MAX = 255

ABSENT = (0, 0)


class ProtocolError(Exception):
    """An input that the block discards as a protocol error."""


def _check(name, value, maximum):
    if not isinstance(value, int):
        raise TypeError(f"{name} must be an int, got {value!r}")
    if value < 0 or value > maximum:
        raise ValueError(f"{name} {value} outside 0..{maximum}")


def _field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def _check_entries(entries):
    if len(entries) > LIST_SIZE:
        raise ValueError(f"list holds {len(entries)} entries, at most {LIST_SIZE}")
    for entry_range, entry_intensity in entries:
        _check("entry range", entry_range, RANGE_MAX)
        _check("entry intensity", entry_intensity, INTENSITY_MAX)


# Hit list

def gate_bounds(entry_range, window):
    """Return the clamped (lower, upper) gate bounds of an entry."""
    _check("range", entry_range, RANGE_MAX)
    _check("window", window, WINDOW_MAX)
    return max(0, entry_range - window), min(RANGE_MAX, entry_range + window)


def apply_hit(entries, hit_range, intensity, window):
    """Apply one hit to a beam's list and return (new_entries, dropped)."""
    _check_entries(entries)
    _check("hit range", hit_range, RANGE_MAX)
    _check("intensity", intensity, INTENSITY_MAX)
    _check("window", window, WINDOW_MAX)
    result = list(entries)

    # Merge into the first containing entry
    for index, (entry_range, entry_intensity) in enumerate(result):
        lower, upper = gate_bounds(entry_range, window)
        if lower <= hit_range <= upper:
            merged_range = min(hit_range, entry_range)
            merged_intensity = min(INTENSITY_MAX, intensity + entry_intensity)
            result[index] = (merged_range, merged_intensity)
            return result, False

    # Insert in order, dropping entry 7 of a full list
    dropped = len(result) == LIST_SIZE
    if dropped:
        result.pop()
    position = len(result)
    for index, (entry_range, _) in enumerate(result):
        if entry_range > hit_range:
            position = index
            break
    result.insert(position, (hit_range, intensity))
    return result, dropped


def returns(entries, mode):
    """Return (mask, first, strongest, last) of a final list under a mode."""
    _check_entries(entries)
    _check("mode", mode, MODE_ALL)
    if not entries:
        return 0, ABSENT, ABSENT, ABSENT

    first = entries[0]
    last = entries[-1]
    strongest = entries[0]
    for entry in entries[1:]:
        if entry[1] > strongest[1]:
            strongest = entry

    mask = {
        MODE_FIRST: MASK_FIRST,
        MODE_STRONGEST: MASK_STRONGEST,
        MODE_LAST: MASK_LAST,
        MODE_ALL: MASK_FIRST | MASK_STRONGEST | MASK_LAST,
    }[mode]
    return (
        mask,
        first if mask & MASK_FIRST else ABSENT,
        strongest if mask & MASK_STRONGEST else ABSENT,
        last if mask & MASK_LAST else ABSENT,
    )


# Return record

def encode_record(tag, entries, mode):
    """Return the 128-bit rec_data of a finished beam."""
    _check("tag", tag, TAG_MAX)
    mask, first, strongest, last = returns(entries, mode)
    value = tag << 112
    value |= mask << 108
    value |= first[0] << 84 | first[1] << 72
    value |= strongest[0] << 48 | strongest[1] << 36
    value |= last[0] << 12 | last[1]
    return value


def decode_record(value):
    _check("record", value, 2**128 - 1)
    mask = _field(value, 108, 3)
    return {
        "tag": _field(value, 112, 16),
        "mask": mask,
        "has_first": bool(mask & MASK_FIRST),
        "has_strong": bool(mask & MASK_STRONGEST),
        "has_last": bool(mask & MASK_LAST),
        "first": (_field(value, 84, 24), _field(value, 72, 12)),
        "strongest": (_field(value, 48, 24), _field(value, 36, 12)),
        "last": (_field(value, 12, 24), _field(value, 0, 12)),
    }


# Box results

def _box_header(kind, slot, ray):
    _check("slot", slot, SLOT_MAX)
    _check("ray", ray, RAY_MAX)
    return kind << 94 | slot << 90 | ray << 87


def encode_box_start(slot, tag, root):
    _check("tag", tag, TAG_MAX)
    _check("root", root, POINTER_MAX)
    return _box_header(BOX_START, slot, 0) | tag << 64 | root


def encode_box_inner(slot, ray, child0, child1, hit0, hit1, near1):
    _check("child0", child0, POINTER_MAX)
    _check("child1", child1, POINTER_MAX)
    value = _box_header(BOX_INNER, slot, ray)
    value |= int(bool(near1)) << 66 | int(bool(hit1)) << 65 | int(bool(hit0)) << 64
    value |= child1 << 32 | child0
    return value


def encode_box_leaf(slot, ray, count):
    _check("count", count, LEAF_COUNT_MAX)
    return _box_header(BOX_LEAF, slot, ray) | count


def encode_box_invalid(slot, ray):
    return _box_header(BOX_INVALID, slot, ray)


def decode_box(value):
    _check("box result", value, 2**96 - 1)
    kind = _field(value, 94, 2)
    fields = {
        "kind": kind,
        "slot": _field(value, 90, 4),
        "ray": _field(value, 87, 3),
    }
    if kind == BOX_START:
        # ray is ignored for a beam start
        fields["ray"] = 0
        fields["tag"] = _field(value, 64, 16)
        fields["root"] = _field(value, 0, 32)
    elif kind == BOX_INNER:
        fields["near1"] = bool(_field(value, 66, 1))
        fields["hit1"] = bool(_field(value, 65, 1))
        fields["hit0"] = bool(_field(value, 64, 1))
        fields["child1"] = _field(value, 32, 32)
        fields["child0"] = _field(value, 0, 32)
    elif kind == BOX_LEAF:
        fields["count"] = _field(value, 0, 8)
    return fields


# Triangle hits

def encode_hit(slot, ray, hit_range, intensity):
    _check("slot", slot, SLOT_MAX)
    _check("ray", ray, RAY_MAX)
    _check("range", hit_range, RANGE_MAX)
    _check("intensity", intensity, INTENSITY_MAX)
    return slot << 39 | ray << 36 | hit_range << 12 | intensity


def decode_hit(value):
    _check("hit", value, 2**96 - 1)
    return {
        "slot": _field(value, 39, 4),
        "ray": _field(value, 36, 3),
        "range": _field(value, 12, 24),
        "intensity": _field(value, 0, 12),
    }


# Next-node requests

def encode_node(kind, slot, ray, node):
    _check("kind", kind, NODE_SLOT_FREE)
    _check("slot", slot, SLOT_MAX)
    _check("ray", ray, RAY_MAX)
    _check("node", node, POINTER_MAX)
    return kind << 62 | slot << 58 | ray << 55 | node


def decode_node(value):
    _check("request", value, 2**64 - 1)
    return {
        "kind": _field(value, 62, 2),
        "slot": _field(value, 58, 4),
        "ray": _field(value, 55, 3),
        "node": _field(value, 0, 32),
    }


# Traversal of one sub-ray

class SubRay:
    """Stack and request state of one sub-ray.

    Each method that answers a box result returns the pointer of the next
    test-node request, or None when the sub-ray has finished.
    """

    def __init__(self):
        self.stack = []
        self.outstanding = False
        self.finished = False
        self.overflow = False

    def start(self, root):
        _check("root", root, POINTER_MAX)
        self.stack = []
        self.outstanding = True
        self.finished = False
        return root

    def inner(self, child0, child1, hit0, hit1, near1):
        _check("child0", child0, POINTER_MAX)
        _check("child1", child1, POINTER_MAX)
        self._answer()
        if hit0 and hit1:
            nearer, farther = (child1, child0) if near1 else (child0, child1)
            self._push(farther)
            return self._request(nearer)
        if hit0:
            return self._request(child0)
        if hit1:
            return self._request(child1)
        return self._pop()

    def leaf(self):
        self._answer()
        return self._pop()

    def _answer(self):
        if not self.outstanding:
            raise ProtocolError("box result for a sub-ray with no request outstanding")
        self.outstanding = False

    def _push(self, pointer):
        if len(self.stack) == STACK_ENTRIES:
            self.overflow = True
        else:
            self.stack.append(pointer)

    def _request(self, pointer):
        self.outstanding = True
        return pointer

    def _pop(self):
        if not self.stack:
            self.finished = True
            return None
        return self._request(self.stack.pop())


# Beam completion

class Beam:
    """Hit list, counts and completion of one beam in flight.

    The window and mode are the values sampled at the beam start. Once the
    beam has finished, any further hit, leaf or sub-ray event is a protocol
    error, because the slot has left the active state.
    """

    def __init__(self, tag, window, mode):
        _check("tag", tag, TAG_MAX)
        _check("window", window, WINDOW_MAX)
        _check("mode", mode, MODE_ALL)
        self.tag = tag
        self.window = window
        self.mode = mode
        self.entries = []
        self.hits = 0
        self.leaf_sum = 0
        self.dropped = 0
        self.subrays_done = 0

    def hit(self, hit_range, intensity):
        """Apply a hit and return True when it dropped entry 7."""
        self._check_active()
        self.entries, dropped = apply_hit(self.entries, hit_range, intensity, self.window)
        self.hits = (self.hits + 1) % COUNT_MODULUS
        self.dropped += int(dropped)
        return dropped

    def leaf(self, count):
        """Add a leaf count. Call it before subray_done() for the same result.

        A leaf-closed result adds its count before it pops, so a sub-ray that
        finishes on its last leaf must not make the beam look finished
        without that leaf's count.
        """
        _check("count", count, LEAF_COUNT_MAX)
        self._check_active()
        self.leaf_sum = (self.leaf_sum + count) % COUNT_MODULUS

    def subray_done(self):
        self._check_active()
        if self.subrays_done == RAYS_PER_BEAM:
            raise ProtocolError("more than eight sub-rays finished")
        self.subrays_done += 1

    def finished(self):
        return self.subrays_done == RAYS_PER_BEAM and self.hits == self.leaf_sum

    def record(self):
        return encode_record(self.tag, self.entries, self.mode)

    def _check_active(self):
        if self.finished():
            raise ProtocolError("event for a beam that has finished")
