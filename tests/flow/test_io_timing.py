"""The interface budget passes a sound routed design and fails each broken one."""
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases" / "io_timing"))
from design import Design  # noqa: E402

TOOL = ROOT / "tools" / "io_timing.py"
TIMING = Path(os.environ.get("TRELLIS_TIMING", "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"))


def check(folder, design, spec=None, timing=None):
    (folder / "routed.json").write_text(json.dumps(design.routed()))
    (folder / "report.json").write_text(json.dumps(design.report()))
    command = [sys.executable, str(TOOL), str(folder / "routed.json"), str(folder / "report.json")]
    if spec is not None:
        command += ["--spec", str(spec)]
    if timing is not None:
        command += ["--timing", str(timing)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def spec_with(folder, row, figures, changed):
    """A copy of the clocks chapter with the figures of one assumed row changed."""
    spec = folder / "clocks.rst"
    text = (ROOT / "doc" / "spec" / "clocks.rst").read_text()
    assert text.count(row) == 1 and row.count(figures) == 1
    spec.write_text(text.replace(row, row.replace(figures, changed)))
    return spec


def test_sound_design_passes(tmp_path):
    result = check(tmp_path, Design())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| USB | RD#, WR#, OE#, SIWU#, D setup at the chip | 1.32 | met |" in result.stdout
    assert "| USB | first write byte setup behind the enable | 1.18 | met |" in result.stdout
    assert "| SDRAM | read data setup at the second mem_clk edge | 2.37 | met |" in result.stdout
    assert "| RGMII 0 | RXD, RX_CTL hold | 0.33 | met |" in result.stdout
    assert "FAIL" not in result.stdout


def drop_input_register(design):
    design.cells["sdram_dq[5]$tr_io$IOL"]["parameters"].pop("FF.INREGMODE")


def drop_usb_enable_register(design):
    design.cells["usb_d[6]$tr_io$IOL"]["parameters"].pop("TSREG.OUTREGMODE")


def usb_enable_in_fabric(design):
    flop = design.net("usb_d_oe")
    release = design.net("usb_d_release")
    design.cell("usb_d_oe_flop", "TRELLIS_FF", {"Q": flop}, {"Q": "output"})
    design.cell("usb_d_oe_inverter", "TRELLIS_COMB", {"A": flop, "F": release},
                {"A": "input", "F": "output"})
    for i in range(8):
        design.cells[f"usb_d[{i}]$tr_io$IOL"]["parameters"].pop("TSREG.OUTREGMODE")
        design.cells[f"usb_d[{i}]$tr_io"]["connections"]["T"] = [release]


def rising_usb_capture(design):
    design.cells["usb_rxf_n$tr_io$IOL"]["parameters"]["CLKIMUX"] = "CLK"


def feedback_before_buffer(design):
    pll = design.cells["usb_pll"]
    pll["connections"]["CLKFB"] = pll["connections"]["CLKOP"]


def feedback_unrouted(design):
    design.netnames["usb_pll.fb"]["attributes"] = {"ROUTING": "X1/Y1/G_HPBX0000;;1"}


def unrouted_clock_network(design):
    design.netnames["$glbnet$osc_25m"]["attributes"] = {}


def no_input_delay(design):
    for name, cell in design.cells.items():
        if name.startswith("rgmii2_"):
            cell["parameters"]["DELAY.DEL_VALUE"] = "0000000"


def usb_phase_late(design):
    design.cells["usb_pll"]["parameters"]["CLKOS_CPHASE"] = "11"


def slow_bridge(design):
    design.fmax["$glbnet$usb_clk"]["achieved"] = 110.0


def unrouted_mdio(design):
    design.nets = [n for n in design.nets if n["net"] != "mdio$in"]


def unreported_enable_net(design):
    design.nets = [n for n in design.nets if n["net"] != "mdio_oe_flop.Q"]
    design.paths[0]["path"][1]["delay"] = 231.0


def drive_not_set(design):
    design.cells["usb_wr_n$tr_io"]["attributes"].pop("DRIVE")


def fast_sdram_clock(design):
    design.cells["sdram_clk$tr_io"]["attributes"]["SLEWRATE"] = "FAST"


def no_standard(design):
    design.cells["sdram_a[3]$tr_io"]["attributes"].pop("IO_TYPE")


def undetailed_report(design):
    design.report = lambda: {"fmax": design.fmax}


CASES = [
    (drop_input_register, "sdram_dq[5]: I/O cell has FF.INREGMODE"),
    (drop_usb_enable_register, "usb_d[6]: I/O cell has TSREG.OUTREGMODE 'None', expected FF (enable)"),
    (usb_enable_in_fabric, "usb_d[0]: I/O cell has TSREG.OUTREGMODE 'None', expected FF (enable)"),
    (rising_usb_capture, "usb_rxf_n: I/O cell has CLKIMUX"),
    (feedback_before_buffer, "feedback does not pass through a clock buffer"),
    (feedback_unrouted, "the usb pll feedback is not routed to CLKFB"),
    (unrouted_clock_network, "clock networks without a route: $glbnet$osc_25m"),
    (no_input_delay, "| RGMII 2 | RXD, RX_CTL hold | -1.70 | FAIL |"),
    (usb_phase_late, "| USB | RD#, WR#, OE#, SIWU#, D setup at the chip | -2.01 | FAIL |"),
    (slow_bridge, "| USB | input register to bridge logic in half a period | -0.76 | FAIL |"),
    (unrouted_mdio, "no routed net leaves mdio$tr_io.O"),
    (unreported_enable_net, "| MDIO | MDIO setup at the PHY | -2.69 | FAIL |"),
    (undetailed_report, "has no detailed net timings"),
    (no_standard, "sdram_a[3]: the routed design gives no I/O standard"),
]


@pytest.mark.parametrize("fault, message", CASES, ids=[c[0].__name__ for c in CASES])
def test_broken_design_fails(tmp_path, fault, message):
    design = Design()
    fault(design)
    result = check(tmp_path, design)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout, result.stdout


@pytest.mark.parametrize("setting, row", [
    (drive_not_set, "| USB | RD#, WR#, OE#, SIWU#, D setup at the chip | 0.32 | met |"),
    (fast_sdram_clock, "| SDRAM | read data setup at the second mem_clk edge | 1.37 | met |"),
])
def test_buffer_setting_counts(tmp_path, setting, row):
    design = Design()
    setting(design)
    result = check(tmp_path, design)
    assert row in result.stdout, result.stdout


def test_widened_assumption_fails(tmp_path):
    spec = spec_with(tmp_path, "t_pclk_network         PCLK pin buffer to an I/O register clock "
                     "through the  1.6       2.6 ", "1.6       2.6 ", "1.0       3.2 ")
    result = check(tmp_path, Design(), spec)
    assert result.returncode == 1 and "| RGMII 0 | RXD, RX_CTL setup | -0.26 | FAIL |" in result.stdout, \
        result.stdout


def test_late_enable_fails(tmp_path):
    spec = spec_with(tmp_path, "t_chip_setup           USB chip input setup before CLKOUT rises "
                     "(RD#, WR#,   8.0       8.0 ", "8.0       8.0 ", "9.25      9.25")
    result = check(tmp_path, Design(), spec)
    assert result.returncode == 1, result.stdout
    assert "| USB | RD#, WR#, OE#, SIWU#, D setup at the chip | 0.07 | met |" in result.stdout, result.stdout
    assert "| USB | first write byte setup behind the enable | -0.07 | FAIL |" in result.stdout, result.stdout


def test_missing_table_fails(tmp_path):
    spec = tmp_path / "clocks.rst"
    shutil.copy(ROOT / "doc" / "spec" / "clocks.rst", spec)
    spec.write_text(spec.read_text().replace("Assumed figures\n~~~~~~~~~~~~~~~", "Figures\n~~~~~~~"))
    result = check(tmp_path, Design(), spec)
    assert result.returncode == 1 and "expected one section 'Assumed figures'" in result.stdout, \
        result.stdout


def test_missing_database_fails(tmp_path):
    result = check(tmp_path, Design(), timing=tmp_path / "none.json")
    assert result.returncode == 1 and "cannot read" in result.stdout, result.stdout


def test_missing_enable_delay_fails(tmp_path):
    cells = json.loads(TIMING.read_text())
    buffer = cells["PIO:IOTYPE=LVCMOS33"]
    cells["PIO:IOTYPE=LVCMOS33"] = [e for e in buffer if e.get("from_pin") != "PADDT"]
    assert len(cells["PIO:IOTYPE=LVCMOS33"]) == len(buffer) - 1
    (tmp_path / "cells.json").write_text(json.dumps(cells))
    result = check(tmp_path, Design(), timing=tmp_path / "cells.json")
    assert result.returncode == 1, result.stdout
    assert "no delay PADDT to PAD in PIO:IOTYPE=LVCMOS33" in result.stdout, result.stdout
    assert "first write byte" not in result.stdout, result.stdout
