# Reference model tests

import filecmp
import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import av1, gen_cases, packets, search  # noqa: E402
from model.unit import ModelError, Unit, mask_address, av1_mask_words  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")

# Sign flips of the square wedges, from the precomputed wedge sign table of
# the libaom reference codec (block sizes 8x8, 16x16 and 32x32 share it)
LIBAOM_SIGN_FLIPS = [1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 1, 0, 1]

# Interintra weights at a step of four, from the dav1d decoder's own table
DAV1D_II_WEIGHTS = [60, 52, 45, 39, 34, 30, 26, 22, 19, 17, 15, 13, 11, 10, 8, 7,
                    6, 6, 5, 4, 4, 3, 3, 2, 2, 2, 2, 1, 1, 1, 1, 1]

TRANSPOSED_PAIRS = [(0, 1), (2, 3), (4, 6), (5, 7), (8, 12), (9, 13), (10, 14), (11, 15)]


def transpose(rows):
    return [list(column) for column in zip(*rows)]


def flat(size, value):
    return [[value] * size for _ in range(size)]


# Tables

def test_interintra_weight_table():
    assert len(av1.II_WEIGHTS_1D) == 128
    assert av1.II_WEIGHTS_1D[0] == 60 and av1.II_WEIGHTS_1D[-1] == 1
    assert all(a >= b for a, b in zip(av1.II_WEIGHTS_1D, av1.II_WEIGHTS_1D[1:]))
    assert sum(av1.II_WEIGHTS_1D) == 1721
    assert av1.II_WEIGHTS_1D[105:107] == (2, 1)


def test_interintra_weights_used_by_square_sizes():
    # every fourth entry, as the dav1d decoder tabulates them for blocks up to 32x32
    assert list(av1.II_WEIGHTS_1D[::4]) == DAV1D_II_WEIGHTS


def test_smooth_weight_tables():
    for size, weights in av1.SMOOTH_WEIGHTS.items():
        assert len(weights) == size
        assert weights[0] == 255
        assert all(a >= b for a, b in zip(weights, weights[1:]))
    assert av1.SMOOTH_WEIGHTS[8][-1] == 32 and av1.SMOOTH_WEIGHTS[32][-1] == 8


def test_wedge_master_tables():
    for table in (av1.WEDGE_MASTER_OBLIQUE_EVEN, av1.WEDGE_MASTER_OBLIQUE_ODD,
                  av1.WEDGE_MASTER_VERTICAL):
        assert len(table) == av1.MASK_MASTER_SIZE
        assert table[0] == 0 and table[-1] == 64
        assert all(a <= b for a, b in zip(table, table[1:]))
    assert sum(av1.WEDGE_MASTER_VERTICAL) == 29 * 64 + 2 + 7 + 21 + 43 + 57 + 62


# Wedge masks

@pytest.mark.parametrize("size", av1.SIZES)
def test_wedge_weights_in_range(size):
    for wedge in range(av1.WEDGE_TYPES):
        mask = av1.wedge_mask(size, wedge)
        assert len(mask) == size and all(len(row) == size for row in mask)
        assert all(0 <= weight <= 64 for row in mask for weight in row)


@pytest.mark.parametrize("size", av1.SIZES)
def test_wedge_sign_flips_match_libaom(size):
    assert av1.wedge_flip_signs(size) == LIBAOM_SIGN_FLIPS


@pytest.mark.parametrize("size", av1.SIZES)
def test_wedge_pairs_are_transposes(size):
    for first, second in TRANSPOSED_PAIRS:
        assert av1.wedge_mask(size, first) == transpose(av1.wedge_mask(size, second))


@pytest.mark.parametrize("size", av1.SIZES)
def test_wedge_signs_are_complements(size):
    for wedge in range(av1.WEDGE_TYPES):
        positive = av1.wedge_mask(size, wedge, sign=0)
        negative = av1.wedge_mask(size, wedge, sign=1)
        assert all(a + b == 64 for row_a, row_b in zip(positive, negative)
                   for a, b in zip(row_a, row_b))


