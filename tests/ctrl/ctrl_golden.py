DONE, NO_REGISTER, BUSY, READ_ONLY, OUT_OF_RANGE = 0, 1, 2, 3, 4

LANE_COUNTERS = 13
GLOBAL_COUNTERS = 15
INPUTS = 4 * LANE_COUNTERS + GLOBAL_COUNTERS

STATUS_ADDRESS = 0x0008
COMMAND_ADDRESS = 0x000C
SCAN_CONTROL_ADDRESS = 0x0010
MASK_ADDRESS_ADDRESS = 0x00C0
MASK_DATA_ADDRESS = 0x00C4
STORE_WRITE_POSITION_ADDRESS = 0x0188
STORE_OLDEST_ADDRESS = 0x018C
STORE_CONTROL_ADDRESS = 0x0190
DETECTOR_MODE_ADDRESS = 0x003C
RING_INNER4_ADDRESS = 0x0098
RING_OUTER4_ADDRESS = 0x009C
STATUS_BITS = 11
STORE_READY_BIT = 9
RESEND_BUSY_BIT = 10

# COMMAND BITS
T0_BIT, ABORT_BIT, CLEAR_BIT = 0, 1, 2
RETRAIN_BITS = (4, 5, 6, 7)
CORE_RESET_BIT, ETH_RESET_BIT, SDRAM_RESET_BIT = 8, 9, 10


class Field:
    """One register: address, access (R, W1, RW, C), reset, width and sign of the stored value."""

    def __init__(self, name, address, access, reset, width, signed=False, mask=None, low=None, high=None):
        self.name = name
        self.address = address
        self.access = access
        self.reset = reset
        self.width = width
        self.signed = signed
        self.mask = mask if mask is not None else (1 << width) - 1
        self.low = low                   # range for registers given by range only
        self.high = high

    def stored(self, data):
        return data & self.mask

    def read(self, value):
        if self.signed and value >> (self.width - 1) & 1:
            return (value - (1 << self.width)) & 0xFFFFFFFF
        return value


def register_map():
    fields = [
        Field("ID", 0x0000, "R", 0x50535445, 32),
        Field("VERSION", 0x0004, "R", 0x00010001, 32),
        Field("SCAN_CONTROL", 0x0010, "RW", 0, 1),
        Field("N_COLS", 0x0014, "C", 256, 11, low=1, high=1024),
        Field("N_LINES", 0x0018, "C", 256, 11, low=1, high=1024),
        Field("DWELL", 0x001C, "C", 128, 15, low=128, high=32000),
        Field("OFFSET", 0x0020, "C", 0, 16, low=0, high=65535),
        Field("CENTER_X", 0x0024, "C", 2048, 13),
        Field("CENTER_Y", 0x0028, "C", 2048, 13),
        Field("A11", 0x002C, "C", 65536, 18, signed=True),
        Field("A12", 0x0030, "C", 0, 18, signed=True),
        Field("A21", 0x0034, "C", 0, 18, signed=True),
        Field("A22", 0x0038, "C", 65536, 18, signed=True),
        Field("DETECTOR_MODE", DETECTOR_MODE_ADDRESS, "C", 0, 1),
    ]
    fields += [Field("RING_INNER%d" % k, 0x0040 + 4 * k, "C", 0, 32) for k in range(4)]
    fields += [Field("RING_OUTER%d" % k, 0x0050 + 4 * k, "C", 0, 32) for k in range(4)]
    fields += [Field("DESCAN_X%d" % k, 0x0060 + 4 * k, "C", 0, 24, signed=True) for k in range(6)]
    fields += [Field("DESCAN_Y%d" % k, 0x0078 + 4 * k, "C", 0, 24, signed=True) for k in range(6)]
    fields += [
        Field("ROT_COS", 0x0090, "C", 65536, 18, signed=True),
        Field("ROT_SIN", 0x0094, "C", 0, 18, signed=True),
        Field("RING_INNER4", RING_INNER4_ADDRESS, "C", 0, 32),
        Field("RING_OUTER4", RING_OUTER4_ADDRESS, "C", 0, 32),
    ]
    fields += [Field("CHIP_ORIENT%d" % k, 0x00A0 + 4 * k, "C", 0, 3) for k in range(4)]
    fields += [Field("CHIP_OFFSET%d" % k, 0x00B0 + 4 * k, "C", 0, 28, mask=0x0FFF0FFF) for k in range(4)]
    fields += [
        Field("MASK_ADDRESS", MASK_ADDRESS_ADDRESS, "C", 0, 13),
        Field("MASK_DATA", MASK_DATA_ADDRESS, "C", 0, 32),
        Field("T0_LOAD_LOW", 0x0180, "RW", 0, 32),
        Field("T0_LOAD_HIGH", 0x0184, "RW", 0, 4),
        Field("STORE_CONTROL", STORE_CONTROL_ADDRESS, "RW", 0, 1),
    ]
    return {field.address: field for field in fields}


REGISTERS = register_map()
CONFIGURATION = [a for a, f in sorted(REGISTERS.items()) if f.access == "C"]
WRITABLE = [a for a, f in sorted(REGISTERS.items()) if f.access in ("C", "RW")]
SIGNED = [a for a, f in sorted(REGISTERS.items()) if f.signed]
CONSTANT = [0x0000, 0x0004]

# Read-only words that show the frame store's inputs: write position, then oldest position held
STORE_WORDS = {STORE_WRITE_POSITION_ADDRESS: 0, STORE_OLDEST_ADDRESS: 1}


def counter_address(index):
    """Byte address of the low word of counter pulse input index (bit 13 k + n, then the globals)."""
    if index < 4 * LANE_COUNTERS:
        chip, number = divmod(index, LANE_COUNTERS)
        return 0x0200 + 0x80 * chip + 8 * number
    return 0x0400 + 8 * (index - 4 * LANE_COUNTERS)


