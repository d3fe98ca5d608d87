"""Reference model of rct_slice at the port level, one crossing at a time."""

LINKS = 10
FRAMES = 8
TOWERS = 160
RINGS = 10
ROWS = 8
TABLES = 22
ISO_RANK_TABLE = 20
NONISO_RANK_TABLE = 21

START_CODE = 0b101101
HEADER_LENGTH = 2

# marker search slots and the last slot a data word can use (skew 4, word 12)
MARKER_SLOTS = 5
SLOTS = 17

# core edge after the boundary that loads link 0's write into its table's
# address register, for the rank tables by towers per cycle (N)
TABLE_COMMIT = 50
RANK_COMMIT = {4: 66, 8: 64, 16: 64}

# core edge after the boundary that launches result word 2
WORD2_LAUNCH = {4: 80, 8: 72, 16: 72}

HAMMING_POSITIONS = [p for p in range(1, 24) if p & (p - 1)]


def link_of_ring(e):
    if e == 0:
        return 8
    if e == 9:
        return 9
    return e - 1


def default_map():
    table_map = []
    for j in range(2 * RINGS):
        e, c = j // 2, j % 2
        table_map.append([16 * link_of_ring(e) + 2 * r + c for r in range(ROWS)])
    return table_map


# frames and packets

def hamming_code(data):
    code = 0
    for i in range(5):
        parity = 0
        for j, position in enumerate(HAMMING_POSITIONS):
            if position & (1 << i):
                parity ^= (data >> j) & 1
        code |= parity << i
    return code


def make_frame(control, payload):
    payload &= 0x3FFFF
    return (control << 23) | (hamming_code(payload) << 18) | payload


def tower_payload(tower_a, tower_b):
    return ((tower_a & 0x1FF) << 9) | (tower_b & 0x1FF)


def crc8_bits(value, width, crc=0):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def crc8(payloads):
    crc = 0
    for payload in payloads:
        crc = crc8_bits(payload, 18, crc)
    return crc


def packet_payloads(target, address, data, header_spare=0, address_spare=0, check_spare=0):
    header = (START_CODE << 12) | (HEADER_LENGTH << 10) | (header_spare & 0x3FF)
    addr = ((target & 0x1F) << 13) | ((address & 0xFF) << 5) | (address_spare & 0x1F)
    data &= 0x3FFFF
    check = (crc8([header, addr, data]) << 10) | (check_spare & 0x3FF)
    return [header, addr, data, check]


def packet_frames(target, address, data, **spare):
    return [make_frame(1, p) for p in packet_payloads(target, address, data, **spare)]


def frames_to_words(frames):
    stream = 0
    for frame in frames:
        stream = (stream << 24) | (frame & 0xFFFFFF)
    return [(stream >> (16 * (11 - i))) & 0xFFFF for i in range(12)]


def words_to_frames(words):
    stream = 0
    for word in words:
        stream = (stream << 16) | (word & 0xFFFF)
    return [(stream >> (24 * (7 - f))) & 0xFFFFFF for f in range(FRAMES)]


def commit_edge(link, target, towers_per_cycle):
    if target in (ISO_RANK_TABLE, NONISO_RANK_TABLE):
        return RANK_COMMIT[towers_per_cycle] + link
    return TABLE_COMMIT + link


def valid_target(target, address):
    if target <= 21:
        return True
    if target == 22:
        return address < 160
    if target == 23:
        return address <= 1
    if target == 24:
        return address <= 2
    return False


