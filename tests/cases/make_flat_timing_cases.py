#!/usr/bin/env python3
"""Write the parasitics of the two-tile flat timing case (flat_timing_top.v, flat_timing_tile.v)."""

from pathlib import Path

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM "tests/cases/make_flat_timing_cases.py"
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
{ports}
"""

# each load hangs on its own branch of two 20 ohm segments, with 0.3 fF at every node
SEGMENT_OHMS = 20
NODE_PF = 0.0003


def connection(pin, direction):
    kind = "*I" if ":" in pin else "*P"
    return f"{kind} {pin} {direction}"


def net(name, driver, loads):
    nodes = [driver[0]]
    resistors = []
    for index, (pin, _) in enumerate(loads, 1):
        middle = f"{name}:{index}"
        nodes += [middle, pin]
        resistors += [(driver[0], middle), (middle, pin)]
    lines = [f"*D_NET {name} {NODE_PF * len(nodes):.6g}", "*CONN"]
    lines += [connection(pin, direction) for pin, direction in [driver] + loads]
    lines.append("*CAP")
    lines += [f"{index} {node} {NODE_PF}" for index, node in enumerate(nodes, 1)]
    lines.append("*RES")
    lines += [f"{index} {a} {b} {SEGMENT_OHMS}" for index, (a, b) in enumerate(resistors, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n"


def spef(design, ports, nets):
    text = HEADER.format(design=design, ports="\n".join(f"{port} {direction}" for port, direction in ports))
    return text + "".join("\n" + net(*entry) for entry in nets)


def main():
    here = Path(__file__).resolve().parent
    tile = spef("pcs_tile", [("clk", "I"), ("d_in", "I"), ("d_out", "O")], [
        ("clk", ("clk", "I"), [("first:CLK", "I"), ("last:CLK", "I")]),
        ("d_in", ("d_in", "I"), [("first:D", "I")]),
        ("first_q", ("first:QN", "O"), [("link:A", "I")]),
        ("middle", ("link:Y", "O"), [("last:D", "I")]),
        ("d_out", ("last:QN", "O"), [("d_out", "O")]),
    ])
    top = spef("quenda_pcs", [("clk", "I"), ("din", "I"), ("dout", "O")], [
        ("clk", ("clk", "I"), [("entry:CLK", "I"), ("exit:CLK", "I"), ("u_tile_0:clk", "I"), ("u_tile_1:clk", "I")]),
        ("din", ("din", "I"), [("entry:D", "I")]),
        ("entry_q", ("entry:QN", "O"), [("u_tile_0:d_in", "I")]),
        ("between", ("u_tile_0:d_out", "O"), [("u_tile_1:d_in", "I")]),
        ("leaving", ("u_tile_1:d_out", "O"), [("exit:D", "I")]),
        ("dout", ("exit:QN", "O"), [("dout", "O")]),
    ])
    (here / "flat_timing_tile.spef").write_text(tile)
    (here / "flat_timing_top.spef").write_text(top)


if __name__ == "__main__":
    main()
