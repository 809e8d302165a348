#!/usr/bin/env python3
# Logic patch of the counter-read ECO

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import NetlistError, Parser, tokenize  # noqa: E402

WIDTH = 16384
MASK = (1 << WIDTH) - 1

# A signature with fewer ones or zeros than this is too close to a constant to be
# matched with another net.
LEAST_BITS = WIDTH // 64

# A frozen gate gives its net to at most this many new loads.
MOST_NEW_LOADS = 4


def groups(text, kind, start=0, end=None):
    # Give (name, body) of each group of a kind, such as cell or pin, in a Liberty text.
    end = len(text) if end is None else end
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\s\"()]+)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < end:
            brace = text.find("}", index)
            opening = text.find("{", index, brace)
            if opening >= 0:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def read_liberty(paths):
    # Output pins of every cell, and the functions of those of combinational cells. Cells
    # with a state (flops, latches, clock gates, macros) get none, so that their outputs
    # count as leaves.
    cells = {}
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in groups(text, "cell"):
            stateful = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]", body)
            functions = {}
            inputs = []
            outputs[name] = set()
            for kind in ("pin", "bus"):
                for pin, pin_body in groups(body, kind):
                    inner = re.sub(r"\{[^{}]*\}", "", pin_body)
                    direction = re.search(r"direction\s*:\s*\"?(\w+)", inner)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if not direction:
                        continue
                    if direction.group(1) == "output":
                        outputs[name].add(pin)
                        if function and kind == "pin":
                            functions[pin] = function.group(1)
                    elif direction.group(1) == "input" and kind == "pin":
                        inputs.append(pin)
            if functions and not stateful:
                cells[name] = {"functions": {pin: compile_function(text) for pin, text in functions.items()},
                               "inputs": inputs}
    return cells, outputs


def compile_function(text):
    # Turn a Liberty function into a Python expression over the pins' signatures.
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if re.search(r"[^\w\s()&|^~]", expression):
        raise NetlistError(f"cannot read the Liberty function {text!r}")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    return compile(f"({expression}) & MASK", text, "eval")


class Netlist:
    def __init__(self, path, top, cells, outputs):
        print(f"logic patch: reading {path}")
        try:
            module = Parser(tokenize(Path(path).read_text())).modules()[top]
        except KeyError:
            sys.exit(f"logic patch: no module {top} in {path}")
        self.module = module
        self.cells = cells
        self.alias = {}
        for target, source in module.assigns:
            self.alias[target] = source
        self.instances = {}
        self.driver = {}
        for cell, name, connections in module.instances:
            if cell not in outputs and not any(connections.values()):
                continue
            self.instances[name] = (cell, connections)
            if cell not in outputs:
                raise NetlistError(f"no Liberty cell {cell} for {name}")
            for pin, bits in connections.items():
                if pin not in outputs[cell]:
                    continue
                for index, bit in enumerate(bits):
                    if not bit.startswith("1'b"):
                        key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                        self.driver[self.resolve(bit)] = (name, key)
        self.values = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def driver_pin(self, name):
        cell, connections = self.instances[name]
        return next(pin for pin in self.cells[cell]["functions"] if connections.get(pin))

    def is_gate(self, name):
        return self.instances[name][0] in self.cells

    def registers(self):
        return {name: connections for name, (cell, connections) in self.instances.items()
                if cell.startswith(("DFF", "SDF"))}

    def value(self, net):
        # Signature of a net: random bits at every leaf, named so that both netlists draw
        # the same bits for the same register, macro pin or port.
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or not self.is_gate(driver[0]):
                key = f"{driver[0]}/{driver[1]}" if driver else f"port {current}"
                self.values[current] = leaf_bits(key)
                stack.pop()
                continue
            name, pin = driver
            cell, connections = self.instances[name]
            inputs = {input_pin: self.resolve(connections[input_pin][0])
                      for input_pin in self.cells[cell]["inputs"] if connections.get(input_pin)}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            pins = {input_pin: self.values[net] for input_pin, net in inputs.items()}
            self.values[current] = eval(self.cells[cell]["functions"][pin], {"MASK": MASK}, {"pins": pins})
            stack.pop()
        return self.values[net]


