#!/usr/bin/env python3
# ============================================================================
# mvpp_model.py
# Reference model of the MVPP field relaxation
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Field geometry and formats
# ----------------------------------------------------------------------------

FIELD_COLUMNS = 240
FIELD_ROWS = 135
BAND_ROWS = 4
STRIPE_COLUMNS = 60

DX_BITS = 10
DY_BITS = 8
COST_BITS = 10
CANDIDATE_BITS = DX_BITS + DY_BITS + COST_BITS

LAMBDA_RESET = 16
THRESHOLD_RESET = 128

# SWEEPS reset value by evaluators per tile
SWEEPS_RESETS = {2: 12, 1: 6}
SWEEPS_RESET = SWEEPS_RESETS[2]

# Neighbour n as (row offset, column offset): NW, N, NE, W, E, SW, S, SE
NEIGHBOURS = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))


def row_words(columns=FIELD_COLUMNS):
    return 2 * columns


def field_words(rows=FIELD_ROWS, columns=FIELD_COLUMNS):
    return row_words(columns) * rows


def band_count(rows=FIELD_ROWS):
    return (rows + BAND_ROWS - 1) // BAND_ROWS


def band_span(band, rows=FIELD_ROWS):
    first = band * BAND_ROWS
    return first, min(BAND_ROWS, rows - first)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Config:
    lambda_: int = LAMBDA_RESET
    threshold: int = THRESHOLD_RESET
    sweeps: int = SWEEPS_RESET

    def sweep_count(self):
        # A SWEEPS value of 0 still runs one sweep
        return max(1, self.sweeps)

    def __str__(self):
        return f"lambda {self.lambda_}, threshold {self.threshold}, sweeps {self.sweeps}"


# ----------------------------------------------------------------------------
# Candidate field
# ----------------------------------------------------------------------------

@dataclass
class Field:
    dx: np.ndarray       # (rows, columns, 4) signed quarter-pel
    dy: np.ndarray       # (rows, columns, 4) signed quarter-pel
    cost: np.ndarray     # (rows, columns, 4) unsigned
    weight: np.ndarray   # (rows, columns, 8) unsigned, neighbour order

    @property
    def rows(self):
        return self.dx.shape[0]

    @property
    def columns(self):
        return self.dx.shape[1]

    @classmethod
    def empty(cls, rows=FIELD_ROWS, columns=FIELD_COLUMNS):
        zeros = lambda depth: np.zeros((rows, columns, depth), dtype=np.int64)
        return cls(zeros(4), zeros(4), zeros(4), zeros(8))


def pack_candidate(dx, dy, cost):
    return ((int(dx) & 0x3FF)
            | (int(dy) & 0xFF) << DX_BITS
            | (int(cost) & 0x3FF) << (DX_BITS + DY_BITS))


def unpack_candidate(value):
    return (to_signed(value, DX_BITS),
            to_signed(value >> DX_BITS, DY_BITS),
            (value >> (DX_BITS + DY_BITS)) & 0x3FF)


def pack_word(even, odd, weights):
    word = pack_candidate(*even) | pack_candidate(*odd) << CANDIDATE_BITS
    for n, weight in enumerate(weights):
        word |= (int(weight) & 3) << (2 * CANDIDATE_BITS + 2 * n)
    return word


def unpack_word(word):
    even = unpack_candidate(word & ((1 << CANDIDATE_BITS) - 1))
    odd = unpack_candidate(word >> CANDIDATE_BITS)
    weights = [(word >> (2 * CANDIDATE_BITS + 2 * n)) & 3 for n in range(4)]
    return even, odd, weights


