"""Rate-1/3 quasi-cyclic code: layers, encoder and parity check."""

import numpy as np

from model.base_matrix import COLUMNS, INFO_COLUMNS, ROWS, Z, base_matrix, nonzero_blocks

BITS = COLUMNS * Z
INFO_BITS = INFO_COLUMNS * Z

SHIFTS = base_matrix()
BLOCKS = nonzero_blocks()

# per layer: edge words, columns and shifts in processing order
LAYER_EDGES = [[e for e, (row, _, _) in enumerate(BLOCKS) if row == layer] for layer in range(ROWS)]
LAYER_COLUMNS = [[BLOCKS[e][1] for e in edges] for edges in LAYER_EDGES]
LAYER_SHIFTS = [[BLOCKS[e][2] for e in edges] for edges in LAYER_EDGES]
DEGREE = 5

LANE = np.arange(Z)


def circulant_gather(vector, shift):
    """Lane m of a block with this shift sees element (m + shift) mod 32."""
    return vector[(LANE + shift) % Z]


def encode(info):
    """Systematic staircase encoder, 512 information bits to 1,536 coded bits."""
    info = np.asarray(info, dtype=np.uint8) & 1
    if info.shape != (INFO_BITS,):
        raise ValueError("encode takes %d information bits" % INFO_BITS)
    codeword = np.zeros(BITS, dtype=np.uint8)
    codeword[:INFO_BITS] = info

    parity = np.zeros(Z, dtype=np.uint8)
    for layer in range(ROWS):
        for column, shift in zip(LAYER_COLUMNS[layer], LAYER_SHIFTS[layer]):
            if column < INFO_COLUMNS:
                parity ^= circulant_gather(info[column * Z:(column + 1) * Z], shift)
        start = (INFO_COLUMNS + layer) * Z
        codeword[start:start + Z] = parity
    return codeword


def syndrome(bits):
    """Check results as a 32-by-32 array, layer by lane; all zero for a codeword."""
    bits = np.asarray(bits, dtype=np.uint8) & 1
    result = np.zeros((ROWS, Z), dtype=np.uint8)
    for layer in range(ROWS):
        for column, shift in zip(LAYER_COLUMNS[layer], LAYER_SHIFTS[layer]):
            result[layer] ^= circulant_gather(bits[column * Z:(column + 1) * Z], shift)
    return result


def is_codeword(bits):
    return not syndrome(bits).any()


def four_cycles(shifts=SHIFTS):
    """Block pairs that close a four-cycle, as (row, other row, column, other column)."""
    found = []
    for row in range(len(shifts)):
        for other in range(row + 1, len(shifts)):
            shared = [c for c in range(COLUMNS) if shifts[row][c] >= 0 and shifts[other][c] >= 0]
            for i, first in enumerate(shared):
                for second in shared[i + 1:]:
                    loop = shifts[row][first] - shifts[row][second] - shifts[other][first] + shifts[other][second]
                    if loop % Z == 0:
                        found.append((row, other, first, second))
    return found
