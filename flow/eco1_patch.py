"""Functional patch of ECO 1: the changed registers' input cones.

Reads the netlist synthesized from the 1.0 RTL, the one synthesized from the
patched RTL, and the routed 1.0 netlist.  Register, port and macro names match
between the netlists, gate and net names do not.  Every net is given a
structural key from its driver's function and the keys of its inputs, so a
gate of the new netlist whose key exists in the old one is taken from the
routed database and only the rest is added.  A register of the patched module
whose input key changed gets the new cone.

Writes a Tcl file of lists that the ECO stage reads: the new cells, their pin
connections, the register inputs to move, and a summary.
"""
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_end = pin_start
                while depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        depth += 1
                    elif body[pin_end] == "}":
                        depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (
                    direction.group(1) if direction else "internal",
                    re.sub(r"\s+", "", function.group(1)) if function else None,
                )
            cells[name] = pins
    return cells


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[().,;{}\[\]:=]")
    for token in pattern.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, liberty):
        self.cells = {}
        self.ports = set()
        self.driver = {}
        stream = list(tokens(open(path).read()))
        position = stream.index(";") + 1
        while position < len(stream):
            token = stream[position]
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                end = stream.index(";", position)
                declaration = stream[position + 1:end]
                if token != "wire":
                    self.declare_ports(declaration)
                position = end + 1
                continue
            master, name = token, stream[position + 1]
            end = stream.index(";", position)
            body = stream[position + 3:end - 1]
            self.cells[name] = (master, self.connections(body))
            position = end + 1
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(liberty, master, pin) == "output" and net is not None:
                    if net in self.driver:
                        sys.exit(f"eco1_patch: {net} has two drivers")
                    self.driver[net] = (name, pin)

    def declare_ports(self, declaration):
        width = None
        index = 0
        while index < len(declaration):
            token = declaration[index]
            if token == "[":
                high, low = int(declaration[index + 1]), int(declaration[index + 3])
                width = (high, low)
                index += 5
                continue
            if token != ",":
                if width:
                    step = -1 if width[0] > width[1] else 1
                    for bit in range(width[0], width[1] + step, step):
                        self.ports.add(f"{token}[{bit}]")
                else:
                    self.ports.add(token)
            index += 1

    @staticmethod
    def connections(body):
        pins = {}
        index = 0
        while index < len(body):
            if body[index] != ".":
                index += 1
                continue
            pin = body[index + 1]
            close = index + 3
            depth = 1
            while depth:
                if body[close] == "(":
                    depth += 1
                elif body[close] == ")":
                    depth -= 1
                close += 1
            expression = [item for item in body[index + 3:close - 1] if item not in (",",)]
            if expression and expression[0] == "{":
                bits = expression[1:-1]
                for offset, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = net
            else:
                pins[pin] = expression[0] if expression else None
            index = close
        return pins

    @staticmethod
    def direction(liberty, master, pin):
        if master in liberty:
            base = re.sub(r"\[\d+\]$", "", pin)
            return liberty[master].get(pin, liberty[master].get(base, ("unknown", None)))[0]
        if master.startswith("fakeram"):
            return "output" if pin.startswith("rd_out") else "input"
        sys.exit(f"eco1_patch: no Liberty for {master}")


