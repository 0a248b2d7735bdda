#!/usr/bin/env python3
"""Clock crossings of a routed run against the clock and reset plan."""
import argparse
import collections
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

import docutils.core
import docutils.nodes
import docutils.utils

ROOT = pathlib.Path(__file__).resolve().parent.parent
PORTS = range(4)

# Longest prefix first, so that the one-entry FIFO is not taken for the FIFO
PRIMITIVES = [
    ("async FIFO, one entry", "single"),
    ("async FIFO", "fifo"),
    ("level synchronizer", "sync"),
    ("Gray counter bus", "gray"),
    ("reset synchronizer", "reset"),
    ("dual-clock RAM", "ram"),
]

DOMAIN_WORDS = {
    "clk_tx": "clk_tx", "tx": "clk_tx", "rst_tx": "clk_tx",
    "clk_mem": "clk_mem", "mem": "clk_mem", "rst_mem": "clk_mem",
    "clk_gate": "clk_gate", "gate": "clk_gate", "rst_gate": "clk_gate",
    "clk_host": "clk_host", "host": "clk_host",
    "pin": "pin",
}

CLOCK_NETS = {"clk_tx", "clk_tx90", "clk_mem", "clk_mem_out", "clk_host", "clk_gate"}

# Sources that are not a clock domain. A PLL lock output counts as a pin.
ASYNC = {"pin", "lock"}

RESET_ROLES = {"release", "write-side hold", "read-side hold"}


def fail(message):
    sys.exit(f"crossings: {message}")


# Plan tables

def tables(path):
    """Every table of the plan as a list of rows of cell texts, header first."""
    source = path.read_text()
    settings = {"report_level": docutils.utils.Reporter.SEVERE_LEVEL + 1, "halt_level": 5}
    tree = docutils.core.publish_doctree(source, settings_overrides=settings)
    found = []
    for table in tree.findall(docutils.nodes.table):
        rows = []
        for row in table.findall(docutils.nodes.row):
            rows.append([" ".join(entry.astext().split()) for entry in row.findall(docutils.nodes.entry)])
        found.append(rows)
    return found


def periods(plan_tables):
    for rows in plan_tables:
        if rows and rows[0][:3] == ["Clock", "Frequency", "Period"]:
            result = {}
            for row in rows[1:]:
                match = re.fullmatch(r"([0-9.]+) ns", row[2])
                if not match:
                    fail(f"unparsed period in the clock table: {row}")
                if row[0] == "rx_clk[0..3]":
                    for port in PORTS:
                        result[f"rx_clk[{port}]"] = float(match.group(1))
                else:
                    result[row[0]] = float(match.group(1))
            return result
    fail("the plan has no clock table with a Period column")


def side(text, row):
    names = []
    for word in re.split(r",\s*|\s+and\s+", text.strip()):
        word = word.strip()
        if word == "rx_clk[p]":
            names.append("rx_clk[p]")
        elif word in DOMAIN_WORDS:
            names.append(DOMAIN_WORDS[word])
        else:
            fail(f"unparsed domain '{word}' in the plan's crossing row {row[0]}")
    return names


def pairs_of(row):
    text = row[1]
    if " to " in text:
        sources, destinations = text.split(" to ", 1)
        sources, destinations = side(sources, row), side(destinations, row)
    else:
        match = re.fullmatch(r"(\S+) write, (\S+) read", text)
        if not match:
            fail(f"unparsed direction '{text}' in the plan's crossing row {row[0]}")
        sources, destinations = side(match.group(1), row), side(match.group(2), row)
    pairs = set()
    for source in sources:
        for destination in destinations:
            for port in PORTS:
                a = source.replace("[p]", f"[{port}]")
                b = destination.replace("[p]", f"[{port}]")
                if a != b:
                    pairs.add((a, b))
    return pairs


def pattern(text):
    """An instance pattern of the plan, where * stands for any text."""
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


HEADER = ["Crossing", "From, to", "Count", "Primitive", "Instances", "Routed-delay bound"]


