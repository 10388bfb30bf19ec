#!/usr/bin/env python3
"""Timing budgets of the external interfaces of a routed image.

usage: io_timing.py ROUTED_JSON REPORT_JSON

ROUTED_JSON and REPORT_JSON are nextpnr's --write and --report (with
--detailed-timing-report) of one run. Exit status 1 when a budget has a
negative margin or a figure cannot be found.
"""
import argparse
import json
import os
import re
import sys

from spec_tables import section_rows

DEFAULT_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"

# drive and slew of the pins that the database's buffer delays were taken on; other settings
# get the specification's assumed spread
TIMED_SETTING = ("8", "SLOW")


class BudgetError(Exception):
    pass


def read_json(path):
    try:
        with open(path) as f:
            return json.load(f)
    except (OSError, ValueError) as e:
        raise BudgetError(f"cannot read {path}: {e}")


def assumed_figures(path):
    """Rows of the specification's table of assumed figures as {symbol: (min, max)}."""
    rows = section_rows(path, "Assumed figures", BudgetError)
    if rows[0][:4] != ["Symbol", "Figure", "Min (ns)", "Max (ns)"]:
        raise BudgetError(f"{path}: assumed figure table header is {rows[0]}")
    figures = {}
    for row in rows[1:]:
        symbol, _, low, high = row[:4]
        try:
            figures[symbol] = (float(low), float(high))
        except ValueError:
            raise BudgetError(f"{path}: assumed figure {symbol} has range '{low}', '{high}'")
        if figures[symbol][0] > figures[symbol][1]:
            raise BudgetError(f"{path}: assumed figure {symbol} has min above max")
    return figures


