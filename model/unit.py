# Currant-MSU behaviour at the ports

from . import av1, packets, search

ABOVE_COLUMNS = 4096
LEFT_ROWS = 64


class ModelError(Exception):
    pass


# Mask memory layout

def tile_count(size):
    return (size // 8) * (size // 4)


def mask_address(size, wedge, row, column):
    """Word, slot and pixel column that hold one weight of one wedge."""
    per_row = size // 8
    tile = (row // 4) * per_row + column // 8
    word = (packets.MASK_BASES[size] + (wedge // 4) * tile_count(size) * 4
            + tile * 4 + row % 4)
    return word, wedge % 4, column % 8


def mask_words(size, masks):
    """Words of one size in address order, from a list of 16 wedge masks."""
    words = []
    per_row = size // 8
    for wedge_pass in range(4):
        for tile in range(tile_count(size)):
            top = 4 * (tile // per_row)
            left = 8 * (tile % per_row)
            for row in range(4):
                words.append([masks[4 * wedge_pass + slot][top + row][left:left + 8]
                              for slot in range(4)])
    return words


def av1_mask_words(size):
    return mask_words(size, [av1.wedge_mask(size, wedge) for wedge in range(av1.WEDGE_TYPES)])


def seq_reached(record, seq):
    return record is not None and (record - seq) % 256 < 128


class Unit:
    def __init__(self):
        self.above = [None] * ABOVE_COLUMNS
        self.left = [None] * LEFT_ROWS
        self.masks = [None] * packets.MASK_WORDS
        self.results = []
        self.reset()

    def reset(self):
        self.lam = 0
        self.rates = {size: [0] * search.CANDIDATES for size in av1.SIZES}
        self.record = None
        self.writeback_seen = False
        self.blocks = []
        self.first_pending = 0
        self.sources = 0
        self.inters = 0

    # Command port

    def command(self, beats):
        kind = packets.packet_type(beats[0])
        if len(beats) != packets.command_length(beats[0]):
            raise ModelError("command packet has the wrong length")
        if kind == packets.TYPE_BLOCK:
            self._block(beats[0])
        elif kind == packets.TYPE_LAMBDA:
            self.lam = packets.bits(beats[0], 0, 16)
        elif kind == packets.TYPE_RATES:
            size, rates = packets.decode_rates(beats)
            self.rates[size] = rates
        elif kind == packets.TYPE_MASKS:
            if self.pending():
                raise ModelError("mask load behind a block that is still waiting")
            first_word, words = packets.decode_masks(beats)
            for offset, word in enumerate(words):
                self.masks[first_word + offset] = word
        elif kind == packets.TYPE_SET_RECORD:
            if not self.writeback_seen:
                self.record = packets.bits(beats[0], 0, 8)
        self._advance()

    def _block(self, beat):
        if len(self.pending()) >= 2:
            raise ModelError("third block command while two blocks wait")
        block = packets.decode_block(beat)
        block["lambda"] = self.lam
        block["rates"] = list(self.rates[block["size"]])
        block["source"] = None
        block["inter"] = None
        self.blocks.append(block)

    def pending(self):
        return self.blocks[self.first_pending:]

    # Pixel ports

    def source(self, beats):
        block = self._pixel_owner(self.sources, beats)
        block["source"] = self._pixels(block["size"], beats)
        self.sources += 1
        self._advance()

    def inter(self, beats):
        block = self._pixel_owner(self.inters, beats)
        block["inter"] = self._pixels(block["size"], beats)
        self.inters += 1
        self._advance()

    def _pixel_owner(self, count, beats):
        if count >= len(self.blocks):
            raise ModelError("pixel packet before its block command")
        block = self.blocks[count]
        if len(beats) != packets.block_length(block["size"]):
            raise ModelError("pixel packet has the wrong length")
        return block

    @staticmethod
    def _pixels(size, beats):
        flat = packets.unpack_pixels(beats[1:])
        return [flat[i * size:(i + 1) * size] for i in range(size)]

    # Writeback port

    def writeback(self, beats):
        wb = packets.decode_writeback(beats)
        if len(beats) != packets.writeback_length(wb["size"]):
            raise ModelError("writeback has the wrong length")
        columns = set(range(wb["x"], wb["x"] + wb["size"]))
        rows = {(wb["y"] + k) % LEFT_ROWS for k in range(wb["size"])}

        # check the encoder rule on blocks still in flight
        for block in self.pending():
            if block["wait"] and (block["wait_seq"] - wb["seq"]) % 256 < 128:
                continue
            if columns & self._columns(block) or rows & self._rows(block):
                raise ModelError(
                    f"writeback {wb['seq']} writes neighbors of block tag {block['tag']:#06x}")

        # store the edges
        for k in range(wb["size"]):
            self.above[wb["x"] + k] = wb["bottom_row"][k]
            self.left[(wb["y"] + k) % LEFT_ROWS] = wb["right_column"][k]
        self.record = wb["seq"]
        self.writeback_seen = True
        self._advance()

    @staticmethod
    def _columns(block):
        return set(range(block["x"], block["x"] + block["size"]))

    @staticmethod
    def _rows(block):
        return {(block["y"] + k) % LEFT_ROWS for k in range(block["size"])}

    # Block search

    def _ready(self, block):
        if block["source"] is None or block["inter"] is None:
            return False
        return not block["wait"] or seq_reached(self.record, block["wait_seq"])

    def _advance(self):
        while self.first_pending < len(self.blocks) and self._ready(self.blocks[self.first_pending]):
            self.results.append(self._search(self.blocks[self.first_pending]))
            self.first_pending += 1

    def neighbors(self, block):
        size = block["size"]
        above = self.above[block["x"]:block["x"] + size]
        left = [self.left[(block["y"] + k) % LEFT_ROWS] for k in range(size)]
        if block["have_above"] and None in above:
            raise ModelError(f"block tag {block['tag']:#06x} reads an above pixel never written")
        if block["have_left"] and None in left:
            raise ModelError(f"block tag {block['tag']:#06x} reads a left pixel never written")
        return above, left

    def _mask_reader(self, size):
        def read(wedge):
            weights = []
            for i in range(size):
                row = []
                for j in range(size):
                    word, slot, column = mask_address(size, wedge, i, j)
                    if self.masks[word] is None:
                        raise ModelError(f"wedge pass reads mask word {word} never loaded")
                    row.append(self.masks[word][slot][column])
                weights.append(row)
            return weights
        return read

    def _search(self, block):
        size = block["size"]
        above, left = self.neighbors(block)
        outcome = search.search_block(
            size, above, left, block["have_above"], block["have_left"],
            block["source"], block["inter"], block["lambda"], block["rates"],
            self._mask_reader(size))
        outcome["tag"] = block["tag"]
        outcome["size"] = size
        outcome["above"] = above
        outcome["left"] = left
        outcome["beats"] = packets.result_record(
            block["tag"], size, outcome["best_mode"], outcome["best_wedge"],
            outcome["mode_cost"], outcome["wedge_cost"])
        return outcome
