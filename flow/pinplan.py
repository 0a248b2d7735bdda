#!/usr/bin/env python3
"""Check the pin table against the package database and write the LPF."""

import argparse
import csv
import json
import os
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
PIN_COUNT = 174

# tgen_top ports, name, direction and width
PORTS = [
    ("clk25", "in", 1),
    ("rgmii_txc", "out", 4),
    ("rgmii_tx_ctl", "out", 4),
    ("rgmii_txd", "out", 16),
    ("rgmii_rxc", "in", 4),
    ("rgmii_rx_ctl", "in", 4),
    ("rgmii_rxd", "in", 16),
    ("mdc", "out", 2),
    ("mdio", "inout", 2),
    ("phy_rst_n", "out", 4),
    ("phy_int_n", "in", 2),
    ("sdram_clk", "out", 1),
    ("sdram_cke", "out", 1),
    ("sdram_cs_n", "out", 1),
    ("sdram_ras_n", "out", 1),
    ("sdram_cas_n", "out", 1),
    ("sdram_we_n", "out", 1),
    ("sdram_ba", "out", 2),
    ("sdram_a", "out", 13),
    ("sdram_dqm", "out", 4),
    ("sdram_dq", "inout", 32),
    ("usb_clk", "in", 1),
    ("usb_data", "inout", 32),
    ("usb_be", "inout", 4),
    ("usb_rxf_n", "in", 1),
    ("usb_txe_n", "in", 1),
    ("usb_rd_n", "out", 1),
    ("usb_wr_n", "out", 1),
    ("usb_oe_n", "out", 1),
    ("usb_siwu_n", "out", 1),
    ("usb_rst_n", "out", 1),
    ("usb_wakeup_n", "inout", 1),
    ("flash_cs_n", "out", 1),
    ("flash_mosi", "out", 1),
    ("flash_wp_n", "out", 1),
    ("flash_hold_n", "out", 1),
    ("flash_miso", "in", 1),
    ("led", "out", 8),
]

# bank voltages on the board
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "3.3", 4: "3.3", 7: "2.5", 8: "3.3"}
IO_TYPE_VCCIO = {"LVCMOS25": "2.5", "LVCMOS33": "3.3"}
DRIVES = {"4", "8", "12", "16"}
PULLS = {"UP", "DOWN", "NONE", "KEEPER"}
SLEWS = {"FAST", "SLOW"}
SOURCES = {"board", "assumed"}

# balls fixed by a dedicated function
FUNCTION = {
    "rgmii_rxc[0]": "PCLKT7_0",
    "rgmii_rxc[1]": "PCLKT7_1",
    "rgmii_rxc[2]": "PCLKT2_0",
    "rgmii_rxc[3]": "PCLKT2_1",
    "usb_clk": "PCLKT0_0",
    "clk25": "ULC_GPLL1T_IN",
    "flash_mosi": "D0/MOSI/IO0",
    "flash_miso": "D1/MISO/IO1",
    "flash_wp_n": "D2/IO2",
    "flash_hold_n": "D3/IO3",
    "flash_cs_n": "SN/CSN",
}

SDRAM_SHARED = ["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"] + \
    [f"sdram_ba[{i}]" for i in range(2)] + [f"sdram_a[{i}]" for i in range(13)]

FIELDS = ["port", "ball", "bank", "vccio", "io_type", "direction", "drive", "pull", "slew",
          "source", "notes"]

INTERFACES = [
    "board clock",
    "PHY 0 and 1, bank 7",
    "PHY 2 and 3, bank 2",
    "SDRAM, banks 3 and 4",
    "USB FIFO bridge, banks 0 and 1",
    "configuration flash, bank 8",
    "LEDs",
]

FREQUENCY = {"clk25": 25, "usb_clk": 100, "rgmii_rxc[0]": 125, "rgmii_rxc[1]": 125,
             "rgmii_rxc[2]": 125, "rgmii_rxc[3]": 125}


def port_bits():
    bits = {}
    for name, direction, width in PORTS:
        if width == 1:
            bits[name] = direction
        else:
            for i in range(width):
                bits[f"{name}[{i}]"] = direction
    return bits


def base_name(bit):
    return bit.split("[")[0]


def bit_index(bit):
    return int(bit.split("[")[1].rstrip("]")) if "[" in bit else 0


def phy_of(bit):
    """PHY port number of an RGMII or management bit, or None."""
    name = base_name(bit)
    index = bit_index(bit)
    if name in ("rgmii_txc", "rgmii_tx_ctl", "rgmii_rxc", "rgmii_rx_ctl", "phy_rst_n"):
        return index
    if name in ("rgmii_txd", "rgmii_rxd"):
        return index // 4
    if name in ("mdc", "mdio", "phy_int_n"):
        return 2 * index
    return None


