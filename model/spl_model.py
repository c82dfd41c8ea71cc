#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spl_model.py: reference model of the splitter lanes
# ----------------------------------------------------------------------------

import sys
from dataclasses import dataclass, field
from pathlib import Path

COORDINATE_SPAN = 1 << 24
STORE_ENTRIES   = 256
WEIGHT_SHIFT    = 5
LANES           = 4

SHAPE_RECTANGLE = 0
TRIANGLE_SHAPES = range(1, 5)
RESERVED_SHAPES = range(5, 8)

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

PASS_BASE   = 0x100
PASS_STRIDE = 0x40

REGISTER_GRID         = 0x00
REGISTER_SF_OFFSET_X  = 0x04
REGISTER_SF_OFFSET_Y  = 0x08
REGISTER_FIELD_OFFSET = 0x0C
REGISTER_WEIGHTS      = 0x10
REGISTER_MIN_WIDTH    = 0x14

REGISTER_RESET = {
    REGISTER_GRID:         0x0000100C,
    REGISTER_SF_OFFSET_X:  0x00000000,
    REGISTER_SF_OFFSET_Y:  0x00000000,
    REGISTER_FIELD_OFFSET: 0x00000000,
    REGISTER_WEIGHTS:      0x00202020,
    REGISTER_MIN_WIDTH:    0x00000000,
}

