#!/usr/bin/env python3
"""Bridge pin timing of a routed run against the bridge timing budget.

The routed delays come from nextpnr's SDF of the run (routed.sdf, which
`make crossings` writes, or --sdf). The assumed figures of the bridge chip and
the board are those of the bridge timing budget, and the phase of clk_host is
read from the PLL_HOST parameters in rtl/top/tgen_clocks.sv.
"""
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Assumed figures (bridge timing budget), ns
PERIOD = 10.0
BRIDGE_OUTPUT_MAX = 7.0
BRIDGE_OUTPUT_MIN = 1.0
BRIDGE_SETUP = 1.0
BRIDGE_HOLD = 1.0
TRACE = 0.5
PLL_PHASE_ERROR = 0.3
OUTPUT_BUFFER_MAX = 2.5
OUTPUT_BUFFER_MIN = 1.0
CLOCK_TREE_MAX = 0.0

INPUTS = ["usb_data[%d]" % bit for bit in range(32)] + ["usb_rxf_n", "usb_txe_n"]
OUTPUTS = ["usb_data[%d]" % bit for bit in range(32)] + ["usb_rd_n", "usb_wr_n", "usb_oe_n"]
PLL = "clocks.pll_host.prim"


def fail(message):
    print(f"bridge timing: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sdf(path):
    """Interconnect delays (driver, sink) -> (min, max), and per instance its IOPATH and SETUPHOLD figures."""
    wire = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([\d.]+):[\d.]+:([\d.]+)\) \(([\d.]+):[\d.]+:([\d.]+)\)\)")
    iopath = re.compile(r"\(IOPATH (\S+) (\S+) \(([\d.]+):[\d.]+:([\d.]+)\) \(([\d.]+):[\d.]+:([\d.]+)\)\)")
    check = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) "
                       r"\(([\d.]+):[\d.]+:([\d.]+)\) \(([\d.]+):[\d.]+:([\d.]+)\)\)")
    wires, paths, checks, types = {}, {}, {}, {}
    instance = None
    celltype = None
    for line in open(path):
        text = line.strip()
        if text.startswith("(CELLTYPE"):
            celltype = text.split('"')[1]
        elif text.startswith("(INSTANCE"):
            instance = unescape(text[len("(INSTANCE"):].strip(" )"))
            types[instance] = celltype
        elif text.startswith("(INTERCONNECT"):
            match = wire.fullmatch(text)
            if not match:
                fail(f"unparsed line in {path}: {text[:120]}")
            driver, sink = (tuple(unescape(match.group(i)).rsplit("/", 1)) for i in (1, 2))
            low = min(float(match.group(i)) for i in (3, 5)) / 1000
            high = max(float(match.group(i)) for i in (4, 6)) / 1000
            wires[(driver, sink)] = (low, high)
        elif text.startswith("(IOPATH"):
            match = iopath.fullmatch(text)
            if not match:
                fail(f"unparsed line in {path}: {text[:120]}")
            low = min(float(match.group(i)) for i in (3, 5)) / 1000
            high = max(float(match.group(i)) for i in (4, 6)) / 1000
            paths[(instance, match.group(1), match.group(2))] = (low, high)
        elif text.startswith("(SETUPHOLD"):
            match = check.fullmatch(text)
            if not match:
                fail(f"unparsed line in {path}: {text[:120]}")
            # nextpnr's order of the two limits is not documented, so each is taken as the larger of both
            limit = max(float(match.group(i)) for i in (4, 6)) / 1000
            checks[(instance, match.group(1))] = limit
    if not wires:
        fail(f"{path} holds no interconnect delay")
    return wires, paths, checks, types


def host_phase_shift():
    """How much earlier than CLKOP the PLL_HOST output that drives clk_host runs, in ns."""
    text = (ROOT / "rtl/top/tgen_clocks.sv").read_text()
    match = re.search(r"tgen_pll #\((.*?)\)\s*pll_host\s*\((.*?)\);", text, re.S)
    if not match:
        fail("pll_host not found in rtl/top/tgen_clocks.sv")
    params = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    ports = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2)))
    vco = PERIOD / int(params["CLKOP_DIV"])
    if ports.get("clk_op", "").strip() == "clk_host":
        return 0.0
    if ports.get("clk_os", "").strip() != "clk_host":
        fail("clk_host is driven by neither output of pll_host")
    divider = int(params["CLKOS_DIV"])
    if divider != int(params["CLKOP_DIV"]):
        fail("CLKOS of pll_host does not run at the CLKOP frequency")
    steps = int(params["CLKOS_CPHASE"]) - (divider - 1) // 2 + int(params.get("CLKOS_FPHASE", "0")) / 8
    delay = (steps * vco) % PERIOD
    return (PERIOD - delay) % PERIOD


def fanin(wires, sink):
    found = [(driver, delay) for (driver, target), delay in wires.items() if target == sink]
    if len(found) != 1:
        fail(f"{sink[0]}/{sink[1]} has {len(found)} drivers in the SDF")
    return found[0]


