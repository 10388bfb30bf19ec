"""A stat text and a netlist in the form of yosys's output, one module for every instance
that tools/utilization.py keeps, for checking how the script reads them."""
import json

PORTS = 4
INSTANCES = (
    ["", "clocks", "core", "core.counters", "core.counters.main_ram", "core.counters.rule_ram", "core.cpu",
     "core.cpu.buffer.free_list.ram", "core.cpu.buffer.link_egress", "core.cpu.buffer.link_walk",
     "core.cpu.buffer.rows", "core.dispatcher", "core.dispatcher.order", "core.dispatcher.order.domain_ram",
     "core.dispatcher.order.entry_ram", "core.dispatcher.order.free_list.ram", "core.dispatcher.order.link_ram",
     "core.dispatcher.order.timeout_fifo.ram", "core.egress_bus", "core.egress_bus.desc_ram",
     "core.frame_store", "core.frame_store.data_ram", "core.frame_store.free_list",
     "core.frame_store.link_egress", "core.frame_store.link_free", "core.host", "core.host.engine.staging",
     "core.ingress", "core.ingress.tagger", "core.ingress.tagger.sequence_table", "core.lookup",
     "core.lookup.dest_probe", "core.lookup.flow_probe", "core.lookup.merge.action_ram", "core.lookup.nodes",
     "core.lookup.ring", "core.lookup.ring.ring_issue", "core.lookup.ring.ring_merge",
     "core.lookup.walker[0].tree_walker", "core.lookup.walker[1].tree_walker", "core.management",
     "core.readout", "core.trace", "sdram_pins", "trace_memory", "trace_memory.records.records", "usb",
     "usb_rx_slice", "usb_tx_slice"]
    + [f"core.lookup.{probe}.choice[{c}].word[0].table_ram" for probe in ("flow_probe", "dest_probe")
       for c in range(2)]
    + [f"port[{p}].{part}" for p in range(PORTS) for part in ("mac", "pins", "mac.rx_bridge.ram",
                                                              "mac.tx_bridge.ram")]
)


MEMORY_ENDINGS = ("ram", "nodes", "records", "staging", "table", "free_list", "link_egress", "link_free",
                  "link_walk", "rows", "ring_issue", "ring_merge")


def memories(instances=INSTANCES):
    return [p for p in instances if p.endswith(MEMORY_ENDINGS)]


def module_name(path):
    return "napier_top" if path == "" else f"unit$napier_top.{path}"


def stat_text(instances=INSTANCES):
    out = ["3. Printing statistics.", ""]
    for path in instances:
        ram = path.endswith(MEMORY_ENDINGS)
        out += [f"=== {module_name(path)} ===", "", "        +----------Local Count, excluding submodules.",
                "        | ", "       10 cells", "       10   LUT4", "        2   CCU2C", "        5   TRELLIS_FF"]
        out += ["        1   DP16KD"] if ram else []
        out += [""]
    out += ["=== design hierarchy ===", ""]
    return "\n".join(out) + "\n"


def image_stat(blocks):
    return ("=== design hierarchy ===\n\n"
            f"        1000   LUT4\n         100   CCU2C\n         900   TRELLIS_FF\n         {blocks}   DP16KD\n")


def netlist(instances=INSTANCES):
    """Image netlist with one block RAM for every memory instance, the core kept as a module."""
    top, core = {}, {}
    for path in memories(instances):
        if path.startswith("core."):
            core[path[len("core."):] + ".mem.0.0"] = {"type": "DP16KD"}
        else:
            top[path + ".inferred.mem.0.0"] = {"type": "DP16KD"}
    return json.dumps({"modules": {"napier_top": {"cells": top},
                                   "napier_core$napier_top.core": {"cells": core}}})
