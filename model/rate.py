#!/usr/bin/env python3
import argparse
import collections
import sys

import warp_model as wm

FIELD_STORE_LATENCY = 120
# A command that reads four banks can only leave in a cycle with no beat at
# the west port, so jumps are split into reads of two banks.
MAX_BANKS_PER_COMMAND = 2
BEATS = 16
SLOTS = 64
FIFO_DEPTH = 256
FIFO_LATENCY = 4
CREDITS = 24
CREDIT_RETURN = 13
PIXEL_LATENCY = 11


class CacheError(Exception):
    pass


class Engine:
    """Cycle estimate of the tag unit, fill path, delay FIFO and issue rule."""

    def __init__(self, config, check=False):
        self.config = config
        self.check = check
        self.edge = 0

        # TAG ARRAY
        self.tags = {}
        self.slot_tag = [None] * SLOTS
        self.pending = [False] * SLOTS
        self.references = [0] * SLOTS
        self.last_use = [0] * SLOTS

        # FILL PATH
        self.requests = collections.deque()
        self.store_free = 0
        self.port_bank = {}
        self.writes = collections.defaultdict(list)
        self.clears = collections.defaultdict(list)

        # DELAY FIFO AND ISSUE
        self.fifo = collections.deque()
        self.reads = {}
        self.credits = CREDITS
        self.credit_returns = collections.defaultdict(int)

        # LANE BANKS
        self.banks = [[None] * 256 for _ in range(4)]
        self.counts = collections.Counter()

    # TAG UNIT
    def victims(self):
        return [s for s in range(SLOTS) if self.references[s] == 0 and not self.pending[s]]

    def allocate(self, y, tile):
        free = self.victims()
        if not free:
            raise CacheError("no victim")
        slot = min(free, key=lambda s: (self.last_use[s], s))
        old = self.slot_tag[slot]
        if old is not None and self.tags.get(old) == slot:
            del self.tags[old]
        self.tags[(y, tile)] = slot
        self.slot_tag[slot] = (y, tile)
        self.pending[slot] = True
        self.requests.append((slot, y, wm.tile_origin(tile, y)))
        self.counts["requests"] += 1
        return slot

    def plan(self, rows, position, first):
        """Reads of one pixel per window row, or None when the tag unit must stall."""
        x, y, qx, qy = position
        xi = x >> 6
        yi = y >> 6
        reads = []
        lookups = set()
        for k in range(4):
            row_y = yi - 1 + k
            wa = wm.word_index(xi - 1, row_y)
            state = rows[k]
            if state is not None and not first and state[0] == row_y and state[1] == wa + 1:
                words = []
            elif state is not None and not first and state[0] == row_y and state[1] == wa:
                words = [wa + 1]
            else:
                words = [wa, wa + 1]
            current = None if state is None or state[0] != row_y else state[1] >> 4
            for word in words:
                if word >> 4 != current:
                    lookups.add((row_y, word >> 4))
                    current = word >> 4
            reads.append((row_y, words))

        misses = [key for key in lookups if key not in self.tags]
        if len(misses) > len(self.victims()):
            return None
        return reads

    def commit(self, rows, reads):
        """Take the lookups, references and row moves of a planned pixel."""
        planned = []
        for k, (row_y, words) in enumerate(reads):
            row_reads = []
            for word in words:
                tile = word >> 4
                state = rows[k]
                if state is not None and state[0] == row_y and state[1] >> 4 == tile:
                    slot = state[2]
                else:
                    slot = self.tags.get((row_y, tile))
                    if slot is None:
                        slot = self.allocate(row_y, tile)
                    else:
                        self.counts["hits"] += 1
                    self.last_use[slot] = self.edge
                self.references[slot] += 1
                if state is None or state[2] != slot:
                    if state is not None:
                        self.references[state[2]] -= 1
                    self.references[slot] += 1
                rows[k] = (row_y, word, slot)
                row_reads.append((wm.word_bank(row_y, word), k, wm.word_address(slot, word), slot, (row_y, word)))
            planned.append(row_reads)
        return planned

    @staticmethod
    def pack(planned):
        """Split the reads into commands: one word for each bank and each row, two banks at most."""
        commands = []
        while any(planned):
            used = set()
            command = []
            for k in range(4):
                if len(command) < MAX_BANKS_PER_COMMAND and planned[k] and planned[k][0][0] not in used:
                    read = planned[k].pop(0)
                    used.add(read[0])
                    command.append(read)
            commands.append(command)
        return commands or [[]]

    def forget_rows(self, rows):
        for k in range(4):
            if rows[k] is not None:
                self.references[rows[k][2]] -= 1
                rows[k] = None

    # FIELD STORE
    def send_request(self):
        if not self.requests:
            return
        slot, y, origin = self.requests.popleft()
        start = max(self.edge + FIELD_STORE_LATENCY, self.store_free)
        self.store_free = start + BEATS
        for beat in range(BEATS):
            edge = start + beat
            word = wm.word_index(origin, y) + beat
            bank = wm.word_bank(y, word)
            self.port_bank[edge] = bank
            self.writes[edge + 3].append((bank, wm.word_address(slot, word), (y, word), origin, beat))
        self.clears[start + BEATS - 1 + 3].append(slot)

    # ISSUE
    def try_issue(self):
        if not self.fifo:
            return
        written, command, pixel = self.fifo[0]
        if written + FIFO_LATENCY > self.edge:
            return
        if any(self.pending[read[3]] for read in command):
            self.counts["wait_pending"] += 1
            return
        beat_bank = self.port_bank.get(self.edge - 1)
        if beat_bank is not None and any(read[0] == beat_bank for read in command):
            self.counts["wait_fill"] += 1
            return
        if pixel is not None:
            if self.credits == 0:
                self.counts["wait_credit"] += 1
                return
            self.credits -= 1
            self.credit_returns[self.edge + CREDIT_RETURN] += 1
        self.fifo.popleft()
        self.reads[self.edge + 2] = (command, pixel)
        return pixel

    # EDGE UPDATES
    def apply_edge(self, field, windows, checked):
        edge = self.edge
        read_banks = set()
        issued = self.reads.pop(edge, None)
        if issued is not None:
            read_banks = {read[0] for read in issued[0]}
        for bank, address, identity, origin, beat in self.writes.pop(edge, ()):
            if bank in read_banks:
                raise CacheError("fill write and read of bank %d at edge %d" % (bank, edge))
            if self.check:
                data = wm.beat_texels(origin, identity[0], beat, field.seed, self.config)
                self.banks[bank][address] = (identity, data)
        self.port_bank.pop(edge - 1, None)

        if issued is not None:
            command, pixel = issued
            for bank, k, address, slot, identity in command:
                self.references[slot] -= 1
                if self.check:
                    stored = self.banks[bank][address]
                    if stored is None or stored[0] != identity:
                        raise CacheError("row %d read %s, expected %s" % (k, stored and stored[0], identity))
                    windows[k] = (windows[k][1], stored)
            if pixel is not None and self.check:
                checked.append(self.lane_pixel(windows, pixel))

        for slot in self.clears.pop(edge, ()):
            self.pending[slot] = False
        self.credits += self.credit_returns.pop(edge, 0)

    @staticmethod
    def lane_pixel(windows, position):
        """Filter one pixel from the window registers, as the lanes do."""
        x, y, qx, qy = position
        xi = x >> 6
        yi = y >> 6
        offset = wm.window_offset(xi, yi)
        wx = wm.weights(x & 63, qx)
        wy = wm.weights(y & 63, qy)
        components = []
        for comp in range(4):
            taps = []
            for k in range(4):
                a, b = windows[k]
                row_y = yi - 1 + k
                wa = wm.word_index(xi - 1, row_y)
                if a is None or b is None or a[0] != (row_y, wa) or b[0] != (row_y, wa + 1):
                    raise CacheError("window row %d holds %s, %s for word %d of row %d"
                                     % (k, a and a[0], b and b[0], wa, row_y))
                texels = a[1][4 * comp:4 * comp + 4] + b[1][4 * comp:4 * comp + 4]
                e = (offset - k) & 3
                taps.append(texels[e:e + 4])
            components.append(wm.filter_window(taps, wx, wy))
        return wm.pack_pixel(components)

    # FIELD
    def run_field(self, field, lines=None, limit=None):
        """Render one field; returns (pixels, first edge, edge of the last pixel at the port)."""
        config = self.config
        lines = config.lines if lines is None else lines
        h = wm.field_constants(config.ustep)
        start = self.edge

        # Field start: tags invalid, window state forgotten.
        self.tags.clear()
        self.slot_tag = [None] * SLOTS
        rows = [None] * 4
        windows = [(None, None)] * 4
        checked = []

        line = 0
        positions = []
        index = 0
        queued = collections.deque()
        issued = 0
        total = config.width * lines
        last_pixel_edge = start
        while issued < total or self.reads:
            # Issue decision for this edge uses the state left by the previous edge.
            if self.try_issue() is not None:
                issued += 1
                last_pixel_edge = self.edge + PIXEL_LATENCY

            # Tag unit
            if not queued and (index < len(positions) or line < lines):
                if index == len(positions):
                    positions = wm.line_positions(config, field.grid, line, field.parity, h)
                    index = 0
                    line += 1
                reads = self.plan(rows, positions[index], index == 0)
                if reads is None:
                    self.counts["wait_victim"] += 1
                else:
                    planned = self.commit(rows, reads)
                    commands = self.pack(planned)
                    for n, command in enumerate(commands):
                        queued.append((command, positions[index] if n == len(commands) - 1 else None))
                    index += 1
            if queued and len(self.fifo) < FIFO_DEPTH:
                command, pixel = queued.popleft()
                self.fifo.append((self.edge, command, pixel))
                self.counts["commands"] += 1
                if pixel is None:
                    self.counts["fetch_only"] += 1
            elif queued:
                self.counts["fifo_full"] += 1

            self.send_request()
            self.apply_edge(field, windows, checked)
            self.edge += 1
            if limit is not None and self.edge - start > limit:
                raise CacheError("field did not finish in %d cycles" % limit)

        self.forget_rows(rows)
        return checked, start, last_pixel_edge


