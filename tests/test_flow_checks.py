"""Checks of routed runs (hold, clocks, crossings, bitstream) on small made-up runs."""
import json
import pathlib
import re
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
   * - clk_mem
     - 133 MHz
     - 7.500 ns
     - PLL
     - memory
   * - clk_host
     - 100 MHz
     - 10.000 ns
     - PLL
     - bridge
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
     - Instances
     - Routed-delay bound
   * - receive events
     - rx_clk[p] to clk_gate
     - 4
     - async FIFO
     - ``event_crossing[*].event_fifo``
     - pointer 8.0 / 11.1 ns, data 11.1 ns
   * - link_up
     - rx_clk[p] to clk_tx
     - 4
     - level synchronizer
     - ``rx_path[*].link_to_tx``
     - 8.0 ns
   * - register requests, mem
     - clk_host to mem
     - 1
     - async FIFO, one entry
     - ``crossing[*].reg_crossing.*``
     - pointer 10.0 / 7.5 ns, data 7.5 ns
"""

CLOCK_NETS = {"clk_tx": "$glbnet$clk_tx", "clk_gate": "$glbnet$clk_gate", "clk_mem": "$glbnet$clk_mem",
              "clk_host": "$glbnet$clk_host"}
CLOCK_NETS.update({f"rx_clk[{port}]": f"$glbnet$rgmii_rxc[{port}]$TRELLIS_IO_IN" for port in range(4)})


def path_delay(from_pin, to_pin, value):
    return {"type": "IOPath", "from_pin": from_pin, "to_pin": to_pin, "rising": [value] * 3, "falling": [value] * 3}


def setup_time(pin, value):
    return {"type": "SetupHold", "pin": pin, "clock": ["posedge", "CLK"], "setup": [value] * 3, "hold": [0] * 3}


TIMING = {
    "SLOGICB": [path_delay("CLK", "Q0", 395), path_delay("A0", "F0", 180), path_delay("M0", "OFX0", 193),
                setup_time("LSR", 287)],
    "SCCU2C": [path_delay("A0", "F1", 500)],
    "SDPRAME": [path_delay("RAD0", "F0", 180), path_delay("WCK", "F0", 717), setup_time("WRE", 266)],
    "DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG": [path_delay("CLKB", "DOB0", 4263), setup_time("ADA0", 449)],
    "IOLOGIC:MODE=IREG": [path_delay("CLK", "RXDATA0", 364), setup_time("DI", 317)],
}


class Design:
    """A small routed run with the cells and names that the crossing check reads."""

    def __init__(self):
        self.cells, self.netnames, self.aliases = {}, {}, {}
        self.next_bit = 10
        self.delays = {}
        for domain, net in CLOCK_NETS.items():
            self.netnames[net] = {"bits": [self.bit()]}

    def bit(self):
        self.next_bit += 1
        return self.next_bit

    def clock(self, domain):
        return self.netnames[CLOCK_NETS[domain]]["bits"][0]

    def flop(self, name, domain, data=None, pin="DI", reset=None, aliases=()):
        q = self.bit()
        connections = {"CLK": [self.clock(domain)], "Q": [q]}
        if data is not None:
            connections[pin] = [data]
        if reset is not None:
            connections["LSR"] = [reset]
        directions = {port: "output" if port == "Q" else "input" for port in connections}
        self.cells[name] = {"type": "TRELLIS_FF", "parameters": {}, "attributes": {}, "port_directions": directions,
                            "connections": connections}
        for alias in aliases:
            self.aliases.setdefault(alias, []).append(q)
        return q

    def lut(self, name, *inputs):
        f = self.bit()
        connections = dict(zip("ABCD", ([bit] for bit in inputs)))
        connections["F"] = [f]
        directions = {port: "output" if port == "F" else "input" for port in connections}
        self.cells[name] = {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"}, "attributes": {},
                            "port_directions": directions, "connections": connections}
        return f

    def ram(self, name, domain, address):
        f = self.bit()
        self.cells[name] = {"type": "TRELLIS_COMB", "parameters": {"MODE": "DPRAM"}, "attributes": {},
                            "port_directions": {"A": "input", "WCK": "input", "F": "output"},
                            "connections": {"A": [address], "WCK": [self.clock(domain)], "F": [f]}}
        return f

    def write(self, folder):
        drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    drivers[bits[0]] = (name, port)
        clocks = {bits["bits"][0] for bits in self.netnames.values()}
        ends = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input" and bits[0] not in clocks:
                    ends.setdefault(bits[0], []).append((name, port))

        # nextpnr's SDF escapes brackets and dollars; its timing report gives arrivals at flops
        def escaped(name):
            return re.sub(r"([\[\]$])", r"\\\1", name)

        lines, report = ["(DELAYFILE", " (CELL (CELLTYPE \"top\") (INSTANCE ) (DELAY (ABSOLUTE"], []
        for bit, endpoints in ends.items():
            driver, port = drivers[bit]
            arrivals = []
            for cell, pin in endpoints:
                if (cell, pin) in self.missing:
                    continue
                delay = round(self.delays.get((cell, pin), 1.0) * 1000)
                lines.append(f"  (INTERCONNECT {escaped(driver)}/{port} {escaped(cell)}/{pin} "
                             f"({delay}:{delay}:{delay}) ({delay}:{delay}:{delay}))")
                if self.cells[driver]["type"] == "TRELLIS_FF" and self.cells[cell]["type"] == "TRELLIS_FF":
                    arrivals.append({"cell": cell, "port": pin, "event": "posedge clk",
                                     "delay": [0.3, delay / 1000 + 0.395]})
            if arrivals:
                report.append({"driver": driver, "port": port, "net": f"net{bit}", "event": "posedge clk",
                               "endpoints": arrivals})
        lines.append(")))))")
        run = folder / "run"
        run.mkdir(exist_ok=True)
        (run / "nextpnr.log").write_text("Info: Routing complete.\n")
        (run / "report.json").write_text(json.dumps({"detailed_net_timings": report}))
        (run / "routed.json").write_text(json.dumps({"modules": {"tgen_top": {"cells": self.cells,
                                                                               "netnames": self.netnames}}}))
        (run / "routed.sdf").write_text("\n".join(lines) + "\n")
        flops = {name: {"type": "TRELLIS_FF", "connections": {port: cell["connections"][port]
                                                              for port in ("Q", "DI") if port in cell["connections"]}}
                 for name, cell in self.cells.items() if cell["type"] == "TRELLIS_FF"}
        synth = {"modules": {"tgen_top": {"attributes": {"top": "1"}, "cells": flops,
                                          "netnames": {n: {"bits": b} for n, b in self.aliases.items()}}}}
        (folder / "synth.json").write_text(json.dumps(synth))
        (folder / "timing.json").write_text(json.dumps(TIMING))
        return run

    missing = set()


def design(ports=range(4), hold=True):
    """Receive-event FIFOs, link_up synchronizers and one register request crossing."""
    chip = Design()
    gate_reset = chip.flop("gate_reset", "clk_gate", aliases=["rst_gate"])
    for port in ports:
        rx = f"rx_clk[{port}]"
        fifo = f"event_crossing[{port}].event_fifo"
        rx_reset = chip.flop(f"rx_reset[{port}]", rx, aliases=[f"rst_rx[{port}]"])
        if hold:
            # Synthesis names the last flop of the chain after the hold it drives
            first = chip.flop(f"{fifo}.rd_reset_in_wr.chain_TRELLIS_FF_Q", rx, reset=gate_reset,
                              aliases=[f"{fifo}.rd_reset_in_wr.chain"])
            chip.flop(f"{fifo}.wr_hold_TRELLIS_FF_Q", rx, first, reset=gate_reset, aliases=[f"{fifo}.wr_hold"])
        chip.flop(f"{fifo}.rd_hold_TRELLIS_FF_Q", "clk_gate", reset=rx_reset,
                  aliases=[f"{fifo}.wr_reset_in_rd.chain"])
        write = chip.flop(f"{fifo}.wptr_gray_TRELLIS_FF_Q", rx, aliases=[f"{fifo}.wptr_gray"])
        chip.flop(f"{fifo}.wptr_gray_meta_TRELLIS_FF_Q", "clk_gate", write, pin="M",
                  aliases=[f"{fifo}.wptr_gray_meta"])
        read = chip.flop(f"{fifo}.rptr_gray_TRELLIS_FF_Q", "clk_gate", aliases=[f"{fifo}.rptr_gray"])
        chip.flop(f"{fifo}.rptr_gray_meta_TRELLIS_FF_Q", rx, read, pin="M", aliases=[f"{fifo}.rptr_gray_meta"])
        stored = chip.ram(f"{fifo}.mem.0.0$DPRAM_COMB0", rx, read)
        chip.flop(f"{fifo}.stage_data_TRELLIS_FF_Q", "clk_gate", chip.lut(f"{fifo}.read_mux", stored, read))
        link = chip.flop(f"rx_path[{port}].link_up_TRELLIS_FF_Q", rx, aliases=[f"rx_path[{port}].link_up"])
        chip.flop(f"rx_path[{port}].link_to_tx.stage[0]_TRELLIS_FF_Q", "clk_tx", link,
                  aliases=[f"rx_path[{port}].link_to_tx.stage[0]"])

    # One-entry request crossing whose output register synthesis merged into a RAM address register
    fifo = "crossing[1].reg_crossing.request_fifo"
    host_reset = chip.flop("host_reset", "clk_host", aliases=["rst_host"])
    mem_reset = chip.flop("mem_reset", "clk_mem", aliases=["rst_mem"])
    chip.flop(f"{fifo}.rd_reset_in_wr.chain_TRELLIS_FF_Q", "clk_host", reset=mem_reset,
              aliases=[f"{fifo}.rd_reset_in_wr.chain"])
    chip.flop(f"{fifo}.wr_reset_in_rd.chain_TRELLIS_FF_Q", "clk_mem", reset=host_reset,
              aliases=[f"{fifo}.wr_reset_in_rd.chain"])
    write = chip.flop(f"{fifo}.wptr_TRELLIS_FF_Q", "clk_host", aliases=[f"{fifo}.wptr"])
    chip.flop(f"{fifo}.wptr_gray_meta_TRELLIS_FF_Q", "clk_mem", write, aliases=[f"{fifo}.wptr_gray_meta"])
    read = chip.flop(f"{fifo}.rptr_TRELLIS_FF_Q", "clk_mem", aliases=[f"{fifo}.rptr"])
    chip.flop(f"{fifo}.rptr_gray_meta_TRELLIS_FF_Q", "clk_host", read, aliases=[f"{fifo}.rptr_gray_meta"])
    entry = chip.flop(f"{fifo}.entry_TRELLIS_FF_Q", "clk_host", aliases=[f"{fifo}.entry"])
    held = chip.flop(f"{fifo}.rd_data_TRELLIS_FF_Q", "clk_mem", aliases=[f"{fifo}.rd_data"])
    chip.flop("memory.regs.shadow.0.1_RAD_TRELLIS_FF_Q", "clk_mem", chip.lut("shadow_address", entry, held, read))
    return chip


def crossing_run(tmp_path, chip=None, plan=PLAN):
    run = (chip or design()).write(tmp_path)
    plan_path = tmp_path / "plan.rst"
    plan_path.write_text(plan)
    return subprocess.run([sys.executable, str(ROOT / "flow/crossing_check.py"), str(run), "--plan", str(plan_path),
                           "--netlist", str(tmp_path / "synth.json"), "--timing-data", str(tmp_path / "timing.json")],
                          capture_output=True, text=True)


def test_crossings_pass_when_plan_and_run_agree(tmp_path):
    result = crossing_run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "register requests, mem" in result.stdout


def test_crossings_fail_on_a_delay_beyond_the_bound(tmp_path):
    chip = design()
    chip.delays[("event_crossing[2].event_fifo.wptr_gray_meta_TRELLIS_FF_Q", "M")] = 7.5
    result = crossing_run(tmp_path, chip)
    assert result.returncode != 0 and "exceeds 8.00 ns" in result.stdout


def test_crossings_fail_on_a_slow_path_out_of_a_ram(tmp_path):
    chip = design()
    chip.delays[("event_crossing[1].event_fifo.stage_data_TRELLIS_FF_Q", "DI")] = 10.5
    result = crossing_run(tmp_path, chip)
    assert result.returncode != 0 and "exceeds 11.11 ns" in result.stdout


def test_crossings_fail_on_an_unlisted_crossing(tmp_path):
    chip = design()
    armed = chip.flop("armed_TRELLIS_FF_Q", "clk_gate", aliases=["armed"])
    chip.flop("arm_to_tx.stage[0]_TRELLIS_FF_Q", "clk_tx", armed, aliases=["arm_to_tx.stage[0]"])
    result = crossing_run(tmp_path, chip)
    assert result.returncode != 0 and "not in the plan: sync arm_to_tx" in result.stdout


def test_crossings_report_an_unsynchronized_path(tmp_path):
    chip = design()
    armed = chip.flop("armed_TRELLIS_FF_Q", "clk_gate", aliases=["armed"])
    chip.flop("tx_path[0].start_TRELLIS_FF_Q", "clk_tx", chip.lut("start_logic", armed))
    result = crossing_run(tmp_path, chip)
    assert result.returncode != 0
    assert "unsynchronized crossing: tx_path[0].start_TRELLIS_FF_Q.DI (clk_tx) from armed_TRELLIS_FF_Q" in result.stdout
    assert "armed_TRELLIS_FF_Q -> start_logic -> tx_path[0].start_TRELLIS_FF_Q" in result.stdout


def test_crossings_fail_on_logic_in_front_of_a_synchronizer(tmp_path):
    chip = design()
    cell = chip.cells["rx_path[3].link_to_tx.stage[0]_TRELLIS_FF_Q"]
    cell["connections"]["DI"] = [chip.lut("link_logic", cell["connections"]["DI"][0])]
    result = crossing_run(tmp_path, chip)
    assert result.returncode != 0 and "logic in front of the synchronizer rx_path[3].link_to_tx" in result.stdout


def test_crossings_fail_on_a_fifo_without_its_hold(tmp_path):
    result = crossing_run(tmp_path, design(hold=False))
    assert result.returncode != 0 and "no write-side hold crossing found" in result.stdout


def test_crossings_fail_on_a_listed_crossing_not_found(tmp_path):
    result = crossing_run(tmp_path, design(ports=range(3)))
    assert result.returncode != 0 and "listed but not found: receive events" in result.stdout
    assert "receive events: 3 crossings found, 4 listed" in result.stdout


def test_crossings_fail_on_a_wrong_count(tmp_path):
    result = crossing_run(tmp_path, plan=PLAN.replace("     - 4\n     - level", "     - 5\n     - level"))
    assert result.returncode != 0 and "link_up: 4 crossings found, 5 listed" in result.stdout


def test_crossings_fail_without_a_routed_delay(tmp_path):
    chip = design()
    chip.missing = {("rx_path[1].link_to_tx.stage[0]_TRELLIS_FF_Q", "DI")}
    result = crossing_run(tmp_path, chip)
    assert result.returncode != 0 and "no routed delay for the net from rx_path[1].link_up" in result.stdout


def test_crossings_fail_on_an_unparsed_plan_row(tmp_path):
    result = crossing_run(tmp_path, plan=PLAN.replace("rx_clk[p] to clk_tx", "rx_clk[p] to the MAC"))
    assert result.returncode != 0 and "unparsed domain" in result.stderr


def test_crossings_fail_for_the_netlist_of_another_run(tmp_path):
    chip = design()
    chip.write(tmp_path)
    chip.cells["extra_TRELLIS_FF_Q"] = chip.cells["gate_reset"]
    run = chip.write(tmp_path)
    (tmp_path / "routed_only").mkdir()
    plan_path = tmp_path / "plan.rst"
    plan_path.write_text(PLAN)
    synth = json.loads((tmp_path / "synth.json").read_text())
    del synth["modules"]["tgen_top"]["cells"]["extra_TRELLIS_FF_Q"]
    (tmp_path / "synth.json").write_text(json.dumps(synth))
    result = subprocess.run([sys.executable, str(ROOT / "flow/crossing_check.py"), str(run), "--plan", str(plan_path),
                             "--netlist", str(tmp_path / "synth.json"), "--timing-data",
                             str(tmp_path / "timing.json")], capture_output=True, text=True)
    assert result.returncode != 0 and "is not the netlist of this run" in result.stderr


def test_crossings_fail_for_the_sdf_of_another_routing(tmp_path):
    crossing_run(tmp_path)
    report = json.loads((tmp_path / "run" / "report.json").read_text())
    report["detailed_net_timings"][0]["endpoints"][0]["delay"][1] += 0.2
    (tmp_path / "run" / "report.json").write_text(json.dumps(report))
    result = subprocess.run([sys.executable, str(ROOT / "flow/crossing_check.py"), str(tmp_path / "run"),
                             "--plan", str(tmp_path / "plan.rst"), "--netlist", str(tmp_path / "synth.json"),
                             "--timing-data", str(tmp_path / "timing.json")], capture_output=True, text=True)
    assert result.returncode != 0 and "the SDF does not match the routed run: 1 of" in result.stderr


def test_crossings_fail_without_detailed_timing(tmp_path):
    crossing_run(tmp_path)
    (tmp_path / "run" / "report.json").write_text("{}")
    result = subprocess.run([sys.executable, str(ROOT / "flow/crossing_check.py"), str(tmp_path / "run"),
                             "--plan", str(tmp_path / "plan.rst"), "--netlist", str(tmp_path / "synth.json"),
                             "--timing-data", str(tmp_path / "timing.json")], capture_output=True, text=True)
    assert result.returncode != 0 and "no detailed net timings" in result.stderr


def test_crossings_fail_without_timing_data(tmp_path):
    crossing_run(tmp_path)
    result = subprocess.run([sys.executable, str(ROOT / "flow/crossing_check.py"), str(tmp_path / "run"),
                             "--plan", str(tmp_path / "plan.rst"), "--netlist", str(tmp_path / "synth.json"),
                             "--timing-data", str(tmp_path / "none.json")], capture_output=True, text=True)
    assert result.returncode != 0 and "timing data" in result.stderr


def test_bitstream_needs_a_routed_run(tmp_path):
    run = tmp_path / "run"
    run.mkdir()
    (run / "nextpnr.log").write_text("Info: Routing..\n")
    result = subprocess.run(["sh", str(ROOT / "flow/bit.sh"), str(run), str(tmp_path / "bit")],
                            capture_output=True, text=True)
    assert result.returncode != 0 and "no finished routing" in result.stdout


def coverage_run(tmp_path, hits=(5, 3), log="case smoke: pass\n", write=True):
    run = tmp_path / "tbcases" / "smoke" / "run"
    run.mkdir(parents=True)
    source = ROOT / "rtl/common/tgen_sync.sv"
    points = ["# SystemC::Coverage-3"]
    for line, count in zip((13, 14), hits):
        key = f"\x01f\x02{source}\x01l\x02{line}\x01n\x020\x01t\x02line\x01page\x02v_line/tgen_sync" \
              f"\x01o\x02block\x01S\x02{line}\x01h\x02tb_top.dut_top"
        points.append(f"C '{key}' {count}")
    if write:
        (run / "coverage.dat").write_text("\n".join(points) + "\n")
    (tmp_path / "cases.log").write_text(log)
    return subprocess.run([sys.executable, str(ROOT / "flow/coverage_report.py"), str(tmp_path / "tbcases"),
                           "--log", str(tmp_path / "cases.log"), "--report", str(tmp_path / "coverage.md")],
                          capture_output=True, text=True)


def test_coverage_passes_above_the_target(tmp_path):
    result = coverage_run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| rtl/common/tgen_sync.sv | 2 | 2 | 100.0% |" in result.stdout


def test_coverage_fails_below_the_target(tmp_path):
    result = coverage_run(tmp_path, hits=(5, 0))
    assert result.returncode != 0 and "50.0% against 90% (not met)" in result.stdout


def test_coverage_fails_on_an_unlisted_failing_case(tmp_path):
    result = coverage_run(tmp_path, log="case smoke: FAIL, testbench FAIL (12 s)\n")
    assert result.returncode != 0 and "unexpected result: smoke" in result.stdout


def test_coverage_fails_on_a_case_without_counts(tmp_path):
    result = coverage_run(tmp_path, write=False)
    assert result.returncode != 0 and "left no" in result.stderr


def test_coverage_fails_on_a_log_without_cases(tmp_path):
    result = coverage_run(tmp_path, log="tb cases: the sim model did not build\n")
    assert result.returncode != 0 and "names no case" in result.stderr
