#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist (Verilog or DEF) from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys
from collections import defaultdict


class Netlist:
    def __init__(self, name):
        self.name = name
        self.masters = {}
        self.pin_net = {}
        self.net_pins = defaultdict(list)
        self.port_net = {}
        self.net_ports = defaultdict(list)
        self.port_direction = {}

    def connect(self, inst, pin, net):
        self.pin_net[(inst, pin)] = net
        self.net_pins[net].append((inst, pin))

    def connect_port(self, port, net, direction):
        self.port_net[port] = net
        self.net_ports[net].append(port)
        self.port_direction[port] = direction


# structural verilog as the layout tools write it

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


def read_verilog(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] == "module":
            module, position = parse_module(stream, position + 1)
            modules[module.name] = module
        else:
            position += 1
    return modules


def parse_range(stream, position):
    if stream[position] != "[":
        return None, position
    msb = int(stream[position + 1])
    lsb = int(stream[position + 3])
    return (msb, lsb), position + 5


def bits(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_module(stream, position):
    module = Netlist(stream[position])
    while stream[position] != ";":
        position += 1
    position += 1
    buses = {}
    statements = []
    while stream[position] != "endmodule":
        start = position
        while stream[position] != ";":
            position += 1
        statements.append(stream[start:position])
        position += 1
    aliases = []
    for statement in statements:
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            bounds, index = parse_range(statement, 1)
            for name in statement[index:]:
                if name == ",":
                    continue
                buses[name] = bounds
                if keyword != "wire":
                    for bit in bits(name, bounds):
                        module.connect_port(bit, bit, keyword)
        elif keyword == "assign":
            equal = statement.index("=")
            left = expression_bits(statement[1:equal], buses)
            right = expression_bits(statement[equal + 1:], buses)
            aliases.extend(zip(left, right))
        else:
            parse_instance(module, statement, buses)
    merge_aliases(module, aliases)
    return module, position + 1


def expression_bits(items, buses):
    result = []
    position = 0
    if items and items[0] == "{":
        items = items[1:-1]
    while position < len(items):
        item = items[position]
        if item == ",":
            position += 1
            continue
        if re.match(r"\d+'", item):
            value = item.split("'")[1]
            width = int(item.split("'")[0])
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            result.extend(f"constant_{(number >> bit) & 1}" for bit in range(width - 1, -1, -1))
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == "[":
            if items[position + 3] == ":":
                result.extend(bits(item, (int(items[position + 2]), int(items[position + 4]))))
                position += 6
            else:
                result.append(f"{item}[{items[position + 2]}]")
                position += 4
            continue
        result.extend(bits(item, buses.get(item)))
        position += 1
    return result


def parse_instance(module, statement, buses):
    master = statement[0]
    name = statement[1]
    module.masters[name] = master
    position = statement.index("(", 2) + 1
    while position < len(statement) - 1:
        if statement[position] != ".":
            position += 1
            continue
        pin = statement[position + 1]
        depth = 0
        start = position + 3
        end = start
        while True:
            if statement[end] == "(":
                depth += 1
            elif statement[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        nets = expression_bits(statement[start:end], buses)
        if len(nets) == 1 and statement[start] != "{":
            module.connect(name, pin, nets[0])
        else:
            for index, net in enumerate(nets):
                module.connect(name, f"{pin}[{len(nets) - 1 - index}]", net)
        position = end + 1


def merge_aliases(module, aliases):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)
    if not parent:
        return
    pins = list(module.pin_net.items())
    module.pin_net.clear()
    module.net_pins.clear()
    for (inst, pin), net in pins:
        module.connect(inst, pin, find(net))
    ports = list(module.port_net.items())
    module.net_ports.clear()
    for port, net in ports:
        module.connect_port(port, find(net), module.port_direction[port])


# DEF as the layout tools write it

def def_name(text):
    return text.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    module = Netlist(design)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            module.masters[def_name(fields[1])] = fields[2]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
        if match:
            module.connect_port(def_name(match.group(1)), def_name(match.group(2)), match.group(3).lower())
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r";\s*\n", section):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        header = entry.split("+")[0]
        net = def_name(header.split()[1])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
            if inst != "PIN":
                module.connect(def_name(inst), def_name(pin), net)
    return module


