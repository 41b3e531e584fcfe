#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

import numpy as np

LANES = 6
FRAME = 35
CROSSINGS = 12
CANDIDATES = 4 * LANES
STUBS_PER_CANDIDATE = 8
STUB_CYCLES = CANDIDATES * STUBS_PER_CANDIDATE // 6

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = {"T0_KEEP": 2047, "T0_MOVE": 2047, "BETA_MIN": 192, "BETA_MAX": 1024, "BETA_SLOW": 282}

# Stub word fields: name, low bit, width
STUB_FIELDS = (("index", 0, 5), ("station", 5, 4), ("chamber", 9, 8), ("quality", 17, 3), ("time", 20, 16))
CANDIDATE_FIELDS = (("index", 0, 5), ("track", 5, 33))


class VirusError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin: [direction, capacitance in fF, width]
        self.functions = {}     # output pin: expression
        self.next_state = None  # expression of the state element's input
        self.state_names = set()
        self.clock_gate = False


def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z_0-9\[\]]*|[01]|[!*+^&|()']", text)


def parse_function(text):
    tokens = tokenize_function(text)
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
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise VirusError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise VirusError(f"cannot read function {text!r}")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise VirusError(f"cannot read function {text!r}")
    return tree


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_pins(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def sensitivities(text, rename=None):
    """Chance that the output follows a toggle of each input, with the other inputs at random."""
    tree = parse_function(text)
    pins = sorted(function_pins(tree))
    result = {}
    for pin in pins:
        others = [p for p in pins if p != pin]
        differing = 0
        for pattern in range(1 << len(others)):
            values = {p: (pattern >> i) & 1 for i, p in enumerate(others)}
            values[pin] = 0
            low = evaluate(tree, values)
            values[pin] = 1
            differing += low != evaluate(tree, values)
        result[pin] = differing / (1 << len(others))
    return result


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    group = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^(\w+)\s*:\s*(.+?)\s*;?\s*$")
    stack = []
    types = {}
    unit = 1.0
    current_type = None
    cell = None
    pin = None
    pin_name = None
    pending = ""
    with open_text(path) as handle:
        for raw in handle:
            line = pending + raw.strip()
            if line.endswith("\\"):
                pending = line[:-1]
                continue
            pending = ""
            match = group.match(line)
            if match:
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = [None, 0.0, 1]
                    pin_name = argument
                    cell.pins[argument] = pin
                elif kind == "type" and len(stack) == 2:
                    current_type = argument
                elif kind in ("ff", "latch") and cell is not None:
                    cell.state_names.update(name.strip() for name in argument.split(","))
                extra_open = line.count("{") - 1
            else:
                extra_open = line.count("{")
                found = attribute.match(line)
                if found:
                    key, value = found.group(1), found.group(2).strip().strip('"')
                    depth = len(stack)
                    if key == "capacitive_load_unit":
                        unit = 1000.0 if "pf" in line.lower() else 1.0
                    elif key == "bit_width" and current_type is not None and stack[-1] == "type":
                        types[current_type] = int(value)
                    elif cell is not None and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif cell is not None and depth == 3 and stack[-1] in ("pin", "bus"):
                        if key == "direction":
                            pin[0] = value
                        elif key == "capacitance":
                            pin[1] = float(value) * unit
                        elif key == "bus_type":
                            if value not in types:
                                raise VirusError(f"{path}: bus type {value} is not defined before its use")
                            pin[2] = types[value]
                        elif key == "function":
                            cell.functions[pin_name] = value
                    elif cell is not None and key in ("next_state", "data_in") and stack[-1] in ("ff", "latch"):
                        cell.next_state = value
            for _ in range(extra_open):
                stack.append("{")
            for _ in range(line.count("}")):
                if not stack:
                    raise VirusError(f"{path}: unbalanced braces")
                closed = stack.pop()
                if closed == "cell":
                    cell = None
                elif closed in ("pin", "bus"):
                    pin = None
                    pin_name = None
                elif closed == "type":
                    current_type = None
    if stack:
        raise VirusError(f"{path}: file ends inside a group")


def liberty_files(folder, macros):
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for library_group in LIBRARY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{library_group}_{vt}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise VirusError(f"expected one {library_group} {vt} SS library in {folder}, found {len(found)}")
            files.append(found[0])
    for macro in macros:
        path = folder / f"{macro}.lib"
        if not path.exists():
            raise VirusError(f"no Liberty for {macro} in {folder}")
        files.append(path)
    return files


# NETLIST
INSTANCE = re.compile(r"^[ \t]+(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


class Graph:
    def __init__(self):
        self.index = {}
        self.names = []
        self.load = []
        self.comb = []       # (from, to, sensitivity)
        self.register = []   # (from, to, sensitivity), taking one cycle
        self.drivers = {}
        self.instance_outputs = {}
        self.base_names = None

    def net(self, name):
        found = self.index.get(name)
        if found is None:
            found = len(self.names)
            self.index[name] = found
            self.names.append(name)
            self.load.append(0.0)
        return found


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


MACRO_DATA = {
    "fakeram7_256x32": ("wd_in", "rd_out"),
    "fakeregfile_32x46": ("wdata_in", "rdata_out"),
    "fakeregfile_64x64": ("wdata_in", "rdata_out"),
}


def read_netlist(path, cells):
    text = Path(path).read_text()
    graph = Graph()
    rules = {}
    count = 0
    for match in INSTANCE.finditer(text):
        kind, name, body = match.group(1), match.group(2), match.group(3)
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        cell = cells.get(kind)
        if cell is None:
            raise VirusError(f"{path}: instance {name} of {kind}, which no Liberty file defines")
        count += 1
        bits = {}
        for connection in CONNECTION.finditer(body):
            pin, nets = connection.group(1), split_nets(connection.group(2))
            if pin not in cell.pins:
                raise VirusError(f"{path}: {name} connects pin {pin}, which {kind} does not have")
            direction, capacitance, width = cell.pins[pin]
            if len(nets) != width:
                raise VirusError(f"{path}: {name}.{pin} has {len(nets)} nets for {width} bits")
            for position, net_name in enumerate(nets):
                bit = f"{pin}[{width - 1 - position}]" if width > 1 else pin
                if net_name.startswith(("1'b", "1'h")):
                    continue
                net = graph.net(net_name)
                bits[bit] = net
                if direction == "input":
                    graph.load[net] += capacitance
                elif direction == "output":
                    graph.drivers[net] = name
        graph.instance_outputs[name] = bits
        if cell.clock_gate:
            continue
        if kind in MACRO_DATA:
            written, read = MACRO_DATA[kind]
            width = cell.pins[written][2]
            for b in range(width):
                source, target = bits.get(f"{written}[{b}]"), bits.get(f"{read}[{b}]")
                if source is not None and target is not None:
                    graph.register.append((source, target, 1.0))
            continue
        if kind not in rules:
            rules[kind] = cell_rules(cell)
        for output, edges, sequential in rules[kind]:
            if output not in bits:
                continue
            for pin, sensitivity in edges.items():
                if pin in bits and sensitivity > 0:
                    target = graph.register if sequential else graph.comb
                    target.append((bits[pin], bits[output], sensitivity))
    if count == 0:
        raise VirusError(f"{path}: no instance found")
    return graph


def cell_rules(cell):
    """Edges of a cell: (output, {input: sensitivity}, through a state element)."""
    rules = []
    for output, function in cell.functions.items():
        pins = function_pins(parse_function(function))
        if pins & cell.state_names:
            if cell.next_state is None:
                raise VirusError(f"{cell.name}: state element without an input function")
            rules.append((output, sensitivities(cell.next_state), True))
        else:
            rules.append((output, sensitivities(function), False))
    return rules


# LOAD PROPAGATION
# The figure of merit is that of the fanout-based method in "Maximum Current Estimation Considering
# Power Gating", section "Fanout-based Algorithm (Imax/Fanout)": the load capacitance that each input
# bit switches, here followed through the logic and up to a number of register stages. Values are then
# chosen greedily by that load, within what the interface allows.
class Propagator:
    """Toggle density from chosen source nets, capped at one toggle a cycle, through logic and registers."""

    def __init__(self, graph, stages):
        self.size = len(graph.names)
        self.load = np.array(graph.load, dtype=np.float64)
        self.stages = stages
        comb = np.array(graph.comb, dtype=np.float64).reshape(-1, 3)
        register = np.array(graph.register, dtype=np.float64).reshape(-1, 3)
        source = comb[:, 0].astype(np.int64)
        target = comb[:, 1].astype(np.int64)
        level = self.levels(source, target)
        order = np.lexsort((target, level[target]))
        self.comb_source = source[order]
        self.comb_target = target[order]
        self.comb_weight = comb[order, 2].astype(np.float32)
        edge_level = level[self.comb_target]
        self.level_bounds = np.flatnonzero(np.diff(edge_level)) + 1
        self.level_bounds = np.concatenate(([0], self.level_bounds, [len(order)]))
        order = np.argsort(register[:, 1].astype(np.int64), kind="stable")
        self.register_source = register[order, 0].astype(np.int64)
        self.register_target = register[order, 1].astype(np.int64)
        self.register_weight = register[order, 2].astype(np.float32)

    def levels(self, source, target):
        level = np.zeros(self.size, dtype=np.int64)
        incoming = np.bincount(target, minlength=self.size)
        order = np.argsort(source, kind="stable")
        starts = np.searchsorted(source[order], np.arange(self.size + 1))
        ready = list(np.flatnonzero(incoming == 0))
        remaining = incoming.copy()
        visited = 0
        while ready:
            visited += len(ready)
            following = []
            for net in ready:
                for edge in order[starts[net]:starts[net + 1]]:
                    t = target[edge]
                    level[t] = max(level[t], level[net] + 1)
                    remaining[t] -= 1
                    if remaining[t] == 0:
                        following.append(t)
            ready = following
        if visited != self.size:
            raise VirusError(f"combinational loop through {self.size - visited} nets")
        return level

    def spread(self, density, injected):
        for start, end in zip(self.level_bounds[:-1], self.level_bounds[1:]):
            if start == end:
                continue
            target = self.comb_target[start:end]
            parts = self.comb_weight[start:end, None] * density[self.comb_source[start:end]]
            heads = np.concatenate(([0], np.flatnonzero(np.diff(target)) + 1))
            nets = target[heads]
            density[nets] = np.minimum(1.0, injected[nets] + np.add.reduceat(parts, heads, axis=0))

    def switched_load(self, sources):
        """Switched load in fF a cycle when each source toggles every cycle, one column a source."""
        count = len(sources)
        injected = np.zeros((self.size, count), dtype=np.float32)
        injected[sources, np.arange(count)] = 1.0
        held = np.zeros((self.size, count), dtype=np.float32)
        for _ in range(self.stages):
            density = np.maximum(injected, held)
            self.spread(density, np.maximum(injected, held))
            parts = self.register_weight[:, None] * density[self.register_source]
            heads = np.concatenate(([0], np.flatnonzero(np.diff(self.register_target)) + 1))
            following = np.zeros_like(held)
            following[self.register_target[heads]] = np.minimum(1.0, np.add.reduceat(parts, heads, axis=0))
            if np.abs(following - held).max() < 1e-4:
                break
            held = following
        return self.load @ density


def instance_output(graph, name, pin):
    """Net of an instance's output pin; a register is named as in the RTL, without the cell's suffix."""
    if graph.base_names is None:
        graph.base_names = {}
        for full in graph.instance_outputs:
            graph.base_names.setdefault(full.lstrip("\\").split("$")[0], []).append(full)
    found = graph.base_names.get(name, [])
    if len(found) != 1:
        raise VirusError(f"expected one instance {name}, found {len(found)}")
    bits = graph.instance_outputs[found[0]]
    if pin not in bits:
        raise VirusError(f"{found[0]} has no {pin}")
    return bits[pin]


def port_net(graph, name):
    net = graph.index.get(name)
    return net


def field_loads(graph, propagator, batch):
    """Load switched by each input bit that the virus chooses, by field."""
    sources = {}
    for stream in range(3):
        for word in range(2):
            for bit in range(40):
                sources[("stub", 2 * stream + word, bit)] = port_net(graph, f"stub{stream}_data[{40 * word + bit}]")
    for word in range(2):
        for bit in range(48):
            sources[("candidate", word, bit)] = port_net(graph, f"cand_data[{48 * word + bit}]")
    for table in range(6):
        for bit in range(32):
            sources[("table", table, bit)] = instance_output(
                graph, f"u_calib.g_table[{table}].u_table.u_sram", f"rd_out[{bit}]")
    for subsystem in range(3):
        for bit in range(32):
            sources[("weight", subsystem, bit)] = instance_output(graph, f"u_regs.weight{subsystem}[{bit}]", "QN")
    for bit in range(31):
        sources[("calibrated", 0, bit)] = instance_output(graph, f"u_calib.cal_word[{bit}]", "QN")
    for bit in range(64):
        sources[("result", 0, bit)] = instance_output(graph, f"g_lane[0].u_lane.u_results.entry[0][{bit}]", "QN")
    keys = [key for key, net in sources.items() if net is not None]
    loads = {key: 0.0 for key in sources}
    for start in range(0, len(keys), batch):
        part = keys[start:start + batch]
        values = propagator.switched_load(np.array([sources[key] for key in part]))
        for key, value in zip(part, values):
            loads[key] = float(value)
    return loads


# FIT OF THE INTERFACE
def truncate_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def fit(stubs):
    """t0, inv_beta and weighted count of (w, L, t) stubs, or None where the fit is degenerate."""
    s_w = sum(w for w, _, _ in stubs)
    s_l = sum(w * l for w, l, _ in stubs)
    s_t = sum(w * t for w, _, t in stubs)
    s_ll = sum(w * l * l for w, l, _ in stubs)
    s_lt = sum(w * l * t for w, l, t in stubs)
    n = sum(1 for w, _, _ in stubs if w > 0)
    d = s_w * s_ll - s_l * s_l
    if n < 2 or d <= 0:
        return None
    n_t = s_ll * s_t - s_l * s_lt
    n_b = s_w * s_lt - s_l * s_t
    return saturate(truncate_divide(n_t, d), 12), saturate(truncate_divide(256 * n_b, d), 12), min(n, 15)


def released(result):
    if result is None:
        return False
    t0, inv_beta, _ = result
    return (abs(t0) <= THRESHOLDS["T0_KEEP"] and THRESHOLDS["BETA_MIN"] <= inv_beta <= THRESHOLDS["BETA_MAX"])


# VALUE CHOICE
def bits_of(value, width):
    return np.array([(value >> b) & 1 for b in range(width)])


def weighted_toggles(first, second, loads):
    width = len(loads)
    return float(np.dot(loads, bits_of(first ^ second, width)))


def field_load(loads, kind, unit, low, width):
    return np.array([loads[(kind, unit, low + b)] for b in range(width)])


def mean_field_load(loads, kind, units, low, width):
    return np.mean([field_load(loads, kind, unit, low, width) for unit in units], axis=0)


def complement(value, width):
    return ~value & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def choose_times(path_low, path_high, weight_low, weight_high, result_loads):
    """Two stub time pairs (t, ~t) whose fits are released and whose results differ in the heaviest bits."""
    options = []
    for t_low in range(-2047, 0):
        t_high = signed(complement(t_low, 16), 16)
        stubs = [(weight_low, path_low, t_low), (weight_high, path_high, t_high)] * 4
        result = fit(stubs)
        if released(result):
            options.append((t_low, result))
    if len(options) < 2:
        raise VirusError("no stub time gives a released fit with these paths")
    t0_load = result_loads[33:45]
    beta_load = result_loads[45:57]
    slow_load = result_loads[63]
    t0_bits = np.array([bits_of(result[0] & 0xFFF, 12) for _, result in options])
    beta_bits = np.array([bits_of(result[1] & 0xFFF, 12) for _, result in options])
    slow = np.array([result[1] > THRESHOLDS["BETA_SLOW"] for _, result in options], dtype=float)
    score = np.zeros((len(options), len(options)))
    for bits, field in ((t0_bits, t0_load), (beta_bits, beta_load)):
        weighted = bits * field
        single = weighted.sum(axis=1)
        score += single[:, None] + single[None, :] - 2 * weighted @ bits.T
    score += slow_load * np.abs(slow[:, None] - slow[None, :])
    times = np.array([t for t, _ in options])
    score[(times[:, None] ^ times[None, :]) & 1 == 1] = -1
    first, second = np.unravel_index(int(np.argmax(score)), score.shape)
    return int(times[first]), int(times[second])


def choose_offset(times, time_loads, offset_loads):
    """Table offset of the low and high chamber for the heaviest toggles of stub time and offset."""
    best = None
    for flip in (0, 1):
        low = np.arange(-32768, 32768)
        high = np.array([signed(complement(int(v), 16) ^ flip, 16) for v in range(-32768, 32768)]) if flip else \
            -low - 1
        score = np.zeros(len(low))
        valid = np.ones(len(low), dtype=bool)
        for t_low in times:
            t_high = signed(complement(t_low, 16), 16)
            raw_low = t_low - low
            raw_high = t_high - high
            valid &= (raw_low >= -32768) & (raw_low <= 32767) & (raw_high >= -32768) & (raw_high <= 32767)
            difference = (raw_low ^ raw_high) & 0xFFFF
            score += sum(time_loads[b] * ((difference >> b) & 1) for b in range(16))
        difference = (low ^ high) & 0xFFFF
        score += len(times) * sum(offset_loads[b] * ((difference >> b) & 1) for b in range(16))
        score[~valid] = -1
        pick = int(np.argmax(score))
        if best is None or score[pick] > best[0]:
            best = (float(score[pick]), int(low[pick]), int(high[pick]))
    return best[1], best[2]


def choose_raw(times, offset_loads):
    """Raw time of the low chamber, the high one sending its complement, for the heaviest offset toggles."""
    raw = np.arange(-32768, 32768)
    offset_low = times[0] - raw
    offset_high = times[1] + raw + 1
    valid = (offset_low >= -32768) & (offset_low <= 32767) & (offset_high >= -32768) & (offset_high <= 32767)
    difference = (offset_low ^ offset_high) & 0xFFFF
    score = sum(offset_loads[b] * ((difference >> b) & 1) for b in range(16))
    score[~valid] = -1
    pick = int(np.argmax(score))
    if score[pick] < 0:
        raise VirusError(f"no raw time reaches the times {times}")
    return int(raw[pick])


# LANE DATAPATH
# The accumulator and the solver hold most of a lane's logic, and what they switch depends on the sums of
# consecutive fits, which a load figure per input bit cannot see. This copy of their registers and
# products (mta_fit_accum, mta_fit_solve) counts the bits that toggle, one count a bit and a cycle.
WIDTHS = {"w": 8, "l": 19, "t": 24, "ll": 30, "lt": 35}


def wrap(value, bits):
    return value & ((1 << bits) - 1)


class LaneCopy:
    def __init__(self):
        self.value = {}
        self.toggles = 0
        self.divider_toggles = 0

    def put(self, name, value, bits, divider=False):
        value = wrap(value, bits)
        toggles = bin(self.value.get(name, 0) ^ value).count("1")
        if divider:
            self.divider_toggles += toggles
        else:
            self.toggles += toggles
        self.value[name] = value

    def get(self, name):
        return self.value.get(name, 0)


def lane_toggles(tokens):
    """Toggles of the accumulator and solver and of the dividers for tokens (weight, path, time, first, last),
    None for a cycle without."""
    lane = LaneCopy()
    stage = [None, None]
    sums = {key: (0, 0) for key in WIDTHS}
    hold = None
    passes = PASSES
    last_pass = False
    for token in tokens + [None] * 16:
        divide_step(lane, last_pass)
        weight_2, path_2 = lane.get("weight_2"), lane.get("path_2")
        time_2 = signed(lane.get("time_2"), 16)
        weight_path_2 = lane.get("weight_path_2")
        terms = {"w": weight_2, "l": weight_path_2, "t": weight_2 * time_2, "ll": weight_path_2 * path_2,
                 "lt": weight_path_2 * time_2}
        lane.put("weight_time", terms["t"], 20)
        lane.put("weight_square", terms["ll"], 26)
        lane.put("weight_cross", terms["lt"], 31)
        oldest = stage[1]
        restart = oldest is not None and oldest[3]
        for key, bits in WIDTHS.items():
            save, carry = (0, 0) if restart else sums[key]
            term = wrap(terms[key], bits)
            sums[key] = (save ^ carry ^ term, wrap(((save & carry) | (save & term) | (carry & term)) << 1, bits))
            lane.put("save_" + key, sums[key][0], bits)
            lane.put("carry_" + key, sums[key][1], bits)
        if oldest is not None and oldest[4]:
            hold = {key: wrap(sum(sums[key]), bits) for key, bits in WIDTHS.items()}
            for key, bits in WIDTHS.items():
                lane.put("hold_" + key, hold[key], bits)
            passes = 0
        elif passes < PASSES:
            passes += 1
        last_pass = hold is not None and passes == PASSES - 1
        if hold is not None and passes < PASSES:
            shift = 20 - 4 * passes
            weight_chunk = (hold["w"] >> shift) & 15 if shift < 8 else 0
            path_chunk = (hold["l"] >> shift) & 15
            sign = (hold["t"] >> 19) & 16 if passes == 0 else 0
            time_chunk = signed(((hold["t"] >> shift) & 15) | sign, 5)
            lane.put("weight_chunk", weight_chunk, 4)
            lane.put("path_chunk", path_chunk, 4)
            lane.put("time_chunk", time_chunk, 5)
            cross = signed(hold["lt"], 35)
            time_sum = signed(hold["t"], 24)
            products = {"weight_square": (hold["ll"] * weight_chunk, 34), "path_path": (hold["l"] * path_chunk, 23),
                        "time_square": (hold["ll"] * time_chunk, 36), "path_cross": (cross * path_chunk, 40),
                        "weight_cross": (cross * weight_chunk, 40), "path_time": (time_sum * path_chunk, 29)}
            for name, (value, bits) in products.items():
                lane.put("product_" + name, value, bits)
            base = (lambda name, bits: 0 if passes == 0 else lane.get(name) << 4)
            lane.put("determinant", base("determinant", 38) + hold["ll"] * weight_chunk - hold["l"] * path_chunk, 38)
            lane.put("time_numerator", base("time_numerator", 55) + hold["ll"] * time_chunk - cross * path_chunk, 55)
            lane.put("beta_numerator", base("beta_numerator", 44) + cross * weight_chunk - time_sum * path_chunk, 44)
        weight_1, path_1 = lane.get("weight_1"), lane.get("path_1")
        lane.put("weight_2", weight_1, 4)
        lane.put("path_2", path_1, 11)
        lane.put("time_2", lane.get("time_1"), 16)
        lane.put("weight_path_2", weight_1 * path_1, 15)
        weight, path, time = (token[0], token[1], token[2]) if token is not None else (0, 0, 0)
        lane.put("weight_1", weight, 4)
        lane.put("path_1", path, 11)
        lane.put("time_1", time, 16)
        stage = [token, stage[0]]
    return lane.toggles, lane.divider_toggles


PASSES = 6


# DIVIDERS
# Both dividers step in every cycle, also after their six steps, so what they switch between two fits
# depends on the remainders that the fit leaves (mta_fit_divide). Each has its remainder, shift register
# and three trial differences. The divisor and its triple are loaded with them.
def divide_step(lane, load):
    """One cycle of both dividers: a load from the solver's last pass, or a radix-4 step."""
    divisor = lane.get("divisor")
    for name in ("time", "beta"):
        remainder, shift = lane.get(name + "_remainder"), lane.get(name + "_shift")
        partial = (remainder << 2) | (shift >> 10)
        trials = [partial - k * divisor for k in (1, 2, 3)]
        for k, trial in enumerate(trials, start=1):
            lane.put(f"{name}_less_{k}", trial, 41, divider=True)
        digit = next((k for k in (3, 2, 1) if trials[k - 1] >= 0), 0)
        if load:
            continue
        lane.put(name + "_remainder", trials[digit - 1] if digit else partial, 38, divider=True)
        lane.put(name + "_shift", (shift << 2) | digit, 12, divider=True)
    if not load:
        return
    determinant = lane.get("determinant")
    time_magnitude = abs(signed(lane.get("time_numerator"), 55))
    beta_magnitude = abs(signed(lane.get("beta_numerator"), 44))
    lane.put("divisor", determinant, 38, divider=True)
    lane.put("divisor_triple", 3 * determinant, 40, divider=True)
    lane.put("time_remainder", time_magnitude >> 12, 38, divider=True)
    lane.put("time_shift", time_magnitude, 12, divider=True)
    lane.put("beta_remainder", beta_magnitude >> 4, 38, divider=True)
    lane.put("beta_shift", beta_magnitude << 8, 12, divider=True)


def type_stubs(kind_values):
    """The eight stubs of a candidate in read order, low and high chamber by turns."""
    return [kind_values[k % 2] for k in range(STUBS_PER_CANDIDATE)]


def lane_tokens(types, crossings):
    """Tokens of lane 0: four candidates a crossing, their types taken as build_crossings takes them."""
    tokens = []
    for n in range(crossings):
        for slot in range(4):
            index = slot * LANES
            stubs = type_stubs(types[type_of(index, n)])
            for k, (weight, path, time) in enumerate(stubs):
                tokens.append((weight, path, time, k == 0, k == len(stubs) - 1))
        tokens += [None] * (FRAME - STUB_CYCLES)
    return tokens


def kept(kind_values):
    result = fit([(w, min(l, 2047), t) for w, l, t in type_stubs(kind_values)])
    if result is None:
        return False
    # The quotient must not saturate, so that t0 stays exact.
    return released(result) and abs(result[0]) < THRESHOLDS["T0_KEEP"]


def complement_kind(low):
    """The high chamber's stub: weight, path and time the complements of the low one's."""
    weight, path, time = low
    return (complement(weight, 4), complement(path, 11), signed(complement(time, 16), 16))


def improve_types(lows, score):
    """Greedy search, field by field, over the low chamber's weight, path and time of each type."""
    best = score(lows)
    fields = ((0, 4, range(1, 15)), (1, 11, range(0, 2048, 8)), (2, 16, range(-12000, 12001, 25)))
    for _ in range(6):
        improved = False
        for number in range(len(lows)):
            for position, width, grid in fields:
                current = lows[number][position]
                options = set(grid) | {current ^ (1 << b) for b in range(width)}
                for value in sorted(options):
                    if position == 2:
                        value = signed(value, 16)
                    if value == current:
                        continue
                    trial = [list(low) for low in lows]
                    trial[number][position] = value
                    if not kept(types_of(trial)[number]):
                        continue
                    trial_score = score(trial)
                    if trial_score > best:
                        lows, best, current = trial, trial_score, value
                        improved = True
        if not improved:
            break
    return lows, best


def types_of(lows):
    return [(tuple(low), complement_kind(low)) for low in lows]


def scan_types(lows, score):
    """The best path and time of each type in turn on a coarse grid, the other type held."""
    best = score(lows)
    for number in range(len(lows)):
        for path in range(0, 2048, 8):
            for time in range(-2048, 0, 8):
                trial = [list(low) for low in lows]
                trial[number][1:] = [path, time]
                if not kept(types_of(trial)[number]):
                    continue
                trial_score = score(trial)
                if trial_score > best:
                    lows, best = trial, trial_score
    return lows


def choose_types(start, floor):
    """Two candidate types with the most lane datapath toggles.

    Only the low chamber's values are searched. The high chamber's are their complements, so that the
    calibrated word that the distribution and the queues carry flips every bit from one stub to the next.
    The types are first searched on the accumulator and solver alone. A second search adds the dividers'
    toggles, but keeps the accumulator and solver at floor times what the first search found. Their
    count ranked the measured runs in the order of their power, and a lower floor measured less."""
    def toggles(values):
        return lane_toggles(lane_tokens(types_of(values), 2))

    lows = [list(kinds[0]) for kinds in start]
    lows, _ = improve_types(lows, lambda values: toggles(values)[0])
    least = floor * toggles(lows)[0]

    def score(values):
        datapath, divider = toggles(values)
        return datapath + divider if datapath >= least else -1

    lows = scan_types(lows, score)
    lows, _ = improve_types(lows, score)
    return types_of(lows), toggles(lows)


# SCHEDULE
def type_of(index, n):
    """Candidate type in the lane datapath copy: alternates along each lane's slots and from one crossing to
    the next."""
    return (index // 2 + n) % 2


def slot_type(index, n):
    """Candidate type in the vectors: four types in turn along each lane's slots, moving on by one each
    crossing. Types 2 and 3 repeat the values of types 0 and 1 under chambers and qualities of their own."""
    return (index // LANES + n) % 4


def copy_types(types):
    """Types 2 and 3: the fitted values of types 0 and 1, with other chambers and qualities."""
    copies = []
    for kinds, chambers, qualities in zip(types, ((0x0F, 0xF0), (0x69, 0x96)), ((0b000, 0b111), (0b011, 0b100))):
        copy = dict(kinds)
        copy["chambers"] = chambers
        copy["qualities"] = qualities
        copies.append(copy)
    return types + copies


# A lane takes its 32 stubs a crossing against one bank write a cycle, so the schedule is checked to
# keep each queue below QUEUE_LIMIT.
QUEUE_LIMIT = 24

# Candidates take the frame's last twelve cycles. Their slots then open after most of their stubs have been
# queued or written to the banks, which drew more lane power than headers ahead of the stubs.
CANDIDATE_START = FRAME - CANDIDATES // 2


def stub_kind(n, c, position):
    """Chamber kind of a stub port: alternates along the ports of a cycle and from one cycle to the next."""
    return (FRAME * n + c + position % 2) % 2


def stub_layout(n):
    """Port slots of each candidate's stubs, in index order along the cycles and ports.

    A lane takes a cycle's stubs in port order, so the eight stubs of a candidate reach the queue and the
    direct feed in the order of this layout. Where the next port's kind would repeat the candidate's last
    one, the slot is left idle, so that the chamber kinds alternate in that order too. The frame has 18 idle
    slots beside the 192 stubs."""
    layout = {}
    slots = [(c, position) for c in range(FRAME) for position in range(6)]
    idle = FRAME * 6 - CANDIDATES * STUBS_PER_CANDIDATE
    index, placed, last, counts = 0, 0, None, [0, 0]
    for number, (c, position) in enumerate(slots):
        if index == CANDIDATES:
            break
        kind = stub_kind(n, c, position)
        needed = (CANDIDATES - index) * STUBS_PER_CANDIDATE - placed
        if (kind == last or counts[kind] == STUBS_PER_CANDIDATE // 2) and idle > 0 \
                and len(slots) - number - 1 >= needed:
            idle -= 1
            continue
        if counts[kind] == STUBS_PER_CANDIDATE // 2:
            raise VirusError(f"crossing {n}: candidate {index} has no {kind} chamber slot left")
        layout[(c, position)] = (index, kind)
        counts[kind] += 1
        last = kind
        placed += 1
        if placed == STUBS_PER_CANDIDATE:
            index, placed, last, counts = index + 1, 0, None, [0, 0]
    if index < CANDIDATES:
        raise VirusError(f"crossing {n}: the stubs do not fit the frame")
    return layout


def candidate_toggles(order):
    """Index bits that toggle on the two candidate ports over a frame, idle words the complement of the last."""
    toggles = 0
    for word in range(2):
        sent = order[word::2]
        last = None
        for c in range(2 * FRAME):
            slot = c % FRAME - CANDIDATE_START
            value = sent[slot] if 0 <= slot < len(sent) else complement(last or 0, 5)
            if last is not None:
                toggles += bin(value ^ last).count("1")
            last = value
    return toggles


def candidate_order():
    """Candidate indices in sending order, swapped pairwise for the most index toggles on the candidate ports,
    whose index bits carry the heaviest load of the candidate word. The search is seeded and repeatable."""
    order = list(range(CANDIDATES))
    best = candidate_toggles(order)
    generator = np.random.default_rng(1)
    for _ in range(20000):
        first, second = generator.choice(CANDIDATES, 2, replace=False)
        trial = list(order)
        trial[first], trial[second] = trial[second], trial[first]
        toggles = candidate_toggles(trial)
        if toggles >= best:
            order, best = trial, toggles
    return order


def build_crossings(choice, loads):
    station_load = mean_field_load(loads, "stub", range(6), 5, 4)
    stations = (choice["stations_low"], choice["stations_high"])
    order = candidate_order()
    crossings = []
    previous_stub = [None] * 6
    previous_candidate = [None] * 2
    occupancy = [0] * LANES
    for n in range(CROSSINGS):
        cycles = []
        for c in range(FRAME):
            cycles.append({"bx_start": int(c == 0), "bx_bc0": int(c == 0 and n % 4 == 3),
                           "cand_valid": [0, 0], "cand": [0, 0], "stub_valid": [0] * 6, "stub": [0] * 6})

        # Candidates two a cycle, track and idle words alternating with the cycle
        waiting = list(order)
        for c in range(FRAME):
            g = FRAME * n + c
            track = choice["track"] if g % 2 == 0 else complement(choice["track"], 33)
            for word in range(2):
                last = previous_candidate[word]
                if c >= CANDIDATE_START and waiting:
                    value = (track << 5) | waiting.pop(0)
                    cycles[c]["cand_valid"][word] = 1
                else:
                    # Idle: the complement of the last word, not valid, since a copy would be a fifth
                    # candidate of its lane.
                    value = complement(last if last is not None else track << 5, 38)
                cycles[c]["cand"][word] = value
                previous_candidate[word] = value

        # Stubs
        layout = stub_layout(n)
        left = {index: {0: list(stations[0]), 1: list(stations[1])} for index in range(CANDIDATES)}
        for c in range(FRAME):
            arrivals = [0] * LANES
            for position in range(6):
                last = previous_stub[position]
                if (c, position) in layout:
                    index, kind = layout[(c, position)]
                    last_station = (last >> 5) & 0xF if last is not None else complement(left[index][kind][0], 4)
                    station = max(left[index][kind], key=lambda s: weighted_toggles(s, last_station, station_load))
                    left[index][kind].remove(station)
                    value = stub_value(choice, index, station, kind, slot_type(index, n))
                    cycles[c]["stub_valid"][position] = 1
                    arrivals[index % LANES] += 1
                else:
                    # Idle: the complement of the last word, not valid, since a copy would take the lane
                    # over its 32 stubs.
                    value = complement(last if last is not None else 0, 40)
                cycles[c]["stub"][position] = value
                previous_stub[position] = value
            # Each lane's queue writes one stub a cycle into its bank.
            occupancy = [max(0, occupancy[lane] + arrivals[lane] - 1) for lane in range(LANES)]
            if max(occupancy) > QUEUE_LIMIT:
                raise VirusError(f"crossing {n}: a lane queue holds {max(occupancy)} stubs at cycle {c}")
        crossings.append(cycles)
    return crossings


def stub_value(choice, index, station, kind, number):
    kinds = choice["types"][number]
    return (index | (station << 5) | (kinds["chambers"][kind] << 9) | (kinds["qualities"][kind] << 17)
            | ((kinds["raws"][kind] & 0xFFFF) << 20) | (choice["reserved"][kind] << 36))


# CHECKS OF THE RESULT
def check_crossings(crossings, choice):
    tables = {}
    for stream in range(3):
        for chamber, offset, path in choice["table"]:
            tables[(stream, chamber)] = (offset, path)
    fits = 0
    for n, cycles in enumerate(crossings):
        stubs = {}
        headers = {}
        stream_index = [0, 0, 0]
        for c, cycle in enumerate(cycles):
            for position in range(6):
                if not cycle["stub_valid"][position]:
                    continue
                value = cycle["stub"][position]
                stream = position // 2
                index, station = value & 0x1F, (value >> 5) & 0xF
                chamber, quality = (value >> 9) & 0xFF, (value >> 17) & 0x7
                raw = signed(value >> 20, 16)
                if index >= CANDIDATES:
                    raise VirusError(f"crossing {n}: stub index {index} at cycle {c}")
                if index < stream_index[stream]:
                    raise VirusError(f"crossing {n}: stream {stream} leaves index order at cycle {c}")
                stream_index[stream] = index
                offset, path = tables[(stream, chamber)]
                weight = (choice["weights"][stream] >> (4 * quality)) & 0xF
                stub = (weight, min(path, 2047), saturate(raw + offset, 16))
                if stubs.get((index, station), stub) != stub:
                    raise VirusError(f"crossing {n}: a copy of stub {index}/{station} differs at cycle {c}")
                stubs[(index, station)] = stub
            for word in range(2):
                if cycle["cand_valid"][word]:
                    value = cycle["cand"][word]
                    if headers.get(value & 0x1F, value) != value:
                        raise VirusError(f"crossing {n}: a copy of candidate {value & 0x1F} differs at cycle {c}")
                    headers[value & 0x1F] = value
        lane_stubs = [0] * LANES
        for index, _ in stubs:
            lane_stubs[index % LANES] += 1
        if lane_stubs != [STUBS_PER_CANDIDATE * 4] * LANES:
            raise VirusError(f"crossing {n}: lane stub counts {lane_stubs}")
        if sorted(headers) != list(range(CANDIDATES)):
            raise VirusError(f"crossing {n}: candidate indices {sorted(headers)}")
        for index in range(CANDIDATES):
            own = [value for (k, _), value in sorted(stubs.items()) if k == index]
            if len(own) != STUBS_PER_CANDIDATE or not released(fit(own)):
                raise VirusError(f"crossing {n}: candidate {index} is not fitted and kept")
            fits += 1
    return fits


# OUTPUT
def cycle_bits(cycle):
    value = 0
    for position in reversed(range(6)):
        value = (value << 40) | cycle["stub"][position]
    for position in reversed(range(6)):
        value |= cycle["stub_valid"][position] << (240 + position)
    value |= ((cycle["cand"][1] << 48) | cycle["cand"][0]) << 246
    value |= (cycle["cand_valid"][1] << 1 | cycle["cand_valid"][0]) << 342
    value |= cycle["bx_bc0"] << 344
    value |= cycle["bx_start"] << 345
    return value


def write_vectors(path, crossings, choice, netlist):
    words = 3 * len(choice["table"])
    lines = [f"// Generated by scripts/power_virus.py from {netlist}; make virus rebuilds it.",
             "",
             "localparam int VIRUS_THRESHOLDS[5] = '{" + ", ".join(str(v) for v in THRESHOLDS.values()) + "};",
             "localparam bit [31:0] VIRUS_WEIGHTS[3] = '{" + ", ".join(
                 f"32'h{w:08X}" for w in choice["weights"]) + "};",
             "",
             "// Table words: subsystem, chamber, offset, path",
             f"localparam int VIRUS_TABLE_WORDS = {words};",
             f"localparam int VIRUS_TABLE[{words}][4] = '{{"]
    rows = []
    for stream in range(3):
        for chamber, offset, length in choice["table"]:
            rows.append(f"  '{{{stream}, {chamber}, {offset}, {length}}}")
    lines.append(",\n".join(rows))
    lines += ["};",
              "",
              "// Cycles: bx_start, bx_bc0, cand_valid[1:0], cand_data[95:0], stub_valid[5:0], stub2..0_data",
              f"localparam bit [345:0] VIRUS_CYCLES[{CROSSINGS * FRAME}] = '{{"]
    rows = [f"  346'h{cycle_bits(cycle):087X}" for cycles in crossings for cycle in cycles]
    lines.append(",\n".join(rows))
    lines.append("};")
    Path(path).write_text("\n".join(lines) + "\n")


def write_report(path, loads, choice, fits, nets, lane_score):
    rows = [f"nets {nets}", f"fits {fits}",
            f"lane datapath toggles {lane_score[0]}, divider toggles {lane_score[1]}", ""]
    for title, kind, units, fields in (
            ("stub word", "stub", range(6), STUB_FIELDS),
            ("candidate word", "candidate", range(2), CANDIDATE_FIELDS),
            ("calibration word", "table", range(6), (("offset", 0, 16), ("path", 16, 16))),
            ("calibrated word", "calibrated", (0,), (("time", 0, 16), ("path", 16, 11), ("weight", 27, 4))),
            ("weight register", "weight", range(3), (("nibbles", 0, 32),)),
            ("result word", "result", (0,), (("track", 0, 33), ("t0", 33, 12), ("inv_beta", 45, 12),
                                             ("stubs", 57, 4), ("outcome", 61, 2), ("slow", 63, 1)))):
        rows.append(f"{title}: load switched by each bit in fF a cycle, mean over {len(units)} unit(s), bit 0 first")
        for name, low, width in fields:
            values = mean_field_load(loads, kind, units, low, width)
            rows.append(f"  {name:9s} total {values.sum():9.1f}  " + " ".join(f"{v:.1f}" for v in values))
        rows.append("")
    for number, kinds in enumerate(choice["types"]):
        rows.append(f"type {number}: " + ", ".join(f"{key} {kinds[key]}" for key in
                                                   ("weights", "paths", "times", "chambers", "qualities", "raws")))
    rows.append("table " + " ".join(f"{c}:{o}:{p}" for c, o, p in choice["table"]))
    rows.append("weights " + " ".join(f"{w:08X}" for w in choice["weights"]))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(rows) + "\n")


def pair_types(loads):
    """One set of chambers and weights, two stub time pairs: the values chosen by load alone."""
    paths = (0x0AA, complement(0x0AA, 11))
    weights = (0b0101, 0b1010)
    result_loads = field_load(loads, "result", 0, 0, 64)
    times = choose_times(paths[0], paths[1], weights[0], weights[1], result_loads)
    time_loads = mean_field_load(loads, "stub", range(6), 20, 16)
    offset_loads = mean_field_load(loads, "table", range(6), 0, 16)
    offsets = choose_offset(times, time_loads, offset_loads)
    types = []
    for t in times:
        kind_times = (t, signed(complement(t, 16), 16))
        types.append({"weights": weights, "paths": paths, "times": kind_times, "chambers": (0x55, 0xAA),
                      "qualities": (0b010, 0b101), "raws": tuple(kind_times[k] - offsets[k] for k in (0, 1))})
    return types


def replica_types(loads, floor):
    """Two candidate types with their own chambers and qualities, chosen on the lane datapath copy."""
    start = [tuple((kinds["weights"][k], kinds["paths"][k], kinds["times"][k]) for k in (0, 1))
             for kinds in pair_types(loads)]
    found, _ = choose_types(start, floor)
    offset_loads = mean_field_load(loads, "table", range(6), 0, 16)
    types = []
    for number, kinds in enumerate(found):
        times = (kinds[0][2], kinds[1][2])
        raw = choose_raw(times, offset_loads)
        types.append({"weights": (kinds[0][0], kinds[1][0]), "paths": (kinds[0][1], kinds[1][1]), "times": times,
                      "chambers": ((0x55, 0xAA), (0x33, 0xCC))[number],
                      "qualities": ((0b010, 0b101), (0b001, 0b110))[number],
                      "raws": (raw, signed(complement(raw, 16), 16))})
    return types


def tables_and_weights(types):
    table = {}
    nibbles = {q: (0xA if q % 2 else 0x5) for q in range(8)}
    given = {}
    for kinds in types:
        for k in (0, 1):
            entry = (kinds["times"][k] - kinds["raws"][k], kinds["paths"][k])
            chamber, quality = kinds["chambers"][k], kinds["qualities"][k]
            if table.setdefault(chamber, entry) != entry or given.setdefault(quality, kinds["weights"][k]) != \
                    kinds["weights"][k]:
                raise VirusError(f"types disagree on chamber {chamber} or quality {quality}")
            if not -32768 <= entry[0] <= 32767:
                raise VirusError(f"offset {entry[0]} out of range")
            nibbles[quality] = kinds["weights"][k]
    weight_word = sum(nibble << (4 * q) for q, nibble in nibbles.items())
    return [(c, o, p) for c, (o, p) in sorted(table.items())], (weight_word,) * 3


def main():
    parser = argparse.ArgumentParser(description="Power virus vectors of the arbiter from its synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stages", type=int, default=14, help="register stages a toggle is followed through")
    parser.add_argument("--batch", type=int, default=48)
    parser.add_argument("--datapath-floor", type=float, default=1.0,
                        help="share of the accumulator and solver toggles kept while the dividers' are added")
    args = parser.parse_args()

    try:
        cells = {}
        for path in liberty_files(Path(args.liberty_dir), MACRO_DATA):
            read_liberty(path, cells)
        graph = read_netlist(args.netlist, cells)
        propagator = Propagator(graph, args.stages)
        loads = field_loads(graph, propagator, args.batch)

        types = copy_types(replica_types(loads, args.datapath_floor))
        table, weights = tables_and_weights(types)
        choice = {
            "types": types,
            "table": table,
            "weights": weights,
            "chambers_of_kind": tuple({kinds["chambers"][k] for kinds in types} for k in (0, 1)),
            "reserved": (0x5, 0xA),
            "track": 0x0_AAAA_AAAA,
            "stations_low": (1, 5, 9, 13),
            "stations_high": (14, 10, 6, 2),
        }
        lane_score = lane_toggles(lane_tokens([tuple((kinds["weights"][k], kinds["paths"][k], kinds["times"][k])
                                                     for k in (0, 1)) for kinds in types[:2]], 2))
        crossings = build_crossings(choice, loads)
        fits = check_crossings(crossings, choice)
        write_vectors(args.output, crossings, choice, args.netlist)
        write_report(args.report, loads, choice, fits, len(graph.names), lane_score)
    except (VirusError, OSError) as error:
        print(f"power_virus: {error}", file=sys.stderr)
        return 1
    print(f"power_virus: {fits} fits in {CROSSINGS} crossings written to {args.output}; loads in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
