import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tile-scan-in", type=int, default=0,
                        help="tile instances whose scan_in pins go back to the top port")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # the top module alone
    start = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(", text, re.M)
    if start is None:
        sys.exit(f"no module {args.top} in {args.netlist}")
    end = text.find("endmodule", start.end())
    head = text[:start.start()]
    body = text[start.start():end]
    tail = text[end:]

    # outputs that the reference lacks become internal wires
    header_end = body.find(");", start.end() - start.start())
    header = body[:header_end]
    rest = body[header_end:]
    for port in args.remove_port:
        names = [name.strip() for name in header[header.find("(") + 1:].split(",")]
        if port not in names:
            sys.exit(f"port {port} not in the header of {args.top}")
        names.remove(port)
        header = header[:header.find("(") + 1] + ",\n    ".join(names)
        rest, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", rest, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {args.top}")
    body = header + rest

    # fill, tap and decap cells have no logic and no timing view; one that is wired is refused
    physical = re.compile(r"^[ \t]*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)[ \t]+(\S+)[ \t]*\(([^;]*)\);[ \t]*\n", re.M)
    wired = [match.group(2) for match in physical.finditer(body) if match.group(3).strip()]
    if wired:
        sys.exit(f"{len(wired)} fill, tap or decap cells have pins wired (first: {wired[0]})")
    body, removed = physical.subn("", body)
    print(f"{removed} fill, tap and decap cells left out")

    # the stitched chains enter each tile through a lockup latch, where the reference wires
    # scan_in[4t+3:4t] straight in. The reference wiring goes back on these pins, which is
    # sound because the tile check proves that a tile ignores scan_in while scan_en is 0.
    if args.tile_scan_in:
        found = 0
        for tile in range(args.tile_scan_in):
            pattern = re.compile(r"(pcs_tile\s+u_tile_" + str(tile) + r"\s*\((?:(?!\);).)*?\.scan_in\()(\{[^}]*\}|[^)]*)(\))", re.S)
            bits = ", ".join(f"scan_in[{4 * tile + j}]" for j in (3, 2, 1, 0))
            body, count = pattern.subn(lambda match: match.group(1) + "{" + bits + "}" + match.group(3), body, count=1)
            found += count
        if found != args.tile_scan_in:
            sys.exit(f"found the scan_in pins of {found} tiles, expected {args.tile_scan_in}")

    with open(args.output, "w") as handle:
        handle.write(head + body + tail)


if __name__ == "__main__":
    main()