class Keys:
    """Structural keys of nets, interned to integers."""

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.table = {}
        self.memo = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current is None or re.match(r"\d+'b", current):
                self.memo[current] = ("const", current)
                stack.pop()
                continue
            if current in self.netlist.ports and current not in self.netlist.driver:
                self.memo[current] = ("port", current)
                stack.pop()
                continue
            if current not in self.netlist.driver:
                sys.exit(f"eco1_patch: net {current} has no driver")
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            if SEQUENTIAL.match(master):
                self.memo[current] = ("seq", cell, pin)
                stack.pop()
                continue
            if TIE.match(master):
                self.memo[current] = ("const", master[:5])
                stack.pop()
                continue
            inputs = sorted((name, value) for name, value in pins.items()
                            if self.liberty[master][name][0] == "input")
            pending = [value for _, value in inputs if value not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = self.liberty[master][pin][1]
            self.memo[current] = ("comb", function, tuple((name, self.intern(self.memo[value])) for name, value in inputs))
            stack.pop()
        return self.memo[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist synthesized from the 1.0 RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--routed", required=True, help="routed 1.0 netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--module", required=True, help="instance prefix of the patched module, such as u_apb.")
    parser.add_argument("--registers", required=True,
                        help="pattern of the registers whose next state the patch changes; other registers of the "
                             "module whose cones differ only in structure are reported and left as they are")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    old = Netlist(args.old, liberty)
    new = Netlist(args.new, liberty)
    routed = Netlist(args.routed, liberty)
    old_keys = Keys(old, liberty)
    new_keys = Keys(new, liberty)
    new_keys.table = old_keys.table

    old_registers = {name for name, (master, _) in old.cells.items() if SEQUENTIAL.match(master)}
    new_registers = {name for name, (master, _) in new.cells.items() if SEQUENTIAL.match(master)}
    if old_registers != new_registers:
        added = sorted(new_registers - old_registers)
        removed = sorted(old_registers - new_registers)
        sys.exit(f"eco1_patch: registers differ, added {added[:10]}, removed {removed[:10]}")

    # old nets by key, with a driver that the routed database still has
    by_key = {}
    for net in old.driver:
        key = old_keys.key(net)
        cell, pin = old.driver[net]
        if key[0] == "comb" and cell in routed.cells and pin in routed.cells[cell][1]:
            by_key.setdefault(key, (cell, pin))

    # registers of the patched module whose input changed
    changed = []
    for name in sorted(new_registers):
        if not name.startswith(args.module):
            continue
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if Netlist.direction(liberty, master, pin) != "input" or pin in ("CLK", "clk"):
                continue
            old_net = old.cells[name][1].get(pin)
            if new_keys.key(net) != old_keys.key(old_net):
                if re.match(args.registers, name[len(args.module):]):
                    changed.append((name, pin, net))
                else:
                    print(f"eco1_patch: left {name}/{pin}, whose cone differs in structure only")

    # cone copy: a net is taken from the database where its key is known there
    new_cells = {}
    new_nets = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        key = new_keys.key(net)
        if key[0] == "port":
            result = ("port", key[1])
        elif key[0] == "seq":
            if key[1] not in routed.cells:
                sys.exit(f"eco1_patch: register {key[1]} is not in the routed netlist")
            result = ("pin", key[1], key[2])
        elif key[0] == "comb" and key in by_key:
            result = ("pin",) + by_key[key]
        elif key[0] == "const":
            sys.exit(f"eco1_patch: the cone of {net} needs a constant, which the stage does not place")
        else:
            cell, pin = new.driver[net]
            if cell not in new_cells:
                master, pins = new.cells[cell]
                new_cells[cell] = (f"{args.prefix}cell_{len(new_cells)}", master, {})
            new_nets.setdefault(net, f"{args.prefix}net_{len(new_nets)}")
            result = ("net", new_nets[net])
            references[net] = result
            master, pins = new.cells[cell]
            for input_pin, input_net in sorted(pins.items()):
                if liberty[master][input_pin][0] == "input":
                    new_cells[cell][2][input_pin] = reference(input_net)
            new_cells[cell][2][pin] = result
        references[net] = result
        return result

    sys.setrecursionlimit(100000)
    moves = [(name, pin, reference(net)) for name, pin, net in changed]

    def tcl(item):
        return "{" + " ".join("{" + str(part) + "}" for part in item) + "}"

    with open(args.out, "w") as handle:
        handle.write("# generated by flow/eco1_patch.py from the 1.0 and patched netlists; do not edit\n")
        handle.write("set eco_registers {\n")
        for name, pin, target in moves:
            handle.write(f"  {{{{{name}}} {{{pin}}} {tcl(target)}}}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for source, (name, master, pins) in sorted(new_cells.items(), key=lambda item: int(item[1][0].split("_")[-1])):
            connections = " ".join(f"{{{{{pin}}} {tcl(target)}}}" for pin, target in sorted(pins.items()))
            handle.write(f"  {{{{{name}}} {{{master}}} {{{connections}}}}}\n")
        handle.write("}\n")
        handle.write(f"set eco_nets {{{' '.join(sorted(new_nets.values(), key=lambda n: int(n.split('_')[-1])))}}}\n")

    reused = sum(1 for target in references.values() if target[0] == "pin")
    print(f"eco1_patch: {len(changed)} register inputs changed, {len(new_cells)} cells and {len(new_nets)} nets to add, "
          f"{reused} cone inputs taken from the routed database")
    for name, pin, _ in changed:
        print(f"eco1_patch: changed {name}/{pin}")


if __name__ == "__main__":
    main()