def read_netlist(path, top):
    if path.endswith(".def"):
        module = read_def(path)
        if module.name != top:
            raise SystemExit(f"error: {path} holds design {module.name}, not {top}")
        return module
    modules = read_verilog(path)
    if top not in modules:
        raise SystemExit(f"error: module {top} not found in {path}")
    return modules[top]


# tracing

def is_scan_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return master.startswith("BUF") or master.startswith("HB")


def is_inverter(master):
    return master.startswith("INV")


def is_latch(master):
    return master.startswith("DLL")


def output_net(module, inst, pin):
    return module.pin_net.get((inst, pin))


def continuations(module, net, blocks, inverted=0, depth=0):
    """Chain loads of a net, through buffers and inverters, with their inversion."""
    found = []
    if net is None or net.startswith("constant_"):
        return found
    for inst, pin in module.net_pins.get(net, []):
        master = module.masters.get(inst, "")
        if pin == "A" and (is_buffer(master) or is_inverter(master)) and depth < 256:
            flip = 1 if is_inverter(master) else 0
            found.extend(continuations(module, output_net(module, inst, "Y"), blocks, inverted ^ flip, depth + 1))
        elif pin == "SI" and is_scan_flop(master):
            found.append(("flop", inst, pin, inverted))
        elif pin == "D" and is_latch(master):
            found.append(("latch", inst, pin, inverted))
        elif master in blocks and pin.startswith("scan_in["):
            found.append(("block", inst, pin, inverted))
    for port in module.net_ports.get(net, []):
        if module.port_direction.get(port) == "output" and port.startswith("scan_out["):
            found.append(("port", port, None, inverted))
    return found


def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def trace_chain(module, chain, blocks, errors):
    """Follow scan_in[chain] to its scan output; returns a record of the chain."""
    record = {"chain": chain, "flops": [], "latches": 0, "inverted": 0, "length": 0,
              "last": None, "end": None, "elements": []}
    net = module.port_net.get(f"scan_in[{chain}]")
    if net is None:
        errors.append(f"chain {chain}: no port scan_in[{chain}]")
        return record
    seen = set()
    previous_kind = "port"
    while True:
        found = continuations(module, net, blocks)
        if len(found) != 1:
            where = record["elements"][-1] if record["elements"] else f"scan_in[{chain}]"
            if not found:
                errors.append(f"chain {chain}: broken after {where} "
                              f"({record['length']} flops traced)")
            else:
                errors.append(f"chain {chain}: forks after {where} into "
                              + ", ".join(item[1] + (f"/{item[2]}" if item[2] else "") for item in found))
            return record
        kind, inst, pin, inverted = found[0]
        record["inverted"] ^= inverted
        if kind == "port":
            record["end"] = inst
            if inst != f"scan_out[{chain}]":
                errors.append(f"chain {chain}: ends on {inst}")
            return record
        if inst in seen:
            errors.append(f"chain {chain}: loops back to {inst}")
            return record
        seen.add(inst)
        record["elements"].append(inst)
        if kind == "flop":
            if previous_kind == "block":
                errors.append(f"chain {chain}: no lockup latch between the block chain and {inst}")
            record["flops"].append(inst)
            record["length"] += 1
            record["last"] = inst
            record["inverted"] ^= 1
            net = output_net(module, inst, "QN")
        elif kind == "latch":
            record["latches"] += 1
            net = output_net(module, inst, "Q")
        else:
            if previous_kind == "flop":
                errors.append(f"chain {chain}: no lockup latch between {record['last']} and {inst}/{pin}")
            block = blocks[module.masters[inst]]
            index = bit_index(pin)
            inner = block["chains"].get(index)
            if inner is None or inner["end"] != f"scan_out[{index}]":
                errors.append(f"chain {chain}: block chain {index} of {inst} is not whole")
                return record
            record["length"] += inner["length"]
            record["inverted"] ^= inner["inverted"]
            record["last"] = f"{inst}.{inner['last']}"
            record["flops"].extend(f"{inst}.{flop}" for flop in inner["flops"])
            net = output_net(module, inst, f"scan_out[{index}]")
        previous_kind = kind


