"""Bit-exact model of mimo_dec: ring configuration, alignment search, decode and egress beats."""

from dataclasses import dataclass

import numpy as np

# array layout of one range bin as the ports carry it
TRANSCEIVERS = 4
LOCAL_RX = 4
DOPPLER_BINS = 32
PHASES = 16
RANGE_BIN_BEATS = 512
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767

# scale stage's lower limit: -32768 in the base build, -32767 from ECO 1 on
SYMMETRIC_SATURATION = False
SCALE_MIN = -SAMPLE_MAX if SYMMETRIC_SATURATION else SAMPLE_MIN

# Sylvester matrix, W[k][p] = (-1)^popcount(k & p)
WALSH = np.array([[1 - 2 * (bin(k & p).count("1") & 1) for p in range(PHASES)]
                  for k in range(PHASES)], dtype=np.int64)

# Walsh row sent by TX j; transceiver t owns TX 4t..4t+3
CODE_ROWS = (0, 5, 9, 14, 1, 6, 11, 12, 2, 4, 8, 15, 3, 7, 10, 13)

# ring registers
NODE_ID = 1
REG_ID = 0x00
REG_CONTROL = 0x01
REG_FRAME_LAST = 0x02
REG_OFFSETS = 0x03
REG_STATUS = 0x04
REG_FRAME_OFFSETS = 0x05
ID_VALUE = 0x4D440001
RESET_VALUES = {REG_ID: ID_VALUE, REG_CONTROL: 0x00000001, REG_FRAME_LAST: 0x000001FF,
                REG_OFFSETS: 0x00000000, REG_STATUS: 0x00000000, REG_FRAME_OFFSETS: 0x00000000}
WRITE_MASKS = {REG_CONTROL: 0x00000071, REG_FRAME_LAST: 0x000001FF, REG_OFFSETS: 0x0000FFFF}


@dataclass(frozen=True)
class Config:
    """The three ring registers that the core copies, as written (masked)."""
    control: int = RESET_VALUES[REG_CONTROL]
    frame_last: int = RESET_VALUES[REG_FRAME_LAST]
    offsets: int = RESET_VALUES[REG_OFFSETS]

    def __post_init__(self):
        object.__setattr__(self, "control", self.control & WRITE_MASKS[REG_CONTROL])
        object.__setattr__(self, "frame_last", self.frame_last & WRITE_MASKS[REG_FRAME_LAST])
        object.__setattr__(self, "offsets", self.offsets & WRITE_MASKS[REG_OFFSETS])

    @property
    def search_enable(self):
        return self.control & 1

    @property
    def shift(self):
        return (self.control >> 4) & 7

    @property
    def range_bins(self):
        return self.frame_last + 1


def rotate(y, offset):
    """Z[p] = Y[(p - offset) mod 16] along the last axis."""
    index = (np.arange(PHASES) - offset) % PHASES
    return np.asarray(y, dtype=np.int64)[..., index]


def hadamard(z):
    """X[k] = sum over p of W[k][p] Z[p] along the last axis, exact."""
    return np.asarray(z, dtype=np.int64) @ WALSH.T


def round_shift(x, shift):
    """Shift right by min(shift, 4) and round half to even, without saturation."""
    s = min(int(shift), 4)
    x = np.asarray(x, dtype=np.int64)
    if s == 0:
        return x
    q = x >> s
    remainder = x - (q << s)
    half = 1 << (s - 1)
    up = (remainder > half) | ((remainder == half) & ((q & 1) == 1))
    return q + up.astype(np.int64)


def scale(x, shift):
    """Shift right by min(shift, 4), round half to even, saturate to SCALE_MIN..SAMPLE_MAX."""
    return np.clip(round_shift(x, shift), SCALE_MIN, SAMPLE_MAX)


def energy(doppler0, transceiver, offset, rows=CODE_ROWS):
    """E(t, o) of one transceiver; doppler0 has shape (4 RX, 2 IQ, 16 phases)."""
    x = hadamard(rotate(doppler0, offset))
    own = [rows[j] for j in range(4 * transceiver, 4 * transceiver + 4)]
    return int(np.sum(x[..., own] ** 2))


def search_energies(cube, rows=CODE_ROWS):
    """E(t, o) for every transceiver and offset, from the Doppler 0 vectors."""
    return [[energy(cube[t, :, 0], t, o, rows) for o in range(PHASES)]
            for t in range(TRANSCEIVERS)]


