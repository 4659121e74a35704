# ==============================================================================
# eco_netlist.py - netlist change of an ECO from two syntheses
# ==============================================================================
"""Netlist change of an ECO, in two steps.

usage: eco_netlist.py compare OLD_SYNTH NEW_SYNTH LIBERTY_LIST SOLVER WORK_DIR OUT_LIST
       eco_netlist.py change NEW_SYNTH LAYOUT_NETLIST LIBERTY_LIST CHANGED_LIST OUT_TCL

compare lists the registers, clock gate enables, output ports and macro
inputs whose next value differs between the two syntheses, and proves the
rest equal. change writes the layout's netlist change for those endpoints.
"""

import gzip
import random
import re
import subprocess
import sys

WIDTH = 1024
ROUNDS = 8
MASK = (1 << WIDTH) - 1


# ---- Liberty ---------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"out": {}, "in": [], "seq": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["seq"] = True
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    if match.group(1) == "input" and pin not in cell["in"]:
                        cell["in"].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["out"][pin] = match.group(1)
    return cells


def compile_function(expression):
    tokens = re.findall(r"\w+|[!*+^()']", expression)
    python = []
    for token in tokens:
        if token == "!":
            python.append("~")
        elif token == "*":
            python.append("&")
        elif token == "+":
            python.append("|")
        elif token in "^()":
            python.append(token)
        elif token == "'":
            python[-1] = "(~" + python[-1] + ")"
        elif token in ("0", "1"):
            python.append("0" if token == "0" else "M")
        else:
            python.append("v['%s']" % token)
    return eval("lambda v, M: (" + " ".join(python) + ") & M")


# ---- Netlist -----------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {"input": [], "output": []}
    for kind, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]*);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                ports[kind] += ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports[kind].append(name)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections["%s[%d]" % (pin, index)] = bit
            else:
                connections[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, connections)
    return ports, instances


