#!/usr/bin/env python3
"""Writes the testbench runs of rct_slice under tests/cases."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rct_model as model

COMMAND = "python3 model/make_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

PERIOD = 28
RESET_CYCLES = 6
TAIL_CROSSINGS = 3

WORDS_EXACT = 0
WORDS_FRAMING = 1
WORDS_NONE = 3
ROWS_ANY = 4

RECORD_DIGITS = 94

# towers per cycle (N), the delivered value first. Every run has its cases
# at that N, and a run whose cases differ at another N has them again as
# NAME_nN.
TOWERS_PER_CYCLE = (8, 4, 16)
SUFFIXES = (".ctl", ".lnk", ".brd", ".exp")


class Crossing:
    def __init__(self, boundary, skews, rng):
        self.boundary = boundary
        self.skews = list(skews)
        self.towers = [0] * model.TOWERS
        self.control = {}
        self.flips = {}
        self.marker_word = [rng.getrandbits(16) for _ in range(model.LINKS)]
        self.idle_word = [rng.getrandbits(16) for _ in range(model.LINKS)]
        self.markers = [[1] + [0] * 13 for _ in range(model.LINKS)]
        self.north_row = 0
        self.south_row = 0
        self.writes = []
        self.strobe = True
        self.dropped = False
        self.first_after_drop = False

    def packet(self, link, target, address, data, start=0, **spare):
        frames = model.packet_frames(target, address, data, **spare)
        for i, frame in enumerate(frames):
            assert (link, start + i) not in self.control
            self.control[(link, start + i)] = frame
        if model.valid_target(target, address):
            self.writes.append((link, target, address, data))

    def control_frame(self, link, frame, payload):
        self.control[(link, frame)] = model.make_frame(1, payload)

    def flip(self, link, frame, *bits):
        mask = self.flips.get((link, frame), 0)
        for bit in bits:
            mask ^= 1 << bit
        self.flips[(link, frame)] = mask

    def cell(self, e, r, em_code, had_code=0, feature=0):
        link = model.link_of_ring(e)
        self.towers[16 * link + 2 * r] = (feature << 8) | em_code
        self.towers[16 * link + 2 * r + 1] = had_code

    def frames(self, link):
        frames = []
        for f in range(model.FRAMES):
            if (link, f) in self.control:
                frame = self.control[(link, f)]
            else:
                a = self.towers[16 * link + 2 * f]
                b = self.towers[16 * link + 2 * f + 1]
                frame = model.make_frame(0, model.tower_payload(a, b))
            frames.append(frame ^ self.flips.get((link, f), 0))
        return frames

    def link_words(self):
        words = []
        for link in range(model.LINKS):
            data = model.frames_to_words(self.frames(link))
            words.append([self.marker_word[link]] + data + [self.idle_word[link]])
        return words


class Run:
    # set by main before each run is drawn
    towers_per_cycle = TOWERS_PER_CYCLE[0]

    def __init__(self, name, seed, skews):
        self.name = name
        self.rng = random.Random(seed)
        self.skews = list(skews)
        self.crossings = []
        self.resets = []
        self.strays = []
        self.workload = False
        self.rows_full = False
        self.effective = set()
        self.next_boundary = None
        self.after_drop = False
        self.restart(0, RESET_CYCLES, list(skews))

    # timeline

    def restart(self, fall, rise, skews, delay=0):
        self.resets.append((fall, rise))

        # The first strobe comes in the first core cycle after the core domain
        # leaves reset, or delay cycles later. Its crossing is dropped; its
        # markers are sent at skew 3 or more, once the half domain is out of
        # reset, so that it counts no marker error.
        boundary = rise + 2 + delay
        dropped = Crossing(boundary, [max(3, s) for s in skews], self.rng)
        dropped.marker_word = [0] * model.LINKS
        dropped.idle_word = [0] * model.LINKS
        dropped.dropped = True
        self.crossings.append(dropped)
        self.skews = list(skews)
        self.next_boundary = boundary + PERIOD
        self.after_drop = True
        return dropped

    def crossing(self, strobe=True):
        last = self.crossings[-1]
        if not last.dropped:
            for _, target, address, _ in last.writes:
                if target < 20:
                    self.effective.add((target, address))
        c = Crossing(self.next_boundary, self.skews, self.rng)
        c.strobe = strobe
        if self.after_drop:
            # the dropped crossing's last data words may lie under the marker
            # word and frame 0 of this one, so these stay zero
            c.marker_word = [0] * model.LINKS
            c.first_after_drop = True
        self.after_drop = False
        self.crossings.append(c)
        self.next_boundary += PERIOD
        return c

    def reset(self, offset, length, skews, delay=0):
        fall = self.crossings[-1].boundary + offset
        assert offset < PERIOD
        return self.restart(fall, fall + length, skews, delay)

    def stray(self, offset):
        self.strays.append(self.crossings[-1].boundary + offset)

    def move(self, offset):
        self.next_boundary = self.crossings[-1].boundary + offset

    def codes(self):
        return [a for a in range(256) if all((j, a) in self.effective for j in range(20))]

    # traffic helpers

    def random_towers(self, c, codes, feature_rate=0.1, em_zero=0.7, had_zero=0.9):
        for i in range(model.TOWERS):
            feature = int(self.rng.random() < feature_rate)
            zero = had_zero if i % 2 else em_zero
            code = 0 if self.rng.random() < zero else self.rng.choice(codes)
            c.towers[i] = (feature << 8) | code
        if c.first_after_drop:
            for link in range(model.LINKS):
                c.towers[16 * link] = 0
                c.towers[16 * link + 1] = 0

    def random_rows(self, c, em_values, hv_rate=0.1, zero=0.7):
        for side in ("north_row", "south_row"):
            cells = [(0 if self.rng.random() < zero else self.rng.choice(em_values),
                      int(self.rng.random() < hv_rate)) for _ in range(model.RINGS)]
            setattr(c, side, model.pack_border_row(cells))

    def free_start(self, c, link):
        # frame 0 of the first accepted crossing can lie under the dropped one
        first = 1 if c.first_after_drop else 0
        starts = [s for s in range(first, 5)
                  if all((link, s + i) not in c.control for i in range(4))]
        return self.rng.choice(starts)

    def write(self, c, link, target, address, data, start=None, **spare):
        if start is None:
            start = self.free_start(c, link)
        spare.setdefault("header_spare", self.rng.getrandbits(10))
        spare.setdefault("address_spare", self.rng.getrandbits(5))
        spare.setdefault("check_spare", self.rng.getrandbits(10))
        c.packet(link, target, address, data, start=start, **spare)
        return model.packet_payloads(target, address, data, **spare)

    def setup(self, entries, traffic=None):
        """Write the entries, ten per crossing, address 0 of the linearization
        tables first so that crossings with zero towers are defined early."""
        first = sorted(k for k in entries if k[0] < 20 and k[1] == 0)
        rest = [k for k in entries if k not in first]
        order = first + rest
        while order:
            batch, order = order[:model.LINKS], order[model.LINKS:]
            c = self.crossing()
            links = list(range(model.LINKS))
            self.rng.shuffle(links)
            for link, key in zip(links, batch):
                self.write(c, link, key[0], key[1], entries[key])
            if traffic is not None:
                traffic(c)
        return c

    # build

    def build(self):
        for _ in range(TAIL_CROSSINGS):
            self.crossing()
        self.crossings.sort(key=lambda c: c.boundary)
        self.ncycles = self.crossings[-1].boundary + PERIOD
        self.stimulus()
        self.track_phase()
        self.expect()

    def stimulus(self):
        ncycles = self.ncycles
        crossings = self.crossings

        self.rst = [1] * ncycles
        for fall, rise in self.resets:
            for i in range(fall, rise):
                self.rst[i] = 0
        self.strobe = [0] * ncycles
        for c in crossings:
            if c.strobe:
                self.strobe[c.boundary] = 1
        for cycle in self.strays:
            self.strobe[cycle] = 1

        # link words on the bench's own half-cycle grid, a later crossing
        # taking the slots where two overlap
        placed = [dict() for _ in range(model.LINKS)]
        for c in crossings:
            words = c.link_words()
            for link in range(model.LINKS):
                for w in range(14):
                    edge = c.boundary + 2 * (w + c.skews[link])
                    placed[link][edge] = (words[link][w], c.markers[link][w])
        edges = []
        for i, c in enumerate(crossings):
            end = crossings[i + 1].boundary if i + 1 < len(crossings) else ncycles + 2
            edges += range(c.boundary, end, 2)

        # a value loaded at cycle i is driven after edge i - 1 and sampled at edge i
        self.link_load = {}
        for edge in edges:
            if edge - 1 < 0 or edge - 1 >= ncycles:
                continue
            data = 0
            marker = 0
            for link in range(model.LINKS):
                word, flag = placed[link].get(edge, (0, 0))
                data |= word << (16 * link)
                marker |= flag << link
            self.link_load[edge - 1] = (data, marker)

        self.border_load = {}
        for c in crossings:
            for offset, value in ((41, (c.north_row, 0)), (43, (0, c.south_row)), (45, (0, 0))):
                if c.boundary + offset < ncycles:
                    self.border_load[c.boundary + offset] = value

        self.wire_link = []
        self.wire_border = []
        link = (0, 0)
        border = (0, 0)
        for i in range(ncycles + 64):
            link = self.link_load.get(i, link)
            border = self.border_load.get(i, border)
            self.wire_link.append(link)
            self.wire_border.append(border)

    def track_phase(self):
        """Crossing boundaries and phase errors as the block sees them."""
        self.boundaries = []
        self.phase_events = []
        self.realignments = []
        self.moves = []
        origin = None
        last_disagree = None
        reset_until = -1
        for cycle in range(self.ncycles):
            if not self.rst[cycle]:
                origin = None
                last_disagree = None
                reset_until = cycle + 2
                continue
            if cycle <= reset_until:
                assert not self.strobe[cycle], "strobe while the core domain is in reset"
                continue
            if origin is not None and (cycle - origin) % PERIOD == 0:
                self.boundaries.append((cycle, "normal"))
            if not self.strobe[cycle]:
                continue
            if origin is None:
                origin = cycle
                self.boundaries.append((cycle, "dropped"))
            elif (cycle - origin) % PERIOD:
                self.phase_events.append(cycle)
                if last_disagree == cycle - PERIOD:
                    stop = cycle + 2
                    while (stop - origin) % 4:
                        stop += 1
                    restart = stop + 4
                    while (restart - cycle) % 4:
                        restart += 1
                    self.moves.append((cycle, stop, restart))
                    self.realignments.append(cycle)
                    origin = cycle
                    self.boundaries.append((cycle, "partial"))
                    last_disagree = None
                else:
                    last_disagree = cycle

    def expect(self):
        # A crossing's status holds the phase errors of its own 28 cycles, and
        # a crossing cut by a reset is evaluated before the reset.
        falls = [fall for fall, _ in self.resets if fall > 0]
        events = []
        for cycle in self.phase_events:
            events.append((cycle, 0, "phase", None))
        for fall in falls:
            events.append((fall - 0.5, 1, "reset", None))
        for boundary, kind in self.boundaries:
            key = boundary + PERIOD - 0.5
            for fall in falls:
                if boundary < fall <= key:
                    key = fall - 0.75
            events.append((key, 2, kind, boundary))
        events.sort()

        planned = {c.boundary: c for c in self.crossings}
        sim = model.Slice(self.towers_per_cycle)
        self.records = []
        self.stats = {"exact": 0, "framing": 0, "dropped": 0}
        for _, _, kind, boundary in events:
            if kind == "phase":
                sim.phase_error()
                continue
            if kind == "reset":
                sim.reset()
                continue
            if kind == "dropped":
                self.records.append((boundary, WORDS_NONE | ROWS_ANY, [0, 0, 0], 0, 0))
                self.stats["dropped"] += 1
                continue
            # received in part: one triple with the error bit, no link event
            # and no write
            if kind == "partial":
                if self.rows_full:
                    assert any(all(word is not None and word & 0x7F for word in sim.tables[2 * e])
                               for e in range(model.RINGS)), (self.name, boundary)
                self.records.append((boundary, WORDS_FRAMING | ROWS_ANY, [0, 0, 0], 0, 0))
                self.stats["framing"] += 1
                continue

            slots = []
            for k in range(model.SLOTS):
                data, marker = self.wire_link[boundary + 2 * k]
                slots.append(([(data >> (16 * l)) & 0xFFFF for l in range(model.LINKS)],
                              [(marker >> l) & 1 for l in range(model.LINKS)]))
            north_in = self.wire_border[boundary + 42][0]
            south_in = self.wire_border[boundary + 44][1]
            # the reset is first seen at edge fall
            cut = [fall - boundary for fall in falls if fall > boundary]
            moved = [cycle - boundary for cycle in self.realignments if cycle > boundary]
            out = sim.crossing(slots, north_in, south_in, min(cut) if cut else None,
                               min(moved) if moved else None)
            # a reset inside the link slots lets the restart's words overlay the packets
            c = planned.get(boundary)
            if c is not None and not c.dropped and not (cut and min(cut) < 2 * model.SLOTS):
                seen = sorted(out["writes"])
                meant = sorted((t, a, d) for _, t, a, d in c.writes)
                assert seen == meant, (self.name, boundary, seen, meant)

            mode = WORDS_EXACT if out["words_defined"] else WORDS_FRAMING
            if not out["rows_defined"]:
                mode |= ROWS_ANY
            self.stats["exact" if mode == WORDS_EXACT else "framing"] += 1
            self.records.append((boundary, mode, out["words"], out["south_out"], out["north_out"]))
        self.records.sort()

    def files(self):
        header = f"// generated by {COMMAND}; do not edit"
        links = [self.link_load[i] for i in sorted(self.link_load)]
        rows = [self.border_load[i] for i in sorted(self.border_load)]

        # per core cycle: rst_n, strobe, load a link slot, load border rows
        ctl = [header]
        for i in range(self.ncycles):
            value = (self.rst[i] | (self.strobe[i] << 1) | (int(i in self.link_load) << 2)
                     | (int(i in self.border_load) << 3))
            ctl.append(f"{value:x}")
        lnk = [header] + [f"{(marker << 160) | data:043x}" for data, marker in links]
        brd = [header] + [f"{(north << 80) | south:040x}" for north, south in rows]

        head = (self.ncycles | (len(self.records) << 20) | (len(links) << 40)
                | (len(rows) << 60) | (len(self.moves) << 80) | (int(self.workload) << 160)
                | (int(self.rows_full) << 161))
        exp = [header, f"{head:0{RECORD_DIGITS}x}"]
        for boundary, mode, words, south, north in self.records:
            value = (north | (south << 80) | (words[2] << 160) | (words[1] << 224)
                     | (words[0] << 288) | (mode << 352) | (boundary << 356))
            exp.append(f"{value:0{RECORD_DIGITS}x}")

        # realignments after the crossings: realigning edge, stop and restart
        for edge, stop, restart in self.moves:
            exp.append(f"{edge | (stop << 20) | (restart << 40):0{RECORD_DIGITS}x}")

        return {suffix: "".join(line + "\n" for line in lines)
                for suffix, lines in zip(SUFFIXES, (ctl, lnk, brd, exp))}


# tables

def standard_entries(rng, em_codes, had_codes, em_iso_max, had_iso_max, et_max,
                     rank_sums, fg_values, rank_zero_rate=0.1):
    entries = {}
    for j in range(20):
        codes, iso_max = (em_codes, em_iso_max) if j % 2 == 0 else (had_codes, had_iso_max)
        for a in codes:
            if a == 0:
                entries[(j, a)] = 0
            else:
                entries[(j, a)] = (rng.randint(0, et_max) << 7) | rng.randint(1, iso_max)
    for table in (20, 21):
        for fg in fg_values:
            for s in rank_sums:
                rank = 0 if rng.random() < rank_zero_rate else rng.randint(1, 63)
                entries[(table, (fg << 7) | s)] = rank | (rng.getrandbits(12) << 6)
    return entries


# compressed Et codes of the smaller runs: every bit of the Et field toggles
CODES = list(range(8)) + [8, 16, 32, 64, 128, 170, 85, 255]


def small_setup(run):
    entries = standard_entries(run.rng, CODES, CODES, 15, 7, 63, range(31), (0, 1))
    run.setup(entries)
    return entries


def traffic(run, c, codes=CODES, rows=range(16), feature_rate=0.1):
    run.random_towers(c, list(codes), feature_rate)
    run.random_rows(c, list(rows))


def random_lin_write(run, c, link, codes=CODES[1:], tables=range(20)):
    j = run.rng.choice(list(tables))
    a = run.rng.choice(list(codes))
    iso_max = 15 if j % 2 == 0 else 7
    run.write(c, link, j, a, (run.rng.randint(0, 63) << 7) | run.rng.randint(1, iso_max))


# runs

def run_workload():
    skews = [0, 1, 2, 3, 4] * 2
    random.Random(11).shuffle(skews)
    run = Run("workload", 1, skews)
    run.workload = True
    rng = run.rng
    entries = {}
    for j in range(20):
        for a in range(32):
            if a == 0:
                entries[(j, a)] = 0
                continue
            tov = int(rng.random() < 0.01)
            iso = rng.randint(1, 31) if j % 2 == 0 else rng.randint(0, 7)
            entries[(j, a)] = (tov << 17) | (rng.randint(0, 40) << 7) | iso
    for table in (20, 21):
        for fg in (0, 1):
            for s in range(63):
                rank = 0 if rng.random() < 0.1 else rng.randint(1, 63)
                entries[(table, (fg << 7) | s)] = rank

    first = {k: v for k, v in entries.items() if k[0] < 20 and k[1] == 0}
    rank = {k: v for k, v in entries.items() if k[0] >= 20}
    rest = [k for k in sorted(entries, key=lambda k: (k[1], k[0])) if k[0] < 20 and k[1] > 0]

    def grow(c):
        codes = run.codes()
        if codes:
            traffic(run, c, codes, range(32))

    run.setup(first)
    run.setup(rank)
    run.setup({k: entries[k] for k in rest}, grow)
    for _ in range(100):
        c = run.crossing()
        traffic(run, c, range(32), range(32), 0.05)
    return run


def run_skew(name, seed, skews):
    run = Run(name, seed, skews)
    small_setup(run)
    for _ in range(24):
        c = run.crossing()
        traffic(run, c)
        for link in run.rng.sample(range(10), run.rng.randint(2, 10)):
            random_lin_write(run, c, link)
    return run


def run_errors():
    run = Run("errors", 3, [0, 1, 2, 3, 4, 4, 3, 2, 1, 0])
    rng = run.rng
    entries = standard_entries(rng, CODES, CODES, 15, 7, 63, range(31), (0, 1))
    # a header frame turned into a data frame carries tower A Et 108
    for j in range(20):
        entries[(j, 108)] = (3 << 7) | (2 if j % 2 else 6)
    run.setup(entries)

    def busy():
        c = run.crossing()
        traffic(run, c)
        return c

    for _ in range(2):
        busy()

    # single bit flips: data bit, code bit, feature bit
    c = busy()
    c.flip(0, 2, 4)
    c.flip(3, 6, 19)
    c.flip(7, 0, 17)
    busy()

    # double bit flips, and control/data bit with a data bit
    c = busy()
    c.flip(1, 0, 3, 11)
    c.flip(5, 7, 18, 22)
    c.flip(9, 3, 23, 7)

    # data frames turned into control frames, around a good packet
    c = busy()
    c.flip(2, 4, 23)
    c.flip(6, 1, 23)
    run.write(c, 8, 2, 4, (9 << 7) | 7, start=3)

    # packet frames turned into data frames; the spare bits keep their towers in range
    c = busy()
    run.write(c, 0, 4, 2, (5 << 7) | 9, start=0, header_spare=5)
    c.flip(0, 0, 23)
    run.write(c, 1, 0, 8, (2 << 9) | 5, start=1, address_spare=3)
    c.flip(1, 2, 23)
    run.write(c, 2, 6, 3, (2 << 9) | 4, start=4)
    c.flip(2, 6, 23)
    spare = next(h for h in range(1024)
                 if model.crc8(model.packet_payloads(8, 1, (1 << 7) | 3, header_spare=h)[:3]) & 0x7C == 0)
    run.write(c, 3, 8, 1, (1 << 7) | 3, start=2, header_spare=spare, address_spare=0,
              check_spare=6)
    c.flip(3, 5, 23)
    c.writes = [w for w in c.writes if w[0] not in (0, 1, 2, 3)]

    # bad CRC, Hamming error inside a packet, lone control frames, cut packet
    c = busy()
    payloads = run.write(c, 3, 10, 5, (4 << 7) | 8, start=1)
    c.control[(3, 4)] = model.make_frame(1, payloads[3] ^ (1 << 12))
    run.write(c, 4, 12, 6, (3 << 7) | 2, start=0)
    c.flip(4, 2, 6)
    c.control_frame(5, 2, 0x12345)
    run.write(c, 5, 14, 3, (1 << 7) | 4, start=3)
    c.control_frame(6, 6, (model.START_CODE << 12) | (2 << 10) | 0x155)
    c.control_frame(7, 5, (model.START_CODE << 12) | (2 << 10))
    c.control_frame(7, 6, (16 << 13) | (7 << 5))
    c.control_frame(7, 7, 0x2AAAA)
    c.control_frame(8, 0, (model.START_CODE << 12) | (1 << 10))
    c.writes = [w for w in c.writes if w[0] not in (3, 4)]

    # bad targets next to good ones
    c = busy()
    run.write(c, 0, 25, 0, 1)
    run.write(c, 1, 22, 160, 3)
    run.write(c, 2, 23, 2, 5)
    run.write(c, 3, 24, 3, 1)
    run.write(c, 4, 31, 7, 9)
    run.write(c, 5, 22, 159, 151)
    run.write(c, 6, 24, 2, 7)
    busy()

    # skew 5, lost marker, marker outside the search slots
    c = busy()
    c.skews[4] = 5
    c.markers[6][0] = 0
    c.markers[2][7] = 1
    busy()
    c = busy()
    c.markers[0][0] = 0
    c.markers[0][9] = 1

    def bad_packet(c, link, kind):
        start = rng.randrange(5)
        if kind == 0:
            payloads = run.write(c, link, rng.randrange(20), rng.choice(CODES), 5, start=start)
            wrong = payloads[3] ^ (1 << rng.randrange(10, 18))
            c.control[(link, start + 3)] = model.make_frame(1, wrong)
        elif kind == 1:
            for f, payload in zip((5, 6, 7), model.packet_payloads(3, 1, 7)):
                c.control_frame(link, f, payload)
        elif kind == 2:
            c.control_frame(link, rng.randrange(7), (model.START_CODE << 12) | (2 << 10))
        elif kind == 3:
            target, address = rng.choice([(25, 0), (31, 255), (22, 160), (22, 255), (23, 2), (24, 3)])
            run.write(c, link, target, address, 1, start=start)
        elif kind == 4:
            run.write(c, link, 2, 4, (2 << 9) | 5, start=start)
            c.flip(link, start + 2, 23)
        elif kind == 5:
            run.write(c, link, 2, 4, 3, start=start)
            c.flip(link, start + 1, rng.randrange(18))
        else:
            length = rng.choice((0, 1, 3))
            c.control_frame(link, rng.randrange(8), (model.START_CODE << 12) | (length << 10))
        c.writes = [w for w in c.writes if w[0] != link]

    # Each link in turn gets Hamming errors, a data frame turned into a control
    # frame, a lost marker, skew 5, a marker outside the search slots, a broken
    # packet, a bad target and a second packet, never two of them on one link.
    bad_targets = [(25, 0), (31, 255), (22, 160), (22, 255), (23, 2), (23, 255),
                   (24, 3), (24, 255), (28, 17), (22, 200)]

    def rotation(order):
        for k in range(10):
            c = busy()
            single, double, flipped, lost, late, spurious, packet, wrong, twice = [
                (k + i) % 10 for i in order]
            target, address = bad_targets[k]
            run.write(c, wrong, target, address, rng.getrandbits(18))
            data = (rng.getrandbits(11) << 7) | rng.randint(1, 7)
            run.write(c, twice, twice % 4, rng.choice(CODES), data, start=0)
            run.write(c, twice, 4 + twice % 4, rng.choice(CODES), 3, start=4)
            c.writes = c.writes[:-1]
            c.flip(single, rng.randrange(8), rng.randrange(23))
            c.flip(double, rng.randrange(8), *rng.sample(range(24), 2))
            c.flip(flipped, rng.randrange(8), 23)
            c.markers[lost][0] = 0
            c.skews[late] = 5
            skew = c.skews[spurious]
            c.markers[spurious][rng.randint(max(1, 5 - skew), 13 - skew)] = 1
            bad_packet(c, packet, k % 7)

    rotation((0, 3, 6, 1, 5, 2, 8, 4, 7))

    # the other two counters
    c = busy()
    run.write(c, 9, 24, 0, 1)
    busy()
    rotation((0, 7, 4, 9, 5, 8, 2, 1, 3))
    c = busy()
    c.flip(4, 5, 23)
    c.control_frame(1, 7, 0x3FFFF)
    c.skews[9] = 5
    c = busy()
    run.write(c, 7, 7, 5, (1 << 7) | 1, start=0)
    run.write(c, 7, 7, 6, (1 << 7) | 2, start=4)
    c.writes = [w for w in c.writes if not (w[1] == 7 and w[2] == 6)]
    busy()
    c = busy()
    run.write(c, 2, 24, 0, 0)
    for _ in range(2):
        busy()
    return run


def run_config():
    run = Run("config", 4, [1, 3, 0, 4, 2, 2, 4, 0, 3, 1])
    rng = run.rng
    small_setup(run)
    background = range(10, 20)

    def busy(writes=0, links=range(10)):
        c = run.crossing()
        traffic(run, c)
        for link in rng.sample(list(links), writes):
            random_lin_write(run, c, link, tables=background)
        return c

    def use_code(c, j, code):
        e, k = j // 2, j % 2
        link = model.link_of_ring(e)
        for r in range(8):
            if rng.random() < 0.5:
                c.towers[16 * link + 2 * r + k] = code

    for _ in range(2):
        busy(2)

    # read back table 4 address 5
    c = busy()
    run.write(c, 0, 24, 0, 2)
    run.write(c, 1, 24, 1, 4)
    run.write(c, 2, 24, 2, 5)
    use_code(c, 4, 5)

    # rewrites of one entry in consecutive crossings
    for value in ((3 << 16) | (63 << 7) | 15, (1 << 7) | 3, (20 << 7) | 9, (2 << 7) | 12):
        c = busy(2, [0, 1, 2, 4, 5, 6, 7, 8, 9])
        run.write(c, 3, 4, 5, value)
        use_code(c, 4, 5)

    # packets ending in frame 3 and frame 7, taking effect together
    c = busy()
    run.write(c, 2, 6, 3, (7 << 7) | 14, start=0)
    run.write(c, 7, 9, 2, (9 << 7) | 6, start=4)
    use_code(c, 6, 3)
    use_code(c, 9, 2)
    run.write(c, 5, 24, 1, 12)
    run.write(c, 6, 24, 2, 4)
    c = busy()
    use_code(c, 6, 3)
    use_code(c, 9, 2)

    # two links write one entry, the higher one remains
    c = busy()
    run.write(c, 1, 12, 4, (11 << 7) | 5)
    run.write(c, 8, 12, 4, (6 << 7) | 13)
    use_code(c, 12, 4)
    c = busy()
    use_code(c, 12, 4)

    # a second packet on one link is dropped
    c = busy()
    run.write(c, 5, 14, 6, (2 << 7) | 11, start=0)
    run.write(c, 5, 14, 6, (30 << 7) | 1, start=4)
    c.writes = [w for w in c.writes if not (w[0] == 5 and w[3] == (30 << 7) | 1)]
    run.write(c, 0, 24, 1, 14)
    run.write(c, 4, 24, 2, 6)
    use_code(c, 14, 6)
    c = busy()
    use_code(c, 14, 6)

    # map
    c = busy(2, range(3, 10))
    run.write(c, 0, 22, 8 * 6 + 2, 200)
    run.write(c, 1, 22, 8 * 10 + 4, 144)
    run.write(c, 2, 22, 8 * 3 + 0, 37)
    busy()
    c = busy()
    run.write(c, 3, 22, 8 * 6 + 2, 16 * 2 + 4)
    run.write(c, 4, 22, 8 * 15 + 7, 255)
    busy()

    # thresholds
    c = busy()
    run.write(c, 6, 23, 0, 5)
    run.write(c, 7, 23, 1, 10)
    busy()
    c = busy()
    run.write(c, 8, 24, 0, 1)
    busy()
    c = busy()
    run.write(c, 6, 23, 0, 0)
    run.write(c, 7, 23, 1, 0x80)
    busy()
    c = busy()
    run.write(c, 6, 23, 0, 0x7F)
    run.write(c, 7, 23, 1, 0x7F)
    busy()

    # other status selects and read-back of a rank table
    c = busy()
    run.write(c, 9, 24, 0, 3)
    run.write(c, 6, 23, 0, 2)
    run.write(c, 7, 23, 1, 4)
    busy()
    c = busy()
    run.write(c, 9, 24, 0, 2)
    run.write(c, 8, 24, 1, 20)
    busy()
    c = busy()
    run.write(c, 8, 24, 1, 19)
    run.write(c, 7, 24, 2, 7)

    # map entries rewritten on every link, some to the zero tower
    for _ in range(6):
        c = busy()
        for link in range(10):
            source = rng.randrange(160) if rng.random() < 0.8 else rng.randrange(160, 256)
            run.write(c, link, 22, rng.randrange(160), source)
    busy()

    # rank table rewrite
    c = busy()
    for link, s in enumerate(range(4, 14)):
        run.write(c, link, 20 + link % 2, s, rng.randint(0, 63))
    busy(3)

    # every kind of register write, and bad targets, from every link in turn
    bad_targets = [(25, 3), (22, 160), (23, 2), (24, 3), (30, 0)]
    for k in range(10):
        c = busy()
        link = [(k + i) % 10 for i in range(10)]
        run.write(c, link[0], 23, 0, rng.randrange(8))
        run.write(c, link[1], 23, 1, rng.randrange(16))
        run.write(c, link[2], 24, 0, rng.randrange(4))
        run.write(c, link[3], 24, 1, rng.randrange(22))
        run.write(c, link[4], 24, 2, rng.choice(CODES))
        run.write(c, link[5], *bad_targets[k % 5], 1)
        run.write(c, link[6], *bad_targets[(k + 2) % 5], 2)
        random_lin_write(run, c, link[7], tables=background)
        run.write(c, link[8], 22, rng.randrange(160), rng.randrange(160))
        run.write(c, link[9], 20 + k % 2, (rng.randrange(2) << 7) | rng.randrange(31),
                  rng.randrange(64))

    # read-back of every table, some entries rewritten in the same crossing
    c = busy()
    run.write(c, 0, 24, 0, 2)
    for table in range(22):
        c = busy()
        address = rng.choice(CODES)
        run.write(c, table % 10, 24, 1, table)
        run.write(c, (table + 1) % 10, 24, 2, address)
        if table % 3 == 0 and table < 20:
            c = busy()
            iso = rng.randint(1, 15 if table % 2 == 0 else 7)
            run.write(c, (table + 2) % 10, table, address, (rng.getrandbits(11) << 7) | iso)
    for _ in range(3):
        busy(3)
    return run


def run_border():
    run = Run("border", 5, [2, 0, 4, 1, 3, 3, 1, 4, 0, 2])
    rng = run.rng
    em_iso = [0, 1, 2, 3, 4, 5, 8, 10, 15, 20, 25, 30]
    had_iso = [0, 1, 2, 4]
    entries = {}
    for j in range(20):
        values = em_iso if j % 2 == 0 else had_iso
        for a, iso in enumerate(values):
            entries[(j, a)] = (rng.randint(0, 20) << 7) | iso if a else 0
    for table in (20, 21):
        for s in range(61):
            entries[(table, s)] = rng.randint(1, 63)
    run.setup(entries)
    em = {iso: code for code, iso in enumerate(em_iso)}

    def flat(value=1, rows=1):
        c = run.crossing()
        for e in range(10):
            for r in range(8):
                c.cell(e, r, em[value])
        c.north_row = model.pack_border_row([(rows, 0)] * 10)
        c.south_row = model.pack_border_row([(rows, 0)] * 10)
        return c

    def rows(c, north=None, south=None):
        if north:
            cells = model.unpack_border_row(c.north_row)
            for e, value in north.items():
                cells[e] = value
            c.north_row = model.pack_border_row(cells)
        if south:
            cells = model.unpack_border_row(c.south_row)
            for e, value in south.items():
                cells[e] = value
            c.south_row = model.pack_border_row(cells)

    flat()

    # neighbor rows change the isolation and the local maximum of own towers
    for with_rows in (False, True, False):
        c = flat()
        c.cell(4, 0, em[10])
        c.cell(7, 7, em[10])
        c.cell(2, 0, em[10])
        c.cell(2, 7, em[10])
        c.cell(6, 0, em[10])
        if with_rows:
            rows(c, south={3: (1, 1), 2: (15, 0), 6: (10, 0)},
                 north={6: (5, 0), 7: (5, 0), 8: (5, 0), 2: (10, 0)})

    # shared deposits inside a region
    c = flat()
    c.cell(1, 1, em[30])
    c.cell(2, 1, em[20])
    c.cell(6, 1, em[25])
    c.cell(6, 2, em[25])
    c.cell(1, 5, em[25])
    c.cell(2, 5, em[25])
    c.cell(6, 6, em[20])
    c.cell(6, 5, em[30])

    # across region edges
    c = flat()
    c.cell(4, 1, em[25])
    c.cell(5, 1, em[25])
    c.cell(2, 3, em[25])
    c.cell(2, 4, em[25])
    c.cell(4, 6, em[20])
    c.cell(5, 6, em[30])
    c.cell(7, 3, em[30])
    c.cell(7, 4, em[20])

    # across the slice borders
    c = flat()
    c.cell(2, 0, em[25])
    c.cell(5, 0, em[20])
    c.cell(3, 7, em[25])
    c.cell(6, 7, em[30])
    rows(c, south={2: (25, 0), 5: (30, 0)}, north={3: (25, 0), 6: (20, 0)})

    # equal sums in rows 0 and 2 of one region, and a third one of a higher index
    c = flat()
    c.cell(6, 0, em[20])
    c.cell(5, 0, em[10])
    c.cell(6, 2, em[20])
    c.cell(5, 2, em[10])
    c.cell(8, 3, em[20])
    c.cell(8, 2, em[10])
    c = flat()
    c.cell(2, 4, em[20])
    c.cell(1, 4, em[10])
    c.cell(2, 6, em[20])
    c.cell(1, 6, em[10])
    c.cell(4, 7, em[20])
    c.cell(4, 6, em[10])

    for _ in range(8):
        c = run.crossing()
        codes = list(range(len(em_iso)))
        for i in range(model.TOWERS):
            c.towers[i] = rng.choice(codes) if i % 2 == 0 else rng.randrange(4)
        run.random_rows(c, em_iso, 0.3)
    return run


def run_reset():
    run = Run("reset", 6, [0, 2, 4, 1, 3, 0, 2, 4, 1, 3])
    small_setup(run)

    def busy():
        c = run.crossing()
        traffic(run, c)
        return c

    busy()

    # registers with a reset value, and counters, that the reset must clear
    c = busy()
    run.write(c, 0, 24, 0, 1)
    run.write(c, 1, 23, 0, 4)
    run.write(c, 2, 23, 1, 7)
    run.write(c, 3, 22, 8 * 4 + 1, 200)
    run.write(c, 4, 24, 1, 3)
    c = busy()
    c.flip(6, 3, 9)
    c.control_frame(8, 6, 0x1F00F)
    for _ in range(5):
        busy()

    # reset in mid-crossing, then other skews
    run.reset(19, 7, [4, 0, 1, 3, 2, 4, 0, 3, 1, 2])

    # the dropped crossing carries a write that must be ignored
    dropped = run.crossings[-1]
    dropped.packet(0, 2, 3, (40 << 7) | 1, start=0)
    dropped.writes = []

    # link 0 towers read the entry that the dropped packet addresses
    for i in range(10):
        c = busy()
        c.towers[2 * (i % 8)] = 3
        c.towers[2 * ((i + 3) % 8)] = 3
        if i == 7:
            run.write(c, 5, 24, 0, 1)
    return run


def run_strobe():
    run = Run("strobe", 7, [3, 1, 4, 0, 2, 2, 0, 4, 1, 3])
    small_setup(run)
    c = run.crossing()
    traffic(run, c)
    run.write(c, 0, 24, 0, 1)

    def busy():
        c = run.crossing()
        traffic(run, c)
        return c

    for _ in range(3):
        busy()

    # a stray strobe in a crossing that carries writes
    c = busy()
    run.stray(17)
    random_lin_write(run, c, 4)
    random_lin_write(run, c, 8)
    for _ in range(4):
        busy()

    # the system phase moves by 13 cycles
    for _ in range(3):
        busy()
    run.move(13)
    for _ in range(2):
        c = run.crossing()
        c.marker_word = [0] * 10
        c.idle_word = [0] * 10
    for i in range(8):
        c = busy()
        if i == 2:
            run.write(c, 3, 23, 0, 3)
            random_lin_write(run, c, 6)
    return run


def run_phase():
    run = Run("phase", 10, [1, 4, 2, 0, 3, 3, 0, 2, 4, 1])
    small_setup(run)
    c = run.crossing()
    traffic(run, c)
    run.write(c, 7, 24, 0, 1)

    def busy():
        c = run.crossing()
        traffic(run, c)
        return c

    for _ in range(2):
        busy()

    # Stray strobes at every odd phase take the phase error counter past 255.
    # Successive ones are two cycles apart, so none realigns the block.
    for i in range(20):
        c = busy()
        for offset in range(1, 28, 2):
            run.stray(offset)
        if i % 4 == 0:
            random_lin_write(run, c, i % 10)
    for _ in range(3):
        busy()
    return run


def run_overflow():
    run = Run("overflow", 8, [4, 3, 2, 1, 0, 0, 1, 2, 3, 4])
    rng = run.rng
    em_words = [
        (0, 0, 0), (1, 1, 0), (2, 2, 0), (3, 3, 0),
        (60, 10, 0), (63, 10, 0), (64, 10, 0), (90, 10, 0),
        (100, 10, 0), (127, 10, 0), (1, 0, 1), (1, 1023, 0),
        (1, 512, 0), (1, 1000, 0), (65, 5, 0), (70, 5, 0),
    ]
    had_words = [(0, 0, 0), (1, 1, 0), (0, 0, 1), (0, 600, 0)]
    entries = {}
    for j in range(20):
        for a, (iso, et, tov) in enumerate(em_words if j % 2 == 0 else had_words):
            entries[(j, a)] = (tov << 17) | (et << 7) | iso
    sums = list(range(11)) + list(range(60, 128))
    for table in (20, 21):
        for fg in (0, 1):
            for s in sums:
                rank = 0 if s == 3 else min(63, 1 + s // 8 + fg)
                entries[(table, (fg << 7) | s)] = rank
    run.setup(entries)
    em = {iso: code for code, (iso, _, _) in enumerate(em_words) if code < 10}

    def blank():
        c = run.crossing()
        c.north_row = model.pack_border_row([(0, 0)] * 10)
        c.south_row = model.pack_border_row([(0, 0)] * 10)
        return c

    # tower and arithmetic overflow at the edge of 1023
    c = blank()
    c.cell(2, 1, 10)
    c.cell(6, 2, 0, 2)
    c.cell(1, 5, 11)
    c.cell(5, 4, 12)
    c.cell(8, 7, 12)
    c = blank()
    c.cell(1, 0, 13)
    c.cell(4, 3, 13, 0)
    c.cell(3, 2, 10)
    c.cell(6, 1, 13, 3)
    c.cell(3, 6, 13)
    c.cell(5, 7, 0, 3)
    c.cell(8, 4, 11)
    c.cell(8, 5, 1, 1)

    # pair sums near and over 127
    c = blank()
    c.cell(2, 1, em[100])
    c.cell(3, 1, em[90])
    c.cell(6, 2, em[64])
    c.cell(6, 3, em[63])
    c.cell(2, 5, em[64], feature=1)
    c.cell(2, 6, em[60])
    c.cell(7, 6, em[127])
    c = blank()
    c.cell(4, 4, em[127])
    c.cell(5, 4, em[127])
    c.cell(1, 1, em[90])
    c.cell(1, 2, em[90])
    c.cell(8, 0, em[100], feature=1)
    c.cell(8, 1, em[3])

    # equal ranks in every region, more than four entries
    c = blank()
    c.cell(2, 1, em[64])
    c.cell(2, 2, 1)
    c.cell(6, 2, 14)
    c.cell(6, 3, 1)
    c.cell(2, 6, 15)
    c.cell(3, 6, 1)
    c.cell(7, 5, em[64])
    c.cell(7, 6, 2)
    c.cell(4, 3, em[60])
    c.cell(4, 2, em[3])
    c = blank()
    c.cell(7, 7, 15)
    c.cell(7, 6, 2)
    c.cell(2, 0, em[64])
    c.cell(1, 0, 1)
    c.cell(7, 1, 14)
    c.cell(7, 2, 1)
    c.cell(2, 5, em[64])
    c.cell(2, 4, 2)
    c.cell(4, 1, 14, feature=1)
    c.cell(4, 2, 3)

    for _ in range(12):
        c = run.crossing()
        for i in range(model.TOWERS):
            if i % 2 == 0:
                code = rng.choice(range(16)) if rng.random() < 0.3 else rng.randrange(4)
                c.towers[i] = (int(rng.random() < 0.1) << 8) | code
            else:
                c.towers[i] = rng.randrange(4) if rng.random() < 0.2 else 0
        run.random_rows(c, [0, 1, 2, 3, 60, 64], 0.2)

    # one saturating pair per region, the smaller tower on a random side
    steps = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}
    for _ in range(24):
        c = blank()
        taken = []
        for region in range(4):
            while True:
                eta = 4 * (region % 2) + rng.randrange(4)
                row = 4 * (region // 2) + rng.randrange(4)
                de, dr = steps[rng.choice(list(steps))]
                if not (0 <= eta + de < 8 and 0 <= row + dr < 8):
                    continue
                cells = [(eta, row), (eta + de, row + dr)]
                if all(max(abs(x - u), abs(y - v)) >= 2 for x, y in cells for u, v in taken):
                    break
            taken += cells
            c.cell(eta + 1, row, rng.choice([em[90], em[100], em[127], 14, 15]))
            c.cell(eta + de + 1, row + dr, rng.choice([em[64], em[63], em[60]]))
    return run


def run_map():
    run = Run("map", 9, [2, 4, 0, 3, 1, 1, 3, 0, 4, 2])
    rng = run.rng
    small_setup(run)

    # dense towers, so that a tower picked from the wrong link shows
    def busy():
        c = run.crossing()
        run.random_towers(c, CODES, 0.3, em_zero=0.1, had_zero=0.1)
        run.random_rows(c, list(range(16)))
        return c

    # every row of every table takes its tower from each of the ten links in turn
    for turn, shift in enumerate((1, 3, 6, 8)):
        entries = []
        for j in range(20):
            e = j // 2
            for r in range(8):
                link = (model.link_of_ring(e) + r + shift) % 10
                source = 16 * link + 2 * ((r + 4 * turn) % 8) + turn % 2
                if rng.random() < 0.05:
                    source = rng.randrange(160, 256)
                entries.append((8 * j + r, source))
        rng.shuffle(entries)
        while entries:
            c = busy()
            for link in range(10):
                if entries:
                    address, source = entries.pop()
                    run.write(c, link, 22, address, source)
        for _ in range(2):
            busy()
    return run


def run_sources():
    run = Run("sources", 13, [4, 2, 0, 3, 1, 2, 4, 1, 0, 3])
    rng = run.rng
    small_setup(run)

    # dense towers with few feature bits, so that one wrong feature bit
    # changes the region's fine-grain bit and with it the rank address
    def busy():
        c = run.crossing()
        run.random_towers(c, CODES, 0.05, em_zero=0.1, had_zero=0.1)
        run.random_rows(c, list(range(16)))
        return c

    # Every table reads the eight towers of link 9 or 8, those of the other
    # calorimeter (flip 1) or of its own. Table 10 row 0 takes source 145 in
    # the first turn, tables 4 and 10 row 1 source 146 in the second.
    for link, flip in ((9, 1), (9, 0), (8, 1)):
        entries = [(8 * j + r, 16 * link + 2 * r + (j + flip) % 2) for j in range(20) for r in range(8)]
        rng.shuffle(entries)
        while entries:
            c = busy()
            for sender in range(model.LINKS):
                if entries:
                    run.write(c, sender, 22, *entries.pop())
        for _ in range(6):
            busy()
    return run


def run_restart():
    run = Run("restart", 12, [1, 0, 3, 4, 2, 0, 4, 1, 2, 3])
    rng = run.rng
    held = dict(small_setup(run))
    lone = [(0, 0), (6, 0), (0, 6), (6, 6), (3, 3)]

    def busy():
        c = run.crossing()
        traffic(run, c)
        return c

    def fresh(key):
        mask = 0x3F if key[0] >= 20 else 0x7F
        while True:
            if key[0] >= 20:
                word = rng.randint(1, 63)
            else:
                word = (rng.randint(0, 63) << 7) | rng.randint(1, 15)
            if word & mask != held[key] & mask:
                return word

    # Ten packets in one crossing, T for a linearization table and R for a
    # rank table, and a reset whose first low edge is reach edges after that
    # crossing's boundary. The first strobe comes turn cycles late, and the
    # crossings after the restart read every entry.
    cases = [
        (20, "TTTTTTTTTT", 3),
        (50, "TTTTTTTTTT", 5),
        (51, "TTTTTTTTTT", 4),
        (55, "TTTTTTTTTT", 8),
        (64, "RRRRRTTTTT", 6),
        (65, "RRRRRTTTTT", 7),
        (70, "RRRRRRRRRR", 9),
    ]
    for _ in range(3):
        busy()
    for turn, (reach, kinds, length) in enumerate(cases):
        c = busy()
        tables = []
        for link in [l for l, kind in enumerate(kinds) if kind == "T"]:
            e = 1 + link % 8
            used = [a for j, a, _, _ in tables if j == 2 * e]
            a = rng.choice([a for a in CODES[1:] if a not in used])
            data = fresh((2 * e, a))
            run.write(c, link, 2 * e, a, data)
            tables.append((2 * e, a, link, data))
        for j, a, link, data in tables:
            if model.commit_edge(link, j, run.towers_per_cycle) < reach:
                held[(j, a)] = data

        # each rank entry is read by a lone tower whose Et is its sum
        ranks = []
        for index, link in enumerate([l for l, kind in enumerate(kinds) if kind == "R"]):
            table = 20 + link % 2
            eta, _ = lone[index % len(lone)]
            while True:
                a = rng.choice(CODES[1:])
                address = held[(2 * (eta + 1), a)] & 0x7F
                if all((t, s) != (table, address) for t, s, _, _, _, _ in ranks):
                    break
            data = fresh((table, address))
            run.write(c, link, table, address, data)
            ranks.append((table, address, link, index, a, data))
        for table, address, link, _, _, data in ranks:
            if model.commit_edge(link, table, run.towers_per_cycle) < reach:
                held[(table, address)] = (held[(table, address)] & ~0x3F) | data

        for _ in range(reach // PERIOD):
            busy()
        skews = run.skews[turn:] + run.skews[:turn]
        run.reset(reach % PERIOD, length, skews, turn)

        # no towers in the first crossing, so that a candidate left in the
        # keepers from before the reset would show
        run.crossing()

        c = run.crossing()
        for j, a, link, _ in tables:
            c.cell(j // 2, 0 if link < 8 else 7, a)

        for first in range(0, len(ranks), len(lone)):
            c = run.crossing()
            for table, _, _, index, a, _ in ranks[first:first + len(lone)]:
                eta, row = lone[index % len(lone)]
                c.cell(eta + 1, row, a)
                if table == 21:
                    had = next(b for b in CODES[1:] if held[(2 * (eta + 2) + 1, b)] & 0x7F >= 2)
                    c.cell(eta + 2, row, 0, had)
        busy()

    # the first strobe up to 15 cycles after the core domain leaves reset,
    # with the grid full of candidates from before the reset
    for delay in range(len(cases), 16):
        for _ in range(2):
            c = run.crossing()
            run.random_towers(c, CODES[1:], em_zero=0.4)
        run.reset(rng.randrange(1, PERIOD), 5, run.skews, delay)
        run.crossing()
        busy()
    return run


def run_markers():
    run = Run("markers", 14, [0, 1, 2, 3, 4, 4, 3, 2, 1, 0])
    rng = run.rng
    small_setup(run)

    def busy():
        c = run.crossing()
        traffic(run, c)
        return c

    for _ in range(2):
        busy()

    # a second marker after the marker word, within slots 0 to 4
    for _ in range(6):
        c = busy()
        for link in rng.sample([l for l in range(10) if c.skews[l] < 4], 4):
            c.markers[link][rng.randint(1, 4 - c.skews[link])] = 1

    def shifted_towers(c, link):
        words = model.frames_to_words(c.frames(link))
        for frame in model.words_to_frames([0] + words[:11]):
            payload = frame & 0x3FFFF
            if not frame >> 23 and (frame >> 18) & 0x1F == model.hamming_code(payload) and payload:
                return True
        return False

    # A marker on the previous crossing's idle word, one slot ahead of the
    # marker word, which then passes for word 1. The link sends no towers and
    # one packet, drawn again until the shifted frames give no tower, so they
    # decode to Hamming and packet errors alone.
    for _ in range(6):
        previous = run.crossings[-1]
        c = busy()
        for link in rng.sample([l for l in range(10) if c.skews[l] > 0], 3):
            previous.markers[link][13] = 1
            previous.idle_word[link] = 0
            c.marker_word[link] = 0
            c.towers[16 * link:16 * link + 16] = [0] * 16
            while True:
                random_lin_write(run, c, link)
                c.writes.pop()
                if not shifted_towers(c, link):
                    break
                for f in range(model.FRAMES):
                    c.control.pop((link, f), None)

    for _ in range(3):
        busy()
    return run


def run_readback():
    run = Run("readback", 15, [3, 4, 0, 2, 1, 1, 2, 0, 4, 3])
    rng = run.rng
    small_setup(run)

    def busy():
        c = run.crossing()
        traffic(run, c)
        return c

    c = busy()
    run.write(c, 0, 24, 0, 2)

    # every target above 19, between tables that read back, with spare bits
    # set above the 5-bit field
    for table in [20, 21, 22, 3, 23, 24, 25, 11, 26, 27, 28, 19, 29, 30, 31, 0]:
        c = busy()
        run.write(c, 1, 24, 1, table | (rng.getrandbits(13) << 5))
        run.write(c, 2, 24, 2, rng.choice(CODES))
    for _ in range(3):
        busy()
    return run


def run_realign():
    run = Run("realign", 16, [2, 4, 1, 0, 3, 0, 3, 1, 4, 2])
    rng = run.rng
    held = dict(small_setup(run))

    def busy():
        c = run.crossing()
        traffic(run, c)
        return c

    def fresh(j, a):
        while True:
            word = (rng.randint(0, 63) << 7) | rng.randint(1, 15)
            if word & 0x7F != held[(j, a)] & 0x7F and word >> 7 != held[(j, a)] >> 7:
                return word

    # Crossing n writes seven linearization entries, both thresholds and a
    # rank entry, and the realignment is sampled at its t = 53, between the
    # commits of links 3 and 4. Links 0 to 3 are kept, links 4 to 9 and every
    # write of crossing n + 1 are dropped.
    realign = 53
    rings = rng.sample(range(10), 9)
    entries = [(2 * e, rng.choice(CODES[1:])) for e in rings]
    table_links = [0, 2, 3, 4, 7, 8, 9]
    later_links = [0, 5]

    # the rank entry is read by a lone tower whose table is not written
    lone_ring = next(e for e in range(1, 9) if e not in rings[:7])
    lone_code = next(a for a in CODES[1:]
                     if held[(2 * lone_ring, a)] & 0x7F > 0 and (2 * lone_ring, a) not in entries)
    lone_sum = held[(2 * lone_ring, lone_code)] & 0x7F
    rank = next(r for r in range(1, 64) if r != held[(20, lone_sum)] & 0x3F)

    # a hadronic tower between the old and the new threshold
    veto_ring, veto_code = next((e, b) for e in range(10) for b in CODES[1:]
                                if 2 <= held[(2 * e + 1, b)] & 0x7F < 5)

    for _ in range(2):
        busy()

    # the status reads back link 4's entry from here on
    c = busy()
    run.write(c, 0, 24, 0, 2)
    run.write(c, 1, 24, 1, entries[3][0])
    run.write(c, 2, 24, 2, entries[3][1])
    for _ in range(3):
        busy()

    c = busy()
    for link, (j, a) in zip(table_links, entries):
        run.write(c, link, j, a, fresh(j, a))
    run.write(c, 1, 23, 0, 5)
    run.write(c, 5, 23, 1, 0)
    run.write(c, 6, 20, lone_sum, rank)
    run.stray(realign - PERIOD)

    # crossing n + 1 has its packets in frames 0 to 3, ahead of the words
    # of the realigning crossing
    c = run.crossing()
    c.marker_word = [0] * model.LINKS
    c.idle_word = [0] * model.LINKS
    for link, (j, a) in zip(later_links, entries[7:]):
        run.write(c, link, j, a, fresh(j, a), start=0)
    run.move(realign - PERIOD)
    c = run.crossing()
    c.marker_word = [0] * model.LINKS
    c.idle_word = [0] * model.LINKS

    # every written entry on the south border row, then the rank entry and
    # the hadronic threshold on their own
    c = run.crossing()
    for j, a in entries:
        c.cell(j // 2, 0, a)
    c = run.crossing()
    c.cell(lone_ring, 3, lone_code)
    c.cell(veto_ring, 7, 0, veto_code)
    c = run.crossing()
    for j, a in entries:
        c.cell(j // 2, 7, a)
    for _ in range(4):
        busy()
    return run


def move_strobe(run, offset, codes=CODES):
    """The strobe source moves offset cycles later. The old-phase boundary
    after the lone strobe gets no strobe, but its links still send, and the
    realigning strobe comes 28 cycles after the lone one."""
    run.stray(offset)
    traffic(run, run.crossing(strobe=False), codes)
    run.move(offset)
    c = run.crossing()
    traffic(run, c, codes)
    return c


def run_realign_count():
    run = Run("realign_count", 17, [3, 0, 2, 4, 1, 1, 4, 2, 0, 3])
    small_setup(run)

    def busy():
        c = run.crossing()
        traffic(run, c)
        return c

    # Status select 3 keeps the counters off the result words: the model
    # counts every link event of the crossings inside the block, and the
    # block may leave out those sampled around the realignment.
    c = busy()
    run.write(c, 0, 24, 0, 3)
    busy()

    # at N = 8 offsets below 16 leave four crossings inside the block and
    # the others three; at N = 4 the step is at 24
    for offset in (1, 6, 14, 16, 24, 27):
        for _ in range(2):
            busy()
        move_strobe(run, offset)
        for _ in range(3):
            busy()
    return run


def run_realign_rank():
    run = Run("realign_rank", 18, [1, 3, 4, 0, 2, 2, 0, 4, 3, 1])
    rng = run.rng
    held = dict(small_setup(run))

    # Lone towers, one per region, whose EM word has iso 12l + 7: an
    # isolated candidate with fg 0 whose rank is read at the address that
    # link l writes.
    spots = [(2, 1), (6, 2), (3, 5), (7, 6)]
    entries = {}
    for e, _ in spots:
        for link in range(model.LINKS):
            entries[(2 * e, 200 + link)] = (rng.randint(0, 63) << 7) | (12 * link + 7)
    for link in range(model.LINKS):
        entries[(20, 12 * link + 7)] = rng.randint(1, 63) | (rng.getrandbits(12) << 6)
    run.setup(entries)
    held.update(entries)

    def busy():
        c = run.crossing()
        traffic(run, c)
        return c

    def probe():
        for links in ([9, 8, 0, 1], [2, 3, 4, 5], [6, 7, 9, 8]):
            c = run.crossing()
            for (e, r), link in zip(spots, links):
                c.cell(e, r, 200 + link)

    def rewrite(c):
        for link in range(model.LINKS):
            address = 12 * link + 7
            rank = rng.choice([r for r in range(1, 64) if r != held[(20, address)] & 0x3F])
            data = rank | (rng.getrandbits(12) << 6)
            run.write(c, link, 20, address, data)
            held[(20, address)] = data

    c = busy()
    run.write(c, 0, 24, 0, 3)
    busy()
    probe()

    # Crossing C rewrites every address, and the block realigns on C's
    # t = 72, the second time on its t = 80. Word 2 of C leaves at t = 72 at
    # N = 8 and 16 and at t = 80 at N = 4, so C is outside the block both
    # times at N = 8 and the second time at N = 4.
    for offset in (16, 24):
        busy()
        c = busy()
        rewrite(c)
        traffic(run, run.crossing(strobe=False))
        move_strobe(run, offset)
        probe()
        busy()
    return run


def run_realign_rows(name, seed, offsets):
    run = Run(name, seed, [2, 0, 3, 1, 4, 4, 1, 3, 0, 2])
    rng = run.rng

    # Every address of the EM tables of rings 0 and 9 holds a non-zero iso,
    # so a border row of a crossing inside the block is never zero, whatever
    # towers the block takes for it.
    entries = standard_entries(rng, CODES, CODES, 15, 7, 63, range(31), (0, 1))
    for j in (0, 18):
        for a in range(256):
            entries[(j, a)] = (rng.randint(0, 63) << 7) | rng.randint(1, 15)
    run.setup(entries)
    run.rows_full = True

    def busy():
        c = run.crossing()
        traffic(run, c)
        return c

    def dense(c):
        run.random_towers(c, CODES[1:], em_zero=0.0, had_zero=0.0)
        run.random_rows(c, list(range(1, 16)), zero=0.0)

    # counters off the result words, as in realign_count
    c = busy()
    run.write(c, 0, 24, 0, 3)
    busy()

    for offset in offsets:
        for _ in range(2):
            busy()
        dense(run.crossings[-1])
        run.stray(offset)
        dense(run.crossing(strobe=False))
        run.move(offset)
        dense(run.crossing())
        for _ in range(3):
            busy()
    return run


# Et codes of the close realignment runs: every bit of the Et field toggles,
# and the tables are written by t = 932
CLOSE_CODES = [0, 1, 2, 4, 8, 16, 32, 64, 128, 255]


def realign_close(name, seed, skews, offsets=None):
    """Realignments 28 + offset cycles apart, each after its lone strobe;
    the first lone strobe is sampled at t = offsets[0] of the crossing at
    1100. Without offsets, 8 to 20 realignments 30 to 33 cycles apart."""
    run = Run(name, seed, skews)
    rng = run.rng
    run.setup(standard_entries(rng, CLOSE_CODES, CLOSE_CODES, 15, 7, 63, range(31), (0, 1)))

    def busy():
        c = run.crossing()
        traffic(run, c, CLOSE_CODES)
        return c

    # counters off the result words, as in realign_count
    c = busy()
    run.write(c, 0, 24, 0, 3)
    for _ in range(5):
        busy()

    if offsets is None:
        offsets = [rng.randint(1, 27)] + [rng.randint(2, 5) for _ in range(rng.randint(7, 19))]
    for offset in offsets:
        move_strobe(run, offset, CLOSE_CODES)
    for _ in range(4):
        busy()
    return run


def run_realign_close():
    # Word 2 leaves 8 cycles later at N = 4, so the result queue is fullest
    # there under realignments 30 and 31 cycles apart; N = 16 takes the
    # input of N = 8.
    if Run.towers_per_cycle == 4:
        offsets = (3, 2, 3, 3, 2, 2, 3)
    else:
        offsets = (4, 3, 4, 4, 2, 2, 5, 3, 3, 4)
    return realign_close("realign_close", 25, [0, 2, 4, 3, 1, 1, 3, 4, 2, 0], offsets)


def run_threshold_commit():
    run = Run("threshold_commit", 20, [4, 1, 3, 0, 2, 2, 0, 3, 1, 4])
    rng = run.rng

    # EM code a reads iso a, and every pair sum has a non-zero rank
    entries = {}
    for j in range(20):
        values = range(16) if j % 2 == 0 else (0, 1, 2, 4)
        for a, iso in enumerate(values):
            entries[(j, a)] = (rng.randint(1, 40) << 7) | iso if a else 0
    for table in (20, 21):
        for fg in (0, 1):
            for s in range(31):
                entries[(table, (fg << 7) | s)] = rng.randint(1, 63)
    run.setup(entries)

    # a local maximum of 10 with edge neighbors of 5 and corners of 3 is
    # quiet under a threshold of 8 and not under 4
    def spot(c, eta, row):
        cells = {(0, 0): 10}
        for de, dr in ((0, 1), (0, -1), (1, 0), (-1, 0)):
            cells[(de, dr)] = 5
        for de, dr in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
            cells[(de, dr)] = 3
        for (de, dr), em in cells.items():
            e, r = eta + 1 + de, row + dr
            if r == 8:
                values = model.unpack_border_row(c.north_row)
                values[e] = (em, 0)
                c.north_row = model.pack_border_row(values)
            elif r == -1:
                values = model.unpack_border_row(c.south_row)
                values[e] = (em, 0)
                c.south_row = model.pack_border_row(values)
            else:
                c.cell(e, r, em)

    for _ in range(2):
        traffic(run, run.crossing(), range(4))

    # Link l commits at t = 50 + l. At N = 4 step 8 + l of the sweep, local
    # row 4 + l // 2 and etas 4 (l % 2) to 4 (l % 2) + 3, is the first one
    # after that commit, and it must still use the old threshold. The spots
    # keep off link l's own eta, where the packet frames zero the towers,
    # and a second spot in row 1 is swept before the commit.
    probe_eta = (3, 6, 0, 6, 1, 7, 1, 4)
    early_eta = (5, 3, 5, 1, 6, 2, 4, 2)
    quiet = 4
    for link in range(8):
        quiet = 12 - quiet
        c = run.crossing()
        run.write(c, link, 23, 1, quiet)
        for c in (c, run.crossing()):
            spot(c, probe_eta[link], 4 + link // 2)
            spot(c, early_eta[link], 1)

    # link 0 sets the quiet threshold and link 9 sets it back
    c = run.crossing()
    run.write(c, 0, 23, 1, 12 - quiet)
    run.write(c, 9, 23, 1, quiet)
    for row in (4, 7):
        spot(c, 2, row)
        spot(c, 5, row)
    for _ in range(3):
        traffic(run, run.crossing(), range(4))
    return run


RUNS = [
    run_workload,
    lambda: run_skew("skew0", 21, [0] * 10),
    lambda: run_skew("skew4", 22, [4] * 10),
    lambda: run_skew("skewmix", 23, [3, 0, 4, 1, 2, 4, 0, 3, 2, 1]),
    run_errors,
    run_config,
    run_border,
    run_reset,
    run_strobe,
    run_overflow,
    run_map,
    run_phase,
    run_sources,
    run_restart,
    run_markers,
    run_readback,
    run_realign,
    run_realign_count,
    run_realign_rank,
    # Offsets 1, 2 and 4 leave both rows of the crossing before the last one
    # at or after R, 6 its north row alone, and 4 and 6 put a slot on R.
    # Odd offsets move the old slots onto odd core cycles of the new half
    # clock.
    lambda: run_realign_rows("realign_rows", 19, (1, 2, 4, 6, 11, 20, 27)),
    # Offset 3 (R = S + 12) puts that crossing's north slot on the core
    # cycle before R, and offset 5 (R = S + 8) its south slot; both leave at R.
    lambda: run_realign_rows("realign_rows_restart", 24, (3, 5)),
    # Each realignment comes before the triples of the one ahead of it have
    # left, so the crossings inside the block at all of them send their error
    # triples as one run, up to the last realigning one.
    run_realign_close,
    lambda: realign_close("realign_close_random1", 37, [4, 2, 0, 1, 3, 3, 1, 0, 2, 4]),
    lambda: realign_close("realign_close_random2", 39, [1, 4, 0, 3, 2, 2, 3, 0, 4, 1]),
    lambda: realign_close("realign_close_random3", 40, [3, 1, 4, 2, 0, 0, 2, 4, 1, 3]),
    run_threshold_commit,
]


def draw(make, towers_per_cycle):
    Run.towers_per_cycle = towers_per_cycle
    return make()


def write(name, files):
    base = os.path.join(CASES, name)
    for suffix, text in files.items():
        with open(base + suffix, "w") as f:
            f.write(text)


def report(name, run):
    s = run.stats
    print(f"{name}: {run.ncycles} cycles, {s['exact']} crossings compared, "
          f"{s['framing']} not compared, {s['dropped']} dropped")


def main():
    os.makedirs(CASES, exist_ok=True)
    model.self_check()
    names = sys.argv[1:]
    delivered, others = TOWERS_PER_CYCLE[0], TOWERS_PER_CYCLE[1:]
    for make in RUNS:
        run = draw(make, delivered)
        if names and run.name not in names:
            continue
        run.build()
        files = run.files()
        write(run.name, files)
        report(run.name, run)

        # a run's draw follows the model's table contents, so its stimulus can
        # change with N as well as its expectation
        for towers_per_cycle in others:
            other = draw(make, towers_per_cycle)
            other.build()
            name = f"{run.name}_n{towers_per_cycle}"
            other_files = other.files()
            if other_files == files:
                for suffix in SUFFIXES:
                    path = os.path.join(CASES, name + suffix)
                    if os.path.exists(path):
                        os.remove(path)
                continue
            write(name, other_files)
            report(name, other)


if __name__ == "__main__":
    main()
