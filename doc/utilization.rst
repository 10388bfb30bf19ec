Utilization
===========

The image's synthesis flattens everything but napier_core, so its report
gives no figure per unit. ``make utilization`` runs a second synthesis of the
same sources, for reporting only, in which every unit of the requirements'
unit table and every memory wrapper is kept as a module (tools/utilization.py
lists them), and tools/utilization.py sums the yosys statistics of those
modules into the units. This netlist is never placed. Its LUTs and flip-flops
are those of the units synthesized apart, and the module boundaries stop
constants and unused outputs from crossing, so it holds more logic than the
image. Block RAMs are counted in the image's own netlist instead, whose block
RAM cells keep the path of their memory in their names, so that column is
exact for the image.

LUTs count every LUT4 and two for every carry cell (CCU2C). Flip-flops count
TRELLIS_FF cells and leave out the registers in the I/O cells. The estimates
are the requirements' (LUTs each times the count, and block RAMs in all). The
table was made by ``make utilization`` with yosys 0.69 on the RTL of the
commit named in its first line.

.. include:: utilization_table.rst

Units
-----

Each unit is made of the instances below. Instances that lie inside a unit's
instance and are not listed go with it.

============================================  ============================================================
Unit                                          Instances under napier_top
============================================  ============================================================
RGMII MAC with speed bridge                   port[0..3].mac, port[0..3].pins
Parser and packet context                     core.ingress (arbiter, parser, domain hash), core.lookup.ring
Tree walker                                   core.lookup.walker[0..1], core.lookup.nodes
Hash probe                                    core.lookup.flow_probe, core.lookup.dest_probe
Result merge, dispatch queues, packet buffer  core.lookup (issue, merge, action table, commit window,
                                              write-back), core.dispatcher, core.cpu, core.egress_bus,
                                              core.frame_store
Ingress tagger and egress reorder             core.ingress.tagger, core.dispatcher.order
Trace capture with SDRAM controller           core.trace, core.readout, trace_memory, sdram_pins
Host port, register bus, table-update engine  core.host, core.management (MDIO), usb, usb_rx_slice,
                                              usb_tx_slice
Rule and port statistics                      core.counters
Clocks and resets                             clocks
Top level and core glue                       napier_top and napier_core outside the instances above
============================================  ============================================================

Against the estimate
--------------------

The image stays under the requirements' 48,000 LUTs. It takes 188 block RAMs
against the estimated 148. The result merge, dispatch queues and packet buffer
take 48 where 16 were estimated, because the frame store (18) and the packet
buffer (18) hold whole frames, and the receive bridges take 24 against 16
because every port also has a transmit FIFO of two blocks. The parser takes 6
against 4, the tagger and reorder 26 against 24 and the statistics 9 against
8, the last since the rule byte counters added four blocks. The host port takes
3 against 8. The per-memory figures are in the specification
(Memories and ECC).