class PacketDecoder:
    """Follows the eight frames of one link in one crossing."""

    IDLE, WANT_ADDRESS, WANT_DATA, WANT_CHECK = range(4)

    def __init__(self):
        self.state = self.IDLE
        self.collected = []
        self.write = None
        self.errors = 0

    def drop(self):
        self.errors += 1
        self.state = self.IDLE
        self.collected = []

    def frame(self, control, payload):
        if self.state == self.IDLE:
            if not control:
                return
            if (payload >> 12) == START_CODE and ((payload >> 10) & 3) == HEADER_LENGTH:
                self.collected = [payload]
                self.state = self.WANT_ADDRESS
            else:
                self.errors += 1
            return

        if not control:
            self.drop()
            return

        if self.state != self.WANT_CHECK:
            self.collected.append(payload)
            self.state += 1
            return

        header, address_payload, data = self.collected
        self.state = self.IDLE
        self.collected = []
        target = address_payload >> 13
        address = (address_payload >> 5) & 0xFF
        if (payload >> 10) != crc8([header, address_payload, data]):
            self.errors += 1
        elif not valid_target(target, address):
            self.errors += 1
        elif self.write is not None:
            self.errors += 1
        else:
            self.write = (target, address, data)

    def end_of_crossing(self):
        if self.state != self.IDLE:
            self.drop()


def decode_link(slots, link):
    """Marker search, frame decode and packet decoder of one link.

    slots holds the (data words, marker flags) sampled at the half edges
    t = 0, 2, ..., 32 of the crossing.
    """
    marker_slot = None
    for k in range(MARKER_SLOTS):
        if slots[k][1][link]:
            marker_slot = k
            break

    result = {
        "marker_error": marker_slot is None,
        "towers": [0] * 16,
        "hamming_errors": 0,
        "packet_errors": 0,
        "write": None,
    }
    if marker_slot is None:
        return result

    words = [slots[marker_slot + 1 + i][0][link] for i in range(12)]
    decoder = PacketDecoder()
    for f, frame in enumerate(words_to_frames(words)):
        control = frame >> 23
        payload = frame & 0x3FFFF
        if (frame >> 18) & 0x1F != hamming_code(payload):
            result["hamming_errors"] += 1
            decoder.frame(0, payload)
            continue
        decoder.frame(control, payload)
        if not control:
            result["towers"][2 * f] = payload >> 9
            result["towers"][2 * f + 1] = payload & 0x1FF
    decoder.end_of_crossing()
    result["packet_errors"] = decoder.errors
    result["write"] = decoder.write
    return result


# evaluation helpers

def pack_border_row(cells):
    row = 0
    for e, (em, hv) in enumerate(cells):
        row |= (((em & 0x7F) << 1) | (hv & 1)) << (8 * e)
    return row


def unpack_border_row(row):
    return [((row >> (8 * e + 1)) & 0x7F, (row >> (8 * e)) & 1) for e in range(RINGS)]


def best_two(candidates):
    # key {sum, inverted index}: higher sum first, then lower index
    ordered = sorted(candidates, key=lambda item: (-item[0], item[1]))
    return ordered[:2]


def sort_entries(entries):
    # entries are (rank, region, index); key {rank, inverted region, inverted index}
    ordered = sorted(entries, key=lambda item: (-item[0], item[1], item[2]))
    packed = [(rank << 6) | (region << 4) | index for rank, region, index in ordered[:4]]
    while len(packed) < 4:
        packed.append(0)
    return packed


