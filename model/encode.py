"""Word formats and register addresses"""

SEGMENTS = ("dst_hi", "dst_lo", "src_hi", "src_lo")

UNIT_ROWS = 4
UNIT_BLOCKS = 5
UNIT_MAP = 6
UNIT_REGISTERS = 7

RESULT_MEMORY = 8

REGISTER_IDENTIFICATION = 0
REGISTER_DST_ROOT = 1
REGISTER_SRC_ROOT = 2
REGISTER_CORRECTED = 3
REGISTER_UNCORRECTABLE = 4
REGISTER_LAST_ERROR = 5

NODES_PER_LEVEL = 256
RESULTS_PER_SEGMENT = 1024
ROWS = 512
COLUMNS = 128
CELLS_PER_ROW = 16
VALUES_PER_BLOCK = 8
BLOCKS = 2048
NEXTHOPS = 256

DIRECT = 1 << 15

ERROR_NONE = 0
ERROR_CORRECTED = 1
ERROR_UNCORRECTABLE = 2


def identification(levels):
    return 0xF1B0_0100 | levels


def popcount(value):
    return bin(value).count("1")


# SEC-DED code positions

CHECK_POSITIONS = tuple(1 << i for i in range(6))
DATA_POSITIONS = tuple(p for p in range(1, 39) if p & (p - 1))


def _check_bits(data):
    syndrome = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if data >> bit & 1:
            syndrome ^= position
    return syndrome


def secded_encode(data32):
    if not 0 <= data32 < 1 << 32:
        raise ValueError(f"secded_encode: data {data32:#x} is wider than 32 bits")
    word = data32 | _check_bits(data32) << 32
    return word | (popcount(word) & 1) << 38


def secded_decode(word39):
    """Return (data, status) with status ERROR_NONE, ERROR_CORRECTED or ERROR_UNCORRECTABLE."""
    word39 &= (1 << 39) - 1
    data = word39 & 0xFFFF_FFFF
    syndrome = (word39 >> 32 & 0x3F) ^ _check_bits(data)
    parity = popcount(word39) & 1

    if parity == 0:
        status = ERROR_NONE if syndrome == 0 else ERROR_UNCORRECTABLE
        return data, status
    if syndrome > 38:
        return data, ERROR_UNCORRECTABLE

    # Flip the data bit only; a syndrome of 0 or a power of two names a check bit
    if syndrome in DATA_POSITIONS:
        data ^= 1 << DATA_POSITIONS.index(syndrome)
    return data, ERROR_CORRECTED


# Node word

def pack_node(external=0, internal=0, child_base=0, result_base=0, leaf=False):
    if not 0 <= external < 1 << 16:
        raise ValueError("pack_node: external bitmap is 16 bits")
    if not 0 <= internal < 1 << 15:
        raise ValueError("pack_node: internal bitmap is 15 bits")
    if not 0 <= child_base < NODES_PER_LEVEL:
        raise ValueError("pack_node: child base is 8 bits")
    if not 0 <= result_base < RESULTS_PER_SEGMENT:
        raise ValueError("pack_node: result base is 10 bits")
    return external | internal << 16 | child_base << 31 | result_base << 39 | int(bool(leaf)) << 49


def unpack_node(word):
    return {
        "external": word & 0xFFFF,
        "internal": word >> 16 & 0x7FFF,
        "child_base": word >> 31 & 0xFF,
        "result_base": word >> 39 & 0x3FF,
        "leaf": bool(word >> 49 & 1),
    }


def internal_position(length, nibble):
    """Position in the internal bitmap of the prefix of 0 to 3 bits that tops nibble."""
    return (1 << length) - 1 + (nibble >> (4 - length))


def pack_results(lanes):
    word = 0
    for lane, index in enumerate(lanes):
        word |= (index & 0xFFFF) << 16 * lane
    return word


def result_lane(word, lane):
    return word >> 16 * lane & 0xFFFF


# Row word

def pack_row(cells, default):
    """cells: 16 entries, each None for an invalid cell or an 11-bit block pointer."""
    if len(cells) != CELLS_PER_ROW:
        raise ValueError("pack_row: a row has 16 cells")
    if not 0 <= default < NEXTHOPS:
        raise ValueError("pack_row: default next hop is 8 bits")
    word = default << 48
    for cell, pointer in enumerate(cells):
        if pointer is None:
            continue
        if not 0 <= pointer < BLOCKS:
            raise ValueError("pack_row: block pointer is 11 bits")
        quarter, slot = divmod(cell, 4)
        word |= (1 << 11 | pointer) << 64 * quarter + 12 * slot
    return word


