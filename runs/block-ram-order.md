# Block RAM half order in the 36-bit mode

In its 512 x 36 mode an EBR is written 36 bits wide on port A (DIA carries one 18-bit half of
the word, DIB the other) and read 36 bits wide on port B, with one half on DOA and the other on
DOB. yosys maps every 36-bit memory of the image to a DP16KD with both data widths at 36 and
expects the half written on DIA to come back on DOA. nextpnr's packer lowers a PDPW16KD the other
way round (DI0 to DI17 onto DIA, DO0 to DO17 onto DOB), so a PDPW16KD that returns DO*n* from
DI*n*, as the primitive is documented, reads the DIA half on DOB. The block RAM models of the
mapped core follow yosys. This record sets out what the installed tools and the public sources
show, which memories depend on the answer, and what removing the 36-bit mode would cost. It
was made on commit 426f271. No RTL was changed.

## What the tools build

A one-block design was taken through yosys 0.69, nextpnr-ecp5, ecppack and ecpunpack for the
LFE5U-85F-7 in CABGA554 three times: an inferred 512 x 36 memory whose first eight rows hold
different values in their two halves (tests/cases/block_ram_order/inferred.v), and two
hand-instantiated PDPW16KD with the same INITVAL_00. One PDPW16KD takes DO*n* as word bit *n*.
The other takes DO*n* as word bit (*n* + 18) mod 36, which is the connection that yosys made
before it mapped the 36-bit mode to DP16KD itself. The fabric net that each EBR output pin
reaches was traced in nextpnr's routed netlist, and the block settings were read back with
ecpunpack.

| Design | Unpacked mode and width | Contents | Word bits 17:0 read from | Word bits 35:18 read from |
|---|---|---|---|---|
| inferred memory (yosys's DP16KD, both widths 36) | MODE PDPW16KD, PDPW16KD.DATA_WIDTH_R 36 | equal in all three | DOA0 to DOA17 | DOB0 to DOB17 |
| PDPW16KD, DO*n* as bit (*n* + 18) mod 36 | the same | equal | DOA0 to DOA17 | DOB0 to DOB17 |
| PDPW16KD, DO*n* as bit *n* | the same | equal | DOB0 to DOB17 | DOA0 to DOA17 |

Every design writes word bits 17:0 on DIA. The bitstreams set the same mode, width, WID and
contents (the first row unpacks as the 9-bit words `000 080 000 100`, that is 18'h10000 for the
low half and 18'h20000 for the high half). They differ only in which output wires feed which
half of the word. ecpunpack gives the block's settings and contents but not the order in which
the silicon presents the two halves, so the bitstream cannot settle the question.

## What the sources show

- yosys's ECP5 block RAM map (lattice/brams_map_16kd.v, module `$__PDPW16KD_`, read in place
  under `yosys-config --datdir`) connects word bits 17:0 to DIA and DOA, and 35:18 to DIB and DOB.
- nextpnr's ECP5 packer (ecp5/pack.cc, the conversion of 36-bit PDP RAMs to DP16KD, read from
  the public YosysHQ/nextpnr repository) renames DI0 to DI17 to DIA, DI18 to DI35 to DIB, DO0 to
  DO17 to DOB and DO18 to DO35 to DOA.
- Before yosys mapped memories with memory_libmap, it emitted PDPW16KD for a 36-bit memory. Its
  connection generator (techlibs/ecp5/brams_connect.py in YosysHQ/yosys, the version stored at
  commit 7a1538c, section `bram_conn_36.vh`) wired DO0 to DO17 to word bits 35:18 and DO18 to
  DO35 to bits 17:0, and DI*n* to bit *n*. With nextpnr's lowering, that flow also read the DIA
  half on DOA. The yosys pull request "ecp5: Add support for mapping 36-bit wide PDP BRAMs" and
  the nextpnr pull request "ecp5: Adding support for 36-bit wide PDP RAMs" were opened together
  by one author, so the two halves of that flow were written to fit each other.
- The public source of a third-party ECP5 bitstream emulator states that a 36-bit PDP read
  presents bits 17:0 (written through DIA) on DOA and 35:18 on DOB, "measured on the ULX3S", and
  that nextpnr's PDPW16KD packing assumes the reverse. It is not a vendor document and the
  measurement was not repeated here.
- The Lattice documents that describe the primitive (the ECP5 and ECP5-5G Memory Usage Guide,
  sections on the EBR pseudo dual port RAM and PDPW16KD, and the family data sheet, sysMEM
  memory) are not stored on this machine. The searches made of the stored documentation found no copy,
  and no yosys, nextpnr or Trellis issue that reports the halves of an inferred 36-bit memory
  swapped on a device.

The yosys mapping of the image therefore wires every 36-bit block the way that both yosys flows
since the 36-bit mode was added have wired it, and the way that the third-party board
measurement reports to be right. The one construction that reads the other way is a PDPW16KD
instantiated by hand and lowered by nextpnr, which the image does not contain. What is not
settled is the silicon itself: no vendor document or board run of this project confirms it.