@pytest.mark.parametrize("size", av1.SIZES)
def test_wedge_boundary_crosses_32_at_codebook_point(size):
    for wedge, (_, x_offset, y_offset) in enumerate(av1.WEDGE_CODEBOOK_SQUARE):
        mask = av1.wedge_mask(size, wedge)
        row, column = y_offset * size // 8, x_offset * size // 8
        window = [mask[row - 1][column - 1], mask[row - 1][column],
                  mask[row][column - 1], mask[row][column]]
        assert sum(weight > 32 for weight in window) == 2, (wedge, window)
        assert sum(weight < 32 for weight in window) == 2, (wedge, window)


@pytest.mark.parametrize("size", av1.SIZES)
def test_wedge_sign_zero_favours_intra_on_top_left_edge(size):
    for wedge in range(av1.WEDGE_TYPES):
        mask = av1.wedge_mask(size, wedge)
        edge = mask[0] + [mask[i][0] for i in range(1, size)]
        assert (sum(edge) + size - 1) // (2 * size - 1) >= 32


def test_straight_wedges_of_8x8():
    vertical = av1.wedge_mask(8, 6)
    assert vertical[0] == [57, 43, 21, 7, 2, 0, 0, 0]
    assert all(row == vertical[0] for row in vertical)
    horizontal = av1.wedge_mask(8, 4)
    assert [row[0] for row in horizontal] == vertical[0]


# Predictors

def test_dc_predictor():
    assert av1.predict(av1.MODE_DC, 8, [10] * 8, [20] * 8, True, True) == flat(8, 15)
    assert av1.predict(av1.MODE_DC, 8, list(range(8)), [200] * 8, True, False) == flat(8, 4)
    assert av1.predict(av1.MODE_DC, 16, [0] * 16, [9] * 15 + [10], False, True) == flat(16, 9)
    assert av1.predict(av1.MODE_DC, 32, [0] * 32, [0] * 32, False, False) == flat(32, 128)


def test_vertical_and_horizontal_predictors():
    above = list(range(100, 108))
    left = list(range(50, 58))
    assert av1.predict(av1.MODE_V, 8, above, left, True, True) == [above] * 8
    assert av1.predict(av1.MODE_H, 8, above, left, True, True) == [[50 + i] * 8 for i in range(8)]


def test_edge_substitution():
    above = list(range(100, 108))
    left = list(range(50, 58))
    assert av1.predict(av1.MODE_V, 8, above, left, False, True) == flat(8, 50)
    assert av1.predict(av1.MODE_H, 8, above, left, True, False) == flat(8, 100)
    assert av1.predict(av1.MODE_V, 8, above, left, False, False) == flat(8, 127)
    assert av1.predict(av1.MODE_H, 8, above, left, False, False) == flat(8, 129)


def test_smooth_predictor():
    assert av1.predict(av1.MODE_SMOOTH, 16, [90] * 16, [90] * 16, True, True) == flat(16, 90)
    prediction = av1.predict(av1.MODE_SMOOTH, 8, [0] * 7 + [64], [0] * 8, True, True)
    assert prediction[0][0] == 0
    assert prediction[7][7] == 32
    assert prediction[0][7] == 60


# Blend, SATD and cost

def test_blend_rounding():
    assert av1.blend(32, 100, 51) == 76
    assert av1.blend(64, 200, 3) == 200
    assert av1.blend(0, 200, 3) == 3
    assert av1.blend(1, 1, 0) == 0
    assert av1.blend(32, 1, 0) == 1


def test_interintra_weights():
    assert av1.interintra_weights(av1.MODE_DC, 8) == flat(8, 32)
    assert [row[0] for row in av1.interintra_weights(av1.MODE_V, 8)] == [60, 34, 19, 11, 6, 4, 2, 1]
    assert av1.interintra_weights(av1.MODE_H, 32)[5][1] == 52
    assert av1.interintra_weights(av1.MODE_SMOOTH, 16)[3][9] == 26


def test_hadamard_of_constant_residual():
    coefficients = search.hadamard_4x4([[5] * 4 for _ in range(4)])
    assert coefficients[0][0] == 80
    assert sum(abs(value) for row in coefficients for value in row) == 80
    assert search.satd(flat(8, 10), flat(8, 7)) == 4 * 48
    assert search.satd(flat(32, 0), flat(32, 255)) == 64 * 16 * 255


def test_hadamard_of_single_pixel():
    residual = [[0] * 4 for _ in range(4)]
    residual[2][1] = -3
    coefficients = search.hadamard_4x4(residual)
    assert all(abs(value) == 3 for row in coefficients for value in row)


