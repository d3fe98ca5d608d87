#!/usr/bin/env python3
"""Hold the placed rct_slice and its flow settings to the floorplan and scan targets.

The facts come from flow/lib/facts.tcl: utilization from the database after
scan replacement (stage scan_replace), the rest from the stitched one.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

UTILIZATION = 0.54
# The outline was derived at 54% from the netlist of the RTL freeze and is
# held since (the die area is a locked goal), so a later netlist sits where
# its area puts it in that core: 55.0% since the per-stage phases and the
# six-word result queue. The band still catches a netlist without its scan
# flops (2.3 points less) and a core that is not the frozen one.
FROZEN_CORE = (260.874, 124.200)
UTILIZATION_BAND = (0.535, 0.555)
ASPECT_RANGE = (1.8, 2.2)
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MACRO_GRID = 0.048
MACRO_PIN_OFFSET = 0.048
PAIR_CHANNEL_MIN = 8.0
MIDDLE_CHANNEL_MIN = 20.0
HALO = 2.0
TOP_LAYER = "M7"
SUPPLY_PIN_LAYER = "M7"
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
SCAN_CHAINS = 16
TABLE_PATTERN = re.compile(r"gen_table\\?\[(\d+)\\?\].*u_macro$")
RANK_PATTERNS = {"north": re.compile(r"u_rank_lookup.*u_isolated_table.*u_macro$"),
                 "south": re.compile(r"u_rank_lookup.*u_nonisolated_table.*u_macro$")}
PIN_EDGES = [
    (re.compile(r"^(link_data|link_marker)\["), "west"),
    (re.compile(r"^crossing_strobe$"), "west"),
    (re.compile(r"^result_"), "east"),
    (re.compile(r"^north_(in|out)\["), "north"),
    (re.compile(r"^south_(in|out)\["), "south"),
    (re.compile(r"^(clk_core|clk_scan|rst_n|test_mode|scan_en)$"), "south"),
    (re.compile(r"^scan_(in|out)\["), "south"),
]
DOMAIN_GATES = [("half_link", "u_half_link_gate"), ("half_north", "u_half_north_gate"),
                ("half_south", "u_half_south_gate"), ("quarter", "u_quarter_gate")]
SYNCHRONIZER_PATTERN = re.compile(r"u_(core|half|quarter)_reset\.stages")

FIELDS = {
    "stage": 1, "setting": 2, "die": 4, "core": 4, "row": 4, "area": 6, "macro": 7,
    "pin": 6, "supply_pin": 6, "strap": 6, "supply_layer": 2, "scan_flop": 5, "flop": 5,
    "scan_out": 2,
}
NUMERIC = {"die", "core", "row", "macro", "pin", "supply_pin", "strap"}


class FactError(Exception):
    pass


def read_facts(paths):
    sections = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise FactError(f"{path}: {error.strerror}")
        current = None
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            kind, *fields = line.split("\t")
            if kind not in FIELDS or len(fields) != FIELDS[kind]:
                raise FactError(f"{path}:{number}: can't read '{line[:80]}'")
            if kind == "stage":
                current = sections.setdefault(fields[0], defaultdict(list))
                continue
            if current is None:
                raise FactError(f"{path}:{number}: fact before any stage line")
            if kind in NUMERIC:
                try:
                    values = [float(value) for value in fields[-4:]]
                except ValueError:
                    raise FactError(f"{path}:{number}: coordinates that are not numbers")
                fields = fields[:-4] + values
            current[kind].append(fields)
    return sections


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def one(section, kind):
    if len(section[kind]) != 1:
        raise FactError(f"expected one '{kind}' fact, found {len(section[kind])}")
    return section[kind][0]


def on_grid(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-4


def edge_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1e-3 else None


def check_utilization(report, section):
    core = one(section, "core")
    area = one(section, "area")
    cells, taps, macros = float(area[1]), float(area[3]), float(area[5])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + taps + macros) / core_area
    size = (core[2] - core[0], core[3] - core[1])
    frozen = all(abs(got - want) < 1e-3 for got, want in zip(size, FROZEN_CORE))
    low, high = UTILIZATION_BAND
    report.item(frozen and low <= utilization <= high, "utilization",
                f"{100 * utilization:.2f}% after scan replacement, taps included "
                f"({cells:.0f} + {taps:.0f} + {macros:.0f} um2 over {core_area:.0f} um2) "
                f"in a core of {size[0]:.3f} x {size[1]:.3f} um; the core of "
                f"{FROZEN_CORE[0]:.3f} x {FROZEN_CORE[1]:.3f} um held from {100 * UTILIZATION:.0f}% "
                f"of the frozen netlist, {100 * low:.1f} to {100 * high:.1f}% allowed")


def check_outline(report, section):
    die = one(section, "die")
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.item(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "aspect ratio",
                f"die {width:.3f} x {height:.3f} um, width/height {aspect:.3f}, "
                f"allowed {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")


def check_layers(report, section):
    settings = {name: value for name, value in section["setting"]}
    for name in ("signal_layers", "clock_layers"):
        value = settings.get(name)
        if value is None:
            raise FactError(f"setting {name} missing")
        low, high = value.split("-")
        report.item(high == TOP_LAYER and int(low[1:]) >= 1, f"routing layers {name}",
                    f"{value}, top {TOP_LAYER}")
    supply = {layer for _, layer, *_ in section["supply_pin"]}
    report.item(supply == {SUPPLY_PIN_LAYER}, "supply pins",
                f"on {', '.join(sorted(supply)) or 'no layer'}, wanted {SUPPLY_PIN_LAYER}")
    used = {layer for _, layer in section["supply_layer"]} | {layer for _, layer, *_ in section["strap"]}
    above = sorted(layer for layer in used if int(layer[1:]) > int(TOP_LAYER[1:]))
    report.item(not above, "supply grid layers", f"{', '.join(sorted(used))}; none above {TOP_LAYER}")


def check_pins(report, section):
    die = one(section, "die")
    pins = defaultdict(list)
    for name, layer, *box in section["pin"]:
        pins[name].append((layer, box))
    misses = []
    counts = defaultdict(int)
    for name, shapes in sorted(pins.items()):
        wanted = next((edge for pattern, edge in PIN_EDGES if pattern.search(name)), None)
        if wanted is None:
            misses.append(f"{name} has no rule")
            continue
        counts[wanted] += 1
        for layer, box in shapes:
            edge = edge_of(box, die)
            if edge != wanted:
                misses.append(f"{name} on the {edge or 'inside'} edge, wanted {wanted}")
            if layer != EDGE_LAYERS[wanted]:
                misses.append(f"{name} on {layer}, wanted {EDGE_LAYERS[wanted]}")
            offset, pitch = TRACKS.get(layer, (0, 0))
            along = (box[1] + box[3]) / 2 if wanted in ("west", "east") else (box[0] + box[2]) / 2
            if pitch and not on_grid(along, offset, pitch):
                misses.append(f"{name} off the {layer} tracks at {along:.4f}")
    for pattern, edge in PIN_EDGES:
        if not any(pattern.search(name) for name in pins):
            misses.append(f"no port for the {edge} rule {pattern.pattern}")
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in ("west", "east", "north", "south"))
    report.item(not misses, "pin sides", summary if not misses else "; ".join(misses[:8]))

    order = []
    for name, shapes in pins.items():
        match = re.match(r"^link_(data|marker)\[(\d+)\]$", name)
        if match:
            index = int(match.group(2))
            link = index // 16 if match.group(1) == "data" else index
            order.append(((shapes[0][1][1] + shapes[0][1][3]) / 2, link))
    links = [link for _, link in sorted(order)]
    grouped = all(a <= b for a, b in zip(links, links[1:]))
    report.item(bool(links) and grouped, "link order",
                "links south to north, each link's bits beside its marker" if grouped
                else "links interleave or run north to south")


def check_macros(report, section):
    core = one(section, "core")
    rows = section["row"]
    tables, ranks, others = {}, {}, []
    for name, master, orient, *box in section["macro"]:
        match = TABLE_PATTERN.search(name)
        if match:
            tables[int(match.group(1))] = (name, orient, box)
            continue
        side = next((side for side, pattern in RANK_PATTERNS.items() if pattern.search(name)), None)
        if side:
            ranks[side] = (name, orient, box)
        else:
            others.append(name)
    report.item(sorted(tables) == list(range(20)) and len(ranks) == 2 and not others, "macros found",
                f"{len(tables)} linearization tables, {len(ranks)} rank tables, {len(others)} others")
    if sorted(tables) != list(range(20)) or len(ranks) != 2:
        return

    misses = []
    macro_height = tables[0][2][3] - tables[0][2][1]
    for index, (name, orient, box) in sorted(tables.items()):
        wanted = "MY" if index % 2 == 0 else "R0"
        if orient != wanted:
            misses.append(f"table {index} {orient}, wanted {wanted}")
    for side, (name, orient, box) in ranks.items():
        if orient != "R0":
            misses.append(f"{side} rank table {orient}, wanted R0 (pins west)")
    report.item(not misses, "macro orientation",
                "EM tables MY (pins east), hadronic and rank tables R0 (pins west)" if not misses
                else "; ".join(misses))

    misses = []
    for name, orient, box in list(tables.values()) + list(ranks.values()):
        if not (on_grid(box[1] - core[1], 0, ROW_HEIGHT) and on_grid(box[1], 0, MACRO_GRID)):
            misses.append(f"{name} at y {box[1]:.3f} is off the rows or the M4 tracks")
        south = abs(box[1] - core[1]) < 1e-3
        north = 0 <= core[3] - box[3] < ROW_HEIGHT
        if not (south or north):
            misses.append(f"{name} is flush with neither the north nor the south core edge")
    for side, (name, orient, box) in ranks.items():
        if not 0 <= core[2] - box[2] < SITE_WIDTH:
            misses.append(f"{side} rank table is not in the east corner")
        if (side == "south") != (abs(box[1] - core[1]) < 1e-3):
            misses.append(f"{side} rank table is in the wrong corner")
    report.item(not misses, "macro placement", "on rows and tracks, flush with the core edges" if not misses
                else "; ".join(misses[:6]))

    # pairs, channels and eta order
    misses = []
    channels = []
    middle = None
    for ring in range(10):
        em, had = tables[2 * ring][2], tables[2 * ring + 1][2]
        if abs(em[1] - had[1]) > 1e-3:
            misses.append(f"ring {ring} tables are not side by side")
        channel = had[0] - em[2]
        channels.append(channel)
        if channel < PAIR_CHANNEL_MIN:
            misses.append(f"ring {ring} pair channel {channel:.2f} um")
    for ring in range(0, 10, 2):
        south, north = tables[2 * ring][2], tables[2 * ring + 2][2]
        if abs(south[0] - north[0]) > 1e-3:
            misses.append(f"rings {ring} and {ring + 1} are not one column pair")
        gap = north[1] - south[3] if north[1] > south[1] else south[1] - north[3]
        middle = gap if middle is None else min(middle, gap)
    for ring in range(0, 8, 2):
        back = tables[2 * ring + 4][2][0] - tables[2 * ring + 1][2][2]
        if not 0 <= back < SITE_WIDTH:
            misses.append(f"pairs of rings {ring} and {ring + 2} leave {back:.3f} um between their backs")
    xs = [tables[2 * ring][2][0] for ring in range(10)]
    if any(b < a - 1e-3 for a, b in zip(xs, xs[1:])):
        misses.append("rings are not in eta order from west to east")
    if middle is None or middle < MIDDLE_CHANNEL_MIN:
        misses.append(f"middle channel {middle} um")
    report.item(not misses, "wall",
                f"pair channels {min(channels):.2f} to {max(channels):.2f} um, backs abutting, "
                f"middle channel {middle:.2f} um, rings in eta order" if not misses else "; ".join(misses[:6]))

    # row halos
    misses = []
    for name, orient, box in list(tables.values()) + list(ranks.values()):
        grown = (box[0] - HALO + 1e-3, box[1] - HALO + 1e-3, box[2] + HALO - 1e-3, box[3] + HALO - 1e-3)
        for row in rows:
            if row[0] < grown[2] and row[2] > grown[0] and row[1] < grown[3] and row[3] > grown[1]:
                misses.append(f"a row at {row[0]:.2f} {row[1]:.2f} within {HALO} um of {name}")
                break
    report.item(not misses, "macro halos", f"no row within {HALO} um of a macro" if not misses
                else "; ".join(misses[:4]))

    # supply straps in the pair channels
    misses = []
    for ring in range(0, 10, 2):
        em, had = tables[2 * ring][2], tables[2 * ring + 1][2]
        for net in ("VDD", "VSS"):
            inside = [strap for strap in section["strap"] if strap[0] == net and strap[2] >= em[2]
                      and strap[4] <= had[0] and strap[3] <= em[1] + 1.0 and strap[5] >= em[3] - 1.0]
            if not inside:
                misses.append(f"no {net} M5 strap along the channel of rings {ring} and {ring + 1}")
    report.item(not misses, "channel straps", "an M5 VDD and VSS strap along every pair channel"
                if not misses else "; ".join(misses[:4]))


def domain_of(clock_path):
    for domain, gate in DOMAIN_GATES:
        if gate in clock_path:
            return domain
    return "core"


def check_scan(report, section):
    flops = {}
    for name, master, clock, scan_source, enable in section["scan_flop"]:
        flops[name] = (domain_of(clock), scan_source, enable)
    synchronizers = {}
    for name, master, clock, data, clear in section["flop"]:
        if SYNCHRONIZER_PATTERN.search(name) or clear.startswith("port:") or clear.startswith("inst:"):
            synchronizers[name] = data
    first_stages = {name for name, data in synchronizers.items()
                    if not any(data.startswith(f"inst:{other}/") for other in synchronizers)}
    ends = {name: source for name, source in section["scan_out"]}
    if not flops:
        raise FactError("no scan flops in the facts")

    enables = [name for name, (_, _, enable) in flops.items() if enable != "port:scan_en"]
    report.item(not enables, "scan enable", f"SE of {len(flops)} scan flops on scan_en" if not enables
                else f"{len(enables)} scan flops with SE elsewhere, e.g. {enables[0]}")

    followers = defaultdict(list)
    for name, (_, source, _) in flops.items():
        followers[source].append(name)
    chains, misses = [], []
    seen = set()
    for index in range(SCAN_CHAINS):
        chain = []
        source = f"port:scan_in[{index}]"
        while True:
            nexts = followers.get(source, [])
            if len(nexts) > 1:
                misses.append(f"{source} feeds {len(nexts)} scan inputs")
            if not nexts:
                break
            name = nexts[0]
            if name in seen:
                misses.append(f"{name} met twice")
                break
            seen.add(name)
            chain.append(name)
            source = f"inst:{name}/QN"
        end = ends.get(f"scan_out[{index}]")
        if not chain:
            misses.append(f"chain {index} is empty")
        elif end != f"inst:{chain[-1]}/QN":
            misses.append(f"chain {index} ends on {chain[-1]}, but scan_out[{index}] comes from {end}")
        chains.append(chain)
    missing = set(flops) - seen
    if missing:
        misses.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    report.item(not misses, "scan chains",
                f"{len([c for c in chains if c])} chains from scan_in to scan_out, every scan flop on exactly one"
                if not misses else "; ".join(misses[:6]))

    misses = []
    lengths = defaultdict(list)
    for index, chain in enumerate(chains):
        domains = {flops[name][0] for name in chain}
        if len(domains) != 1:
            misses.append(f"chain {index} crosses {', '.join(sorted(domains))}")
        else:
            lengths[domains.pop()].append(len(chain))
    for domain, counts in lengths.items():
        if max(counts) - min(counts) > 1:
            misses.append(f"{domain} chains of {min(counts)} to {max(counts)} flops")
    summary = "; ".join(f"{domain} {len(counts)} x {min(counts)}-{max(counts)}"
                        for domain, counts in sorted(lengths.items()))
    report.item(not misses, "chain domains", summary if not misses else "; ".join(misses[:6]))

    misses = [f"scan_out[{index}] ends on {chain[-1]}" for index, chain in enumerate(chains)
              if chain and chain[-1] in first_stages]
    misses += [f"{name} is on a chain" for name in synchronizers if name in seen]
    report.item(not misses and bool(first_stages), "synchronizers",
                f"{len(synchronizers)} synchronizer flops ({len(first_stages)} first stages), none on a chain"
                if not misses and first_stages else "; ".join(misses) or "no synchronizer found")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("facts", nargs="+")
    args = parser.parse_args()
    report = Report()
    try:
        sections = read_facts(args.facts)
        floorplan = sections.get("scan_replace")
        placed = next((sections[stage] for stage in ("place", "detail_place", "scan_stitch") if stage in sections), None)
        if floorplan is None or placed is None:
            raise FactError("need facts from stage scan_replace and from the stitched database")
        check_utilization(report, floorplan)
        check_outline(report, placed)
        check_layers(report, placed)
        check_pins(report, placed)
        check_macros(report, placed)
        check_scan(report, placed)
    except (FactError, KeyError, IndexError, ValueError) as error:
        print(f"ERROR  {error}")
        print("floorplan check: facts unreadable")
        return 2
    print(f"floorplan check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
