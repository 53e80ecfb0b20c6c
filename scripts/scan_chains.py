#!/usr/bin/env python3
"""Trace the stitched scan chains of a gate netlist, from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys
from pathlib import Path

BUFFER_CELL = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_CELL = re.compile(r"^SDF")
PLAIN_FLOP_CELL = re.compile(r"^DFF")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|\[|\]|:|\(|\)|\{|\}|,|\.|=|;|#|\S")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def read_modules(path, modules):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = [TOKEN.findall(part) for part in body.split(";")]
        name = statements[0][0]
        module = Module(name)
        module.ports = [token for token in statements[0][1:] if token not in "(),"]
        for tokens in statements[1:]:
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire", "reg"):
                declare(module, tokens)
            elif keyword == "assign":
                split = tokens.index("=")
                module.assigns.append((tokens[1:split], tokens[split + 1:]))
            elif keyword in ("specify", "primitive", "supply0", "supply1", "tri"):
                continue
            elif len(tokens) > 2 and tokens[2] == "(":
                module.instances.append((tokens[0], tokens[1], tokens[2:]))
        modules.setdefault(name, module)


def declare(module, tokens):
    keyword = tokens[0]
    rest = tokens[1:]
    width = 1
    if rest and rest[0] in ("wire", "reg"):
        rest = rest[1:]
    if rest and rest[0] == "[":
        width = abs(int(rest[1]) - int(rest[3])) + 1
        low = min(int(rest[1]), int(rest[3]))
        rest = rest[5:]
    else:
        low = 0
    for name in (token for token in rest if token != ","):
        module.width[name] = (width, low) if width > 1 else (1, None)
        if keyword in ("input", "output", "inout"):
            module.direction[name] = keyword


def bits(module, tokens):
    """Bit names of a connection expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        result = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                result += bits(module, part)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        return result + bits(module, part)
    name = tokens[0]
    if "'" in name:
        return ["constant"] * int(name.split("'")[0])
    if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) >= 6 and tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    width, low = module.width.get(name, (1, None))
    if low is None:
        return [name]
    return [f"{name}[{index}]" for index in range(low + width - 1, low - 1, -1)]


def connections(tokens):
    """Pin name to expression tokens, from the tokens after an instance name."""
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
            pin = tokens[index + 1]
            depth = 0
            start = index + 3
            cursor = index + 2
            while True:
                depth += tokens[cursor] == "("
                depth -= tokens[cursor] == ")"
                if depth == 0:
                    break
                cursor += 1
            pins[pin] = tokens[start:cursor]
            index = cursor
        index += 1
    return pins


def port_bits(module, port):
    width, low = module.width.get(port, (1, None))
    if low is None:
        return [port]
    return [f"{port}[{index}]" for index in range(low + width - 1, low - 1, -1)]