def crossing_rows(plan_tables):
    for rows in plan_tables:
        if rows and rows[0] == HEADER:
            result = []
            for row in rows[1:]:
                kind = next((k for prefix, k in PRIMITIVES if row[3].startswith(prefix)), None)
                if kind is None:
                    fail(f"unknown primitive '{row[3]}' in the plan's crossing row {row[0]}")
                if not row[2].isdigit():
                    fail(f"unparsed count '{row[2]}' in the plan's crossing row {row[0]}")
                names = [name.strip() for name in row[4].split(",") if name.strip()]
                if not names:
                    fail(f"no instance named in the plan's crossing row {row[0]}")
                bounds = {float(number) for number in re.findall(r"\d+\.\d+", row[5])}
                result.append({"name": row[0], "kind": kind, "count": int(row[2]), "pairs": pairs_of(row),
                               "instances": [pattern(name) for name in names], "bounds": bounds,
                               "bound_text": row[5]})
            return result
    fail("the plan has no crossing table with the columns " + ", ".join(HEADER))


# Device timing

def device_timing(path):
    """Worst-case cell delays in ns from the Trellis timing data of speed grade 8."""
    if path is None:
        tool = shutil.which("ecppack")
        if tool is None:
            fail("ecppack is not on PATH, so the Trellis timing data cannot be found (give --timing-data)")
        path = pathlib.Path(tool).resolve().parent.parent / "share/trellis/database/ECP5/timing/speed_8/cells.json"
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"the Trellis timing data {path} is missing")
    data = json.loads(path.read_text())

    def worst(cell, test):
        values = [max(entry["rising"][2], entry["falling"][2]) for entry in data.get(cell, [])
                  if entry["type"] == "IOPath" and test(entry["from_pin"], entry["to_pin"])]
        if not values:
            fail(f"{path} has no {cell} delay for this arc")
        return max(values) / 1000

    def setup(prefix):
        values = [entry["setup"][2] for cell, entries in data.items() if cell.startswith(prefix)
                  for entry in entries if entry["type"] == "SetupHold"]
        if not values:
            fail(f"{path} has no {prefix} setup time")
        return max(values) / 1000

    lut_input = re.compile(r"[ABCD][01]$")
    return {
        "clock_to_q": worst("SLOGICB", lambda a, b: a == "CLK" and b.startswith("Q")),
        "lut": worst("SLOGICB", lambda a, b: lut_input.match(a) and b.startswith("F")),
        "ofx": worst("SLOGICB", lambda a, b: b.startswith("OFX")),
        "carry": worst("SCCU2C", lambda a, b: a != "CLK"),
        "ram_read": worst("SDPRAME", lambda a, b: a.startswith("RAD")),
        "ram_write": worst("SDPRAME", lambda a, b: a == "WCK"),
        "bram": max(worst(cell, lambda a, b: a.startswith("CLK")) for cell in data if cell.startswith("DP16KD")),
        "io_clock_to_q": max(worst(cell, lambda a, b: a == "CLK") for cell in data
                             if cell.startswith("IOLOGIC:MODE=I")),
        "setup": {"TRELLIS_FF": setup("SLOGICB"), "TRELLIS_COMB": setup("SDPRAME"), "DP16KD": setup("DP16KD"),
                  "IOLOGIC": setup("IOLOGIC"), "SIOLOGIC": setup("IOLOGIC")},
    }


# Routed netlist

def clock_domain(name):
    """Clock domain of a clock net name, or None."""
    name = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    match = re.fullmatch(r"rgmii_rxc\[(\d)\]", name)
    if match:
        return f"rx_clk[{match.group(1)}]"
    return name if name in CLOCK_NETS else None


def number(value):
    """A parameter of the routed netlist, written in binary or in decimal."""
    text = str(value).strip()
    if re.fullmatch(r"[01]{8,}", text):
        return int(text, 2)
    if text.isdigit():
        return int(text)
    fail(f"unparsed parameter value '{value}'")


def constant(bits):
    return all(bit in ("0", "1", "x", "z") for bit in bits)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def interconnect_delays(path):
    """Routed delay in ns of every net from its driver pin to each sink pin, from nextpnr's SDF."""
    pattern = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([\d.]+):([\d.]+):([\d.]+)\) \(([\d.]+):([\d.]+):([\d.]+)\)\)")
    wires = {}
    with open(path) as sdf:
        for line in sdf:
            if "INTERCONNECT" not in line:
                continue
            match = pattern.search(line)
            if not match:
                fail(f"unparsed line in {path}: {line.strip()[:120]}")
            driver, sink = (unescape(match.group(i)).rsplit("/", 1) for i in (1, 2))
            delay = max(float(value) for value in match.groups()[2:]) / 1000
            wires.setdefault(tuple(driver), {})[tuple(sink)] = delay
    if not wires:
        fail(f"{path} holds no interconnect delay")
    return wires