def field_to_words(candidates):
    """Candidate stream words of a field in raster order, two a block."""
    def candidate_bits(slot):
        return ((candidates.dx[:, :, slot].astype(np.uint64) & np.uint64(0x3FF))
                | (candidates.dy[:, :, slot].astype(np.uint64) & np.uint64(0xFF)) << np.uint64(DX_BITS)
                | (candidates.cost[:, :, slot].astype(np.uint64) & np.uint64(0x3FF))
                << np.uint64(DX_BITS + DY_BITS))

    words = np.zeros((candidates.rows, candidates.columns, 2), dtype=np.uint64)
    for w in range(2):
        words[:, :, w] = candidate_bits(2 * w) | candidate_bits(2 * w + 1) << np.uint64(CANDIDATE_BITS)
        for n in range(4):
            weight = candidates.weight[:, :, 4 * w + n].astype(np.uint64) & np.uint64(3)
            words[:, :, w] |= weight << np.uint64(2 * CANDIDATE_BITS + 2 * n)
    return [int(word) for word in words.reshape(-1)]


def field_from_words(words, columns=FIELD_COLUMNS, rows=None):
    """Inverse of field_to_words; rows defaults to the complete rows present."""
    if rows is None:
        rows = len(words) // row_words(columns)
    packed = np.array(words[:rows * row_words(columns)], dtype=np.uint64).reshape(rows, columns, 2)
    candidates = Field.empty(rows, columns)

    def signed(value, bits):
        value = value.astype(np.int64)
        return value - ((value >> (bits - 1)) << bits)

    for w in range(2):
        for half in range(2):
            bits = (packed[:, :, w] >> np.uint64(half * CANDIDATE_BITS)) & np.uint64((1 << CANDIDATE_BITS) - 1)
            slot = 2 * w + half
            candidates.dx[:, :, slot] = signed(bits & np.uint64(0x3FF), DX_BITS)
            candidates.dy[:, :, slot] = signed((bits >> np.uint64(DX_BITS)) & np.uint64(0xFF), DY_BITS)
            candidates.cost[:, :, slot] = (bits >> np.uint64(DX_BITS + DY_BITS)).astype(np.int64)
        for n in range(4):
            shift = np.uint64(2 * CANDIDATE_BITS + 2 * n)
            candidates.weight[:, :, 4 * w + n] = ((packed[:, :, w] >> shift) & np.uint64(3)).astype(np.int64)
    return candidates


# ----------------------------------------------------------------------------
# Relaxation
# ----------------------------------------------------------------------------

@dataclass
class Vectors:
    dx: np.ndarray       # (rows, columns)
    dy: np.ndarray
    index: np.ndarray


def scores(dx, dy, cost, weight, previous, boundary, config):
    """Scores of every candidate of a band, (rows, columns, 4).

    dx, dy, cost are (rows, columns, 4) and weight (rows, columns, 8) for the
    band's rows. previous holds the (dx, dy) vectors of the band from the last
    sweep. boundary is the (dx, dy) row above the band, or None where that row
    is missing. The row below the band is always missing.
    """
    rows, columns = dx.shape[:2]
    padded_dx = np.zeros((rows + 2, columns + 2), dtype=np.int64)
    padded_dy = np.zeros_like(padded_dx)
    present = np.zeros((rows + 2, columns + 2), dtype=bool)
    padded_dx[1:rows + 1, 1:columns + 1] = previous[0]
    padded_dy[1:rows + 1, 1:columns + 1] = previous[1]
    present[1:rows + 1, 1:columns + 1] = True
    if boundary is not None:
        padded_dx[0, 1:columns + 1] = boundary[0]
        padded_dy[0, 1:columns + 1] = boundary[1]
        present[0, 1:columns + 1] = True

    weighted_sum = np.zeros((rows, columns, 4), dtype=np.int64)
    for n, (row_offset, column_offset) in enumerate(NEIGHBOURS):
        rows_slice = slice(1 + row_offset, 1 + row_offset + rows)
        columns_slice = slice(1 + column_offset, 1 + column_offset + columns)
        neighbour_dx = padded_dx[rows_slice, columns_slice][:, :, None]
        neighbour_dy = padded_dy[rows_slice, columns_slice][:, :, None]
        distance = np.abs(dx - neighbour_dx) + np.abs(dy - neighbour_dy)
        clamped = np.minimum(distance, config.threshold)
        mask = present[rows_slice, columns_slice][:, :, None]
        weighted_sum += np.where(mask, weight[:, :, n:n + 1] * clamped, 0)

    return cost + ((config.lambda_ * weighted_sum) >> 4)


