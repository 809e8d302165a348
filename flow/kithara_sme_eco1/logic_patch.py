#!/usr/bin/env python3
# Logic patch of the counter-read ECO

import argparse
import gzip
import hashlib
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import NetlistError, Parser, tokenize  # noqa: E402

WIDTH = 16384
MASK = (1 << WIDTH) - 1

# A signature with fewer ones or zeros than this is too close to a constant to be
# matched with another net.
LEAST_BITS = WIDTH // 64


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

    def cone(self, net):
        # Gates of the fan-in cone of a net, inputs before outputs, down to the leaves.
        order = []
        seen = set()
        stack = [(self.resolve(net), False)]
        while stack:
            current, done = stack.pop()
            driver = self.driver.get(current)
            if driver is None or not self.is_gate(driver[0]):
                continue
            name = driver[0]
            if done:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((current, True))
            cell, connections = self.instances[name]
            for pin in self.cells[cell]["inputs"]:
                if connections.get(pin):
                    stack.append((self.resolve(connections[pin][0]), False))
        return order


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
    # taken from the frozen layout where a leaf of the same name or a net of the same
    # signature stands there, and is built anew otherwise; buffers are not copied.
    mapping = {}
    new_gates = []
    new_by_value = {}
    reused = {}

    def net_of(net):
        net = patched.resolve(net)
        if net in mapping:
            return mapping[net]
        driver = patched.driver.get(net)
        if net in ("1'b0", "1'b1"):
            raise NetlistError(f"a copied cone needs the constant {net}")
        if driver is None:
            if net not in frozen.module.ports:
                raise NetlistError(f"{net} has no driver in the patched netlist")
            token = ["port", net]
        elif not patched.is_gate(driver[0]):
            token = ["pin", database_name(driver[0]), driver[1]]
        else:
            value = patched.value(net)
            cell, connections = patched.instances[driver[0]]
            if value in by_value:
                name, pin, _ = by_value[value]
                token = ["pin", database_name(name), pin]
                reused[name] = frozen.instances[name][0]
            elif value in new_by_value:
                token = new_by_value[value]
            elif cell.startswith(("BUF", "HB")):
                token = net_of(connections["A"][0])
            else:
                gate = f"{args.prefix}_gate_{len(new_gates)}"
                token = ["net", f"{args.prefix}_net_{len(new_gates)}"]
                pins = [[driver[1], token]]
                for pin in cells[cell]["inputs"]:
                    if connections.get(pin):
                        pins.append([pin, net_of(connections[pin][0])])
                new_gates.append((gate, cell, pins))
                new_by_value[value] = token
        mapping[net] = token
        return token

    targets = []
    for name in added + changed:
        connections = patched_registers[name]
        for gate in patched.cone(connections["D"][0]):
            for pin, bits in patched.instances[gate][1].items():
                if pin in cells[patched.instances[gate][0]]["functions"]:
                    try:
                        net_of(bits[0])
                    except NetlistError as error:
                        sys.exit(f"logic patch: {name}: {error}")
        try:
            targets.append((name, patched.instances[name][0], net_of(connections["D"][0])))
        except NetlistError as error:
            sys.exit(f"logic patch: {name}: {error}")

    # Write the patch as data for the layout script.
    def token_text(token):
        return "{" + " ".join(tcl_word(word) for word in token) + "}"

    lines = [f"# Generated by flow/kithara_sme_eco1/logic_patch.py from {args.frozen} and {args.patched}", ""]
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
              f"gates copied from the patched netlist: {len(new_gates)}",
              f"frozen gates whose outputs the copies use: {len(reused)}"]
    for name in added:
        report.append(f"new register {name}")
    for gate, cell, pins in new_gates:
        report.append(f"new gate {gate} {cell}")
    for name, cell in sorted(reused.items()):
        report.append(f"used gate {name} {cell}")
    args.report.write_text("\n".join(report) + "\n")
    for line in report[:5]:
        print(f"logic patch: {line}")


if __name__ == "__main__":
    main()