def leaf_bits(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


def tcl_word(text):
    return "{" + text + "}"


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets")
    parser.add_argument("--front", type=Path, help="map of a synthesized patch put in front of changed registers")
    parser.add_argument("--front-netlist", type=Path, help="the synthesized patch")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    cells, outputs = read_liberty(args.liberty)
    print(f"logic patch: {len(cells)} combinational cells in the Liberty files")
    try:
        frozen = Netlist(args.frozen, args.top, cells, outputs)
        patched = Netlist(args.patched, args.top, cells, outputs)
    except NetlistError as error:
        sys.exit(f"logic patch: {error}")

    # Compare the next state of every register and every output port.
    frozen_registers = frozen.registers()
    patched_registers = patched.registers()
    removed = sorted(set(frozen_registers) - set(patched_registers))
    if removed:
        sys.exit(f"logic patch: {len(removed)} registers of the frozen netlist are gone, such as {removed[0]}")
    added = sorted(set(patched_registers) - set(frozen_registers))
    changed = sorted(name for name in patched_registers if name in frozen_registers
                     and frozen.value(frozen_registers[name]["D"][0]) != patched.value(patched_registers[name]["D"][0]))
    print(f"logic patch: {len(frozen_registers)} registers compared, {len(changed)} with a new next state, "
          f"{len(added)} new")
    for port, kind in patched.module.ports.items():
        if kind != "output" or port.startswith("scan_out"):
            continue
        for bit in patched.module.bits(port):
            if frozen.value(bit) != patched.value(bit):
                sys.exit(f"logic patch: output {bit} changes, which the patch does not cover")

    # A patch in front of changed registers takes their frozen next state as an input.
    # Map its ports onto register pins, and check that its outputs give the patched next
    # state from the frozen one.
    front = None
    front_inputs = {}
    front_outputs = {}
    if args.front:
        spec = json.loads(args.front.read_text())
        try:
            front = Netlist(args.front_netlist, spec["module"], cells, outputs)
        except NetlistError as error:
            sys.exit(f"logic patch: {error}")

        def register(base):
            found = [name for name in patched_registers if name.startswith(spec["scope"] + base + "$")]
            if len(found) != 1:
                sys.exit(f"logic patch: {len(found)} registers named {spec['scope'] + base}")
            return found[0]

        def bits(port, registers):
            if port not in front.module.ports:
                sys.exit(f"logic patch: {spec['module']} has no port {port}")
            names = [port] if port not in front.module.widths else [f"{port}[{index}]" for index in range(len(registers))]
            if len(front.module.bits(port)) != len(registers):
                sys.exit(f"logic patch: {port} has {len(front.module.bits(port))} bits for {len(registers)} registers")
            return zip(names, [register(base) for base in registers])

        for port, entry in spec["inputs"].items():
            for bit, name in bits(port, entry["registers"]):
                if entry["pin"] == "D":
                    if name not in frozen_registers:
                        sys.exit(f"logic patch: {name} has no frozen next state")
                    value = frozen.value(frozen_registers[name]["D"][0])
                else:
                    value = leaf_bits(f"{name}/{entry['pin']}")
                front.values[bit] = value
                front_inputs[bit] = ["pin", database_name(name), entry["pin"]]
        for port, entry in spec["outputs"].items():
            for bit, name in bits(port, entry["registers"]):
                if name not in changed:
                    sys.exit(f"logic patch: {name} has no new next state for {spec['module']} to give")
                if front.value(bit) != patched.value(patched_registers[name]["D"][0]):
                    sys.exit(f"logic patch: {spec['module']}'s {bit} is not the patched next state of {name}")
                front_outputs[name] = bit
        print(f"logic patch: {spec['module']} gives the patched next state of {len(front_outputs)} registers")

    # Index the frozen nets by signature, keeping the first driver that is no buffer.
    by_value = {}
    for net, (name, pin) in frozen.driver.items():
        if not frozen.is_gate(name):
            continue
        value = frozen.value(net)
        ones = bin(value).count("1")
        if ones < LEAST_BITS or ones > WIDTH - LEAST_BITS:
            continue
        cell = frozen.instances[name][0]
        if value not in by_value or (by_value[value][2].startswith(("BUF", "HB")) and not cell.startswith(("BUF", "HB"))):
            by_value[value] = (name, pin, cell)

    # Copy the cones of the new and changed registers. A net of the patched netlist is
    # taken from the frozen layout where a leaf of the same name or a gate's net of the
    # same signature stands there, and is built anew otherwise; buffers are not copied,
    # since the layout buffers the new nets itself. A frozen gate whose net would take
    # more than MOST_NEW_LOADS new loads is copied instead, so that its own paths keep
    # their timing.
    def copy_cones(excluded):
        mapping = {}
        new_gates = []
        new_by_value = {}
        reused = {}

        def net_of(source, net):
            net = source.resolve(net)
            if (id(source), net) in mapping:
                return mapping[(id(source), net)]
            driver = source.driver.get(net)
            if net in ("1'b0", "1'b1"):
                raise NetlistError(f"a copied cone needs the constant {net}")
            if source is front and net in front_inputs:
                token = front_inputs[net]
            elif driver is None:
                if source is front or net not in frozen.module.ports:
                    raise NetlistError(f"{net} has no driver in {source.module.name}")
                token = ["port", net]
            elif not source.is_gate(driver[0]):
                token = ["pin", database_name(driver[0]), driver[1]]
            else:
                value = source.value(net)
                cell, connections = source.instances[driver[0]]
                if value in by_value and by_value[value][0] not in excluded:
                    name, pin, _ = by_value[value]
                    token = ["pin", database_name(name), pin]
                    reused[name] = frozen.instances[name][0]
                elif value in new_by_value:
                    token = new_by_value[value]
                elif cell.startswith(("BUF", "HB")):
                    token = net_of(source, connections["A"][0])
                else:
                    inputs = [[pin, net_of(source, connections[pin][0])]
                              for pin in cells[cell]["inputs"] if connections.get(pin)]
                    gate = f"{args.prefix}_gate_{len(new_gates)}"
                    token = ["net", f"{args.prefix}_net_{len(new_gates)}"]
                    new_gates.append((gate, cell, [[driver[1], token]] + inputs))
                    new_by_value[value] = token
            mapping[(id(source), net)] = token
            return token

        targets = []
        for name in added + changed:
            try:
                if name in front_outputs:
                    token = net_of(front, front_outputs[name])
                else:
                    token = net_of(patched, patched_registers[name]["D"][0])
            except NetlistError as error:
                sys.exit(f"logic patch: {name}: {error}")
            targets.append((name, patched.instances[name][0], token))
        return targets, new_gates, reused

    excluded = set()
    for _ in range(20):
        targets, new_gates, reused = copy_cones(excluded)
        loads = Counter()
        for _, _, pins in new_gates:
            for pin, token in pins[1:]:
                loads[tuple(token)] += 1
        for _, _, token in targets:
            loads[tuple(token)] += 1
        crowded = {name for name in reused if loads[("pin", database_name(name), frozen.driver_pin(name))] > MOST_NEW_LOADS}
        if not crowded:
            break
        excluded |= crowded
    else:
        sys.exit("logic patch: the frozen gates to reuse do not settle")
    print(f"logic patch: {len(excluded)} frozen gates copied rather than given more than {MOST_NEW_LOADS} new loads")

    # Write the patch as data for the layout script.
    def token_text(token):
        return "{" + " ".join(tcl_word(word) for word in token) + "}"

    sources = f"{args.frozen}, {args.patched}" + (f" and {args.front_netlist}" if front else "")
    lines = [f"# Generated by flow/kithara_sme_eco1/logic_patch.py from {sources}", ""]
    lines.append("set patch_registers {")
    for name, cell, token in targets:
        kind = "new" if name in added else "changed"
        lines.append(f"  {{{kind} {tcl_word(database_name(name))} {cell} {token_text(token)}}}")
    lines.append("}")
    lines.append("set patch_gates {")
    for gate, cell, pins in new_gates:
        pin_text = " ".join(f"{{{pin} {token_text(token)}}}" for pin, token in pins)
        lines.append(f"  {{{gate} {cell} {{{pin_text}}}}}")
    lines.append("}")
    args.out.write_text("\n".join(lines) + "\n")

    report = [f"registers compared: {len(frozen_registers)}",
              f"new registers: {len(added)}",
              f"registers with a new next state: {len(changed)} ({' '.join(changed)})",
              f"registers fed by the patch in front of their frozen next state: {len(front_outputs)}",
              f"new gates, from the patched synthesis and the read patch: {len(new_gates)}",
              f"frozen gates whose outputs the copies use: {len(reused)}",
              f"frozen gates copied rather than given more than {MOST_NEW_LOADS} new loads: {len(excluded)}"]
    for name in added:
        report.append(f"new register {name}")
    for gate, cell, pins in new_gates:
        report.append(f"new gate {gate} {cell}")
    for name, cell in sorted(reused.items()):
        report.append(f"used gate {name} {cell}")
    args.report.write_text("\n".join(report) + "\n")
    for line in report[:7]:
        print(f"logic patch: {line}")


if __name__ == "__main__":
    main()
