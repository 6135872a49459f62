"""Plans a functional ECO: the fan-in cones of a module's changed and new registers, from its new netlist."""

import argparse
import pathlib
import re
import sys


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clock_pins = []
        self.sequential = False
        self.clock_gate = False
        self.buffer = False
        self.constant = None
        self.box = False


def group_body(text, start):
    depth = 1
    end = start
    while depth and end < len(text):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
        end += 1
    return text[start:end - 1]


def box_cell(name, body):
    """A macro or partition: the direction of each pin and bus, nothing more."""
    cell = Cell(name)
    cell.box = True
    cell.directions = {}
    for group in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        direction = re.search(r"direction\s*:\s*\"?(input|output|inout)", body[group.end():])
        if direction and group.group(2) not in cell.directions:
            cell.directions[group.group(2)] = direction.group(1)
    return cell


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end())
            if not name.startswith("sg13g2_"):
                cells[name] = box_cell(name, body)
                continue
            cell = Cell(name)
            cell.sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None
            cell.clock_gate = "clock_gating_integrated_cell" in body
            functions = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                pin_body = group_body(body, pin.end())
                # The pin's own attributes, ahead of its timing and power groups
                own = re.sub(r"\w+\s*\([^)]*\)\s*\{", "\x00", pin_body).split("\x00")[0]
                direction = re.search(r"direction\s*:\s*\"?(input|output|inout|internal)", own)
                if not direction:
                    sys.exit(f"cones: error: no direction for {name}/{pin_name}")
                if direction.group(1) == "internal":
                    continue
                if direction.group(1) == "output":
                    cell.outputs.append(pin_name)
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", own)
                    if function:
                        functions[pin_name] = function.group(1).strip()
                else:
                    cell.inputs.append(pin_name)
                    if re.search(r"\bclock\s*:\s*\"?true", own):
                        cell.clock_pins.append(pin_name)
            if len(cell.outputs) == 1 and not cell.sequential and not cell.clock_gate:
                function = functions.get(cell.outputs[0], "")
                if len(cell.inputs) == 1 and function.strip("() ") == cell.inputs[0]:
                    cell.buffer = True
                if not cell.inputs and function in ("0", "1"):
                    cell.constant = int(function)
            cells[name] = cell
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def read_netlist(path, cells):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not module:
        sys.exit(f"cones: error: no module in {path}")
    ports = {}
    for direction, width, names in re.findall(r"\n\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    boxes = {}
    for master, name, body in re.findall(r"\n\s*([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if master not in cells:
            sys.exit(f"cones: error: cell {master} is in no library")
        if cells[master].box:
            boxes[net_name(name)] = (master, box_pins(body))
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    return ports, instances, boxes


def box_pins(body):
    """Each bit of a box's pins and its net, the first item of a concatenation
    being the highest bit."""
    pins = {}
    for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
        value = value.strip()
        if not value:
            continue
        if value.startswith("{"):
            items = [item.strip() for item in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1])]
            for index, item in enumerate(items):
                pins[f"{pin}[{len(items) - 1 - index}]"] = net_name(item)
        else:
            pins[pin] = net_name(value)
    return pins


def is_constant(net):
    return re.fullmatch(r"1'[bh][01]", net) is not None


def constant_value(net):
    return int(net[-1])


