"""Every pin's drive, slew and pull reach the bitstream as the plan sets them, unused
balls of the used banks get no setting, and the plan rejects settings the tools cannot take."""
import collections
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases" / "pin_settings"))
from shell import shell_verilog  # noqa: E402

IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
SETTINGS = ("DRIVE", "SLEWRATE", "PULLMODE")
# what a cleared setting decodes to, so ecpunpack leaves it out
CLEARED = {"SLEWRATE": "SLOW", "PULLMODE": "DOWN"}


def run(folder, *command):
    result = subprocess.run(list(command), cwd=folder, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, " ".join(command) + "\n" + result.stdout[-3000:] + result.stderr[-3000:]
    return result


def parse_config(text):
    """PIO settings of a textual configuration, as {(tile location, PIO letter): {setting: value}}."""
    settings, tile = collections.defaultdict(dict), None
    for line in text.splitlines():
        if line.startswith(".tile"):
            tile = line.split()[1].split(":")[0]
            continue
        match = re.match(r"enum: (PIO[A-D])\.(\w+) (\S+)", line)
        if match and tile:
            settings[(tile, match.group(1))][match.group(2)] = match.group(3)
    return settings


def settings_tile(site):
    """Tile that holds the drive, slew and pull of a pin on the left, right or top edge."""
    row, column, pio = site["row"], site["col"], site["pio"]
    if row == 0:
        return (f"MIB_R0C{column + (pio == 'B')}", f"PIO{pio}")
    if column == 0 or column == 126:
        return (f"MIB_R{row + 1}C{column}", f"PIO{pio}")
    raise AssertionError(f"no rule for the settings tile of a pin at row {row}, column {column}")


def expected_settings():
    lines = (ROOT / "constraints" / "napier.lpf").read_text().splitlines()
    sites = {}
    wanted = collections.defaultdict(dict)
    for line in lines:
        locate = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', line)
        if locate:
            sites[locate.group(1)] = locate.group(2)
        buffer = re.fullmatch(r'IOBUF PORT "([^"]+)" (.*);', line)
        if buffer:
            for word in buffer.group(2).split():
                key, value = word.split("=")
                if key in SETTINGS:
                    wanted[buffer.group(1)][key] = value
    return sites, wanted


def compare(configured, unpacked, sites, wanted, package):
    errors = []
    for name, pin in sites.items():
        where = settings_tile(package[pin])
        written = {k: v for k, v in configured.get(where, {}).items() if k in SETTINGS}
        if written != wanted[name]:
            errors.append(f"{name} ({pin}): nextpnr wrote {written}, the plan sets {wanted[name]}")
        decoded = {k: v for k, v in unpacked.get(where, {}).items() if k in SETTINGS}
        visible = {k: v for k, v in wanted[name].items() if CLEARED.get(k) != v}
        if decoded != visible:
            errors.append(f"{name} ({pin}): the bitstream decodes to {decoded}, expected {visible}")
    return errors


def unused_balls(sites, package, banks_of_pins):
    return [pin for pin, site in package.items()
            if pin not in sites.values() and site.get("bank") in banks_of_pins]


@pytest.fixture(scope="module")
def image(tmp_path_factory):
    folder = tmp_path_factory.mktemp("pin_settings")
    (folder / "shell.v").write_text(shell_verilog(ROOT / "constraints" / "pins.csv"))
    lpf = [line for line in (ROOT / "constraints" / "napier.lpf").read_text().splitlines()
           if not line.startswith("FREQUENCY")]
    (folder / "shell.lpf").write_text("\n".join(lpf) + "\n")
    run(folder, "yosys", "-q", "-p", "synth_ecp5 -top shell -json shell.json", "shell.v")
    run(folder, "nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--json", "shell.json",
        "--lpf", "shell.lpf", "--textcfg", "shell.config", "--log", "nextpnr.log")
    run(folder, "ecppack", "--compress", "--input", "shell.config", "--bit", "shell.bit")
    run(folder, "ecpunpack", "shell.bit", "unpacked.config")
    database = json.loads(IODB.read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    package = {}
    for pin, location in database["packages"]["CABGA554"].items():
        meta = metadata.get((location["row"], location["col"], location["pio"]))
        if meta is not None:
            package[pin] = dict(location, bank=meta["bank"])
    return {"log": (folder / "nextpnr.log").read_text(),
            "configured": (folder / "shell.config").read_text(),
            "unpacked": (folder / "unpacked.config").read_text(),
            "package": package}


def test_settings_in_the_bitstream(image):
    assert "Trellis limitation" not in image["log"] and "ERROR" not in image["log"]
    sites, wanted = expected_settings()
    assert len(sites) == 129 and all(wanted[name].get("PULLMODE") for name in sites)
    errors = compare(parse_config(image["configured"]), parse_config(image["unpacked"]), sites, wanted,
                     image["package"])
    assert not errors, "\n".join(errors)


def test_unused_balls_get_no_setting(image):
    sites, _ = expected_settings()
    banks = {image["package"][pin]["bank"] for pin in sites.values()}
    configured, unpacked = parse_config(image["configured"]), parse_config(image["unpacked"])
    unused = unused_balls(sites, image["package"], banks)
    assert len(unused) == 71
    for pin in unused:
        where = settings_tile(image["package"][pin])
        assert not configured.get(where), f"{pin}: nextpnr wrote {configured[where]}"
        assert set(unpacked.get(where, {})) <= {"CLAMP"}, f"{pin}: decodes to {unpacked[where]}"


def test_changed_setting_is_caught(image):
    sites, wanted = expected_settings()
    configured = image["configured"].replace("PIOB.PULLMODE UP", "PIOB.PULLMODE DOWN", 1)
    assert configured != image["configured"]
    errors = compare(parse_config(configured), parse_config(image["unpacked"]), sites, wanted, image["package"])
    assert errors and "nextpnr wrote" in errors[0]


BAD_SETTINGS = [
    ("drive_on_2v5", "RGMII transmit,rgmii\\d_(txc|tx_ctl|txd\\[\\d\\]),,FAST",
     "RGMII transmit,rgmii\\d_(txc|tx_ctl|txd\\[\\d\\]),8,FAST", "which nextpnr cannot set"),
    ("keeper", "SDRAM data,sdram_dq\\[\\d+\\],8,SLOW,DOWN", "SDRAM data,sdram_dq\\[\\d+\\],8,SLOW,KEEPER",
     "is not one of"),
    ("output_without_slew", "MDC,mdc,,SLOW,NONE", "MDC,mdc,,,NONE", "has no slew"),
    ("no_drive_on_3v3", "LED,led\\[\\d\\],8,SLOW", "LED,led\\[\\d\\],,SLOW", "has no drive"),
    ("unmatched_pin", "Oscillator,osc_25m,", "Oscillator,osc_50m,", "matches 0 setting classes"),
]


@pytest.mark.parametrize("name,original,replacement,expected", BAD_SETTINGS, ids=[b[0] for b in BAD_SETTINGS])
def test_bad_settings_rejected(tmp_path, name, original, replacement, expected):
    source = (ROOT / "constraints" / "io_settings.csv").read_text()
    assert source.count(original) == 1, original
    (tmp_path / "io_settings.csv").write_text(source.replace(original, replacement))
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "pinplan.py"), "--settings",
                             str(tmp_path / "io_settings.csv"), "--lpf", str(tmp_path / "napier.lpf"),
                             "--rst", str(tmp_path / "pins.rst")], capture_output=True, text=True, timeout=120)
    assert result.returncode == 1 and expected in result.stderr, result.stderr
