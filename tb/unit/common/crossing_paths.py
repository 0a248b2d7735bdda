#!/usr/bin/env python3
"""Combinational paths of the register crossing's unit side.

Reads a gate-level Yosys JSON of tgen_reg_crossing, synthesized with its
FIFOs kept as instances, and fails if a unit-facing output depends on
anything but one flop of the unit-side registers, or if a unit-facing input
reaches an output port, a FIFO or the tag queue within the same cycle.
"""
import json
import sys

UNIT_OUTPUTS = ["reg_req_valid", "reg_req_write", "reg_req_addr", "reg_req_wdata", "reg_rsp_ready"]
UNIT_INPUTS = ["reg_req_ready", "reg_rsp_valid", "reg_rsp_rdata", "reg_rsp_error"]
TAG = "tag_"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crossing_paths.py <netlist json>")
    modules = json.load(open(sys.argv[1]))["modules"]
    if "tgen_reg_crossing" not in modules:
        sys.exit("crossing paths: tgen_reg_crossing is not in the netlist")
    module = modules["tgen_reg_crossing"]
    ports = module["ports"]
    for name in UNIT_OUTPUTS + UNIT_INPUTS:
        if name not in ports:
            sys.exit(f"crossing paths: port {name} is missing")

    # A net is known by its name nearest the top
    names = {}
    for name, net in module["netnames"].items():
        rank = (name.startswith("$"), name.count("."), name)
        for bit in net["bits"]:
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, name)
    names = {bit: entry[1] for bit, entry in names.items()}

    # Instances of other modules (the FIFOs and synchronizers) end a path
    drivers, readers, flops, instances = {}, {}, set(), set()
    for cell_name, cell in module["cells"].items():
        if not cell["type"].startswith("$"):
            instances.add(cell_name)
        elif not cell["type"].startswith("$_"):
            sys.exit(f"crossing paths: cell {cell_name} of type {cell['type']} is not mapped to gates")
        elif "DFF" in cell["type"]:
            flops.add(cell_name)
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if cell["port_directions"][port] == "output":
                    drivers[bit] = (cell_name, port)
                else:
                    readers.setdefault(bit, []).append(cell_name)

    inputs = {bit: name for name, port in ports.items() if port["direction"] == "input"
              for bit in port["bits"] if not isinstance(bit, str)}
    outputs = {bit: name for name, port in ports.items() if port["direction"] == "output"
               for bit in port["bits"] if not isinstance(bit, str)}

    def flop_name(cell_name):
        q = module["cells"][cell_name]["connections"]["Q"][0]
        return names.get(q, cell_name)

    problems = []

    # Each unit-facing output bit comes from one unit-side flop
    for port in UNIT_OUTPUTS:
        for index, bit in enumerate(ports[port]["bits"]):
            if isinstance(bit, str):
                continue
            seen, stack, sources = set(), [bit], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in inputs:
                    sources.add("input " + inputs[current])
                    continue
                if current not in drivers:
                    continue
                cell_name, _ = drivers[current]
                if cell_name in flops:
                    sources.add(flop_name(cell_name))
                    continue
                if cell_name in instances:
                    sources.add("instance " + cell_name)
                    continue
                cell = module["cells"][cell_name]
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        stack.extend(b for b in bits if not isinstance(b, str))
            bad = [s for s in sources if s.startswith(("input ", "instance ", TAG))]
            if len(sources) > 1 or bad:
                problems.append(f"{port}[{index}] depends on {', '.join(sorted(sources))}")

    # Unit-facing inputs end in unit-side flops only
    for port in UNIT_INPUTS:
        for index, bit in enumerate(ports[port]["bits"]):
            if isinstance(bit, str):
                continue
            seen, stack, ends = set(), [bit], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in outputs:
                    ends.add("output " + outputs[current])
                for cell_name in readers.get(current, []):
                    if cell_name in flops:
                        ends.add(flop_name(cell_name))
                        continue
                    if cell_name in instances:
                        ends.add("instance " + cell_name)
                        continue
                    cell = module["cells"][cell_name]
                    for pin, bits in cell["connections"].items():
                        if cell["port_directions"][pin] == "output":
                            stack.extend(b for b in bits if not isinstance(b, str))
            bad = sorted(e for e in ends if e.startswith(("output ", "instance ", TAG)))
            if bad:
                problems.append(f"{port}[{index}] reaches {', '.join(bad)}")

    for problem in problems:
        print("crossing paths:", problem)
    if problems:
        sys.exit(f"crossing paths: {len(problems)} combinational paths through the unit side")
    print("crossing paths: every unit-facing signal is one register away from the FIFOs and the tag queue")


if __name__ == "__main__":
    main()
