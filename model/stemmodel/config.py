from dataclasses import dataclass, field

import numpy as np

# REGISTER ADDRESSES

VERSION = 0x0004
SCAN_CONTROL = 0x0010
N_COLS = 0x0014
N_LINES = 0x0018
DWELL = 0x001C
OFFSET = 0x0020
CENTER_X = 0x0024
CENTER_Y = 0x0028
A11, A12, A21, A22 = 0x002C, 0x0030, 0x0034, 0x0038
DETECTOR_MODE = 0x003C
RING_INNER = 0x0040
RING_OUTER = 0x0050
DESCAN_X = 0x0060
DESCAN_Y = 0x0078
ROT_COS = 0x0090
ROT_SIN = 0x0094
RING_INNER4 = 0x0098
RING_OUTER4 = 0x009C
CHIP_ORIENT = 0x00A0
CHIP_OFFSET = 0x00B0
MASK_ADDRESS = 0x00C0
MASK_DATA = 0x00C4
COMMAND = 0x000C
T0_LOAD_LOW = 0x0180
T0_LOAD_HIGH = 0x0184
LANE_COUNTER_BASE = 0x0200
GLOBAL_COUNTER_BASE = 0x0400
CONFIG_FIRST = 0x0014
CONFIG_LAST = 0x00C4

VERSION_VALUE = 0x00010001

# Write replies
STATUS_OK = 0
STATUS_UNMAPPED = 1
STATUS_BUSY = 2
STATUS_READ_ONLY = 3
STATUS_RANGE = 4

RANGES = {N_COLS: (1, 1024), N_LINES: (1, 1024), DWELL: (128, 32000), OFFSET: (0, 65535)}

LANE_COUNTER_NAMES = ('events', 'too_late', 'early', 'masked', 'outside', 'binned',
                      'late_after_closure', 'slot_overrun', 'crc_failed', 'malformed',
                      'link_down', 'taint_merged')
GLOBAL_COUNTER_NAMES = ('retired', 'frames_started', 'frames_aborted', 'markers_ignored')


def lane_counter_address(chip, name):
    return LANE_COUNTER_BASE + 0x80 * chip + 8 * LANE_COUNTER_NAMES.index(name)


def global_counter_address(name):
    return GLOBAL_COUNTER_BASE + 8 * GLOBAL_COUNTER_NAMES.index(name)


def _signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def _default_mask():
    return np.zeros((4, 65536), dtype=bool)


@dataclass
class Config:
    n_cols: int = 256
    n_lines: int = 256
    dwell: int = 128
    offset: int = 0
    center_x: int = 2048
    center_y: int = 2048
    a11: int = 65536
    a12: int = 0
    a21: int = 0
    a22: int = 65536
    ring_inner: list = field(default_factory=lambda: [0, 0, 0, 0])
    ring_outer: list = field(default_factory=lambda: [0, 0, 0, 0])
    detector_mode: int = 0
    ring_inner4: int = 0
    ring_outer4: int = 0
    descan_x: list = field(default_factory=lambda: [0] * 6)
    descan_y: list = field(default_factory=lambda: [0] * 6)
    rot_cos: int = 65536
    rot_sin: int = 0
    chip_orient: list = field(default_factory=lambda: [0, 0, 0, 0])
    chip_offset_x: list = field(default_factory=lambda: [0, 0, 0, 0])
    chip_offset_y: list = field(default_factory=lambda: [0, 0, 0, 0])
    mask: np.ndarray = field(default_factory=_default_mask)
    mask_address: int = 0                 # MASK_ADDRESS, advanced by each MASK_DATA write

    def validate(self):
        problems = []
        if not 1 <= self.n_cols <= 1024:
            problems.append("n_cols %d outside 1 to 1024" % self.n_cols)
        if not 1 <= self.n_lines <= 1024:
            problems.append("n_lines %d outside 1 to 1024" % self.n_lines)
        if not 128 <= self.dwell <= 32000:
            problems.append("dwell %d outside 128 to 32,000" % self.dwell)
        if not 0 <= self.offset <= 65535:
            problems.append("offset %d outside 0 to 65,535" % self.offset)
        for name in ('center_x', 'center_y'):
            if not 0 <= getattr(self, name) < 8192:
                problems.append("%s does not fit 13 bits" % name)
        for name in ('a11', 'a12', 'a21', 'a22', 'rot_cos', 'rot_sin'):
            if not _signed_fits(getattr(self, name), 18):
                problems.append("%s does not fit 18 bits signed" % name)
        for name in ('ring_inner', 'ring_outer'):
            values = getattr(self, name)
            if len(values) != 4 or any(not 0 <= v < (1 << 32) for v in values):
                problems.append("%s needs four 32-bit unsigned values" % name)
        if self.detector_mode not in (0, 1):
            problems.append("detector_mode must be 0 or 1")
        for name in ('ring_inner4', 'ring_outer4'):
            if not 0 <= getattr(self, name) < (1 << 32):
                problems.append("%s needs a 32-bit unsigned value" % name)
        for name in ('descan_x', 'descan_y'):
            values = getattr(self, name)
            if len(values) != 6 or any(not _signed_fits(v, 24) for v in values):
                problems.append("%s needs six 24-bit signed values" % name)
        for name, bits in (('chip_orient', 3), ('chip_offset_x', 12), ('chip_offset_y', 12)):
            values = getattr(self, name)
            if len(values) != 4 or any(not 0 <= v < (1 << bits) for v in values):
                problems.append("%s needs four %d-bit values" % (name, bits))
        mask = np.asarray(self.mask)
        if mask.shape != (4, 65536) or mask.dtype != bool:
            problems.append("mask must be a bool array of shape (4, 65536)")
        if problems:
            raise ValueError("; ".join(problems))

    def ring_bounds(self):
        """Inner and outer bound of rings 0 to 4; ring 4 is empty with the mode off."""
        bounds = list(zip(self.ring_inner, self.ring_outer))
        return bounds + [(self.ring_inner4, self.ring_outer4) if self.detector_mode else (1, 0)]

    def register_writes(self):
        self.validate()
        writes = [(N_COLS, self.n_cols), (N_LINES, self.n_lines), (DWELL, self.dwell),
                  (OFFSET, self.offset), (CENTER_X, self.center_x), (CENTER_Y, self.center_y),
                  (A11, self.a11), (A12, self.a12), (A21, self.a21), (A22, self.a22),
                  (DETECTOR_MODE, self.detector_mode)]
        for k in range(4):
            writes.append((RING_INNER + 4 * k, self.ring_inner[k]))
        for k in range(4):
            writes.append((RING_OUTER + 4 * k, self.ring_outer[k]))
        for k in range(6):
            writes.append((DESCAN_X + 4 * k, self.descan_x[k]))
        for k in range(6):
            writes.append((DESCAN_Y + 4 * k, self.descan_y[k]))
        writes += [(ROT_COS, self.rot_cos), (ROT_SIN, self.rot_sin), (RING_INNER4, self.ring_inner4),
                   (RING_OUTER4, self.ring_outer4)]
        for k in range(4):
            writes.append((CHIP_ORIENT + 4 * k, self.chip_orient[k]))
        for k in range(4):
            writes.append((CHIP_OFFSET + 4 * k, (self.chip_offset_y[k] << 16) | self.chip_offset_x[k]))

        # Mask, whole chips
        weights = (np.uint64(1) << np.arange(32, dtype=np.uint64))
        for chip in range(4):
            bits = np.asarray(self.mask[chip], dtype=np.uint64).reshape(2048, 32)
            words = (bits * weights).sum(axis=1)
            writes.append((MASK_ADDRESS, chip << 11))
            writes.extend((MASK_DATA, int(word)) for word in words)
        return [(address, value & 0xFFFFFFFF) for address, value in writes]


