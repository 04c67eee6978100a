"""Systematic encoder"""

import numpy as np

from model import code
from model.shift_table import BLOCK_COLS, CIRCULANT, DATA_COLS

PARITY_COLS = BLOCK_COLS - DATA_COLS


def _reduce(parity_matrix):
    """Row-reduce the parity part, keeping the row operations."""
    size = parity_matrix.shape[0]
    work = np.concatenate([parity_matrix, np.eye(size, dtype=np.uint8)], axis=1)
    pivots = []
    row = 0
    for col in range(parity_matrix.shape[1]):
        candidates = np.nonzero(work[row:, col])[0]
        if candidates.size == 0:
            continue
        pick = row + candidates[0]
        if pick != row:
            work[[row, pick]] = work[[pick, row]]
        others = np.nonzero(work[:, col])[0]
        others = others[others != row]
        work[others] ^= work[row]
        pivots.append(col)
        row += 1
        if row == size:
            break
    return work[:, parity_matrix.shape[1]:], pivots


_OPERATIONS, PIVOTS = _reduce(code.matrix(DATA_COLS, BLOCK_COLS - 1))
RANK = len(PIVOTS)
FREE_POSITIONS = sorted(set(range(PARITY_COLS * CIRCULANT)) - set(PIVOTS))


def encode(data):
    """Codeword (64, 128) from data (60, 128); free parity bits are 0."""
    data = np.asarray(data, dtype=np.uint8).reshape(DATA_COLS, CIRCULANT)
    word = np.zeros((BLOCK_COLS, CIRCULANT), dtype=np.uint8)
    word[:DATA_COLS] = data
    target = code.syndrome(word).reshape(-1).astype(np.int64)
    reduced = (_OPERATIONS.astype(np.int64) @ target) % 2
    if reduced[RANK:].any():
        raise ArithmeticError("data word has no parity solution")
    parity = np.zeros(PARITY_COLS * CIRCULANT, dtype=np.uint8)
    parity[PIVOTS] = reduced[:RANK]
    word[DATA_COLS:] = parity.reshape(PARITY_COLS, CIRCULANT)
    if code.syndrome(word).any():
        raise ArithmeticError("encoded word fails the parity check")
    return word


def random_codeword(rng):
    return encode(rng.integers(0, 2, size=(DATA_COLS, CIRCULANT), dtype=np.uint8))
