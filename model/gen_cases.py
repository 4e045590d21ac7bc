# Test case generator

import argparse
import os
import sys

from . import av1, search
from .stimulus import Case
from .unit import ModelError, mask_words

REPO_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPO_ROOT, "tests", "cases")


def random_rates(case, low=64, high=4095):
    return [case.rng.randint(low, high) for _ in range(search.CANDIDATES)]


def configure(case, sizes, lam=None):
    case.set_lambda(case.rng.randint(64, 1024) if lam is None else lam)
    for size in sizes:
        case.set_rates(size, random_rates(case))


def start(case, sizes, waits=True, lam=None):
    case.load_av1_masks(sizes)
    if waits:
        case.set_record(case.seq(-1))
    configure(case, sizes, lam)


def position(case, size):
    return (size * case.rng.randrange(1, 4096 // size),
            size * case.rng.randrange(1, 4096 // size))


def random_block(case, sizes):
    """A block at a random place, with writebacks for the edges it uses."""
    rng = case.rng
    size = rng.choice(sizes)
    x, y = position(case, size)
    have_above = rng.random() < 0.8
    have_left = rng.random() < 0.8
    edges = int(have_above) + int(have_left)
    style = rng.choice(("plain", "wait", "ahead"))
    options = {"delay": rng.randrange(0, 24), "beat_delay": rng.randrange(0, 4)}

    # send the command before the writebacks it waits for
    if style == "ahead" and edges:
        index = case.block(size, x, y, have_above, have_left,
                           wait=case.next_writeback + edges - 1)
        case.writeback_edges(x, y, size, have_above, have_left, **options)
        return index

    written = case.writeback_edges(x, y, size, have_above, have_left, **options)
    wait = written[-1] if style == "wait" and written else None
    return case.block(size, x, y, have_above, have_left, wait=wait)


def result_with(case, index, above=None, left=None, masks=None, lam=None, rates=None):
    """Search one block of a case again with some inputs replaced."""
    block = case.unit.blocks[index]
    size = block["size"]
    used = case.unit.results[index]
    outcome = search.search_block(
        size, above or used["above"], left or used["left"],
        block["have_above"], block["have_left"], block["source"], block["inter"],
        block["lambda"] if lam is None else lam,
        block["rates"] if rates is None else rates,
        masks or search.av1_mask_reader(size))
    return (outcome["best_mode"], outcome["best_wedge"],
            outcome["mode_cost"], outcome["wedge_cost"])


def recorded(case, index):
    result = case.unit.results[index]
    return (result["best_mode"], result["best_wedge"],
            result["mode_cost"], result["wedge_cost"])


def require(condition, message):
    if not condition:
        raise ModelError(message)


# Cases

def case_workload():
    case = Case("workload", seed=101, first_seq=0)
    start(case, (32, 16, 8))

    # write the rows above and the left column once
    for k in range(12):
        case.writeback(32 * k, 32, 32)
    case.writeback(4064, 0, 32)

    case.info["seg32"] = len(case.blocks)
    for k in range(12):
        case.block(32, 32 * k, 64)

    case.info["seg16"] = len(case.blocks)
    for k in range(12):
        case.block(16, 16 * k, 96)

    case.info["segmix"] = len(case.blocks)
    for k in range(4):
        case.block(8, 64 * k + 8, 136)
        case.block(32, 64 * k + 32, 128)

    # dependent blocks in Z-order, each waiting for the writeback of the one before
    case.info["segdep"] = len(case.blocks)
    chain = ((32, 256, 192), (32, 288, 192), (16, 256, 224), (16, 272, 224),
             (8, 256, 240), (8, 264, 240))
    previous = None
    for size, x, y in chain:
        if previous is None:
            case.block(size, x, y)
        else:
            case.block(size, x, y, wait=case.next_writeback)
            write_back_block(case, previous, last_after_cmd=case.count("cmd"), last_delay=200)
        previous = (size, x, y)

    add_writeback_pairs(case)
    add_handover_loops(case)
    return case


def add_writeback_pairs(case):
    """Blocks that wait for the second of two 8x8 writebacks sent back to back."""
    for number, size in enumerate((32, 16, 8)):
        # start from an idle unit
        case.block(size, 64, 64, wait=case.next_writeback + 1, after_res=len(case.blocks), delay=100)

        # send both once the block's pixels are in, away from its neighbors
        case.writeback(512 + 64 * number, 32, 8, after_cmd=case.count("cmd"), delay=200)
        case.writeback(768 + 64 * number, 32, 8)


# Handover loops: size of the first block, size and place of the waiting block, row of the
# writeback, and the delay that ends the writeback 12 cycles before the first block's record
# The delays come from simulation. The writeback's row equals the waiting block's row modulo
# 64, so that one 8x8 writes part of both of its edges. The 32x32 waiting block follows a
# 16x16, because behind an 8x8 its pixels cannot all be in before the writeback ends.
HANDOVER_LOOPS = (
    (8, 16, 128, 96, 4000, 60),
    (8, 8, 160, 104, 4008, 60),
    (16, 32, 192, 64, 3968, 204),
)


def add_handover_loops(case):
    """Pairs of blocks, the second waiting for a writeback that ends as the first leaves."""
    for first, size, x, y, written_y, delay in HANDOVER_LOOPS:
        case.block(first, 320, 48, after_res=len(case.blocks), delay=100)
        case.block(size, x, y, wait=case.next_writeback)
        case.writeback(x, written_y, 8, after_cmd=case.count("cmd"), delay=delay)


def write_back_block(case, block, **options):
    size, x, y = block
    return case.writeback(x, y, size, **options)


def case_sizes():
    case = Case("sizes", seed=202, first_seq=17)
    start(case, (8, 16, 32))
    combinations = [(size, above, left) for size in av1.SIZES
                    for above in (False, True) for left in (False, True)]
    for number, (size, have_above, have_left) in enumerate(combinations):
        x, y = position(case, size)
        written = case.writeback_edges(x, y, size, have_above, have_left,
                                       delay=case.rng.randrange(0, 16))
        wait = written[-1] if written and number % 2 else None
        case.block(size, x, y, have_above, have_left, wait=wait)
    return case


def z_order_row():
    """Blocks of a 64x64 superblock row at y = 64, in coding order."""
    superblock0 = [
        (16, 0, 64), (8, 16, 64), (8, 24, 64), (8, 16, 72), (8, 24, 72),
        (16, 0, 80), (16, 16, 80),
        (32, 32, 64),
        (16, 0, 96), (16, 16, 96), (16, 0, 112), (16, 16, 112),
        (32, 32, 96),
    ]
    superblock1 = [
        (32, 64, 64), (32, 96, 64),
        (16, 64, 96), (16, 80, 96), (16, 64, 112), (16, 80, 112),
        (32, 96, 96),
    ]
    return superblock0 + superblock1


def case_coding_order():
    case = Case("coding_order", seed=303, first_seq=250)
    start(case, (8, 16, 32))
    for k in range(4):
        last = case.writeback(32 * k, 32, 32)

    previous = None
    for size, x, y in z_order_row():
        if previous is None:
            case.block(size, x, y, have_left=x > 0, wait=last)
        else:
            case.block(size, x, y, have_left=x > 0, wait=case.next_writeback)
            write_back_block(case, previous, delay=40, beat_delay=6)
        previous = (size, x, y)
    return case


def case_wb_sweep():
    case = Case("wb_sweep", seed=404, first_seq=60)
    start(case, (8, 16, 32))

    # above line for the waiting block and the fillers' edges
    case.writeback(16, 48, 16)
    case.writeback(64, 0, 32)
    case.writeback(32, 32, 32)

    fillers = ((8, 64, 32), (16, 64, 32), (32, 64, 32), (16, 80, 48), (8, 88, 56))
    beat_delays = (0, 20, 5, 50, 100)
    for released, (filler, delay) in enumerate(zip(fillers, beat_delays)):
        case.block(16, 0, 0, have_above=False, have_left=False)
        size, x, y = filler
        case.block(size, x, y)
        before = case.count("wb")
        awaited = case.writeback(0, 0, 16, delay=delay, beat_delay=delay)

        # release the command after some beats of the awaited writeback
        case.block(16, 16, 0, have_above=released % 2 == 1, have_left=True,
                   wait=awaited, after_wb=before + released)

    add_writeback_traffic(case)
    add_handover_sweep(case)
    add_record_run_past(case)
    add_record_run_past_input_stage(case)
    return case


# Delays of the awaited writeback's last beat after the second command
# With the present RTL the writeback then completes in each cycle from 11 before to 8 after the
# one in which the first block leaves the neighbor registers.
HANDOVER_DELAYS = range(48, 68)


def add_handover_sweep(case):
    """Pairs of 8x8 blocks, the second waiting for a writeback that covers both of its edges."""
    for number, delay in enumerate(HANDOVER_DELAYS):
        x = 1024 + 64 * number
        case.block(8, x + 16, 96, have_above=False, have_left=False, after_res=len(case.blocks))
        case.block(8, x + 8, 72, wait=case.next_writeback)
        case.writeback(x, 0, 16, last_after_cmd=case.count("cmd"), last_delay=delay)


def add_writeback_traffic(case):
    """Blocks that load their neighbors while unrelated writebacks arrive back to back."""
    rng = case.rng

    # write the above line of row 64 and the left column of rows 64 to 95
    for k in range(12):
        case.writeback(32 * k, 32, 32)
    case.writeback(4064, 64, 32)

    first_command = case.count("cmd")
    x = 0
    while x < 384:
        size = rng.choice((8, 16))
        x = -(-x // size) * size
        case.block(size, x, 64, have_above=rng.random() < 0.9, have_left=rng.random() < 0.9)
        x += size

    # start with the first block command, away from every block's columns and rows
    # Mostly 8x8, because their headers make the store read the word that their bottom row lands in.
    for k in range(600):
        size = rng.choice((8,) * 6 + (16, 32))
        x = 2048 + size * rng.randrange(0, 1024 // size)
        y = 32 + size * rng.randrange(0, 32 // size)
        case.writeback(x, y, size, after_cmd=first_command + 1 if k == 0 else 0)


def case_reconfig():
    case = Case("reconfig", seed=505, first_seq=3)
    start(case, (8, 16, 32), waits=False, lam=100)
    case.writeback(0, 32, 32)
    case.writeback(32, 32, 32)
    case.writeback(64, 0, 32)

    # lambda and rates between back-to-back blocks
    case.block(16, 16, 64)
    case.set_lambda(3000)
    case.set_rates(16, random_rates(case, 256))
    case.block(16, 16, 64)
    case.set_rates(8, random_rates(case, 256))
    case.block(8, 8, 64)
    case.set_lambda(65535)
    case.block(16, 16, 80)
    case.set_lambda(7)
    case.set_rates(32, random_rates(case, 256))
    case.block(32, 32, 64)
    case.set_lambda(512)
    case.set_rates(16, random_rates(case, 256))
    case.block(16, 48, 64)
    latest = {}
    for index, block in enumerate(case.unit.blocks):
        if block["size"] in latest:
            lam, rates = latest[block["size"]]
            require(recorded(case, index) != result_with(case, index, lam=lam, rates=rates),
                    "reconfig: a configuration change leaves a result unchanged")
        latest[block["size"]] = (block["lambda"], block["rates"])

    # full 16x16 reload with inverted weights
    source = case.pixels(16)
    inter = case.pixels(16)
    before = case.block(16, 16, 64, source=source, inter=inter)
    inverted = [[[64 - weight for weight in row] for row in av1.wedge_mask(16, wedge)]
                for wedge in range(av1.WEDGE_TYPES)]
    case.load_masks(512, mask_words(16, inverted))
    after = case.block(16, 16, 64, source=source, inter=inter)
    require(recorded(case, before) != recorded(case, after), "reconfig: inverted masks change nothing")

    # partial 8x8 reload of the second pass with halved weights
    case.set_lambda(2048)
    case.set_rates(8, [64] * 4 + [4095] * 4 + [0] * 4 + [4095] * 8)
    source = case.pixels(8)
    inter = case.pixels(8)
    before = case.block(8, 8, 64, source=source, inter=inter)
    halved = [[[weight // 2 for weight in row] for row in av1.wedge_mask(8, wedge)]
              for wedge in range(av1.WEDGE_TYPES)]
    second_pass = mask_words(8, halved)[8:16]
    case.load_masks(640 + 8, second_pass)
    after = case.block(8, 8, 64, source=source, inter=inter)
    require(recorded(case, before) != recorded(case, after), "reconfig: halved masks change nothing")

    add_rate_sweep(case)
    return case


def add_rate_sweep(case):
    """Flat blocks whose costs are their rates alone, each bound to a table that another rate wins."""
    rng = case.rng
    value = rng.randrange(256)
    case.set_lambda(256)
    for size, x in ((8, 512), (16, 544), (32, 576)):
        case.writeback_edges(x, 128, size, True, True, value=value)

        # let every mode and wedge win with a value and then its complement, so that every
        # bit of every rate is seen at 0 and at 1
        # The 32x32 blocks take one round only, to keep the run short.
        winners = [rng.randrange(64, 4032) for _ in range(av1.WEDGE_TYPES)]
        rounds = [winners, [winner ^ 0xFFF for winner in winners]]
        for round_values in rounds[:1] if size == 32 else rounds:
            for wedge, wedge_rate in enumerate(round_values):
                mode = wedge % 4
                mode_rate = round_values[(wedge + 5) % len(round_values)]
                rates = [rng.randrange(mode_rate + 1, 4096) for _ in range(4)]
                rates += [rng.randrange(wedge_rate + 1, 4096) for _ in range(av1.WEDGE_TYPES)]
                rates[mode] = mode_rate
                rates[4 + wedge] = wedge_rate
                case.set_rates(size, rates)
                index = case.block(size, x, 128, source=flat(size, value), inter=flat(size, value))
                require(recorded(case, index) == (mode, wedge, mode_rate, wedge_rate),
                        "reconfig: a flat block is not decided by its rates")


def case_extremes():
    case = Case("extremes", seed=606, first_seq=200)
    start(case, (8, 16, 32), lam=0)
    for size in av1.SIZES:
        case.set_rates(size, [0] * search.CANDIDATES)

    # flat pixels
    case.writeback_edges(8, 8, 8, True, True, value=0)
    case.block(8, 8, 8, source=flat(8, 0), inter=flat(8, 0))
    case.writeback_edges(32, 32, 16, True, True, value=255)
    case.block(16, 32, 32, source=flat(16, 255), inter=flat(16, 255))
    case.writeback_edges(64, 64, 32, True, True, value=0)
    case.block(32, 64, 64, source=flat(32, 255), inter=flat(32, 0))
    case.writeback_edges(128, 64, 32, True, True, value=255)
    case.block(32, 128, 64, source=flat(32, 0), inter=flat(32, 255))

    # largest costs
    case.set_lambda(65535)
    case.set_rates(32, [4095] * search.CANDIDATES)
    case.writeback_edges(192, 64, 32, True, True, value=0)
    pattern = checker(32)
    case.block(32, 192, 64, source=pattern, inter=invert(pattern))
    case.set_rates(16, [4095, 0] * 10)
    case.writeback_edges(256, 64, 16, True, True, value=255)
    case.block(16, 256, 64, source=flat(16, 0), inter=flat(16, 255))

    # ties on rates alone, with every SATD zero
    case.set_lambda(256)
    case.set_rates(16, [300, 300, 100, 100] + [50 if wedge in (5, 9, 13) else 200 for wedge in range(16)])
    case.writeback_edges(320, 64, 16, True, True, value=77)
    tied = case.block(16, 320, 64, source=flat(16, 77), inter=flat(16, 77))
    require(recorded(case, tied)[:2] == (2, 5), "extremes: rate ties not as planned")

    # ties between V and H on a block symmetric about its diagonal
    case.set_lambda(65535)
    case.set_rates(16, [4095, 0, 0, 4095] + [0] * 16)
    above_row = [case.rng.randrange(256) for _ in range(16)]
    case.writeback(384, 48, 16, bottom_row=above_row)
    case.writeback(368, 64, 16, right_column=above_row)
    source = symmetric(case, 16)
    inter = symmetric(case, 16)
    tied = case.block(16, 384, 64, source=source, inter=inter)
    costs = case.unit.results[tied]["mode_costs"]
    require(costs[1] == costs[2] and case.unit.results[tied]["best_mode"] == 1,
            "extremes: V and H do not tie")

    # ties between transposed wedges with a DC predictor
    case.set_rates(16, [0, 4095, 4095, 4095] + [0] * 16)
    case.writeback(432, 48, 16, bottom_row=above_row)
    case.writeback(416, 64, 16, right_column=above_row)
    tied = case.block(16, 432, 64, source=symmetric(case, 16), inter=symmetric(case, 16))
    result = case.unit.results[tied]
    partner = {0: 1, 2: 3, 4: 6, 5: 7, 8: 12, 9: 13, 10: 14, 11: 15}
    require(result["best_mode"] == 0 and result["best_wedge"] in partner
            and result["wedge_costs"][partner[result["best_wedge"]]] == result["wedge_cost"],
            "extremes: transposed wedges do not tie")
    return case


def flat(size, value):
    return [[value] * size for _ in range(size)]


def invert(pixels):
    return [[255 - value for value in row] for row in pixels]


def checker(size):
    # use a bent function so that the 4x4 Hadamard spreads over every coefficient
    return [[255 * (bin(i & j & 3).count("1") & 1) for j in range(size)] for i in range(size)]


def symmetric(case, size):
    pixels = case.pixels(size)
    for i in range(size):
        for j in range(i):
            pixels[i][j] = pixels[j][i]
    return pixels


def case_backpressure():
    case = Case("backpressure", seed=707, first_seq=120)
    start(case, (8, 16, 32))
    for _ in range(8):
        random_block(case, (8, 16, 32))
    return case


def case_reset_a():
    case = Case("reset_a", seed=808, first_seq=40)

    # keep the mask loads short so that a reset is likely to cut blocks on every port
    start(case, (8, 16))
    for _ in range(6):
        random_block(case, (8, 16))
    return case


def case_reset_b():
    case = Case("reset_b", seed=909, first_seq=90)

    # set the record first, then reload the masks that the reset may have cut short
    case.set_record(case.seq(-1))
    case.load_av1_masks((8, 16))
    configure(case, (8, 16))

    case.writeback(0, 32, 32)
    case.block(16, 0, 64, have_left=False)
    case.block(16, 16, 64, wait=case.next_writeback)
    case.writeback(0, 64, 16, delay=150)
    case.block(8, 32, 64, have_above=False, wait=case.next_writeback)
    case.writeback(24, 64, 8, delay=60)
    for _ in range(3):
        random_block(case, (8, 16))
    return case


def case_record():
    case = Case("record", seed=1010, first_seq=5)
    case.load_av1_masks((8,))
    configure(case, (8,))

    # set the record before any writeback, which starts a block that waits for it at once
    # The block reads no neighbors, and the writeback behind it waits for its result.
    case.set_record(4)
    case.block(8, 64, 0, have_above=False, have_left=False, wait=-1)

    # writeback 5 completes before the set, which must then be dropped
    first = case.writeback(0, 0, 8)
    case.set_record(4)
    case.block(8, 8, 0, have_above=False, wait=first)
    case.block(8, 0, 8, have_left=False, wait=first)

    # set before writeback 6, dropped as well, so the block waits for 6
    case.set_record(6)
    waiting = case.block(8, 16, 0, have_above=False, wait=case.next_writeback)
    stale = list(case.unit.left[0:8])
    case.writeback(8, 0, 8, delay=300)
    require(recorded(case, waiting) != result_with(case, waiting, left=stale),
            "record: an early start would not show")

    # set offered together with the last beat of writeback 7
    case.block(8, 24, 0, have_above=False, wait=case.next_writeback)
    seventh = case.writeback(16, 0, 8, delay=100)
    case.set_record(6, after_wb=case.count("wb") - 1)
    case.block(8, 32, 0, have_above=False, wait=seventh)
    return case


def add_record_run_past(case):
    """A block that waits while the record runs 130 writebacks past the one it needs."""
    ahead = case.block(32, 0, 0, have_above=False, have_left=False)
    case.block(8, 0, 0, have_above=False, have_left=False, wait=case.next_writeback)

    # send the writebacks away from both blocks once both commands are in
    released = case.count("cmd")
    for k in range(131):
        case.writeback(64 + 8 * k, 32 + 8 * (k % 4), 8, after_cmd=released)

    # hold the first block's source until the last writeback is in, so that the waiting block
    # becomes active only after the record has passed its writeback by 130
    # Neither block reads a neighbor, so the model may take their pixels ahead of the writebacks.
    case.hold_source(ahead, case.count("wb"))


def add_record_run_past_input_stage(case):
    """Two block commands that wait in the input stage of cmd while the record runs 128 past.

    Both blocks ahead hold a slot, the first with its source held, so the third block command
    waits at the head of the input stage and the fourth behind it. The record holds the awaited
    writeback when both are taken, and the 128 writebacks that follow run it to where the modulo
    comparison reads it as not reached."""
    awaited = case.writeback(2464, 32, 8)
    ahead = case.block(16, 0, 0, have_above=False, have_left=False)
    case.block(8, 0, 0, have_above=False, have_left=False)
    for _ in range(2):
        case.block(8, 0, 0, have_above=False, have_left=False, wait=awaited,
                   after_wb=case.count("wb"))

    # send the writebacks away from every block once both waiting commands are in
    released = case.count("cmd")
    for k in range(128):
        case.writeback(64 + 8 * k, 32 + 8 * (k % 4), 8, after_cmd=released)

    # Neither block ahead reads a neighbor, so the model may take its pixels ahead of the writebacks.
    case.hold_source(ahead, case.count("wb"))


def case_idle():
    case = Case("idle", seed=1111, first_seq=200)
    start(case, (8, 16), waits=False)

    # wait for a writeback with the record empty, and no set record packet
    # Sequence number 200 is reached from a record of 0 or of 255, so a record that is not empty
    # after the reset lets the block read its above row before the writeback.
    case.block(16, 16, 64, have_left=False, wait=case.next_writeback)
    case.writeback(0, 32, 32, last_after_cmd=case.count("cmd"), last_delay=300)
    case.writeback(48, 64, 16)
    case.block(16, 0, 64, have_left=False)

    # hold every port until both results are out, then for 2,000 cycles
    case.block(16, 64, 64, have_above=False, after_res=2, delay=2000,
               pixel_after_res=2, pixel_delay=2000)
    case.block(8, 72, 64, have_above=False)
    return case


def case_reset_gates():
    case = Case("reset_gates", seed=1212, first_seq=30)
    start(case, (32,), waits=False)
    case.writeback_edges(64, 64, 32, True, True)
    case.block(32, 64, 64)
    case.writeback_edges(128, 64, 32, True, False)
    case.block(32, 128, 64, have_left=False)
    return case


CASES = (
    case_workload, case_sizes, case_coding_order, case_wb_sweep, case_reconfig,
    case_extremes, case_backpressure, case_reset_a, case_reset_b, case_record, case_idle,
    case_reset_gates,
)


def generate(root):
    for make in CASES:
        case = make()
        case.write(root)
        print(case.summary(), flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Currant-MSU test cases.")
    parser.add_argument("--out", default=CASES_DIR, help="folder for the case folders")
    args = parser.parse_args(argv)
    generate(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