def reach(module, net, pin_name, wanted, inverted=0, depth=0, stats=None):
    """Pins named pin_name reached from net through repeaters, with their inversion."""
    if net is None:
        return
    pins = module.net_pins.get(net, [])
    if stats is not None:
        stats["fanout"] = max(stats["fanout"], len(pins))
        stats["depth"] = max(stats["depth"], depth)
    for inst, pin in pins:
        master = module.masters.get(inst, "")
        if pin == "A" and (is_buffer(master) or is_inverter(master)) and depth < 256:
            if stats is not None:
                stats["repeaters"] += 1
            flip = 1 if is_inverter(master) else 0
            reach(module, output_net(module, inst, "Y"), pin_name, wanted, inverted ^ flip, depth + 1, stats)
        elif pin == pin_name:
            wanted.setdefault(inst, set()).add(inverted)


def synchronizer_first_stages(module):
    groups = defaultdict(list)
    for inst, master in module.masters.items():
        parts = inst.split(".")
        if is_scan_flop(master) and len(parts) >= 2 and re.fullmatch(r"u_.*sync.*", parts[-2]):
            groups[".".join(parts[:-1])].append(inst)
    firsts = {}
    for members in groups.values():
        if len(members) != 2:
            continue
        for flop in members:
            loads = {}
            reach(module, output_net(module, flop, "QN"), "D", loads)
            for other in members:
                if other != flop and other in loads:
                    firsts[flop] = other
    return firsts


def check_enable(module, port, targets, label, errors):
    """Every (instance, pin) of targets driven from port through repeaters, never inverted."""
    net = module.port_net.get(port)
    stats = {"fanout": 0, "depth": 0, "repeaters": 0}
    reached = {}
    for pin_name in sorted({pin for _, pin in targets}):
        found = {}
        reach(module, net, pin_name, found, stats=stats if not reached else None)
        for inst, polarity in found.items():
            reached[(inst, pin_name)] = polarity
    missing = [f"{inst}/{pin}" for inst, pin in targets if reached.get((inst, pin)) != {0}]
    if missing:
        errors.append(f"{label}: {len(missing)} of {len(targets)} pins not driven from {port} "
                      f"with its own polarity, first {missing[0]}")
    return stats, len(targets)


