#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# roi_model.py    bit-exact reference model of erigeron_roi
# ----------------------------------------------------------------------------
"""Reference model of Erigeron-ROI, one frame at a time.

A frame is given as the configuration registers, the list of RPN beats and a
feature function feature(group, level, row, column) that returns the eight
INT8 lanes of one feature word. The result is the list of pooled-feature
beats as (tuser, tlast, tdata) tuples, in the order of the east port.

Run as a script, it pools one random frame and prints a short summary.
"""

import math
import random
import sys

# ============================================================================
# Constants
# ============================================================================

SORT_ENTRIES = 64
KEEP_MAX = 32
LEVELS = (2, 3, 4, 5)
ASPECTS = 3
BINS = 7
SAMPLES = 14
NODE_ID = 0x52

REG_CONTROL = 0x00
REG_COMMIT = 0x01
REG_STATUS = 0x02
REG_IMAGE_WIDTH = 0x03
REG_IMAGE_HEIGHT = 0x04
REG_CUTOFF = 0x05
REG_NMS = 0x06
REG_CHANNELS = 0x07
REG_PITCH = 0x08
REG_LEVEL_SIZE_3 = 0x09
REG_ANCHOR_WIDTH = 0x10
REG_ANCHOR_HEIGHT = 0x20

EXP_TABLE = [math.floor(1024.0 * math.exp(k / 8.0 - 4.0) + 0.5) for k in range(64)]


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_even(value, shift):
    """rhe(v, n): v / 2^n rounded half to even."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def clamp(value, low, high):
    return min(max(value, low), high)


# ============================================================================
# Registers
# ============================================================================

REGISTER_BITS = {
    REG_CONTROL: 0x0001,
    REG_IMAGE_WIDTH: 0x07FF,
    REG_IMAGE_HEIGHT: 0x07FF,
    REG_CUTOFF: 0x0FFF,
    REG_NMS: 0x3F0F,
    REG_CHANNELS: 0x007F,
    REG_PITCH: 0xFFFF,
    REG_LEVEL_SIZE_3: 0x07FF,
    REG_LEVEL_SIZE_3 + 1: 0x07FF,
    REG_LEVEL_SIZE_3 + 2: 0x07FF,
}
for _index in range(12):
    REGISTER_BITS[REG_ANCHOR_WIDTH + _index] = 0x07FF
    REGISTER_BITS[REG_ANCHOR_HEIGHT + _index] = 0x07FF


def reset_registers():
    """Reset values of the working, committed and shadow sets."""
    registers = {
        REG_CONTROL: 0,
        REG_IMAGE_WIDTH: 256,
        REG_IMAGE_HEIGHT: 256,
        REG_CUTOFF: 0x800,
        REG_NMS: 8 | (32 << 8),
        REG_CHANNELS: 64,
        REG_PITCH: 0x3456,
        REG_LEVEL_SIZE_3: 32,
        REG_LEVEL_SIZE_3 + 1: 64,
        REG_LEVEL_SIZE_3 + 2: 128,
    }
    for level in LEVELS:
        side = 1 << (level + 3)
        sizes = ((side, side // 2), (side, side), (side // 2, side))
        for aspect, (width, height) in enumerate(sizes):
            registers[REG_ANCHOR_WIDTH + 3 * (level - 2) + aspect] = width
            registers[REG_ANCHOR_HEIGHT + 3 * (level - 2) + aspect] = height
    return registers


def register_write(registers, address, value):
    """A ring write: unused addresses are ignored and unused bits dropped."""
    if address in REGISTER_BITS:
        registers[address] = value & REGISTER_BITS[address]


def register_read(registers, address):
    if address in REGISTER_BITS:
        return registers[address] & REGISTER_BITS[address]
    return 0


class Config:
    """The shadow register set as the core uses it."""

    def __init__(self, registers=None):
        registers = dict(reset_registers() if registers is None else registers)
        self.registers = registers
        self.enable = registers[REG_CONTROL] & 1
        self.image_width = registers[REG_IMAGE_WIDTH] & 0x7FF
        self.image_height = registers[REG_IMAGE_HEIGHT] & 0x7FF
        self.cutoff = sign_extend(registers[REG_CUTOFF], 12)
        self.threshold = registers[REG_NMS] & 0xF
        self.max_keep = (registers[REG_NMS] >> 8) & 0x3F
        self.channels = registers[REG_CHANNELS] & 0x7F
        self.pitch_log2 = {level: (registers[REG_PITCH] >> (4 * (level - 2))) & 0xF for level in LEVELS}
        self.level_size = [registers[REG_LEVEL_SIZE_3 + index] & 0x7FF for index in range(3)]
        self.anchor_width = {}
        self.anchor_height = {}
        for level in LEVELS:
            for aspect in range(ASPECTS):
                offset = 3 * (level - 2) + aspect
                self.anchor_width[level, aspect] = registers[REG_ANCHOR_WIDTH + offset] & 0x7FF
                self.anchor_height[level, aspect] = registers[REG_ANCHOR_HEIGHT + offset] & 0x7FF

    def map_width(self, level):
        return self.image_width >> level

    def map_height(self, level):
        return self.image_height >> level

    def window_rows(self, level):
        return 1 << (11 - self.pitch_log2[level])

    def groups(self):
        return (self.channels + 7) // 8

    def anchor_count(self):
        return 3 * sum(self.map_width(level) * self.map_height(level) for level in LEVELS)

    def fill_beats(self):
        per_group = sum(self.map_width(level) * self.map_height(level) // 2 for level in LEVELS)
        return per_group * self.groups()

    def legal(self):
        if self.image_width % 64 or not 64 <= self.image_width <= 1984:
            return False
        if self.image_height % 32 or not 32 <= self.image_height <= 2016:
            return False
        if not 1 <= self.max_keep <= KEEP_MAX or not 1 <= self.channels <= 64:
            return False
        for level in LEVELS:
            pitch = self.pitch_log2[level]
            if not 2 <= pitch <= 10 or (1 << pitch) < self.map_width(level):
                return False
        return (1 << self.pitch_log2[5]) * self.map_height(5) <= 2048


# ============================================================================
# Decode
# ============================================================================

def exponent(delta):
    delta = clamp(delta, -1024, 992)
    index = (delta + 1024) >> 5
    fraction = (delta + 1024) & 31
    if index == 63:
        return EXP_TABLE[63]
    step = EXP_TABLE[index + 1] - EXP_TABLE[index]
    return EXP_TABLE[index] + ((step * fraction + 16) >> 5)


def anchor_position(config, number):
    """Level, row, column and aspect of beat number of a frame."""
    for level in LEVELS:
        width = config.map_width(level)
        count = 3 * width * config.map_height(level)
        if number < count:
            position, aspect = divmod(number, 3)
            row, column = divmod(position, width)
            return level, row, column, aspect
        number -= count
    raise ValueError("beat beyond the frame")


def anchor_number(config, level, row, column, aspect):
    number = 0
    for lower in LEVELS:
        if lower == level:
            break
        number += 3 * config.map_width(lower) * config.map_height(lower)
    return number + 3 * (row * config.map_width(level) + column) + aspect


def beat_fields(beat):
    return (sign_extend(beat, 12),
            sign_extend(beat >> 12, 12),
            sign_extend(beat >> 24, 12),
            sign_extend(beat >> 36, 12),
            sign_extend(beat >> 48, 12))


def make_beat(logit, dx, dy, dw, dh, frame=0):
    fields = (logit, dx, dy, dw, dh)
    beat = 0
    for index, field in enumerate(fields):
        beat |= (field & 0xFFF) << (12 * index)
    return beat | ((frame & 0xF) << 60)


def unclamped_box(config, number, beat):
    """Box (x1, y1, x2, y2) in Q11.3 pixels of one anchor, before the clamp."""
    level, row, column, aspect = anchor_position(config, number)
    _, dx, dy, dw, dh = beat_fields(beat)
    stride = 1 << level
    anchor_width = config.anchor_width[level, aspect]
    anchor_height = config.anchor_height[level, aspect]
    center_x = 8 * stride * column + 4 * stride + ((dx * anchor_width + 32) >> 6)
    center_y = 8 * stride * row + 4 * stride + ((dy * anchor_height + 32) >> 6)
    half_width = (anchor_width * exponent(dw) + 128) >> 8
    half_height = (anchor_height * exponent(dh) + 128) >> 8
    return center_x - half_width, center_y - half_height, center_x + half_width, center_y + half_height


def decode(config, number, beat):
    """Box (x1, y1, x2, y2) in Q11.3 pixels of one anchor."""
    x1, y1, x2, y2 = unclamped_box(config, number, beat)
    x_limit = 8 * config.image_width
    y_limit = 8 * config.image_height
    return clamp(x1, 0, x_limit), clamp(y1, 0, y_limit), clamp(x2, 0, x_limit), clamp(y2, 0, y_limit)


# ============================================================================
# Top-k sorter
# ============================================================================

class Sorter:
    """64 entries of (key, tag) in descending key order."""

    def __init__(self):
        self.entries = []

    def full(self):
        return len(self.entries) == SORT_ENTRIES

    def insert(self, key, tag=None):
        """Place key after every entry with a key >= it. Return the tag used."""
        if tag is None:
            tag = self.entries[-1][1] if self.full() else len(self.entries)
        position = 0
        while position < len(self.entries) and self.entries[position][0] >= key:
            position += 1
        if position == SORT_ENTRIES:
            return None
        self.entries.insert(position, (key, tag))
        if len(self.entries) > SORT_ENTRIES:
            self.entries.pop()
        return tag


def top_k(config, beats):
    """Score-mode pass: the ranked candidates as (logit, number, box)."""
    sorter = Sorter()
    box_store = {}
    origin = {}
    for number, beat in enumerate(beats):
        logit = sign_extend(beat, 12)
        cutoff = config.cutoff
        if sorter.full():
            cutoff = max(cutoff, sorter.entries[-1][0])
        if logit <= cutoff:
            continue
        tag = sorter.insert(logit)
        box_store[tag] = decode(config, number, beat)
        origin[tag] = number
    return [(key, origin[tag], box_store[tag]) for key, tag in sorter.entries]


# ============================================================================
# NMS
# ============================================================================

def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def suppresses(kept, candidate, threshold):
    width = max(0, min(kept[2], candidate[2]) - max(kept[0], candidate[0]))
    height = max(0, min(kept[3], candidate[3]) - max(kept[1], candidate[1]))
    intersection = width * height
    union = area(kept) + area(candidate) - intersection
    return 16 * intersection > threshold * union


def nms(config, candidates):
    kept = []
    for _, _, box in candidates:
        if len(kept) == config.max_keep:
            break
        if not any(suppresses(other, box, config.threshold) for other in kept):
            kept.append(box)
    return kept


# ============================================================================
# Sample positions
# ============================================================================

def sample_axis(low, high, level, size):
    """The 14 sample positions (c0, c1, fraction) along one axis."""
    start = (low << (7 - level)) - 512
    pitch = ((high - low) * 4681) >> (9 + level)
    position = start + (pitch >> 1)
    samples = []
    for _ in range(SAMPLES):
        quarter = max(position >> 2, 0)
        first = quarter >> 8
        fraction = quarter & 255
        second = first + 1
        if first >= size - 1:
            first = second = size - 1
            fraction = 0
        samples.append((first, second, fraction))
        position += pitch
    return samples


def needed_rows(config, box, level):
    rows = sample_axis(box[1], box[3], level, config.map_height(level))
    return rows[0][0], rows[SAMPLES - 1][1]


# ============================================================================
# Level and order
# ============================================================================

def assign_level(config, box):
    size = area(box)
    level = 2 + sum(1 for side in config.level_size if size >= 64 * side * side)
    top, bottom = needed_rows(config, box, level)
    while bottom - top + 1 > config.window_rows(level):
        if level == 5:
            raise ValueError("level 5 span exceeds the window")
        level += 1
        top, bottom = needed_rows(config, box, level)
    return level, top, bottom


def order(config, kept):
    """Order-mode pass: proposals as (slot, level, top, bottom, box)."""
    sorter = Sorter()
    entries = []
    for slot, box in enumerate(kept):
        level, top, bottom = assign_level(config, box)
        key = ((~(level - 2) & 3) << 10) | (~(top + bottom) & 0x3FF)
        sorter.insert(key, slot)
        entries.append((slot, level, top, bottom, box))
    return [entries[tag] for _, tag in sorter.entries]


# ============================================================================
# Interpolation and bins
# ============================================================================

def lerp_horizontal(left, right, fraction):
    return round_half_even(256 * left + (right - left) * fraction, 6)


def lerp_vertical(top, bottom, fraction):
    return round_half_even(256 * top + (bottom - top) * fraction, 8)


def pool(config, proposal, group, feature):
    """The 49 bin words of one proposal and channel group."""
    _, level, _, _, box = proposal
    columns = sample_axis(box[0], box[2], level, config.map_width(level))
    rows = sample_axis(box[1], box[3], level, config.map_height(level))
    words = {}

    def word(row, column):
        if (row, column) not in words:
            words[row, column] = feature(group, level, row, column)
        return words[row, column]

    samples = {}
    for row_index, (row_0, row_1, fraction_y) in enumerate(rows):
        for column_index, (column_0, column_1, fraction_x) in enumerate(columns):
            top_left = word(row_0, column_0)
            top_right = word(row_0, column_1)
            bottom_left = word(row_1, column_0)
            bottom_right = word(row_1, column_1)
            lanes = []
            for lane in range(8):
                top = lerp_horizontal(top_left[lane], top_right[lane], fraction_x)
                bottom = lerp_horizontal(bottom_left[lane], bottom_right[lane], fraction_x)
                lanes.append(lerp_vertical(top, bottom, fraction_y))
            samples[row_index, column_index] = lanes

    lane_count = min(8, config.channels - 8 * group)
    bins = []
    for bin_row in range(BINS):
        for bin_column in range(BINS):
            value = 0
            for lane in range(lane_count):
                total = sum(samples[2 * bin_row + dr, 2 * bin_column + dc][lane]
                            for dr in (0, 1) for dc in (0, 1))
                result = clamp(round_half_even(total, 4), -128, 127)
                value |= (result & 0xFF) << (8 * lane)
            bins.append(value)
    return bins


def descriptor(proposal, first):
    slot, level, _, _, box = proposal
    x1, y1, x2, y2 = box
    return (x1 | (y1 << 14) | (x2 << 28) | (y2 << 42) | (slot << 56)
            | ((level - 2) << 61) | (int(first) << 63))


# ============================================================================
# Frame
# ============================================================================

class FrameResult:
    def __init__(self, candidates, kept, proposals, beats):
        self.candidates = candidates
        self.kept = kept
        self.proposals = proposals
        self.beats = beats


def run_frame(config, beats, feature):
    """Pool one frame from its RPN beats in order. A frame cut short by an early
    rpn_tlast is given as the beats up to that tlast."""
    if not config.legal():
        raise ValueError("illegal configuration")
    if len(beats) > config.anchor_count():
        raise ValueError("frame has %d beats, at most %d" % (len(beats), config.anchor_count()))
    candidates = top_k(config, beats)
    kept = nms(config, candidates)
    proposals = order(config, kept)
    output = []
    for group in range(config.groups()):
        for index, proposal in enumerate(proposals):
            output.append((1, 0, descriptor(proposal, index == 0)))
            bins = pool(config, proposal, group, feature)
            for number, value in enumerate(bins):
                output.append((0, int(number == len(bins) - 1), value))
    return FrameResult(candidates, kept, proposals, output)


# ============================================================================
# Self-run
# ============================================================================

def _demo(seed):
    generator = random.Random(seed)
    registers = reset_registers()
    registers[REG_CONTROL] = 1
    registers[REG_IMAGE_WIDTH] = 128
    registers[REG_IMAGE_HEIGHT] = 64
    registers[REG_CUTOFF] = 0
    registers[REG_CHANNELS] = 12
    config = Config(registers)
    beats = [make_beat(-2048, 0, 0, 0, 0)] * config.anchor_count()
    for _ in range(200):
        number = generator.randrange(len(beats))
        beats[number] = make_beat(generator.randrange(1, 2048), generator.randrange(-300, 300),
                                  generator.randrange(-300, 300), generator.randrange(-400, 400),
                                  generator.randrange(-400, 400))

    def feature(group, level, row, column):
        return [sign_extend(row * 13 + column * 7 + lane * 41 + group * 101 + level * 31, 8)
                for lane in range(8)]

    result = run_frame(config, beats, feature)
    print("candidates %d, kept %d, beats %d" % (len(result.candidates), len(result.kept), len(result.beats)))
    for slot, level, top, bottom, box in result.proposals:
        print("slot %2d level %d rows %3d to %3d box %s" % (slot, level, top, bottom, box))
    return 0


if __name__ == "__main__":
    sys.exit(_demo(int(sys.argv[1]) if len(sys.argv) > 1 else 1))
