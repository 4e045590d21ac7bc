# Test case builder

import os
import random

from . import av1, packets
from .unit import Unit, ModelError, av1_mask_words

PORTS = ("cmd", "src", "inter", "wb")
GATE_LIMIT = 1 << 16


class Case:
    """Stimulus of one case, built in an order that its gates enforce.

    Every packet is fed to the unit model at the point where it is added, so
    the gates must make that order the only one that matters for the
    results. The builder adds the gates that the encoder rule and the
    neighbor reads need and refuses gates that the order cannot meet."""

    def __init__(self, name, seed, first_seq=0, unit=None):
        self.name = name
        self.rng = random.Random(seed)
        self.unit = unit or Unit()
        self.streams = {port: [] for port in PORTS}
        self.first_seq = first_seq
        self.blocks = []
        self.writeback_ends = []
        self.set_record_end = 0
        self.tags = set()
        self.info = {}

    # Stream helpers

    def count(self, port):
        return len(self.streams[port])

    def _append(self, port, beats, gates=None, delays=None):
        gates = gates or {}
        delays = delays or {}
        for index, beat in enumerate(beats):
            after_res, after_cmd, after_wb = gates.get(index, (0, 0, 0))
            delay = delays.get(index, 0)

            # refuse a gate that the build order cannot meet, because it deadlocks
            if after_res > len(self.unit.results):
                raise ModelError(f"{self.name}: {port} beat waits for result {after_res} "
                                 f"of {len(self.unit.results)} so far")
            if after_cmd > self.count("cmd") or after_wb > self.count("wb"):
                raise ModelError(f"{self.name}: {port} beat gated on a later beat")
            for value in (after_res, after_cmd, after_wb, delay):
                if not 0 <= value < GATE_LIMIT:
                    raise ModelError(f"{self.name}: gate {value} out of range")
            self.streams[port].append((after_res, after_cmd, after_wb, delay, beat))

    def seq(self, index):
        return (self.first_seq + index) % 256

    @property
    def next_writeback(self):
        return len(self.writeback_ends)

    def pixels(self, size, low=0, high=255):
        return [[self.rng.randint(low, high) for _ in range(size)] for _ in range(size)]

    def noisy(self, pixels, spread):
        return [[min(255, max(0, value + self.rng.randint(-spread, spread))) for value in row]
                for row in pixels]

    def shaped_pixels(self, size, x, y, have_above, have_left):
        """Source and inter pixels that follow the stored edges in one of several ways."""
        above = [128 if value is None else value for value in self.unit.above[x:x + size]]
        left = [128 if value is None else value
                for value in (self.unit.left[(y + k) % 64] for k in range(size))]
        style = self.rng.choice(av1.MODES + (None,))
        if style is None:
            source = self.pixels(size)
        else:
            source = self.noisy(av1.predict(style, size, above, left, have_above, have_left), 6)
        return source, self.noisy(source, 40)

    def new_tag(self):
        while True:
            tag = self.rng.randrange(1 << 16)
            if tag not in self.tags:
                self.tags.add(tag)
                return tag

    # Command packets

    def command(self, beats, after_res=0, after_cmd=0, after_wb=0, delay=0):
        self._append("cmd", beats, {0: (after_res, after_cmd, after_wb)}, {0: delay})
        self.unit.command(beats)

    def set_lambda(self, value, **gates):
        self.command(packets.lambda_packet(value), **gates)

    def set_rates(self, size, rates, **gates):
        self.command(packets.rate_table(size, rates), **gates)

    def load_masks(self, first_word, words, **gates):
        self.command(packets.mask_load(first_word, words), **gates)

    def load_av1_masks(self, sizes):
        for size in sizes:
            self.load_masks(packets.MASK_BASES[size], av1_mask_words(size))

    def set_record(self, seq, after_wb=None, **gates):
        # keep the set and the writebacks in build order unless told otherwise
        if after_wb is None:
            after_wb = self.count("wb")
        self.command(packets.set_record(seq), after_wb=after_wb, **gates)
        self.set_record_end = self.count("cmd")

    # Blocks

    def block(self, size, x, y, have_above=True, have_left=True, wait=None,
              source=None, inter=None, tag=None, after_res=0, after_cmd=0,
              after_wb=0, delay=0, pixel_delay=0, pixel_after_res=0):
        """Add a block. wait is the build index of a writeback, or None."""
        last = self.next_writeback - 1
        if wait is None or wait < last:
            after_wb = max(after_wb, self.count("wb"))
            reads_after = max(last, -1 if wait is None else wait)
        else:
            reads_after = wait
        if tag is None:
            tag = self.new_tag()
        wait_seq = None if wait is None else self.seq(wait)
        if source is None:
            source, shaped_inter = self.shaped_pixels(size, x, y, have_above, have_left)
            inter = shaped_inter if inter is None else inter
        if inter is None:
            inter = self.pixels(size)

        self.command(packets.block_command(tag, x, y, size, have_above, have_left, wait_seq),
                     after_res=after_res, after_cmd=after_cmd, after_wb=after_wb, delay=delay)
        self.blocks.append({"index": len(self.blocks), "size": size, "x": x, "y": y,
                            "reads_after": reads_after, "tag": tag,
                            "source_start": self.count("src")})

        pixel_gates = {0: (pixel_after_res, 0, 0)}
        beats = packets.source_block(source)
        self._append("src", beats, pixel_gates, {0: pixel_delay})
        self.unit.source(beats)
        beats = packets.inter_block(inter)
        self._append("inter", beats, pixel_gates, {0: pixel_delay})
        self.unit.inter(beats)
        return len(self.blocks) - 1

    def hold_source(self, index, after_wb):
        """Hold a block's source packet until after_wb writeback beats are accepted.

        The model took the pixels when the block was added, so use this only where the
        results do not depend on when the block starts."""
        if after_wb > self.count("wb"):
            raise ModelError(f"{self.name}: source of block {index} held on a later beat")

        # refuse a hold behind a writeback that waits for this block's result, because it deadlocks
        if any(gates[0] > index for gates in self.streams["wb"][:after_wb]):
            raise ModelError(f"{self.name}: source of block {index} held behind its own result")
        position = self.blocks[index]["source_start"]
        after_res, after_cmd, held, delay, beat = self.streams["src"][position]
        self.streams["src"][position] = (after_res, after_cmd, max(held, after_wb), delay, beat)

    # Writebacks

    def touches(self, block, x, y, size):
        columns = range(block["x"], block["x"] + block["size"])
        rows = {(block["y"] + k) % 64 for k in range(block["size"])}
        if any(x <= column < x + size for column in columns):
            return True
        return any((y + k) % 64 in rows for k in range(size))

    def writeback(self, x, y, size, bottom_row=None, right_column=None, after_res=0,
                  after_cmd=0, delay=0, beat_delay=0, last_after_cmd=0,
                  last_delay=None, value=None):
        index = self.next_writeback
        if value is not None:
            bottom_row = [value] * size
            right_column = [value] * size
        if bottom_row is None:
            bottom_row = [self.rng.randrange(256) for _ in range(size)]
        if right_column is None:
            right_column = [self.rng.randrange(256) for _ in range(size)]

        # hold the writeback until every block whose neighbors it writes has its result out
        for block in self.blocks:
            if block["reads_after"] < index and self.touches(block, x, y, size):
                after_res = max(after_res, block["index"] + 1)
        after_cmd = max(after_cmd, self.set_record_end)

        beats = packets.writeback(self.seq(index), x, y, size, bottom_row, right_column)
        last = len(beats) - 1
        gates = {0: (after_res, after_cmd, 0)}
        delays = {k: beat_delay for k in range(1, len(beats))}
        delays[0] = delay
        if last_after_cmd:
            gates[last] = (0, last_after_cmd, 0)
        if last_delay is not None:
            delays[last] = last_delay
        self._append("wb", beats, gates, delays)
        self.unit.writeback(beats)
        self.writeback_ends.append(self.count("wb"))
        return index

    def writeback_edges(self, block_x, block_y, size, have_above, have_left, **options):
        """Write the above and left neighbors of a block from the blocks beside it."""
        written = []
        if have_above:
            written.append(self.writeback(block_x, block_y - size, size, **options))
        if have_left:
            written.append(self.writeback(block_x - size, block_y, size, **options))
        return written

    # Output

    def check_complete(self):
        if self.unit.pending():
            raise ModelError(f"{self.name}: {len(self.unit.pending())} blocks never start")
        if len(self.unit.results) != len(self.blocks):
            raise ModelError(f"{self.name}: results and blocks differ in number")

    def write(self, root):
        self.check_complete()
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        for port in PORTS:
            lines = []
            for after_res, after_cmd, after_wb, delay, beat in self.streams[port]:
                word = (after_res << 112) | (after_cmd << 96) | (after_wb << 80) | (delay << 64) | beat
                lines.append(f"{word:032X}")
            lines.append("F" * 32)
            write_lines(os.path.join(folder, f"{port}.hex"), lines)
        # The expected records carry 0 in the revision field (beat 0, bits 27:24): the bench's
        # result monitor puts the unit's own revision there, so the files serve any revision.
        lines = []
        for result in self.unit.results:
            first, second = result["beats"]
            lines += [f"{first & ~(0xF << 24):016X}", f"{second:016X}"]
        lines.append("F" * 16)
        write_lines(os.path.join(folder, "res.hex"), lines)
        info = {"blocks": len(self.blocks)}
        info.update(self.info)
        write_lines(os.path.join(folder, "info.txt"), [f"{key} {value}" for key, value in info.items()])

    def summary(self):
        counts = ", ".join(f"{port} {self.count(port)}" for port in PORTS)
        return f"{self.name}: {len(self.blocks)} blocks, {counts}, res {2 * len(self.unit.results)} beats"


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")
