"""Flow settings and PLL parameters against the device and clock plan."""
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent

CLOCKS = {
    # instance: (input MHz, CLKOP MHz)
    "pll_tx": (25.0, 125.0),
    "pll_mem": (25.0, 133.333),
    "pll_host": (100.0, 100.0),
    "pll_gate": (25.0, 90.0),
}


def pll_parameters():
    text = (ROOT / "rtl/top/tgen_clocks.sv").read_text()
    found = {}
    for block in re.finditer(r"tgen_pll #\((.*?)\)\s*(\w+)\s*\(", text, re.S):
        params = dict((k, int(v)) for k, v in re.findall(r"\.(CLK\w+_DIV)\((\d+)\)", block.group(1)))
        found[block.group(2)] = params
    return found


def test_every_pll_is_present():
    assert set(pll_parameters()) == set(CLOCKS)


def test_pll_frequencies_and_limits():
    for name, params in pll_parameters().items():
        fin, fout = CLOCKS[name]
        pfd = fin / params["CLKI_DIV"]
        op = pfd * params["CLKFB_DIV"]
        vco = op * params["CLKOP_DIV"]
        assert abs(op - fout) < 0.01, f"{name}: CLKOP {op:.3f} MHz, expected {fout}"
        assert 400.0 <= vco <= 800.0, f"{name}: VCO {vco:.1f} MHz outside 400..800"
        assert pfd >= 3.125, f"{name}: PFD {pfd:.3f} MHz below 3.125"
        if "CLKOS_DIV" in params and name in ("pll_tx", "pll_mem", "pll_host"):
            assert abs(vco / params["CLKOS_DIV"] - fout) < 0.01, f"{name}: CLKOS frequency"


def test_place_and_route_targets_the_device():
    for script in ("flow/pnr.sh", "flow/pack.sh"):
        text = (ROOT / script).read_text()
        assert "--85k" in text and "--package CABGA554" in text and "--speed 8" in text, script
        assert "--timing-allow-fail" not in text, script
        assert "allow-unconstrained" not in text, script
        assert "constraints/tgen.lpf" in text, script


def test_synthesis_targets_ecp5():
    text = (ROOT / "flow/synth.sh").read_text()
    assert "synth_ecp5" in text and "-top tgen_top" in text
