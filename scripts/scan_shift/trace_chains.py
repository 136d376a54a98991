#!/usr/bin/env python3
# Scan chain tracer

import argparse
import functools
import json
import sys

# Gate primitives that read_liberty builds cell functions from
GATES = {
    "$_BUF_": (["A"], lambda a: a),
    "$_NOT_": (["A"], lambda a: 1 - a),
    "$_AND_": (["A", "B"], lambda a, b: a & b),
    "$_NAND_": (["A", "B"], lambda a, b: 1 - (a & b)),
    "$_OR_": (["A", "B"], lambda a, b: a | b),
    "$_NOR_": (["A", "B"], lambda a, b: 1 - (a | b)),
    "$_XOR_": (["A", "B"], lambda a, b: a ^ b),
    "$_XNOR_": (["A", "B"], lambda a, b: 1 - (a ^ b)),
    "$_ANDNOT_": (["A", "B"], lambda a, b: a & (1 - b)),
    "$_ORNOT_": (["A", "B"], lambda a, b: a | (1 - b)),
    "$_MUX_": (["A", "B", "S"], lambda a, b, s: b if s else a),
}


class TraceError(Exception):
    pass


class CellModel:
    """Function of one library cell, from the module that read_liberty made."""

    def __init__(self, name, module):
        self.name = name
        self.inputs = [p for p, v in module["ports"].items() if v["direction"] == "input"]
        self.outputs = [p for p, v in module["ports"].items() if v["direction"] == "output"]
        self.ports = module["ports"]
        self.drivers = {}
        self.flops = []
        for cell in module["cells"].values():
            kind = cell["type"]
            if kind.startswith("$_DFF_"):
                self.flops.append(cell)
                self.drivers[cell["connections"]["Q"][0]] = ("flop", cell)
            elif kind in GATES:
                self.drivers[cell["connections"]["Y"][0]] = ("gate", cell)

    def value(self, bit, inputs, next_state):
        """Value of a bit for given input levels, after the next clock edge when next_state is set."""
        if bit in ("0", "1"):
            return int(bit)
        for name, level in inputs.items():
            if self.ports[name]["bits"][0] == bit:
                return level
        if bit not in self.drivers:
            raise TraceError(f"{self.name}: bit {bit} has no driver in the cell model")
        kind, cell = self.drivers[bit]
        if kind == "flop":
            if not next_state:
                raise TraceError(f"{self.name}: state read without a clock edge")
            return self.value(cell["connections"]["D"][0], inputs, False)
        pins, function = GATES[cell["type"]]
        return function(*[self.value(cell["connections"][pin][0], inputs, next_state) for pin in pins])

    @functools.cache
    def path_kind(self):
        """Return 'buffer' or 'inverter' for a one-input, one-output combinational cell, else None."""
        if self.flops or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        output = self.ports[self.outputs[0]]["bits"][0]
        levels = [self.value(output, {self.inputs[0]: a}, False) for a in (0, 1)]
        if levels == [0, 1]:
            return "buffer"
        if levels == [1, 0]:
            return "inverter"
        return None

    @functools.cache
    def scan_inversion(self):
        """Return 0 or 1 for a scan flop whose output follows SI with SE high, else None."""
        if "SI" not in self.inputs or "SE" not in self.inputs or len(self.outputs) != 1:
            return None
        if len(self.flops) == 0:
            return None
        for flop in self.flops:
            if flop["type"] != "$_DFF_P_":
                raise TraceError(f"{self.name}: {flop['type']} is not a rising-edge flop")
        output = self.ports[self.outputs[0]]["bits"][0]
        others = [p for p in self.inputs if p not in ("SI", "SE", "CLK")]
        results = set()
        for scan_level in (0, 1):
            for other_level in (0, 1):
                inputs = {"SI": scan_level, "SE": 1}
                inputs.update({p: other_level for p in others})
                results.add(self.value(output, inputs, True) ^ scan_level)
        if len(results) != 1:
            raise TraceError(f"{self.name}: output does not follow SI with SE high")
        return results.pop()