def sweep(dx, dy, cost, weight, previous, boundary, config):
    """One Jacobi sweep of a band: every block takes its lowest-scoring candidate."""
    score = scores(dx, dy, cost, weight, previous, boundary, config)
    # argmin returns the first minimum, so ties go to the lower index
    index = np.argmin(score, axis=2)
    chosen_dx = np.take_along_axis(dx, index[:, :, None], axis=2)[:, :, 0]
    chosen_dy = np.take_along_axis(dy, index[:, :, None], axis=2)[:, :, 0]
    return Vectors(chosen_dx, chosen_dy, index)


def relax_band(candidates, band, boundary, config):
    first, count = band_span(band, candidates.rows)
    rows = slice(first, first + count)
    dx = candidates.dx[rows]
    dy = candidates.dy[rows]
    cost = candidates.cost[rows]
    weight = candidates.weight[rows]

    previous = (dx[:, :, 0], dy[:, :, 0])
    for _ in range(config.sweep_count()):
        result = sweep(dx, dy, cost, weight, previous, boundary, config)
        previous = (result.dx, result.dy)
    return result


def relax_field(candidates, config, bands=None):
    """Relax the first `bands` bands of a field (all by default)."""
    if bands is None:
        bands = band_count(candidates.rows)
    results = []
    boundary = None
    for band in range(bands):
        result = relax_band(candidates, band, boundary, config)
        results.append(result)
        if result.dx.shape[0] == BAND_ROWS:
            boundary = (result.dx[BAND_ROWS - 1], result.dy[BAND_ROWS - 1])
    if not results:
        empty = np.zeros((0, candidates.columns), dtype=np.int64)
        return Vectors(empty, empty, empty)
    return Vectors(np.concatenate([r.dx for r in results]),
                   np.concatenate([r.dy for r in results]),
                   np.concatenate([r.index for r in results]))


# ----------------------------------------------------------------------------
# Vector stream
# ----------------------------------------------------------------------------

def vector_word(dx, dy, index):
    return (int(dx) & 0x3FF) | (int(dy) & 0xFF) << 10 | (int(index) & 3) << 18


def vector_stream(vectors):
    """Output words of relaxed rows as (tdata, tuser, tlast), raster order."""
    rows, columns = vectors.dx.shape
    words = []
    for r in range(rows):
        for c in range(columns):
            words.append((vector_word(vectors.dx[r, c], vectors.dy[r, c], vectors.index[r, c]),
                          int(r == 0 and c == 0), int(c == columns - 1)))
    return words


# ----------------------------------------------------------------------------
# Candidate stream framing
# ----------------------------------------------------------------------------

@dataclass
class LoadedField:
    config: Config
    words: list = field(default_factory=list)
    cut: bool = False

    def complete_bands(self, rows=FIELD_ROWS, columns=FIELD_COLUMNS):
        complete = 0
        for band in range(band_count(rows)):
            first, count = band_span(band, rows)
            if len(self.words) >= (first + count) * row_words(columns):
                complete = band + 1
        return complete


