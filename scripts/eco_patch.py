#!/usr/bin/env python3
"""Functional ECO patch: copy the changed cones of a new synthesis into an existing netlist."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="netlist of the layout to patch")
parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
parser.add_argument("--def", dest="layout", required=True, help="placed DEF of the old netlist")
parser.add_argument("--lib", action="append", required=True, help="Liberty of the standard cells")
parser.add_argument("--flop-map", required=True, help="plain flop to scan flop, as pairs: A B C D")
parser.add_argument("--expect-registers", type=int, required=True, help="registers that the change adds")
parser.add_argument("--inserted-port", action="append", default=[], help="an output that the layout adds, e.g. scan_out")
parser.add_argument("--patterns", type=int, default=4096)
parser.add_argument("--out", required=True, help="the patch, as procedure calls for the layout script")
parser.add_argument("--report", required=True)
parser.add_argument("--netlist-out", help="the patched netlist in Verilog, with plain flops, for an early equivalence check")
args = parser.parse_args()

sys.setrecursionlimit(100000)

# LIBERTY
# Each cell gets its input pins, its output functions, and whether it holds state. State outputs, like ports and
# macro outputs, are free inputs of the combinational logic.


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text):
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position]


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|").replace("^", "^")
    python = re.sub(r"\b0\b", "ZERO", python)
    python = re.sub(r"\b1\b", "ONE", python)
    return python


cells = {}
for path in args.lib:
    for name, body in cell_blocks(read_text(path)):
        sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
        inputs, outputs = [], {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            start = pin.end()
            end = body.find("pin (", start)
            chunk = body[start:end if end > 0 else len(body)]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                outputs[pin.group(1)] = compile_function(function.group(1)) if function else None
        cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}

# NETLISTS


class Netlist:
    def __init__(self, path):
        self.instances = {}     # name: (master, {pin: net})
        self.driver = {}        # net: (instance, pin), or ("port", name)
        self.loads = defaultdict(list)
        self.inputs, self.outputs = [], []
        self.alias = {}
        self.parse(read_text(path))

    @staticmethod
    def name(token):
        token = token.strip()
        return token[1:].strip() if token.startswith("\\") else token

    def expand(self, expression, widths):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in self.split(expression[1:-1]):
                bits.extend(self.expand(part, widths))
            return bits
        if re.fullmatch(r"\d+'[bB][01]+", expression):
            return ["1'b" + bit for bit in expression.split("'")[1][1:]]
        name = self.name(expression)
        select = re.fullmatch(r"(.+?)\s*\[(\d+)\]", name) if not expression.startswith("\\") else None
        if select is None and expression.startswith("\\"):
            return [name]
        if select:
            return [f"{select.group(1)}[{select.group(2)}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    @staticmethod
    def split(text):
        parts, depth, current = [], 0, ""
        for char in text:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        return [part for part in parts if part.strip()]

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.header = text[:text.index(";") + 1]
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        widths = {}
        self.widths = widths
        self.declarations = []
        for statement in re.split(r";", body):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration and declaration.group(1) != "wire":
                self.declarations.append(statement)
            if declaration:
                for item in declaration.group(5).split(","):
                    name = self.name(item)
                    if declaration.group(2):
                        widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    bits = self.expand(name, widths) if declaration.group(2) else [name]
                    if declaration.group(1) == "input":
                        self.inputs.extend(bits)
                    elif declaration.group(1) == "output":
                        self.outputs.extend(bits)
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assignment:
                left = self.expand(assignment.group(1), widths)
                right = self.expand(assignment.group(2), widths)
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise SystemExit(f"unparsed statement: {statement[:120]}")
            master, name = instance.group(1), self.name(instance.group(2))
            pins = {}
            for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                if not connection.group(2).strip():
                    continue
                bits = self.expand(connection.group(2), widths)
                if len(bits) == 1:
                    pins[connection.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{connection.group(1)}[{index}]"] = bit
            if pins:
                self.instances[name] = (master, pins)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def build(self):
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                output = cell["outputs"].keys() if cell else ()
                if cell is None and not pin_is_input(master, pin):
                    self.driver[net] = (name, pin)
                elif pin in output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


MACRO_INPUTS = re.compile(r"^(ce_in|we_in|addr_in|wd_in|w_mask_in|clk)(\[\d+\])?$")


def pin_is_input(master, pin):
    return bool(MACRO_INPUTS.match(pin))


old = Netlist(args.old)
new = Netlist(args.new)
old.build()
new.build()

unknown = {master for netlist in (old, new) for master, _ in netlist.instances.values()
           if master not in cells and not master.startswith("fakeram")}
if unknown:
    raise SystemExit(f"masters without a Liberty function: {sorted(unknown)[:10]}")

# RANDOM SIGNATURES
# A free input takes the same random word in both netlists when it has the same name there, so a net of the new
# netlist and a net of the old one with equal words and equal support compute the same function of the registers.
MASK = (1 << args.patterns) - 1


def free_key(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return ("undriven", net)
    if source[0] == "port":
        return ("port", net)
    return ("state", source[0], source[1])


def random_word(key, seed):
    digest = hashlib.sha256(repr((key, seed)).encode()).digest()
    return random.Random(digest).getrandbits(args.patterns)


class Evaluator:
    def __init__(self, netlist, seed, width=None, fixed=None):
        self.netlist = netlist
        self.seed = seed
        self.mask = MASK if width is None else (1 << width) - 1
        self.fixed = fixed or {}
        self.word = {}
        self.support = {}
        self.free_index = {}

    def index(self, key):
        return self.free_index.setdefault(key, len(self.free_index))

    def evaluate(self, net):
        if net in self.word:
            return self.word[net]
        if net.startswith("1'b"):
            self.word[net], self.support[net] = (self.mask if net.endswith("1") else 0), 0
            return self.word[net]
        netlist = self.netlist
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or cells.get(netlist.instances[source[0]][0], {}).get("sequential", True):
            key = shared_key(netlist, net)
            self.word[net] = self.fixed[key] if key in self.fixed else random_word(key, self.seed) & self.mask
            self.support[net] = 1 << support_bit(key)
            return self.word[net]
        instance, pin = source
        master, pins = netlist.instances[instance]
        values = {"ZERO": 0, "ONE": self.mask}
        support = 0
        for name in cells[master]["inputs"]:
            values[name] = self.evaluate(pins[name]) if name in pins else 0
            support |= self.support.get(pins.get(name), 0)
        self.word[net] = eval(cells[master]["outputs"][pin], {}, values) & self.mask
        self.support[net] = support
        return self.word[net]


support_bits = {}


def support_bit(key):
    return support_bits.setdefault(key, len(support_bits))


def shared_key(netlist, net):
    key = free_key(netlist, net)
    return key


# ENDPOINTS
# Data pins of registers and clock gates, macro inputs and output ports. Clock and scan pins are left out: the new
# flops get their clock from the tree and their scan pins from the stitch.
SKIPPED_PINS = {"CLK", "SE", "SI"}


def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is not None and not cell["sequential"]:
            continue
        for pin, net in pins.items():
            if cell is None and not pin_is_input(master, pin):
                continue
            if cell is not None and (pin not in cell["inputs"] or pin in SKIPPED_PINS):
                continue
            points[(name, pin)] = net
    for port in netlist.outputs:
        if re.sub(r"\[\d+\]$", "", port) not in args.inserted_port:
            points[("port", port)] = netlist.resolve(port)
    return points


old_points = endpoints(old)
new_points = endpoints(new)
old_eval = Evaluator(old, 1)
new_eval = Evaluator(new, 1)


def signature(evaluator, net):
    return evaluator.evaluate(net), evaluator.support[net]


new_registers = sorted({name for name, pin in new_points if name != "port" and name not in old.instances
                        and cells.get(new.instances[name][0], {}).get("sequential")})
missing = sorted({name for name, pin in old_points if name != "port" and name not in new.instances
                  and cells.get(old.instances[name][0], {}).get("sequential") and not old.instances[name][0].startswith("ICG")})
# An endpoint whose words agree but whose support differs either reads a register only in rare states, or carries a
# redundant input that synthesis left in one of the two netlists. Where the two supports together have few enough
# registers, every state is tried and settles which. Otherwise an endpoint that only gained registers is taken as
# unchanged: such an input is redundant (x or not x), and a change it hides fails the equivalence checks of the
# patched and the final netlists. One that lost a register is taken as changed, as a check that no longer reads a bit.
EXHAUSTIVE_LIMIT = 20


def truth_column(index, count):
    block = 1 << index
    return int(("1" * block + "0" * block) * ((1 << count) // (2 * block)), 2)


def same_in_every_state(old_net, new_net):
    support = old_eval.support[old_net] | new_eval.support[new_net]
    keys = [key for key, bit in support_bits.items() if support >> bit & 1]
    if len(keys) > EXHAUSTIVE_LIMIT:
        return None
    fixed = {key: truth_column(index, len(keys)) for index, key in enumerate(keys)}
    width = 1 << len(keys)
    return Evaluator(old, 3, width, fixed).evaluate(old_net) == Evaluator(new, 3, width, fixed).evaluate(new_net)


changed = []
redundant = []
for point, net in sorted(new_points.items()):
    if point[0] != "port" and point[0] in new_registers:
        changed.append(point)
        continue
    if point not in old_points:
        raise SystemExit(f"endpoint {point} of the new netlist is not in the old one")
    old_word, old_support = signature(old_eval, old_points[point])
    new_word, new_support = signature(new_eval, net)
    if old_word != new_word:
        changed.append(point)
    elif old_support != new_support:
        same = same_in_every_state(old_points[point], net)
        if same is None:
            same = not old_support & ~new_support
        (redundant if same else changed).append(point)

# CONE COPY
# Each changed endpoint takes the new netlist's cone, cut wherever an old net computes the same function. A cut
# needs equal words and equal support, and a word that is neither almost always 0 nor almost always 1, since a rare
# difference can hide in such a word.
positions = {}
with open(args.layout) as handle:
    in_components = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

old_by_signature = defaultdict(list)
for net in list(old.driver):
    if net.startswith("1'b"):
        continue
    old_by_signature[signature(old_eval, net)].append(net)

BUFFERS = re.compile(r"^(BUF|HB|INV)")
minimum_ones = max(4, args.patterns // 512)

added_cells = []        # (name, master)
added_flops = []        # (name, master, gate)
added_nets = []
connections = []        # (instance, pin, net)
copied = {}
flop_map = dict(zip(args.flop_map.split()[0::2], args.flop_map.split()[1::2]))
eco_index = [0]


def fresh(prefix):
    eco_index[0] += 1
    return f"r11_{prefix}_{eco_index[0]}"


def distance(net, near):
    source = old.driver.get(net)
    if near is None or source is None or source[0] == "port" or source[0] not in positions:
        return 0
    x, y = positions[source[0]]
    return abs(x - near[0]) + abs(y - near[1])


def old_match(net, near):
    word, support = signature(new_eval, net)
    ones = bin(word).count("1")
    free = new.driver.get(net) is None or new.driver[net][0] == "port" or \
        cells.get(new.instances[new.driver[net][0]][0], {}).get("sequential", True)
    if not free and (ones < minimum_ones or ones > args.patterns - minimum_ones):
        return None
    candidates = old_by_signature.get((word, support), [])
    if not candidates:
        return None
    plain = [candidate for candidate in candidates
             if old.driver[candidate][0] == "port" or not BUFFERS.match(old.instances[old.driver[candidate][0]][0])]
    return min(plain or candidates, key=lambda candidate: (distance(candidate, near), candidate))


def gate_of(net):
    source = new.driver.get(net)
    while source and source[0] != "port" and not new.instances[source[0]][0].startswith("ICG"):
        master, pins = new.instances[source[0]]
        source = new.driver.get(pins[cells[master]["inputs"][0]])
    if not source or source[0] == "port":
        raise SystemExit(f"no clock gate drives {net}")
    return source[0]


def copy_net(net, near):
    if net in copied:
        return copied[net]
    match = old_match(net, near)
    if match is not None:
        copied[net] = match
        return match
    instance, pin = new.driver[net]
    master, pins = new.instances[instance]
    target = fresh("net")
    added_nets.append(target)
    copied[net] = target
    if instance in new_registers:
        flop = instance
        added_flops.append((flop, flop_map.get(master, master), gate_of(pins["CLK"])))
        connections.append((flop, pin, target))
        connections.append((flop, "D", copy_net(pins["D"], near)))
        return target
    name = fresh("cell")
    added_cells.append((name, master))
    for input_pin in cells[master]["inputs"]:
        if input_pin in pins:
            connections.append((name, input_pin, copy_net(pins[input_pin], near)))
    connections.append((name, pin, target))
    return target


# ONE-NET REPAIR
# Endpoints whose words agree but whose support lost a register differ only in rare states, as a check that no
# longer reads a bit. Where one old net can take the function of a new net and so mend all of them, only that net's
# loads move, to a copy of the new net's cone.
rare = [point for point in changed if point[0] not in new_registers and point[0] != "port"
        and signature(new_eval, new_points[point])[0] == signature(old_eval, old_points[point])[0]]
repaired = set()


def fanout_endpoints(net):
    seen, stack, found = {net}, [net], set()
    while stack:
        for instance, pin in old.loads.get(stack.pop(), []):
            master = old.instances[instance][0]
            cell = cells.get(master)
            if cell is None or cell["sequential"]:
                if (instance, pin) in old_points:
                    found.add((instance, pin))
                continue
            for output, function in cell["outputs"].items():
                following = old.instances[instance][1].get(output)
                if following and following not in seen:
                    seen.add(following)
                    stack.append(following)
    for port in old.outputs:
        if ("port", port) in old_points and old.resolve(port) in seen:
            found.add(("port", port))
    return found


def substituted(net, word, support, points):
    trial = Evaluator(old, 1)
    trial.word[net], trial.support[net] = word, support
    trial.free_index = old_eval.free_index
    return all(signature(trial, old_points[point]) == signature(new_eval, new_points[point]) for point in points)


groups = defaultdict(list)
for point in rare:
    groups[old_eval.support[old_points[point]] & ~new_eval.support[new_points[point]]].append(point)
new_by_signature = defaultdict(list)
if groups:
    for net in new.driver:
        if not net.startswith("1'b"):
            new_by_signature[signature(new_eval, net)].append(net)
for removed, group in groups.items():
    candidates = sorted({net for net in old_eval.word if old_eval.support.get(net, 0) & removed
                         and old.driver.get(net, ("port",))[0] != "port"
                         and not cells.get(old.instances[old.driver[net][0]][0], {}).get("sequential", True)},
                        key=lambda net: (-bin(old_eval.support[net]).count("1"), net))
    for net in candidates:
        points = fanout_endpoints(net)
        if not set(group) <= points or not points <= set(changed):
            continue
        word, support = old_eval.word[net], old_eval.support[net] & ~removed
        replacement = next((candidate for candidate in sorted(new_by_signature.get((word, support), []))
                            if substituted(net, word, support, points)), None)
        if replacement is None:
            continue
        target = copy_net(replacement, positions.get(group[0][0]))
        for instance, pin in old.loads[net]:
            connections.append((instance, pin, target))
        repaired |= points
        print(f"one-net repair: {net} takes the function of {replacement}, for {len(points)} endpoints")
        break

for point in changed:
    if point[0] == "port":
        raise SystemExit(f"output port {point[1]} changed, which the change must not do")
    if point[0] in new_registers or point in repaired:
        continue
    near = positions.get(point[0])
    target = copy_net(new_points[point], near)
    connections.append((point[0], point[1], target))

for flop in new_registers:
    master, pins = new.instances[flop]
    output = [pin for pin in pins if pin in cells[master]["outputs"]][0]
    if pins[output] not in copied:
        copy_net(pins[output], None)

if len(new_registers) != args.expect_registers or missing:
    raise SystemExit(f"registers added: {len(new_registers)} (expected {args.expect_registers}), "
                     f"removed: {missing[:5]}")

# CHECK
# The patched old netlist must give every endpoint of the new netlist its function, on a second draw of words.
patched = Netlist.__new__(Netlist)
patched.instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
patched.alias, patched.inputs, patched.outputs = dict(old.alias), list(old.inputs), list(old.outputs)
patched.widths = old.widths
patched.driver, patched.loads = {}, defaultdict(list)
for name, master in added_cells:
    patched.instances[name] = (master, {})
for name, master, gate in added_flops:
    patched.instances[name] = (new.instances[name][0], {})
for instance, pin, net in connections:
    patched.instances[instance][1][pin] = net
patched.build()
check_old = Evaluator(patched, 2)
check_new = Evaluator(new, 2)
# The endpoints taken as unchanged despite their support are held to their words alone.
mismatches = []
for point, net in new_points.items():
    patched_net = patched.instances[point[0]][1][point[1]] if point[0] != "port" else patched.resolve(point[1])
    expected, found = signature(check_new, net), signature(check_old, patched_net)
    if point in redundant:
        expected, found = expected[0], found[0]
    if expected != found:
        mismatches.append(point)
if mismatches:
    raise SystemExit(f"the patched netlist differs at {len(mismatches)} endpoints, such as {mismatches[:5]}")

# OUTPUT


def verilog_name(netlist, net):
    if net.startswith("1'b"):
        return net
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if bit and bit.group(1) in netlist.widths:
        return net
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "


if args.netlist_out:
    ports = set(patched.inputs) | set(patched.outputs)
    nets = {net for _, pins in patched.instances.values() for net in pins.values()} - ports
    for name, master, gate in added_flops:
        patched.instances[name][1]["CLK"] = old.instances[gate][1]["GCLK"]
    with open(args.netlist_out, "w") as handle:
        handle.write(old.header + "\n")
        for declaration in old.declarations:
            handle.write(f"  {declaration};\n")
        for net in sorted(net for net in nets if not net.startswith("1'b")):
            handle.write(f"  wire {verilog_name(patched, net)};\n")
        for target, source in old.alias.items():
            handle.write(f"  assign {verilog_name(patched, target)} = {verilog_name(patched, source)};\n")
        for name, (master, pins) in patched.instances.items():
            connections_text = ", ".join(f".{pin}({verilog_name(patched, net)})" for pin, net in pins.items()
                                         if "[" not in pin)
            buses = defaultdict(dict)
            for pin, net in pins.items():
                if "[" in pin:
                    bus, index = pin[:-1].split("[")
                    buses[bus][int(index)] = verilog_name(patched, net)
            for bus, bits in buses.items():
                joined = ", ".join(bits[index] for index in sorted(bits, reverse=True))
                connections_text += f", .{bus}({{{joined}}})"
            handle.write(f"  {master} {verilog_name(patched, name)} ({connections_text.lstrip(', ')});\n")
        handle.write("endmodule\n")

# The layout database keeps the escapes of a flat name's brackets in instance names, so the patch writes them too.
def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


with open(args.out, "w") as handle:
    handle.write("# Generated by scripts/eco_patch.py from the old layout's netlist and the new synthesis.\n")
    for net in added_nets:
        handle.write(f"eco_net {{{net}}}\n")
    for name, master in added_cells:
        handle.write(f"eco_cell {{{layout_name(name)}}} {master}\n")
    for name, master, gate in added_flops:
        handle.write(f"eco_flop {{{layout_name(name)}}} {master} {{{layout_name(gate)}}}\n")
    for instance, pin, net in connections:
        handle.write(f"eco_connect {{{layout_name(instance)}}} {pin} {{{net}}}\n")

with open(args.report, "w") as handle:
    handle.write(f"endpoints taken as unchanged, with equal words and a support that only gained registers or "
                 f"agrees in every state: {len(redundant)}\n")
    for point in redundant:
        handle.write(f"  {point[0]}/{point[1]}\n")
    handle.write(f"changed endpoints: {len(changed)}\n")
    for point in changed:
        handle.write(f"  {point[0]}/{point[1]}\n")
    handle.write(f"registers added: {len(added_flops)}\n")
    for name, master, gate in added_flops:
        handle.write(f"  {name} {master} on {gate}\n")
    handle.write(f"logic cells added: {len(added_cells)}\n")
    for name, master in added_cells:
        handle.write(f"  {name} {master}\n")
    handle.write(f"nets added: {len(added_nets)}\n")
    handle.write(f"connections: {len(connections)}\n")
print(f"changed endpoints: {len(changed)}, unchanged in function though their support differs: {len(redundant)}")
print(f"registers added: {len(added_flops)}, logic cells added: {len(added_cells)}, nets added: {len(added_nets)}, "
      f"connections: {len(connections)}")