def expected_banks(bit):
    name = base_name(bit)
    phy = phy_of(bit)
    if phy is not None:
        return {7} if phy < 2 else {2}
    if name in ("sdram_dq", "sdram_dqm", "sdram_clk"):
        return {3}
    if bit in SDRAM_SHARED:
        return {3, 4}
    if name in ("clk25", "usb_clk"):
        return {0}
    if name.startswith("usb_") or name == "led":
        return {0, 1}
    if name.startswith("flash_"):
        return {8}
    return set()


def load_iodb(path):
    with open(path) as f:
        iodb = json.load(f)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, loc in iodb["packages"][PACKAGE].items():
        m = meta.get((loc["row"], loc["col"], loc["pio"]))
        if m is None:
            raise SystemExit(f"pinplan: ball {ball} has no pio_metadata entry in {path}")
        balls[ball] = (m["bank"], m.get("function", ""))
    return balls


def load_pins(path):
    with open(path, newline="") as f:
        reader = csv.DictReader(f)
        if reader.fieldnames != FIELDS:
            raise SystemExit(f"pinplan: {path}: header must be {','.join(FIELDS)}")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if None in row or any(row[k] is None for k in FIELDS):
            raise SystemExit(f"pinplan: {path}:{number}: wrong number of fields")
        row["line"] = number
    return rows


def check(rows, balls):
    errors = []

    def fail(row, text):
        errors.append(f"line {row['line']} ({row['port']}): {text}")

    bits = port_bits()
    seen_port = {}
    seen_ball = {}
    bank_vccio = defaultdict(set)

    for row in rows:
        port = row["port"]
        ball = row["ball"]

        if port in seen_port:
            fail(row, f"port bit already placed on line {seen_port[port]}")
        seen_port.setdefault(port, row["line"])
        if port not in bits:
            fail(row, "not a top-level port bit")
        elif row["direction"] != bits[port]:
            fail(row, f"direction {row['direction']}, the port is {bits[port]}")

        if ball in seen_ball:
            fail(row, f"ball {ball} already used on line {seen_ball[ball]}")
        seen_ball.setdefault(ball, row["line"])

        if ball not in balls:
            fail(row, f"ball {ball} is not a {PACKAGE} I/O ball")
            continue
        bank, function = balls[ball]

        try:
            row_bank = int(row["bank"])
        except ValueError:
            fail(row, f"bank {row['bank']!r} is not a number")
            continue
        if row_bank != bank:
            fail(row, f"ball {ball} is in bank {bank}, the table says {row_bank}")
        bank_vccio[bank].add(row["vccio"])
        if bank not in BANK_VCCIO:
            fail(row, f"bank {bank} is not powered for this board")
        elif row["vccio"] != BANK_VCCIO[bank]:
            fail(row, f"VCCIO {row['vccio']} V, bank {bank} is {BANK_VCCIO[bank]} V on the board")

        if row["io_type"] not in IO_TYPE_VCCIO:
            fail(row, f"IO_TYPE {row['io_type']} is not used on this board")
        elif IO_TYPE_VCCIO[row["io_type"]] != row["vccio"]:
            fail(row, f"IO_TYPE {row['io_type']} needs {IO_TYPE_VCCIO[row['io_type']]} V, "
                      f"the row says {row['vccio']} V")

        allowed = expected_banks(port)
        if port in bits and bank not in allowed:
            fail(row, f"bank {bank}, the interface belongs in bank {sorted(allowed)}")

        need = FUNCTION.get(port)
        if need is not None and function != need:
            fail(row, f"ball {ball} has function {function or 'none'}, {need} is required")

        # Trellis sets DRIVE only on 3.3 V pins, so 2.5 V outputs keep the default drive.
        if row["direction"] == "in":
            if row["drive"] or row["slew"]:
                fail(row, "input with drive or slew rate")
        else:
            if row["io_type"] == "LVCMOS33" and row["drive"] not in DRIVES:
                fail(row, f"drive {row['drive']!r} not one of {sorted(DRIVES, key=int)}")
            if row["io_type"] != "LVCMOS33" and row["drive"]:
                fail(row, "drive can only be set on 3.3 V pins")
            if row["slew"] not in SLEWS:
                fail(row, f"slew rate {row['slew']!r} not FAST or SLOW")
        if row["pull"] not in PULLS:
            fail(row, f"pull mode {row['pull']!r} not one of {sorted(PULLS)}")
        if row["source"] not in SOURCES:
            fail(row, f"source {row['source']!r} is neither board nor assumed")
        if need is not None and port != "clk25" and row["source"] != "board":
            fail(row, "a ball on a dedicated function is fixed by the board")

    for bank, levels in sorted(bank_vccio.items()):
        if len(levels) > 1:
            errors.append(f"bank {bank}: more than one VCCIO ({', '.join(sorted(levels))})")

    missing = [bit for bit in bits if bit not in seen_port]
    for bit in missing:
        errors.append(f"port bit {bit} has no row")

    shared_in_4 = sum(1 for row in rows if row["port"] in SDRAM_SHARED and row["bank"] == "4")
    if shared_in_4 != 14:
        errors.append(f"SDRAM: {shared_in_4} shared address and command signals in bank 4, 14 expected")

    if len(rows) != PIN_COUNT:
        errors.append(f"{len(rows)} rows, {PIN_COUNT} pins expected")

    return errors