def write_sdf(routed, run, sdf):
    """nextpnr's SDF of a routed run, from the routed netlist with its placement and routing kept."""
    tool = shutil.which("nextpnr-ecp5")
    if tool is None:
        fail("nextpnr-ecp5 is not on PATH, so the routed delays cannot be written")

    # Without a BEL attribute nextpnr places each PLL again and finds every site taken
    for cell in next(iter(routed["modules"].values()))["cells"].values():
        if cell["type"] == "EHXPLLL":
            cell["attributes"]["BEL"] = cell["attributes"]["NEXTPNR_BEL"]
    with tempfile.TemporaryDirectory() as folder:
        netlist = pathlib.Path(folder) / "routed.json"
        netlist.write_text(json.dumps(routed))
        command = [tool, "--85k", "--package", "CABGA554", "--speed", "8", "--json", str(netlist),
                   "--lpf", str(ROOT / "constraints/tgen.lpf"), "--no-place", "--no-route",
                   "--sdf", str(sdf), "--log", str(run / "sdf.log")]
        print("crossings: " + " ".join(command[:-6] + ["...", "--sdf", str(sdf)]))
        result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not sdf.is_file():
        fail(f"nextpnr did not write {sdf} (see {run / 'sdf.log'})")


def compare_with_report(report, wires, cells, timing):
    """The SDF must describe the routing that nextpnr timed: every flop-to-flop arrival must agree."""
    compared = differing = 0
    for net in report.get("detailed_net_timings", []):
        if cells.get(net["driver"], {}).get("type") != "TRELLIS_FF":
            continue
        for end in net["endpoints"]:
            wire = wires.get((net["driver"], net["port"]), {}).get((end["cell"], end["port"]))
            compared += 1
            if wire is None or abs(wire + timing["clock_to_q"] - max(end["delay"])) > 0.005:
                differing += 1
    if compared == 0 or differing:
        fail(f"the SDF does not match the routed run: {differing} of {compared} flop-to-flop arrivals differ")
    return compared


