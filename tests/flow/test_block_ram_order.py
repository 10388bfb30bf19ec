"""Order of the two 18-bit halves of a 36-bit block RAM read, as the tools build it."""
import json
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "block_ram_order"
BENCH = ROOT / "tests" / "unit" / "block_ram"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]
INITVAL_00 = "320'h20007100072000610006200051000520004100042000310003200021000220001100012000010000"


def run(*args, cwd=ROOT, timeout=600):
    result = subprocess.run(list(args), cwd=cwd, capture_output=True, text=True, timeout=timeout)
    assert result.returncode == 0, " ".join(map(str, args)) + "\n" + result.stdout[-3000:] + result.stderr[-3000:]
    return result.stdout


def datdir():
    return Path(run("yosys-config", "--datdir").strip())


# yosys's 36-bit mapping

def pdp_pin_map(text):
    """Pin to word bit of the $__PDPW16KD_ mapping, e.g. {'DOA0': ('DO', 0)}."""
    body = re.search(r"module \$__PDPW16KD_ \(\.\.\.\);(.*?)endmodule", text, re.S)
    assert body, "no $__PDPW16KD_ module in the map file"
    pins = {pin: (bus, int(bit)) for pin, bus, bit in
            re.findall(r"\.(D[IO][AB]\d+)\((DI|DO)\[(\d+)\]\)", body.group(1))}
    assert len(pins) == 72, f"{len(pins)} data pins parsed, 72 expected"
    return pins


def check_low_half_on_port_a(pins):
    for index in range(18):
        for port, offset in (("A", 0), ("B", 18)):
            assert pins[f"DI{port}{index}"] == ("DI", index + offset), f"DI{port}{index}"
            assert pins[f"DO{port}{index}"] == ("DO", index + offset), f"DO{port}{index}"


def test_yosys_maps_the_low_half_to_port_a():
    text = (datdir() / "lattice" / "brams_map_16kd.v").read_text()
    check_low_half_on_port_a(pdp_pin_map(text))


def test_reversed_map_is_caught():
    text = (datdir() / "lattice" / "brams_map_16kd.v").read_text()
    reversed_text = text.replace(".DOA", ".DOX").replace(".DOB", ".DOA").replace(".DOX", ".DOB")
    with pytest.raises(AssertionError, match="DOA0"):
        check_low_half_on_port_a(pdp_pin_map(reversed_text))


# one block through yosys, nextpnr, ecppack and ecpunpack

def pdpw16kd_design(order):
    """A hand PDPW16KD with the contents of inferred.v, its DO pins taken in the given order."""
    def rows(pin, bits):
        return ",\n    ".join(", ".join(f".{pin}{i}({bits(i)})" for i in range(j, j + 6)) for j in range(0, 36, 6))
    write_address = ", ".join(f".ADW{i}(waddr[{i}])" for i in range(9))
    read_address = ", ".join([f".ADR{i}(1'b0)" for i in range(5)] + [f".ADR{i + 5}(raddr[{i}])" for i in range(9)])
    return f"""module top (input clk, input we, input [8:0] waddr, input [35:0] wdata, input [8:0] raddr,
            output reg [35:0] q);
  wire [35:0] dout;
  PDPW16KD #(
    .DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE("NOREG"), .RESETMODE("SYNC"),
    .CSDECODE_W("0b000"), .CSDECODE_R("0b000"), .GSR("DISABLED"), .INITVAL_00({INITVAL_00})
  ) ram (
    {rows("DI", lambda i: f"wdata[{i}]")},
    {rows("DO", lambda i: f"dout[{order(i)}]")},
    {write_address}, .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1),
    .CEW(we), .CLKW(clk), .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
    {read_address},
    .CER(1'b1), .OCER(1'b1), .CLKR(clk), .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0), .RST(1'b0));
  always @(posedge clk) q <= dout;
endmodule
"""


def build(source, folder):
    folder.mkdir()
    run("yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -top top -json netlist.json", cwd=folder)
    run("nextpnr-ecp5", *DEVICE, "--json", "netlist.json", "--textcfg", "top.config",
        "--write", "routed.json", "--seed", "1", "-q", "--log", "nextpnr.log", cwd=folder)
    run("ecppack", "top.config", "top.bit", cwd=folder)
    run("ecpunpack", "top.bit", "unpacked.config", cwd=folder)
    return folder


def output_order(folder):
    """For each EBR output pin, the bit of q that it reaches through the fabric."""
    module = json.loads((folder / "routed.json").read_text())["modules"]["top"]
    names, users = {}, {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, []).append(name)
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    users.setdefault(bit, []).append(cell)
    blocks = [cell for cell in module["cells"].values() if cell["type"] == "DP16KD"]
    assert len(blocks) == 1, f"{len(blocks)} blocks"

    order = {}
    for pin in [f"DO{port}{i}" for port in "AB" for i in range(18)]:
        frontier, seen = list(blocks[0]["connections"][pin]), set()
        for _ in range(4):
            found = [int(match.group(1)) for bit in frontier for name in names.get(bit, [])
                     if (match := re.fullmatch(r"q\[(\d+)\](\$.*)?", name))]
            if found:
                order[pin] = found[0]
                break
            seen.update(frontier)
            frontier = [bit for bit_in in frontier for cell in users.get(bit_in, [])
                        for port, bits in cell["connections"].items()
                        if cell["port_directions"].get(port) == "output" for bit in bits if bit not in seen]
        assert pin in order, f"{pin} reaches no bit of q"
    return order


