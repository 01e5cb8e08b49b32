import argparse
import hashlib
import json
import os
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+|[(){}.,:\[\]=]")
DRIVE = re.compile(r"_\d+$")
TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate4sd\d)$")


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# CELL VIEWS
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"block": False, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# NETLIST
class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = text.index(");", text.index("module")) + 2
        body = text[start:text.rindex("endmodule")]
        widths = {}
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            kind = tokens[0]
            if kind in ("input", "output", "inout", "wire"):
                self.declare(kind, tokens[1:], widths)
            elif kind == "assign":
                fail(f"{path}: assign statements are not expected ({statement.strip()[:80]})")
            else:
                self.instance(tokens, masters, widths)
        for port in self.inputs:
            self.driver[port] = ("port", port)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declare(self, kind, tokens, widths):
        bits = None
        if tokens and tokens[0] == "[":
            msb, lsb = int(tokens[1]), int(tokens[3])
            bits = range(min(msb, lsb), max(msb, lsb) + 1)
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = self.name(token)
            expanded = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            widths[name] = expanded
            if kind == "input":
                self.inputs.extend(expanded)
            elif kind == "output":
                self.outputs.extend(expanded)
            elif kind == "inout":
                fail(f"{self.path}: inout port {name} is not expected")

    def instance(self, tokens, masters, widths):
        master, name = tokens[0], self.name(tokens[1])
        if master not in masters:
            fail(f"{self.path}: no LEF view of {master} ({name})")
        view = masters[master]
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            position += 2
            expression = []
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        position += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                expression.append(token)
                position += 1
            nets = [self.name(token) for token in expression if token not in ("{", "}", ",")]
            expanded = []
            for net in nets:
                expanded.extend(widths.get(net, [net]) if net in widths and len(widths[net]) > 1 else [net])
            if len(expanded) == 1:
                pins[pin] = expanded[0]
            elif expanded:
                for offset, net in enumerate(expanded):
                    pins[f"{pin}[{len(expanded) - 1 - offset}]"] = net
        for pin, net in pins.items():
            if pin not in view["pins"]:
                fail(f"{self.path}: {master} has no pin {pin} ({name})")
            direction = view["pins"][pin]["direction"]
            if direction == "OUTPUT":
                if net in self.driver:
                    fail(f"{self.path}: net {net} has two drivers")
                self.driver[net] = ("cell", name, pin)
            elif direction == "INPUT":
                self.loads[net].append((name, pin))
        self.cells[name] = {"master": master, "pins": pins}


def function(master):
    return DRIVE.sub("", master)


def is_sequential(master, masters):
    pins = masters[master]["pins"]
    return "CLK" in pins or re.match(r"^sg13g2_dl[hl]", master) is not None


def register_names(netlist, masters):
    """Registers keyed by their RTL name, the synthesis suffix after '$' left off."""
    keys = {}
    counts = defaultdict(int)
    for name, cell in netlist.cells.items():
        if is_sequential(cell["master"], masters):
            counts[name.split("$")[0]] += 1
    for name, cell in netlist.cells.items():
        if is_sequential(cell["master"], masters):
            base = name.split("$")[0]
            keys[name] = base if counts[base] == 1 else name
    return keys


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text, width):
    mask = (1 << width) - 1
    if text.strip() in ("0", "1"):
        value = mask if text.strip() == "1" else 0
        return [], lambda: value
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return names, eval(f"lambda {', '.join(names)}: ({expression}) & mask", {"mask": mask})


# CONE SIGNATURES
# Each net is simulated over SIGNATURE_BITS random patterns of the cone
# leaves: register, clock gate and macro outputs, ports and constants. A leaf
# draws the same pattern in both netlists, so a changed signature is a changed
# function. Equal signatures are taken as equal functions, which the
# equivalence check of the routed netlist then proves.
SIGNATURE_BITS = 1 << 16
WEAK_ONES = 16
PAIR_CANDIDATES = 400
PAIR_TRIALS = 20
SIGNATURE_SEEDS = (0, 1)
VERIFY_SEEDS = (2, 3, 4, 5)
COVER_CHOICES = 6