def unpack_row(word):
    """Return (cells, default) with cells as in pack_row."""
    cells = []
    for cell in range(CELLS_PER_ROW):
        cells.append(row_cell(word, cell))
    return cells, row_default(word)


def row_cell(word, cell):
    quarter, slot = divmod(cell, 4)
    field = word >> 64 * quarter + 12 * slot & 0xFFF
    return field & 0x7FF if field >> 11 else None


def row_default(word):
    return word >> 48 & 0xFF


def row_quarter(word, quarter):
    return word >> 64 * quarter & (1 << 64) - 1


# Unique block

def pack_block(values):
    if len(values) != VALUES_PER_BLOCK:
        raise ValueError("pack_block: a block has 8 values")
    data = 0
    for position, value in enumerate(values):
        data |= (value & 0xFF) << 8 * position
    return data


def unpack_block(data):
    return [data >> 8 * position & 0xFF for position in range(VALUES_PER_BLOCK)]


def block_words(data64):
    """Stored words of the two unique block memories for a 64-bit block."""
    return secded_encode(data64 & 0xFFFF_FFFF), secded_encode(data64 >> 32 & 0xFFFF_FFFF)


# Result record

def pack_record(port, rewrite, flags):
    if not (0 <= port < 1 << 8 and 0 <= rewrite < 1 << 22 and 0 <= flags < 1 << 4):
        raise ValueError(f"record fields out of range: port {port}, rewrite {rewrite}, flags {flags}")
    return port | rewrite << 8 | flags << 30


def unpack_record(record):
    return {"port": record & 0xFF, "rewrite": record >> 8 & 0x3F_FFFF, "flags": record >> 30 & 0xF}


# Register addresses

def _segment_unit(segment):
    if isinstance(segment, str):
        return SEGMENTS.index(segment)
    if segment in range(4):
        return segment
    raise ValueError(f"unknown segment {segment!r}")


def segment_address(segment, memory, word):
    """memory is the memory number: 0 to L - 1 for levels 1 to L, RESULT_MEMORY for results."""
    if not (0 <= memory < 16 and 0 <= word < 256):
        raise ValueError("segment_address: memory is 4 bits and word 8 bits")
    return _segment_unit(segment) << 19 | memory << 8 | word


def row_address(row, quarter):
    if not (0 <= row < ROWS and 0 <= quarter < 4):
        raise ValueError("row_address: row is 9 bits and quarter 2 bits")
    return UNIT_ROWS << 19 | row << 2 | quarter


def block_address(block):
    if not 0 <= block < BLOCKS:
        raise ValueError("block_address: block is 11 bits")
    return UNIT_BLOCKS << 19 | block


def raw_address(memory, word):
    if not (0 <= memory < 2 and 0 <= word < BLOCKS):
        raise ValueError("raw_address: memory is 1 bit and word 11 bits")
    return UNIT_BLOCKS << 19 | 1 << 18 | memory << 11 | word


def map_address(entry):
    if not 0 <= entry < NEXTHOPS:
        raise ValueError("map_address: entry is 8 bits")
    return UNIT_MAP << 19 | entry


def register_address(number):
    if not 0 <= number < 16:
        raise ValueError("register_address: number is 4 bits")
    return UNIT_REGISTERS << 19 | number


def decode_address(address):
    """Split a register address into (unit, fields) with the bits that the unit names."""
    if not 0 <= address < 1 << 22:
        raise ValueError(f"address {address:#x} is wider than 22 bits")
    unit = address >> 19
    if unit < 4:
        return unit, {"memory": address >> 8 & 0xF, "word": address & 0xFF}
    if unit == UNIT_ROWS:
        return unit, {"row": address >> 2 & 0x1FF, "quarter": address & 3}
    if unit == UNIT_BLOCKS:
        if address >> 18 & 1:
            return unit, {"raw": True, "memory": address >> 11 & 1, "word": address & 0x7FF}
        return unit, {"raw": False, "block": address & 0x7FF}
    if unit == UNIT_MAP:
        return unit, {"entry": address & 0xFF}
    return unit, {"number": address & 0xF}