COUNTER_LOW = {counter_address(i): i for i in range(INPUTS)}
COUNTER_HIGH = {counter_address(i) + 4: i for i in range(INPUTS)}


def stamp_address(kind, chip):
    return (0x0140 if kind == "down" else 0x0160) + 8 * chip


STAMP_WORDS = {}
for _chip in range(4):
    for _kind in ("down", "up"):
        STAMP_WORDS[stamp_address(_kind, _chip)] = (_kind, _chip, 0)
        STAMP_WORDS[stamp_address(_kind, _chip) + 4] = (_kind, _chip, 1)

# Addresses 0x0100 to 0x011F are the eth-domain registers and never reach this bus.
ETH_RANGE = range(0x0100, 0x0120)


def is_mapped(address):
    return (address in REGISTERS or address in (STATUS_ADDRESS, COMMAND_ADDRESS) or address in STAMP_WORDS
            or address in STORE_WORDS or address in COUNTER_LOW or address in COUNTER_HIGH)


def read_only(address):
    return (address in CONSTANT or address == STATUS_ADDRESS or address in STAMP_WORDS or address in STORE_WORDS
            or address in COUNTER_LOW or address in COUNTER_HIGH)


HOLES = sorted(a for a in range(0, 0x0500, 4) if not is_mapped(a) and a not in ETH_RANGE) + [
    0x0800, 0x1000, 0x4000, 0x8000, 0xFFFC]
CONFIGURATION_HOLES = [a for a in HOLES if CONFIGURATION[0] < a < CONFIGURATION[-1]]


class Registers:
    """Register state after each access, in the order the accesses were taken."""

    def __init__(self):
        self.reset()
        self.inputs = 0
        self.stamps = {("down", k): 0 for k in range(4)}
        self.stamps.update({("up", k): 0 for k in range(4)})
        self.store = [0, 0]

    def reset(self):
        self.values = {a: f.reset for a, f in REGISTERS.items()}

    def mask_pointer(self):
        return self.values[MASK_ADDRESS_ADDRESS]

    def read(self, address):
        """Returns (status, data or None when the data is not defined)."""
        if address in REGISTERS:
            return DONE, REGISTERS[address].read(self.values[address])
        if address == STATUS_ADDRESS:
            return DONE, self.inputs & ((1 << STATUS_BITS) - 1)
        if address in STORE_WORDS:
            return DONE, self.store[STORE_WORDS[address]]
        if address == COMMAND_ADDRESS:
            return DONE, 0
        if address in STAMP_WORDS:
            kind, chip, high = STAMP_WORDS[address]
            stamp = self.stamps[(kind, chip)]
            return DONE, (stamp >> 32) & 0xF if high else stamp & 0xFFFFFFFF
        return NO_REGISTER, None

    def write(self, address, data):
        """Returns (status, effects); effects lists the pulses and outputs the write must produce."""
        effects = []
        if not is_mapped(address):
            return NO_REGISTER, effects
        if read_only(address):
            return READ_ONLY, effects
        field = REGISTERS.get(address)
        if field is not None and field.access == "C" and self.inputs >> 5 & 1:
            return BUSY, effects
        if field is not None and field.low is not None and not field.low <= data <= field.high:
            return OUT_OF_RANGE, effects
        if address == COMMAND_ADDRESS:
            effects.append(("command", data))
            return DONE, effects
        if address == SCAN_CONTROL_ADDRESS:
            if self.values[address] == 1 and not data & 1:
                effects.append(("stop", None))
        if address == MASK_DATA_ADDRESS:
            pointer = self.mask_pointer()
            effects.append(("mask", (pointer >> 11, pointer & 0x7FF, data)))
            self.values[MASK_ADDRESS_ADDRESS] = (pointer + 1) & 0x1FFF
        self.values[address] = field.stored(data)
        return DONE, effects

    def outputs(self):
        """Expected configuration ports, in the order of the testbench's C lines (line_length left out)."""
        values = self.values

        def packed(first, count, width):
            return sum((values[first + 4 * k] & ((1 << width) - 1)) << (width * k) for k in range(count))

        offsets = [values[0x00B0 + 4 * k] for k in range(4)]
        return [
            values[0x0010], values[0x0014], values[0x0018], values[0x001C], values[0x0020], None,
            values[0x0024], values[0x0028], values[0x002C], values[0x0030], values[0x0034], values[0x0038],
            packed(0x0040, 4, 32) | values[RING_INNER4_ADDRESS] << 128,
            packed(0x0050, 4, 32) | values[RING_OUTER4_ADDRESS] << 128, packed(0x0060, 6, 24), packed(0x0078, 6, 24),
            values[0x0090], values[0x0094], packed(0x00A0, 4, 3),
            sum((offset & 0xFFF) << (12 * k) for k, offset in enumerate(offsets)),
            sum((offset >> 16 & 0xFFF) << (12 * k) for k, offset in enumerate(offsets)),
            values[0x0184] << 32 | values[0x0180], values[STORE_CONTROL_ADDRESS], values[DETECTOR_MODE_ADDRESS],
        ]


OUTPUT_NAMES = ["scan_enable", "n_cols", "n_lines", "dwell", "offset", "line_length", "center_x", "center_y",
                "a11", "a12", "a21", "a22", "ring_inner", "ring_outer", "descan_x", "descan_y", "rot_cos",
                "rot_sin", "chip_orient", "chip_offset_x", "chip_offset_y", "t0_load", "store_hold", "segmented_mode"]
LINE_LENGTH_FIELD = 5
