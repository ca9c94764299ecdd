"""Base matrix of the rate-1/3 quasi-cyclic code: 32 layers by 48 block columns of 32-bit circulants.

Running this file prints the table. The search is deterministic: seeds are tried from 0 and the first that
gives a matrix without four-cycles is kept (seed 0 succeeds).
"""

import random

ROWS = 32
COLUMNS = 48
INFO_COLUMNS = 16
Z = 32


def _free_of_four_cycles(shifts, row, column):
    for other in range(ROWS):
        if other == row or shifts[other][column] < 0:
            continue
        for second in range(COLUMNS):
            if second == column or shifts[row][second] < 0 or shifts[other][second] < 0:
                continue
            loop = shifts[row][column] - shifts[row][second] - shifts[other][column] + shifts[other][second]
            if loop % Z == 0:
                return False
    return True


def _build(seed):
    rng = random.Random(seed)
    info_degree = [4] + [3] * (ROWS - 1)
    column_degree = [0] * INFO_COLUMNS
    shifts = [[-1] * COLUMNS for _ in range(ROWS)]

    # staircase parity, identity circulants
    for row in range(ROWS):
        shifts[row][INFO_COLUMNS + row] = 0
        if row > 0:
            shifts[row][INFO_COLUMNS + row - 1] = 0

    # information columns, balanced degrees
    for row in range(ROWS):
        order = sorted(range(INFO_COLUMNS), key=lambda c: (column_degree[c], rng.random()))
        for column in order[:info_degree[row]]:
            column_degree[column] += 1
            shifts[row][column] = -2

    # shifts, first value without a four-cycle
    for row in range(ROWS):
        for column in range(INFO_COLUMNS):
            if shifts[row][column] != -2:
                continue
            options = list(range(Z))
            rng.shuffle(options)
            for value in options:
                shifts[row][column] = value
                if _free_of_four_cycles(shifts, row, column):
                    break
            else:
                return None
    return shifts


def base_matrix():
    """Shift table, shifts[row][column], with -1 where the block is zero."""
    seed = 0
    while True:
        shifts = _build(seed)
        if shifts is not None:
            return shifts
        seed += 1


def nonzero_blocks():
    """Nonzero blocks in row-major order, as (row, column, shift); edge word e is entry e."""
    shifts = base_matrix()
    return [(row, column, shifts[row][column])
            for row in range(ROWS) for column in range(COLUMNS) if shifts[row][column] >= 0]


if __name__ == "__main__":
    for line in base_matrix():
        print(" ".join("%2d" % value if value >= 0 else " -" for value in line))
