# AV1 interintra prediction

# AV1 Bitstream & Decoding Process Specification, section 7.11.3.13
# (intra mode variant mask process), Ii_Weights_1d
II_WEIGHTS_1D = (
    60, 58, 56, 54, 52, 50, 48, 47, 45, 44, 42, 41, 39, 38, 37, 35,
    34, 33, 32, 31, 30, 29, 28, 27, 26, 25, 24, 23, 22, 22, 21, 20,
    19, 19, 18, 18, 17, 16, 16, 15, 15, 14, 14, 13, 13, 12, 12, 12,
    11, 11, 10, 10, 10, 9, 9, 9, 8, 8, 8, 8, 7, 7, 7, 7,
    6, 6, 6, 6, 6, 5, 5, 5, 5, 5, 4, 4, 4, 4, 4, 4,
    4, 4, 3, 3, 3, 3, 3, 3, 3, 3, 3, 2, 2, 2, 2, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
)

# AV1 Bitstream & Decoding Process Specification, section 7.11.2.6
# (smooth intra prediction process), Sm_Weights_Tx_8x8, _16x16, _32x32
SMOOTH_WEIGHTS = {
    8: (255, 197, 146, 105, 73, 50, 37, 32),
    16: (255, 225, 196, 170, 145, 123, 102, 84,
         68, 54, 43, 33, 26, 20, 17, 16),
    32: (255, 240, 225, 210, 196, 182, 169, 157,
         145, 133, 122, 111, 101, 92, 83, 74,
         66, 59, 52, 45, 39, 34, 29, 25,
         21, 17, 14, 12, 10, 9, 8, 8),
}

MODE_DC = 0
MODE_V = 1
MODE_H = 2
MODE_SMOOTH = 3
MODES = (MODE_DC, MODE_V, MODE_H, MODE_SMOOTH)

WEDGE_HORIZONTAL = 0
WEDGE_VERTICAL = 1
WEDGE_OBLIQUE27 = 2
WEDGE_OBLIQUE63 = 3
WEDGE_OBLIQUE117 = 4
WEDGE_OBLIQUE153 = 5

MASK_MASTER_SIZE = 64
WEDGE_TYPES = 16

# AV1 Bitstream & Decoding Process Specification, section 7.11.3.11
# (wedge mask process), Wedge_Master_Oblique_Odd, Wedge_Master_Oblique_Even
# and Wedge_Master_Vertical
WEDGE_MASTER_OBLIQUE_ODD = (0,) * 28 + (1, 2, 6, 18, 37, 53, 60, 63) + (64,) * 28
WEDGE_MASTER_OBLIQUE_EVEN = (0,) * 28 + (1, 4, 11, 27, 46, 58, 62, 63) + (64,) * 28
WEDGE_MASTER_VERTICAL = (0,) * 29 + (2, 7, 21, 43, 57, 62) + (64,) * 29

# AV1 Bitstream & Decoding Process Specification, section 7.11.3.11,
# Wedge_Codebook for blocks with equal width and height (direction, x offset,
# y offset), the only codebook that square blocks use
WEDGE_CODEBOOK_SQUARE = (
    (WEDGE_OBLIQUE27, 4, 4),
    (WEDGE_OBLIQUE63, 4, 4),
    (WEDGE_OBLIQUE117, 4, 4),
    (WEDGE_OBLIQUE153, 4, 4),
    (WEDGE_HORIZONTAL, 4, 2),
    (WEDGE_HORIZONTAL, 4, 6),
    (WEDGE_VERTICAL, 2, 4),
    (WEDGE_VERTICAL, 6, 4),
    (WEDGE_OBLIQUE27, 4, 2),
    (WEDGE_OBLIQUE27, 4, 6),
    (WEDGE_OBLIQUE153, 4, 2),
    (WEDGE_OBLIQUE153, 4, 6),
    (WEDGE_OBLIQUE63, 2, 4),
    (WEDGE_OBLIQUE63, 6, 4),
    (WEDGE_OBLIQUE117, 2, 4),
    (WEDGE_OBLIQUE117, 6, 4),
)

SIZES = (8, 16, 32)


def log2(value):
    return value.bit_length() - 1


def clip3(low, high, value):
    return max(low, min(high, value))


# Edge substitution

def substitute_edges(size, above, left, have_above, have_left):
    if have_above and have_left:
        return list(above[:size]), list(left[:size])
    if have_above:
        return list(above[:size]), [above[0]] * size
    if have_left:
        return [left[0]] * size, list(left[:size])
    return [127] * size, [129] * size


# Intra predictors

