#!/usr/bin/env python3
"""Copies the fan-in cones of the registers that the changed RTL adds onto the
routed netlist of release 1.0.

Both synthesized netlists are read. A register of the new netlist that has no
twin in the old one is new, and so is every gate between its inputs and the
nearest old register, port or memory. Old registers keep their names from
synthesis through layout, so the cones end on their pins by name. An output
port that the old netlist tied and the new one drives is a cone root too.

The result is a Tcl file for the ECO stage: the new cells with their
connections, and the ports that they take over.
"""

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFFHQN|SDFH|ICG|fake)")
TIE = re.compile(r"^TIE(HI|LO)")

def lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def net_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    """Instances as name -> (master, {pin: net}) and the module's ports."""
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output"):
            name = words[-1]
            width = re.match(r"\[(\d+):(\d+)\]", words[1])
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = words[0]
            else:
                ports[name] = words[0]
            continue
        if words[0] in ("wire", "assign"):
            if words[0] == "assign":
                raise SystemExit(f"{path}: unexpected assign: {statement}")
            continue
        match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not match:
            raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
        master, name, pins = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)", pins):
            bits = net_bits(net)
            if len(bits) == 1:
                connections[pin] = bits[0].lstrip("\\").strip()
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit.lstrip("\\").strip()
        instances[name] = (master, connections)
    return instances, ports


