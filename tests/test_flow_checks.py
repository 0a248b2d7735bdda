"""Checks of routed runs (hold, clocks, crossings, bitstream) on small made-up runs."""
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
VERSION = '"nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)\n'

LPF = """FREQUENCY PORT "clk25" 25.000000 MHz;
FREQUENCY PORT "rgmii_rxc[0]" 125.000000 MHz;
"""

HEADER = """Info: constraining clock net 'clk25' to 25.00 MHz
Info: constraining clock net 'rgmii_rxc[0]' to 125.00 MHz
Info: Generating derived timing constraints...
Info:     Input frequency of PLL 'clocks.pll_tx.prim' is constrained to 25.0 MHz
Info:     Derived frequency constraint of 125.0 MHz for net clk_tx
Info:     Derived frequency constraint of 125.0 MHz for net clk_tx90
Info: Routing..
Info: Routing complete.
Info: Router2 time 10.00s
"""

FMAX = """Info: Max frequency for clock                     '$glbnet$clk_tx': 140.10 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 150.00 MHz (PASS at 125.00 MHz)

Info: Clock '$glbnet$clk_tx90' has no interior paths
"""

HISTOGRAM = """
Info: Slack histogram:
Info:  legend: * represents 1 endpoint(s)
"""

HOLD = """
Info: 2 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for clock 'posedge $glbnet$clk_tx':
"""


def timing(tmp_path, log, version=VERSION):
    run = tmp_path / "run"
    run.mkdir(exist_ok=True)
    (run / "nextpnr.log").write_text(log)
    (run / "version.txt").write_text(version)
    lpf = tmp_path / "tgen.lpf"
    lpf.write_text(LPF)
    return subprocess.run([sys.executable, str(ROOT / "flow/timing_check.py"), str(run), "--lpf", str(lpf)],
                          capture_output=True, text=True)


def test_timing_passes_a_clean_run(tmp_path):
    result = timing(tmp_path, HEADER + FMAX + HISTOGRAM)
    assert result.returncode == 0, result.stdout + result.stderr


def test_timing_fails_on_hold_violations(tmp_path):
    result = timing(tmp_path, HEADER + FMAX + HOLD + HISTOGRAM)
    assert result.returncode != 0 and "hold violations" in result.stdout


def test_timing_fails_without_finished_routing(tmp_path):
    result = timing(tmp_path, HEADER.replace("Info: Routing complete.\n", "") + FMAX + HISTOGRAM)
    assert result.returncode != 0 and "no finished routing" in result.stderr


def test_timing_fails_without_final_analysis(tmp_path):
    result = timing(tmp_path, HEADER + FMAX)
    assert result.returncode != 0 and "no final timing analysis" in result.stderr

def test_timing_reports_a_missed_clock_given_as_a_warning(tmp_path):
    missed = FMAX.replace("Info: Max frequency for clock                     '$glbnet$clk_tx': 140.10 MHz (PASS",
                          "Warning: Max frequency for clock                     '$glbnet$clk_tx': 110.10 MHz (FAIL")
    result = timing(tmp_path, HEADER + missed + HISTOGRAM)
    assert result.returncode != 0 and "110.10" in result.stdout + result.stderr


def test_timing_fails_on_a_missed_clock(tmp_path):
    missed = FMAX.replace("140.10 MHz (PASS", "110.10 MHz (FAIL")
    result = timing(tmp_path, HEADER + missed + HISTOGRAM)
    assert result.returncode != 0 and "misses" in result.stdout


def test_timing_fails_on_an_unreported_clock(tmp_path):
    lines = [line for line in FMAX.splitlines() if "rgmii_rxc" not in line]
    result = timing(tmp_path, HEADER + "\n".join(lines) + "\n" + HISTOGRAM)
    assert result.returncode != 0 and "rgmii_rxc[0]: not reported" in result.stdout


def test_timing_fails_on_an_unparsed_line(tmp_path):
    garbled = FMAX.replace("140.10 MHz (PASS at 125.00 MHz)", "140.10 MHz")
    result = timing(tmp_path, HEADER + garbled + HISTOGRAM)
    assert result.returncode != 0 and "unparsed line" in result.stdout


def test_timing_fails_for_another_version(tmp_path):
    result = timing(tmp_path, HEADER + FMAX + HISTOGRAM, version="nextpnr-0.12\n")
    assert result.returncode != 0