def check(module, expected_chains, blocks, tolerance, quiet=False):
    errors = []
    ports = sorted((bit_index(port) for port in module.port_net if port.startswith("scan_in[")))
    records = {index: trace_chain(module, index, blocks, errors) for index in ports}
    if len(ports) != expected_chains:
        errors.append(f"{len(ports)} chains, expected {expected_chains}")

    # every scan flop on exactly one chain
    owner = {}
    for index, record in records.items():
        for flop in record["flops"]:
            if flop in owner:
                errors.append(f"{flop} on chains {owner[flop]} and {index}")
            owner[flop] = index
    own_flops = [inst for inst, master in module.masters.items() if is_scan_flop(master)]
    block_flops = 0
    for inst, master in module.masters.items():
        if master in blocks:
            block_flops += blocks[master]["flop_count"]
            for flop in blocks[master]["all_flops"]:
                if f"{inst}.{flop}" not in owner:
                    errors.append(f"{inst}.{flop} is on no chain")
    unstitched = [flop for flop in own_flops if flop not in owner]
    if unstitched:
        errors.append(f"{len(unstitched)} scan flops on no chain, first {unstitched[0]}")
    plain = [inst for inst, master in module.masters.items()
             if re.match(r"(DFF|DHL|SDF(?!H))", master)]
    if plain:
        errors.append(f"{len(plain)} registers are not scan flops, first {plain[0]}")

    # balance
    lengths = [record["length"] for record in records.values()]
    if lengths and min(lengths) > 0 and max(lengths) > (1 + tolerance) * min(lengths):
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than "
                      f"{tolerance:.0%}")
    if lengths and min(lengths) == 0:
        errors.append("a chain holds no flop")

    # synchronizer first stages
    firsts = synchronizer_first_stages(module)
    for index, record in records.items():
        if record["last"] in firsts:
            errors.append(f"chain {index} ends on the synchronizer first stage {record['last']}")
    sync_notes = []
    for first, second in sorted(firsts.items()):
        chain = owner.get(first)
        if chain is None:
            continue
        flops = records[chain]["flops"]
        position = flops.index(first)
        follower = flops[position + 1] if position + 1 < len(flops) else "the scan output"
        sync_notes.append(f"{first} (chain {chain}, position {position + 1} of {len(flops)}) "
                          f"is followed by {follower}")

    # enables
    block_insts = [inst for inst, master in module.masters.items() if master in blocks]
    scan_stats, scan_targets = check_enable(
        module, "scan_en", [(inst, "SE") for inst in own_flops] + [(inst, "scan_en") for inst in block_insts],
        "scan_en", errors)
    gates = [inst for inst, master in module.masters.items() if master.startswith("ICG")]
    gate_stats, gate_targets = check_enable(
        module, "test_mode", [(inst, "SE") for inst in gates] + [(inst, "test_mode") for inst in block_insts],
        "test_mode", errors)

    if not quiet:
        print(f"design {module.name}: {len(records)} chains, {len(own_flops)} own scan flops"
              + (f", {block_flops} in blocks" if block_flops else ""))
        print("chain\tlength\tlatches\tinverts\tlast flop")
        for index, record in records.items():
            print(f"{index}\t{record['length']}\t{record['latches']}\t{record['inverted']}\t{record['last']}")
        if lengths:
            print(f"lengths {min(lengths)} to {max(lengths)}, spread "
                  f"{(max(lengths) - min(lengths)) / max(1, min(lengths)):.1%}")
        for note in sync_notes:
            print(f"synchronizer: {note}")
        print(f"scan_en: {scan_targets} pins (flop SE, block scan_en), {scan_stats['repeaters']} repeaters, "
              f"{scan_stats['depth']} levels, largest fanout {scan_stats['fanout']}")
        print(f"test_mode: {gate_targets} pins (clock gate SE, block test_mode), "
              f"{gate_stats['repeaters']} repeaters")
    return records, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist, .v or .def")
    parser.add_argument("--top", required=True, help="module to check")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=NETLIST:CHAINS for a hardened block with chains of its own")
    parser.add_argument("--tolerance", type=float, default=0.10, help="allowed length spread")
    parser.add_argument("--lengths", help="write 'chain length inverted' lines here")
    options = parser.parse_args()

    failed = False
    blocks = {}
    for item in options.block:
        name, rest = item.split("=", 1)
        path, count = rest.rsplit(":", 1)
        block = read_netlist(path, name)
        records, errors = check(block, int(count), {}, options.tolerance, quiet=True)
        for error in errors:
            print(f"FAIL block {name}: {error}")
            failed = True
        all_flops = [inst for inst, master in block.masters.items() if is_scan_flop(master)]
        blocks[name] = {"chains": records, "flop_count": len(all_flops), "all_flops": all_flops}

    module = read_netlist(options.netlist, options.top)
    records, errors = check(module, options.chains, blocks, options.tolerance)
    for error in errors:
        print(f"FAIL {error}")
    failed = failed or bool(errors)

    if options.lengths:
        with open(options.lengths, "w") as handle:
            for index, record in records.items():
                handle.write(f"{index} {record['length']} {record['inverted']}\n")

    print("scan chains: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"error: cannot read {error.filename}: {error.strerror}")
        print("scan chains: FAIL")
        sys.exit(1)