def readers_of_gone(path, cells, gone, new_registers, new_boxes):
    """Registers, box input bits and output ports of the old netlist whose
    cone, back to registers, ports and boxes, reaches a gone register."""
    ports, instances, boxes = read_netlist(path, cells)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in cells[master].outputs:
            if pin in pins:
                drivers[pins[pin]] = name
    reaches = {}

    def reads_gone(net):
        # Depth first, each net decided after every input of its driver
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reaches:
                continue
            owner = drivers.get(current)
            if owner is None:
                reaches[current] = False
                continue
            master, pins = instances[owner]
            cell = cells[master]
            if cell.sequential or cell.clock_gate:
                reaches[current] = base_name(owner) in gone or owner in gone
                continue
            inputs = [pins[pin] for pin in cell.inputs if pin in pins]
            if expanded:
                reaches[current] = any(reaches.get(item, False) for item in inputs)
                continue
            stack.append((current, True))
            stack.extend((item, False) for item in inputs if item not in reaches)
        return reaches[net]

    found = set()
    drive = []
    for name, (master, pins) in instances.items():
        cell = cells[master]
        base = base_name(name)
        if not (cell.sequential or cell.clock_gate) or base in gone or name in gone:
            continue
        for pin in cell.inputs:
            if pin not in pins or pin in cell.clock_pins or not reads_gone(pins[pin]):
                continue
            if cell.clock_gate and pin in ("GATE", "E", "EN"):
                drive.append(("gate", f"{name}:{pin}"))
                continue
            if cell.clock_gate or pin != "D":
                sys.exit(f"cones: error: {name}/{pin} reads a gone register, which this ECO does not handle")
            if base not in new_registers:
                sys.exit(f"cones: error: register {base} reads a gone register and is not in the new netlist")
            found.add(base)
    for name, (master, pins) in boxes.items():
        for pin, net in pins.items():
            if cells[master].directions.get(pin.split("[")[0]) == "input" and not is_constant(net) and reads_gone(net):
                drive.append(("box", f"{name}:{pin}"))
    for name, direction in ports.items():
        if direction == "output" and reads_gone(name):
            drive.append(("port", name))
    old_bases = {base_name(name) for name, (master, pins) in instances.items() if cells[master].sequential}
    return found, drive, old_bases