def measure(config, grid, lines, parity=0):
    engine = Engine(config)
    field = wm.Field(parity, grid, 0)
    _, start, end = engine.run_field(field, lines)
    pixels = config.width * lines
    return pixels / (end - start), engine.counts


# RATE TABLE WARPS
def slope_mapping(slope, compression):
    def mapping(u, r):
        return compression * u, slope * u + r / 2
    return mapping


def main():
    parser = argparse.ArgumentParser(description="Pixels per cycle of the warp engine on the sustained workload.")
    parser.add_argument("--lines", type=int, default=540, help="workload lines (a band from line 0)")
    parser.add_argument("--table-lines", type=int, default=16, help="lines for each table entry")
    parser.add_argument("--no-table", action="store_true")
    args = parser.parse_args()

    config = wm.workload_config(args.lines)
    rate, counts = measure(config, wm.workload_grid(), args.lines)
    print("workload: 1080i field, %d lines of 1920, PW = PH = 120" % args.lines)
    print("  pixels per cycle %.3f" % rate)
    print("  beats per pixel %.3f" % (counts["requests"] * BEATS / (1920 * args.lines)))
    print("  commands per pixel %.3f" % (counts["commands"] / (1920 * args.lines)))
    print("  head waits: pending %d, fill bank %d, credit %d; tag stalls: victim %d"
          % (counts["wait_pending"], counts["wait_fill"], counts["wait_credit"], counts["wait_victim"]))
    sys.stdout.flush()
    if args.no_table:
        return

    slopes = (0, 0.05, 0.1, 0.2, 0.5)
    compressions = (1, 1.5, 2)
    print("rate table: pixels per cycle / beats per pixel, %d lines of 1920, 1080i, PW = PH = 120"
          % args.table_lines)
    print("  slope   " + "".join("  c=%-12s" % c for c in compressions))
    for slope in slopes:
        cells = []
        for compression in compressions:
            grid = wm.grid_from_mapping(slope_mapping(slope, compression), 120, 120)
            rate, counts = measure(wm.workload_config(args.table_lines), grid, args.table_lines)
            beats = counts["requests"] * BEATS / (1920 * args.table_lines)
            cells.append("%.3f / %.2f" % (rate, beats))
        print("  %-6s  " % slope + "".join("  %-14s" % cell for cell in cells))
        sys.stdout.flush()

if __name__ == "__main__":
    main()