def test_cost_rounding():
    assert search.rate_cost(256, 5) == 5
    assert search.rate_cost(1, 128) == 1
    assert search.rate_cost(1, 127) == 0
    assert search.rate_cost(65535, 4095) == 1048304
    assert search.cost(1000, 300, 7) == 1008


def test_ties_go_to_lower_index():
    assert search.lowest([5, 3, 3, 7]) == 1
    assert search.lowest([2, 2, 2, 2]) == 0
    assert search.lowest([9, 8, 7, 7]) == 2


def test_flat_block_ties_on_rates():
    rates = [10, 10, 5, 5] + [3] * 16
    outcome = search.search_block(8, [40] * 8, [40] * 8, True, True, flat(8, 40), flat(8, 40),
                                  256, rates, search.av1_mask_reader(8))
    assert outcome["best_mode"] == 2 and outcome["best_wedge"] == 0
    assert outcome["mode_cost"] == 5 and outcome["wedge_cost"] == 3


# Packets

def test_block_command_fields():
    beat = packets.block_command(0xBEEF, 4064, 32, 32, True, False, wait_seq=0xA5)[0]
    fields = packets.decode_block(beat)
    assert beat >> 60 == 1
    assert fields == {"tag": 0xBEEF, "x": 4064, "y": 32, "wait_seq": 0xA5, "wait": True,
                      "have_left": False, "have_above": True, "size": 32}
    assert beat == (1 << 60) | (2 << 51) | (1 << 50) | (1 << 48) | (0xA5 << 40) | (32 << 28) | (4064 << 16) | 0xBEEF


def test_rate_table_layout():
    beats = packets.rate_table(16, list(range(1, 21)))
    assert beats[0] == (3 << 60) | (1 << 51)
    assert (beats[2] >> 24) & 0xFFF == 8
    assert packets.decode_rates(beats) == (16, list(range(1, 21)))


def test_mask_word_layout():
    assert mask_address(16, 5, 7, 10) == (512 + 1 * 8 * 4 + 3 * 4 + 3, 1, 2)
    assert mask_address(32, 15, 31, 31) == (511, 3, 7)
    assert mask_address(8, 0, 0, 0) == (640, 0, 0)
    words = av1_mask_words(8)
    assert len(words) == 32
    beats = packets.mask_load(640, words[:1])
    assert beats[0] == (4 << 60) | (1 << 10) | 640
    assert [(beats[2] >> (7 * k)) & 0x7F for k in range(8)] == av1.wedge_mask(8, 1)[0]


@pytest.mark.parametrize("size", av1.SIZES)
def test_mask_words_hold_every_weight_at_its_address(size):
    words = av1_mask_words(size)
    assert len(words) == 16 * size * size // 32
    base = packets.MASK_BASES[size]
    for wedge in range(av1.WEDGE_TYPES):
        mask = av1.wedge_mask(size, wedge)
        for row in range(size):
            for column in range(size):
                word, slot, position = mask_address(size, wedge, row, column)
                assert words[word - base][slot][position] == mask[row][column]


def test_writeback_layout():
    beats = packets.writeback(7, 16, 48, 16, list(range(16)), list(range(100, 116)))
    assert len(beats) == 5
    assert beats[0] == (6 << 60) | (1 << 32) | (48 << 20) | (16 << 8) | 7
    assert beats[1] & 0xFF == 0 and beats[2] >> 56 == 15 and beats[3] & 0xFF == 100


def test_result_record_layout():
    first, second = packets.result_record(0x1234, 16, 3, 11, (1 << 25) - 1, 5)
    revision = packets.UNIT_REVISION << 24
    assert first == (9 << 60) | revision | (11 << 20) | (3 << 18) | (1 << 16) | 0x1234
    assert second == (5 << 32) | ((1 << 25) - 1)


def test_result_revision():
    assert packets.UNIT_REVISION in (0, 1)
    first, _ = packets.result_record(0, 8, 0, 0, 0, 0)
    assert (first >> 24) & 0xF == packets.UNIT_REVISION


# Unit behaviour

def loaded_unit():
    unit = Unit()
    unit.command(packets.mask_load(640, av1_mask_words(8)))
    return unit