def predict_dc(size, above, left, have_above, have_left):
    if have_above and have_left:
        total = sum(above[:size]) + sum(left[:size])
        value = (total + size) >> log2(2 * size)
    elif have_above:
        value = (sum(above[:size]) + size // 2) >> log2(size)
    elif have_left:
        value = (sum(left[:size]) + size // 2) >> log2(size)
    else:
        value = 128
    return [[value] * size for _ in range(size)]


def predict_v(size, above):
    return [list(above[:size]) for _ in range(size)]


def predict_h(size, left):
    return [[left[i]] * size for i in range(size)]


def predict_smooth(size, above, left):
    weights = SMOOTH_WEIGHTS[size]
    bottom_left = left[size - 1]
    top_right = above[size - 1]
    rows = []
    for i in range(size):
        row = []
        for j in range(size):
            total = (weights[i] * above[j] + (256 - weights[i]) * bottom_left
                     + weights[j] * left[i] + (256 - weights[j]) * top_right)
            row.append((total + 256) >> 9)
        rows.append(row)
    return rows


def predict(mode, size, above, left, have_above, have_left):
    """Predictor of one mode from raw neighbors, with substitution."""
    edge_above, edge_left = substitute_edges(size, above, left, have_above, have_left)
    if mode == MODE_DC:
        return predict_dc(size, edge_above, edge_left, have_above, have_left)
    if mode == MODE_V:
        return predict_v(size, edge_above)
    if mode == MODE_H:
        return predict_h(size, edge_left)
    if mode == MODE_SMOOTH:
        return predict_smooth(size, edge_above, edge_left)
    raise ValueError(f"no mode {mode}")


# Interintra smooth weights

def interintra_weights(mode, size):
    scale = 128 // size
    if mode == MODE_DC:
        return [[32] * size for _ in range(size)]
    if mode == MODE_V:
        return [[II_WEIGHTS_1D[i * scale]] * size for i in range(size)]
    if mode == MODE_H:
        return [[II_WEIGHTS_1D[j * scale] for j in range(size)] for _ in range(size)]
    if mode == MODE_SMOOTH:
        return [[II_WEIGHTS_1D[min(i, j) * scale] for j in range(size)]
                for i in range(size)]
    raise ValueError(f"no mode {mode}")


# Wedge masks

def master_masks():
    size = MASK_MASTER_SIZE
    masters = [[[0] * size for _ in range(size)] for _ in range(6)]

    # fill the 63 degree and vertical masters
    for j in range(size):
        shift = size // 4
        for i in range(0, size, 2):
            masters[WEDGE_OBLIQUE63][i][j] = WEDGE_MASTER_OBLIQUE_EVEN[clip3(0, size - 1, j - shift)]
            shift -= 1
            masters[WEDGE_OBLIQUE63][i + 1][j] = WEDGE_MASTER_OBLIQUE_ODD[clip3(0, size - 1, j - shift)]
            masters[WEDGE_VERTICAL][i][j] = WEDGE_MASTER_VERTICAL[j]
            masters[WEDGE_VERTICAL][i + 1][j] = WEDGE_MASTER_VERTICAL[j]

    # derive the other directions
    for i in range(size):
        for j in range(size):
            weight = masters[WEDGE_OBLIQUE63][i][j]
            masters[WEDGE_OBLIQUE27][j][i] = weight
            masters[WEDGE_OBLIQUE117][i][size - 1 - j] = 64 - weight
            masters[WEDGE_OBLIQUE153][size - 1 - j][i] = 64 - weight
            masters[WEDGE_HORIZONTAL][j][i] = masters[WEDGE_VERTICAL][i][j]
    return masters


_MASTERS = None
_WEDGE_CACHE = {}


def wedge_window(size, wedge):
    """Master direction, window origin (row, column) and flip sign of a wedge."""
    global _MASTERS
    if _MASTERS is None:
        _MASTERS = master_masks()
    direction, x_offset, y_offset = WEDGE_CODEBOOK_SQUARE[wedge]
    x0 = MASK_MASTER_SIZE // 2 - ((x_offset * size) >> 3)
    y0 = MASK_MASTER_SIZE // 2 - ((y_offset * size) >> 3)
    master = _MASTERS[direction]

    # pick the sign from the mean of the top row and left column
    total = sum(master[y0][x0 + i] for i in range(size))
    total += sum(master[y0 + i][x0] for i in range(1, size))
    count = 2 * size - 1
    average = (total + (count - 1) // 2) // count
    return master, y0, x0, average < 32


def wedge_mask(size, wedge, sign=0):
    key = (size, wedge, sign)
    if key not in _WEDGE_CACHE:
        master, y0, x0, flip = wedge_window(size, wedge)
        invert = (sign == 0) == flip
        _WEDGE_CACHE[key] = [
            [64 - master[y0 + i][x0 + j] if invert else master[y0 + i][x0 + j]
             for j in range(size)]
            for i in range(size)
        ]
    return [list(row) for row in _WEDGE_CACHE[key]]


def wedge_flip_signs(size):
    return [int(wedge_window(size, wedge)[3]) for wedge in range(WEDGE_TYPES)]


# Blend

def blend(weight, intra, inter):
    return (weight * intra + (64 - weight) * inter + 32) >> 6


def blend_block(weights, intra, inter):
    size = len(intra)
    return [[blend(weights[i][j], intra[i][j], inter[i][j]) for j in range(size)]
            for i in range(size)]