## Memories of the image in the 36-bit mode

`make synth` on 426f271 used 181 DP16KD, 64 of them with both data widths at 36 and none
PDPW16KD or with mixed port widths. All 64 are written through DIA and DIB and read through DOA
and DOB, so a wrong order would hand every reader a word with the two halves of each block
exchanged. No memory is immune. The contents start at zero, which reads the same either way, but
every row that is written is read back by the design, and the write side is the same in both
readings (both tools put DI0 to DI17 and the byte enables BE0 to BE3 on the same pins), so a
swap on the read side is not cancelled by one on the write side.

| Memory (RTL instance) | Wrapper | Width x depth | Write and read clocks | Blocks at 36 bits | Blocks at 18 bits or narrower |
|---|---|---|---|---|---|
| `port[0..3].mac.rx_bridge.ram`, rtl/mac/mac_rx_bridge.sv | tw_ram_2c, inferred | 144 x 512 | rx_clk, core_clk | 4 each, 16 | 8 each, 32 |
| `port[0..3].mac.tx_bridge.ram`, rtl/mac/mac_tx_bridge.sv | tw_ram_2c, OUTREG, blocks placed by hand | 72 x 512 | core_clk, tx_clk | 2 each, 8 | 4 each, 16 |
| `trace_memory.records.records`, rtl/mem/trace_fifo.sv | tw_ram_2c, inferred | 216 x 512 | wr_clk, rd_clk | 6 | 12 |
| `core.lookup.flow_probe.choice[0..1].word[0..1].table_ram`, rtl/core/lookup/lookup_probe.sv | tw_ram_sdp | 72 x 1,536 | core_clk | 6 each, 24 | 8 each, 32 |
| `core.lookup.ring.ring_issue`, rtl/core/lookup/lookup_ring.sv | tw_ram_sdp | 144 x 512 | core_clk | 4 | 8 |
| `core.lookup.ring.ring_merge`, rtl/core/lookup/lookup_ring.sv | tw_ram_sdp | 144 x 512, 72 bits read | core_clk | 2 | 4 |
| `core.host.engine.staging`, rtl/core/host/update_engine.sv | tw_ram_sdp | 87 x 256 | core_clk | 3 | 5 |
| `core.counters.main_ram`, rtl/core/stats/stats.sv | tw_ram_sdp | 36 x 512 | core_clk | 1 | 2 |
| total | | | | 64 | 111 |

The tree walker memories are in the 18-bit mode (8 blocks each), not in the 36-bit mode. The
planned single tree memory of 16 blocks in the 2048 x 9 mode keeps that count.

## Cost of removing the 36-bit mode

The blocks at 18 bits or narrower were counted with the image synthesized as `make synth` does,
but with the `$__PDPW16KD_` entry taken out of a copy of yosys's memory library (a copy in a
scratch folder outside the repository, passed to memory_libmap). That synthesis used 220 DP16KD,
none in the 36-bit mode but the eight transmit bridge blocks that tw_ram_2c places by hand. Those
were counted as 1,024 x 18 blocks, two for each of the 72-bit bridges.

| | DP16KD |
|---|---|
| image as committed | 181 |
| image with no 36-bit block | 228 |
| with the single tree memory | 228 |
| device | 208 |

Every 512-deep memory doubles, because an 18-bit port reads half a row of the 36-bit mode and
the memories read and write a full word on every cycle. The image would need 20 blocks more than
the device has, so the ECP5 wrappers were left as they are. Removing the 36-bit mode from only
some memories would not remove the question.

## Checks added

tests/flow/test_block_ram_order.py runs in CI in about 50 s on three cores.

| Check | What fails it |
|---|---|
| yosys's installed map connects word bits 17:0 to DIA and DOA, and 35:18 to DIB and DOB | a yosys whose map reads the halves the other way; a copy with DOA and DOB exchanged is caught |
| the three one-block bitstreams set one mode, width and contents | a tool that changes the mode or the INITVAL layout of one path |
| the inferred memory and the PDPW16KD wired as yosys once wired it read bits 17:0 on DOA, the documented PDPW16KD on DOB | a packer or mapper that changes the output wiring; the check run on the documented design failed on DOA0 |
| tw_ram_sdp (72 x 512) and tw_ram_2c with OUTREG (72 x 512), synthesized by synth_ecp5 and simulated with sim/ecp5_ram_models.sv and yosys's cell models, return every word as written | a model or wrapper that disagrees with the mapping: 9,032 checks pass on two seeds, and the models built with `ECP5_PDP_HALVES_SWAPPED` fail 8,005 of them |

## Not covered

The order of the silicon is not settled. It needs a vendor document or a board run, for example
the one-block inferred design with a known INITVAL read back through a UART. The unit bench
covers NOREG and OUTREG reads on one clock with both ports busy, not the resets, the write modes
or two clocks. The mapped-core equivalence flow was not rerun, because no file that it reads was
changed.