class Device:
    """Cell delays of the speed grade from the Trellis timing database, in ns as (min, max)."""

    def __init__(self, path):
        self.cells = read_json(path)
        self.path = path

    def entries(self, cell):
        if cell not in self.cells:
            raise BudgetError(f"{self.path} has no cell {cell}")
        return self.cells[cell]

    def path_delay(self, cell, source, sink):
        for e in self.entries(cell):
            if e.get("type") == "IOPath" and e["from_pin"] == source and e["to_pin"] == sink:
                values = e["rising"] + e["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        raise BudgetError(f"{self.path}: no delay {source} to {sink} in {cell}")

    def check(self, cell, pin, kind):
        for e in self.entries(cell):
            if e.get("type") == "SetupHold" and e["pin"] == pin and e["clock"] == ["posedge", "CLK"]:
                return max(e[kind]) / 1000.0
        raise BudgetError(f"{self.path}: no {kind} of {pin} in {cell}")


def number(text):
    """An integer parameter, which the JSON holds as a string of at least seven bits."""
    text = str(text).strip()
    if re.fullmatch(r"[01]{7,}", text):
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        raise BudgetError(f"parameter value '{text}' is not a number")


class Routed:
    def __init__(self, path):
        design = read_json(path)
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise BudgetError(f"{path}: expected one module, found {len(modules)}")
        self.module = next(iter(modules.values()))
        self.cells = self.module["cells"]
        self.net_of_bit = {}
        for name, net in self.module["netnames"].items():
            for bit in net["bits"]:
                self.net_of_bit.setdefault(bit, name)
        self.by_bel = {c["attributes"].get("NEXTPNR_BEL"): n for n, c in self.cells.items()}
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output" and bits:
                    self.driver[bits[0]] = (name, port)

    def port_bit(self, signal):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", signal)
        port = self.module["ports"].get(match.group(1)) if match else None
        if port is None:
            raise BudgetError(f"the routed design has no port {signal}")
        return port["bits"][int(match.group(2) or 0)]

    def pad(self, signal):
        bit = self.port_bit(signal)
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == [bit]:
                return name
        raise BudgetError(f"no I/O buffer drives pin {signal}")

    def io_cell(self, signal):
        """The IOLOGIC beside the pin's buffer, with its parameters, or None."""
        bel = self.cells[self.pad(signal)]["attributes"]["NEXTPNR_BEL"]
        name = self.by_bel.get(re.sub(r"/PIO([A-D])$", r"/IOLOGIC\1", bel))
        return None if name is None else self.cells[name]

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return self.net_of_bit.get(bits[0]) if bits else None


def io_clock(routed, signal, expect):
    """Checks that the pin's I/O cell holds the registers in expect and returns its clock net."""
    cell = routed.io_cell(signal)
    if cell is None:
        raise BudgetError(f"{signal}: no register in its I/O cell")
    params = cell["parameters"]
    wanted = {
        "input": ("FF.INREGMODE", "FF"), "output": ("OUTREG.OUTREGMODE", "FF"),
        "enable": ("TSREG.OUTREGMODE", "FF"), "ddr": ("MODE", "IDDRX1_ODDRX1"),
        "falling": ("CLKIMUX", "INV"), "rising": ("CLKIMUX", "CLK"),
    }
    for item in expect:
        key, value = wanted[item]
        if params.get(key, "").strip() != value:
            raise BudgetError(f"{signal}: I/O cell has {key} '{params.get(key)}', expected {value} ({item})")
    bits = cell["connections"].get("CLK", [])
    return routed.net_of_bit.get(bits[0]) if bits else None


def pll(routed, reference):
    """The PLL whose CLKI comes from the named pin, with the phase of each output in VCO periods."""
    pad = routed.pad(reference)
    pad_bits = routed.cells[pad]["connections"]["O"]
    for name, cell in routed.cells.items():
        if cell["type"] != "EHXPLLL":
            continue
        clki = cell["connections"].get("CLKI", [])
        source = routed.driver.get(clki[0]) if clki else None
        if clki != pad_bits and not (source and routed.cells[source[0]]["type"] == "DCCA"
                                     and routed.cells[source[0]]["connections"]["CLKI"] == pad_bits):
            continue
        p = {k: v for k, v in cell["parameters"].items()}

        def eighths(out):
            return (number(p[f"{out}_CPHASE"]) - (number(p[f"{out}_DIV"]) - 1)) * 8 + number(p[f"{out}_FPHASE"])

        feedback = p.get("FEEDBK_PATH", "CLKOP").strip()
        return {"name": name, "cell": cell, "params": p, "feedback": feedback,
                "eighths": eighths, "dedicated": clki == pad_bits}
    raise BudgetError(f"no PLL takes its reference from pin {reference}")


def pll_phase(routed, info, output, mhz_in):
    p = info["params"]
    fb = info["feedback"]
    vco = 1000.0 * number(p["CLKI_DIV"]) / (mhz_in * number(p["CLKFB_DIV"]) * number(p[f"{fb}_DIV"]))
    period = vco * number(p[f"{output}_DIV"])
    phase = vco * (info["eighths"](output) - info["eighths"](fb)) / 8.0
    return phase % period, period


def feedback_through_network(routed, info):
    """True when CLKFB is driven by a clock buffer fed from the feedback output."""
    cell = info["cell"]
    bits = cell["connections"].get("CLKFB", [])
    source = routed.driver.get(bits[0]) if bits else None
    if source is None or routed.cells[source[0]]["type"] != "DCCA":
        return False
    return routed.cells[source[0]]["connections"]["CLKI"] == cell["connections"][info["feedback"]]


def feedback_routed(routed, info):
    """True when the routing of the net on CLKFB reaches a CLKFB wire. nextpnr can leave a
    clock buffer's net without a clock load unrouted and still finish normally."""
    bits = info["cell"]["connections"].get("CLKFB", [])
    for net in routed.module["netnames"].values():
        if bits and bits[0] in net["bits"]:
            wires = net.get("attributes", {}).get("ROUTING", "").split(";")[0::3]
            if any(w.endswith("/CLKFB") for w in wires):
                return True
    return False


class Report:
    def __init__(self, path):
        report = read_json(path)
        if "detailed_net_timings" not in report:
            raise BudgetError(f"{path} has no detailed net timings (--detailed-timing-report)")
        self.fmax = report.get("fmax", {})
        self.paths = report.get("critical_paths", [])
        self.nets = report["detailed_net_timings"]
        self.into = {}
        for net in self.nets:
            for end in net["endpoints"]:
                self.into[(end["cell"], end["port"])] = (net, end["delay"])

    def arrival(self, cell, port, device, routed, depth=0):
        """Delay from the launching flop's clock to (cell, port) through fabric, as (min, max).
        The maximum is None where a net on the way is missing from the report, which nextpnr
        leaves out for some nets; the minimum then counts no routing on that net."""
        if (cell, port) in self.into:
            net, (low, high) = self.into[(cell, port)]
            source, out = net["driver"], net["port"]
        else:
            bits = routed.cells[cell]["connections"].get(port, [])
            driver = routed.driver.get(bits[0]) if bits else None
            if driver is None:
                raise BudgetError(f"no routed net reaches {cell}.{port}")
            (source, out), low, high = driver, 0.0, None
        if out == "Q":
            q = device.path_delay("SLOGICB", "CLK", "Q0")
            return q[0] + low, None if high is None else q[1] + high
        if out == "F" and depth < 3:
            lut = device.path_delay("SLOGICB", "A0", "F0")
            inputs = [self.arrival(source, pin, device, routed, depth + 1) for pin in "ABCD"
                      if routed.cells[source]["connections"].get(pin)]
            if not inputs:
                raise BudgetError(f"{source} has no input")
            late = [i[1] for i in inputs]
            high = None if high is None or None in late else max(late) + lut[1] + high
            return min(i[0] for i in inputs) + lut[0] + low, high
        raise BudgetError(f"{cell}.{port} is driven by {source}.{out}, not by a flop or LUT")

    def longest_to_pins(self, clock):
        """nextpnr's longest path from the clock to any pin, which bounds every such path."""
        for path in self.paths:
            if path["from"].endswith(clock) and path["to"] == "<async>":
                return sum(step["delay"] for step in path["path"])
        raise BudgetError(f"the report has no path from {clock} to a pin")

    def departure(self, cell, port):
        """Routed delay from (cell, port) to its single fabric sink, as (min, max)."""
        for net in self.nets:
            if net["driver"] == cell and net["port"] == port:
                if len(net["endpoints"]) != 1:
                    raise BudgetError(f"{cell}.{port} reaches {len(net['endpoints'])} sinks, expected one")
                low, high = net["endpoints"][0]["delay"]
                return low, high
        raise BudgetError(f"no routed net leaves {cell}.{port}")


def lpf_frequency(path, name):
    for line in open(path):
        match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHZ', line, re.I)
        if match and match.group(1) == name:
            return float(match.group(2))
    raise BudgetError(f"{path} gives no frequency for {name}")


def unrouted_clocks(routed):
    """Nets driven by a clock buffer that carry no route. nextpnr leaves a buffer's net
    unrouted, and finishes normally, when it finds no primary network for it."""
    missing = []
    for name, cell in routed.cells.items():
        if cell["type"] != "DCCA":
            continue
        bits = cell["connections"].get("CLKO", [])
        nets = [n for n, net in routed.module["netnames"].items() if bits and bits[0] in net["bits"]]
        if not any(routed.module["netnames"][n].get("attributes", {}).get("ROUTING", "").strip() for n in nets):
            missing.append(nets[0] if nets else name)
    return sorted(missing)


def budgets(routed, report, device, a, lpf):
    rows, figures = [], []

    missing = unrouted_clocks(routed)
    if missing:
        raise BudgetError(f"clock networks without a route: {', '.join(missing)}")

    def margin(interface, check, value):
        rows.append((interface, check, value))

    def routed_figure(what, low, high):
        figures.append((what, low, high))

    oreg = device.path_delay("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    tsreg = device.path_delay("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
    oddr = device.path_delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    ireg_setup = device.check("IOLOGIC:MODE=IREG", "DI", "setup")
    ireg_hold = device.check("IOLOGIC:MODE=IREG", "DI", "hold")
    iddr_setup = device.check("IOLOGIC:MODE=IDDRX1F", "DI", "setup")
    iddr_hold = device.check("IOLOGIC:MODE=IDDRX1F", "DI", "hold")
    ff_hold = device.check("SLOGICB", "M0", "hold")

    def need(symbol):
        if symbol not in a:
            raise BudgetError(f"the specification gives no assumed figure {symbol}")
        return a[symbol]

    def buffer(what, pins, source, sink):
        """Pad buffer delay over a group of pins, each with its own standard, drive and slew."""
        low, high, settings = None, None, set()
        for pin in pins:
            attributes = routed.cells[routed.pad(pin)]["attributes"]
            standard = attributes.get("IO_TYPE")
            if standard is None:
                raise BudgetError(f"{pin}: the routed design gives no I/O standard")
            delay = device.path_delay(f"PIO:IOTYPE={standard}", source, sink)
            if sink == "PAD":
                setting = (attributes.get("DRIVE"), attributes.get("SLEWRATE", "SLOW"))
                drive = f"{setting[0]} mA" if setting[0] else "drive not set"
                settings.add(f"{standard} {drive} {setting[1].lower()}")
                if setting != TIMED_SETTING:
                    spread = need("t_buffer_setting")
                    delay = (delay[0] + spread[0], delay[1] + spread[1])
            else:
                settings.add(standard)
            low = delay[0] if low is None else min(low, delay[0])
            high = delay[1] if high is None else max(high, delay[1])
        routed_figure(f"{what} ({', '.join(sorted(settings))})", low, high)
        return low, high

    # usb fifo chip
    usb = pll(routed, "usb_clkout")
    if not usb["dedicated"]:
        raise BudgetError("the usb pll takes its reference through the clock network, not the PLL pin")
    if not feedback_through_network(routed, usb):
        raise BudgetError("the usb pll feedback does not pass through a clock buffer")
    if not feedback_routed(routed, usb):
        raise BudgetError("the usb pll feedback is not routed to CLKFB")
    phase, period = pll_phase(routed, usb, "CLKOS", lpf_frequency(lpf, "usb_clkout"))
    routed_figure("usb pll CLKOS phase after CLKOP (feedback)", phase, phase)
    bridge = {io_clock(routed, f"usb_d[{i}]", ["input", "falling", "output", "enable"]) for i in range(8)}
    for pin in ("usb_rxf_n", "usb_txe_n"):
        bridge.add(io_clock(routed, pin, ["input", "falling"]))
    for pin in ("usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"):
        bridge.add(io_clock(routed, pin, ["output"]))
    if len(bridge) != 1:
        raise BudgetError(f"the usb I/O registers sit on clocks {sorted(map(str, bridge))}")
    usb_data = [f"usb_d[{i}]" for i in range(8)]
    usb_inputs = usb_data + ["usb_rxf_n", "usb_txe_n"]
    usb_outputs = usb_data + ["usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"]
    clkout_pad = buffer("usb CLKOUT pad buffer", ["usb_clkout"], "PAD", "PADDI")
    usb_in = buffer("usb input pad buffers", usb_inputs, "PAD", "PADDI")
    usb_out = buffer("usb output pad buffers", usb_outputs, "PADDO", "PAD")
    usb_enable = buffer("usb data pad buffers, enable", usb_data, "PADDT", "PAD")
    board, valid = need("t_board"), need("t_chip_valid")
    setup, hold, residual = need("t_chip_setup"), need("t_chip_hold"), need("t_pll_residual")
    clock = (board[0] + clkout_pad[0] + residual[0] + phase, board[1] + clkout_pad[1] + residual[1] + phase)
    half = period / 2.0
    margin("USB", "D, RXF#, TXE# setup at the falling edge",
           clock[0] + half - (valid[1] + board[1] + usb_in[1] + ireg_setup))
    margin("USB", "D, RXF#, TXE# hold at the falling edge",
           period + valid[0] + board[0] + usb_in[0] - (clock[1] + half + ireg_hold))
    margin("USB", "RD#, WR#, OE#, SIWU#, D setup at the chip",
           period - setup[1] - (clock[1] + oreg[1] + usb_out[1] + board[1]))
    # the enable rises with WR# in the first cycle of a write turn, so the first byte waits for it
    margin("USB", "first write byte setup behind the enable",
           period - setup[1] - (clock[1] + tsreg[1] + usb_enable[1] + board[1]))
    margin("USB", "RD#, WR#, OE#, SIWU#, D hold at the chip",
           clock[0] + oreg[0] + usb_out[0] + board[0] - hold[1])
    net = str(next(iter(bridge))).replace("$glbnet$", "")
    names = [n for n in (net, "$glbnet$" + net) if n in report.fmax]
    if not names:
        raise BudgetError(f"the report has no Fmax for the bridge clock {net}")
    achieved = report.fmax[names[0]]["achieved"]
    margin("USB", "input register to bridge logic in half a period",
           half - 1000.0 / achieved if achieved > 0 else -half)

    # sdram
    main = pll(routed, "osc_25m")
    if not feedback_routed(routed, main):
        raise BudgetError("the main pll feedback is not routed to CLKFB")
    sdram_phase, sdram_period = pll_phase(routed, main, "CLKOS3", lpf_frequency(lpf, "osc_25m"))
    mem_phase, _ = pll_phase(routed, main, "CLKOS2", lpf_frequency(lpf, "osc_25m"))
    shift = (sdram_phase - mem_phase) % sdram_period
    routed_figure("sdram clock phase after mem_clk", shift, shift)
    io_clock(routed, "sdram_clk", ["ddr"])
    for i in range(32):
        io_clock(routed, f"sdram_dq[{i}]", ["input", "rising", "output", "enable"])
    for pin in ["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"] + \
               [f"sdram_a[{i}]" for i in range(13)] + [f"sdram_ba[{i}]" for i in range(2)] + \
               [f"sdram_dqm[{i}]" for i in range(4)]:
        io_clock(routed, pin, ["output"])
    dq = [f"sdram_dq[{i}]" for i in range(32)]
    commands = ["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"] + \
        [f"sdram_a[{i}]" for i in range(13)] + [f"sdram_ba[{i}]" for i in range(2)] + \
        [f"sdram_dqm[{i}]" for i in range(4)]
    clock_out = buffer("sdram clock pad buffer", ["sdram_clk"], "PADDO", "PAD")
    data_out = buffer("sdram command and data pad buffers", commands + dq, "PADDO", "PAD")
    data_enable = buffer("sdram data pad buffers, enable", dq, "PADDT", "PAD")
    data_in = buffer("sdram data input pad buffers", dq, "PAD", "PADDI")
    skew, t_is, t_ih = need("t_sdram_skew"), need("t_sdram_is"), need("t_sdram_ih")
    t_ac, t_oh = need("t_sdram_ac"), need("t_sdram_oh")
    t = sdram_period
    clock_early = shift + skew[0] + oddr[0] + clock_out[0]
    clock_late = shift + skew[1] + oddr[1] + clock_out[1]
    margin("SDRAM", "command and write data setup", clock_early - (oreg[1] + data_out[1]) - t_is[1])
    margin("SDRAM", "first write word setup behind the enable", clock_early - (tsreg[1] + data_enable[1]) - t_is[1])
    margin("SDRAM", "command and write data hold", t + oreg[0] + data_out[0] - clock_late - t_ih[1])
    margin("SDRAM", "read data setup at the second mem_clk edge",
           2 * t - ireg_setup - (clock_late + board[1] + t_ac[1] + board[1] + data_in[1]))
    margin("SDRAM", "read data hold at the second mem_clk edge",
           clock_early + board[0] + t + t_oh[0] + board[0] + data_in[0] - (2 * t + ireg_hold))

    # rgmii receive
    network, step = need("t_pclk_network"), need("t_delay_step")
    setup_r, hold_r = need("t_rgmii_setup"), need("t_rgmii_hold")
    for port in range(4):
        taps = set()
        for pin in [f"rgmii{port}_rxd[{i}]" for i in range(4)] + [f"rgmii{port}_rx_ctl"]:
            io_clock(routed, pin, ["ddr"])
            taps.add(number(routed.io_cell(pin)["parameters"].get("DELAY.DEL_VALUE", "0")))
        if len(taps) != 1:
            raise BudgetError(f"rgmii{port}: receive inputs have delays {sorted(taps)}")
        tap = taps.pop()
        clock_pad = buffer(f"rgmii{port} RXC pad buffer", [f"rgmii{port}_rxc"], "PAD", "PADDI")
        data_pad = buffer(f"rgmii{port} RXD, RX_CTL pad buffers",
                          [f"rgmii{port}_rxd[{i}]" for i in range(4)] + [f"rgmii{port}_rx_ctl"], "PAD", "PADDI")
        routed_figure(f"rgmii{port} receive input delay (taps x step)", tap * step[0], tap * step[1])
        early = clock_pad[0] + network[0] - data_pad[1] - tap * step[1]
        late = clock_pad[1] + network[1] - data_pad[0] - tap * step[0]
        margin(f"RGMII {port}", "RXD, RX_CTL setup", early - (iddr_setup - setup_r[0]))
        margin(f"RGMII {port}", "RXD, RX_CTL hold", (hold_r[0] - iddr_hold) - late)

    # mdio
    bound = report.longest_to_pins("core_clk")
    mdc, data, enable = (report.arrival(routed.pad(pin), port, device, routed)
                         for pin, port in (("mdc", "I"), ("mdio", "I"), ("mdio", "T")))
    mdc, data, enable = ((low, bound if high is None else high) for low, high in (mdc, data, enable))
    sample = report.departure(routed.pad("mdio"), "O")
    routed_figure("core flop to the mdc pad (fabric)", *mdc)
    routed_figure("core flop to the mdio pad, data", *data)
    routed_figure("core flop to the mdio pad, enable", *enable)
    routed_figure("mdio pad to the first synchronizer stage", *sample)
    mdc_out = buffer("mdc pad buffer", ["mdc"], "PADDO", "PAD")
    mdio_out = buffer("mdio pad buffer", ["mdio"], "PADDO", "PAD")
    mdio_enable = buffer("mdio pad buffer, enable", ["mdio"], "PADDT", "PAD")
    mdio_in = buffer("mdio input pad buffer", ["mdio"], "PAD", "PADDI")
    mdc_pin = (mdc[0] + mdc_out[0], mdc[1] + mdc_out[1])
    mdio_pin = (min(data[0] + mdio_out[0], enable[0] + mdio_enable[0]),
                max(data[1] + mdio_out[1], enable[1] + mdio_enable[1]))
    board_m, phy = need("t_board_mdio"), need("t_phy_out")
    clause = need("t_mdio_setup_hold")
    bit_half = 12 * 1000.0 / lpf_frequency(lpf, "core_clk")
    margin("MDIO", "MDIO setup at the PHY", bit_half + mdc_pin[0] + board_m[0] - mdio_pin[1] - board_m[1] - clause[1])
    margin("MDIO", "MDIO hold at the PHY", bit_half + mdio_pin[0] + board_m[0] - mdc_pin[1] - board_m[1] - clause[1])
    sample_at = 20 * 1000.0 / lpf_frequency(lpf, "core_clk")
    margin("MDIO", "read bit in the first stage before the sample",
           sample_at - (mdc_pin[1] + board_m[1] + phy[1] + board_m[1] + mdio_in[1] + sample[1]))
    margin("MDIO", "read bit held past the sample",
           2 * bit_half + mdc_pin[0] + board_m[0] + phy[0] + board_m[0] + mdio_in[0] + sample[0]
           - sample_at - ff_hold)
    return figures, rows


def main(argv):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("--spec", default=os.path.join(root, "doc/spec/clocks.rst"))
    parser.add_argument("--lpf", default=os.path.join(root, "constraints/napier.lpf"))
    parser.add_argument("--timing", default=os.environ.get("TRELLIS_TIMING", DEFAULT_TIMING))
    args = parser.parse_args(argv)
    try:
        figures, rows = budgets(Routed(args.routed), Report(args.report), Device(args.timing),
                                assumed_figures(args.spec), args.lpf)
    except BudgetError as e:
        print(f"FAIL {e}")
        return 1
    print("| Routed figure | Min (ns) | Max (ns) |")
    print("|---|---|---|")
    for what, low, high in figures:
        print(f"| {what} | {low:.3f} | {high:.3f} |")
    print()
    print("| Interface | Check | Margin (ns) | Result |")
    print("|---|---|---|---|")
    failed = 0
    for interface, check, value in rows:
        verdict = "met" if value >= 0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"| {interface} | {check} | {value:.2f} | {verdict} |")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
