#!/usr/bin/env python3

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(SL|SRAM|R|L)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP|ENDCAP)", re.IGNORECASE)
DECLARATION = re.compile(
    r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam|defparam)\b")
NAME = r"(?:[A-Za-z_][\w$]*|\\\S+)"
INSTANCE = re.compile(
    r"^(?P<master>" + NAME + r")\s*(?:#\s*\(.*?\)\s*)?(?P<name>" + NAME + r")\s*(?:\[[^\]]*\]\s*)?\((?P<pins>.*)\)$",
    re.DOTALL)
MODULE = re.compile(r"\bmodule\s+(" + NAME + r")(.*?)\bendmodule\b", re.DOTALL)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def read_modules(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}") from error

    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1)
        body = match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise NetlistError(f"{path}: module {name} has no header")
        masters = {}
        for statement in body[header_end + 1:].split(";"):
            statement = " ".join(statement.split())
            if not statement or DECLARATION.match(statement):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: module {name}: statement not understood: {statement[:120]}")
            master = instance.group("master")
            masters[master] = masters.get(master, 0) + 1
        modules[name] = masters
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def top_of(modules):
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module: candidates {sorted(tops)}")
    return tops[0]


def count_cells(modules, top):
    flavours = {}
    physical = 0
    blocks = {}

    def visit(module, factor, path):
        nonlocal physical
        if module in path:
            raise NetlistError(f"module {module} instantiates itself")
        for master, count in modules[module].items():
            number = count * factor
            if master in modules:
                visit(master, number, path + [module])
            elif CELL.search(master):
                if PHYSICAL.match(master):
                    physical += number
                else:
                    flavour = CELL.search(master).group(1)
                    flavours[flavour] = flavours.get(flavour, 0) + number
            else:
                blocks[master] = blocks.get(master, 0) + number

    visit(top, 1, [])
    return flavours, physical, blocks


def report(label, flavours, physical, blocks, limit):
    cells = sum(flavours.values())
    slvt = flavours.get("SL", 0)
    if cells == 0:
        print(f"{label}: no standard cells")
        return False
    share = 100.0 * slvt / cells
    figures = ", ".join(f"{flavour} {flavours.get(flavour, 0)}" for flavour in ("R", "L", "SL", "SRAM"))
    print(f"{label}: cells {cells} ({figures}), SLVT {share:.2f}% (limit {limit:.2f}%)")
    print(f"{label}: left out: tap, fill and decap {physical}; blocks "
          + (", ".join(f"{name} {count}" for name, count in sorted(blocks.items())) or "none"))
    return share <= limit


def main():
    parser = argparse.ArgumentParser(
        description="SLVT share of the standard cells below the top of the first netlist, flat through "
        "the netlists given after it. Tap, fill, decap and end cells count in neither figure, macros "
        "and other blocks are no cells. The limit holds for the flat share and for each netlist alone.")
    parser.add_argument("netlists", nargs="+", help="top netlist first, then netlists of its blocks")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        every_module = {}
        passed = True
        first_top = None
        for path in arguments.netlists:
            modules = read_modules(path)
            top = top_of(modules)
            first_top = first_top or top
            passed &= report(f"{path} ({top} alone)", *count_cells(modules, top), arguments.limit)
            for name, masters in modules.items():
                if name in every_module and every_module[name] != masters:
                    raise NetlistError(f"module {name} defined twice, differently")
                every_module[name] = masters
        if len(arguments.netlists) > 1:
            flavours, physical, blocks = count_cells(every_module, first_top)
            passed &= report(f"{first_top} flat", flavours, physical, blocks, arguments.limit)
    except NetlistError as error:
        print(f"FAIL check_slvt: {error}")
        return 1

    if not passed:
        print(f"FAIL check_slvt: SLVT share above {arguments.limit:.2f}% or no cells")
        return 1
    print("PASS check_slvt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