def winner(energies):
    """Offset with the largest energy; the lowest offset wins a tie."""
    best = 0
    for o in range(1, len(energies)):
        if energies[o] > energies[best]:
            best = o
    return best


def search(cube, rows=CODE_ROWS):
    """Winning offset of each transceiver."""
    return [winner(energies) for energies in search_energies(cube, rows)]


def frame_offsets(cube, config):
    """Offsets of a frame whose range bin 0 is cube."""
    if config.search_enable:
        found = search(cube)
        return [(((config.offsets >> (4 * t + 3)) & 1) << 3) | (found[t] & 7)
                for t in range(TRANSCEIVERS)]
    return [(config.offsets >> (4 * t)) & 15 for t in range(TRANSCEIVERS)]


def tuser(offsets):
    return sum(o << (4 * t) for t, o in enumerate(offsets))


def decode_range_bin(cube, offsets, shift):
    """Egress samples of one range bin, shape (512 beats, 16 TX, 2 IQ)."""
    beats = np.zeros((RANGE_BIN_BEATS, 16, 2), dtype=np.int64)
    for t in range(TRANSCEIVERS):
        x = hadamard(rotate(cube[t], offsets[t]))        # (RX, Doppler, IQ, rows)
        y = scale(x[..., list(CODE_ROWS)], shift)        # (RX, Doppler, IQ, TX)
        for r in range(LOCAL_RX):
            m = DOPPLER_BINS * (4 * t + r)
            beats[m:m + DOPPLER_BINS] = np.transpose(y[r], (0, 2, 1))
    return beats


@dataclass
class Frame:
    config: Config
    offsets: list
    first_range_bin: int
    beats: np.ndarray                 # (range bins * 512, 16, 2)

    @property
    def tuser(self):
        return tuser(self.offsets)


def decode_stream(cubes, config_of_frame):
    """Frames of a stream of range bins that starts at range bin 0 of a frame.

    config_of_frame(f) gives the configuration that frame f uses. A frame that the
    stream cuts short keeps the range bins that are present.
    """
    frames = []
    index = 0
    while index < len(cubes):
        config = config_of_frame(len(frames))
        offsets = frame_offsets(cubes[index], config)
        last = min(index + config.range_bins, len(cubes))
        beats = np.concatenate([decode_range_bin(cubes[k], offsets, config.shift)
                                for k in range(index, last)])
        frames.append(Frame(config, offsets, index, beats))
        index = last
    return frames


def egress_words(frame):
    """The frame's egress beats as (tdata, tuser, tlast); tlast marks beat 511 of each range bin."""
    return [(pack(beat), frame.tuser, int(n % RANGE_BIN_BEATS == RANGE_BIN_BEATS - 1))
            for n, beat in enumerate(frame.beats)]


def ingress_beats(cube):
    """Port data of one range bin, shape (4 ports, 512 beats, 4 samples, 2 IQ).

    Beat n = 128 r + 4 d + b carries phases 4b..4b+3 of RX r, Doppler d.
    """
    beats = np.zeros((TRANSCEIVERS, RANGE_BIN_BEATS, 4, 2), dtype=np.int64)
    for t in range(TRANSCEIVERS):
        for r in range(LOCAL_RX):
            for d in range(DOPPLER_BINS):
                for b in range(4):
                    n = 128 * r + 4 * d + b
                    beats[t, n] = cube[t, r, d][:, 4 * b:4 * b + 4].T
    return beats


def pack(samples):
    """Samples (n, 2 IQ) into one word: sample k in bits [32k+31:32k], I low."""
    word = 0
    for k, (i, q) in enumerate(samples):
        word |= ((int(q) & 0xFFFF) << 16 | (int(i) & 0xFFFF)) << (32 * k)
    return word


def ring_response(registers, frame):
    """Answer of one ring frame and the registers after it (core-side values as given)."""
    write = (frame >> 47) & 1
    response = (frame >> 46) & 1
    node = (frame >> 40) & 0x3F
    address = (frame >> 32) & 0xFF
    data = frame & 0xFFFFFFFF
    if node != NODE_ID or response:
        return frame, registers
    registers = dict(registers)
    if write and address in WRITE_MASKS:
        registers[address] = data & WRITE_MASKS[address]
    value = registers.get(address, 0)
    return (write << 47) | (1 << 46) | (node << 40) | (address << 32) | value, registers
