"""Microinstruction format of the sequencer and the kernel assembler."""

# Roles select the tiles that a field drives
ROLE_NONE = 0
ROLE_SELF = 1
ROLE_PARENT = 2
ROLE_ALL = 3
ROLE_SUBTREE = 4
ROLE_ANCESTORS = 5
ROLE_OTHER = 6

# Move sources
SRC_NONE = 0
SRC_TILE = 1
SRC_SRAM = 2
SRC_RECIP = 3
SRC_CONST = 4
SRC_COLUMN = 5        # output register of tile mcol

# Move destinations
DST_NONE = 0
DST_SELF = 1
DST_PARENT = 2
DST_BROADCAST = 3
DST_RECIP = 4
DST_STAGE = 5
DST_RESULT = 6

# Constants a move can take in place of a base-link word
CONST_ZERO = 0
CONST_ONE = 1
CONST_GX = 2
CONST_GY = 3
CONST_GZ = 4

# Entry code that the sequencer replaces by COLUMN_BASE + link, so that one
# kernel can address the link's own word of a column held in every tile
ENTRY_LINK = 31
COLUMN_BASE = 12

# SRAM write data: 0 stage register, 1-3 a third of the gathered row, 5-7
# words 2 and 3 of that third, for the 64-bit macros
WRITE_STAGE = 0
WRITE_UPPER = 4

# SRAM requests
SRAM_NONE = 0
SRAM_READ = 1
SRAM_WRITE = 2

MACRO_LT = 0
MACRO_II = 1
MACRO_FP0 = 2
MACRO_FP1 = 3

ADDR_ABSOLUTE = 0
ADDR_SELF = 1
ADDR_PARENT = 2

# Column masks: a masked move delivers zero and a masked SRAM write is
# dropped unless column mcol stands in this relation to the link
MASK_NONE = 0
MASK_SUBTREE = 1
MASK_STRICT_SUBTREE = 2
MASK_ANCESTOR = 3
MASK_SELF = 4
MASK_HAS_PARENT = 5

# Pass orders
ORDER_FORWARD = 0
ORDER_BACKWARD = 1
ORDER_ONCE = 2

# Slot distances seen by the kernels, counted in issue slots
LANE_TO_DEPENDENT = 5
MOVE_TO_ENTRY = 5
MOVE_TO_IN_WRITE = 4
MOVE_TO_BROADCAST_USE = 3
MOVE_TO_STAGE = 3
RECIP_LATENCY = 20

# Field list, least significant first: name, width
LANE_FIELDS = [
    ("en", 1), ("src", 1), ("rd0", 5), ("one", 1), ("rd1", 5),
    ("acc", 1), ("neg", 1), ("last", 1), ("wr", 1), ("wr_addr", 5),
]

FIELDS = (
    [("end", 1), ("wait", 3), ("lrole", 3)]
    + [("a_" + name, width) for name, width in LANE_FIELDS]
    + [("b_" + name, width) for name, width in LANE_FIELDS]
    + [("orole", 2), ("osel", 2), ("oaddr", 5),
       ("msrc", 3), ("mword", 3), ("mdst", 3), ("maddr", 5), ("gather", 1),
       ("sop", 2), ("smacro", 2), ("smode", 2), ("saddr", 8),
       ("mmask", 3), ("mcol", 4)]
)

WORD_BITS = sum(width for _, width in FIELDS)
MAX_WAIT = 7


def field_offsets():
    offsets = {}
    position = 0
    for name, width in FIELDS:
        offsets[name] = (position, width)
        position += width
    return offsets


def pack(word):
    value = 0
    for name, (position, width) in field_offsets().items():
        field = word.get(name, 0)
        if field < 0 or field >= (1 << width):
            raise ValueError(f"field {name}={field} does not fit {width} bits")
        value |= field << position
    return value


def unpack(value):
    return {name: (value >> position) & ((1 << width) - 1)
            for name, (position, width) in field_offsets().items()}
