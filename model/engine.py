"""Slot-accurate engine decoder"""

from dataclasses import dataclass

import numpy as np

from model import code
from model.config import Config
from model.shift_table import BLOCK_COLS, CIRCULANT

# A column reads the syndrome in C1, and an update lands in C3, so the flips
# of the two columns just ahead of it are still in the pipeline.
PIPELINE_GAP = 3

# Columns 0 and 1 of these iterations are scored but never flip.
NO_FLIP_ITERATIONS = (1, 2, 4)
NO_FLIP_COLUMNS = 2


@dataclass
class Result:
    x: np.ndarray
    iterations: int
    decoded: bool
    flips: int

    def status(self, framing_error=False):
        return (int(framing_error) << 5) | (int(self.decoded) << 4) | self.iterations


def decode(hard, flag, config=None, trace=None, gap=None, no_flip=None):
    """Decode one codeword as the engine does, slot by slot.

    trace, when given, is a list that receives (iteration, column, flip
    vector) for every scored column, cancelled ones included. gap and no_flip
    replace PIPELINE_GAP and NO_FLIP_ITERATIONS, to find codewords whose
    result depends on them.
    """
    config = config or Config()
    gap = PIPELINE_GAP if gap is None else gap
    no_flip = NO_FLIP_ITERATIONS if no_flip is None else no_flip
    y = np.asarray(hard, dtype=np.uint8).reshape(BLOCK_COLS, CIRCULANT)
    f = np.asarray(flag, dtype=np.uint8).reshape(BLOCK_COLS, CIRCULANT)
    x = y.copy()

    # Load
    syndrome = code.syndrome(y)
    if not syndrome.any():
        return Result(x, 0, True, 0)

    limit = config.effective_limit()
    weight = np.array([config.w0, config.w1], dtype=np.int16)[f]
    thresholds = config.thresholds
    pending = {}
    flips = 0
    last = BLOCK_COLS * limit

    for position in range(last + gap):
        # Apply the update that lands before this slot reads
        landed = position - gap
        if landed >= 0:
            c = landed % BLOCK_COLS
            flip = pending.pop(landed)
            code.add_column(syndrome, c, flip)
            x[c] ^= flip
            flips += int(flip.sum())
            if c == BLOCK_COLS - 1:
                iteration = landed // BLOCK_COLS + 1
                zero = not syndrome.any()
                if zero or iteration == limit:
                    return Result(x, iteration, zero, flips)

        if position >= last:
            continue

        # Score the column in this slot
        c = position % BLOCK_COLS
        iteration = position // BLOCK_COLS + 1
        unsatisfied = code.column_checks(syndrome, c).sum(axis=0, dtype=np.int16)
        channel = np.where(x[c] != y[c], weight[c], -weight[c])
        score = 2 * unsatisfied + channel
        flip = (score >= thresholds[iteration - 1]).astype(np.uint8)
        if iteration in no_flip and c < NO_FLIP_COLUMNS:
            flip[:] = 0
        pending[position] = flip
        if trace is not None:
            trace.append((iteration, c, flip.copy()))

    raise AssertionError("decode passed the iteration limit")