class ModuleTracer:
    """Chains of one netlist module, from its scan_in to its scan_out ports."""

    def __init__(self, name, module, models, blocks):
        self.name = name
        self.module = module
        self.models = models
        self.blocks = blocks
        self.loads = {}
        self.scan_outputs = {}
        for cell_name, cell in module["cells"].items():
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell_name, pin, index))
        for index, bit in enumerate(module["ports"]["scan_out"]["bits"]):
            self.scan_outputs.setdefault(bit, []).append(index)

    def direction(self, cell, pin):
        kind = cell["type"]
        if kind in self.blocks:
            return self.blocks[kind].module["ports"][pin]["direction"]
        if kind in self.models:
            return self.models[kind].ports[pin]["direction"]
        return cell.get("port_directions", {}).get(pin)

    def next_element(self, bit, where):
        """Follow buffers and inverters from a bit to the one scan element that it feeds."""
        found = []
        frontier = [(bit, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen or current in ("0", "1", "x", "z"):
                continue
            seen.add(current)
            for index in self.scan_outputs.get(current, []):
                found.append(("port", "scan_out", index, inversions))
            for cell_name, pin, index in self.loads.get(current, []):
                cell = self.module["cells"][cell_name]
                kind = cell["type"]
                if kind in self.blocks:
                    if pin == "scan_in":
                        found.append(("block", cell_name, index, inversions))
                    continue
                model = self.models.get(kind)
                if model is None:
                    continue
                if pin == "SI" and model.scan_inversion() is not None:
                    found.append(("flop", cell_name, 0, inversions))
                    continue
                path = model.path_kind()
                if path is not None:
                    output = cell["connections"][model.outputs[0]][0]
                    frontier.append((output, inversions + (path == "inverter")))
        if len(found) == 0:
            raise TraceError(f"{self.name}: chain ends after {where}, nothing scan-related is driven")
        if len(found) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found)
            raise TraceError(f"{self.name}: chain forks after {where} into {names}")
        return found[0]

    def trace(self, chain):
        bit = self.module["ports"]["scan_in"]["bits"][chain]
        where = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        flops = []
        segments = []
        visited = set()
        while True:
            kind, name, index, path_inversions = self.next_element(bit, where)
            inversions += path_inversions
            if kind == "port":
                if index != chain:
                    raise TraceError(f"{self.name}: scan_in[{chain}] reaches scan_out[{index}]")
                return {"length": length, "inverts": inversions % 2, "flops": flops, "segments": segments}
            if (name, index) in visited:
                raise TraceError(f"{self.name}: scan_in[{chain}] loops at {name}")
            visited.add((name, index))
            cell = self.module["cells"][name]
            if kind == "flop":
                model = self.models[cell["type"]]
                length += 1
                inversions += model.scan_inversion()
                flops.append(name)
                bit = cell["connections"][model.outputs[0]][0]
                where = name
            else:
                block = self.blocks[cell["type"]]
                inner = block.chains[index]
                length += inner["length"]
                inversions += inner["inverts"]
                flops.append(f"{name}:{index}")
                segments.append(f"{name} chain {index}")
                bit = cell["connections"]["scan_out"][index]
                where = f"{name}/scan_out[{index}]"

    def scan_elements(self):
        """Own scan flops, and every chain of each partition instance as NAME:INDEX."""
        elements = []
        for name, cell in self.module["cells"].items():
            kind = cell["type"]
            if kind in self.blocks:
                elements.extend(f"{name}:{index}" for index in range(len(self.blocks[kind].chains)))
            elif kind in self.models and self.models[kind].scan_inversion() is not None:
                elements.append(name)
        return elements

    def trace_all(self):
        width = len(self.module["ports"]["scan_in"]["bits"])
        if len(self.module["ports"]["scan_out"]["bits"]) != width:
            raise TraceError(f"{self.name}: scan_in and scan_out differ in width")
        self.chains = [self.trace(chain) for chain in range(width)]
        chained = set()
        for chain in self.chains:
            chained.update(chain["flops"])
        self.unchained = sorted(set(self.scan_elements()) - chained)
        return self.chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("top")
    parser.add_argument("include_file")
    arguments = parser.parse_args()

    with open(arguments.netlist_json) as handle:
        design = json.load(handle)["modules"]

    # Classify library cells from their Liberty functions
    models = {}
    blocks_json = {}
    for name, module in design.items():
        if name == arguments.top:
            continue
        if "scan_in" in module["ports"] and "scan_out" in module["ports"]:
            blocks_json[name] = module
        elif not module["attributes"].get("blackbox"):
            models[name] = CellModel(name, module)

    failed = False
    try:
        # Trace partitions first, then the level that holds them
        blocks = {}
        for name, module in blocks_json.items():
            tracer = ModuleTracer(name, module, models, {})
            tracer.trace_all()
            blocks[name] = tracer
        top = ModuleTracer(arguments.top, design[arguments.top], models, blocks)
        top.trace_all()
    except TraceError as error:
        print(f"TRACE ERROR {error}")
        return 1

    for tracer in list(blocks.values()) + [top]:
        own = [name for name in tracer.scan_elements() if ":" not in name]
        print(f"{tracer.name}: {len(own)} own scan flops, {len(tracer.chains)} chains")
        for index, chain in enumerate(tracer.chains):
            polarity = "inverting" if chain["inverts"] else "non-inverting"
            through = f", through {', '.join(chain['segments'])}" if chain["segments"] else ""
            print(f"  chain {index:2d}: length {chain['length']:5d}, {polarity}{through}")
        if tracer.unchained:
            failed = True
            print(f"TRACE ERROR {tracer.name}: {len(tracer.unchained)} scan elements on no chain, first {tracer.unchained[0]}")

    # Write the expected chains for the testbench
    lengths = [chain["length"] for chain in top.chains]
    inverts = [chain["inverts"] for chain in top.chains]
    with open(arguments.include_file, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