class Netlist:
    """The routed cells as a graph of launch points, logic and capture pins."""

    def __init__(self, module, wires, timing):
        self.cells = module["cells"]
        self.timing = timing
        self.problems = []
        self.net_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                self.net_name.setdefault(bit, name)
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, port)
        self.net_delay = wires
        self.domains_memo = {}
        self.arrival_memo = {}

    def mode(self, name):
        cell = self.cells[name]
        if cell["type"] == "TRELLIS_COMB":
            return cell.get("parameters", {}).get("MODE", "LOGIC") or "LOGIC"
        return cell["type"]

    def bit(self, name, port):
        bits = self.cells[name]["connections"].get(port, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    def clock_of(self, name, port):
        bit = self.bit(name, port)
        if bit is None:
            return None
        # Through the global buffer to the net that the plan names
        seen = 0
        while True:
            domain = clock_domain(self.net_name.get(bit, ""))
            if domain:
                return domain
            driver = self.driver.get(bit)
            if driver and self.cells[driver[0]]["type"] == "DCCA" and seen < 4:
                bit = self.bit(driver[0], "CLKI")
                seen += 1
                continue
            fail(f"{name}.{port} is clocked by {self.net_name.get(bit, bit)}, which is no clock of the plan")

    def bram_ports(self, name):
        """Clocks of the two ports of a DP16KD and its port A width."""
        width = self.cells[name].get("parameters", {}).get("DATA_WIDTH_A", "18")
        return self.clock_of(name, "CLKA"), self.clock_of(name, "CLKB"), number(width)

    def launch(self, name, port):
        """Domain and clock-to-output delay if (name, port) launches data, else None."""
        kind = self.mode(name)
        if kind == "TRELLIS_FF":
            return self.clock_of(name, "CLK"), self.timing["clock_to_q"]
        if kind == "DP16KD":
            clock_a, clock_b, width_a = self.bram_ports(name)
            # In the 36-bit mode port B reads all 36 bits
            clock = clock_b if port.startswith("DOB") or width_a == 36 else clock_a
            return clock, self.timing["bram"]
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port.startswith("RXDATA") and self.bit(name, "CLK") is not None:
                return self.clock_of(name, "CLK"), self.timing["io_clock_to_q"]
            return "pin", 0.0
        if kind == "TRELLIS_IO":
            return "pin", 0.0
        if kind == "EHXPLLL":
            return ("lock", 0.0) if port == "LOCK" else ("clock", 0.0)
        if kind in ("DCCA", "USRMCLK"):
            return "clock", 0.0
        return None

    def logic_inputs(self, name, port):
        """Inputs of a logic cell that reach the output (name, port), with the cell delay."""
        kind = self.mode(name)
        cell = self.cells[name]
        if kind == "LOGIC":
            if port == "F":
                return ["A", "B", "C", "D"], self.timing["lut"]
            return [p for p, d in cell["port_directions"].items() if d == "input"], self.timing["ofx"]
        if kind == "CCU2":
            return ["A", "B", "C", "D", "FCI"], self.timing["carry"]
        if kind == "DPRAM":
            return ["A", "B", "C", "D"], self.timing["ram_read"]
        if kind == "TRELLIS_RAMW":
            return [p for p, d in cell["port_directions"].items() if d == "input"], 0.0
        fail(f"cell {name} of type {cell['type']} ({kind}) is not known to the crossing check")

    def storage(self, name):
        """A distributed RAM output also launches the data written in its write clock."""
        if self.mode(name) == "DPRAM":
            return self.clock_of(name, "WCK"), self.timing["ram_write"]
        return None

    def domains(self, bit):
        """Every launch domain in the cone of logic that drives a bit."""
        if isinstance(bit, str) or bit is None:
            return frozenset()
        if bit in self.domains_memo:
            return self.domains_memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.domains_memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.domains_memo[current] = frozenset()
                stack.pop()
                continue
            name, port = driver
            start = self.launch(name, port)
            if start:
                self.domains_memo[current] = frozenset([start[0]])
                stack.pop()
                continue
            inputs, _ = self.logic_inputs(name, port)
            pending = []
            found = set()
            for pin in inputs:
                source = self.bit(name, pin)
                if source is None:
                    continue
                if source in self.domains_memo:
                    found |= self.domains_memo[source]
                else:
                    pending.append(source)
            if pending:
                # A loop through logic would never settle; it is not expected in a netlist
                if len(stack) > 100000:
                    fail(f"combinational loop near {name}")
                stack.extend(pending)
                continue
            stored = self.storage(name)
            if stored:
                found.add(stored[0])
            self.domains_memo[current] = frozenset(found)
            stack.pop()
        return self.domains_memo[bit]

    def delay(self, driver, sink, pin):
        value = self.net_delay.get(driver, {}).get((sink, pin))
        if value is None:
            self.problems.append(f"no routed delay for the net from {driver[0]}.{driver[1]} to {sink}.{pin}")
            return 0.0
        return value

    def arrivals(self, bit, home):
        """Launch points outside the domain home that reach a bit: delay and path of each."""
        key = (bit, home)
        if key in self.arrival_memo:
            return self.arrival_memo[key]
        result = {}
        driver = self.driver.get(bit)
        if driver is not None and self.domains(bit) - {home}:
            name, port = driver
            start = self.launch(name, port)
            if start:
                result[(name, port)] = (start[0], start[1], (name,))
            else:
                inputs, cell_delay = self.logic_inputs(name, port)
                for pin in inputs:
                    source = self.bit(name, pin)
                    if source is None or not (self.domains(source) - {home}):
                        continue
                    wire = self.delay(self.driver[source], name, pin)
                    for origin, (domain, delay, path) in self.arrivals(source, home).items():
                        total = delay + wire + cell_delay
                        if origin not in result or total > result[origin][1]:
                            result[origin] = (domain, total, path + (name,))
                stored = self.storage(name)
                if stored and stored[0] != home:
                    result[(name, "storage")] = (stored[0], stored[1], (name,))
        self.arrival_memo[key] = result
        return result

    def capture_pins(self):
        """Every clocked input pin: cell, pin, capture domain."""
        for name, cell in self.cells.items():
            kind = self.mode(name)
            inputs = [p for p, d in cell["port_directions"].items() if d == "input"]
            if kind == "TRELLIS_FF":
                clock = self.clock_of(name, "CLK")
                for pin in inputs:
                    if pin != "CLK":
                        yield name, pin, clock
            elif kind == "DPRAM":
                clock = self.clock_of(name, "WCK")
                for pin in inputs:
                    if pin in ("WD", "WRE") or pin.startswith("WAD"):
                        yield name, pin, clock
            elif kind == "DP16KD":
                clock_a, clock_b, width_a = self.bram_ports(name)
                for pin in inputs:
                    if pin in ("CLKA", "CLKB"):
                        continue
                    match = re.fullmatch(r"(AD|DI|CE|CS|WE|RST|OCE)([AB])\d*", pin)
                    if not match:
                        fail(f"unknown pin {pin} of the block RAM {name}")
                    # In the 36-bit mode port A writes all 36 bits
                    write_side = width_a == 36 and match.group(1) == "DI"
                    yield name, pin, clock_a if match.group(2) == "A" or write_side else clock_b
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                if self.bit(name, "CLK") is None:
                    continue
                clock = self.clock_of(name, "CLK")
                for pin in inputs:
                    if pin.startswith("TXDATA") or pin in ("LSR", "CE", "TSDATA0"):
                        yield name, pin, clock
            elif kind in ("LOGIC", "CCU2", "RAMW_BLOCK", "TRELLIS_RAMW", "TRELLIS_IO", "EHXPLLL", "DCCA",
                          "USRMCLK"):
                continue
            else:
                fail(f"cell {name} of type {cell['type']} is not known to the crossing check")


# Synthesized netlist: every RTL name of each flip-flop's output

def flop_aliases(path, routed_cells):
    data = json.loads(pathlib.Path(path).read_text())
    modules = [m for m in data["modules"].values() if "top" in m.get("attributes", {})]
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} top modules, expected one")
    module = modules[0]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if not isinstance(bit, str):
                names.setdefault(bit, []).append(name)
    flops = {name: cell for name, cell in module["cells"].items() if cell["type"] == "TRELLIS_FF"}

    # The packer moves I/O registers into the I/O cells, and nothing else
    routed = {name for name, cell in routed_cells.items() if cell["type"] == "TRELLIS_FF"}
    io_cells = sum(1 for cell in routed_cells.values() if cell["type"] in ("IOLOGIC", "SIOLOGIC"))
    unknown = routed - set(flops)
    if unknown or len(flops) - len(routed) > 4 * io_cells:
        fail(f"{path} is not the netlist of this run ({len(flops)} flip-flops against {len(routed)} routed, "
             f"{len(unknown)} routed ones unknown)")
    def net_names(cell, port):
        bits = cell["connections"].get(port, [])
        return names.get(bits[0], []) if bits and not isinstance(bits[0], str) else []

    return ({name: net_names(cell, "Q") for name, cell in flops.items()},
            {name: net_names(cell, "DI") for name, cell in flops.items()})


