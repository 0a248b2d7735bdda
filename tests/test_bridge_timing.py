"""The bridge pin timing check on small made-up SDF files."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "bridge_timing.py"


def wire(driver, sink, low, high):
    return f"        (INTERCONNECT {driver} {sink} ({low}:{low}:{high}) ({low}:{low}:{high}))"


def cell(kind, name, body):
    return f'  (CELL\n    (CELLTYPE "{kind}")\n    (INSTANCE {name})\n{body}\n    )'


FLOP = """    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (330:360:400) (330:360:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:210:230))
    )"""

LUT = """    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:160:180) (150:160:180))
      )
    )"""


def sdf(pad_to_pll=(2935, 3127), data_route=(600, 1900)):
    """A routed bridge: usb_clk through PLL_HOST, 34 input flops, 35 output flops and 32 enables."""
    wires = [wire("usb_clk\\$tr_io/O", "clocks.pll_host.prim/CLKI", *pad_to_pll),
             wire("clocks.pll_host.prim/CLKOP", "clocks.pll_host.prim/CLKFB", 586, 696),
             wire("clocks.pll_host.prim/CLKOS", "\\$gbuf\\$clk_host/CLKI", 150, 150)]
    cells = []
    inputs = [f"usb_data\\[{bit}\\]" for bit in range(32)] + ["usb_rxf_n", "usb_txe_n"]
    for index, name in enumerate(inputs):
        wires.append(wire(f"{name}\\$tr_io/O", f"in_{index}/M", *data_route))
        cells.append(cell("TRELLIS_FF", f"in_{index}", FLOP))
    outputs = [f"usb_data\\[{bit}\\]" for bit in range(32)] + ["usb_rd_n", "usb_wr_n", "usb_oe_n"]
    for index, name in enumerate(outputs):
        wires.append(wire(f"out_{index}/Q", f"{name}\\$tr_io/I", 900, 1300))
        cells.append(cell("TRELLIS_FF", f"out_{index}", FLOP))
        if index < 32:
            wires.append(wire("enable/Q", f"invert_{index}/A", 500, 700))
            wires.append(wire(f"invert_{index}/F", f"{name}\\$tr_io/T", 2000, 3000))
            cells.append(cell("TRELLIS_COMB", f"invert_{index}", LUT))
    cells.append(cell("TRELLIS_FF", "enable", FLOP))
    for name in inputs + outputs + ["usb_clk"]:
        cells.append(f'  (CELL\n    (CELLTYPE "TRELLIS_IO")\n    (INSTANCE {name}\\$tr_io)\n    )')
    return ('(DELAYFILE\n  (CELL\n    (CELLTYPE "top")\n    (INSTANCE )\n    (DELAY\n      (ABSOLUTE\n'
            + "\n".join(wires) + "\n      )\n    )\n  )\n" + "\n".join(cells) + "\n)\n")


def run(folder, text):
    path = pathlib.Path(folder) / "routed.sdf"
    if text is not None:
        path.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)


def test_routed_bridge_passes(tmp_path):
    result = run(tmp_path, sdf())
    assert result.returncode == 0, result.stdout
    assert "bridge timing: PASS" in result.stdout


def test_long_clock_input_fails_hold(tmp_path):
    result = run(tmp_path, sdf(pad_to_pll=(4500, 4700)))
    assert result.returncode == 1
    assert "input hold" in result.stdout.splitlines()[-1]


def test_long_data_route_fails_setup(tmp_path):
    result = run(tmp_path, sdf(data_route=(600, 3500)))
    assert result.returncode == 1
    assert "input setup" in result.stdout.splitlines()[-1]


def test_missing_sdf_fails(tmp_path):
    result = run(tmp_path, None)
    assert result.returncode == 1 and "missing" in result.stdout


def test_unparsed_line_fails(tmp_path):
    text = sdf().replace("(INTERCONNECT usb_clk\\$tr_io/O", "(INTERCONNECT  usb_clk\\$tr_io/O", 1)
    result = run(tmp_path, text)
    assert result.returncode == 1 and "unparsed line" in result.stdout


def test_missing_clock_path_fails(tmp_path):
    text = "\n".join(line for line in sdf().splitlines() if "CLKFB" not in line)
    result = run(tmp_path, text)
    assert result.returncode == 1 and "usb_clk path" in result.stdout