def check_netlist(path, top="tgen_top"):
    """Compare the top level's ports in a yosys JSON netlist with PORTS."""
    with open(path) as f:
        netlist = json.load(f)
    module = netlist.get("modules", {}).get(top)
    if module is None:
        return [f"netlist {path}: module {top} not found"]

    errors = []
    short = {"input": "in", "output": "out", "inout": "inout"}
    found = {name: (short.get(port["direction"], port["direction"]), len(port["bits"]))
             for name, port in module["ports"].items()}
    for name, direction, width in PORTS:
        if name not in found:
            errors.append(f"netlist: port {name} missing from {top}")
        elif found[name] != (direction, width):
            errors.append(f"netlist: port {name} is {found[name][0]} [{found[name][1]}], "
                          f"the table expects {direction} [{width}]")
    known = {name for name, _, _ in PORTS}
    for name in sorted(set(found) - known):
        errors.append(f"netlist: port {name} of {top} has no pins")
    return errors


def interface_of(bit):
    name = base_name(bit)
    if name == "clk25":
        return 0
    phy = phy_of(bit)
    if phy is not None:
        return 1 if phy < 2 else 2
    if name.startswith("sdram_"):
        return 3
    if name.startswith("usb_"):
        return 4
    if name.startswith("flash_"):
        return 5
    return 6


def write_lpf(rows, path, pins_path):
    groups = defaultdict(list)
    for row in rows:
        groups[interface_of(row["port"])].append(row)

    lines = [f"# generated by flow/pinplan.py from {pins_path}"]
    for number, title in enumerate(INTERFACES):
        lines.append("")
        lines.append(f"# {title}")
        for row in groups[number]:
            if row["port"] in FREQUENCY:
                lines.append(f'FREQUENCY PORT "{row["port"]}" {FREQUENCY[row["port"]]:.6f} MHz;')
        for row in groups[number]:
            lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["ball"]}";')
            settings = [f"IO_TYPE={row['io_type']}"]
            if row["drive"]:
                settings.append(f"DRIVE={row['drive']}")
            if row["pull"]:
                settings.append(f"PULLMODE={row['pull']}")
            if row["slew"]:
                settings.append(f"SLEWRATE={row['slew']}")
            lines.append(f'IOBUF PORT "{row["port"]}" {" ".join(settings)};')

    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="check only, write nothing")
    parser.add_argument("--pins", default=os.path.join(ROOT, "constraints", "pins.csv"))
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "tgen.lpf"))
    parser.add_argument("--netlist", help="yosys JSON of tgen_top whose ports must match the table")
    args = parser.parse_args()

    if not os.path.isfile(args.iodb):
        print(f"pinplan: package database {args.iodb} not found", file=sys.stderr)
        return 2
    if not os.path.isfile(args.pins):
        print(f"pinplan: pin table {args.pins} not found", file=sys.stderr)
        return 2

    balls = load_iodb(args.iodb)
    rows = load_pins(args.pins)
    errors = check(rows, balls)
    if args.netlist:
        if not os.path.isfile(args.netlist):
            print(f"pinplan: netlist {args.netlist} not found", file=sys.stderr)
            return 2
        errors += check_netlist(args.netlist)
    if errors:
        for text in errors:
            print(f"pinplan: {text}", file=sys.stderr)
        print(f"pinplan: {len(errors)} violations in {args.pins}", file=sys.stderr)
        return 1

    if args.check:
        print(f"pinplan: {len(rows)} pins checked against {PACKAGE}, no violations")
        return 0

    relative = os.path.relpath(os.path.abspath(args.pins), ROOT)
    write_lpf(rows, args.lpf, relative)
    print(f"pinplan: {len(rows)} pins checked, wrote {args.lpf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
