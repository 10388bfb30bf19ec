"""A small routed design and report in nextpnr's JSON form, holding only what
tools/io_timing.py reads: the interface pins with their buffers and I/O
cells, both PLLs with their clock buffers, and the fabric nets of MDC and
MDIO. Each case of the test changes one item of it."""


import re
from pathlib import Path

LPF = Path(__file__).resolve().parents[3] / "constraints" / "napier.lpf"


def buffer_attributes():
    """I/O standard, drive, slew and pull of every pin as the committed LPF sets them."""
    attributes = {}
    for line in LPF.read_text().splitlines():
        match = re.fullmatch(r'IOBUF PORT "([^"]+)" (.*);', line)
        if match:
            attributes.setdefault(match.group(1), {}).update(w.split("=") for w in match.group(2).split())
    return attributes


BUFFERS = buffer_attributes()


class Design:
    def __init__(self):
        self.bit = 10
        self.cells = {}
        self.ports = {}
        self.netnames = {}
        self.nets = []
        self.fmax = {"$glbnet$usb_clk": {"achieved": 150.0, "constraint": 120.0}}
        self.site = 0
        self.clock = {name: self.net(f"$glbnet${name}") for name in
                      ("usb_clk", "mem_clk", "sdram_clk_shifted", "rx0", "rx1", "rx2", "rx3")}
        self.build()

    def net(self, name):
        self.bit += 1
        self.netnames[name] = {"bits": [self.bit]}
        return self.bit

    def cell(self, name, kind, connections, directions, parameters=None, bel=None):
        self.cells[name] = {
            "type": kind, "parameters": dict(parameters or {}),
            "attributes": {"NEXTPNR_BEL": bel} if bel else {},
            "port_directions": directions, "connections": {p: [b] for p, b in connections.items()},
        }

    def pin(self, signal, io=None, clock=None):
        """A top-level pin, its buffer and, when io is given, the registers of its I/O cell."""
        base, _, index = signal.partition("[")
        bit = self.net(signal)
        self.ports.setdefault(base, {"bits": []})["bits"].append(bit)
        self.site += 1
        x, y = self.site % 100, self.site // 100
        pad = f"{signal}$tr_io"
        inside = self.net(f"{signal}$in")
        self.cell(pad, "TRELLIS_IO", {"B": bit, "O": inside},
                  {"B": "inout", "O": "output", "I": "input", "T": "input"}, bel=f"X{x}/Y{y}/PIOA")
        self.cells[pad]["attributes"].update(BUFFERS[signal])
        if io is not None:
            self.cell(f"{pad}$IOL", "IOLOGIC", {"CLK": clock}, {"CLK": "input"}, dict(io),
                      bel=f"X{x}/Y{y}/IOLOGICA")
        return pad, inside

    def pll(self, name, clki, parameters, feedback_buffer=True):
        parameters = {k: v if k == "FEEDBK_PATH" else format(int(v), "032b") for k, v in parameters.items()}
        op, os, fb = self.net(f"{name}.op"), self.net(f"{name}.os"), self.net(f"{name}.fb")
        connections = {"CLKI": clki, "CLKOP": op, "CLKOS": os, "CLKFB": fb if feedback_buffer else op}
        directions = {"CLKI": "input", "CLKFB": "input", "CLKOP": "output", "CLKOS": "output"}
        self.cell(name, "EHXPLLL", connections, directions, parameters)
        if feedback_buffer:
            self.cell(f"{name}.feedback", "DCCA", {"CLKI": op, "CLKO": fb},
                      {"CLKI": "input", "CLKO": "output"})
        self.netnames[f"{name}.fb"]["attributes"] = {
            "ROUTING": "X1/Y1/G_HPBX0000;;1;X1/Y1/JCLKFB3;X1/Y1/G_HPBX0000->JCLKFB3;1;"
                       "X1/Y1/CLKFB;X1/Y1/JCLKFB3->CLKFB;1"}

    def build(self):
        usb_in = {"FF.INREGMODE": "FF", "CLKIMUX": "INV"}
        usb_out = {"OUTREG.OUTREGMODE": "FF"}
        for i in range(8):
            self.pin(f"usb_d[{i}]", {**usb_in, **usb_out, "TSREG.OUTREGMODE": "FF"}, self.clock["usb_clk"])
        for signal in ("usb_rxf_n", "usb_txe_n"):
            self.pin(signal, usb_in, self.clock["usb_clk"])
        for signal in ("usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"):
            self.pin(signal, usb_out, self.clock["usb_clk"])
        _, clkout = self.pin("usb_clkout")
        self.pll("usb_pll", clkout, {
            "CLKI_DIV": "1", "CLKFB_DIV": "1", "FEEDBK_PATH": "CLKOP",
            "CLKOP_DIV": "10", "CLKOP_CPHASE": "9", "CLKOP_FPHASE": "0",
            "CLKOS_DIV": "10", "CLKOS_CPHASE": "9", "CLKOS_FPHASE": "6"})

        _, osc = self.pin("osc_25m")
        osc_global = self.net("$glbnet$osc_25m")
        self.cell("osc_buffer", "DCCA", {"CLKI": osc, "CLKO": osc_global},
                  {"CLKI": "input", "CLKO": "output"})
        self.netnames["$glbnet$osc_25m"]["attributes"] = {"ROUTING": "X0/Y0/G_CLKO;;1"}
        self.pll("pll", osc_global, {
            "CLKI_DIV": "1", "CLKFB_DIV": "5", "FEEDBK_PATH": "CLKOP",
            "CLKOP_DIV": "4", "CLKOP_CPHASE": "3", "CLKOP_FPHASE": "0",
            "CLKOS2_DIV": "5", "CLKOS2_CPHASE": "4", "CLKOS2_FPHASE": "0",
            "CLKOS3_DIV": "5", "CLKOS3_CPHASE": "7", "CLKOS3_FPHASE": "0"})
        self.pin("sdram_clk", {"MODE": "IDDRX1_ODDRX1"}, self.clock["sdram_clk_shifted"])
        for i in range(32):
            self.pin(f"sdram_dq[{i}]", {"FF.INREGMODE": "FF", "CLKIMUX": "CLK", "OUTREG.OUTREGMODE": "FF",
                                        "TSREG.OUTREGMODE": "FF"}, self.clock["mem_clk"])
        for signal in ["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"] + \
                      [f"sdram_a[{i}]" for i in range(13)] + [f"sdram_ba[{i}]" for i in range(2)] + \
                      [f"sdram_dqm[{i}]" for i in range(4)]:
            self.pin(signal, {"OUTREG.OUTREGMODE": "FF"}, self.clock["mem_clk"])
        for port in range(4):
            self.pin(f"rgmii{port}_rxc")
            for signal in [f"rgmii{port}_rxd[{i}]" for i in range(4)] + [f"rgmii{port}_rx_ctl"]:
                self.pin(signal, {"MODE": "IDDRX1_ODDRX1", "DELAY.DEL_VALUE": format(81, "07b")},
                         self.clock[f"rx{port}"])

        mdc, _ = self.pin("mdc")
        mdio, mdio_in = self.pin("mdio")
        oe = self.net("mdio_oe")
        for flop in ("mdc_flop", "mdio_out_flop"):
            self.cell(flop, "TRELLIS_FF", {"Q": self.net(f"{flop}.Q")}, {"Q": "output"})
        self.cell("mdio_oe_flop", "TRELLIS_FF", {"Q": oe}, {"Q": "output"})
        self.cell("mdio_oe_inverter", "TRELLIS_COMB", {"A": oe, "F": self.net("mdio_t")},
                  {"A": "input", "F": "output"})
        self.paths = [{"from": "posedge $glbnet$core_clk", "to": "<async>",
                       "path": [{"delay": 0.46}, {"delay": 8.0}]}]
        self.route("mdc_flop", "Q", mdc, "I", 2.10, 2.25)
        self.route("mdio_out_flop", "Q", mdio, "I", 1.80, 1.95)
        self.route("mdio_oe_flop", "Q", "mdio_oe_inverter", "A", 0.40, 0.45)
        self.route("mdio_oe_inverter", "F", mdio, "T", 1.60, 1.70)
        self.nets.append({"net": "mdio$in", "driver": mdio, "port": "O", "event": "<async>",
                          "endpoints": [{"cell": "mdio_sampler", "port": "M", "delay": [1.10, 1.20],
                                         "event": "posedge $glbnet$core_clk"}]})

    def route(self, driver, port, sink, sink_port, low, high):
        self.nets.append({"net": f"{driver}.{port}", "driver": driver, "port": port,
                          "event": "posedge $glbnet$core_clk",
                          "endpoints": [{"cell": sink, "port": sink_port, "delay": [low, high],
                                         "event": "<async>"}]})

    def routed(self):
        return {"modules": {"top": {"ports": self.ports, "cells": self.cells, "netnames": self.netnames}}}

    def report(self):
        return {"fmax": self.fmax, "critical_paths": self.paths, "detailed_net_timings": self.nets}