def base_name(register):
    return re.sub(r"\$_[A-Z0-9_]+$", "", register)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="the module's new netlist")
    parser.add_argument("--changes", type=pathlib.Path, required=True, help="list of changed and new registers")
    parser.add_argument("--liberty", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="edit plan, one Tcl list a line")
    parser.add_argument("--old-netlist", type=pathlib.Path, default=None,
                        help="the module's old netlist, where registers are gone")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    ports, instances, boxes = read_netlist(args.netlist, cells)

    # Drivers of every net
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
    for name, (master, pins) in instances.items():
        for pin in cells[master].outputs:
            if pin in pins:
                if pins[pin] in drivers:
                    sys.exit(f"cones: error: net {pins[pin]} has two drivers")
                drivers[pins[pin]] = (name, pin)

    for name, (master, pins) in boxes.items():
        for pin, net in pins.items():
            if cells[master].directions.get(pin.split("[")[0]) == "output" and not is_constant(net):
                drivers[net] = ("box", f"{name}:{pin}")

    registers = {}
    for name, (master, pins) in instances.items():
        if cells[master].sequential:
            base = base_name(name)
            if base in registers:
                sys.exit(f"cones: error: two registers are named {base}")
            registers[base] = name

    changed, new, gone, gates = [], [], [], []
    for line in args.changes.read_text().split("\n"):
        if not line.strip():
            continue
        kind, name = line.split(None, 1)
        if kind == "gone":
            gone.append(name)
            continue
        if kind == "gate":
            gates.append(name)
            continue
        if name not in registers:
            sys.exit(f"cones: error: register {name} is not in the new netlist")
        (changed if kind == "changed" else new).append(name)
    # Points of the old netlist that read a gone register were left
    # uncompared, so each is taken as changed: registers, box inputs and
    # output ports
    drive = []
    alias = {}
    if gone:
        if args.old_netlist is None:
            sys.exit("cones: error: registers are gone, and reading them needs --old-netlist")
        found, drive, old_bases = readers_of_gone(args.old_netlist, cells, set(gone), registers, boxes)
        # A one-bit vector that became a scalar keeps its old cell: x[0] for x
        for base in registers:
            if base not in old_bases and f"{base}[0]" in old_bases:
                alias[base] = f"{base}[0]"
        known = set(changed) | set(new)
        added = sorted(base for base in found if base not in known)
        changed += added
        listed = {target.split(":", 1)[0] for kind, target in drive if kind == "gate"}
        drive += [("gate", f"{name}:GATE") for name in gates if name not in listed]
        print(f"cones: {len(gone)} gone, {len(added)} more registers read them, {len(drive)} box inputs "
              "or outputs read them")
    if gates and not gone:
        drive += [("gate", f"{name}:GATE") for name in gates]
    if not changed and not new and not gone and not drive:
        sys.exit("cones: error: nothing changed")
    new_set = set(new)

    copied = {}
    order = []

    def trace(net, path):
        if is_constant(net):
            return f"const:{constant_value(net)}"
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"cones: error: net {net} has no driver ({path})")
        owner, pin = driver
        if owner == "port":
            return f"port:{net}"
        if owner == "box":
            return f"pin:{pin}"
        master, pins = instances[owner]
        cell = cells[master]
        if cell.sequential:
            base = base_name(owner)
            if base in new_set:
                return f"new:{net}"
            return f"q:{alias.get(base, base)}:{pin}"
        if cell.clock_gate:
            sys.exit(f"cones: error: clock gate {owner} drives a data cone ({path})")
        if cell.constant is not None:
            return f"const:{cell.constant}"
        if owner not in copied:
            copied[owner] = None
            inputs = {}
            for input_pin in cell.inputs:
                if input_pin not in pins:
                    sys.exit(f"cones: error: {owner}/{input_pin} is open")
                inputs[input_pin] = trace(pins[input_pin], f"{path} <- {owner}/{input_pin}")
            outputs = {output: f"new:{pins[output]}" for output in cell.outputs if output in pins}
            copied[owner] = (master, inputs, outputs)
            order.append(owner)
        return f"new:{net}"

    # Existing registers on the same net as a new register's clock or reset
    def siblings(pin, net):
        found = []
        for base, name in registers.items():
            if base in new_set:
                continue
            master, pins = instances[name]
            if pins.get(pin) == net:
                found.append(base)
        return sorted(found)

    plan = []
    for base in new:
        name = registers[base]
        master, pins = instances[name]
        cell = cells[master]
        connections = []
        for pin in cell.inputs:
            if pin not in pins:
                sys.exit(f"cones: error: new register {name} has {pin} open")
            if pin in cell.clock_pins or pin.startswith("RESET") or pin.startswith("SET"):
                like = siblings(pin, pins[pin])
                if not like:
                    sys.exit(f"cones: error: no existing register shares {pin} of new register {name}")
                connections += [pin, "like:" + ",".join(like)]
            else:
                connections += [pin, trace(pins[pin], f"{base}/{pin}")]
        for pin in cell.outputs:
            if pin in pins:
                connections += [pin, f"new:{pins[pin]}"]
        plan.append(["register", base, name, master, connections])
    for base in changed:
        name = registers[base]
        master, pins = instances[name]
        plan.append(["rewire", base, "D", trace(pins["D"], f"{base}/D")])
    for kind, target in drive:
        if kind == "gate":
            gate, pin = target.split(":", 1)
            if gate not in instances or pin not in instances[gate][1]:
                sys.exit(f"cones: error: clock gate pin {target} is not in the new netlist")
            plan.append(["rewire_cell", gate, pin, trace(instances[gate][1][pin], target)])
        elif kind == "box":
            box, pin = target.split(":", 1)
            if box not in boxes or pin not in boxes[box][1]:
                sys.exit(f"cones: error: box pin {target} is not in the new netlist")
            plan.append(["drive", box, pin, trace(boxes[box][1][pin], target)])
        else:
            plan.append(["drive_port", target, trace(target, target)])
    for name in gone:
        plan.append(["remove", name])
    cell_lines = [["cell", owner, copied[owner][0],
                   [item for pair in list(copied[owner][1].items()) + list(copied[owner][2].items())
                    for item in pair]] for owner in order]

    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(word) for word in item) + "}"
        if re.search(r"[{}\\\s]", item):
            sys.exit(f"cones: error: name {item!r} can't be written")
        return "{" + item + "}" if re.search(r"[\[\]$;\"]", item) else item

    with open(args.out, "w") as out:
        for line in cell_lines + plan:
            out.write(" ".join(tcl(word) for word in line) + "\n")
    masters = {}
    for owner in order:
        masters[copied[owner][0]] = masters.get(copied[owner][0], 0) + 1
    print(f"cones: {len(new)} new registers, {len(changed)} changed, {len(order)} cells copied")
    for master, count in sorted(masters.items()):
        print(f"cones:   {master} {count}")


if __name__ == "__main__":
    main()
