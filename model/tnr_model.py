#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tnr_model.py
# Bit-exact reference model of Frevo-TNR
# ----------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass, field

# One thread, whatever the caller's environment
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

RANGE_X = 64
RANGE_Y = 16
BLOCK = 8

WIDTH_MIN = 64
WIDTH_MAX = 3840
HEIGHT_MIN = 16
HEIGHT_MAX = 2160

ADDRESS_CONTROL = 0x004
ADDRESS_FRAME_SIZE = 0x00C
ADDRESS_THRESHOLDS = 0x010
ADDRESS_SET_CONTROL = 0x014
ADDRESS_GAIN = 0x080
ADDRESS_STRENGTH = 0x100

PREDICTOR_ORDER = {
    2: ("decoded", "left"),
    3: ("decoded", "upper", "left"),
    4: ("decoded", "upper", "upper_right", "left"),
}

NEIGHBOUR_OFFSET = {
    "upper": (0, -1),
    "upper_right": (1, -1),
    "left": (-1, 0),
}

# Candidate order inside one engine: dy outer, dx inner
OFFSETS = [(dx, dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]

ROW_INDEX = np.arange(BLOCK).reshape(BLOCK, 1)
COLUMN_INDEX = np.arange(BLOCK).reshape(1, BLOCK)
EDGE_DISTANCE = np.minimum(
    np.minimum(ROW_INDEX, BLOCK - 1 - ROW_INDEX),
    np.minimum(COLUMN_INDEX, BLOCK - 1 - COLUMN_INDEX),
)


# ----------------------------------------------------------------------
# Parameter set
# ----------------------------------------------------------------------

@dataclass
class ParameterSet:
    width: int
    height: int
    thresholds: tuple
    gain: list
    strength: list
    repeat: int = 0

    def check(self):
        if self.width % 32 != 0 or not WIDTH_MIN <= self.width <= WIDTH_MAX:
            raise ValueError(f"width {self.width} out of range")
        if self.height % 8 != 0 or not HEIGHT_MIN <= self.height <= HEIGHT_MAX:
            raise ValueError(f"height {self.height} out of range")
        if len(self.thresholds) != 3 or any(not 0 <= t <= 255 for t in self.thresholds):
            raise ValueError("thresholds must be three 8-bit values")
        if len(self.gain) != 16 or any(not 0 <= g <= 31 for g in self.gain):
            raise ValueError("gain table must hold 16 5-bit values")
        if len(self.strength) != 64 or any(not 0 <= s <= 31 for s in self.strength):
            raise ValueError("strength table must hold 64 5-bit values")
        if self.repeat not in (0, 1):
            raise ValueError("repeat must be 0 or 1")

    def register_writes(self):
        self.check()
        t0, t1, t2 = self.thresholds
        writes = [
            (ADDRESS_FRAME_SIZE, ((self.width // 32) << 5) | ((self.height // 8) << 19)),
            (ADDRESS_THRESHOLDS, t0 | (t1 << 8) | (t2 << 16)),
            (ADDRESS_SET_CONTROL, self.repeat),
        ]
        for index, value in enumerate(self.gain):
            writes.append((ADDRESS_GAIN + 4 * index, value))
        for index, value in enumerate(self.strength):
            writes.append((ADDRESS_STRENGTH + 4 * index, value))
        writes.append((ADDRESS_CONTROL, 1))
        return writes

    @classmethod
    def from_register_writes(cls, writes):
        registers = {}
        committed = None
        for address, data in writes:
            address &= 0xFFC
            if address == ADDRESS_CONTROL:
                if data & 1:
                    committed = dict(registers)
                continue
            registers[address] = data
        if committed is None:
            raise ValueError("register list holds no commit")
        size = committed.get(ADDRESS_FRAME_SIZE, 0)
        thresholds = committed.get(ADDRESS_THRESHOLDS, 0)
        return cls(
            width=size & 0xFE0,
            height=(size >> 16) & 0xFF8,
            thresholds=(thresholds & 0xFF, (thresholds >> 8) & 0xFF, (thresholds >> 16) & 0xFF),
            gain=[committed.get(ADDRESS_GAIN + 4 * i, 0) & 0x1F for i in range(16)],
            strength=[committed.get(ADDRESS_STRENGTH + 4 * i, 0) & 0x1F for i in range(64)],
            repeat=committed.get(ADDRESS_SET_CONTROL, 0) & 1,
        )


# ----------------------------------------------------------------------
# Side-info word
# ----------------------------------------------------------------------

@dataclass
class SideInfo:
    mvx: int
    mvy: int
    qp: int
    intra: int
    skip: int
    frame_start: int

    def word(self):
        return ((self.mvx & 0xFFF)
                | ((self.mvy & 0x3FF) << 12)
                | ((self.qp & 0x3F) << 22)
                | ((self.intra & 1) << 28)
                | ((self.skip & 1) << 29)
                | ((self.frame_start & 1) << 30))

    @classmethod
    def from_word(cls, word):
        return cls(
            mvx=signed(word & 0xFFF, 12),
            mvy=signed((word >> 12) & 0x3FF, 10),
            qp=(word >> 22) & 0x3F,
            intra=(word >> 28) & 1,
            skip=(word >> 29) & 1,
            frame_start=(word >> 30) & 1,
        )


def signed(value, bits):
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


def round_quarter(quarter):
    # Python's >> on a negative int is an arithmetic shift
    return (quarter + 2) >> 2


def in_range(vx, vy):
    return abs(vx) <= RANGE_X and abs(vy) <= RANGE_Y


def vector_word(vector):
    if vector is None:
        return 0
    vx, vy = vector
    return (1 << 14) | ((vy & 0x3F) << 8) | (vx & 0xFF)


def fold_signature(signature, value):
    rotated = ((signature << 1) | (signature >> 31)) & 0xFFFFFFFF
    return rotated ^ value


# ----------------------------------------------------------------------
# Search and decision
# ----------------------------------------------------------------------

def candidate_valid(vx, vy, bx, by, width, height):
    if not in_range(vx, vy):
        return False
    x = BLOCK * bx + vx
    y = BLOCK * by + vy
    return 0 <= x <= width - BLOCK and 0 <= y <= height - BLOCK


def block_sad(current, reference, bx, by, vx, vy):
    x = BLOCK * bx + vx
    y = BLOCK * by + vy
    window = reference[y:y + BLOCK, x:x + BLOCK]
    return int(np.abs(current - window).sum())


def engine_search(current, reference, bx, by, predictor, width, height):
    px, py = predictor
    best = None
    for dx, dy in OFFSETS:
        vx = px + dx
        vy = py + dy
        if not candidate_valid(vx, vy, bx, by, width, height):
            continue
        sad = block_sad(current, reference, bx, by, vx, vy)

        # First smallest wins
        if best is None or sad < best[0]:
            best = (sad, (vx, vy))
    return best


def decide(current, reference, bx, by, predictors, width, height):
    best = None
    for predictor in predictors:
        if predictor is None:
            continue
        result = engine_search(current, reference, bx, by, predictor, width, height)
        if result is None:
            continue

        # Ties go to the earlier engine
        if best is None or result[0] < best[0]:
            best = result
    if best is None:
        return None
    return best[1]


# ----------------------------------------------------------------------
# Weight and blend
# ----------------------------------------------------------------------

def pixel_weights(current, reference_block, qp, params):
    t0, t1, t2 = params.thresholds
    difference = np.abs(current - reference_block)

    # Priority order, so thresholds that are not ascending still give one class
    difference_class = np.where(difference > t2, 3,
                                np.where(difference > t1, 2,
                                         np.where(difference > t0, 1, 0)))

    gain = np.asarray(params.gain, dtype=np.int64)[4 * EDGE_DISTANCE + difference_class]
    strength = params.strength[qp]
    return np.minimum(16, (strength * gain + 16) >> 5)


def blend(current, reference_block, weights):
    return current + ((weights * (reference_block - current) + 8) >> 4)


# ----------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------

@dataclass
class FrameRecord:
    serial: int
    params: ParameterSet
    count: int = 0
    signature: int = 0
    ended: bool = False
    cut: bool = False
    mismatch: bool = False
    frame_count: int = 0
    published_signature: int = 0


@dataclass
class BlockResult:
    output: np.ndarray
    vector: object
    word: int
    inside: bool
    frame_serial: int


@dataclass
class Core:
    num_pred: int
    pending: ParameterSet = None
    active: ParameterSet = None
    references: list = field(default_factory=list)
    frame: FrameRecord = None
    frame_reference: np.ndarray = None
    vectors: dict = field(default_factory=dict)
    frame_counter: int = 0
    frames: list = field(default_factory=list)
    mismatch: bool = False

    def __post_init__(self):
        if self.num_pred not in PREDICTOR_ORDER:
            raise ValueError(f"NUM_PRED {self.num_pred} not in 2 to 4")

    # Host and fetcher events

    def commit(self, params):
        params.check()
        if self.pending is not None:
            raise RuntimeError("commit while a previous commit is in flight is refused")
        self.pending = params

    def reference(self, image):
        self.references.append(np.asarray(image, dtype=np.int64))

    def fabric_reset(self):
        # A request the core has not yet taken is dropped
        self.pending = None

    def core_reset(self):
        # The frame in progress never ends, so it publishes nothing
        self.pending = None
        self.active = None
        self.references = []
        self.frame = None
        self.frame_reference = None
        self.vectors = {}
        self.frame_counter = 0

        # An event not yet published is lost with the core state
        self.mismatch = False

    # Frame boundary

    def _end_frame(self, cut):
        record = self.frame
        record.ended = True
        record.cut = cut
        self.frame_counter = (self.frame_counter + 1) & 0xFFFF
        record.frame_count = self.frame_counter
        record.published_signature = record.signature

        # The mismatch bit travels with the snapshot of the frame that ends
        record.mismatch = self.mismatch or cut
        self.mismatch = False
        self.frame = None
        self.frame_reference = None
        self.vectors = {}

    def _apply_set(self):
        if self.pending is not None:
            self.active = self.pending
            self.pending = None
        elif self.active is None or not self.active.repeat:
            raise RuntimeError("frame start without a parameter set: the core would wait forever")
        return self.active

    def _start_frame(self):
        params = self._apply_set()
        if not self.references:
            raise RuntimeError("frame start without a reference frame from the fetcher")
        reference = self.references.pop(0)
        if reference.shape != (params.height, params.width):
            raise RuntimeError("reference frame size differs from the active set")
        self.frame = FrameRecord(serial=len(self.frames), params=params)
        self.frames.append(self.frame)
        self.frame_reference = reference
        self.vectors = {}

    # Blocks

    def block(self, side_word, pixels):
        side = SideInfo.from_word(side_word)
        current = np.asarray(pixels, dtype=np.int64).reshape(BLOCK, BLOCK)

        if side.frame_start:
            if self.frame is not None:
                self._end_frame(cut=True)
            self._start_frame()
        elif self.frame is None:
            # Outside a frame, after a late flag or as the first block after a reset.
            # Such a block belongs to no frame, so it enters no signature.
            self.mismatch = True
            return BlockResult(current.copy(), None, 0, False, -1)

        record = self.frame
        params = record.params
        blocks_wide = params.width // BLOCK
        blocks_high = params.height // BLOCK
        bx = record.count % blocks_wide
        by = record.count // blocks_wide

        vector = self._search(side, current, bx, by, params)
        self.vectors[(bx, by)] = vector
        if vector is None:
            output = current.copy()
        else:
            vx, vy = vector
            x = BLOCK * bx + vx
            y = BLOCK * by + vy
            reference_block = self.frame_reference[y:y + BLOCK, x:x + BLOCK]
            weights = pixel_weights(current, reference_block, side.qp, params)
            output = blend(current, reference_block, weights)

        word = vector_word(vector)
        record.signature = fold_signature(record.signature, word)
        record.count += 1
        serial = record.serial
        if record.count == blocks_wide * blocks_high:
            self._end_frame(cut=False)
        return BlockResult(output, vector, word, True, serial)

    def _search(self, side, current, bx, by, params):
        if side.intra:
            return None
        px = round_quarter(side.mvx)
        py = round_quarter(side.mvy)
        if not in_range(px, py):
            return None

        width = params.width
        height = params.height
        predictors = []
        for name in PREDICTOR_ORDER[self.num_pred]:
            if name == "decoded":
                predictors.append((px, py))
                continue
            offset_x, offset_y = NEIGHBOUR_OFFSET[name]
            predictors.append(self.vectors.get((bx + offset_x, by + offset_y)))
        return decide(current, self.frame_reference, bx, by, predictors, width, height)


def run_events(num_pred, events):
    core = Core(num_pred)
    results = []
    for event in events:
        kind = event[0]
        if kind == "commit":
            core.commit(event[1])
        elif kind == "reference":
            core.reference(event[1])
        elif kind == "block":
            results.append(core.block(event[1], event[2]))
        elif kind == "core_reset":
            core.core_reset()
        elif kind == "fabric_reset":
            core.fabric_reset()
        else:
            raise ValueError(f"unknown event {kind}")
    return core, results


# ----------------------------------------------------------------------
# Self-checks
# ----------------------------------------------------------------------

def flat_set(width, height, strength=16, gain=16, repeat=1, thresholds=(4, 12, 40)):
    return ParameterSet(width, height, thresholds, [gain] * 16, [strength] * 64, repeat)


def random_texture(rng, height, width):
    return rng.integers(0, 256, (height, width)).astype(np.int64)


def check_blend():
    current = np.arange(256).reshape(256, 1)
    reference = np.arange(256).reshape(1, 256)
    low = np.minimum(current, reference)
    high = np.maximum(current, reference)
    for weight in range(17):
        output = blend(current, reference, np.full((256, 256), weight))
        assert np.all(output >= low) and np.all(output <= high), f"w = {weight} leaves [cur, ref]"
        if weight == 0:
            assert np.array_equal(output, np.broadcast_to(current, output.shape)), "w = 0 must give cur"
        if weight == 16:
            assert np.array_equal(output, np.broadcast_to(reference, output.shape)), "w = 16 must give ref"

    # Hand-computed values
    assert blend(np.array(10), np.array(20), np.array(8)) == 15
    assert blend(np.array(20), np.array(10), np.array(8)) == 15
    assert blend(np.array(0), np.array(255), np.array(1)) == 16
    assert blend(np.array(255), np.array(0), np.array(1)) == 239
    assert blend(np.array(100), np.array(101), np.array(8)) == 101
    assert blend(np.array(101), np.array(100), np.array(8)) == 101


def check_weights():
    rng = np.random.default_rng(11)
    current = rng.integers(0, 256, (8, 8)).astype(np.int64)
    reference_block = rng.integers(0, 256, (8, 8)).astype(np.int64)

    # Full strength and gain saturate at 16
    weights = pixel_weights(current, reference_block, 5, flat_set(64, 16, strength=31, gain=31))
    assert np.all(weights == 16), "full strength must give w = 16"
    assert np.array_equal(blend(current, reference_block, weights), reference_block)

    # Zero strength gives w = 0
    weights = pixel_weights(current, reference_block, 5, flat_set(64, 16, strength=0, gain=31))
    assert np.all(weights == 0), "zero strength must give w = 0"
    assert np.array_equal(blend(current, reference_block, weights), current)

    # Edge distance and class select the gain entry
    params = flat_set(64, 16, thresholds=(10, 5, 20))
    params.gain = list(range(16))
    params.strength = [0] * 64
    params.strength[9] = 31
    current = np.zeros((8, 8), dtype=np.int64)
    reference_block = np.zeros((8, 8), dtype=np.int64)
    reference_block[0, 0] = 7
    reference_block[3, 3] = 30
    reference_block[2, 5] = 11
    weights = pixel_weights(current, reference_block, 9, params)

    # d = 7 exceeds T1 = 5 but not T0 = 10, and still takes class 2
    assert weights[0, 0] == (31 * 2 + 16) >> 5
    assert weights[3, 3] == (31 * 15 + 16) >> 5
    assert weights[2, 5] == (31 * 10 + 16) >> 5
    assert weights[1, 1] == (31 * 4 + 16) >> 5


def check_rounding():
    table = {
        0: 0, 1: 0, 2: 1, 3: 1, 4: 1, 5: 1, 6: 2,
        -1: 0, -2: 0, -3: -1, -6: -1, -7: -2,
        254: 64, 256: 64, 257: 64, 258: 65,
        -256: -64, -258: -64, -259: -65,
        62: 16, 66: 17, -66: -16, -67: -17,
    }
    for quarter, expected in table.items():
        assert round_quarter(quarter) == expected, f"round({quarter}) gives {round_quarter(quarter)}"

    # Field extraction keeps the sign
    word = SideInfo(-2048, -512, 63, 1, 0, 1).word()
    side = SideInfo.from_word(word)
    fields = (side.mvx, side.mvy, side.qp, side.intra, side.skip, side.frame_start)
    assert fields == (-2048, -512, 63, 1, 0, 1)
    assert word == 0x5FE00800
    assert not in_range(round_quarter(-2048), 0)
    assert not in_range(round_quarter(2047), 0)
    assert not in_range(0, round_quarter(511))


def check_signature():
    signature = 0
    for value in (0x4001, 0, 0x7FFF):
        signature = fold_signature(signature, value)
    assert signature == 0x17FFB
    assert fold_signature(0x80000000, 0) == 1
    assert vector_word((-64, -16)) == 0x4000 | (0x30 << 8) | 0xC0
    assert vector_word((64, 16)) == 0x4000 | (0x10 << 8) | 0x40
    assert vector_word(None) == 0


def check_ties():
    # A flat reference makes every SAD equal, so the first candidate of engine 0 wins
    core = Core(3)
    core.commit(flat_set(64, 16))
    core.reference(np.full((16, 64), 77))
    pixels = np.full((8, 8), 80)
    first = core.block(SideInfo(4 * 3, 4 * 2, 0, 0, 0, 1).word(), pixels)
    assert first.vector == (2, 1), f"tie must go to (px-1, py-1), got {first.vector}"
    second = core.block(SideInfo(4 * 5, 0, 0, 0, 0, 0).word(), pixels)
    assert second.vector == (4, 0), f"tie must go to the clipped first candidate, got {second.vector}"


def check_random_decisions(num_pred):
    rng = np.random.default_rng(100 + num_pred)
    width = 128
    height = 48
    reference = random_texture(rng, height, width)
    events = [("commit", flat_set(width, height, repeat=1)), ("reference", reference)]
    for frame in range(3):
        if frame > 0:
            events.append(("reference", reference))
        for index in range((width // 8) * (height // 8)):
            mvx = int(rng.integers(-330, 331))
            mvy = int(rng.integers(-90, 91))
            intra = int(rng.random() < 0.1)
            side = SideInfo(mvx, mvy, int(rng.integers(0, 64)), intra, 0, int(index == 0))
            events.append(("block", side.word(), rng.integers(0, 256, (8, 8))))
    core, results = run_events(num_pred, events)
    blocks_wide = width // 8
    chosen = 0
    block_events = [event for event in events if event[0] == "block"]
    for index, (result, event) in enumerate(zip(results, block_events)):
        position = index % ((width // 8) * (height // 8))
        bx = position % blocks_wide
        by = position // blocks_wide
        side = SideInfo.from_word(event[1])
        if result.vector is None:
            assert np.array_equal(result.output, np.asarray(event[2])), "pass-through must equal cur"
            continue
        chosen += 1
        vx, vy = result.vector
        assert abs(vx) <= RANGE_X and abs(vy) <= RANGE_Y, f"vector {result.vector} validated beyond range"
        assert 0 <= 8 * bx + vx <= width - 8 and 0 <= 8 * by + vy <= height - 8, \
            f"block ({bx}, {by}) chose {result.vector} outside the frame"
        assert not side.intra, "intra block leaves a vector"
        px = round_quarter(side.mvx)
        py = round_quarter(side.mvy)
        assert in_range(px, py), "rejected block leaves a vector"
        output = result.output
        assert output.min() >= 0 and output.max() <= 255
    assert chosen > 100, "too few searched blocks to be a check"
    assert [record.frame_count for record in core.frames] == [1, 2, 3]


def check_exhaustive_minimum():
    # Brute force over every valid candidate of every engine
    rng = np.random.default_rng(7)
    width = 64
    height = 32
    reference = random_texture(rng, height, width)
    for trial in range(60):
        core = Core(4)
        core.commit(flat_set(width, height))
        core.reference(reference)
        mvx = int(rng.integers(-40, 41))
        mvy = int(rng.integers(-40, 41))
        current = rng.integers(0, 256, (8, 8))
        result = core.block(SideInfo(mvx, mvy, 0, 0, 0, 1).word(), current)
        px = round_quarter(mvx)
        py = round_quarter(mvy)
        best = None
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                vx = px + dx
                vy = py + dy
                if 0 <= vx <= width - 8 and 0 <= vy <= height - 8 and in_range(vx, vy):
                    sad = int(np.abs(current - reference[vy:vy + 8, vx:vx + 8]).sum())
                    if best is None or sad < best[0]:
                        best = (sad, (vx, vy))
        expected = None if best is None else best[1]
        assert result.vector == expected, f"trial {trial}: {result.vector} against {expected}"


def check_alignment():
    width = 64
    height = 16
    blocks = (width // 8) * (height // 8)
    reference = np.full((height, width), 50)
    pixels = np.full((8, 8), 60)

    def side(flag):
        return SideInfo(0, 0, 0, 0, 1, flag).word()

    core = Core(2)
    core.commit(flat_set(width, height, repeat=1))
    for _ in range(4):
        core.reference(reference)

    # Whole frame, then a late flag
    for index in range(blocks):
        assert core.block(side(int(index == 0)), pixels).inside
    assert core.frames[0].ended and not core.frames[0].cut and core.frames[0].frame_count == 1
    assert not core.frames[0].mismatch
    outside = core.block(side(0), pixels)
    assert not outside.inside and outside.vector is None and core.mismatch

    # Early flag cuts the frame
    for index in range(5):
        core.block(side(int(index == 0)), pixels)
    first_cut = core.frames[1].signature
    core.block(side(1), pixels)
    assert core.frames[1].cut and core.frames[1].frame_count == 2 and core.frames[1].mismatch
    assert core.frames[1].published_signature == first_cut
    assert core.frames[2].count == 1

    # Core reset, then a block without a flag
    core.core_reset()
    try:
        core.block(side(1), pixels)
    except RuntimeError:
        pass
    else:
        raise AssertionError("a frame start without a commit after a core reset must wait")
    core = Core(2)
    core.core_reset()
    core.commit(flat_set(width, height, repeat=0))
    core.reference(reference)
    assert not core.block(side(0), pixels).inside
    for index in range(blocks):
        core.block(side(int(index == 0)), pixels)
    assert core.frames[0].frame_count == 1 and core.frames[0].mismatch

    # A set without repeat applies to one frame only
    try:
        core.reference(reference)
        core.block(side(1), pixels)
    except RuntimeError:
        pass
    else:
        raise AssertionError("a set without repeat must not apply twice")

    # A waiting set wins over a repeating one
    core = Core(3)
    core.commit(flat_set(width, height, repeat=1, strength=1))
    core.reference(reference)
    core.block(side(1), pixels)
    core.commit(flat_set(width, height, repeat=1, strength=2))
    core.reference(reference)
    core.block(side(1), pixels)
    assert core.frames[1].params.strength[0] == 2
    assert core.frames[0].cut

    # A fabric reset drops the waiting set
    core.commit(flat_set(width, height, repeat=1, strength=3))
    core.fabric_reset()
    core.reference(reference)
    core.block(side(1), pixels)
    assert core.frames[2].params.strength[0] == 2


def check_neighbours():
    # Upper-right exists only inside the frame, left never crosses a row
    rng = np.random.default_rng(3)
    width = 64
    height = 32
    reference = random_texture(rng, height, width)
    for num_pred in (2, 3, 4):
        core = Core(num_pred)
        core.commit(flat_set(width, height))
        core.reference(reference)
        for index in range(16):
            bx = index % 8
            by = index // 8
            current = reference[8 * by:8 * by + 8, 8 * bx:8 * bx + 8]
            core.block(SideInfo(0, 0, 0, 0, 0, int(index == 0)).word(), current)
        names = PREDICTOR_ORDER[num_pred]
        assert names[0] == "decoded" and names[-1] == "left"
        assert len(names) == num_pred
        for name in names[1:]:
            offset_x, offset_y = NEIGHBOUR_OFFSET[name]
            assert core.vectors.get((0 + offset_x, 0 + offset_y)) is None
        assert core.vectors.get((8, 0)) is None


def window_decide(current, reference, bx, by, predictors, width, height):
    # Clamped 10x10 windows with a 12-bit column origin, as the banks are read
    best = None
    for predictor in predictors:
        if predictor is None:
            continue
        px, py = predictor
        column = (BLOCK * bx + px - 1) & 0xFFF
        if column >= 3968:
            column -= 4096
        origin_x = max(0, min(width - 10, column))
        origin_y = max(0, min(height - 10, BLOCK * by + py - 1))
        window = reference[origin_y:origin_y + 10, origin_x:origin_x + 10]
        candidates = {(px + dx, py + dy) for dx, dy in OFFSETS}
        engine = None
        for b in range(3):
            for a in range(3):
                vector = (origin_x + a - BLOCK * bx, origin_y + b - BLOCK * by)
                if vector not in candidates:
                    continue
                if not candidate_valid(vector[0], vector[1], bx, by, width, height):
                    continue
                sad = int(np.abs(current - window[b:b + BLOCK, a:a + BLOCK]).sum())
                if engine is None or sad < engine[0]:
                    engine = (sad, vector)
        if engine is not None and (best is None or engine[0] < best[0]):
            best = engine
    return None if best is None else best[1]


def check_window_equivalence():
    # The clamped window search of the bank reads equals the frame-level definition
    rng = np.random.default_rng(29)
    for width, height in ((64, 16), (128, 32), (3840, 16)):
        reference = rng.integers(0, 64, (height, width)).astype(np.int64)
        blocks_wide = width // BLOCK
        blocks_high = height // BLOCK
        for trial in range(300):
            bx = int(rng.choice([0, 1, blocks_wide - 2, blocks_wide - 1, int(rng.integers(0, blocks_wide))]))
            by = int(rng.integers(0, blocks_high))
            predictors = []
            for _ in range(4):
                predictor = (int(rng.integers(-64, 65)), int(rng.integers(-16, 17)))
                if rng.random() < 0.5:
                    predictor = (int(rng.integers(-3, 4)) - BLOCK * bx * int(rng.random() < 0.3),
                                 int(rng.integers(-3, 4)))
                    predictor = (max(-64, predictor[0]), predictor[1])
                predictors.append(predictor)
            y = min(BLOCK * by + int(rng.integers(-2, 3)), height - BLOCK)
            x = min(max(0, BLOCK * bx + int(rng.integers(-2, 3))), width - BLOCK)
            current = reference[max(0, y):max(0, y) + BLOCK, x:x + BLOCK] + rng.integers(0, 3, (8, 8))
            wanted = decide(current, reference, bx, by, predictors, width, height)
            found = window_decide(current, reference, bx, by, predictors, width, height)
            assert wanted == found, f"{width}x{height} block ({bx}, {by}): {found} against {wanted}"


def check_register_writes():
    params = ParameterSet(3840, 2160, (1, 2, 3), list(range(16)), [i % 32 for i in range(64)], 1)
    writes = params.register_writes()
    assert writes[0] == (ADDRESS_FRAME_SIZE, 3840 | (2160 << 16))
    assert writes[-1] == (ADDRESS_CONTROL, 1)
    assert len(writes) == 84
    assert ParameterSet.from_register_writes(writes) == params
    for width, height in ((32, 16), (3872, 16), (64, 8), (64, 2168), (100, 16)):
        try:
            ParameterSet(width, height, (0, 0, 0), [0] * 16, [0] * 64).check()
        except ValueError:
            continue
        raise AssertionError(f"size {width}x{height} must be refused")


SELF_CHECKS = [
    ("blend", check_blend),
    ("weights", check_weights),
    ("rounding", check_rounding),
    ("signature", check_signature),
    ("ties", check_ties),
    ("decisions, NUM_PRED = 2", lambda: check_random_decisions(2)),
    ("decisions, NUM_PRED = 3", lambda: check_random_decisions(3)),
    ("decisions, NUM_PRED = 4", lambda: check_random_decisions(4)),
    ("exhaustive minimum", check_exhaustive_minimum),
    ("frame alignment", check_alignment),
    ("neighbours", check_neighbours),
    ("clamped windows", check_window_equivalence),
    ("register writes", check_register_writes),
]


# ----------------------------------------------------------------------
# Faulty models that the checks must reject
# ----------------------------------------------------------------------

def wide_range(vx, vy):
    return abs(vx) <= RANGE_X + 1 and abs(vy) <= RANGE_Y + 1


def unclipped_candidate(vx, vy, bx, by, width, height):
    x = BLOCK * bx + vx
    y = BLOCK * by + vy
    return in_range(vx, vy) and x >= 0 and y >= 0 and x <= width - BLOCK + 1


def truncating_round(quarter):
    return quarter >> 2


def unrounded_blend(current, reference_block, weights):
    return current + ((weights * (reference_block - current)) >> 4)


def summed_class_weights(current, reference_block, qp, params):
    t0, t1, t2 = params.thresholds
    difference = np.abs(current - reference_block)
    difference_class = (difference > t0).astype(np.int64) + (difference > t1) + (difference > t2)
    gain = np.asarray(params.gain, dtype=np.int64)[4 * EDGE_DISTANCE + difference_class]
    return np.minimum(16, (params.strength[qp] * gain + 16) >> 5)


def last_tie_engine(current, reference, bx, by, predictor, width, height):
    px, py = predictor
    best = None
    for dx, dy in OFFSETS:
        vx = px + dx
        vy = py + dy
        if not candidate_valid(vx, vy, bx, by, width, height):
            continue
        sad = block_sad(current, reference, bx, by, vx, vy)
        if best is None or sad <= best[0]:
            best = (sad, (vx, vy))
    return best


FAULTS = [
    ("range +/-65 and +/-17", "in_range", wide_range, ["decisions, NUM_PRED = 3", "rounding"]),
    ("candidate one column past the right edge", "candidate_valid", unclipped_candidate,
     ["decisions, NUM_PRED = 3"]),
    ("vector rounded by truncation", "round_quarter", truncating_round, ["rounding"]),
    ("blend without rounding", "blend", unrounded_blend, ["blend"]),
    ("difference class as a sum", "pixel_weights", summed_class_weights, ["weights"]),
    ("ties to the last candidate", "engine_search", last_tie_engine, ["ties", "exhaustive minimum"]),
]


def run_checks(names=None):
    failures = []
    for name, check in SELF_CHECKS:
        if names is not None and name not in names:
            continue
        try:
            check()
        except Exception as error:
            failures.append((name, f"{type(error).__name__}: {error}"))
    return failures


def self_check():
    failed = False
    for name, message in run_checks():
        print(f"FAIL {name}: {message}")
        failed = True
    if not failed:
        print(f"PASS {len(SELF_CHECKS)} model self-checks")

    # Every fault must be caught by at least one of its checks
    module = sys.modules[__name__]
    for description, symbol, replacement, names in FAULTS:
        original = getattr(module, symbol)
        setattr(module, symbol, replacement)
        try:
            caught = run_checks(names)
        finally:
            setattr(module, symbol, original)
        if caught:
            print(f"PASS fault caught ({description}): {caught[0][0]}")
        else:
            print(f"FAIL fault not caught: {description}")
            failed = True
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Frevo-TNR reference model")
    parser.add_argument("--self-check", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.self_check:
        return self_check()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
