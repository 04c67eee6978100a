"""Parity-check matrix"""

import numpy as np

from model import shift_table
from model.shift_table import BLOCK_ROWS, BLOCK_COLS, CIRCULANT

SHIFTS = shift_table.table()

# Check index of every bit: CHECK_INDEX[c, r, i] = (i + s[r][c]) mod 128
CHECK_INDEX = (np.arange(CIRCULANT)[None, None, :] + SHIFTS.T[:, :, None]) % CIRCULANT
ROW_INDEX = np.arange(BLOCK_ROWS)[:, None]


def column_checks(syndrome, c):
    """Syndrome bits seen by each bit of column c, shape (4, 128)."""
    return syndrome[ROW_INDEX, CHECK_INDEX[c]]


def add_column(syndrome, c, bits):
    """XOR the 128 bits of column c into the syndrome in place."""
    syndrome[ROW_INDEX, CHECK_INDEX[c]] ^= bits[None, :]


def syndrome(word):
    """Syndrome of a (64, 128) word, shape (4, 128)."""
    word = np.asarray(word, dtype=np.uint8)
    result = np.zeros((BLOCK_ROWS, CIRCULANT), dtype=np.uint8)
    for c in range(word.shape[0]):
        add_column(result, c, word[c])
    return result


def matrix(first_col=0, last_col=BLOCK_COLS - 1):
    """Dense H for block columns first_col..last_col, rows r * 128 + check."""
    cols = last_col - first_col + 1
    dense = np.zeros((BLOCK_ROWS * CIRCULANT, cols * CIRCULANT), dtype=np.uint8)
    bits = np.arange(CIRCULANT)
    for c in range(first_col, last_col + 1):
        for r in range(BLOCK_ROWS):
            dense[r * CIRCULANT + CHECK_INDEX[c, r], (c - first_col) * CIRCULANT + bits] = 1
    return dense