def _sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def write_status(address, value, busy):
    """Reply to a host write of a configuration or scan control register."""
    if address == SCAN_CONTROL:
        return STATUS_OK
    if not CONFIG_FIRST <= address <= CONFIG_LAST or address & 3:
        raise ValueError("the model takes no write to 0x%04x" % address)
    if busy:
        return STATUS_BUSY
    low, high = RANGES.get(address, (0, 0xFFFFFFFF))
    if not low <= (value & 0xFFFFFFFF) <= high:
        return STATUS_RANGE
    return STATUS_OK


def config_from_writes(writes, config=None):
    """Rebuild a Config from register writes, as the image would hold it."""
    config = Config() if config is None else config
    mask_address = config.mask_address
    signed18 = {A11: 'a11', A12: 'a12', A21: 'a21', A22: 'a22', ROT_COS: 'rot_cos', ROT_SIN: 'rot_sin'}
    plain = {N_COLS: ('n_cols', 11), N_LINES: ('n_lines', 11), DWELL: ('dwell', 15),
             OFFSET: ('offset', 16), CENTER_X: ('center_x', 13), CENTER_Y: ('center_y', 13)}
    for address, value in writes:
        if address in plain:
            name, bits = plain[address]
            setattr(config, name, value & ((1 << bits) - 1))
        elif address in signed18:
            setattr(config, signed18[address], _sign_extend(value, 18))
        elif address == DETECTOR_MODE:
            config.detector_mode = value & 1
        elif address == RING_INNER4:
            config.ring_inner4 = value & 0xFFFFFFFF
        elif address == RING_OUTER4:
            config.ring_outer4 = value & 0xFFFFFFFF
        elif RING_INNER <= address < RING_INNER + 16:
            config.ring_inner[(address - RING_INNER) // 4] = value
        elif RING_OUTER <= address < RING_OUTER + 16:
            config.ring_outer[(address - RING_OUTER) // 4] = value
        elif DESCAN_X <= address < DESCAN_X + 24:
            config.descan_x[(address - DESCAN_X) // 4] = _sign_extend(value, 24)
        elif DESCAN_Y <= address < DESCAN_Y + 24:
            config.descan_y[(address - DESCAN_Y) // 4] = _sign_extend(value, 24)
        elif CHIP_ORIENT <= address < CHIP_ORIENT + 16:
            config.chip_orient[(address - CHIP_ORIENT) // 4] = value & 7
        elif CHIP_OFFSET <= address < CHIP_OFFSET + 16:
            chip = (address - CHIP_OFFSET) // 4
            config.chip_offset_x[chip] = value & 0xFFF
            config.chip_offset_y[chip] = (value >> 16) & 0xFFF
        elif address == MASK_ADDRESS:
            mask_address = value & 0x1FFF
        elif address == MASK_DATA:
            chip, word = mask_address >> 11, mask_address & 0x7FF
            for bit in range(32):
                config.mask[chip, 32 * word + bit] = bool((value >> bit) & 1)
            mask_address = (mask_address + 1) & 0x1FFF
    config.mask_address = mask_address
    return config