REGISTER_MASK = {
    REGISTER_GRID:         0x00001F1F,
    REGISTER_SF_OFFSET_X:  0x00FFFFFF,
    REGISTER_SF_OFFSET_Y:  0x00FFFFFF,
    REGISTER_FIELD_OFFSET: 0x0FFF0FFF,
    REGISTER_WEIGHTS:      0x00FFFFFF,
    REGISTER_MIN_WIDTH:    0x0000FFFF,
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------


def pack_fields(fields):
    word = 0
    position = 0
    for value, width in fields:
        value = int(value)
        if not 0 <= value < 1 << width:
            raise ValueError(f"value {value} does not fit {width} bits")
        word |= value << position
        position += width
    return word


def unpack_fields(word, widths):
    values = []
    for width in widths:
        values.append(word & ((1 << width) - 1))
        word >>= width
    return values


SHOT_WIDTHS = (24, 24, 16, 16, 12, 3, 1)


@dataclass(frozen=True, slots=True)
class Shot:
    x: int
    y: int
    width: int
    height: int
    dose: int
    shape: int = SHAPE_RECTANGLE
    last: bool = False

    def pack(self):
        values = (self.x, self.y, self.width, self.height, self.dose,
                  self.shape, self.last)
        return pack_fields(zip(values, SHOT_WIDTHS))

    @classmethod
    def unpack(cls, word):
        x, y, width, height, dose, shape, last = unpack_fields(word, SHOT_WIDTHS)
        return cls(x, y, width, height, dose, shape, bool(last))


PIECE_WIDTHS = (24, 24, 16, 16, 15, 3, 1, 1, 1, 1, 1, 1)


@dataclass(frozen=True, slots=True)
class Piece:
    x: int
    y: int
    width: int
    height: int
    weighted_dose: int
    shape: int
    field_edge: bool
    subfield_edge: bool
    crossed: bool
    input_error: bool
    merged: bool
    released: bool

    def pack(self):
        values = (self.x, self.y, self.width, self.height, self.weighted_dose,
                  self.shape, self.field_edge, self.subfield_edge, self.crossed,
                  self.input_error, self.merged, self.released)
        return pack_fields(zip(values, PIECE_WIDTHS))


# A cut piece before the store, and the content of a held entry. Both carry
# the raw dose code.
@dataclass(frozen=True, slots=True)
class RawPiece:
    x: int
    y: int
    width: int
    height: int
    dose: int
    shape: int = SHAPE_RECTANGLE
    field_edge: bool = False
    subfield_edge: bool = False
    crossed: bool = False
    input_error: bool = False
    merged: bool = False

    def pack_entry(self):
        values = ((self.x, 24), (self.y, 24), (self.width, 16),
                  (self.height, 16), (self.dose, 12), (self.subfield_edge, 1),
                  (self.field_edge, 1), (self.merged, 1), (0, 1))
        return pack_fields(values)


# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------


@dataclass(frozen=True, slots=True)
class Axis:
    shift: int
    field_shift: int
    offset: int
    field_offset: int

    @property
    def pitch(self):
        return 1 << self.shift

    def position_in_subfield(self, position):
        return (position - self.offset) % self.pitch

    # Column number for x, row number for y
    def subfield(self, position):
        return ((position - self.offset) % COORDINATE_SPAN) >> self.shift

    def on_boundary(self, position):
        return self.position_in_subfield(position) == 0

    def on_field_boundary(self, position):
        subfields_per_field = 1 << (self.field_shift - self.shift)
        left_column = self.subfield(position) - self.field_offset
        return self.on_boundary(position) and left_column % subfields_per_field == 0

    def cut_point(self, start, extent):
        inside = self.position_in_subfield(start)
        if inside + extent > self.pitch:
            return start + self.pitch - inside
        return None


@dataclass(frozen=True, slots=True)
class PassConfig:
    sf_shift: int = 12
    field_shift: int = 16
    sf_offset_x: int = 0
    sf_offset_y: int = 0
    field_offset_x: int = 0
    field_offset_y: int = 0
    weight_interior: int = 32
    weight_subfield: int = 32
    weight_field: int = 32
    min_width: int = 0
    x_axis: Axis = field(init=False, repr=False, compare=False)
    y_axis: Axis = field(init=False, repr=False, compare=False)

    def __post_init__(self):
        if not grid_in_range(self.sf_shift, self.field_shift):
            raise ValueError(f"grid out of range: s={self.sf_shift} f={self.field_shift}")
        for name in ("sf_offset_x", "sf_offset_y"):
            if not 0 <= getattr(self, name) < COORDINATE_SPAN:
                raise ValueError(f"{name} out of range")
        for name in ("field_offset_x", "field_offset_y"):
            if not 0 <= getattr(self, name) < 4096:
                raise ValueError(f"{name} out of range")
        for name in ("weight_interior", "weight_subfield", "weight_field"):
            if not 0 <= getattr(self, name) < 256:
                raise ValueError(f"{name} out of range")
        if not 0 <= self.min_width < 1 << 16:
            raise ValueError("min_width out of range")

        # The subfield offsets are reduced modulo the pitch before any use, so
        # column numbers and field boundaries ignore their upper bits.
        pitch = 1 << self.sf_shift
        x_axis = Axis(self.sf_shift, self.field_shift, self.sf_offset_x % pitch, self.field_offset_x)
        y_axis = Axis(self.sf_shift, self.field_shift, self.sf_offset_y % pitch, self.field_offset_y)
        object.__setattr__(self, "x_axis", x_axis)
        object.__setattr__(self, "y_axis", y_axis)

    def registers(self):
        return {
            REGISTER_GRID:         self.sf_shift | self.field_shift << 8,
            REGISTER_SF_OFFSET_X:  self.sf_offset_x,
            REGISTER_SF_OFFSET_Y:  self.sf_offset_y,
            REGISTER_FIELD_OFFSET: self.field_offset_x | self.field_offset_y << 16,
            REGISTER_WEIGHTS:      (self.weight_interior
                                    | self.weight_subfield << 8
                                    | self.weight_field << 16),
            REGISTER_MIN_WIDTH:    self.min_width,
        }

    @classmethod
    def from_registers(cls, registers):
        grid = registers[REGISTER_GRID]
        field_offset = registers[REGISTER_FIELD_OFFSET]
        weights = registers[REGISTER_WEIGHTS]
        return cls(
            sf_shift=grid & 0x1F,
            field_shift=grid >> 8 & 0x1F,
            sf_offset_x=registers[REGISTER_SF_OFFSET_X],
            sf_offset_y=registers[REGISTER_SF_OFFSET_Y],
            field_offset_x=field_offset & 0xFFF,
            field_offset_y=field_offset >> 16 & 0xFFF,
            weight_interior=weights & 0xFF,
            weight_subfield=weights >> 8 & 0xFF,
            weight_field=weights >> 16 & 0xFF,
            min_width=registers[REGISTER_MIN_WIDTH],
        )


def grid_in_range(sf_shift, field_shift):
    return 4 <= sf_shift <= 15 and sf_shift + 1 <= field_shift <= 23


def pass_address(pass_number, register):
    return PASS_BASE + PASS_STRIDE * pass_number + register


def config_writes(configs):
    writes = []
    for pass_number, config in enumerate(configs):
        for register, value in config.registers().items():
            writes.append((pass_address(pass_number, register), value))
    return writes


# Writes with every strobe set. A GRID value out of range ends with SLVERR
# and is dropped, as are writes to addresses that hold no pass register.
def configs_from_writes(writes, lanes=LANES):
    registers = [dict(REGISTER_RESET) for _ in range(lanes)]
    for address, data in writes:
        pass_number, register = divmod((address & ~3) - PASS_BASE, PASS_STRIDE)
        if not 0 <= pass_number < lanes or register not in REGISTER_MASK:
            continue
        value = data & REGISTER_MASK[register]
        if register == REGISTER_GRID and not grid_in_range(value & 0x1F, value >> 8 & 0x1F):
            continue
        registers[pass_number][register] = value
    return [PassConfig.from_registers(values) for values in registers]


# ----------------------------------------------------------------------------
# Cutting
# ----------------------------------------------------------------------------


def check_shot(shot):
    if shot.width < 1 or shot.height < 1:
        raise ValueError(f"shot without extent: {shot}")
    if shot.x + shot.width > COORDINATE_SPAN or shot.y + shot.height > COORDINATE_SPAN:
        raise ValueError(f"shot reaches past 2^24: {shot}")


def is_input_error(shot, config):
    pitch = 1 << config.sf_shift
    return shot.width >= pitch or shot.height >= pitch or shot.shape in RESERVED_SHAPES


def edge_flags(config, x_edges, y_edges):
    x_axis = config.x_axis
    y_axis = config.y_axis
    subfield_edge = (any(x_axis.on_boundary(edge) for edge in x_edges)
                     or any(y_axis.on_boundary(edge) for edge in y_edges))
    field_edge = (any(x_axis.on_field_boundary(edge) for edge in x_edges)
                  or any(y_axis.on_field_boundary(edge) for edge in y_edges))
    return field_edge, subfield_edge


def split_span(start, extent, cut):
    if cut is None:
        return [(start, extent)]
    return [(start, cut - start), (cut, start + extent - cut)]


def cut_shot(shot, config):
    check_shot(shot)

    # Input error, sent whole with both flags clear
    if is_input_error(shot, config):
        return [RawPiece(shot.x, shot.y, shot.width, shot.height, shot.dose,
                         shot.shape, input_error=True)]

    x_cut = config.x_axis.cut_point(shot.x, shot.width)
    y_cut = config.y_axis.cut_point(shot.y, shot.height)
    x_edges = [shot.x, shot.x + shot.width]
    y_edges = [shot.y, shot.y + shot.height]

    # Crossed triangle, sent whole
    if shot.shape in TRIANGLE_SHAPES and (x_cut is not None or y_cut is not None):
        crossed_x = [cut for cut in [x_cut] if cut is not None]
        crossed_y = [cut for cut in [y_cut] if cut is not None]
        field_edge, subfield_edge = edge_flags(config, x_edges + crossed_x,
                                               y_edges + crossed_y)
        return [RawPiece(shot.x, shot.y, shot.width, shot.height, shot.dose,
                         shot.shape, field_edge, subfield_edge, crossed=True)]

    # Bottom left, bottom right, top left, top right
    pieces = []
    for y, height in split_span(shot.y, shot.height, y_cut):
        for x, width in split_span(shot.x, shot.width, x_cut):
            field_edge, subfield_edge = edge_flags(config, [x, x + width], [y, y + height])
            pieces.append(RawPiece(x, y, width, height, shot.dose, shot.shape,
                                   field_edge, subfield_edge))
    return pieces


# ----------------------------------------------------------------------------
# Weighting
# ----------------------------------------------------------------------------


def edge_weight(config, piece):
    if piece.field_edge:
        return config.weight_field
    if piece.subfield_edge:
        return config.weight_subfield
    return config.weight_interior


def weighted_dose(dose, weight):
    return (dose * weight) >> WEIGHT_SHIFT


def piece_record(config, piece, released=False):
    if piece.width >= 1 << 16:
        raise ValueError(f"merged width {piece.width} does not fit the piece record")
    return Piece(piece.x, piece.y, piece.width, piece.height,
                 weighted_dose(piece.dose, edge_weight(config, piece)),
                 piece.shape, piece.field_edge, piece.subfield_edge,
                 piece.crossed, piece.input_error, piece.merged, released)


# ----------------------------------------------------------------------------
# Held-piece store
# ----------------------------------------------------------------------------


def store_index(config, x, y):
    column_bit = config.x_axis.subfield(x) & 1
    folded = (y & 0x7F) ^ (y >> 7 & 0x7F) ^ (y >> 14 & 0x7F) ^ (y >> 21 & 0x7)
    return column_bit << 7 | folded


def abuts(entry, piece):
    return piece.x == entry.x + entry.width or entry.x == piece.x + piece.width


def matches(entry, piece):
    return (entry.y == piece.y
            and entry.height == piece.height
            and entry.dose == piece.dose
            and abuts(entry, piece))


def merge_pieces(entry, piece):
    return RawPiece(min(entry.x, piece.x), entry.y, entry.width + piece.width,
                    entry.height, entry.dose,
                    field_edge=entry.field_edge or piece.field_edge,
                    subfield_edge=entry.subfield_edge or piece.subfield_edge,
                    merged=True)


HALF_MASK = ((1 << 128) - 1, ((1 << 128) - 1) << 128)
ALL_MASK = (1 << STORE_ENTRIES) - 1


@dataclass(frozen=True, slots=True)
class StoreState:
    valid: int
    closed: int

    def holds(self, index):
        return bool(self.valid >> index & 1)

    def is_closed(self, index):
        return bool(self.closed >> index & 1)

    # Closed entries that still hold a piece wait for a flush token
    @property
    def pending(self):
        return [index for index in range(STORE_ENTRIES) if self.closed >> index & 1]


@dataclass(slots=True)
class Counters:
    pieces: int = 0
    merges: int = 0
    releases: int = 0
    crossed: int = 0
    errors: int = 0

    def words(self):
        return [self.pieces, self.merges, self.releases, self.crossed, self.errors]


class Lane:
    def __init__(self, config):
        self.config = config
        self.entries = [None] * STORE_ENTRIES
        self.valid = 0
        self.closed = 0
        self.context = None
        self.counters = Counters()
        self.sent = []
        self.ordered_sent = 0
        self.issued = []
        self.states = []
        self.reads = 0
        self.writes = 0

    # ------------------------------------------------------------------------
    # Shots
    # ------------------------------------------------------------------------

    def take_shot(self, shot):
        pieces = cut_shot(shot, self.config)

        self.open_column(self.config.x_axis.subfield(shot.x))
        for piece in pieces:
            self.issue(piece)

        if shot.last:
            self.close(ALL_MASK)
            self.context = None

        self.issued.append(len(pieces))
        self.states.append(StoreState(self.valid, self.closed))

    def open_column(self, column):
        context = self.context
        self.context = column
        if context is None or column == context:
            return

        # Column numbers wrap, so column 0 follows the top column
        columns = COORDINATE_SPAN >> self.config.sf_shift
        if column == (context + 1) % columns:
            self.close(HALF_MASK[context & 1])
        else:
            self.close(ALL_MASK)

    def close(self, mask):
        self.closed |= self.valid & mask

    # ------------------------------------------------------------------------
    # Store actions
    # ------------------------------------------------------------------------

    def issue(self, piece):
        self.reads += 1
        index = store_index(self.config, piece.x, piece.y)
        entry = self.entries[index]
        is_open = not self.closed >> index & 1

        # Triangle or input error
        if piece.shape != SHAPE_RECTANGLE or piece.input_error:
            self.send(piece)

        # Merge with an open entry
        elif entry is not None and is_open and matches(entry, piece):
            self.merge(index, merge_pieces(entry, piece))

        # Sliver, evicting any held piece
        elif piece.width < self.config.min_width:
            if entry is not None:
                self.release(index)
            self.write(index, piece)

        # Pass the store
        else:
            self.send(piece)

    def merge(self, index, merged):
        self.counters.merges += 1
        if merged.width < self.config.min_width:
            self.write(index, merged)
            return

        # A sent merge clears its entry, counted as a store write
        self.clear(index)
        self.writes += 1
        self.send(merged)

    def write(self, index, piece):
        self.entries[index] = piece
        self.valid |= 1 << index
        self.closed &= ~(1 << index)
        self.writes += 1

    def clear(self, index):
        self.entries[index] = None
        self.valid &= ~(1 << index)
        self.closed &= ~(1 << index)

    def release(self, index):
        entry = self.entries[index]
        self.clear(index)
        self.send(entry, released=True)

    def send(self, piece, released=False):
        self.sent.append(piece_record(self.config, piece, released))
        self.counters.pieces += 1
        self.counters.releases += released
        self.counters.crossed += piece.crossed
        self.counters.errors += piece.input_error
        if not released:
            self.ordered_sent += 1

    # ------------------------------------------------------------------------
    # Flush tokens
    # ------------------------------------------------------------------------

    # One token for the lowest closed entry, as an idle cycle gives
    def flush_one(self):
        if not self.closed:
            return False
        index = (self.closed & -self.closed).bit_length() - 1
        self.release(index)
        return True

    def drain(self):
        while self.flush_one():
            pass


class Splitter:
    def __init__(self, configs):
        self.lanes = [Lane(config) for config in configs]
        self.shot_count = 0
        self.ideal_cycles = []
        self.done = []

    def accept(self, shot):
        self.shot_count += 1
        for lane in self.lanes:
            lane.take_shot(shot)
        self.ideal_cycles.append(max(lane.issued[-1] for lane in self.lanes))
        self.done.append(tuple(lane.ordered_sent for lane in self.lanes))

    def drain(self):
        for lane in self.lanes:
            lane.drain()

    def counter_words(self):
        words = [self.shot_count]
        for lane in self.lanes:
            words += lane.counters.words()
        return words


def run(configs, shots):
    splitter = Splitter(configs)
    for shot in shots:
        splitter.accept(shot)
    splitter.drain()
    return splitter


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if not text:
            continue
        if set(text.upper()) == {"F"}:
            break
        words.append(int(text, 16))
    return words


def load_case(folder):
    folder = Path(folder)
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_words(folder / "config.hex")]
    shots = [Shot.unpack(word & ((1 << 96) - 1)) for word in read_words(folder / "shots.hex")]
    return configs_from_writes(writes), shots


def main(arguments):
    if len(arguments) != 1:
        print("usage: spl_model.py CASE_FOLDER", file=sys.stderr)
        return 2
    configs, shots = load_case(arguments[0])
    splitter = run(configs, shots)
    print(f"shots {splitter.shot_count}  ideal cycles {sum(splitter.ideal_cycles)}")
    print("lane  pieces  merges  releases  crossed  errors  reads  writes")
    for number, lane in enumerate(splitter.lanes):
        counts = lane.counters
        print(f"{number:4}  {counts.pieces:6}  {counts.merges:6}  {counts.releases:8}  "
              f"{counts.crossed:7}  {counts.errors:6}  {lane.reads:5}  {lane.writes:6}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
