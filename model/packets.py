# Packet encoders and decoders

TYPE_BLOCK = 1
TYPE_LAMBDA = 2
TYPE_RATES = 3
TYPE_MASKS = 4
TYPE_SET_RECORD = 5
TYPE_WRITEBACK = 6
TYPE_SOURCE = 7
TYPE_INTER = 8
TYPE_RESULT = 9

# Revision field of the result record, as the RTL sends it
UNIT_REVISION = 1

SIZE_CODES = {8: 0, 16: 1, 32: 2}
SIZE_OF_CODE = {code: size for size, code in SIZE_CODES.items()}

MASK_WORDS = 672
MASK_BASES = {32: 0, 16: 512, 8: 640}


def field(value, low, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit {width} bits")
    return value << low


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def header(kind):
    return field(kind, 60, 4)


def pack_pixels(pixels):
    """Eight pixels per beat, lowest-numbered pixel in bits 7:0."""
    if len(pixels) % 8:
        raise ValueError("pixel count is not a multiple of 8")
    beats = []
    for start in range(0, len(pixels), 8):
        beat = 0
        for k, pixel in enumerate(pixels[start:start + 8]):
            beat |= field(pixel, 8 * k, 8)
        beats.append(beat)
    return beats


def unpack_pixels(beats):
    return [bits(beat, 8 * k, 8) for beat in beats for k in range(8)]


# Command port

def block_command(tag, x, y, size, have_above, have_left, wait_seq=None):
    if x % size or y % size:
        raise ValueError("block position is not a multiple of its size")
    beat = header(TYPE_BLOCK) | field(tag, 0, 16) | field(x, 16, 12) | field(y, 28, 12)
    if wait_seq is not None:
        beat |= field(wait_seq, 40, 8) | field(1, 48, 1)
    beat |= field(int(have_left), 49, 1) | field(int(have_above), 50, 1)
    beat |= field(SIZE_CODES[size], 51, 2)
    return [beat]


def lambda_packet(value):
    return [header(TYPE_LAMBDA) | field(value, 0, 16)]


def rate_table(size, rates):
    if len(rates) != 20:
        raise ValueError("a rate table holds 20 rates")
    beats = [header(TYPE_RATES) | field(SIZE_CODES[size], 51, 2)]
    for k in range(4):
        beat = 0
        for i in range(5):
            beat |= field(rates[5 * k + i], 12 * i, 12)
        beats.append(beat)
    return beats


def mask_load(first_word, words):
    """words: list of mask words, each four slots of eight weights."""
    if first_word + len(words) > MASK_WORDS:
        raise ValueError("mask load runs past word 671")
    beats = [header(TYPE_MASKS) | field(first_word, 0, 10) | field(len(words), 10, 10)]
    for word in words:
        for slot in word:
            beat = 0
            for k, weight in enumerate(slot):
                if weight > 64:
                    raise ValueError("mask weight above 64")
                beat |= field(weight, 7 * k, 7)
            beats.append(beat)
    return beats


def set_record(seq):
    return [header(TYPE_SET_RECORD) | field(seq, 0, 8)]


# Other input ports

def writeback(seq, x, y, size, bottom_row, right_column):
    if len(bottom_row) != size or len(right_column) != size:
        raise ValueError("writeback edge length differs from the size")
    beat = header(TYPE_WRITEBACK) | field(seq, 0, 8) | field(x, 8, 12) | field(y, 20, 12)
    beat |= field(SIZE_CODES[size], 32, 2)
    return [beat] + pack_pixels(bottom_row) + pack_pixels(right_column)


def source_block(pixels):
    return [header(TYPE_SOURCE)] + pack_pixels([p for row in pixels for p in row])


def inter_block(pixels):
    return [header(TYPE_INTER)] + pack_pixels([p for row in pixels for p in row])


# Result records

def result_record(tag, size, best_mode, best_wedge, mode_cost, wedge_cost):
    first = header(TYPE_RESULT) | field(tag, 0, 16) | field(SIZE_CODES[size], 16, 2)
    first |= field(best_mode, 18, 2) | field(best_wedge, 20, 4) | field(UNIT_REVISION, 24, 4)
    second = field(mode_cost, 0, 25) | field(wedge_cost, 32, 25)
    return [first, second]


# Decoding

def packet_type(beat):
    return bits(beat, 60, 4)


def command_length(beat):
    """Beats in the command packet that starts with this header."""
    kind = packet_type(beat)
    if kind == TYPE_RATES:
        return 5
    if kind == TYPE_MASKS:
        return 1 + 4 * bits(beat, 10, 10)
    return 1


def decode_block(beat):
    return {
        "tag": bits(beat, 0, 16),
        "x": bits(beat, 16, 12),
        "y": bits(beat, 28, 12),
        "wait_seq": bits(beat, 40, 8),
        "wait": bool(bits(beat, 48, 1)),
        "have_left": bool(bits(beat, 49, 1)),
        "have_above": bool(bits(beat, 50, 1)),
        "size": SIZE_OF_CODE[bits(beat, 51, 2)],
    }


def decode_rates(beats):
    size = SIZE_OF_CODE[bits(beats[0], 51, 2)]
    rates = [bits(beats[1 + k], 12 * i, 12) for k in range(4) for i in range(5)]
    return size, rates


def decode_masks(beats):
    first_word = bits(beats[0], 0, 10)
    count = bits(beats[0], 10, 10)
    words = []
    for n in range(count):
        slots = beats[1 + 4 * n:5 + 4 * n]
        words.append([[bits(beat, 7 * k, 7) for k in range(8)] for beat in slots])
    return first_word, words


def decode_writeback(beats):
    head = beats[0]
    size = SIZE_OF_CODE[bits(head, 32, 2)]
    per_edge = size // 8
    return {
        "seq": bits(head, 0, 8),
        "x": bits(head, 8, 12),
        "y": bits(head, 20, 12),
        "size": size,
        "bottom_row": unpack_pixels(beats[1:1 + per_edge]),
        "right_column": unpack_pixels(beats[1 + per_edge:1 + 2 * per_edge]),
    }


def writeback_length(size):
    return 1 + size // 4


def block_length(size):
    return 1 + size * size // 8