def block_settings(folder):
    """The unpacked EBR mode and width settings without the site name, and the block contents."""
    text = (folder / "unpacked.config").read_text()
    settings = sorted(set(re.sub(r"EBR\d\.", "EBR.", line) for line in text.splitlines()
                          if re.match(r"(enum|word): EBR\d\.(MODE|PDPW16KD|DP16KD|REGMODE|WID)", line)))
    contents = text[text.index(".bram_init"):].split("\n", 1)[1].split("\n.", 1)[0]
    return settings, contents


@pytest.fixture(scope="module")
def builds(tmp_path_factory):
    folder = tmp_path_factory.mktemp("block_ram_order")
    (folder / "documented.v").write_text(pdpw16kd_design(lambda i: i))
    (folder / "swapped.v").write_text(pdpw16kd_design(lambda i: (i + 18) % 36))
    sources = {"inferred": CASES / "inferred.v",
               "documented": folder / "documented.v",
               "swapped": folder / "swapped.v"}
    with ThreadPoolExecutor(3) as pool:
        jobs = {name: pool.submit(build, source, folder / name) for name, source in sources.items()}
        return {name: job.result() for name, job in jobs.items()}


def test_inferred_contents_match_the_hand_blocks(builds):
    module = json.loads((builds["inferred"] / "netlist.json").read_text())["modules"]["top"]
    block = next(cell for cell in module["cells"].values() if cell["type"] == "DP16KD")
    assert int(block["parameters"]["DATA_WIDTH_A"], 2) == 36
    assert int(block["parameters"]["INITVAL_00"], 2) == int(INITVAL_00.split("'h")[1], 16)


def test_one_mode_and_contents_in_every_bitstream(builds):
    reference = block_settings(builds["inferred"])
    assert "enum: EBR.MODE PDPW16KD" in reference[0] and "enum: EBR.PDPW16KD.DATA_WIDTH_R 36" in reference[0]
    assert reference[1].split()[:4] == ["000", "080", "000", "100"]
    for name in ("documented", "swapped"):
        assert block_settings(builds[name]) == reference, name


def test_inferred_memory_reads_the_low_half_on_doa(builds):
    order = output_order(builds["inferred"])
    assert [order[f"DOA{i}"] for i in range(18)] == list(range(18))
    assert [order[f"DOB{i}"] for i in range(18)] == list(range(18, 36))
    assert output_order(builds["swapped"]) == order


def test_documented_pdpw16kd_reads_the_low_half_on_dob(builds):
    order = output_order(builds["documented"])
    assert [order[f"DOB{i}"] for i in range(18)] == list(range(18))
    assert output_order(builds["inferred"]) != order


# the block RAM models against yosys's mapping of the ECP5 wrappers

@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    folder = tmp_path_factory.mktemp("block_ram_bench")
    for top in ("ram_sdp", "ram_2c"):
        run("yosys", "-q", "-p",
            f"read_slang -D SYNTHESIS syn/ecp5_cells.sv rtl/tech/ecp5/tw_ram_sdp.sv rtl/tech/ecp5/tw_ram_2c.sv "
            f"{BENCH / 'rams.sv'} --top {top}; synth_ecp5 -top {top}; write_verilog -noattr {folder / top}.v")
    models = [datdir() / "ecp5" / name for name in ("common_sim.vh", "ccu2c_sim.vh")]
    binaries = {}
    for name, defines in (("yosys", []), ("swapped", ["-DECP5_PDP_HALVES_SWAPPED"])):
        run("verilator", "--binary", "--timing", "-O1", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--top-module", "tb_block_ram", "--timescale", "1ns/1ps",
            "-DNO_INCLUDES", *defines, "-Mdir", str(folder / name), "-o", "tb",
            *map(str, models), "sim/ecp5_ram_models.sv", f"{folder}/ram_sdp.v", f"{folder}/ram_2c.v",
            str(BENCH / "tb_block_ram.sv"))
        binaries[name] = folder / name / "tb"
    netlists = "".join((folder / f"{top}.v").read_text() for top in ("ram_sdp", "ram_2c"))
    return binaries, netlists


def test_wrappers_map_to_the_36_bit_mode(bench):
    _, netlists = bench
    assert netlists.count("DATA_WIDTH_A(32'd36)") == 4 and "PDPW16KD" not in netlists


@pytest.mark.parametrize("seed", ["1", "2"])
def test_models_agree_with_the_mapping(bench, seed):
    binaries, _ = bench
    result = subprocess.run([binaries["yosys"], f"+seed={seed}"], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0 and "PASS 9032 checks" in result.stdout, result.stdout + result.stderr


def test_swapped_model_is_caught(bench):
    binaries, _ = bench
    result = subprocess.run([binaries["swapped"], "+seed=1"], capture_output=True, text=True, timeout=120)
    assert result.returncode != 0 and "FAIL" in result.stdout + result.stderr, result.stdout + result.stderr
