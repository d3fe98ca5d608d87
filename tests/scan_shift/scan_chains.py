#!/usr/bin/env python3
"""Traces the scan chains of a gate-level rct_slice and writes their shift bench.

The bench expects the chains that the stitch stage recorded (chain index,
length, first and last flop), so a netlist whose chains are wired
consistently but to other ports fails.
"""

import argparse
import glob
import json
import os
import re
import sys

TOP = "rct_slice"
CHAINS = 16
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+$")
MARGIN = 128
RECORD_LINE = re.compile(r"^chain (\d+) domain (\S+) length (\d+) first (\S+) last (\S+)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{};:,.=#])
""", re.VERBOSE | re.DOTALL)
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            # an escaped name that is a plain identifier is that identifier
            body = value[1:]
            yield ("name", body if SIMPLE.match(body) else value, value, line)
        elif kind not in ("space", "comment"):
            yield (kind, value, value, line)
        line += value.count("\n")
        position = match.end()


def statements(text):
    current = []
    for token in tokens(text):
        current.append(token)
        if token[0] == "symbol" and token[1] == ";":
            yield current
            current = []
        elif token[0] == "name" and token[1] == "endmodule":
            yield current
            current = []
    if current:
        raise NetlistError(f"line {current[0][3]}: statement without end")


class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}


def read_reference(items, where):
    if not items:
        return None, ""
    raw = "".join(item[2] + " " if item[2].startswith("\\") else item[2] for item in items)
    if items[0][0] == "constant" and len(items) == 1:
        return items[0][1], raw
    if items[0][0] != "name":
        raise NetlistError(f"{where}: cannot read connection {raw!r}")
    if len(items) == 1:
        return items[0][1], raw
    if (len(items) == 4 and items[1][1] == "[" and items[2][0] == "constant"
            and items[3][1] == "]"):
        return f"{items[0][1]}[{int(items[2][1])}]", raw
    raise NetlistError(f"{where}: cannot read connection {raw!r}")


def read_connection(items, where):
    if items and items[0][1] == "{":
        if items[-1][1] != "}":
            raise NetlistError(f"{where}: cannot read concatenation")
        nets = []
        part = []
        for item in items[1:-1] + [("symbol", ",", ",", 0)]:
            if item[1] == ",":
                net, _ = read_reference(part, where)
                if net is None:
                    raise NetlistError(f"{where}: empty part in concatenation")
                nets.append(net)
                part = []
            else:
                part.append(item)
        return nets, "".join(item[2] + " " if item[2].startswith("\\") else item[2] for item in items)
    net, raw = read_reference(items, where)
    return ([] if net is None else [net]), raw


def declared_bits(items, where):
    values = [item[1] for item in items]
    width = None
    rest = items
    if values and values[0] == "[":
        if len(values) < 5 or values[2] != ":" or values[4] != "]":
            raise NetlistError(f"{where}: cannot read range")
        width = (int(values[1]), int(values[3]))
        rest = items[5:]
    names = []
    for index, item in enumerate(rest):
        if index % 2 == 0:
            if item[0] != "name":
                raise NetlistError(f"{where}: cannot read declaration")
            names.append(item[1])
        elif item[1] != ",":
            raise NetlistError(f"{where}: cannot read declaration")
    bits = []
    for name in names:
        if width is None:
            bits.append(name)
        else:
            low, high = sorted(width)
            bits.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    return bits


def parse_netlist(path):
    with open(path) as channel:
        text = channel.read()
    netlist = Netlist()
    modules = 0
    for statement in statements(text):
        where = f"{path}:{statement[0][3]}"
        head = statement[0][1]
        body = statement[1:-1]
        if head == "endmodule":
            continue
        if head == "module":
            modules += 1
            if statement[1][1] != TOP:
                raise NetlistError(f"{where}: module {statement[1][1]}, expected only {TOP}")
            continue
        if head in ("input", "output", "inout"):
            bits = declared_bits(body, where)
            if head == "input":
                netlist.inputs.update(bits)
            elif head == "output":
                netlist.outputs.update(bits)
            else:
                raise NetlistError(f"{where}: inout port {', '.join(bits)}, expected a netlist without supply pins")
            continue
        if head in ("wire", "supply0", "supply1"):
            declared_bits(body, where)
            continue
        if head == "assign":
            if "=" not in [item[1] for item in body]:
                raise NetlistError(f"{where}: cannot read assign")
            split = [item[1] for item in body].index("=")
            target, _ = read_reference(body[:split], where)
            source, _ = read_reference(body[split + 1:], where)
            if target is None or source is None:
                raise NetlistError(f"{where}: cannot read assign")
            netlist.aliases[target] = source
            continue
        parse_instance(netlist, statement, where)
    if modules != 1:
        raise NetlistError(f"{path}: {modules} modules, expected one")
    return netlist


def parse_instance(netlist, statement, where):
    values = [item[1] for item in statement]
    if (len(statement) < 5 or statement[0][0] != "name" or statement[1][0] != "name"
            or values[2] != "(" or values[-2] != ")" or values[-1] != ";"):
        raise NetlistError(f"{where}: cannot read statement starting {' '.join(values[:4])!r}")
    cell, name = values[0], values[1]
    if name in netlist.instances:
        raise NetlistError(f"{where}: instance {name} twice")
    pins = {}
    buses = {}
    inner = statement[3:-2]
    index = 0
    while index < len(inner):
        if inner[index][1] != "." or index + 2 >= len(inner) or inner[index + 2][1] != "(":
            raise NetlistError(f"{where}: instance {name}: cannot read pin list")
        pin = inner[index + 1][1]
        depth = 1
        end = index + 3
        while end < len(inner) and depth:
            if inner[end][1] == "(":
                depth += 1
            elif inner[end][1] == ")":
                depth -= 1
            end += 1
        if depth:
            raise NetlistError(f"{where}: instance {name}: unbalanced pin {pin}")
        nets, raw = read_connection(inner[index + 3:end - 1], f"{where}: {name}.{pin}")
        pins[pin] = (nets[0] if len(nets) == 1 else None, raw)
        if len(nets) > 1:
            buses[pin] = nets
        index = end
        if index < len(inner):
            if inner[index][1] != ",":
                raise NetlistError(f"{where}: instance {name}: cannot read pin list")
            index += 1
    netlist.instances[name] = {"cell": cell, "pins": pins, "buses": buses, "raw": statement[1][2]}


def model_directions(directory):
    outputs = {}
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:(?:reg|wire|logic)\s+)?(?:\[[^\]]*\]\s*)?"
        r"((?:(?!input\b|output\b|inout\b)[A-Za-z_]\w*\s*,?\s*)+)")
    for path in sorted(glob.glob(os.path.join(directory, "*.v"))):
        with open(path) as channel:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", channel.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = set()
            for found in declaration.finditer(match.group(2)):
                if found.group(1) == "output":
                    pins.update(re.findall(r"[A-Za-z_]\w*", found.group(2)))
            outputs[match.group(1)] = pins
    return outputs


def base_cell(cell):
    match = FLAVOUR.match(cell)
    return match.group(1) if match else cell


def build_drivers(netlist, outputs):
    missing = sorted({item["cell"] for item in netlist.instances.values()} - set(outputs))
    if missing:
        raise NetlistError(f"no model for cells: {', '.join(missing)}")
    drivers = {}
    for name, item in netlist.instances.items():
        for pin, (net, _) in item["pins"].items():
            if pin not in outputs[item["cell"]]:
                continue
            nets = item["buses"].get(pin, [net])
            for bit, net in enumerate(reversed(nets)):
                if net is None or net.startswith("'") or net[0].isdigit():
                    continue
                if net in drivers:
                    raise NetlistError(f"net {net} driven by {drivers[net][0]} and {name}")
                drivers[net] = (name, pin if len(nets) == 1 else f"{pin}[{bit}]")
    return drivers


def single_input(item, name):
    pins = item["pins"]
    if set(pins) != {"A", "Y"} or pins["A"][0] is None:
        raise NetlistError(f"{name} ({item['cell']}) is not connected as A to Y")
    return pins["A"][0]


def trace_chain(netlist, drivers, index):
    net = f"{SCAN_OUT}[{index}]"
    target = f"{SCAN_IN}[{index}]"
    flops = []
    path = []
    inversions = 0
    seen = set()
    while True:
        while net in netlist.aliases:
            net = netlist.aliases[net]
        if net == target:
            break
        if net in netlist.inputs:
            return None, f"reaches port {net}"
        if net not in drivers:
            return None, f"{net} has no driver"
        name, pin = drivers[net]
        if name in seen:
            return None, f"loops at {name}"
        seen.add(name)
        item = netlist.instances[name]
        cell = base_cell(item["cell"])
        flop = SCAN_FLOP.match(cell)
        if flop and pin == "QN":
            inversions += 1
            flops.append({
                "name": name,
                "raw": item["raw"],
                "edge": "rise" if flop.group(1) == "H" else "fall",
                "si": item["pins"]["SI"][0] if "SI" in item["pins"] else None,
                "si_raw": item["pins"]["SI"][1] if "SI" in item["pins"] else "",
            })
            net = flops[-1]["si"]
            if net is None:
                return None, f"{name} has SI open"
        elif BUFFER.match(cell):
            path.append(name)
            net = single_input(item, name)
        elif INVERTER.match(cell):
            path.append(name)
            inversions += 1
            net = single_input(item, name)
        else:
            return None, f"{net} comes from {item['cell']} {name} pin {pin}, not a scan flop, buffer or inverter"
    flops.reverse()
    return {"flops": flops, "inversions": inversions, "gates": len(path)}, None


def shift_delay(flops):
    """Cycles from scan_in to scan_out with the bench's timing.

    Times are in quarter periods: scan_in changes at 4c, the rising edge is at
    4c + 1, the falling edge at 4c + 3, and scan_out is read at 4c, before the
    change.
    """
    time = 0
    for flop in flops:
        phase = 1 if flop["edge"] == "rise" else 3
        time = ((time - phase) // 4 + 1) * 4 + phase
    return time // 4 + 1


def trace(arguments):
    outputs = model_directions(arguments.models)
    netlist = parse_netlist(arguments.netlist)
    for index in range(CHAINS):
        for port, group in ((SCAN_IN, netlist.inputs), (SCAN_OUT, netlist.outputs)):
            if f"{port}[{index}]" not in group:
                raise NetlistError(f"no port {port}[{index}]")
    drivers = build_drivers(netlist, outputs)

    chains = []
    owner = {}
    for index in range(CHAINS):
        found, problem = trace_chain(netlist, drivers, index)
        entry = {"index": index, "problems": [problem] if problem else []}
        if found:
            entry.update({
                "length": len(found["flops"]),
                "delay": shift_delay(found["flops"]),
                "inverting": found["inversions"] % 2 == 1,
                "gates": found["gates"],
                "falling": sum(flop["edge"] == "fall" for flop in found["flops"]),
                "flops": found["flops"],
            })
            for flop in found["flops"]:
                if flop["name"] in owner:
                    entry["problems"].append(f"{flop['name']} also on chain {owner[flop['name']]}")
                owner[flop["name"]] = index
        chains.append(entry)

    # every scan flop on one chain
    scan_flops = {name: item["raw"] for name, item in netlist.instances.items()
                  if SCAN_FLOP.match(base_cell(item["cell"]))}
    off_chain = sorted(name for name in scan_flops if name not in owner)

    with open(arguments.out, "w") as channel:
        json.dump({"netlist": arguments.netlist, "chains": chains, "off_chain": off_chain,
                   "scan_flops": scan_flops}, channel, indent=1)
    for entry in chains:
        if "length" in entry:
            print(f"chain {entry['index']}: {entry['length']} flops ({entry['falling']} falling edge), "
                  f"{entry['gates']} buffers and inverters, delay {entry['delay']}, "
                  f"{'inverting' if entry['inverting'] else 'not inverting'}")
        for problem in entry["problems"]:
            print(f"chain {entry['index']}: {problem}")
    print(f"scan flops: {len(owner)} on chains, {len(off_chain)} off chain")
    for name in off_chain[:20]:
        print(f"  off chain: {name}")
    return 0


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_record(path):
    record = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            match = RECORD_LINE.match(line.strip())
            if not match:
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()!r}")
            index = int(match.group(1))
            if index in record:
                raise NetlistError(f"{path}:{number}: chain {index} twice")
            # the database escapes brackets in instance names
            record[index] = {
                "length": int(match.group(3)),
                "first": re.sub(r"\\(.)", r"\1", match.group(4)),
                "last": re.sub(r"\\(.)", r"\1", match.group(5)),
            }
    if sorted(record) != list(range(CHAINS)):
        raise NetlistError(f"{path}: chains {sorted(record)}, expected 0 to {CHAINS - 1}")
    return record


def probe(scan_flops, name):
    raw = scan_flops.get(name)
    if raw is None:
        return "1'bx"
    # an escaped identifier ends at white space
    if raw.startswith("\\"):
        raw += " "
    return f"scan_shift_tb.dut.{raw}.QN"


def bench(arguments):
    with open(arguments.chains) as channel:
        traced = json.load(channel)
    chains = traced["chains"]
    if [entry["index"] for entry in chains] != list(range(CHAINS)):
        raise NetlistError(f"{arguments.chains}: chains are not 0 to {CHAINS - 1}")
    record = read_record(arguments.record)
    scan_flops = {plain(name): raw for name, raw in traced["scan_flops"].items()}

    # the record sets length and delay; polarity comes from the trace
    words = []
    probes = {"first": [], "last": []}
    for entry in chains:
        index = entry["index"]
        expected = record[index]
        problems = list(entry["problems"])
        if "length" in entry:
            ends = [plain(entry["flops"][0]["name"]), plain(entry["flops"][-1]["name"])]
            if entry["length"] != expected["length"]:
                problems.append(f"{entry['length']} flops, recorded {expected['length']}")
            for end, found in zip(("first", "last"), ends):
                if found != expected[end]:
                    problems.append(f"{end} flop {found}, recorded {expected[end]}")
            if entry["falling"]:
                problems.append(f"{entry['falling']} falling-edge flops, whose delay the record does not give")
        for end in ("first", "last"):
            if expected[end] not in scan_flops:
                problems.append(f"recorded {end} flop {expected[end]} is no scan flop of the netlist")
            probes[end].append(f"  assign {end}[{index}] = {probe(scan_flops, expected[end])};")
        for problem in problems:
            print(f"chain {index}: {problem}", file=sys.stderr)
        words += [int("length" in entry), expected["length"], int(entry.get("inverting", False)),
                  expected["length"], len(problems)]
    words.append(len(traced["off_chain"]))

    with open(arguments.out, "w") as channel:
        channel.write("".join(f"{word:08x}\n" for word in words))
    with open(arguments.probes, "w") as channel:
        channel.write(f"// generated by tests/scan_shift/scan_chains.py from {arguments.record}; do not edit\n")
        channel.write(f"module scan_shift_probes (\n  output wire [{CHAINS - 1}:0] first,\n"
                      f"  output wire [{CHAINS - 1}:0] last\n);\n\n")
        channel.write("\n".join(probes["first"] + probes["last"]) + "\n\nendmodule\n")
    print(max(entry["length"] for entry in record.values()) + MARGIN)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist")
    tracing.add_argument("--models", required=True)
    tracing.add_argument("--out", required=True)
    benching = commands.add_parser("bench")
    benching.add_argument("chains")
    benching.add_argument("--record", required=True)
    benching.add_argument("--out", required=True)
    benching.add_argument("--probes", required=True)
    arguments = parser.parse_args()
    try:
        return trace(arguments) if arguments.command == "trace" else bench(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_chains: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