# The patterns come in blocks, and in each block but the first few a leaf is
# one with a probability of its own, so that decodes of particular values and
# other rare conditions are met many times.
BLOCK_BITS = 4096
LEAF_ODDS = (1, 2, 4, 12, 14, 15)


def leaf_pattern(key, seed=0):
    generator = random.Random(hashlib.blake2b(repr((key, seed)).encode(), digest_size=16).digest())
    pattern = 0
    for block in range(SIGNATURE_BITS // BLOCK_BITS):
        odds = 8 if block < 4 else generator.choice(LEAF_ODDS)
        words = [generator.getrandbits(BLOCK_BITS) for _ in range(4)]
        bits = words[0] if odds == 8 else 0
        for bit in range(4):
            if odds != 8 and (odds >> (3 - bit)) & 1:
                bits = bits | words[bit] if bit else words[0]
            elif odds != 8 and bit:
                bits &= words[bit]
        pattern |= bits << (block * BLOCK_BITS)
    return pattern


COMPILED = {}


def gate_function(functions, master, pin):
    key = (master, pin)
    if key not in COMPILED:
        text = functions.get(master, {}).get(pin)
        if text is None:
            fail(f"no Liberty function for {master} pin {pin}")
        COMPILED[key] = compile_function(text, SIGNATURE_BITS)
    return COMPILED[key]


class Cones:
    def __init__(self, netlist, masters, functions):
        self.netlist = netlist
        self.masters = masters
        self.registers = register_names(netlist, masters)
        self.signature = {}
        self.weak = set()
        self.kept = {}
        self.first = {}
        for seed in SIGNATURE_SEEDS:
            self.evaluate(functions, seed)

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, pin = driver
        master = self.netlist.cells[name]["master"]
        if self.masters[master]["block"]:
            return ("macro", name, pin)
        if is_sequential(master, self.masters):
            return ("register", self.registers[name], pin)
        if function(master) == "sg13g2_tiehi":
            return ("constant", 1)
        if function(master) == "sg13g2_tielo":
            return ("constant", 0)
        return None

    def inputs(self, name):
        cell = self.netlist.cells[name]
        view = self.masters[cell["master"]]["pins"]
        return sorted((pin, net) for pin, net in cell["pins"].items() if view[pin]["direction"] == "INPUT")

    def evaluate(self, functions, seed):
        mask = (1 << SIGNATURE_BITS) - 1
        values = {}
        remaining = defaultdict(int)
        waiting = defaultdict(int)
        users = defaultdict(list)
        ready = []
        gates = []
        for name, cell in self.netlist.cells.items():
            master = cell["master"]
            if self.masters[master]["block"] or is_sequential(master, self.masters):
                continue
            if function(master) in ("sg13g2_tiehi", "sg13g2_tielo"):
                continue
            if not any(self.masters[master]["pins"][pin]["direction"] == "OUTPUT" for pin in cell["pins"]):
                continue
            gates.append(name)
            inputs = self.inputs(name)
            waiting[name] = len(inputs)
            for _, net in inputs:
                remaining[net] += 1
                users[net].append(name)
            if not inputs:
                ready.append(name)

        kept = {net for _, net in self.endpoint_nets().items()}

        def publish(net, value):
            values[net] = value
            digest_text = pattern_digest(value)
            self.signature[net] = self.signature.get(net, "") + digest_text
            if seed == SIGNATURE_SEEDS[0]:
                self.first[net] = digest_text
                if net in kept:
                    self.kept[net] = value
                ones = value.bit_count()
                if min(ones, SIGNATURE_BITS - ones) < WEAK_ONES:
                    self.weak.add(net)
            for user in users.get(net, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
            if remaining[net] == 0:
                del values[net]

        for net in list(self.netlist.driver) + list(self.netlist.loads):
            if net in values or (net in self.signature and len(self.signature[net]) > 32 * seed):
                continue
            leaf = self.leaf(net)
            if leaf is None:
                continue
            if leaf[0] == "constant":
                publish(net, mask if leaf[1] else 0)
            elif leaf[0] == "register" and leaf[2] == "Q_N":
                publish(net, ~leaf_pattern(leaf[:2] + ("Q",), seed) & mask)
            elif leaf[0] != "undriven" or net in users:
                publish(net, leaf_pattern(leaf, seed))

        done = 0
        while ready:
            name = ready.pop()
            done += 1
            cell = self.netlist.cells[name]
            master = cell["master"]
            inputs = dict(self.inputs(name))
            for pin, net in cell["pins"].items():
                if self.masters[master]["pins"][pin]["direction"] != "OUTPUT":
                    continue
                names, evaluate = gate_function(functions, master, pin)
                publish(net, evaluate(*[values[inputs[input_pin]] for input_pin in names]))
            for net in inputs.values():
                remaining[net] -= 1
                if remaining[net] == 0 and net in values:
                    del values[net]
        if done != len(gates):
            stuck = next(name for name in gates if waiting[name] > 0)
            fail(f"{self.netlist.path}: combinational loop or undriven input at {stuck}")

    def of(self, net):
        return self.signature[net]

    def leaf_value(self, leaf, seed=0):
        mask = (1 << SIGNATURE_BITS) - 1
        if leaf[0] == "constant":
            return mask if leaf[1] else 0
        if leaf[0] == "register" and leaf[2] == "Q_N":
            return ~leaf_pattern(leaf[:2] + ("Q",), seed) & mask
        return leaf_pattern(leaf, seed)

    def cone_values(self, net, functions, seed=0):
        """The patterns of every net in one cone, leaves included."""
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                values[current] = self.leaf_value(leaf, seed)
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            inputs = dict(self.inputs(name))
            pending = [input_net for input_net in inputs.values() if input_net not in values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            names, evaluate = gate_function(functions, self.netlist.cells[name]["master"], pin)
            values[current] = evaluate(*[values[inputs[input_pin]] for input_pin in names])
        return values

    def endpoints(self):
        """Every register and macro input and every output port, with its cone signature."""
        return {key: (name, net, self.of(net)) for key, (name, net) in self.endpoint_points().items()}

    def endpoint_nets(self):
        return {key: net for key, (_, net) in self.endpoint_points().items()}

    def endpoint_points(self):
        points = {}
        for name, cell in self.netlist.cells.items():
            master = cell["master"]
            view = self.masters[master]
            if not (view["block"] or is_sequential(master, self.masters)):
                continue
            owner = ("macro", name) if view["block"] else ("register", self.registers[name])
            for pin, net in cell["pins"].items():
                if view["pins"][pin]["direction"] == "INPUT" and view["pins"][pin]["use"] == "SIGNAL":
                    points[owner + (pin,)] = (name, net)
        for port in self.netlist.outputs:
            points[("port", port)] = (None, port)
        return points


def pattern_digest(value):
    return hashlib.blake2b(value.to_bytes(SIGNATURE_BITS // 8, "little"), digest_size=16).hexdigest()


def tcl_word(text):
    if re.fullmatch(r"[\w.$\[\]:]+", text) and "[" not in text:
        return text
    return "{" + text + "}"


def tcl_list(items):
    return "{" + " ".join(item if item.startswith("{") else tcl_word(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cover", action="store_true")
    parser.add_argument("--copy", default="", help="registers, comma-separated, whose cones are copied, never folded")
    args = parser.parse_args()

    masters = read_lef(args.lef.split())
    functions = read_functions(args.liberty.split())
    release = Netlist(args.release, masters)
    patched = Netlist(args.patched, masters)
    old = Cones(release, masters, functions)
    new = Cones(patched, masters, functions)
    old_points = old.endpoints()
    new_points = new.endpoints()

    old_registers = {key: name for name, key in old.registers.items()}
    new_registers = {key: name for name, key in new.registers.items()}
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))
    for key in set(new_registers) & set(old_registers):
        old_master = release.cells[old_registers[key]]["master"]
        new_master = patched.cells[new_registers[key]]["master"]
        if function(old_master) != function(new_master):
            fail(f"register {key} changes from {old_master} to {new_master}")
    added_set = set(added_registers)
    removed_set = set(removed_registers)

    changed = []
    for key, (_, _, value) in sorted(new_points.items()):
        if key in old_points and old_points[key][2] != value:
            changed.append(key)
    for key in old_points:
        if key not in new_points and not (key[0] == "register" and key[1] in removed_set):
            fail(f"endpoint {' '.join(key[1:])} is gone from the patched netlist")
    for key in new_points:
        if key not in old_points and not (key[0] == "register" and key[1] in added_set):
            fail(f"endpoint {' '.join(key[1:])} is new in the patched netlist")

    # ROUTED NETLIST
    # The layout's timing repair rebuilt some logic under the synthesized
    # names, so the gates that the patched cones may share, and the nets that
    # a fold takes, are found in the netlist of the routed database itself.
    routed = Netlist(args.layout, masters)
    lay = Cones(routed, masters, functions)
    lay_points = lay.endpoint_nets()

    # Nets of the routed netlist that a removed register reaches through logic
    # go with it, so that no fold or shared gate may take them.
    tainted = set()
    front = []
    for key in removed_registers:
        name = old_registers[key]
        if name in routed.cells:
            front.extend(net for pin, net in routed.cells[name]["pins"].items()
                         if masters[routed.cells[name]["master"]]["pins"][pin]["direction"] == "OUTPUT")
    while front:
        net = front.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, _ in routed.loads.get(net, ()):
            master = routed.cells[name]["master"]
            if masters[master]["block"] or is_sequential(master, masters):
                continue
            front.extend(net_out for pin, net_out in routed.cells[name]["pins"].items()
                         if masters[master]["pins"][pin]["direction"] == "OUTPUT")

    # SHARED RELEASE NETS
    # A patched net with the signature of a routed gate's output is taken
    # from that gate. Nets that are nearly constant over the patterns are
    # never shared, since two such functions can agree on every pattern.
    release_net = {}
    for net, (kind, *rest) in routed.driver.items():
        if kind != "cell":
            continue
        name, pin = rest
        master = routed.cells[name]["master"]
        if masters[master]["block"] or is_sequential(master, masters):
            continue
        if TRANSPARENT.match(function(master)) or net in lay.weak or net in tainted:
            continue
        release_net.setdefault(lay.of(net), (name, pin))

    # PATCHED CONES
    gates = {}
    gate_order = []
    references = {}
    reused = set()

    def reference(net):
        if net in references:
            return references[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in references:
                stack.pop()
                continue
            leaf = new.leaf(current)
            if leaf is not None:
                kind = leaf[0]
                if kind == "undriven":
                    fail(f"net {current} of the patched netlist has no driver")
                if kind == "port":
                    references[current] = ("port", leaf[1])
                elif kind == "constant":
                    references[current] = ("constant", str(leaf[1]))
                elif kind == "macro":
                    references[current] = ("pin", leaf[1], leaf[2])
                elif leaf[1] in added_set:
                    references[current] = ("pin", new_registers[leaf[1]], leaf[2])
                else:
                    references[current] = ("pin", old_registers[leaf[1]], leaf[2])
                stack.pop()
                continue
            value = new.of(current)
            if value in release_net and current not in new.weak:
                name, pin = release_net[value]
                references[current] = ("pin", name, pin)
                reused.add(name)
                stack.pop()
                continue
            _, name, pin = patched.driver[current]
            inputs = new.inputs(name)
            master = function(patched.cells[name]["master"])
            if TRANSPARENT.match(master) and len(inputs) == 1:
                source = inputs[0][1]
                if source not in references:
                    stack.append(source)
                    continue
                references[current] = references[source]
                stack.pop()
                continue
            pending = [input_net for _, input_net in inputs if input_net not in references]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            gate = args.prefix + re.sub(r"[^\w.]", "_", name).strip("_")
            if gate not in gates:
                gates[gate] = {"master": patched.cells[name]["master"],
                               "inputs": [(input_pin, references[input_net]) for input_pin, input_net in inputs],
                               "outputs": {}}
                gate_order.append(gate)
            output_net = args.prefix + "net_" + re.sub(r"[^\w]", "_", current).strip("_")
            gates[gate]["outputs"][pin] = output_net
            references[current] = ("net", output_net)
        return references[net]

    # DIFFERENCE NETS
    # Where the patched and the released next state differ exactly by a net
    # that either netlist already holds, the endpoint keeps its released cone
    # and one gate folds that net in: an OR where the change only sets bits,
    # an AND where it only clears them, else an XOR. Otherwise the patched cone
    # is copied.
    mask = (1 << SIGNATURE_BITS) - 1
    release_any = {}
    for net in routed.driver:
        value = lay.first.get(net)
        if value is None or net in tainted:
            continue
        kind = routed.driver[net]
        if kind[0] == "cell" and TRANSPARENT.match(function(routed.cells[kind[1]]["master"])):
            continue
        release_any.setdefault(value, net)
    patched_any = {}
    for net in patched.driver:
        if net in new.first:
            patched_any.setdefault(new.first[net], net)

    def release_reference(net):
        kind = routed.driver[net]
        if kind[0] == "port":
            return ("port", kind[1])
        return ("pin", kind[1], kind[2])

    # A fold found on the patterns is tried again on independent ones, which
    # must give the patched next state exactly as well.
    def value_of(side, net, seed):
        cones = lay if side == "release" else new
        return cones.cone_values(net, functions, seed)[net]

    def fold_kind(delta, old_value):
        if delta & old_value == 0:
            return "set"
        if delta & ~old_value & mask == 0:
            return "clear"
        return "flip"

    def fold_holds(key, kind, operands):
        for seed in VERIFY_SEEDS:
            before = value_of("release", lay_points[key], seed)
            after = value_of("patched", new_points[key][1], seed)
            change = mask
            for side, net, inverted in operands:
                value = value_of(side, net, seed)
                change &= value ^ mask if inverted else value
            if kind == "set" and before | change != after:
                return False
            if kind == "clear" and before & ~change & mask != after:
                return False
            if kind == "flip" and before ^ change != after:
                return False
        return True

    def operand_reference(side, net):
        if side == "release":
            ref = release_reference(net)
            if ref[0] == "pin":
                reused.add(ref[1])
            return ref
        return reference(net)

    FOLD_GATES = {
        "set": ("sg13g2_or2_1", "A", "B", "X"),
        "clear": ("sg13g2_nor2b_1", "B_N", "A", "Y"),
        "flip": ("sg13g2_xor2_1", "A", "B", "Y"),
    }

    def difference(key):
        if key not in lay_points or lay_points[key] in tainted:
            return None
        old_value = lay.kept[lay_points[key]]
        new_value = new.kept[new_points[key][1]]
        delta = old_value ^ new_value
        kind = fold_kind(delta, old_value)
        for inverted in (False, True):
            target = pattern_digest(delta ^ mask if inverted else delta)
            if target in release_any:
                side, net = "release", release_any[target]
            elif target in patched_any:
                side, net = "patched", patched_any[target]
            else:
                continue
            if not fold_holds(key, kind, [(side, net, inverted)]):
                continue
            ref = operand_reference(side, net)
            if inverted:
                name = args.prefix + "invert_" + re.sub(r"[^\w]", "_", "_".join(str(part) for part in key[1:])).strip("_")
                gates[name] = {"master": "sg13g2_inv_1", "inputs": [("A", ref)], "outputs": {"Y": name + "_net"}}
                gate_order.append(name)
                ref = ("net", name + "_net")
            return FOLD_GATES[kind], ref
        if args.cover and kind != "flip":
            found = cover(key, delta, kind, new_value)
            if found is not None:
                return found
        return pair(key, delta, kind)

    # With --cover, a set may also take a net that holds the difference and
    # stays inside the patched next state, and a clear one that holds the
    # difference and stays outside it: one gate where a pair takes two.
    def cover(key, delta, kind, new_value):
        candidates = []
        for cones, netlist, side in ((lay, routed, "release"), (new, patched, "patched")):
            values = cones.cone_values(lay_points[key] if side == "release" else new_points[key][1], functions)
            for net, value in values.items():
                driver = netlist.driver.get(net)
                if driver is None or (side == "release" and net in tainted):
                    continue
                if driver[0] == "cell" and TRANSPARENT.match(function(netlist.cells[driver[1]]["master"])):
                    continue
                for inverted in (False, True):
                    oriented = value ^ mask if inverted else value
                    outside = oriented & ~new_value & mask if kind == "set" else oriented & new_value
                    if oriented & delta == delta and outside == 0:
                        candidates.append((inverted, side != "release", oriented.bit_count(), side, net))
        # Every net that holds, up to COVER_CHOICES of one polarity, is
        # offered, and the layout takes the one nearest its spare.
        # A net of the patched cone is offered only where the layout holds it
        # already, at a register, port or macro pin, so that no gate is
        # copied for a choice that the layout may not take.
        choices = []
        for inverted, _, _, side, net in sorted(candidates):
            if side == "patched" and new.leaf(net) is None:
                continue
            if choices and inverted != choices[0][0]:
                break
            if fold_holds(key, kind, [(side, net, inverted)]):
                choices.append((inverted, side, net))
                if len(choices) == COVER_CHOICES:
                    break
        if not choices:
            return None
        refs = [operand_reference(side, net) for _, side, net in choices]
        ref = refs[0] if len(refs) == 1 else ("any",) + tuple(refs)
        if choices[0][0]:
            name = args.prefix + "invert_" + re.sub(r"[^\w]", "_", "_".join(str(part) for part in key[1:])).strip("_")
            gates[name] = {"master": "sg13g2_inv_1", "inputs": [("A", ref)], "outputs": {"Y": name + "_net"}}
            gate_order.append(name)
            ref = ("net", name + "_net")
        return FOLD_GATES[kind], ref

    # A difference that no net holds may still be the AND of two nets of the
    # two cones, either of them inverted: the new gate and a select, say.
    def pair(key, delta, kind):
        candidates = []
        for cones, netlist, side in ((lay, routed, "release"), (new, patched, "patched")):
            values = cones.cone_values(lay_points[key] if side == "release" else new_points[key][1], functions)
            for net, value in values.items():
                driver = netlist.driver.get(net)
                if driver is None or (side == "release" and net in tainted):
                    continue
                if side == "release" and driver[0] == "cell":
                    if TRANSPARENT.match(function(netlist.cells[driver[1]]["master"])):
                        continue
                for inverted in (False, True):
                    oriented = value ^ mask if inverted else value
                    if oriented & delta == delta and oriented.bit_count() <= SIGNATURE_BITS // 2:
                        candidates.append((oriented.bit_count(), side, net, inverted, oriented))
        candidates.sort(key=lambda entry: entry[0])
        candidates = candidates[:PAIR_CANDIDATES]
        tried = 0
        for first in range(len(candidates)):
            excess = candidates[first][4] & ~delta
            for second in range(first + 1, len(candidates)):
                if candidates[second][4] & excess:
                    continue
                chosen = (candidates[first], candidates[second])
                tried += 1
                if tried > PAIR_TRIALS:
                    return None
                if not fold_holds(key, kind, [(side, net, inverted) for _, side, net, inverted, _ in chosen]):
                    continue
                (a_side, a_net, a_inverted), (b_side, b_net, b_inverted) = [entry[1:4] for entry in chosen]
                a_ref = operand_reference(a_side, a_net)
                b_ref = operand_reference(b_side, b_net)
                if a_inverted and b_inverted:
                    master, inputs, output = "sg13g2_nor2_1", [("A", a_ref), ("B", b_ref)], "Y"
                elif a_inverted:
                    master, inputs, output = "sg13g2_nor2b_1", [("A", a_ref), ("B_N", b_ref)], "Y"
                elif b_inverted:
                    master, inputs, output = "sg13g2_nor2b_1", [("A", b_ref), ("B_N", a_ref)], "Y"
                else:
                    master, inputs, output = "sg13g2_and2_1", [("A", a_ref), ("B", b_ref)], "X"
                name = args.prefix + "pair_" + re.sub(r"[^\w]", "_", "_".join(str(part) for part in key[1:])).strip("_")
                gates[name] = {"master": master, "inputs": inputs, "outputs": {output: name + "_net"}}
                gate_order.append(name)
                return FOLD_GATES[kind], ("net", name + "_net")
        return None

    # With --cover, an endpoint whose new next state a routed net already
    # carries, as where a change takes back an earlier one, is rewired to that
    # net with no gate, once independent patterns agree.
    carriers = defaultdict(list)
    for candidate, (kind, *rest) in routed.driver.items():
        if kind == "cell" and candidate not in tainted and candidate not in lay.weak:
            carriers[lay.of(candidate)].append(candidate)

    def existing(key):
        for candidate in carriers.get(new.of(new_points[key][1]), ()):
            if candidate == lay_points.get(key):
                continue
            if all(value_of("release", candidate, seed) == value_of("patched", new_points[key][1], seed)
                   for seed in VERIFY_SEEDS):
                return release_reference(candidate)
        return None

    copy_names = [name for name in args.copy.split(",") if name]

    def copied_register(key):
        return key[0] == "register" and any(key[1] == name or key[1].endswith("." + name) for name in copy_names)

    rewires = []
    folded = 0
    direct = 0
    copied = set()
    for key in changed:
        name, net, _ = new_points[key]
        if key[0] == "port":
            target, pin = key[1], ""
        elif key[0] == "macro":
            target, pin = key[1], key[2]
        else:
            target, pin = old_registers[key[1]], key[2]
        carrier = existing(key) if args.cover and key[0] != "port" and pin != "CLK" else None
        if carrier is not None:
            rewires.append(("pin", target, pin, carrier))
            direct += 1
            continue
        found = None
        if key[0] != "port" and pin != "CLK" and not copied_register(key):
            found = difference(key)
        if found is None:
            rewires.append(("port" if key[0] == "port" else "pin", target, pin, reference(net)))
            copied.add(key)
            continue
        (master, keep_pin, delta_pin, output_pin), ref = found
        gate = args.prefix + "fold_" + re.sub(r"[^\w]", "_", f"{target}_{pin}").strip("_")
        output_net = gate + "_net"
        gates[gate] = {"master": master, "inputs": [(keep_pin, ("endpoint", target, pin)), (delta_pin, ref)],
                       "outputs": {output_pin: output_net}}
        gate_order.append(gate)
        rewires.append(("pin", target, pin, ("net", output_net)))
        folded += 1

    flops = []
    for key in added_registers:
        name = new_registers[key]
        cell = patched.cells[name]
        view = masters[cell["master"]]["pins"]
        connections = []
        for pin, net in sorted(cell["pins"].items()):
            if view[pin]["direction"] == "INPUT":
                connections.append((pin, reference(net)))
        outputs = {pin: net for pin, net in cell["pins"].items() if view[pin]["direction"] == "OUTPUT"}
        flops.append((name, cell["master"], connections, outputs))

    # RELEASE GATES LEFT WITHOUT LOADS
    # An estimate on the synthesized netlist: the routed one also holds repair
    # buffers on these cones, which the layout stage removes and counts.
    live = set()
    front = []
    changed_set = copied
    for key, (_, net, _) in old_points.items():
        if key in changed_set or (key[0] == "register" and key[1] in removed_set):
            continue
        front.append(net)
    front.extend(net for name in reused if name in release.cells for net in release.cells[name]["pins"].values())
    while front:
        net = front.pop()
        if net in live:
            continue
        live.add(net)
        driver = release.driver.get(net)
        if driver is None or driver[0] != "cell":
            continue
        master = release.cells[driver[1]]["master"]
        if masters[master]["block"] or is_sequential(master, masters):
            continue
        front.extend(input_net for _, input_net in old.inputs(driver[1]))
    dead = set()
    front = [old_points[key][1] for key in changed_set if key in old_points]
    for key in removed_registers:
        cell = release.cells[old_registers[key]]
        front.extend(net for pin, net in cell["pins"].items()
                     if masters[cell["master"]]["pins"][pin]["direction"] == "INPUT")
    seen = set()
    while front:
        net = front.pop()
        if net in seen or net in live:
            continue
        seen.add(net)
        driver = release.driver.get(net)
        if driver is None or driver[0] != "cell":
            continue
        master = release.cells[driver[1]]["master"]
        if masters[master]["block"] or is_sequential(master, masters):
            continue
        dead.add(driver[1])
        front.extend(input_net for _, input_net in old.inputs(driver[1]))

    # EDIT LIST
    os.makedirs(args.out, exist_ok=True)

    def ref_text(ref):
        if ref[0] == "any":
            return "{any " + " ".join(tcl_list(list(choice)) for choice in ref[1:]) + "}"
        return tcl_list(list(ref))

    with open(os.path.join(args.out, "edits.tcl"), "w") as edits:
        edits.write(f"# Written by flow/eco_cones.py from {args.release} and {args.patched}.\n")
        edits.write(f"set eco_prefix {args.prefix}\n")
        edits.write("set eco_gates {\n")
        for gate in gate_order:
            entry = gates[gate]
            inputs = " ".join(f"{input_pin} {ref_text(ref)}" for input_pin, ref in entry["inputs"])
            outputs = " ".join(f"{pin} {net}" for pin, net in sorted(entry["outputs"].items()))
            edits.write(f"  {{{gate} {entry['master']} {{{inputs}}} {{{outputs}}}}}\n")
        edits.write("}\n")
        edits.write("set eco_flops {\n")
        for name, master, connections, outputs in flops:
            inputs = " ".join(f"{pin} {ref_text(ref)}" for pin, ref in connections)
            output_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(outputs.items()))
            edits.write(f"  {{{tcl_word(name)} {master} {{{inputs}}} {{{output_list}}}}}\n")
        edits.write("}\n")
        edits.write("set eco_removed_flops {\n")
        for key in removed_registers:
            edits.write(f"  {tcl_word(old_registers[key])}\n")
        edits.write("}\n")
        edits.write("set eco_rewires {\n")
        for kind, target, pin, ref in rewires:
            edits.write(f"  {{{kind} {tcl_word(target)} {{{pin}}} {ref_text(ref)}}}\n")
        edits.write("}\n")

    record = {
        "changed_endpoints": [list(key) for key in changed],
        "new_registers": added_registers,
        "removed_registers": removed_registers,
        "gates": {gate: gates[gate] for gate in gate_order},
        "reused_release_gates": sorted(reused),
        "release_gates_left_without_loads": sorted(dead),
    }
    with open(os.path.join(args.out, "edits.json"), "w") as output:
        json.dump(record, output, indent=1)

    # LAYOUT BOUNDS
    # Sign-off's frozen figures may exceed the cone comparison's own counts by
    # the buffers, ties and clock buffers that the layout adds and the repair
    # buffers and diodes that go with the dead gates. The placement buffers
    # every new wire of over 150 um, and the new cells spread over up to a
    # quarter of the core, so two buffers are allowed for each added cell.
    # Removed cells and rerouted nets may be twice the count, and each figure
    # ten more. No start cell may move.
    nets = set()
    for entry in gates.values():
        nets.update(entry["outputs"].values())
        nets.update(ref for _, ref in entry["inputs"] if ref[0] != "constant")
    for _, target, pin, ref in rewires:
        nets.add(ref)
        nets.add((target, pin))
    for name, _, connections, outputs in flops:
        nets.update(ref for _, ref in connections if ref[0] != "constant")
        nets.update(outputs.values())
        nets.add((name, "scan"))
    added = len(gate_order) + len(flops)
    removed = len(dead) + len(removed_registers)
    bounds = [
        ("cells_added", added, 3 * added + 10),
        ("cells_removed", None, 2 * removed + 10),
        ("cells_moved", None, 0),
        ("nets_rerouted", None, 2 * len(nets) + 10),
    ]
    with open(os.path.join(args.out, "goals.toml"), "w") as goals:
        goals.write("# Written by flow/eco_cones.py: bounds on the ECO's layout changes, from the cone comparison.\n")
        for figure, low, high in bounds:
            goals.write(f'\n[[goal]]\nfigure = "{figure}"\n')
            if low is not None:
                goals.write(f"min = {low}\n")
            goals.write(f"max = {high}\n")

    changed_registers = sorted({key[1] for key in changed if key[0] == "register"})
    lines = [
        f"changed endpoints {len(changed)}",
        f"changed registers {len(changed_registers)}",
        f"new registers {len(added_registers)}",
        f"removed registers {len(removed_registers)}",
        f"gates added {len(gate_order)}",
        f"endpoints folded with a difference net {folded}",
        f"endpoints rewired to a net that carries their next state {direct}",
        f"release gates shared {len(reused)}",
        f"release gates left without loads {len(dead)}",
    ]
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
        for key in changed:
            summary.write("changed " + " ".join(key) + "\n")
        for key in added_registers:
            summary.write(f"new {key}\n")
        for key in removed_registers:
            summary.write(f"removed {key}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
