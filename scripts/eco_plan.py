#!/usr/bin/env python3
"""Derive a functional ECO from the patched RTL's netlist and the routed layout's netlist.

Every net of both netlists gets a signature: its value over random patterns at the outputs of the
registers, clock gates and macros and at the input ports, whose names both netlists share. A net of the
new netlist whose signature some layout net also has is taken from the layout. Registers and macros
whose inputs change take the rest of their new fan-in cone, which the plan lists as cells to add.
"""

import argparse
import fnmatch
import gzip
import json
import random
import subprocess
import re
import sys
from collections import defaultdict

# Patterns come in blocks of 1,024 with a one in half, a quarter, three quarters and so on of the bits, so
# that rare conditions such as a counter at zero are met too.
BLOCK = 1024
BIASES = (0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1
LEAF = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")


def norm(token):
    token = token.strip()
    if token.startswith("\\"):
        token = re.sub(r"\s+", "", token[1:])
    return token


def split_bits(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        return [norm(part) for part in expr[1:-1].split(",")]
    return [norm(expr)] if expr else []


# LIBERTY
def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        brace = re.compile(r"[{}]").search(text, index)
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
        if depth == 0:
            return index


def read_functions(paths):
    """Output pins with their functions, and input pins, by cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[match.end() - 1:group_end(text, match.end() - 1)]
            outputs = {}
            inputs = []
            position = 0
            pin_pattern = re.compile(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
            while True:
                pin = pin_pattern.search(body, position)
                if not pin:
                    break
                pin_end = group_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                position = pin_end
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin.group(2)] = function.group(1) if function and pin.group(1) == "pin" else None
                else:
                    inputs.append(pin.group(2))
            cells[match.group(1)] = (outputs, inputs)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return lambda pins: value
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    return eval(f"lambda pins: ({expression}) & {MASK}")


# NETLIST
class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = norm(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("wire", "input", "output", "assign", "module"):
                continue
            if master not in library:
                raise SystemExit(f"eco_plan: no Liberty cell {master} (instance {norm(name)})")
            name = norm(name)
            outputs = library[master][0]
            connections = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                connections[pin] = split_bits(expr)
            self.cells[name] = (master, connections)
            for pin, bits in connections.items():
                for index, net in enumerate(bits):
                    if pin in outputs:
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))
        for target, source in re.findall(r"^\s*assign\s+([^=;]+?)\s*=\s*([^;]+);", body, re.M):
            self.aliases[norm(target)] = norm(source)

    def leaf(self, name):
        return bool(LEAF.match(self.cells[name][0]))


def signatures(netlist, library, functions, seed_values):
    """Signature of every net, from the leaves' named values."""
    values = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}

    def leaf_value(key):
        if key not in seed_values:
            generator = random.Random(repr(key))
            value = 0
            for block, bias in enumerate(BIASES):
                bits = sum(1 << bit for bit in range(BLOCK) if generator.random() < bias)
                value |= bits << (block * BLOCK)
            seed_values[key] = value
        return seed_values[key]

    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = leaf_value(("port", port))
    order = []
    for name, (master, pins) in netlist.cells.items():
        outputs = library[master][0]
        if netlist.leaf(name):
            for pin in outputs:
                for index, net in enumerate(pins.get(pin, [])):
                    values[net] = leaf_value((name, pin, index))
        else:
            order.append(name)
    pending = order
    while pending:
        left = []
        for name in pending:
            master, pins = netlist.cells[name]
            outputs, inputs = library[master]
            try:
                arguments = {pin: values[resolve(netlist, pins[pin][0])] for pin in inputs if pins.get(pin)}
            except KeyError:
                left.append(name)
                continue
            for pin, function in outputs.items():
                if pins.get(pin):
                    values[pins[pin][0]] = functions[(master, pin)](arguments) if function else 0
        if len(left) == len(pending):
            raise SystemExit(f"eco_plan: {len(left)} gates lie on a loop or read an undriven net, such as {left[0]}")
        pending = left
    for target, source in netlist.aliases.items():
        values.setdefault(target, values.get(resolve(netlist, source)))
    return values


def resolve(netlist, net):
    while net in netlist.aliases and net not in netlist.driver:
        net = netlist.aliases[net]
    return net


# PROOF
# A cut point that the signatures pair is proved with an SMT solver over both cones, whose leaves are the
# registers, clock gates, macros and input ports by name.
def smt_expression(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", text)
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
            return f"(not {primary()})"
        if token == "(":
            value = alternatives()
            take()
            return value
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return pins[token]

    def products():
        terms = [primary()]
        while peek() in ("*", "^") or (peek() is not None and peek() not in ("+", ")")):
            if peek() == "^":
                take()
                terms = [f"(xor {' '.join(terms) if len(terms) == 1 else '(and ' + ' '.join(terms) + ')'} {primary()})"]
                continue
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def alternatives():
        terms = [products()]
        while peek() == "+":
            take()
            terms.append(products())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return alternatives()


def smt_cone(netlist, library, net, prefix, leaves, lines, done):
    """Defines net and its fan-in; returns its SMT name."""
    net = resolve(netlist, net)
    if net in ("1'b0", "1'h0"):
        return "false"
    if net in ("1'b1", "1'h1"):
        return "true"
    if net in netlist.ports:
        key = ("port", net)
    else:
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_plan: {net} has no driver")
        name, pin, index = driver
        if not netlist.leaf(name):
            symbol = f"{prefix}{len(done)}"
            if net in done:
                return done[net]
            done[net] = symbol
            master, pins = netlist.cells[name]
            arguments = {input_pin: smt_cone(netlist, library, pins[input_pin][0], prefix, leaves, lines, done)
                         for input_pin in library[master][1] if pins.get(input_pin)}
            lines.append(f"(define-fun {symbol} () Bool {smt_expression(library[master][0][pin], arguments)})")
            return symbol
        key = (name, pin, index)
    if key not in leaves:
        leaves[key] = f"leaf{len(leaves)}"
    return leaves[key]


def prove_equal(new, layout, library, new_net, layout_net, solver):
    leaves = {}
    lines = []
    left = smt_cone(new, library, new_net, "n", leaves, lines, {})
    right = smt_cone(layout, library, layout_net, "l", leaves, lines, {})
    text = "(set-logic QF_UF)\n" + "".join(f"(declare-fun {symbol} () Bool)\n" for symbol in leaves.values())
    text += "\n".join(lines) + f"\n(assert (not (= {left} {right})))\n(check-sat)\n"
    result = subprocess.run([solver], input=text, capture_output=True, text=True, timeout=600)
    verdict = result.stdout.strip()
    if verdict not in ("sat", "unsat"):
        raise SystemExit(f"eco_plan: the solver gave no verdict on {new_net} against {layout_net}: {result.stderr.strip()}")
    return verdict == "unsat"


def read_locations(def_path):
    locations = {}
    text = open(def_path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        locations[name.replace("\\", "")] = (int(x), int(y))
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed release")
    parser.add_argument("--def", dest="def_path", help="DEF of the routed release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that layout adds or rewires, such as scan_out*")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--solver", default="yices-smt2", help="an SMT-LIB 2 solver that reads standard input")
    parser.add_argument("--tries", type=int, default=4, help="candidates tried for each cut point")
    parser.add_argument("--out")
    parser.add_argument("--prove", nargs=2, metavar=("NEW_NET", "LAYOUT_NET"),
                        help="only prove one net of the new netlist equal to one of the layout; exit 1 if it is not")
    args = parser.parse_args()
    if not args.prove and not (args.def_path and args.out):
        parser.error("--def and --out are needed unless --prove is given")

    library = read_functions(args.liberty)
    functions = {}
    for master, (outputs, inputs) in library.items():
        for pin, text in outputs.items():
            if text:
                functions[(master, pin)] = compile_function(text)
    new = Netlist(args.new, library)
    layout = Netlist(args.layout, library)
    if args.prove:
        proved = prove_equal(new, layout, library, args.prove[0], args.prove[1], args.solver)
        print(f"eco_plan: {args.prove[0]} = {args.prove[1]}: {'proved' if proved else 'refuted'}")
        return 0 if proved else 1
    seed_values = {}
    new_values = signatures(new, library, functions, seed_values)
    layout_values = signatures(layout, library, functions, seed_values)
    locations = read_locations(args.def_path)

    by_value = defaultdict(list)
    for net, value in layout_values.items():
        if value is not None and (net in layout.driver or net in layout.ports):
            by_value[value].append(net)

    # CHANGED INPUTS
    # Scan and test inputs exist in the layout only, so a register's inputs are compared pin by pin where
    # the new netlist has the pin.
    changed = []
    for name, (master, pins) in new.cells.items():
        if not new.leaf(name):
            continue
        if name not in layout.cells:
            raise SystemExit(f"eco_plan: register or macro {name} is new; the plan handles changed cones only")
        layout_pins = layout.cells[name][1]
        outputs = library[master][0]
        for pin, bits in pins.items():
            if pin in outputs:
                continue
            for index, net in enumerate(bits):
                old_net = resolve(layout, layout_pins[pin][index])
                if new_values[resolve(new, net)] != layout_values.get(old_net):
                    changed.append((name, pin, index, resolve(new, net)))
    for port, direction in new.ports.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if direction == "output" and new_values.get(resolve(new, port)) != layout_values.get(resolve(layout, port)):
            raise SystemExit(f"eco_plan: output port {port} changes; the plan handles register inputs only")
    print(f"eco_plan: {len(changed)} register or macro inputs change")

    # CONE
    # A net is taken from the layout once a layout net of its signature is proved equal to it, trying the
    # candidates whose drivers lie nearest the cone's sinks first. Otherwise its gate joins the cone.
    sinks = [locations[name] for name, pin, index, net in changed if name in locations]
    centre = (sum(x for x, y in sinks) / len(sinks), sum(y for x, y in sinks) / len(sinks)) if sinks else (0, 0)

    def distance(net):
        driver = layout.driver.get(net)
        x, y = locations.get(driver[0], centre) if driver else centre
        return abs(x - centre[0]) + abs(y - centre[1])

    proved = {}
    rejected = []

    def layout_equal(net):
        if net not in proved:
            proved[net] = None
            for candidate in sorted(by_value.get(new_values[net], []), key=lambda n: (distance(n), n))[:args.tries]:
                if prove_equal(new, layout, library, net, candidate, args.solver):
                    proved[net] = candidate
                    break
                rejected.append((net, candidate))
        return proved[net]

    cone = []
    seen = set()
    stack = [net for name, pin, index, net in changed]
    while stack:
        net = resolve(new, stack.pop())
        if net in ("1'b0", "1'b1", "1'h0", "1'h1") or layout_equal(net):
            continue
        name = new.driver[net][0]
        if name in seen:
            continue
        if new.leaf(name):
            raise SystemExit(f"eco_plan: {net} of {name} has no equal in the layout")
        seen.add(name)
        cone.append(name)
        master, pins = new.cells[name]
        stack.extend(pins[pin][0] for pin in library[master][1] if pins.get(pin))
    print(f"eco_plan: {sum(1 for value in proved.values() if value)} cut points proved equal, "
          f"{len(rejected)} signature pairs refuted")
    for net, candidate in rejected:
        print(f"eco_plan: refuted {net} = {candidate}")

    # PLAN
    new_nets = {}

    def reference(net):
        net = resolve(new, net)
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            raise SystemExit(f"eco_plan: the cone reads a constant, which needs a tie cell")
        if proved.get(net):
            return {"layout": proved[net]}
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}net{len(new_nets)}"
        return {"new": new_nets[net]}

    cells = []
    for number, name in enumerate(sorted(cone)):
        master, pins = new.cells[name]
        connections = {pin: reference(bits[0]) for pin, bits in pins.items() if bits}
        cells.append({"name": f"{args.prefix}{number}", "synthesized": name, "master": master, "pins": connections})
    reconnect = [{"inst": name, "pin": pin, "index": index, "net": reference(net)}
                 for name, pin, index, net in changed]

    # DEAD CELLS
    # Layout gates whose every load is a reconnected pin or another dead gate go with the patch.
    reconnected = {(item["inst"], item["pin"], item["index"]) for item in reconnect}
    kept_inputs = set()
    for cell in cells:
        for reference in cell["pins"].values():
            if "layout" in reference:
                kept_inputs.add(reference["layout"])
    dead = set()
    stack = [resolve(layout, layout.cells[name][1][pin][index]) for name, pin, index in reconnected]
    while stack:
        net = stack.pop()
        driver = layout.driver.get(net)
        if net in kept_inputs or driver is None or net in layout.ports or layout.leaf(driver[0]):
            continue
        loads = [load for load in layout.loads.get(net, []) if load[0] not in dead and load not in reconnected]
        if loads or any(alias_source == net for alias_source in layout.aliases.values()):
            continue
        name = driver[0]
        if name in dead:
            continue
        dead.add(name)
        master, pins = layout.cells[name]
        stack.extend(pins[pin][0] for pin in library[master][1] if pins.get(pin))
    touched = set(new_nets.values()) | kept_inputs
    for name in dead:
        for bits in layout.cells[name][1].values():
            touched.update(bits)
    touched.update(resolve(layout, layout.cells[name][1][pin][index]) for name, pin, index in reconnected)
    print(f"eco_plan: figures: cells added {len(cells)}, cells removed {len(dead)}, nets with new or changed pins "
          f"{len(touched)}")

    plan = {"cells": cells, "reconnect": reconnect, "new_nets": sorted(new_nets.values()), "removed": sorted(dead)}
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1)

    # The router reads the plan as Tcl lists, a line each.
    def ref(reference):
        kind, name = next(iter(reference.items()))
        return f"{{{kind} {{{name}}}}}"

    with open(args.out.rsplit(".", 1)[0] + ".tcl.txt", "w") as handle:
        for cell in cells:
            pins = " ".join(f"{pin} {ref(reference)}" for pin, reference in sorted(cell["pins"].items()))
            handle.write(f"cell {cell['name']} {cell['master']} {{{pins}}}\n")
        for item in reconnect:
            handle.write(f"reconnect {{{item['inst']}}} {item['pin']} {ref(item['net'])}\n")
    masters = defaultdict(int)
    for cell in cells:
        masters[cell["master"]] += 1
    print(f"eco_plan: {len(cells)} new cells ({', '.join(f'{count} {m}' for m, count in sorted(masters.items()))}), "
          f"{len(reconnect)} inputs reconnected, {len(new_nets)} new nets")
    for cell in cells:
        print(f"eco_plan: add {cell['name']} {cell['master']} " +
              " ".join(f"{pin}={list(ref.values())[0]}" for pin, ref in sorted(cell["pins"].items())))
    for item in reconnect:
        print(f"eco_plan: reconnect {item['inst']}/{item['pin']} to {list(item['net'].values())[0]}")


if __name__ == "__main__":
    sys.exit(main())