def send_block(unit, tag, x, y, wait_seq=None, have_above=True, have_left=True):
    unit.command(packets.block_command(tag, x, y, 8, have_above, have_left, wait_seq))
    unit.source(packets.source_block(flat(8, 90)))
    unit.inter(packets.inter_block(flat(8, 60)))


def test_set_record_dropped_after_writeback():
    unit = loaded_unit()
    unit.writeback(packets.writeback(5, 0, 0, 8, [1] * 8, [2] * 8))
    unit.command(packets.set_record(4))
    assert unit.record == 5
    send_block(unit, 1, 8, 0, wait_seq=5, have_above=False)
    assert len(unit.results) == 1


def test_set_record_before_any_writeback():
    unit = loaded_unit()
    unit.command(packets.set_record(4))
    assert unit.record == 4
    send_block(unit, 1, 8, 0, wait_seq=5, have_above=False)
    assert not unit.results
    unit.writeback(packets.writeback(5, 0, 0, 8, [1] * 8, [2] * 8))
    assert len(unit.results) == 1


def test_record_compares_modulo_256():
    unit = loaded_unit()
    unit.command(packets.set_record(250))
    send_block(unit, 1, 0, 0, wait_seq=2, have_above=False, have_left=False)
    assert not unit.results
    unit.writeback(packets.writeback(2, 64, 0, 8, [0] * 8, [0] * 8))
    assert len(unit.results) == 1


def test_configuration_bound_at_command():
    unit = loaded_unit()
    unit.command(packets.set_record(0))
    unit.command(packets.lambda_packet(256))
    unit.command(packets.rate_table(8, [1000] * 20))
    send_block(unit, 1, 0, 0, wait_seq=1, have_above=False, have_left=False)
    unit.command(packets.lambda_packet(512))
    send_block(unit, 2, 0, 0, have_above=False, have_left=False)
    unit.writeback(packets.writeback(1, 64, 8, 8, [0] * 8, [0] * 8))
    first, second = unit.results
    assert second["mode_cost"] - first["mode_cost"] == 1000


def test_encoder_rule_violation_is_refused():
    unit = loaded_unit()
    unit.command(packets.set_record(0))
    send_block(unit, 1, 8, 0, wait_seq=3, have_above=False, have_left=False)
    unit.writeback(packets.writeback(2, 0, 0, 8, [1] * 8, [2] * 8))
    with pytest.raises(ModelError):
        unit.writeback(packets.writeback(4, 0, 0, 8, [3] * 8, [4] * 8))


# Generated cases

CASE_NAMES = ["backpressure", "coding_order", "extremes", "idle", "reconfig", "record",
              "reset_a", "reset_b", "reset_gates", "sizes", "wb_sweep", "workload"]


def test_cases_regenerate_byte_for_byte(tmp_path):
    gen_cases.generate(str(tmp_path))
    assert sorted(os.listdir(tmp_path)) == CASE_NAMES
    for name in CASE_NAMES:
        files = sorted(os.listdir(tmp_path / name))
        assert files == sorted(os.listdir(os.path.join(CASES_DIR, name)))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(CASES_DIR, name),
                                                   files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


# Bench checks on bad inputs

def test_bench_fails_on_a_clock_gate_held_open(tmp_path):
    root = os.path.dirname(os.path.dirname(CASES_DIR))
    bad_gate = os.path.join(CASES_DIR, "gate_open", "msu_clock_gate.sv")
    with open(os.path.join(root, "rtl", "files.f")) as handle:
        files = [line.strip() for line in handle if line.strip()]
    assert "rtl/msu_clock_gate.sv" in files
    file_list = tmp_path / "files.f"
    file_list.write_text("\n".join(bad_gate if name == "rtl/msu_clock_gate.sv" else name
                                    for name in files) + "\n")

    print("running the idle and reset_gates bench runs with every clock gate held open")
    result = subprocess.run(["make", "--no-print-directory", "bench", f"BENCH_RTL={file_list}",
                             f"BENCH_DIR={tmp_path / 'bench'}", "BENCH_TESTS=idle reset_gates"],
                            cwd=root, capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode != 0
    assert "0 passed, 2 failed" in result.stdout
    for run in ("idle", "reset_gates"):
        assert f"FAIL {run}" in result.stdout
        assert "gated clock ticks while the unit is idle" in result.stdout.split(f"FAIL {run}")[1].splitlines()[0]