def trace(name, modules, cells, traced):
    """Chains of one module: {k: (length, inverted, [elements])}, memoised in traced."""
    if name in traced:
        return traced[name]
    module = modules[name]
    drivers = {}
    scan_inputs = []
    plain_flops = []

    for cell, instance, tokens in module.instances:
        pins = connections(tokens)
        if cell in modules and "scan_in" in modules[cell].direction:
            chains = trace(cell, modules, cells, traced)
            child = modules[cell]
            outputs = dict(zip(port_bits(child, "scan_out"), bits(module, pins.get("scan_out", []))))
            inputs = dict(zip(port_bits(child, "scan_in"), bits(module, pins.get("scan_in", []))))
            for chain, (length, inverted, _) in chains.items():
                element = (instance, chain, length, inverted)
                if f"scan_out[{chain}]" not in outputs or f"scan_in[{chain}]" not in inputs:
                    raise TraceError(f"{instance}: chain {chain} is not connected")
                drivers[outputs[f"scan_out[{chain}]"]] = ("element", element)
                scan_inputs.append((element, inputs[f"scan_in[{chain}]"]))
            continue
        if cell in modules:
            child = modules[cell]
            for pin, expression in pins.items():
                if child.direction.get(pin) == "output":
                    for bit in bits(module, expression):
                        drivers[bit] = ("cell", cell, instance, pin, None)
            continue
        if cell not in cells:
            raise TraceError(f"no model of cell {cell} ({instance})")
        if PLAIN_FLOP_CELL.match(cell):
            plain_flops.append(instance)
        if SCAN_CELL.match(cell):
            element = (instance, None, 1, "QN" in cells[cell])
            scan_inputs.append((element, (bits(module, pins.get("SI", [])) or ["open"])[0]))
        for pin in cells[cell]:
            for bit in bits(module, pins.get(pin, [])):
                if SCAN_CELL.match(cell):
                    drivers[bit] = ("element", element)
                else:
                    drivers[bit] = ("cell", cell, instance, pin, bits(module, pins.get("A", [])))

    for left, right in module.assigns:
        for target, source in zip(bits(module, left), bits(module, right)):
            drivers[target] = ("assign", source)

    if plain_flops:
        raise TraceError(f"{name}: {len(plain_flops)} flops without scan, such as {plain_flops[0]}")

    def source_of(net):
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"{name}: loop at net {net}")
            seen.add(net)
            if module.direction.get(net.split("[")[0]) == "input":
                return ("port", net), inverted
            driver = drivers.get(net)
            if driver is None:
                return ("undriven", net), inverted
            if driver[0] == "element":
                return driver, inverted
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, instance, pin, inputs = driver
            if (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and inputs:
                inverted ^= bool(INVERTER_CELL.match(cell))
                net = inputs[0]
                continue
            return ("cell", f"{instance} ({cell}) pin {pin}"), inverted

    following = {}
    for element, net in scan_inputs:
        source, inverted = source_of(net)
        following.setdefault(source, []).append((element, inverted))
    endings = {}
    for bit in port_bits(module, "scan_out"):
        source, inverted = source_of(bit)
        endings[source] = (bit, inverted)

    chains = {}
    chained = set()
    for bit in port_bits(module, "scan_in"):
        index = int(bit[bit.index("[") + 1:-1])
        source = ("port", bit)
        length = 0
        inverted = False
        elements = []
        while True:
            nexts = following.get(source, [])
            if source in endings and not nexts:
                end_bit, edge_inverted = endings[source]
                inverted ^= edge_inverted
                if end_bit != f"scan_out[{index}]":
                    raise TraceError(f"{name}: chain from {bit} ends at {end_bit}")
                break
            if len(nexts) != 1:
                where = elements[-1][0] if elements else bit
                if not nexts:
                    raise TraceError(f"{name}: chain {index} is cut after {where} ({length} flops)")
                raise TraceError(f"{name}: chain {index} forks after {where}")
            element, edge_inverted = nexts[0]
            inverted ^= edge_inverted ^ element[3]
            length += element[2]
            elements.append(element)
            source = ("element", element)
            if len(elements) > 10 ** 6:
                raise TraceError(f"{name}: chain {index} does not end")
        chains[index] = (length, inverted, elements)
        chained.update(elements)

    loose = [element for element, _ in scan_inputs if element not in chained]
    if loose:
        raise TraceError(f"{name}: {len(loose)} scan elements are on no chain, such as {loose[0][0]}")
    traced[name] = chains
    return chains


def read_cells(paths):
    """Output pins of each cell model."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            outputs = re.findall(r"\boutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?);", body)
            cells[name] = [pin.strip() for group in outputs for pin in group.split(",")]
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("--out", required=True, help="hex file of {inverted, length} a chain")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        read_modules(path, modules)
    cells = read_cells(arguments.cells)
    for name in modules:
        cells.pop(name, None)
    if arguments.top not in modules:
        sys.exit(f"scan_chains: no module {arguments.top} in the netlists")

    try:
        chains = trace(arguments.top, modules, cells, {})
    except TraceError as error:
        sys.exit(f"scan_chains: {error}")

    with open(arguments.out, "w") as out:
        for index in sorted(chains):
            length, inverted, elements = chains[index]
            out.write(f"{int(inverted) << 31 | length:08x}\n")
            blocks = sum(1 for element in elements if element[1] is not None)
            via = f", through {blocks} block chains" if blocks else ""
            print(f"chain {index}: {length} flops{via}, {'inverting' if inverted else 'not inverting'}")


if __name__ == "__main__":
    main()
