"""Shift table draw"""

import numpy as np

BLOCK_ROWS = 4
BLOCK_COLS = 64
CIRCULANT = 128
DATA_COLS = 60
SEED = 20261223


def four_cycles(table):
    """Return every (r1, r2, c1, c2) that closes a 4-cycle in the table."""
    table = np.asarray(table, dtype=np.int64)
    rows, cols = table.shape
    cycles = []
    for r1 in range(rows):
        for r2 in range(r1 + 1, rows):
            diff = (table[r1] - table[r2]) % CIRCULANT
            for c1 in range(cols):
                for c2 in range(c1 + 1, cols):
                    if diff[c1] == diff[c2]:
                        cycles.append((r1, r2, c1, c2))
    return cycles


def gf2_rank(rows):
    """Rank over GF(2) of a list of rows held as Python integers."""
    pivots = {}
    rank = 0
    for row in rows:
        while row:
            top = row.bit_length() - 1
            if top in pivots:
                row ^= pivots[top]
            else:
                pivots[top] = row
                rank += 1
                break
    return rank


def check_rows(table, first_col=0, last_col=BLOCK_COLS - 1):
    """Rows of H restricted to block columns first_col..last_col, as integers."""
    rows = []
    for r in range(BLOCK_ROWS):
        for check in range(CIRCULANT):
            value = 0
            for c in range(first_col, last_col + 1):
                bit = (check - int(table[r][c])) % CIRCULANT
                value |= 1 << ((c - first_col) * CIRCULANT + bit)
            rows.append(value)
    return rows


def ranks(table):
    """GF(2) rank of the whole H and of its parity part."""
    whole = gf2_rank(check_rows(table))
    parity = gf2_rank(check_rows(table, DATA_COLS, BLOCK_COLS - 1))
    return whole, parity


def draw_once(rng):
    """Draw columns one by one, keeping every row-pair difference unique."""
    table = np.zeros((BLOCK_ROWS, BLOCK_COLS), dtype=np.int64)
    pairs = [(r1, r2) for r1 in range(BLOCK_ROWS) for r2 in range(r1 + 1, BLOCK_ROWS)]
    used = {pair: set() for pair in pairs}
    for c in range(BLOCK_COLS):
        for _ in range(10000):
            column = rng.integers(0, CIRCULANT, size=BLOCK_ROWS)
            diffs = {pair: int(column[pair[0]] - column[pair[1]]) % CIRCULANT for pair in pairs}
            if all(diffs[pair] not in used[pair] for pair in pairs):
                break
        else:
            return None
        table[:, c] = column
        for pair in pairs:
            used[pair].add(diffs[pair])
    return table


def draw(seed=SEED, verbose=False):
    """Draw tables from one seeded stream until girth and rank both hold."""
    rng = np.random.default_rng(seed)
    attempt = 0
    while True:
        attempt += 1
        table = draw_once(rng)
        if table is None or four_cycles(table):
            continue
        whole, parity = ranks(table)
        if verbose:
            print(f"shift table draw {attempt}: rank of H {whole}, rank of parity part {parity}")
        if whole == parity:
            return table


_TABLE = None


def table():
    """The project's shift table, drawn once per process."""
    global _TABLE
    if _TABLE is None:
        _TABLE = draw()
    return _TABLE


if __name__ == "__main__":
    result = draw(verbose=True)
    print("4-cycles:", len(four_cycles(result)))
    for r in range(BLOCK_ROWS):
        print(" ".join(f"{int(v):3d}" for v in result[r]))