PLAN = """Plan
====

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
     - Used by
   * - clk_tx
     - 125 MHz
     - 8.000 ns
     - PLL
     - transmit
   * - rx_clk[0..3]
     - 125 MHz
     - 8.000 ns
     - PHY
     - receive
   * - clk_gate
     - 90 MHz
     - 11.111 ns
     - PLL
     - engines

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Count
     - Primitive
     - Routed-delay bound
   * - receive events
     - rx_clk[p] to clk_gate
     - 4
     - async FIFO
     - pointer 8.0 / 11.1 ns, data 11.1 ns
   * - link_up
     - rx_clk[p] to clk_tx
     - 4
     - level synchronizer
     - 8.0 ns
"""


def crossing_run(tmp_path, pointer_delay=1.0, extra_sync=False, ports=range(4), plan=PLAN):
    run = tmp_path / "run"
    run.mkdir(exist_ok=True)
    (run / "nextpnr.log").write_text("Info: Routing complete.\n")
    nets, cells = [], {}

    def arc(driver, launch, endpoint, capture, delay):
        cells[driver] = {"type": "TRELLIS_FF", "attributes": {}, "connections": {}}
        cells[endpoint] = {"type": "TRELLIS_FF", "attributes": {}, "connections": {}}
        nets.append({"driver": driver, "event": f"posedge {launch}", "net": driver, "port": "Q",
                     "endpoints": [{"cell": endpoint, "port": "M", "event": f"posedge {capture}",
                                    "delay": [delay - 0.1, delay]}]})

    for port in ports:
        rx = f"$glbnet$rgmii_rxc[{port}]$TRELLIS_IO_IN"
        fifo = f"event_crossing[{port}].event_fifo"
        arc(f"{fifo}.wptr_gray_TRELLIS_FF_Q", rx, f"{fifo}.wptr_gray_meta_TRELLIS_FF_Q", "$glbnet$clk_gate",
            pointer_delay)
        arc(f"{fifo}.rptr_gray_TRELLIS_FF_Q", "$glbnet$clk_gate", f"{fifo}.rptr_gray_meta_TRELLIS_FF_Q", rx, 1.2)
        arc(f"rx_path[{port}].link_up_TRELLIS_FF_Q", rx, f"rx_path[{port}].link_to_tx.stage[0]_TRELLIS_FF_Q",
            "$glbnet$clk_tx", 0.9)
    if extra_sync:
        arc("arm_TRELLIS_FF_Q", "$glbnet$clk_gate", "arm_to_tx.stage[0]_TRELLIS_FF_Q", "$glbnet$clk_tx", 0.9)

    (run / "report.json").write_text(json.dumps({"detailed_net_timings": nets}))
    (run / "routed.json").write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": {}}}}))
    plan_path = tmp_path / "plan.rst"
    plan_path.write_text(plan)
    return subprocess.run([sys.executable, str(ROOT / "flow/crossing_check.py"), str(run), "--plan", str(plan_path)],
                          capture_output=True, text=True)


def test_crossings_pass_when_plan_and_run_agree(tmp_path):
    result = crossing_run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr


def test_crossings_fail_on_a_delay_beyond_the_bound(tmp_path):
    result = crossing_run(tmp_path, pointer_delay=8.5)
    assert result.returncode != 0 and "exceeds 8.00 ns" in result.stdout


def test_crossings_fail_on_an_unlisted_crossing(tmp_path):
    result = crossing_run(tmp_path, extra_sync=True)
    assert result.returncode != 0 and "not in the plan: sync arm_to_tx" in result.stdout


def test_crossings_fail_on_a_listed_crossing_not_found(tmp_path):
    result = crossing_run(tmp_path, ports=range(3))
    assert result.returncode != 0 and "listed but not found: receive events" in result.stdout


def test_crossings_fail_on_an_unparsed_plan_row(tmp_path):
    result = crossing_run(tmp_path, plan=PLAN.replace("rx_clk[p] to clk_tx", "rx_clk[p] to the MAC"))
    assert result.returncode != 0 and "unparsed domain" in result.stderr


def test_crossings_fail_without_detailed_timing(tmp_path):
    crossing_run(tmp_path)
    (tmp_path / "run" / "report.json").write_text("{}")
    result = subprocess.run([sys.executable, str(ROOT / "flow/crossing_check.py"), str(tmp_path / "run"),
                             "--plan", str(tmp_path / "plan.rst")], capture_output=True, text=True)
    assert result.returncode != 0 and "no detailed net timings" in result.stderr


def test_bitstream_needs_a_routed_run(tmp_path):
    run = tmp_path / "run"
    run.mkdir()
    (run / "nextpnr.log").write_text("Info: Routing..\n")
    result = subprocess.run(["sh", str(ROOT / "flow/bit.sh"), str(run), str(tmp_path / "bit")],
                            capture_output=True, text=True)
    assert result.returncode != 0 and "no finished routing" in result.stdout