def launch(wires, paths, types, sink):
    """Clock-to-pin delay range into sink, traced back through logic to the launching flops."""
    (cell, pin), (low, high) = fanin(wires, sink)
    if cell.startswith("$PACKER_"):
        return None
    kind = types.get(cell)
    if kind == "TRELLIS_FF":
        clock = paths.get((cell, "CLK", pin))
        if clock is None:
            fail(f"{cell} has no clock-to-output delay in the SDF")
        return (clock[0] + low, clock[1] + high)
    arcs = [(source, delay) for (instance, source, target), delay in paths.items()
            if instance == cell and target == pin]
    if kind != "TRELLIS_COMB" or not arcs:
        fail(f"{cell} ({kind}) is neither a flop nor logic with timing arcs")
    ranges = [r for r in (launch(wires, paths, types, (cell, source)) for source, _ in arcs) if r]
    if not ranges:
        return None
    arc_low = min(delay[0] for _, delay in arcs)
    arc_high = max(delay[1] for _, delay in arcs)
    return (min(r[0] for r in ranges) + arc_low + low, max(r[1] for r in ranges) + arc_high + high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="routed run folder")
    parser.add_argument("--sdf", help="nextpnr's SDF of the run (default: routed.sdf in the run folder)")
    args = parser.parse_args()
    sdf = pathlib.Path(args.sdf) if args.sdf else pathlib.Path(args.run) / "routed.sdf"
    if not sdf.is_file():
        fail(f"{sdf} is missing (make crossings writes it)")
    wires, paths, checks, types = read_sdf(sdf)

    # Clock at the input and output flops, from the usb_clk pin
    pad_to_pll = wires.get((("usb_clk$tr_io", "O"), (PLL, "CLKI")))
    feedback = wires.get(((PLL, "CLKOP"), (PLL, "CLKFB")))
    buffer = [delay for ((cell, pin), (target, _)), delay in wires.items()
              if cell == PLL and pin in ("CLKOP", "CLKOS") and target.startswith("$gbuf$clk_host")]
    if not pad_to_pll or not feedback or len(buffer) != 1:
        fail("the usb_clk path through pll_host (pad to CLKI, CLKOP to CLKFB, output to the clk_host buffer) "
             "is not in the SDF")
    shift = host_phase_shift()
    clock = (pad_to_pll[0] - feedback[1] + buffer[0][0] - shift,
             pad_to_pll[1] - feedback[0] + buffer[0][1] + CLOCK_TREE_MAX - shift)

    # Input flops: pin to flop, both input buffers alike
    data, setup, hold = [], [], []
    for name in INPUTS:
        sinks = [(target, delay) for ((cell, pin), target), delay in wires.items()
                 if cell == name + "$tr_io" and pin == "O"]
        flops = [(target, delay) for target, delay in sinks if types.get(target[0]) == "TRELLIS_FF"]
        if not flops or len(flops) != len(sinks):
            fail(f"{name} does not go straight to flops")
        for (cell, pin), delay in flops:
            data.append(delay)
            if (cell, pin) not in checks:
                fail(f"{cell}/{pin} has no setup and hold figure")
            setup.append(checks[(cell, pin)])
            hold.append(checks[(cell, pin)])
    input_setup = PERIOD + clock[0] - PLL_PHASE_ERROR - BRIDGE_OUTPUT_MAX - max(d[1] for d in data) - max(setup)
    input_hold = BRIDGE_OUTPUT_MIN + min(d[0] for d in data) - clock[1] - PLL_PHASE_ERROR - max(hold)

    # Output flops: clock to pin, with the output buffer (assumed). The enable of usb_data has two cycles, because
    # the bridge drives neither in the cycle before an enable change nor in the two after it (tb/unit/host).
    outputs, enables = [], []
    for name in OUTPUTS:
        for pin in ("I", "T") if name.startswith("usb_data") else ("I",):
            found = launch(wires, paths, types, (name + "$tr_io", pin))
            if found is None:
                fail(f"{name} pin {pin} is not driven by a flop")
            (enables if pin == "T" else outputs).append(found)
    out_low = min(o[0] for o in outputs + enables) + OUTPUT_BUFFER_MIN
    out_high = max(o[1] for o in outputs) + OUTPUT_BUFFER_MAX
    enable_high = max(o[1] for o in enables) + OUTPUT_BUFFER_MAX
    output_setup = PERIOD - TRACE - TRACE - BRIDGE_SETUP - PLL_PHASE_ERROR - clock[1] - out_high
    enable_setup = 2 * PERIOD - TRACE - TRACE - BRIDGE_SETUP - PLL_PHASE_ERROR - clock[1] - enable_high
    output_hold = clock[0] + out_low + TRACE + TRACE - PLL_PHASE_ERROR - BRIDGE_HOLD

    print(f"usb_clk pad to PLL_HOST CLKI (d)        {pad_to_pll[0]:.3f} to {pad_to_pll[1]:.3f} ns")
    print(f"PLL_HOST feedback route                 {feedback[0]:.3f} to {feedback[1]:.3f} ns")
    print(f"PLL output to the clk_host buffer       {buffer[0][0]:.3f} to {buffer[0][1]:.3f} ns")
    print(f"clk_host phase shift (earlier)          {shift:.3f} ns")
    print(f"clk_host at the flops after the pin     {clock[0]:.3f} to {clock[1]:.3f} ns")
    print(f"input pin to flop, {len(data)} flops          {min(d[0] for d in data):.3f} to {max(d[1] for d in data):.3f} ns")
    print(f"flop setup and hold                     {max(setup):.3f} ns")
    print(f"output clock to pin, {len(outputs)} paths        {out_low:.3f} to {out_high:.3f} ns (buffer assumed)")
    print(f"data enable clock to pin, {len(enables)} paths   up to {enable_high:.3f} ns (buffer assumed)")
    slacks = [("input setup", input_setup), ("input hold", input_hold),
              ("output setup at the bridge", output_setup), ("data enable in two cycles", enable_setup),
              ("output hold at the bridge", output_hold)]
    for label, slack in slacks:
        print(f"{label:40s}{slack:+.3f} ns")
    missed = [label for label, slack in slacks if slack < 0]
    if missed:
        fail(", ".join(missed) + " not met")
    print("bridge timing: PASS")


if __name__ == "__main__":
    main()
