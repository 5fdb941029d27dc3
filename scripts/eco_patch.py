"""Functional ECO patch that carries a changed netlist onto a palette_pkt database.

Run as: openroad -python scripts/eco_patch.py OLD.odb NEW.v --out PATCH.json [--seed 1] [--verify-seed 2]
        openroad -python scripts/eco_patch.py OLD.odb NEW.v --verify PATCH.json
"""

import argparse
import collections
import json
import os
import re
import sys
import time

import numpy as np
import odb
import openroad

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2")
SRAM = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram")
CELL_LIBERTY = os.path.join(PLATFORM, "lib/sg13g2_stdcell_slow_1p08V_125C.lib")
MACROS = ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
LEFS = [os.path.join(PLATFORM, "lef/sg13g2_tech.lef"), os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef")] + \
    [os.path.join(SRAM, f"lef/{macro}.lef") for macro in MACROS]
TOP = "palette_pkt"

HELD_LOW = ("scan_en",)
UNCOMPARED_OUTPUT = re.compile(r"scan_out\b")
PREFIX = "eco2_"
INVERTER = "sg13g2_inv_1"
WORDS = 1024
VERIFY_CHUNKS = 4
SEARCH_POINTS = 4
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


def liberty_groups(path):
    """The groups of a Liberty file as nested (name, arguments, body) tuples; attributes have no body."""
    if not os.path.isfile(path):
        fail(f"no Liberty file at {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                items.append((name, tokens[position + 1].strip('"'), None))
                position += 2
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                    position += 1
                else:
                    items.append((name, arguments, None))
            else:
                fail(f"{path}: cannot parse the Liberty text near {' '.join(tokens[position - 3:position + 3])}")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return items

    return group()


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text, cell):
    """A Liberty function as a Python expression over named pins, and those pins in order."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            fail(f"{cell}: cannot parse function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    names = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        if index == len(tokens):
            fail(f"{cell}: function {text!r} ends early")
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"{cell}: unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "!":
            result = f"(~{primary()})"
        elif token == "1":
            result = "ONE"
        elif token == "0":
            result = "ZERO"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v[{names.index(token)}]"
        else:
            fail(f"{cell}: unexpected {token!r} in function {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if index != len(tokens):
        fail(f"{cell}: trailing text in function {text!r}")
    return expression, names


def compile_function(expression):
    return eval(f"lambda v: {expression}", {"ONE": ALL_ONES, "ZERO": np.uint64(0)})


class Cell:
    def __init__(self):
        self.kind = None
        self.direction = {}
        self.outputs = {}
        self.clock_pins = set()
        self.compare_pins = []
        self.data = None
        self.scan_pins = set()
        self.scan_enable_pins = set()
        self.state_pins = {}


def cell_library(paths):
    cells = {}
    for path in paths:
        for top, _, library in liberty_groups(path):
            if top != "library":
                continue
            for kind, arguments, body in library:
                if kind == "cell":
                    cells[arguments[0]] = read_cell(arguments[0], body)
    return cells


def read_cell(name, body):
    cell = Cell()
    pins = {}
    flop = None
    gating = False
    unsupported = None
    for kind, arguments, content in body:
        if kind == "pin":
            pins[arguments[0]] = content
        elif kind == "bus":
            for inner, inner_arguments, inner_content in content:
                if inner == "pin":
                    pins[inner_arguments[0]] = inner_content
        elif kind == "ff":
            flop = (arguments, {key: value for key, value, nested in content if nested is None})
        elif kind in ("latch", "ff_bank", "latch_bank"):
            unsupported = kind
        elif kind == "clock_gating_integrated_cell":
            gating = True
    attributes = {pin: {key: value for key, value, nested in content if nested is None} for pin, content in pins.items()}
    for pin, values in attributes.items():
        cell.direction[pin] = values.get("direction", "").strip('"')
        if values.get("clock") == "true" or values.get("clock_gate_clock_pin") == "true":
            cell.clock_pins.add(pin)
        if "three_state" in values:
            unsupported = "three_state"
    outputs = {pin: values for pin, values in attributes.items() if cell.direction[pin] == "output"}

    if name in MACROS:
        cell.kind = "macro"
    elif unsupported:
        cell.kind = f"unsupported ({unsupported})"
    elif flop:
        cell.kind = "flop"
        (state, inverse), values = flop
        for pin, out in outputs.items():
            function = out.get("function", "").strip()
            if function in (state, inverse):
                cell.state_pins[pin] = function == inverse
            else:
                cell.kind = f"unsupported (output {pin} = {function!r})"
        for pin, values_of_pin in attributes.items():
            if values_of_pin.get("nextstate_type") in ("scan_in", "scan_enable"):
                cell.scan_pins.add(pin)
            if values_of_pin.get("nextstate_type") == "scan_enable":
                cell.scan_enable_pins.add(pin)
        expression, names = parse_function(values["next_state"], name)
        cell.data = (compile_function(expression), names)
        for key in ("clear", "preset"):
            if key in values:
                cell.compare_pins += [pin for pin in parse_function(values[key], name)[1] if pin not in cell.compare_pins]
        cell.clock_pins |= set(parse_function(values["clocked_on"], name)[1])
    elif gating:
        cell.kind = "gate"
        cell.compare_pins = [pin for pin, values in attributes.items()
                             if values.get("clock_gate_enable_pin") == "true" or values.get("clock_gate_test_pin") == "true"]
    elif outputs and all("function" in values for values in outputs.values()):
        cell.kind = "logic"
        for pin, values in outputs.items():
            expression, names = parse_function(values["function"], name)
            cell.outputs[pin] = (compile_function(expression), names, expression)
    elif not outputs:
        cell.kind = "physical"
    else:
        cell.kind = "unsupported (output without function)"
    return cell


# designs as plain connectivity, which a patch edits

class Design:
    def __init__(self, label, block):
        self.label = label
        self.insts = {}
        self.ports = {}
        self.directions = {}
        self.db = block.getDataBase()
        for inst in block.getInsts():
            master = inst.getMaster()
            self.learn_master(master)
            pins = {}
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pins[iterm.getMTerm().getName()] = net.getName()
            self.insts[inst.getName()] = [master.getName(), pins]
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND") or bterm.getNet() is None:
                continue
            self.ports[bterm.getName()] = (bterm.getIoType(), bterm.getNet().getName())
        self.nets = {net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")}

    def copy(self):
        twin = Design.__new__(Design)
        twin.__dict__.update(self.__dict__)
        twin.insts = {name: [master, dict(pins)] for name, (master, pins) in self.insts.items()}
        twin.nets = set(self.nets)
        return twin

    def learn_master(self, master):
        if master.getName() not in self.directions:
            self.directions[master.getName()] = {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()
                                                 if mterm.getSigType() not in ("POWER", "GROUND")}

    def master_pins(self, name):
        if name not in self.directions:
            master = self.db.findMaster(name)
            if master is None:
                fail(f"{self.label}: no master {name} in the library")
            self.learn_master(master)
        return self.directions[name]

    def apply(self, patch):
        """Apply a patch's edits in place; every edit must meet the connectivity it names."""
        for net in patch["nets_added"]:
            if net in self.nets:
                fail(f"patch adds net {net}, which exists")
            self.nets.add(net)
        for inst in patch["instances_added"]:
            if not inst["name"].startswith(PREFIX):
                fail(f"patch adds {inst['name']}, whose name does not start with {PREFIX}")
            if inst["name"] in self.insts:
                fail(f"patch adds instance {inst['name']}, which exists")
            directions = self.master_pins(inst["master"])
            for pin, net in inst["pins"].items():
                if pin not in directions or net not in self.nets:
                    fail(f"patch connects {inst['name']}/{pin} to {net}, and one of them does not exist")
            self.insts[inst["name"]] = [inst["master"], dict(inst["pins"])]
        for edit in patch["reconnect"]:
            pins = self.insts.get(edit["instance"], [None, {}])[1]
            if pins.get(edit["pin"]) != edit["from"] or edit["to"] not in self.nets:
                fail(f"patch moves {edit['instance']}/{edit['pin']} from {edit['from']} to {edit['to']}, "
                     f"but the pin is on {pins.get(edit['pin'])}")
            pins[edit["pin"]] = edit["to"]
        for name in patch["instances_removed"]:
            if name not in self.insts:
                fail(f"patch removes instance {name}, which does not exist")
            del self.insts[name]
        used = {net for master, pins in self.insts.values() for net in pins.values()}
        used |= {net for direction, net in self.ports.values()}
        for net in patch["nets_removed"]:
            if net not in self.nets or net in used:
                fail(f"patch removes net {net}, which does not exist or is still connected")
            self.nets.discard(net)


# circuits compiled from a design for bit-parallel simulation

class Circuit:
    def __init__(self, design, cells):
        self.design = design
        self.label = design.label
        self.index = {}
        self.names = []
        self.driver = {}
        self.loads = {}
        self.sources = []
        self.gates = []
        self.points = {}
        self.scan_enables = []
        self.flops = set()
        self.scan_data = set()
        self.gate_of = {}
        self.macros = set()
        self.inst_kind = {}
        unknown = {}
        clock_pins = []

        for name, (direction, net) in sorted(design.ports.items()):
            number = self.net(net)
            if direction == "INPUT":
                self.set_driver(number, ("port", name))
                self.sources.append((f"port:{name}", number, False))
            elif direction == "OUTPUT":
                self.loads.setdefault(number, []).append(("PORT", name))
                if not UNCOMPARED_OUTPUT.match(name):
                    self.points[f"port:{name}"] = (None, [number])
            else:
                fail(f"{self.label}: port {name} is {direction}")

        for name, (master, pins) in sorted(design.insts.items()):
            cell = cells.get(master)
            if cell is None:
                unknown.setdefault(f"{master} (not in the Liberty)", name)
                continue
            self.inst_kind[name] = cell.kind
            if cell.kind.startswith("unsupported"):
                unknown.setdefault(f"{master} {cell.kind}", name)
                continue
            if cell.kind == "physical":
                continue
            directions = design.master_pins(master)
            for pin, net in pins.items():
                if directions.get(pin) != "OUTPUT":
                    self.loads.setdefault(self.net(net), []).append((name, pin))
            if cell.kind == "logic":
                for pin, (function, arguments, expression) in cell.outputs.items():
                    if pin not in pins:
                        continue
                    missing = [argument for argument in arguments if argument not in pins]
                    if missing:
                        fail(f"{self.label}: {name} ({master}) has no net on {', '.join(missing)}")
                    out = self.net(pins[pin])
                    self.set_driver(out, ("gate", len(self.gates)))
                    self.gate_of.setdefault(name, []).append(len(self.gates))
                    self.gates.append((name, master, pin, function, [self.net(pins[a]) for a in arguments], out))
            elif cell.kind == "flop":
                self.flops.add(name)
                self.scan_data |= {(name, pin) for pin in cell.scan_pins - cell.scan_enable_pins}
                for pin, inverted in cell.state_pins.items():
                    if pin in pins:
                        number = self.net(pins[pin])
                        self.set_driver(number, ("flop", name))
                        self.sources.append((f"flop:{name}", number, inverted))
                function, arguments = cell.data
                data_pins = [pin for pin in arguments if pin not in cell.scan_pins]
                self.points[f"{name}/{'/'.join(data_pins)}"] = (
                    function, [-1 if pin in cell.scan_pins or pin not in pins else self.net(pins[pin]) for pin in arguments])
                for pin in cell.compare_pins:
                    self.points[f"{name}/{pin}"] = (None, [self.net(pins[pin]) if pin in pins else -1])
                for pin in cell.scan_enable_pins & set(pins):
                    self.scan_enables.append((f"{name}/{pin}", self.net(pins[pin])))
                clock_pins += [self.net(pins[pin]) for pin in cell.clock_pins if pin in pins]
            elif cell.kind == "gate":
                for pin in cell.compare_pins:
                    self.points[f"{name}/{pin}"] = (None, [self.net(pins[pin]) if pin in pins else -1])
                for pin, net in pins.items():
                    if directions.get(pin) == "OUTPUT":
                        self.set_driver(self.net(net), ("clock", name))
                clock_pins += [self.net(pins[pin]) for pin in cell.clock_pins if pin in pins]
            elif cell.kind == "macro":
                self.macros.add(name)
                for pin, net in pins.items():
                    if directions.get(pin) == "OUTPUT":
                        number = self.net(net)
                        self.set_driver(number, ("macro", name))
                        self.sources.append((f"macro:{name}/{pin}", number, False))
                    elif pin in cell.clock_pins:
                        clock_pins.append(self.net(net))
                    else:
                        self.points[f"{name}/{pin}"] = (None, [self.net(net)])
        if unknown:
            fail(f"{self.label}: cells without a known function: " +
                 ", ".join(f"{kind} at {inst}" for kind, inst in sorted(unknown.items())[:8]))

        floating = sorted(self.names[number] for number in self.loads
                          if number not in self.driver and not set(self.loads[number]) <= self.scan_data)
        if floating:
            fail(f"{self.label}: {len(floating)} nets have loads and no driver, first {', '.join(floating[:5])}")
        self.order_gates()
        self.find_clock_nets(clock_pins)

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def set_driver(self, number, driver):
        if number in self.driver:
            fail(f"{self.label}: net {self.names[number]} has two drivers, {self.driver[number]} and {driver}")
        self.driver[number] = driver

    def order_gates(self):
        """Topological order and levels; a combinational loop fails."""
        consumers = [[] for _ in self.names]
        waiting = []
        for number, (_, _, _, _, inputs, _) in enumerate(self.gates):
            pending = 0
            for net in inputs:
                if self.driver[net][0] == "gate":
                    consumers[net].append(number)
                    pending += 1
            waiting.append(pending)
        level = [0] * len(self.gates)
        ready = [number for number, pending in enumerate(waiting) if pending == 0]
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            out = self.gates[gate][5]
            for consumer in consumers[out]:
                level[consumer] = max(level[consumer], level[gate] + 1)
                waiting[consumer] -= 1
                if waiting[consumer] == 0:
                    ready.append(consumer)
        if len(order) != len(self.gates):
            stuck = [self.gates[number][0] for number, pending in enumerate(waiting) if pending][:5]
            fail(f"{self.label}: combinational loop through {', '.join(stuck)}")
        self.position = {gate: rank for rank, gate in enumerate(sorted(order, key=lambda g: (level[g], g)))}
        self.fanout = [[] for _ in self.names]
        for number, (_, _, _, _, inputs, _) in enumerate(self.gates):
            for net in set(inputs):
                self.fanout[net].append(number)
        self.point_users = {}
        for key, (_, arguments) in self.points.items():
            for net in arguments:
                if net >= 0:
                    self.point_users.setdefault(net, []).append(key)
        groups = {}
        for number, (_, master, pin, _, _, _) in enumerate(self.gates):
            groups.setdefault((level[number], master, pin), []).append(number)
        self.groups = []
        for (_, master, pin), members in sorted(groups.items(), key=lambda item: item[0][0]):
            function = self.gates[members[0]][3]
            inputs = np.array([self.gates[number][4] for number in members], dtype=np.int64).reshape(len(members), -1)
            outputs = np.array([self.gates[number][5] for number in members], dtype=np.int64)
            self.groups.append((function, inputs, outputs))

    def find_clock_nets(self, clock_pins):
        self.clock_nets = set()
        stack = list(clock_pins)
        while stack:
            net = stack.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            kind, owner = self.driver.get(net, (None, None))
            if kind == "gate":
                stack += self.gates[owner][4]
        gated = [net for net, (kind, owner) in self.driver.items() if kind == "clock"]
        self.clock_nets |= set(gated)

        # gated clocks are not simulated, so none of them may reach a compare point
        reached = set()
        while gated:
            net = gated.pop()
            if net in self.point_users:
                fail(f"{self.label}: gated clock {self.names[net]} reaches {self.point_users[net][0]}")
            for gate in self.fanout[net]:
                if self.gates[gate][5] not in reached:
                    reached.add(self.gates[gate][5])
                    gated.append(self.gates[gate][5])

    def simulate(self, stimulus, words):
        values = np.zeros((len(self.names), words), dtype=np.uint64)
        for key, net, inverted in self.sources:
            values[net] = ~stimulus[key] if inverted else stimulus[key]
        for function, inputs, outputs in self.groups:
            result = function([values[inputs[:, column]] for column in range(inputs.shape[1])])
            values[outputs] = result
        return values

    def point_value(self, key, values, overlay=None):
        function, arguments = self.points[key]
        words = values.shape[1]

        def fetch(net):
            if net < 0:
                return np.zeros(words, dtype=np.uint64)
            if overlay is not None and net in overlay:
                return overlay[net]
            return values[net]
        if function is None:
            return fetch(arguments[0])
        result = function([fetch(net) for net in arguments])
        return np.broadcast_to(result, (words,))

    def fanin(self, nets):
        """Nets in the transitive fan-in of NETS, through gates only."""
        seen = set()
        stack = [net for net in nets if net >= 0]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, owner = self.driver.get(net, (None, None))
            if kind == "gate":
                stack += self.gates[owner][4]
        return seen

    def fanout_cone(self, net):
        """Gates in the transitive fan-out of NET in evaluation order, and the nets that they drive."""
        gates = set()
        nets = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for gate in self.fanout[current]:
                if gate not in gates:
                    gates.add(gate)
                    out = self.gates[gate][5]
                    nets.add(out)
                    stack.append(out)
        return sorted(gates, key=self.position.get), nets


def stimulus_for(keys, seed, words):
    generator = np.random.default_rng(seed)
    random = generator.integers(0, ALL_ONES, size=(len(keys), words), dtype=np.uint64, endpoint=True)
    stimulus = {key: random[row] for row, key in enumerate(keys)}
    for name in HELD_LOW:
        if f"port:{name}" in stimulus:
            stimulus[f"port:{name}"] = np.zeros(words, dtype=np.uint64)
    return stimulus


# Clock tree synthesis clones every clock gate for each group of eight of its registers, as
# GATE_copyK on the gate's own enable nets, so a copy's points are compared with its gate's.
CLONE = re.compile(r"^(.*)_copy\d+(/[^/]+)$")


def match_sides(old, new):
    """Pair the sources and compare points of both sides by name; sets old.reference to the NEW point of each."""
    old_keys = {key for key, _, _ in old.sources}
    new_keys = {key for key, _, _ in new.sources}
    for label, first, second in (("OLD", old_keys, new_keys), ("NEW", new_keys, old_keys)):
        extra = sorted(first - second)
        if extra:
            fail(f"{len(extra)} sources of {label} have no match on the other side, first {', '.join(extra[:5])}")
    old.reference = {}
    unmatched = []
    for key in old.points:
        clone = CLONE.match(key)
        if key in new.points:
            old.reference[key] = key
        elif clone and old.inst_kind.get(key.rsplit("/", 1)[0]) == "gate" and clone.expand(r"\1\2") in new.points:
            old.reference[key] = clone.expand(r"\1\2")
        else:
            unmatched.append(key)
    missing = sorted(set(new.points) - set(old.reference.values()))
    for label, extra in (("OLD", sorted(unmatched)), ("NEW", missing)):
        if extra:
            fail(f"{len(extra)} compare points of {label} have no match on the other side, first {', '.join(extra[:5])}")
    return sorted(old_keys)


def compare(old, new, keys, seed, words):
    """Simulate both sides on the same stimulus; the points that differ and both sides' values."""
    stimulus = stimulus_for(keys, seed, words)
    old_values = old.simulate(stimulus, words)
    new_values = new.simulate(stimulus, words)
    for circuit, values in ((old, old_values), (new, new_values)):
        active = [pin for pin, net in circuit.scan_enables if values[net].any()]
        if active:
            fail(f"{circuit.label}: scan enable not held low at {', '.join(active[:3])}")
    changed = [key for key in sorted(old.points) if not np.array_equal(
        old.point_value(key, old_values), new.point_value(old.reference[key], new_values))]
    return changed, old_values, new_values


# loading

def read_old(path):
    if not os.path.isfile(path):
        fail(f"no database at {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        fail(f"cannot read {path}")
    return Design("OLD", db.getChip().getBlock())


def read_new(path):
    """NEW from a synthesized netlist, linked in the session's own database, or from a database."""
    if path.endswith(".odb"):
        design = read_old(path)
        design.label = "NEW"
        return design
    if not os.path.isfile(path):
        fail(f"no netlist at {path}")
    tech = openroad.Tech()
    session = openroad.Design(tech)
    for lef in LEFS:
        if not os.path.isfile(lef):
            fail(f"no LEF at {lef}")
        session.evalTclString(f"read_lef {{{lef}}}")
    for liberty in liberty_paths():
        session.evalTclString(f"read_liberty {{{liberty}}}")
    session.evalTclString(f"read_verilog {{{path}}}")
    session.evalTclString(f"link_design {TOP}")
    block = openroad.get_db().getChip().getBlock()
    if block is None:
        fail(f"cannot link {TOP} from {path}")
    return Design("NEW", block)


def liberty_paths():
    return [CELL_LIBERTY] + [os.path.join(SRAM, f"lib/{macro}_slow_1p08V_125C.lib") for macro in MACROS]


# rectification
#
# For a net n in the fan-in of every changed point, the OLD cone behind n is simulated with n held
# at 0 and at 1. A pattern needs n = 0 when only 0 makes every compare point equal NEW, n = 1 when
# only 1 does, and is a don't-care when both do. A net with a pattern that neither value fixes
# cannot be the point. A NEW net (or its complement) that equals the need on the care patterns is
# the new function of n. Its cone is copied from NEW down to nets that OLD already has, so the cost
# is the number of NEW gates without an OLD net of the same signature, plus an inverter for each
# OLD net that has only the complement.

class Rectifier:
    def __init__(self, old, new, old_values, new_values, cells):
        self.old, self.new = old, new
        self.old_values, self.new_values = old_values, new_values
        self.cells = cells
        self.words = old_values.shape[1]
        self.new_points = {key: new.point_value(key, new_values) for key in new.points}
        self.old_signatures = {}
        for net in range(len(old.names)):
            if net not in old.clock_nets:
                self.old_signatures.setdefault(hash(old_values[net].tobytes()), []).append(net)
        self.usable_new = np.array([net for net in range(len(new.names)) if net not in new.clock_nets], dtype=np.int64)
        self.usable_values = new_values[self.usable_new]
        self.usable_head = np.ascontiguousarray(self.usable_values[:, :16])

    def old_net_with(self, signature, excluded):
        for net in self.old_signatures.get(hash(signature.tobytes()), ()):
            if net not in excluded and np.array_equal(self.old_values[net], signature):
                return net
        return None

    def need(self, net, changed):
        """The values that NET must take (need, care), or None if some pattern cannot be fixed."""
        cone, cone_nets = self.old.fanout_cone(net)
        points = {key for member in cone_nets for key in self.old.point_users.get(member, ())}
        if not set(changed) <= points:
            return None
        works = []
        for forced in (np.zeros(self.words, dtype=np.uint64), np.full(self.words, ALL_ONES)):
            overlay = {net: forced}
            for gate in cone:
                _, _, _, function, inputs, out = self.old.gates[gate]
                overlay[out] = np.broadcast_to(
                    function([overlay[i] if i in overlay else self.old_values[i] for i in inputs]), (self.words,))
            agree = np.full(self.words, ALL_ONES)
            for key in points:
                agree &= ~(self.old.point_value(key, self.old_values, overlay) ^ self.new_points[self.old.reference[key]])
            works.append(agree)
        if (~(works[0] | works[1])).any():
            return None
        care = works[0] ^ works[1]
        return works[1] & care, care, cone_nets

    def matches(self, need, care):
        """NEW nets equal to NEED, or to its complement, on the care patterns."""
        found = []
        head = self.usable_head.shape[1]
        for inverted in (False, True):
            target = ~need if inverted else need
            quick = ~((self.usable_head ^ target[:head]) & care[:head]).any(axis=1)
            for row in np.nonzero(quick)[0]:
                if not ((self.usable_values[row] ^ target) & care).any():
                    found.append((int(self.usable_new[row]), inverted))
        return found

    def plan(self, root, inverted, excluded):
        """How OLD builds the NEW net ROOT: {NEW net: action}, the root's action and the gate count."""
        actions = {}

        def resolve(net):
            if net in actions:
                return
            same = self.old_net_with(self.new_values[net], excluded)
            if same is not None:
                actions[net] = ("old", same)
                return
            kind, owner = self.new.driver.get(net, (None, None))
            if kind != "gate":
                fail(f"NEW net {self.new.names[net]} ({kind}) has no OLD net of the same signature")
            _, master, pin, _, inputs, _ = self.new.gates[owner]
            if self.cells[master].outputs[pin][2] == "v[0]":
                actions[net] = ("alias", inputs[0])
                resolve(inputs[0])
                return
            opposite = self.old_net_with(~self.new_values[net], excluded)
            if opposite is not None:
                actions[net] = ("invert", opposite)
                return
            actions[net] = ("copy", owner)
            for member in inputs:
                resolve(member)

        top = None
        if inverted:
            same = self.old_net_with(~self.new_values[root], excluded)
            if same is not None:
                top = ("old", same)
            else:
                resolve(root)
                top = ("invert_new", root)
        else:
            resolve(root)
        cost = sum(1 for kind, _ in actions.values() if kind in ("copy", "invert"))
        if top is not None and top[0] == "invert_new":
            cost += 1
        return actions, top, cost


def functional_loads(circuit, net):
    """Loads of NET that carry its function; scan data pins and ports stay where they are."""
    loads = []
    for inst, pin in circuit.loads.get(net, ()):
        if inst == "PORT":
            return None
        if (inst, pin) in circuit.scan_data:
            continue
        loads.append((inst, pin))
    return loads


def build_patch(rectifier, design, cells, candidate, loads, serial):
    """Edits that give LOADS of the candidate's net the NEW function, and the sweep of what dies."""
    new = rectifier.new
    old = rectifier.old
    root, top, actions = candidate.root, candidate.top, candidate.actions
    patch = {"nets_added": [], "instances_added": [], "reconnect": [], "instances_removed": [], "nets_removed": []}
    made = {}

    def fresh():
        number = serial + len(patch["nets_added"]) + 1
        return f"{PREFIX}n{number}", f"{PREFIX}g{number}"

    def realise(net):
        if net in made:
            return made[net]
        kind, value = actions[net]
        if kind == "old":
            made[net] = old.names[value]
        elif kind == "alias":
            made[net] = realise(value)
        elif kind == "invert":
            name, inst = fresh()
            patch["nets_added"].append(name)
            patch["instances_added"].append({"name": inst, "master": INVERTER, "pins": {"A": old.names[value], "Y": name}})
            made[net] = name
        else:
            _, master, pin, _, inputs, _ = new.gates[value]
            arguments = cells[master].outputs[pin][1]
            pins = {argument: realise(member) for argument, member in zip(arguments, inputs)}
            name, inst = fresh()
            pins[pin] = name
            patch["nets_added"].append(name)
            patch["instances_added"].append({"name": inst, "master": master, "pins": pins})
            made[net] = name
        return made[net]

    if top is not None and top[0] == "old":
        target = old.names[top[1]]
    elif top is not None:
        inner = realise(root)
        target, inst = fresh()
        patch["nets_added"].append(target)
        patch["instances_added"].append({"name": inst, "master": INVERTER, "pins": {"A": inner, "Y": target}})
    else:
        target = realise(root)
    source = old.names[candidate.point]
    for inst, pin in loads:
        patch["reconnect"].append({"instance": inst, "pin": pin, "from": source, "to": target})
    sweep(design, cells, patch, {old.names[net] for net in old.clock_nets})
    return patch


def sweep(design, cells, patch, clock_nets):
    """Remove OLD gates, and their antenna diodes, whose outputs drive nothing once the patch is in."""
    insts = {name: [master, dict(pins)] for name, (master, pins) in design.insts.items()}
    for inst in patch["instances_added"]:
        insts[inst["name"]] = [inst["master"], dict(inst["pins"])]
    for edit in patch["reconnect"]:
        insts[edit["instance"]][1][edit["pin"]] = edit["to"]
    loads, drivers, diodes = {}, {}, {}
    for name, (master, pins) in insts.items():
        cell = cells.get(master)
        directions = design.master_pins(master)
        for pin, net in pins.items():
            if directions.get(pin) == "OUTPUT":
                drivers[net] = name
            elif cell is not None and cell.kind == "physical":
                diodes.setdefault(net, []).append(name)
            else:
                loads.setdefault(net, set()).add((name, pin))
    port_nets = {net for _, net in design.ports.values()}
    stack = sorted({edit["from"] for edit in patch["reconnect"]})
    removed = set()
    while stack:
        net = stack.pop()
        if loads.get(net) or net in port_nets or net in clock_nets or net not in drivers:
            continue
        owner = drivers[net]
        master, pins = insts[owner]
        cell = cells.get(master)
        if owner in removed or cell is None or cell.kind != "logic" or owner.startswith(PREFIX):
            continue
        removed.add(owner)
        patch["instances_removed"].append(owner)
        for diode in diodes.get(net, ()):
            patch["instances_removed"].append(diode)
        patch["nets_removed"].append(net)
        for pin, member in pins.items():
            if member != net:
                loads.get(member, set()).discard((owner, pin))
                stack.append(member)


def merge(first, second):
    return {key: first[key] + second[key] for key in first}


def patch_counts(patch):
    return {"added": len(patch["instances_added"]), "removed": len(patch["instances_removed"]),
            "reconnected": len({edit["instance"] for edit in patch["reconnect"]})}


def touched(patch):
    counts = patch_counts(patch)
    return counts["added"] + counts["removed"] + counts["reconnected"]


Candidate = collections.namedtuple("Candidate", "cost point root inverted actions top covered")


def rectify(old_design, old, new, keys, cells, seed, max_points, log):
    """Points and patch that make every compare point of OLD equal NEW; fails if none is found."""
    serial = 0
    total = {"nets_added": [], "instances_added": [], "reconnect": [], "instances_removed": [], "nets_removed": []}
    steps = []
    design, circuit = old_design, old
    changed, old_values, new_values = compare(circuit, new, keys, seed, WORDS)
    first_changed = list(changed)
    if not changed:
        fail("no compare point differs between OLD and NEW")
    log(f"changed compare points ({len(changed)}):")
    for key in changed:
        log(f"  {key}")

    while changed:
        if len(steps) == SEARCH_POINTS:
            fail(f"{len(changed)} compare points still differ after {len(steps)} points, first {', '.join(changed[:5])}")
        rectifier = Rectifier(circuit, new, old_values, new_values, cells)
        candidates = find_candidates(rectifier, circuit, changed, log)
        if not candidates:
            fail("no point fixes " + ("the remaining" if steps else "every") + f" changed compare point ({len(changed)})")

        # cheapest first; among equals, fewest instances touched, with all loads or only those that need it
        widest = max(len(candidate.covered) for candidate in candidates)
        cheapest = min(candidate.cost for candidate in candidates if len(candidate.covered) == widest)
        options = []
        for candidate in candidates:
            if len(candidate.covered) != widest or candidate.cost != cheapest:
                continue
            loads = functional_loads(circuit, candidate.point)
            needed = [load for load in loads if reaches(circuit, load, candidate.covered)]
            for chosen in [loads] + ([needed] if len(needed) < len(loads) else []):
                patch = build_patch(rectifier, design, cells, candidate, chosen, serial)
                options.append((touched(patch), len(options), candidate, chosen, loads, patch))
        options.sort(key=lambda option: option[:2])
        log(f"  {len(options)} patches of cost {cheapest}, touching {options[0][0]} to {options[-1][0]} instances")

        for _, _, candidate, chosen, loads, patch in options:
            trial = design.copy()
            trial.apply(patch)
            trial_circuit = Circuit(trial, cells)
            match_sides(trial_circuit, new)
            remaining, trial_values, trial_new_values = compare(trial_circuit, new, keys, seed, WORDS)
            if not set(remaining) - (set(changed) - set(candidate.covered)):
                break
            log(f"  n = {circuit.names[candidate.point]} with {len(chosen)} of {len(loads)} loads moved leaves "
                f"{len(remaining)} points changed; next option")
        else:
            fail(f"no patch of cost {cheapest} fixes the changed points on re-simulation")

        serial += len(patch["nets_added"])
        counts = patch_counts(patch)
        steps.append({"n": circuit.names[candidate.point], "m": new.names[candidate.root],
                      "m_inverted": candidate.inverted, "cost": candidate.cost, "fixes": sorted(candidate.covered),
                      "loads_of_n": len(loads), "loads_moved": len(chosen), **counts})
        log(f"point {len(steps)}: n = {circuit.names[candidate.point]} takes "
            f"{'the complement of ' if candidate.inverted else ''}NEW net {new.names[candidate.root]}, "
            f"cost {candidate.cost}, {len(chosen)} of {len(loads)} loads moved, {counts['removed']} OLD instances swept, "
            f"fixes {len(candidate.covered)} points")
        total = merge(total, patch)
        design, circuit, changed = trial, trial_circuit, remaining
        old_values, new_values = trial_values, trial_new_values

    # A change that needs more points than allowed is reported and not patched, since it is
    # likely not the change that was meant.
    if len(steps) > max_points:
        fail(f"no single point fixes every changed compare point; the {len(steps)} points above do, "
             f"and --max-points {len(steps)} writes their patch")
    return total, first_changed, steps


def reaches(circuit, load, targets):
    """Whether a load pin leads to one of the TARGETS compare points."""
    inst, pin = load
    if any(key.startswith(f"{inst}/") and pin in key.split("/")[1:] for key in targets):
        return True
    points = set()
    for gate in circuit.gate_of.get(inst, ()):
        _, nets = circuit.fanout_cone(circuit.gates[gate][5])
        points |= {key for member in nets for key in circuit.point_users.get(member, ())}
    return bool(points & set(targets))


def find_candidates(rectifier, circuit, changed, log):
    """Feasible candidates for a net that takes every changed point, else for the largest group one net takes."""
    started = time.time()
    cones = [circuit.fanin(circuit.points[key][1]) for key in changed]
    pool = [net for net in sorted(set.intersection(*cones)) if net not in circuit.clock_nets]
    log(f"single-point search: {len(pool)} OLD nets lie in the fan-in of every changed point; each is held at 0 "
        f"and at 1 to find the value that it needs in each pattern")
    found = single_point(rectifier, circuit, pool, changed)
    log(f"  {len(found)} feasible (n, m) pairs, m a NEW net equal to the need of n where it matters, in "
        f"{time.time() - started:.1f} s")
    if found:
        return found

    # each net can only fix the changed points in its own fan-out, and must fix all of them
    groups = {}
    for key, cone in zip(changed, cones):
        for net in cone:
            if net not in circuit.clock_nets:
                groups.setdefault(net, []).append(key)
    log(f"no single point; searching {len(groups)} nets for the largest group of changed points that one net fixes")
    for net in sorted(groups, key=lambda member: (-len(groups[member]), member)):
        if found and len(groups[net]) < len(found[0].covered):
            break
        found += single_point(rectifier, circuit, [net], groups[net])
    log(f"  {len(found)} feasible pairs fix {len(found[0].covered) if found else 0} points, "
        f"in {time.time() - started:.1f} s")
    return found


def single_point(rectifier, circuit, pool, targets):
    found = []
    for point in pool:
        if not functional_loads(circuit, point):
            continue
        result = rectifier.need(point, targets)
        if result is None:
            continue
        need, care, cone_nets = result
        excluded = cone_nets - {point}
        plans = {}
        for root, inverted in rectifier.matches(need, care):
            key = (hash(rectifier.new_values[root].tobytes()), inverted)
            if key in plans:
                continue
            try:
                actions, top, cost = rectifier.plan(root, inverted, excluded)
            except PatchError:
                continue
            plans[key] = Candidate(cost, point, root, inverted, actions, top, tuple(targets))
        found += plans.values()
    return found


# verification

def verify(old_design, new, keys, cells, patch, seed, log):
    """Apply PATCH to OLD and compare every point with NEW on VERIFY_CHUNKS fresh stimuli."""
    for field in ("nets_added", "instances_added", "reconnect", "instances_removed", "nets_removed"):
        if not isinstance(patch.get(field), list):
            fail(f"the patch has no list {field}")
    design = old_design
    design.apply(patch)
    circuit = Circuit(design, cells)
    match_sides(circuit, new)
    differing = {}
    for chunk in range(VERIFY_CHUNKS):
        changed, _, _ = compare(circuit, new, keys, [seed, chunk], WORDS)
        for key in changed:
            differing[key] = differing.get(key, 0) + 1
    patterns = VERIFY_CHUNKS * WORDS * 64
    if differing:
        for key in sorted(differing)[:10]:
            log(f"  differs: {key}")
        fail(f"verification: {len(differing)} compare points differ from NEW on {patterns} patterns")
    log(f"verification: all {len(circuit.points)} compare points equal NEW on {patterns} patterns (seed {seed})")
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="database to be patched (.odb)")
    parser.add_argument("new", help="synthesized netlist of the changed RTL (.v), or a database")
    parser.add_argument("--out", metavar="PATCH", help="derive a patch and write it here")
    parser.add_argument("--verify", metavar="PATCH", help="only apply this patch to OLD and compare with NEW")
    parser.add_argument("--seed", type=int, default=1, help="seed of the derivation's patterns")
    parser.add_argument("--verify-seed", type=int, default=2, help="seed of the verification's patterns")
    parser.add_argument("--max-points", type=int, default=1, help="points that the patch may change")

    # the OpenROAD shell turns the exit of --help or a usage error into a traceback
    try:
        args = parser.parse_args()
        if bool(args.out) == bool(args.verify):
            parser.error("give exactly one of --out and --verify")
    except SystemExit as stop:
        return stop.code
    started = time.time()
    lines = []

    def log(text):
        print(text)
        lines.append(text)
        sys.stdout.flush()

    try:
        cells = cell_library(liberty_paths())
        old_design = read_old(args.old)
        new_design = read_new(args.new)
        old = Circuit(old_design, cells)
        new = Circuit(new_design, cells)
        keys = match_sides(old, new)
        for circuit in (old, new):
            log(f"{circuit.label}: {len(circuit.gates)} gates, {len(circuit.flops)} flops, {len(circuit.macros)} macros, "
                f"{len(circuit.points)} compare points, {len(circuit.clock_nets)} clock nets")
            port = circuit.design.ports.get("test_mode")
            if port is None:
                fail(f"{circuit.label} has no port test_mode")
            _, nets = circuit.fanout_cone(circuit.index[port[1]])
            reached = collections.Counter(key.rsplit("/", 1)[-1] for net in nets for key in circuit.point_users.get(net, ()))
            log(f"  test_mode, random on both sides, reaches " +
                ", ".join(f"{count} {pin}" for pin, count in reached.most_common()))
        log(f"sources: {len(keys)} matched by name; held at 0: {', '.join(HELD_LOW)}")

        if args.verify:
            try:
                with open(args.verify) as handle:
                    patch = json.load(handle)
            except (OSError, ValueError) as error:
                fail(f"cannot read the patch {args.verify}: {error}")
            verify(old_design, new, keys, cells, patch, args.verify_seed, log)
            log(f"ECO PATCH VERIFIED in {time.time() - started:.0f} s")
            return 0

        log(f"derivation: {WORDS * 64} random patterns (seed {args.seed}) on every source, the same on both sides")
        patch, changed, steps = rectify(old_design, old, new, keys, cells, args.seed, args.max_points, log)
        verified_design = read_old(args.old)
        patterns = verify(verified_design, new, keys, cells, patch, args.verify_seed, log)
        added = {}
        for inst in patch["instances_added"]:
            added[inst["master"]] = added.get(inst["master"], 0) + 1
        removed = {}
        for name in patch["instances_removed"]:
            master = old_design.insts[name][0]
            removed[master] = removed.get(master, 0) + 1
        patch["derivation"] = {
            "old": os.path.abspath(args.old),
            "new": os.path.abspath(args.new),
            "patterns": WORDS * 64,
            "seed": args.seed,
            "verify_patterns": patterns,
            "verify_seed": args.verify_seed,
            "held_low": list(HELD_LOW),
            "sources": len(keys),
            "compare_points": len(old.points),
            "changed_points": changed,
            "points": steps,
            "cost": sum(step["cost"] for step in steps),
            "added": added,
            "removed": removed,
            "touched": touched(patch),
            "seconds": round(time.time() - started),
            "summary": lines,
        }
        with open(args.out, "w") as handle:
            json.dump(patch, handle, indent=1)
        log(f"added {sum(added.values())} ({', '.join(f'{n} {m}' for m, n in sorted(added.items())) or 'none'}), "
            f"removed {sum(removed.values())} ({', '.join(f'{n} {m}' for m, n in sorted(removed.items())) or 'none'}), "
            f"{len(patch['reconnect'])} pins moved, {touched(patch)} instances touched")
        log(f"ECO PATCH WRITTEN to {args.out} in {time.time() - started:.0f} s")
        return 0
    except PatchError as error:
        print(f"ECO PATCH FAIL: {error}")
        return 1


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