class Slice:
    def __init__(self, towers_per_cycle):
        if towers_per_cycle not in RANK_COMMIT:
            raise ValueError(f"no schedule for {towers_per_cycle} towers per cycle")
        self.towers_per_cycle = towers_per_cycle
        self.tables = [[None] * 256 for _ in range(TABLES)]
        self.reset()

    def reset(self):
        self.map = default_map()
        self.thr_had = 2
        self.thr_quiet = 4
        self.status_select = 0
        self.readback_table = 0
        self.readback_address = 0
        self.marker_errors = 0
        self.hamming_errors = 0
        self.phase_errors = 0
        self.packet_errors = 0

    @staticmethod
    def bump(value, count):
        return min(0xFFFF, value + count)

    def phase_error(self):
        self.phase_errors = self.bump(self.phase_errors, 1)

    def lookup(self, table, address, flags, row=None):
        word = self.tables[table][address]
        if word is None:
            flags["words_undefined"] = True
            if row in (0, 7):
                flags["rows_undefined"] = True
            return 0
        return word

    def apply_write(self, target, address, data):
        if target < TABLES:
            self.tables[target][address] = data & 0x3FFFF
        elif target == 22:
            self.map[address >> 3][address & 7] = data & 0xFF
        elif target == 23:
            if address == 0:
                self.thr_had = data & 0x7F
            else:
                self.thr_quiet = data & 0x7F
        elif target == 24:
            if address == 0:
                self.status_select = data & 3
            elif address == 1:
                self.readback_table = data & 0x1F
            else:
                self.readback_address = data & 0xFF

    def crossing(self, slots, north_in, south_in, reset_edge=None, realign_edge=None):
        """One accepted crossing: slots as sampled at t = 0, 2, ..., 32,
        north_in sampled at t = 42 and south_in at t = 44.

        reset_edge is the first core edge after the boundary that finds rst_n
        low, when a reset cuts the crossing's writes. realign_edge is the edge
        after the boundary that samples the next realigning strobe, if any.
        """
        flags = {"words_undefined": False, "rows_undefined": False}

        # links
        towers = []
        writes = []
        marker_error = False
        hamming = 0
        markers = 0
        packets = 0
        for link in range(LINKS):
            decoded = decode_link(slots, link)
            towers += decoded["towers"]
            hamming += decoded["hamming_errors"]
            packets += decoded["packet_errors"]
            if decoded["marker_error"]:
                markers += 1
                marker_error = True
            if decoded["write"] is not None:
                writes.append((link, decoded["write"]))

        # linearization and grid
        em = [[0] * RINGS for _ in range(RINGS)]
        hv = [[0] * RINGS for _ in range(RINGS)]
        feature = [[0] * RINGS for _ in range(RINGS)]
        words = [[[0, 0] for _ in range(RINGS)] for _ in range(RINGS)]
        for e in range(RINGS):
            for r in range(ROWS):
                p = r + 1
                pair = []
                for c in range(2):
                    source = self.map[2 * e + c][r]
                    tower = towers[source] if source < TOWERS else 0
                    pair.append(self.lookup(2 * e + c, tower & 0xFF, flags, r))
                    if c == 0:
                        feature[e][p] = tower >> 8
                em_iso = pair[0] & 0x7F
                had_iso = pair[1] & 0x7F
                em[e][p] = em_iso
                hv[e][p] = int(had_iso >= self.thr_had and 16 * had_iso > em_iso)
                words[e][p] = pair

        south_out = pack_border_row([(em[e][1], hv[e][1]) for e in range(RINGS)])
        north_out = pack_border_row([(em[e][8], hv[e][8]) for e in range(RINGS)])

        for e, (value, veto) in enumerate(unpack_border_row(north_in)):
            em[e][9], hv[e][9] = value, veto
        for e, (value, veto) in enumerate(unpack_border_row(south_in)):
            em[e][0], hv[e][0] = value, veto

        # towers
        isolated = [[] for _ in range(4)]
        non_isolated = [[] for _ in range(4)]
        fg = [0] * 4
        region_et = [0] * 4
        region_tov = [0] * 4
        for p in range(1, 9):
            for e in range(1, 9):
                row, eta = p - 1, e - 1
                region = 2 * (row >= 4) + (eta >= 4)
                index = 4 * (row % 4) + (eta % 4)

                fg[region] |= feature[e][p]
                for word in words[e][p]:
                    region_et[region] += (word >> 7) & 0x3FF
                    region_tov[region] |= (word >> 17) & 1

                t = em[e][p]
                north, south = em[e][p + 1], em[e][p - 1]
                east, west = em[e + 1][p], em[e - 1][p]
                local_max = t > north and t > east and t >= south and t >= west
                pair_sum = min(127, t + max(north, south, east, west)) if local_max else 0

                neighbors = [(e + de, p + dp) for dp in (-1, 0, 1) for de in (-1, 0, 1)
                             if (de, dp) != (0, 0)]
                nhv = any(hv[x][y] for x, y in neighbors)

                nw, n, ne = em[e - 1][p + 1], em[e][p + 1], em[e + 1][p + 1]
                w, east_em = em[e - 1][p], em[e + 1][p]
                sw, s, se = em[e - 1][p - 1], em[e][p - 1], em[e + 1][p - 1]
                groups = [
                    [nw, n, ne, east_em, se],
                    [ne, n, nw, w, sw],
                    [ne, east_em, se, s, sw],
                    [nw, w, sw, s, se],
                ]
                quiet = any(all(v < self.thr_quiet for v in group) for group in groups)

                if pair_sum > 0 and not hv[e][p]:
                    if not nhv and quiet:
                        isolated[region].append((pair_sum, index))
                    else:
                        non_isolated[region].append((pair_sum, index))

        # rank and sort
        classes = []
        for table, found in ((ISO_RANK_TABLE, isolated), (NONISO_RANK_TABLE, non_isolated)):
            entries = []
            for region in range(4):
                for pair_sum, index in best_two(found[region]):
                    address = (fg[region] << 7) | (pair_sum & 0x7F)
                    rank = self.lookup(table, address, flags) & 0x3F
                    if rank:
                        entries.append((rank, region, index))
            classes.append(sort_entries(entries))

        # region sums
        fields = []
        for region in range(4):
            aov = int(region_et[region] > 1023)
            tov = region_tov[region]
            et = 0x3FF if (aov or tov) else region_et[region]
            fields.append((aov << 11) | (tov << 10) | et)

        # counters, status and writes
        self.marker_errors = self.bump(self.marker_errors, markers)
        self.hamming_errors = self.bump(self.hamming_errors, hamming)
        self.packet_errors = self.bump(self.packet_errors, packets)

        select = self.status_select
        readback_table = self.readback_table
        readback_address = self.readback_address
        # A crossing whose word 2 leaves on the realigning edge or earlier is
        # no longer inside the block and keeps all its writes, even one that
        # commits after that edge.
        inside = realign_edge is not None and realign_edge < WORD2_LAUNCH[self.towers_per_cycle]
        for link, (target, address, data) in writes:
            edge = commit_edge(link, target, self.towers_per_cycle)
            if reset_edge is not None and edge >= reset_edge:
                continue
            if inside and edge > realign_edge:
                continue
            self.apply_write(target, address, data)

        if select == 0:
            status = (self.marker_errors << 16) | self.hamming_errors
        elif select == 1:
            status = (self.phase_errors << 16) | self.packet_errors
        elif select == 2 and readback_table < 20:
            word = self.tables[readback_table][readback_address]
            if word is None:
                flags["words_undefined"] = True
                word = 0
            status = word & 0x3FFFF
        else:
            status = 0

        result = [0, 0, 0]
        for i in range(4):
            result[0] |= classes[0][i] << (12 * i)
            result[1] |= classes[1][i] << (12 * i)
            result[2] |= fields[i] << (12 * i)
        result[0] |= (status & 0xFFFF) << 48
        result[1] |= (status >> 16) << 48
        result[2] |= int(marker_error) << 48

        return {
            "words": result,
            "south_out": south_out,
            "north_out": north_out,
            "words_defined": not flags["words_undefined"],
            "rows_defined": not flags["rows_undefined"],
            "marker_error": marker_error,
            "writes": [write for _, write in writes],
        }


def self_check():
    # check value of this CRC-8 over the ASCII digits 1 to 9
    assert crc8_bits(int.from_bytes(b"123456789", "big"), 72) == 0xF4
    assert hamming_code(0) == 0
    for j in range(18):
        assert hamming_code(1 << j) == HAMMING_POSITIONS[j] & 0x1F
    frames = [make_frame(f & 1, f * 12345) for f in range(8)]
    assert words_to_frames(frames_to_words(frames)) == frames


if __name__ == "__main__":
    self_check()
    print("rct_model self check passed")
