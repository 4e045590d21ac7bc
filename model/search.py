# Interintra mode and wedge search

from . import av1

SATD_BITS = 24
CANDIDATES = 20

# 4x4 Hadamard in sequency order
HADAMARD_4 = (
    (1, 1, 1, 1),
    (1, 1, -1, -1),
    (1, -1, -1, 1),
    (1, -1, 1, -1),
)


def hadamard_4x4(residual):
    rows = [[sum(HADAMARD_4[i][k] * residual[k][j] for k in range(4)) for j in range(4)]
            for i in range(4)]
    return [[sum(rows[i][k] * HADAMARD_4[k][j] for k in range(4)) for j in range(4)]
            for i in range(4)]


def satd(source, blended):
    size = len(source)
    total = 0
    for top in range(0, size, 4):
        for left in range(0, size, 4):
            residual = [[source[top + i][left + j] - blended[top + i][left + j]
                         for j in range(4)] for i in range(4)]
            total += sum(abs(value) for row in hadamard_4x4(residual) for value in row)
    if total >> SATD_BITS:
        raise OverflowError("SATD exceeds 24 bits")
    return total


def rate_cost(lam, rate):
    return (lam * rate + 128) >> 8


def cost(satd_value, lam, rate):
    return satd_value + rate_cost(lam, rate)


def lowest(costs):
    """Index of the least cost, ties going to the lower index."""
    best = 0
    for index, value in enumerate(costs):
        if value < costs[best]:
            best = index
    return best


def av1_mask_reader(size):
    masks = [av1.wedge_mask(size, wedge) for wedge in range(av1.WEDGE_TYPES)]
    return lambda wedge: masks[wedge]


def search_block(size, above, left, have_above, have_left, source, inter,
                 lam, rates, wedge_masks):
    """Run the smooth pass and the four wedge passes of one block.

    wedge_masks(w) returns the size x size weights of wedge w as the lanes
    read them, so the caller decides whether they come from the AV1 tables
    or from a mask memory."""
    predictors = [av1.predict(mode, size, above, left, have_above, have_left)
                  for mode in av1.MODES]

    # smooth pass
    mode_satd = []
    for mode in av1.MODES:
        weights = av1.interintra_weights(mode, size)
        mode_satd.append(satd(source, av1.blend_block(weights, predictors[mode], inter)))
    mode_costs = [cost(mode_satd[mode], lam, rates[mode]) for mode in av1.MODES]
    best_mode = lowest(mode_costs)

    # wedge passes
    wedge_satd = []
    for wedge in range(av1.WEDGE_TYPES):
        blended = av1.blend_block(wedge_masks(wedge), predictors[best_mode], inter)
        wedge_satd.append(satd(source, blended))
    wedge_costs = [cost(wedge_satd[wedge], lam, rates[4 + wedge])
                   for wedge in range(av1.WEDGE_TYPES)]
    best_wedge = lowest(wedge_costs)

    return {
        "best_mode": best_mode,
        "best_wedge": best_wedge,
        "mode_cost": mode_costs[best_mode],
        "wedge_cost": wedge_costs[best_wedge],
        "mode_costs": mode_costs,
        "wedge_costs": wedge_costs,
    }