# Primitives, known by the RTL names of their flip-flops

def role_of(outputs, inputs):
    """Primitive, instance and role of a capture flip-flop, from the RTL names of its output and input.

    Synthesis may name the later flops of a reset synchronizer after any net, so
    a flop whose input is the chain belongs to the chain as well."""
    rules = [
        (r"^(.*\.destination\[\d+\])\.gray_sync\.stage\[0\]$", "gray", "bit", False),
        (r"^(.*)\.wptr_gray_meta$", "fifo", "write pointer", False),
        (r"^(.*)\.rptr_gray_meta$", "fifo", "read pointer", False),
        (r"^(.*)\.rd_reset_in_wr\.chain$", "fifo", "write-side hold", True),
        (r"^(.*)\.wr_reset_in_rd\.chain$", "fifo", "read-side hold", True),
        (r"^(.*)\.stage\[0\]$", "sync", "bit", False),
        (r"^(.*)\.chain$", "reset", "release", True),
    ]
    for expression, kind, role, by_input in rules:
        for alias in outputs + (inputs if by_input else []):
            match = re.match(expression, alias)
            if match:
                return kind, match.group(1), role
    return None, None, None


def named(aliases, expression):
    return next((match.group(1) for match in (re.match(expression, a) for a in aliases) if match), None)


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a run of flow/pnr.sh")
    parser.add_argument("--netlist", default="build/synth/tgen_top.json",
                        help="the synthesized netlist that the run placed and routed")
    parser.add_argument("--plan", default=str(ROOT / "doc/clock_reset.rst"))
    parser.add_argument("--sdf", help="nextpnr's SDF of the routed run (default: routed.sdf in the run folder)")
    parser.add_argument("--timing-data", help="Trellis cells.json of speed grade 8")
    parser.add_argument("--list", action="store_true", help="print every instance found, with its worst path")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    sdf = pathlib.Path(args.sdf) if args.sdf else run / "routed.sdf"
    for path in (run / "nextpnr.log", run / "report.json", run / "routed.json", pathlib.Path(args.netlist)):
        if not path.is_file():
            fail(f"{path} is missing")
    log = (run / "nextpnr.log").read_text(errors="replace")
    if "Info: Routing complete." not in log:
        fail(f"{run} was not routed to the end")
    report = json.loads((run / "report.json").read_text())
    if not report.get("detailed_net_timings"):
        fail(f"{run / 'report.json'} has no detailed net timings (--detailed-timing-report)")
    routed = json.loads((run / "routed.json").read_text())
    modules = list(routed["modules"].values())
    if len(modules) != 1:
        fail(f"{run / 'routed.json'} holds {len(modules)} modules, expected one")

    plan_tables = tables(pathlib.Path(args.plan))
    period = periods(plan_tables)
    rows = crossing_rows(plan_tables)
    timing = device_timing(args.timing_data)
    if not sdf.is_file() or sdf.stat().st_mtime < (run / "routed.json").stat().st_mtime:
        write_sdf(routed, run, sdf)
    wires = interconnect_delays(sdf)
    compared = compare_with_report(report, wires, modules[0]["cells"], timing)
    aliases, inputs = flop_aliases(args.netlist, modules[0]["cells"])
    netlist = Netlist(modules[0], wires, timing)

    # Every arc from a launch point in one domain to a capture pin in another
    instances = {}
    problems = []

    def instance(kind, name):
        entry = instances.setdefault(name, {"kind": kind, "arcs": [], "roles": set(), "storage": set()})
        if entry["kind"] != kind:
            problems.append(f"{name} is taken both as {entry['kind']} and as {kind}")
        return entry

    for sink, pin, home in netlist.capture_pins():
        bit = netlist.bit(sink, pin)
        if bit is None:
            continue
        foreign = netlist.domains(bit) - {home}
        if not foreign:
            continue
        kind, name, role = role_of(aliases.get(sink, []), inputs.get(sink, []))
        if foreign <= {"pin"} and kind != "sync":
            # Inputs at pins, other than those into level synchronizers, are covered by the interface budgets
            continue
        if foreign <= ASYNC and role in RESET_ROLES:
            continue
        setup = timing["setup"][netlist.cells[sink]["type"]]
        arcs = []
        for (origin, port), (launch, delay, path) in netlist.arrivals(bit, home).items():
            delay += netlist.delay(netlist.driver[bit], sink, pin) + setup
            arcs.append((origin, port, launch, delay, path + (sink,)))

        def finding(text, among=arcs):
            worst = max(among, key=lambda arc: arc[3])
            problems.append(f"{text}: {sink}.{pin} ({home}) from {worst[0]} ({worst[2]}), "
                            f"path {' -> '.join(worst[4])}")

        storage = None
        if kind in ("sync", "gray") or role in ("write pointer", "read pointer"):
            # A synchronizer takes its input straight from a flip-flop or a pin
            if any(len(arc[4]) > 2 for arc in arcs):
                finding(f"logic in front of the synchronizer {name}")
                continue
            if pin not in ("DI", "M"):
                finding(f"synchronizer {name} reached at its {pin} pin")
                continue
            if role in ("write pointer", "read pointer"):
                own = "wptr" if role == "write pointer" else "rptr"
                expression = rf"^{re.escape(name)}\.({own}|{own}_gray)$"
                if any(named(aliases.get(arc[0], []), expression) is None for arc in arcs):
                    finding(f"the {role} synchronizer of {name} is fed by another signal")
                    continue
            if kind == "gray":
                base = name.rsplit(".destination[", 1)[0]
                expression = rf"^({re.escape(base)})\.src_gray$"
                if any(named(aliases.get(arc[0], []), expression) is None for arc in arcs):
                    finding(f"the Gray synchronizer {name} is fed by another signal")
                    continue
        elif role in RESET_ROLES:
            if pin != "LSR":
                finding(f"reset synchronizer {name} reached at its {pin} pin")
                continue
        else:
            # Data may come straight from another clock only out of the storage of a FIFO or a RAM
            arcs = [arc for arc in arcs if arc[2] != "pin"]
            if not arcs:
                continue
            owners = set()
            for origin, port, launch, delay, path in arcs:
                if port == "storage":
                    owners.add(("ram", re.sub(r"\$.*$", "", origin).rsplit(".", 2)[0]))
                else:
                    owners.add(("register", named(aliases.get(origin, []), r"^(.*)\.entry$")))
            if len(owners) != 1 or None in {owner for _, owner in owners}:
                finding("unsynchronized crossing")
                continue
            storage, owner = owners.pop()
            if storage == "ram" and owner.endswith(".mem"):
                kind, name = "fifo", owner[:-len(".mem")]
            elif storage == "register":
                kind, name = "fifo", owner
            else:
                kind, name = "ram", owner
            role = "data"
        entry = instance(kind, name)
        entry["roles"].add(role)
        if storage:
            entry["storage"].add(storage)
        for origin, port, launch, delay, path in arcs:
            if launch in ASYNC and role in RESET_ROLES:
                continue
            entry["arcs"].append((role, "pin" if launch in ASYNC else launch, home, delay, path))

    # Block RAMs with two clocks carry no timed arc; their order rests on the plan's arguments
    for name, cell in netlist.cells.items():
        if cell["type"] != "DP16KD":
            continue
        clock_a, clock_b, width_a = netlist.bram_ports(name)
        if not clock_a or not clock_b or clock_a == clock_b:
            continue
        ports = cell["connections"]
        writes = {port: not constant(ports.get(f"WE{port}", ["0"])) for port in "AB"}
        if width_a == 36:
            writes = {"A": True, "B": False}
        if writes["A"] == writes["B"]:
            problems.append(f"{name}: dual-clock RAM written from both clocks or from neither")
            continue
        write, read = (clock_a, clock_b) if writes["A"] else (clock_b, clock_a)
        owner = name.rsplit(".", 2)[0]
        if owner.endswith(".mem") and owner[:-len(".mem")] in instances:
            entry = instances[owner[:-len(".mem")]]
        else:
            entry = instance("ram", owner)
        entry["roles"].add("data")
        entry["storage"].add("ram")
        entry["arcs"].append(("data", write, read, None, (name,)))

    # A FIFO whose entry is a register is the one-entry form
    for name, entry in instances.items():
        if entry["kind"] == "fifo" and entry["storage"] == {"register"}:
            entry["kind"] = "single"
        elif entry["kind"] == "fifo" and len(entry["storage"]) > 1:
            problems.append(f"FIFO {name} has both a register entry and a RAM")

    # Direction and completeness of each instance
    for name, entry in instances.items():
        pairs = set()
        for role, launch, capture, delay, path in entry["arcs"]:
            if role == "read pointer":
                pairs.add((capture, launch))
            elif role not in ("write-side hold", "read-side hold"):
                pairs.add((launch, capture))
        entry["pairs"] = pairs
        if entry["kind"] in ("fifo", "single"):
            missing = {"write pointer", "read pointer", "data", "write-side hold", "read-side hold"} - entry["roles"]
            if missing:
                problems.append(f"{entry['kind']} {name}: no {', '.join(sorted(missing))} crossing found")
            if len(pairs) != 1:
                problems.append(f"{entry['kind']} {name}: pointers and data disagree on the direction {sorted(pairs)}")

    # Every instance must fall under exactly one row of its own primitive
    matched = {id(row): [] for row in rows}
    for name, entry in sorted(instances.items()):
        if not entry["pairs"]:
            continue
        owners = [row for row in rows if row["kind"] == entry["kind"] and entry["pairs"] <= row["pairs"]
                  and any(expression.match(name) for expression in row["instances"])]
        text = ", ".join(f"{a} to {b}" for a, b in sorted(entry["pairs"]))
        if not owners:
            problems.append(f"not in the plan: {entry['kind']} {name} ({text})")
            continue
        if len(owners) > 1:
            problems.append(f"{entry['kind']} {name} ({text}) falls under more than one row: "
                            + ", ".join(row["name"] for row in owners))
            continue
        matched[id(owners[0])].append(name)
        entry["row"] = owners[0]

    # Every listed crossing must be found, as often as listed
    for row in rows:
        found = {pair for name in matched[id(row)] for pair in instances[name]["pairs"]}
        missing = sorted(row["pairs"] - found)
        if missing:
            text = ", ".join(f"{a} to {b}" for a, b in missing)
            problems.append(f"listed but not found: {row['name']} ({row['kind']}: {text})")
        count = sum(len(instances[name]["pairs"]) for name in matched[id(row)])
        if count != row["count"]:
            problems.append(f"{row['name']}: {count} crossings found, {row['count']} listed")

    # Routed delays against the bounds
    worst = {}
    untimed = 0
    for name, entry in instances.items():
        row = entry.get("row")
        for role, launch, capture, delay, path in entry["arcs"]:
            if delay is None:
                untimed += 1
                continue
            if role in ("write pointer", "read pointer") or entry["kind"] == "gray":
                bound = period[launch]
            else:
                bound = period[capture]
            if row:
                stated = {round(value, 1) for value in row["bounds"]}
                if round(bound, 1) not in stated:
                    problems.append(f"{row['name']}: the plan's bound '{row['bound_text']}' does not give "
                                    f"{bound:.1f} ns for the {role} from {launch} to {capture}")
                slack = bound - delay
                if row["name"] not in worst or slack < worst[row["name"]][0]:
                    worst[row["name"]] = (slack, delay, bound, path)
            if delay > bound:
                problems.append(f"{name}: {delay:.2f} ns from {launch} to {capture} exceeds {bound:.2f} ns, "
                                f"path {' -> '.join(path)}")

    problems = netlist.problems + problems
    if args.list:
        for name, entry in sorted(instances.items()):
            timed_arcs = [arc for arc in entry["arcs"] if arc[3] is not None]
            worst_arc = max(timed_arcs, key=lambda arc: arc[3]) if timed_arcs else None
            pairs = ", ".join(f"{a} to {b}" for a, b in sorted(entry["pairs"]))
            where = entry["row"]["name"] if entry.get("row") else "no row"
            text = f"{worst_arc[3]:.2f} ns, {' -> '.join(worst_arc[4])}" if worst_arc else "untimed"
            counts = collections.Counter(arc[0] for arc in entry["arcs"])
            slowest = {}
            for arc in timed_arcs:
                slowest[arc[0]] = max(slowest.get(arc[0], 0.0), arc[3])
            roles = ", ".join(f"{role} {count}" + (f" ({slowest[role]:.2f} ns)" if role in slowest else "")
                              for role, count in sorted(counts.items()))
            print(f"  {entry['kind']:6s} {name} ({pairs}) [{where}] {roles}; worst {text}")
    print(f"crossings: {run} ({compared} flop-to-flop arrivals of the timing report agree with the SDF)")
    print(f"  {'crossing':34s} {'found':>5s} {'worst delay':>12s} {'bound':>8s}")
    for row in rows:
        count = sum(len(instances[name]["pairs"]) for name in matched[id(row)])
        if row["name"] in worst:
            slack, delay, bound, path = worst[row["name"]]
            print(f"  {row['name']:34s} {count:5d} {delay:9.2f} ns {bound:5.1f} ns")
        else:
            print(f"  {row['name']:34s} {count:5d} {'untimed':>12s}")
    timed = sum(1 for entry in instances.values() for arc in entry["arcs"] if arc[3] is not None)
    print(f"  {timed} timed paths between clocks in {len(instances)} instances, and {untimed} block RAMs with two "
          f"clocks, whose order rests on the plan rather than on a routed delay")
    for problem in dict.fromkeys(problems):
        print(f"crossings: FAIL {problem}")
    if problems:
        return 1
    print("crossings: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