def register_base(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.0 synthesized netlist")
    parser.add_argument("--new", required=True, help="changed RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="release 1.0 netlist after layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = lef_directions(arguments.lef)
    old, old_ports = read_netlist(arguments.old)
    new, new_ports = read_netlist(arguments.new)

    def is_output(master, pin):
        pins = directions.get(master, {})
        direction = pins.get(pin, pins.get(pin.split("[")[0]))
        if direction is None:
            raise SystemExit(f"no direction for {master}/{pin}")
        return direction == "OUTPUT"

    drivers = {}
    for name, (master, connections) in new.items():
        for pin, net in connections.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)

    old_registers = {}
    for name, (master, _) in old.items():
        if master.startswith("DFFHQN"):
            old_registers[register_base(name)] = name

    # New registers. Synthesis numbers the registers that have no RTL name
    # afresh, so those are only counted, and no cone may end on one.
    def anonymous(name):
        return re.fullmatch(r"_\d+_", name) is not None

    new_registers = []
    unnamed = {"old": 0, "new": 0}
    for name, (master, _) in new.items():
        if not master.startswith("DFFHQN"):
            continue
        if anonymous(name):
            unnamed["new"] += 1
            continue
        base = register_base(name)
        if base is None or base not in old_registers:
            new_registers.append(name)
    unnamed["old"] = sum(1 for name in old_registers.values() if anonymous(name))
    if unnamed["old"] != unnamed["new"]:
        raise SystemExit(f"unnamed registers: {unnamed['old']} in release 1.0, {unnamed['new']} now")
    mapped = {register_base(name) for name, (master, _) in new.items() if master.startswith("DFFHQN")}
    lost = sorted(base for base, name in old_registers.items() if base not in mapped and not anonymous(name))
    if lost:
        raise SystemExit(f"registers of release 1.0 missing from the new netlist: {lost[:10]}")

    # output ports that release 1.0 tied, through buffers
    def tied(instances, net):
        for master, connections in instances.values():
            for pin, other in connections.items():
                if other == net and is_output(master, pin):
                    if TIE.match(master):
                        return True
                    if master.startswith("BUF"):
                        return tied(instances, connections["A"])
                    return False
        return False

    taken_ports = [port for port, direction in new_ports.items()
                   if direction == "output" and tied(old, port) and not tied(new, port)]

    # Gates of release 1.0 that survived into its layout, indexed by function
    # and input nets, so that a cone reuses a gate that already computes its
    # signal instead of copying it.
    layout, _ = read_netlist(arguments.layout)

    def function(master):
        return re.match(r"([A-Z]+[0-9]*?)(x\d|xp)", master).group(1)

    existing = {}
    for name, (master, connections) in old.items():
        if SEQUENTIAL.match(master) or TIE.match(master) or name not in layout:
            continue
        if function(layout[name][0]) != function(master):
            continue
        inputs = tuple(sorted((pin, net) for pin, net in connections.items() if not is_output(master, pin)))
        outputs = [pin for pin in connections if is_output(master, pin)]
        existing[(function(master), inputs)] = (name, outputs[0])

    def old_net(ref):
        if ref[0] == "port":
            return ref[1]
        if ref[0] == "pin":
            return old[ref[1]][1][ref[2]]
        return None

    # cones, walked back from every root to old registers, ports and memories
    cells = {}
    references = {}
    reused = set()

    def reference(net):
        if net in references:
            return references[net]
        if net in new_ports and new_ports[net] == "input":
            references[net] = ("port", net)
            return references[net]
        if net not in drivers:
            raise SystemExit(f"net {net} has no driver")
        name, pin = drivers[net]
        master, connections = new[name]
        if name not in new_registers and not SEQUENTIAL.match(master):
            inputs = {input_pin: reference(input_net) for input_pin, input_net in connections.items()
                      if not is_output(master, input_pin)}
            # synthesis buffers are bypassed, and repair buffers again
            if function(master) == "BUF":
                references[net] = inputs["A"]
                return references[net]
            key = tuple(sorted((input_pin, old_net(ref)) for input_pin, ref in inputs.items()))
            if all(net is not None for _, net in key) and (function(master), key) in existing:
                old_name, old_pin = existing[(function(master), key)]
                reused.add(old_name)
                references[net] = ("pin", old_name, old_pin)
                return references[net]
        if name in new_registers or not SEQUENTIAL.match(master):
            references[net] = ("net", net)
            if name not in cells:
                cells[name] = None
                for input_pin, input_net in connections.items():
                    if not is_output(master, input_pin) and not (name in new_registers and input_pin == "CLK"):
                        reference(input_net)
                cells[name] = master
            return references[net]
        if master.startswith("DFFHQN"):
            if anonymous(name):
                raise SystemExit(f"a cone ends on the unnamed register {name}")
            references[net] = ("pin", old_registers[register_base(name)], pin)
        else:
            references[net] = ("pin", name, pin)
        return references[net]

    for name in new_registers:
        master, connections = new[name]
        reference(connections["QN"])
    for port in taken_ports:
        reference(port)

    # clock of each new register: the gate that drives it, or the free clock
    clocks = {}
    for name in new_registers:
        net = new[name][1]["CLK"]
        if net == "clk":
            clocks[name] = "clk"
        else:
            gate, pin = drivers[net]
            if not new[gate][0].startswith("ICG"):
                raise SystemExit(f"{name}: clock from {gate}, not a gate")
            clocks[name] = gate

    def tcl_word(text):
        return "{" + text + "}"

    def tcl_reference(ref):
        return "{" + " ".join(tcl_word(word) for word in ref) + "}"

    lines = [
        "# generated by eco/cones.py from the synthesized netlists of release 1.0 and of the changed RTL",
        "set eco_cells {",
    ]
    for name, master in sorted(cells.items()):
        instance_connections = new[name][1]
        pins = []
        for pin, net in sorted(instance_connections.items()):
            if name in new_registers and pin == "CLK":
                continue
            ref = references.get(net)
            if ref is None:
                if is_output(master, pin):
                    ref = ("net", net)
                else:
                    raise SystemExit(f"{name}/{pin}: net {net} not resolved")
            pins.append(f"{pin} {tcl_reference(ref)}")
        register = "register" if name in new_registers else "logic"
        lines.append(f"  {{{tcl_word(name)} {master} {register} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_clocks {")
    for name in sorted(new_registers):
        lines.append(f"  {tcl_word(name)} {tcl_word(clocks[name])}")
    lines.append("}")
    lines.append("set eco_ports {")
    for port in sorted(taken_ports):
        lines.append(f"  {tcl_word(port)} {tcl_reference(references[port])}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    logic = sum(1 for name in cells if name not in new_registers)
    print(f"cones: {len(new_registers)} new registers, {logic} new gates, {len(reused)} gates of release 1.0 reused, "
          f"{len(taken_ports)} ports taken from tie cells")
    leaves = sorted({ref[1] + "/" + ref[2] for ref in references.values() if ref[0] == "pin"})
    print(f"cones: {len(leaves)} old pins read: {' '.join(leaves)}")


if __name__ == "__main__":
    sys.exit(main())