def base_name(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            outputs = cells[cell]["out"] if cell in cells else {}
            for pin, net in pins.items():
                if pin in outputs or (cell in cells and cells[cell]["seq"] and pin in ("QN", "Q", "GCLK")) \
                        or (cell not in cells and pin.split("[")[0].endswith("_out")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        cell = self.instances[name][0]
        if cell not in self.cells:
            return "macro"
        if self.cells[cell]["seq"]:
            return "gate" if cell.startswith("ICG") else "register"
        return "logic"

    def registers(self):
        return {base_name(name): name for name in self.instances if self.kind(name) == "register"}

    # Values of one round: leaves by name, logic computed on demand.
    def evaluate(self, net, values, leaf):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                values[current] = MASK
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or self.kind(source[0]) != "logic":
                values[current] = leaf(current, source)
                stack.pop()
                continue
            name, pin = source
            cell, pins = self.instances[name]
            missing = [pins[p] for p in self.cells[cell]["in"] if p in pins and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values[pins[p]] for p in self.cells[cell]["in"] if p in pins}
            values[current] = self.cells[cell]["fn"][pin](inputs, MASK)
            stack.pop()
        return values[net]

    # The gates on a register's clock path, from the register up.
    def clock_gates(self, register):
        gates = []
        net = self.instances[register][1].get("CLK")
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if self.kind(name) == "gate":
                gates.append(name)
                net = pins.get("CLK")
            elif self.kind(name) == "logic" and len(self.cells[cell]["in"]) == 1:
                net = pins[self.cells[cell]["in"][0]]
            else:
                break
        return gates, net

    # The combinational cells between a net and the leaves.
    def cone(self, net, stop=lambda net: False):
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or stop(current):
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or self.kind(source[0]) != "logic":
                continue
            name = source[0]
            if name not in found:
                found.append(name)
            cell, pins = self.instances[name]
            stack.extend(pins[p] for p in self.cells[cell]["in"] if p in pins)
        return found


def leaf_value(seed):
    def leaf(net, source):
        if source is None:
            key = "port:" + net
        else:
            name, pin = source
            key = base_name(name) + ":" + pin
        if key == "port:scan_en":
            return 0
        return random.Random(key + seed).getrandbits(WIDTH)
    return leaf


def next_state(netlist, register, values, leaf):
    cell, pins = netlist.instances[register]
    data = netlist.evaluate(pins["D"], values, leaf)
    enable = MASK
    gates, root = netlist.clock_gates(register)
    for gate in gates:
        gate_pins = netlist.instances[gate][1]
        enable &= netlist.evaluate(gate_pins["ENA"], values, leaf) | netlist.evaluate(gate_pins["SE"], values, leaf)
    state = MASK ^ leaf(pins["QN"], (register, "QN"))
    return ((enable & data) | (~enable & state)) & MASK, root


def all_endpoints(old, new):
    """Registers, output ports and macro inputs of both netlists."""
    old_registers = old.registers()
    new_registers = new.registers()
    endpoints = []
    for base in sorted(set(old_registers) & set(new_registers)):
        endpoints.append(("register", base))
    for name in sorted(new.instances):
        if new.kind(name) == "gate" and "clockgate$" not in name and name in old.instances:
            endpoints.append(("gate", name))
    for port in new.ports["output"]:
        endpoints.append(("port", port))
    for name in sorted(new.instances):
        if new.kind(name) == "macro" and name in old.instances:
            for pin, net in sorted(new.instances[name][1].items()):
                if (name, pin) in [tuple(load) for load in new.loads.get(net, [])]:
                    endpoints.append(("macro", name + "/" + pin))
    return endpoints


def compare(old, new, endpoints):
    """Endpoints whose next value differs in random rounds."""
    old_registers = old.registers()
    new_registers = new.registers()
    changed = {}
    for round_number in range(ROUNDS):
        seed = ":%d" % round_number
        leaf = leaf_value(seed)
        old_values, new_values = {}, {}
        for kind, name in endpoints:
            if kind == "register":
                old_next, old_root = next_state(old, old_registers[name], old_values, leaf)
                new_next, new_root = next_state(new, new_registers[name], new_values, leaf)
                differ = old_next != new_next or old_root != new_root
            elif kind == "port":
                differ = old.evaluate(name, old_values, leaf) != new.evaluate(name, new_values, leaf)
            elif kind == "gate":
                differ = old.evaluate(old.instances[name][1]["ENA"], old_values, leaf) != \
                         new.evaluate(new.instances[name][1]["ENA"], new_values, leaf)
            else:
                instance, pin = name.split("/")
                differ = old.evaluate(old.instances[instance][1][pin], old_values, leaf) != \
                         new.evaluate(new.instances[instance][1][pin], new_values, leaf)
            if differ:
                changed[(kind, name)] = True
    return [endpoint for endpoint in endpoints if endpoint in changed]


# ---- Proof of the unchanged endpoints -------------------------------------------
# Both netlists are written as one set of clauses over shared leaves, with a
# miter on each endpoint; the solver either finds an input that tells some
# endpoints apart, which are then known changed, or proves the rest equal.

class Clauses:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.variables = {}

    def variable(self, key):
        if key not in self.variables:
            self.count += 1
            self.variables[key] = self.count
        return self.variables[key]

    def fresh(self):
        self.count += 1
        return self.count

    def add(self, *literals):
        self.clauses.append(literals)

    def define(self, output, inputs, function):
        # One clause for each row of the truth table
        for row in range(1 << len(inputs)):
            values = {pin: MASK if row >> index & 1 else 0 for index, (pin, _) in enumerate(inputs)}
            result = function(values, MASK) & 1
            clause = [-variable if row >> index & 1 else variable for index, (_, variable) in enumerate(inputs)]
            clause.append(output if result else -output)
            self.add(*clause)

    def xor(self, a, b):
        out = self.fresh()
        self.add(-out, a, b)
        self.add(-out, -a, -b)
        self.add(out, -a, b)
        self.add(out, a, -b)
        return out

    def mux(self, select, high, low):
        out = self.fresh()
        self.add(-select, -high, out)
        self.add(-select, high, -out)
        self.add(select, -low, out)
        self.add(select, low, -out)
        return out

    def both(self, a, b):
        out = self.fresh()
        self.add(-out, a)
        self.add(-out, b)
        self.add(out, -a, -b)
        return out

    def either(self, a, b):
        out = self.fresh()
        self.add(out, -a)
        self.add(out, -b)
        self.add(-out, a, b)
        return out


def encode(netlist, tag, net, clauses, done):
    """The clause variable of a net, with its cone's clauses added."""
    stack = [net]
    while stack:
        current = stack[-1]
        key = (tag, current)
        if key in done:
            stack.pop()
            continue
        source = netlist.driver.get(current)
        if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
            variable = clauses.variable(current)
            clauses.add(variable if current.endswith("1") else -variable)
        elif source is None or netlist.kind(source[0]) != "logic":
            leaf = "port:" + current if source is None else base_name(source[0]) + ":" + source[1]
            variable = clauses.variable(leaf)
            if leaf == "port:scan_en":
                clauses.add(-variable)
        else:
            name, pin = source
            cell, pins = netlist.instances[name]
            inputs = [p for p in netlist.cells[cell]["in"] if p in pins]
            missing = [pins[p] for p in inputs if (tag, pins[p]) not in done]
            if missing:
                stack.extend(missing)
                continue
            variable = clauses.variable(key)
            clauses.define(variable, [(p, done[(tag, pins[p])]) for p in inputs], netlist.cells[cell]["fn"][pin])
        done[key] = variable
        stack.pop()
    return done[(tag, net)]


def encode_endpoint(netlist, tag, kind, name, clauses, done):
    if kind == "port":
        return encode(netlist, tag, name, clauses, done), None
    if kind == "macro":
        instance, pin = name.split("/")
        return encode(netlist, tag, netlist.instances[instance][1][pin], clauses, done), None
    if kind == "gate":
        return encode(netlist, tag, netlist.instances[name][1]["ENA"], clauses, done), None
    if kind == "data":
        register = netlist.register_names[name]
        return encode(netlist, tag, netlist.instances[register][1]["D"], clauses, done), None
    register = netlist.registers()[name] if not hasattr(netlist, "register_names") else netlist.register_names[name]
    pins = netlist.instances[register][1]
    data = encode(netlist, tag, pins["D"], clauses, done)
    gates, root = netlist.clock_gates(register)
    enable = None
    for gate in gates:
        gate_pins = netlist.instances[gate][1]
        term = clauses.either(encode(netlist, tag, gate_pins["ENA"], clauses, done),
                              encode(netlist, tag, gate_pins["SE"], clauses, done))
        enable = term if enable is None else clauses.both(enable, term)
    state = -clauses.variable(base_name(register) + ":QN")
    if enable is None:
        return data, root
    return clauses.mux(enable, data, state), root


def prove(old, new, endpoints, solver, work, group_size=256):
    old.register_names = old.registers()
    new.register_names = new.registers()
    changed = []
    for start in range(0, len(endpoints), group_size):
        clauses = Clauses()
        done = {}
        miters = {}
        for kind, name in endpoints[start:start + group_size]:
            old_value, old_root = encode_endpoint(old, "old", kind, name, clauses, done)
            new_value, new_root = encode_endpoint(new, "new", kind, name, clauses, done)
            if old_root != new_root:
                changed.append((kind, name))
                continue
            miters[(kind, name)] = clauses.xor(old_value, new_value)
        while miters:
            path = work + "/miter.cnf"
            with open(path, "w") as out:
                out.write("p cnf %d %d\n" % (clauses.count, len(clauses.clauses) + 1))
                for clause in clauses.clauses:
                    out.write(" ".join(map(str, clause)) + " 0\n")
                out.write(" ".join(str(variable) for variable in miters.values()) + " 0\n")
            result = subprocess.run(solver.split() + [path, work + "/miter.proof"], capture_output=True, text=True)
            if result.returncode == 20:
                break
            if result.returncode != 10:
                sys.exit("solver failed (exit %d): %s" % (result.returncode, result.stderr[-500:]))
            model = set()
            for line in result.stdout.splitlines():
                if line.startswith("v "):
                    model.update(int(literal) for literal in line.split()[1:] if int(literal) > 0)
            found = [endpoint for endpoint, variable in miters.items() if variable in model]
            if not found:
                sys.exit("solver model sets no miter")
            for endpoint in found:
                changed.append(endpoint)
                del miters[endpoint]
    return changed


# ---- Layout change -------------------------------------------------------------
# The new synthesis's cone of each changed endpoint is copied into the layout,
# from the endpoint back to registers, macros and ports, which keep their
# names. A layout register takes the new cone at its data pin. Where the new
# synthesis has dropped an inferred clock gate of the layout, the gate gives
# way to a clock buffer at its place, so that its registers keep their clock
# net. Cells of the old cones that drive nothing afterwards are removed.

PREFIX = "eco1_"
CLOCK_BUFFER = "BUFx4_ASAP7_75t_R"
TAP_BUFFER = "BUFx2_ASAP7_75t_R"


def layout_change(new, layout, changed):
    layout_registers = layout.registers()
    added = {}
    nets = set()
    connections = []
    disconnections = []
    swaps = []

    def layout_net(net):
        """The layout net of a leaf of the new netlist, or a new net."""
        source = new.driver.get(net)
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            sys.exit("constant leaf %s: not handled" % net)
        if source is None:
            return net
        name, pin = source
        if new.kind(name) == "logic":
            nets.add(PREFIX + net)
            return PREFIX + net
        target = layout_registers.get(base_name(name)) if new.kind(name) == "register" else name
        if target is None or target not in layout.instances:
            sys.exit("leaf %s of the new netlist has no layout instance" % name)
        return layout.instances[target][1][pin]

    def copy_cone(net):
        for name in new.cone(net):
            if name in added:
                continue
            cell, pins = new.instances[name]
            added[name] = cell
            for pin, pin_net in sorted(pins.items()):
                connections.append((layout_net(pin_net), PREFIX + name, pin))
        return layout_net(net)

    data_changed = {name for kind, name in changed if kind == "data"}
    for kind, name in changed:
        if kind == "register" and name not in data_changed:
            continue
        if kind == "register":
            register = layout_registers[name]
            new_register = new.registers()[name]
            disconnections.append((register, "D"))
            connections.append((copy_cone(new.instances[new_register][1]["D"]), register, "D"))
            layout_gates, _ = layout.clock_gates(register)
            new_gates, _ = new.clock_gates(new_register)
            inferred = [gate for gate in layout_gates if "clockgate$" in gate]
            if len(layout_gates) > len(new_gates) and inferred and inferred[0] not in swaps:
                swaps.append(inferred[0])
        elif kind == "data":
            continue
        elif kind == "gate":
            # The clock tree's copies of the gate take the same enable
            copies = [copy for copy in sorted(layout.instances)
                      if re.match(r"clone_\d+_%s$" % re.escape(re.sub(r"[.\[\]]", "_", name)), copy)]
            enable = copy_cone(new.instances[name][1]["ENA"])
            for gate in [name] + copies:
                disconnections.append((gate, "ENA"))
                connections.append((enable, gate, "ENA"))
        else:
            sys.exit("changed %s %s: not handled" % (kind, name))

    # A released net that reaches an output port gives its new loads a
    # buffer of their own, so that the port's timing stays as released.
    def reaches_port(net, depth=4):
        if net in layout.ports["output"]:
            return True
        if depth == 0:
            return False
        for name, pin in layout.loads.get(net, []):
            cell, pins = layout.instances[name]
            if layout.kind(name) == "logic" and len(layout.cells[cell]["in"]) == 1:
                if any(reaches_port(pins[output], depth - 1) for output in layout.cells[cell]["out"] if output in pins):
                    return True
        return False

    taps = {}
    for index, (net, instance, pin) in enumerate(connections):
        if net.startswith(PREFIX) or not instance.startswith(PREFIX) or not reaches_port(net):
            continue
        if net not in taps:
            taps[net] = "tap_%d" % len(taps)
            nets.add(PREFIX + taps[net] + "_out")
        connections[index] = (PREFIX + taps[net] + "_out", instance, pin)
    for net, tap in taps.items():
        added[tap] = TAP_BUFFER
        connections.append((net, PREFIX + tap, "A"))
        connections.append((PREFIX + tap + "_out", PREFIX + tap, "Y"))

    # Clock gates that the new synthesis dropped
    for gate in swaps:
        sinks = [load for load, pin in layout.loads.get(layout.instances[gate][1]["GCLK"], [])]
        strays = [sink for sink in sinks if layout.kind(sink) == "register"
                  and ("register", base_name(sink)) not in changed]
        if strays:
            sys.exit("gate %s also clocks unchanged registers: %s" % (gate, " ".join(strays[:4])))
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            disconnections.append((gate, pin))

    # Cells of the old cones that no longer drive anything
    cut = {}
    for instance, pin in disconnections:
        net = layout.instances[instance][1].get(pin)
        cut.setdefault(net, set()).add((instance, pin))
    removed = list(swaps)
    dead = set(removed)
    queue = list(cut)
    while queue:
        net = queue.pop()
        source = layout.driver.get(net)
        if source is None or layout.kind(source[0]) != "logic" or source[0] in dead:
            continue
        name = source[0]
        cell, pins = layout.instances[name]
        outputs = [pins[p] for p in layout.cells[cell]["out"] if p in pins]
        if net in layout.ports["output"]:
            continue
        alive = False
        for output in outputs:
            for load in layout.loads.get(output, []):
                if load not in cut.get(output, set()) and load[0] not in dead:
                    alive = True
            if output in layout.ports["output"]:
                alive = True
        if alive:
            continue
        dead.add(name)
        removed.append(name)
        for p in layout.cells[cell]["in"]:
            if p in pins:
                cut.setdefault(pins[p], set()).add((name, p))
                queue.append(pins[p])
    return added, nets, connections, disconnections, swaps, removed


def write_change(path, changed, added, nets, connections, disconnections, swaps, removed, layout, sources):
    with open(path, "w") as out:
        out.write("# " + "=" * 78 + "\n")
        out.write("# %s - netlist change of the ECO\n" % path.split("/")[-1])
        out.write("# " + "=" * 78 + "\n")
        out.write("# Generated by scripts/eco_netlist.py from %s; do not edit.\n" % " and ".join(sources))
        data = sum(1 for kind, name in changed if kind == "data")
        out.write("# Changed endpoints: %d, with %d data inputs among them.\n" % (len(changed) - data, data))
        out.write("# Cells removed: %d, added: %d (%d of them clock buffers).\n\n"
                  % (len(removed), len(added) + len(swaps), len(swaps)))
        out.write("# ---- Changed endpoints " + "-" * 55 + "\n")
        for kind, name in changed:
            out.write("# %-8s %s\n" % (kind, name))
        out.write("\n# ---- Pins cut from their nets " + "-" * 48 + "\n")
        for instance, pin in disconnections:
            out.write("eco_disconnect {%s} %s\n" % (instance, pin))
        out.write("\n# ---- Cells removed " + "-" * 59 + "\n")
        for name in removed:
            out.write("eco_remove_cell {%s}\n" % name)
        out.write("\n# ---- Cells added " + "-" * 61 + "\n")
        for name, cell in sorted(added.items()):
            out.write("eco_add_cell {%s%s} %s\n" % (PREFIX, name, cell))
        for gate in swaps:
            out.write("eco_add_cell {%s%s_buffer} %s {%s}\n" % (PREFIX, gate, CLOCK_BUFFER, gate))
        out.write("\n# ---- Nets added " + "-" * 62 + "\n")
        for net in sorted(nets):
            out.write("eco_add_net {%s}\n" % net)
        out.write("\n# ---- Connections " + "-" * 60 + "\n")
        for net, instance, pin in connections:
            out.write("eco_connect {%s} {%s} %s\n" % (net, instance, pin))
        for gate in swaps:
            pins = layout.instances[gate][1]
            out.write("eco_connect {%s} {%s%s_buffer} A\n" % (pins["CLK"], PREFIX, gate))
            out.write("eco_connect {%s} {%s%s_buffer} Y\n" % (pins["GCLK"], PREFIX, gate))


def read_liberty_list(path):
    cells = read_liberty(open(path).read().split())
    for cell in cells.values():
        cell["fn"] = {pin: compile_function(function) for pin, function in cell["out"].items()}
    return cells


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "compare" and len(sys.argv) == 8:
        old_path, new_path, liberty_list, solver, work, out_path = sys.argv[2:8]
        cells = read_liberty_list(liberty_list)
        old = Netlist(old_path, cells)
        new = Netlist(new_path, cells)
        endpoints = all_endpoints(old, new)
        seen = compare(old, new, endpoints)
        print("random rounds: %d of %d endpoints differ" % (len(seen), len(endpoints)), flush=True)
        rest = [endpoint for endpoint in endpoints if endpoint not in seen]
        proved = prove(old, new, rest, solver, work)
        print("solver: %d more endpoints differ, the other %d are proved equal" % (len(proved), len(rest) - len(proved)))
        # The data input alone, for each changed register
        data = [("data", name) for kind, name in seen + proved if kind == "register"]
        data_changed = prove(old, new, data, solver, work)
        print("solver: the data input differs at %d of %d changed registers" % (len(data_changed), len(data)))
        proved += data_changed
        with open(out_path, "w") as out:
            for kind, name in sorted(seen + proved):
                out.write("%s %s\n" % (kind, name))
    elif command == "change" and len(sys.argv) == 7:
        new_path, layout_path, liberty_list, changed_path, out_path = sys.argv[2:7]
        cells = read_liberty_list(liberty_list)
        new = Netlist(new_path, cells)
        layout = Netlist(layout_path, cells)
        changed = [tuple(line.split()) for line in open(changed_path) if line.strip()]
        change = layout_change(new, layout, changed)
        write_change(out_path, changed, *change, layout, [new_path, changed_path])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
