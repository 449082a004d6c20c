#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase


def fail(message):
    print(f"constant_registers: FAIL {message}")
    sys.exit(1)


# three-valued logic, None is unknown
def v_not(a):
    return None if a is None else 1 - a


def v_and(*values):
    if 0 in values:
        return 0
    return None if None in values else 1


def v_or(*values):
    if 1 in values:
        return 1
    return None if None in values else 0


def v_xor(a, b):
    return None if a is None or b is None else a ^ b


# a Liberty function as a Python expression over the dict p
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"v_not({primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(text)
            expression = inner
        elif token in ("0", "1"):
            expression = token
        elif token in inputs:
            expression = f"p[{token!r}]"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            expression = f"v_not({expression})"
        return expression

    def both():
        terms = [primary()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"v_and({', '.join(terms)})"

    def exclusive():
        expression = both()
        while peek() == "^":
            take()
            expression = f"v_xor({expression}, {both()})"
        return expression

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"v_or({', '.join(terms)})"

    expression = either()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda p: {expression}")


# the body of each group that opens with header, such as cell ("name")
def groups(text, header):
    for match in re.finditer(header, text):
        depth = 0
        for index in range(text.index("{", match.end()), len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                yield match, text[match.end():index + 1]
                break


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_library(path, flops, gates):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for match, body in groups(text, r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)'):
        name = match.group(1)
        outputs = {}
        inputs = []
        for pin, pin_body in groups(body, r'\bpin\s*\(\s*"?(\w+)"?\s*\)'):
            direction = attribute(pin_body, "direction")
            if direction == "output":
                outputs[pin.group(1)] = attribute(pin_body, "function")
            elif direction == "input":
                inputs.append(pin.group(1))
        flop = next(groups(body, r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)'), None)
        if flop:
            state = attribute(flop[1], "next_state")
            if state not in inputs:
                continue
            stored, inverted = flop[0].group(1), flop[0].group(2)
            flops[name] = {
                "d": state,
                "q": [pin for pin, function in outputs.items() if function == stored],
                "qn": [pin for pin, function in outputs.items() if function == inverted],
                "reset": 0 if attribute(flop[1], "clear") else 1 if attribute(flop[1], "preset") else None,
            }
            continue
        functions = {}
        for pin, function in outputs.items():
            if function is None or re.search(r"\b(latch|statetable)\s*\(", body):
                continue
            try:
                functions[pin] = compile_function(function, inputs)
            except (ValueError, IndexError):
                fail(f"unparsed function of {name}/{pin}: {function}")
        # macros, latches and clock gates give unknown outputs
        gates[name] = (inputs, functions)
    return flops, gates


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path, flops, gates):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\b", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist is needed")

    alias = {}
    registers = []
    cells = []
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.fullmatch(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)", statement)
            if not match:
                fail(f"unparsed statement: {statement[:80]}")
            alias[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.fullmatch(r"([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        cell, instance, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {pin: net_name(net) for pin, net in
                       re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins)}
        logic = cell in flops or (cell in gates and gates[cell][1])
        if logic and any("{" in net for net in connections.values()):
            fail(f"unparsed connection of {instance}: {pins.strip()[:80]}")
        if cell in flops:
            registers.append((instance, cell, connections))
        elif cell in gates:
            cells.append((cell, connections))
        else:
            fail(f"{instance} is a {cell}, which no library holds")
    return registers, cells, alias


def main():
    parser = argparse.ArgumentParser(description="List the flip-flops of a flat netlist that hold a constant.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeatable)")
    parser.add_argument("--scope", action="append", default=[],
                        help="instance name pattern whose registers must all vary (repeatable)")
    args = parser.parse_args()

    flops, gates = {}, {}
    for path in args.lib:
        read_library(path, flops, gates)
    if not flops:
        fail("no flip-flops in the libraries")
    registers, cells, alias = read_netlist(args.netlist, flops, gates)
    if not registers:
        fail(f"no flip-flops in {args.netlist}")

    def source(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    # fan-out of every net into gates and data pins
    readers = defaultdict(list)
    for index, (cell, connections) in enumerate(cells):
        for pin in gates[cell][0]:
            if pin in connections:
                readers[source(connections[pin])].append(("gate", index))
    data_nets = []
    for index, (instance, cell, connections) in enumerate(registers):
        pin = flops[cell]["d"]
        if pin not in connections:
            fail(f"{instance} has no {pin} connection")
        data_nets.append(source(connections[pin]))
        readers[data_nets[-1]].append(("flop", index))

    def settle(assumed):
        values = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
        pending = list(values)

        def set_net(net, value):
            net = source(net)
            if value is not None and values.get(net) is None:
                values[net] = value
                pending.append(net)

        for index, (cell, connections) in enumerate(cells):
            for pin, function in gates[cell][1].items():
                if pin in connections:
                    set_net(connections[pin], function({p: values.get(source(connections[p])) if p in connections
                                                        else None for p in gates[cell][0]}))
        for index in assumed:
            instance, cell, connections = registers[index]
            kind = flops[cell]
            for pin in kind["q"]:
                if pin in connections:
                    set_net(connections[pin], kind["reset"])
            for pin in kind["qn"]:
                if pin in connections:
                    set_net(connections[pin], 1 - kind["reset"])

        while pending:
            net = pending.pop()
            for kind_of_reader, index in readers.get(net, ()):
                if kind_of_reader == "gate":
                    cell, connections = cells[index]
                    inputs, functions = gates[cell]
                    state = {p: values.get(source(connections[p])) if p in connections else None for p in inputs}
                    for pin, function in functions.items():
                        if pin in connections:
                            set_net(connections[pin], function(state))
                else:
                    instance, cell, connections = registers[index]
                    kind = flops[cell]
                    if kind["reset"] is not None:
                        continue
                    value = values[net]
                    for pin in kind["q"]:
                        if pin in connections:
                            set_net(connections[pin], value)
                    for pin in kind["qn"]:
                        if pin in connections:
                            set_net(connections[pin], 1 - value)
        return values

    # Flops with a reset are first taken to hold their reset value, and a
    # flop is dropped from that set once its data pin can differ from it.
    # Flops without a reset are constant once their data pin is.
    assumed = {index for index, (_, cell, _) in enumerate(registers) if flops[cell]["reset"] is not None}
    passes = 0
    while True:
        passes += 1
        values = settle(assumed)
        refuted = {index for index in assumed
                   if values.get(data_nets[index]) != flops[registers[index][1]]["reset"]}
        if not refuted:
            break
        assumed -= refuted

    found = []
    for index, (instance, cell, connections) in enumerate(registers):
        kind = flops[cell]
        outputs = {source(connections[pin]) for pin in kind["q"] if pin in connections}
        if index in assumed:
            found.append((instance, f"holds its reset value {kind['reset']}"))
        elif kind["reset"] is None and values.get(data_nets[index]) is not None:
            found.append((instance, f"loads {values[data_nets[index]]}"))
        elif kind["reset"] is None and data_nets[index] in outputs:
            found.append((instance, "loads its own output"))

    in_scope = [name for name, _ in found if any(fnmatchcase(name, pattern) for pattern in args.scope)]
    summary = defaultdict(list)
    for name, why in found:
        base = re.sub(r"(\[\d+\])?(\$_\w+_)?$", "", name)
        summary[(base, why)].append(name)
    for (base, why), names in sorted(summary.items()):
        where = "scope" if names[0] in in_scope else "other"
        print(f"{where}  {len(names):4d}  {base}  {why}")
    print(f"constant_registers: {len(registers)} flip-flops, {len(found)} constant ({passes} passes), "
          f"{len(in_scope)} of them in {' '.join(args.scope) or 'no scope'}")
    if in_scope:
        fail(f"{len(in_scope)} constant registers in scope")
    print("constant_registers: PASS")


if __name__ == "__main__":
    main()