class Loader:
    """Framing of the candidate stream, one accepted word at a time."""

    DISCARD = "discard"
    LOADING = "loading"
    COMPLETE = "complete"

    def __init__(self, rows=FIELD_ROWS, columns=FIELD_COLUMNS):
        self.rows = rows
        self.columns = columns
        self.fields = []
        self.reset()

    def reset(self):
        """Core reset: the field in progress is abandoned."""
        if self.fields and self.state == self.LOADING:
            self.fields[-1].cut = True
        self.state = self.DISCARD
        self.count = 0
        self.framing_error = False
        self.current = None

    def accept(self, data, tuser, tlast, config):
        """Take one accepted word. Returns False where the word is discarded."""
        if tuser:
            if self.state == self.LOADING:
                # Early tuser: the partly loaded band is dropped
                self.current.cut = True
                self.framing_error = True
            self.current = LoadedField(config)
            self.fields.append(self.current)
            self.state = self.LOADING
            self.count = 0
        elif self.state == self.DISCARD:
            return False
        elif self.state == self.COMPLETE:
            self.framing_error = True
            self.state = self.DISCARD
            return False

        # A tlast mismatch is flagged only, and the count goes on
        if bool(tlast) != (self.count % row_words(self.columns) == row_words(self.columns) - 1):
            self.framing_error = True
        self.current.words.append(int(data))
        self.count += 1
        if self.count == field_words(self.rows, self.columns):
            self.state = self.COMPLETE
        return True


def expected_output(loaded, rows=FIELD_ROWS, columns=FIELD_COLUMNS):
    """Vector stream words of one loaded field: its complete bands only."""
    bands = loaded.complete_bands(rows, columns)
    if bands == 0:
        return []
    last_row = sum(band_span(b, rows)[1] for b in range(bands))
    candidates = field_from_words(loaded.words[:last_row * row_words(columns)], columns, last_row)
    vectors = relax_field(candidates, loaded.config, bands)
    return vector_stream(vectors)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as lines:
        for line in lines:
            line = line.split("//")[0].strip()
            if line:
                values.extend(int(token.replace("_", ""), 16) for token in line.split())
    return values


def run_stream(path, output):
    """Stream file lines: 'config L T S', 'reset', or 'TUSER TLAST DATA' in hex."""
    loader = Loader()
    config = Config()
    emitted = 0
    with open(path) as lines:
        for line in lines:
            tokens = line.split("//")[0].split()
            if not tokens:
                continue
            if tokens[0] == "config":
                config = Config(*(int(t, 0) for t in tokens[1:4]))
            elif tokens[0] == "reset":
                loader.reset()
            else:
                loader.accept(int(tokens[2], 16), int(tokens[0], 16), int(tokens[1], 16), config)
    for loaded in loader.fields:
        for data, tuser, tlast in expected_output(loaded):
            output.write(f"{tuser} {tlast} {data:05x}\n")
            emitted += 1
    print(f"{len(loader.fields)} fields, {emitted} vector words, framing error "
          f"{int(loader.framing_error)}", file=sys.stderr)


def run_relax(arguments, output):
    words = read_hex(arguments.field)
    candidates = field_from_words(words)
    config = Config(arguments.lambda_, arguments.threshold, arguments.sweeps)
    bands = arguments.bands if arguments.bands is not None else band_count(candidates.rows)
    for data, tuser, tlast in vector_stream(relax_field(candidates, config, bands)):
        output.write(f"{tuser} {tlast} {data:05x}\n")


def main():
    parser = argparse.ArgumentParser(description="MVPP reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    relax = commands.add_parser("relax", help="relax a field of candidate words (hex, one a line)")
    relax.add_argument("field")
    relax.add_argument("--lambda", dest="lambda_", type=int, default=LAMBDA_RESET)
    relax.add_argument("--threshold", type=int, default=THRESHOLD_RESET)
    relax.add_argument("--sweeps", type=int, default=SWEEPS_RESET)
    relax.add_argument("--bands", type=int)
    relax.add_argument("-o", "--output")

    stream = commands.add_parser("stream", help="frame and relax an accepted candidate stream")
    stream.add_argument("stream")
    stream.add_argument("-o", "--output")

    arguments = parser.parse_args()
    output = open(arguments.output, "w") if arguments.output else sys.stdout
    with output:
        if arguments.command == "relax":
            run_relax(arguments, output)
        else:
            run_stream(arguments.stream, output)


if __name__ == "__main__":
    main()
