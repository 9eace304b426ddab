# ============================================================================
# register_model.py
# Register map and reset values
# ============================================================================

from dataclasses import dataclass

VERSION = 0x01

SLVERR = 0b10
OKAY = 0b00


@dataclass(frozen=True)
class Field:
    name: str
    lsb: int
    width: int
    access: str

    @property
    def mask(self):
        return ((1 << self.width) - 1) << self.lsb


@dataclass(frozen=True)
class Register:
    name: str
    offset: int
    access: str
    fields: tuple

    @property
    def mask(self):
        mask = 0
        for field in self.fields:
            mask |= field.mask
        return mask

    def field(self, name):
        for item in self.fields:
            if item.name == name:
                return item
        raise KeyError(name)


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

REGISTERS = (
    Register("ID", 0x000, "RO", (
        Field("VERSION", 0, 8, "RO"),
        Field("LANES", 8, 8, "RO"),
    )),
    Register("CTRL", 0x004, "WO", (
        Field("START", 0, 1, "WO"),
    )),
    Register("CONFIG", 0x008, "RW", (
        Field("CARRIER", 0, 3, "RW"),
        Field("BEAMS", 4, 2, "RW"),
        Field("RANK", 8, 1, "RW"),
        Field("PSK", 12, 1, "RW"),
        Field("SBAMP", 16, 1, "RW"),
    )),
    Register("STATUS", 0x00C, "RO/W1C", (
        Field("BUSY", 0, 1, "RO"),
        Field("CORE_RESET", 1, 1, "RO"),
        Field("PENDING", 2, 1, "RO"),
        Field("DONE", 8, 1, "W1C"),
        Field("ABORTED", 9, 1, "W1C"),
        Field("START_IGNORED", 10, 1, "W1C"),
        Field("NO_COVARIANCE", 11, 1, "W1C"),
        Field("NO_EIGENVECTORS", 12, 1, "W1C"),
        Field("STREAM_ERROR", 13, 1, "W1C"),
    )),
    Register("IRQ_ENABLE", 0x010, "RW", (
        Field("DONE", 8, 1, "RW"),
        Field("ABORTED", 9, 1, "RW"),
        Field("START_IGNORED", 10, 1, "RW"),
        Field("NO_COVARIANCE", 11, 1, "RW"),
        Field("NO_EIGENVECTORS", 12, 1, "RW"),
        Field("STREAM_ERROR", 13, 1, "RW"),
    )),
    Register("COV_BUFFERS", 0x014, "RO", (
        Field("VALID", 0, 16, "RO"),
        Field("LATEST", 16, 8, "RO"),
    )),
    Register("EIG_BUFFERS", 0x018, "RO", (
        Field("VALID", 0, 2, "RO"),
        Field("TAG0", 4, 3, "RO"),
        Field("TAG1", 8, 3, "RO"),
        Field("NEWER", 12, 1, "RO"),
    )),
)

BY_NAME = {register.name: register for register in REGISTERS}
BY_OFFSET = {register.offset: register for register in REGISTERS}

STATUS_FLAGS = ("DONE", "ABORTED", "START_IGNORED", "NO_COVARIANCE", "NO_EIGENVECTORS", "STREAM_ERROR")
STATUS_FLAG_MASK = 0x3F00


def register(name):
    return BY_NAME[name]


def decode(address):
    """Register at a byte address, or None where the access gets SLVERR."""
    if address & 3:
        return None
    return BY_OFFSET.get(address & 0xFFF)


def response(address):
    return OKAY if decode(address) is not None else SLVERR


def id_value(lanes):
    return VERSION | (lanes << 8)


def reset_value(name, lanes=16):
    """Value read after both resets, with no set received and no report run."""
    if name == "ID":
        return id_value(lanes)
    return 0


def reset_values(lanes=16):
    return {register.name: reset_value(register.name, lanes) for register in REGISTERS}


def byte_mask(strobe):
    mask = 0
    for lane in range(4):
        if (strobe >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def write_rw(old, data, strobe, register_mask):
    """New value of an RW register after a write with byte strobes."""
    select = byte_mask(strobe) & register_mask
    return (old & ~select) | (data & select)


def write_w1c(flags, data, strobe):
    """STATUS flags after a W1C write with no hardware set in the same cycle."""
    return flags & ~(data & byte_mask(strobe) & STATUS_FLAG_MASK)
