#!/usr/bin/env python3
# ============================================================================
# trace_late_change.py
# Late change's spare-cell plan from the frozen netlist
# ============================================================================
#
# python3 trace_late_change.py FROZEN.v FROZEN.def PLAN.tcl

import glob
import gzip
import os
import re
import sys

import numpy as np

FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LANES = (0, 1)
BITS = 20
# Spare clusters from this index on stand beside the tag rewrites
REWRITE_FIRST = 28
# Manhattan reach from a register, in um
POOL_REACH = 15
FREE_REACH = 12


def load_library():
    cells = {}
    for path in glob.glob(FLOW + "/platforms/asap7/lib/NLDM/*_TT_*.lib*"):
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            i, depth = cell_match.end(), 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[i], 0)
                i += 1
            body, pins = text[cell_match.end():i], {}
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                k, pin_depth = pin_match.end(), 1
                while pin_depth:
                    pin_depth += {"{": 1, "}": -1}.get(body[k], 0)
                    k += 1
                pin_body = body[pin_match.end():k]
                direction_match = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function_match = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin_match.group(1)] = (direction_match.group(1) if direction_match else None,
                                            function_match.group(1) if function_match else None)
            cells[cell_match.group(1)] = pins
    if not cells:
        fail(f"no Liberty cells under {FLOW}/platforms/asap7/lib/NLDM")
    return cells


def fail(message):
    sys.exit("trace: " + message)


# Statements of a flat netlist as OpenROAD writes it. Anything else stops
# the trace, because a statement read past could hide a driver or a load.
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
SIGNAL = r"(?:\\\S+\s|[A-Za-z_][\w$.]*(?:\[\d+\])?)"
BUS = rf"\{{\s*{SIGNAL}(?:\s*,\s*{SIGNAL})*\s*\}}"
CONNECTION = rf"\.(\w+)\s*\(\s*({SIGNAL}|{BUS})?\s*\)"
STATEMENT = re.compile(rf"""(?:
      (?P<module>module)\s+\w+\s*\(\s*\w+(?:\s*,\s*\w+)*\s*\)\s*;
    | (?:input|output|inout|wire)\s+(?:\[\d+:\d+\]\s*)?{IDENTIFIER}\s*;
    | assign\s+{SIGNAL}\s*=\s*{SIGNAL}\s*;
    | endmodule\b
    | (?P<cell>\w+)\s+(?P<name>{IDENTIFIER})\s*\((?P<body>\s*(?:{CONNECTION}(?:\s*,\s*{CONNECTION})*)?\s*)\)\s*;
    )""", re.X)
GAP = re.compile(r"(?:\s+|//[^\n]*)*")
KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign")


# A bus pin (of an SRAM macro) keeps its nets as a tuple, most significant
# bit first.
def net_of(text):
    if text.startswith("{"):
        return tuple(net_of(part) for part in re.findall(SIGNAL, text[1:-1]))
    return text.strip().lstrip("\\")


def load_netlist(path):
    text, instances, modules = open(path).read(), {}, 0
    position = GAP.match(text).end()
    while position < len(text):
        statement = STATEMENT.match(text, position)
        if not statement or statement.group("cell") in KEYWORDS:
            fail(f"{path}, line {text.count(chr(10), 0, position) + 1}: statement not read: {text[position:position + 80].splitlines()[0]}")
        position = GAP.match(text, statement.end()).end()
        modules += bool(statement.group("module"))
        if not statement.group("cell"):
            continue
        name = statement.group("name").strip().lstrip("\\")
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        connections = {pin_match.group(1): net_of(pin_match.group(2) or "")
                       for pin_match in re.finditer(CONNECTION, statement.group("body"))}
        instances[name] = (statement.group("cell"), connections)
    if modules != 1:
        fail(f"{path} holds {modules} modules, and the tracer reads one flat module")
    return instances


# Every component must be placed or fixed, because the plan measures reach
# from the frozen locations.
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+(?:DIST|NETLIST|TIMING|USER))?"
                       r"\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+[FNSEW]{1,2}")


def load_positions(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    header = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    end = text.find("\nEND COMPONENTS")
    if not units or units.group(1) != "1000":
        fail(f"{path} is not in units of 1/1000 um")
    if not header or end < header.end():
        fail(f"{path} has no COMPONENTS section")
    positions = {}
    statements = text[header.end():end].split(";")
    if statements[-1].strip():
        fail(f"{path}: component not closed: {statements[-1].strip()[:80]}")
    for statement in statements[:-1]:
        component = COMPONENT.fullmatch(statement.strip())
        if not component:
            fail(f"{path}: component not read: {statement.strip()[:80]}")
        positions[component.group(1).replace("\\", "")] = (component.group(2), int(component.group(3)) / 1000, int(component.group(4)) / 1000)
    if len(positions) != int(header.group(1)):
        fail(f"{path} declares {header.group(1)} components and holds {len(positions)}")
    return positions


def python_of(cell, pin, function):
    if function is None:
        fail(f"output {pin} of {cell} has no function in the library")
    function = function.replace("!", "~ ").replace("*", "&").replace("+", "|")
    if re.sub(r"\w+|[~&|^()\s]", "", function):
        fail(f"function of {cell}/{pin} not read: {function}")
    tokens, expression = re.findall(r"\w+|[~&|^()]", function), []
    for token in tokens:
        # Liberty writes AND as juxtaposition
        if expression and (re.match(r"\w", expression[-1]) or expression[-1] == ")") and (re.match(r"\w", token) or token in "(~"):
            expression.append("&")
        expression.append(token)
    return compile(" ".join(expression), "function", "eval")


# Cells that no library of the kit describes are read as sources: the SRAM
# macros, whose outputs are random like a register's, and the physical
# cells, which have no pins.
def check_cells(instances, library):
    sources = {}
    for name, (cell, connections) in instances.items():
        if cell not in library:
            if connections and not cell.startswith(("fakeram", "fakeregfile")):
                fail(f"instance {name} of {cell} has connections, and no library describes {cell}")
            kind = re.sub(r"(x\w*)?_ASAP7_75t_\w+$", "", cell)
            sources[kind] = sources.get(kind, 0) + 1
            continue
        for pin in connections:
            if library[cell].get(pin, (None,))[0] not in ("input", "output"):
                fail(f"pin {pin} of {name} ({cell}) is neither input nor output in the library")
    print("trace: read as sources: " + ", ".join(f"{count} {kind}" for kind, count in sorted(sources.items())))


class Trace:
    """The frozen netlist simulated on random register states, its placed
    spare cells, and the plan being written. The late change's tracers
    (all-layer and metal-only) share it."""

    def __init__(self, netlist_path, def_path):
        instances, positions = load_netlist(netlist_path), load_positions(def_path)
        library = load_library()
        check_cells(instances, library)
        self.instances, self.positions, self.library = instances, positions, library
        self.direction = lambda cell, pin: library.get(cell, {}).get(pin, (None,))[0]
        self.is_register = lambda cell: cell.startswith(("SDFH", "DFF", "fake", "ICG"))
        direction, is_register = self.direction, self.is_register
        driver = {}
        for name, (cell, connections) in instances.items():
            for pin, net in connections.items():
                if direction(cell, pin) == "output":
                    driver[net] = (name, pin)
        self.driver = driver

        # Random simulation, 64 words of 64 states
        rng, words = np.random.default_rng(1), 64
        value, compiled = {}, {}
        random = lambda: rng.integers(0, 2**63, size=words, dtype=np.uint64) * np.uint64(2) + rng.integers(0, 2, size=words, dtype=np.uint64)
        combinational = []
        for name, (cell, connections) in instances.items():
            outputs = [pin for pin in connections if direction(cell, pin) == "output"]
            if cell.startswith("TIELO"):
                value[connections["L"]] = np.zeros(words, np.uint64)
            elif is_register(cell) or not outputs:
                for pin in outputs:
                    value[connections[pin]] = random()
            else:
                combinational.append(name)
        done = set()
        for start in combinational:
            stack = [start]
            while stack:
                name = stack[-1]
                if name in done:
                    stack.pop()
                    continue
                cell, connections = instances[name]
                inputs = [connections[pin] for pin in connections if direction(cell, pin) == "input"]
                waiting = [driver[net][0] for net in inputs if net not in value and net in driver and driver[net][0] not in done]
                if waiting:
                    stack.extend(waiting)
                    continue
                scope = {}
                for pin in connections:
                    if direction(cell, pin) == "input":
                        scope[pin] = value.setdefault(connections[pin], random())
                for pin in connections:
                    if direction(cell, pin) == "output":
                        key = (cell, pin)
                        if key not in compiled:
                            compiled[key] = python_of(cell, pin, library[cell][pin][1])
                        value[connections[pin]] = eval(compiled[key], {}, scope)
                done.add(name)
                stack.pop()
        self.value, self.compiled, self.words = value, compiled, words

        # A net is taken to carry a signal when it matches on all 4,096 states.
        # That is no proof, so the plan stands only once the ECO'd netlist has
        # passed its equivalence checks.
        self.index = {}
        for net, bits in value.items():
            self.index.setdefault(bits.tobytes(), []).append(net)

        self.zero = np.zeros(words, np.uint64)
        self.lines, self.used = [], set()
        self.spares = {name: (cell, x, y) for name, (cell, x, y) in positions.items() if re.fullmatch(r"spare_\d+_\d+", name)}

    def register_name(self, prefix):
        found = [name for name in self.instances if name.startswith(prefix + "$")]
        if len(found) != 1:
            fail(f"{len(found)} registers named {prefix}$*, where exactly one was expected")
        return found[0]

    def qn(self, prefix):
        return self.instances[self.register_name(prefix)][1]["QN"]

    def q(self, prefix):
        return ~self.value[self.qn(prefix)]

    @staticmethod
    def mux(select, a, b):
        return (select & a) | (~select & b)

    def scaled_free_of_pool_l(self):
        """Scaled free space of pool L, free_q[40..59] shifted by the alpha of group 2"""
        free = [self.q(f"u_admission.u_group_limits.free_q[{40 + bit}]") for bit in range(BITS)]
        alpha = [self.q(f"u_regs.g_threshold[2].alpha_value[{j}]") for j in range(3)]
        step = free
        for j, amount in enumerate((1, 2, 4)):
            step = [self.mux(alpha[j], step[i + amount] if i + amount < BITS else self.zero, step[i]) for i in range(BITS)]
        return step

    def nearest(self, kinds, x, y, clusters=None, within=None):
        best = None
        for name, (cell, spare_x, spare_y) in self.spares.items():
            if name in self.used or not cell.startswith(kinds):
                continue
            if clusters is not None and int(name.split("_")[1]) not in clusters:
                continue
            distance = abs(spare_x - x) + abs(spare_y - y)
            if within is not None and distance > within:
                continue
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            return None
        self.used.add(best[1])
        return best[1]

    def gate(self, kinds, x, y, pins, output, clusters=None, within=None, new_master=None, why=""):
        spares, lines = self.spares, self.lines
        spare = self.nearest(kinds, x, y, clusters, within)
        pin_text = " ".join(f"{pin} {{{net}}}" for pin, net in pins)
        if spare:
            lines.append(f"use_spare {spare} {{{pin_text}}} {{{output}}}  ;# {spares[spare][0]} at ({spares[spare][1]:.1f}, {spares[spare][2]:.1f}) {why}")
            return "spare", spares[spare][0]
        if not new_master:
            fail(f"no spare {' or '.join(kinds)} left in reach of ({x:.1f}, {y:.1f}) for {why}")
        lines.append(f"new_cell eco_cell_{len([line for line in lines if line.startswith('new_cell')])} {new_master} {x:.3f} {y:.3f} {{{pin_text}}} {{{output}}}  ;# {why}")
        return "new", new_master

    def intercept(self, register_prefix, new_net):
        name = self.register_name(register_prefix)
        self.lines.append(f"split_d {{{name}}} {{{new_net}}}")
        return self.instances[name][1]["D"], self.positions[name][1], self.positions[name][2]


def main(netlist_path, def_path, plan_path):
    trace = Trace(netlist_path, def_path)
    instances, positions, value, index, driver = trace.instances, trace.positions, trace.value, trace.index, trace.driver
    direction, is_register, zero = trace.direction, trace.is_register, trace.zero
    lines, used, spares = trace.lines, trace.used, trace.spares
    register_name, qn, nearest, gate, intercept = trace.register_name, trace.qn, trace.nearest, trace.gate, trace.intercept
    scaled = trace.scaled_free_of_pool_l()

    lines.append("# " + "=" * 76)
    lines.append("# late_change_plan.tcl")
    lines.append("# Generated by eco/flow/trace_late_change.py from the frozen routed partition")
    lines.append("# " + "=" * 76)
    lines.append("")
    lines.append("# Scaled free space of pool L, shared by both lanes")
    shared = {}
    for i in range(BITS):
        positive = index.get(scaled[i].tobytes(), [])
        negative = index.get((~scaled[i]).tobytes(), [])
        if positive:
            shared[i] = positive[0]
            lines.append(f"# free space of pool L bit {i}: frozen net {positive[0]}")
        elif negative:
            x, y = positions[driver[negative[0]][0]][1:]
            shared[i] = f"eco_pool_l_free[{i}]"
            gate(("INVx2",), x, y, [("A", negative[0])], shared[i], new_master="INVx2_ASAP7_75t_R",
                 why=f"free space of pool L bit {i}, only its inverse {negative[0]} is a frozen net")
        else:
            # AND of two frozen nets in the cone of the lane 0 select
            cone, waiting = set(), [instances[register_name(f"u_admission.g_lane[0].u_lane.s5_free_scaled[{i}]")][1]["D"]]
            while waiting:
                net = waiting.pop()
                if net in cone or net not in driver:
                    continue
                cone.add(net)
                cell, connections = instances[driver[net][0]]
                if not is_register(cell):
                    waiting += [input_net for pin, input_net in connections.items() if direction(cell, pin) == "input"]
            candidates = sorted(net for net in cone if not (scaled[i] & ~value[net]).any())
            found = next(((a, b) for a in candidates for b in candidates
                          if a < b and ((value[a] & value[b]) == scaled[i]).all()), None)
            if not found:
                fail(f"no two frozen nets give bit {i} of the free space of pool L")
            x, y = positions[driver[found[0]][0]][1:]
            nand = f"eco_pool_l_free_n[{i}]"
            shared[i] = f"eco_pool_l_free[{i}]"
            gate(("NAND2x1",), x, y, [("A", found[0]), ("B", found[1])], nand, new_master="NAND2x1_ASAP7_75t_R",
                 why=f"free space of pool L bit {i} is {found[0]} AND {found[1]}")
            gate(("INVx2",), x, y, [("A", nand)], shared[i], new_master="INVx2_ASAP7_75t_R", why=f"free space of pool L bit {i}")

    # Each bit drives one select in each lane, 30 to 70 um away on either
    # side. A new buffer at its source keeps those wires off the frozen
    # driver, whose other loads (the LIMIT sums of group L) are timed paths.
    # No spare buffer near the sources is strong enough for both branches.
    for i in range(BITS):
        source = shared[i]
        if source in driver:
            x, y = positions[driver[source][0]][1:]
        else:
            spare = [line for line in lines if line.rstrip().split("  ;#")[0].endswith("{" + source + "}")][0].split()[1]
            x, y = spares[spare][1:]
        shared[i] = f"eco_pool_l_free_buf[{i}]"
        gate(("none",), x, y, [("A", source)], shared[i], new_master="BUFx4f_ASAP7_75t_R",
             why=f"free space of pool L bit {i}, buffered for both lanes")

    for lane in LANES:
        lookup, lane_name = f"g_lane[{lane}].u_lookup.", f"u_admission.g_lane[{lane}].u_lane."
        lines.append(f"# Lane {lane}")
        tag0_qn, bounce_qn = qn(lookup + "s4_desc[42]"), qn(lookup + "s4_entry[0]")
        lossless_value = value[qn(lookup + "s4_desc[44]")] & value[qn(lookup + "s4_desc[43]")]
        lossless = [net for net in index.get(lossless_value.tobytes(), []) if net in driver and instances[driver[net][0]][0].startswith("AND")]
        if not lossless:
            fail(f"no AND gate of lane {lane} drives the lossless decode")
        lossless = lossless[0]
        # Rewrite clusters, the four nearest the stage-5 tag registers
        tag_x, tag_y = positions[register_name(lane_name + "s5_desc[42]")][1:]
        clusters = sorted({int(name.split("_")[1]) for name in spares if int(name.split("_")[1]) >= REWRITE_FIRST},
                          key=lambda c: abs(spares[f"spare_{c}_0"][1] - tag_x) + abs(spares[f"spare_{c}_0"][2] - tag_y))[:4]
        lines.append(f"# rewrite clusters {clusters}; QN of s4_desc[42] {tag0_qn}, QN of s4_entry[0] {bounce_qn}, lossless {lossless}")
        net_prefix = f"eco_l{lane}_"
        # The decode goes in the cluster nearest the lossless net's driver,
        # because that net is on a timed path of the group counters. Taken
        # 50 um to the rewrite clusters, it cost 60 ps of setup in lane 0.
        near_x, near_y = positions[driver[lossless][0]][1:]
        decode = sorted({int(name.split("_")[1]) for name in spares},
                        key=lambda c: abs(spares[f"spare_{c}_0"][1] - near_x) + abs(spares[f"spare_{c}_0"][2] - near_y))
        decode = [c for c in decode if all(f"spare_{c}_{k}" not in used for k in (0, 3, 5))][:1]
        lines.append(f"# decode cluster {decode}")
        gate(("NOR2x1",), near_x, near_y, [("A", tag0_qn), ("B", bounce_qn)], net_prefix + "tag1_bounce", decode, why="tag 1 and BOUNCE (QN inputs)")
        gate(("NAND2x1",), near_x, near_y, [("A", net_prefix + "tag1_bounce"), ("B", lossless)], net_prefix + "not_demote_n", decode, why="not demote")
        gate(("INVx2",), near_x, near_y, [("A", net_prefix + "not_demote_n")], net_prefix + "demote_n", decode, why="demote")
        # The select nets run 40 to 60 um to the tag, free-space and pool
        # registers. A new BUFx4f drives each polarity, because no spare
        # buffer is stronger than x2.
        gate(("none",), near_x, near_y, [("A", net_prefix + "demote_n")], net_prefix + "demote", new_master="BUFx4f_ASAP7_75t_R", why="demote, distributed")
        gate(("none",), near_x, near_y, [("A", net_prefix + "not_demote_n")], net_prefix + "not_demote", new_master="BUFx4f_ASAP7_75t_R", why="not demote, distributed")
        # Fanout buffers at the centroid of their registers
        free_registers = [positions[register_name(lane_name + f"s5_free_scaled[{i}]")][1:] for i in range(BITS)]
        pool_registers = [positions[register_name(lane_name + f"charge_pool[{b}]")][1:] for b in (1, 2)]
        for group, registers in (("free", free_registers), ("pool", pool_registers)):
            centre_x, centre_y = sum(x for x, _ in registers) / len(registers), sum(y for _, y in registers) / len(registers)
            gate(("BUFx2",), centre_x, centre_y, [("A", net_prefix + "demote")], net_prefix + "demote_" + group, why=f"demote to the {group} selects")
            gate(("BUFx2",), centre_x, centre_y, [("A", net_prefix + "not_demote")], net_prefix + "not_demote_" + group, why=f"not demote to the {group} selects")
        # Tag and priority bits
        for signal, kind in (("s5_desc[42]", "and"), ("s5_desc[43]", "or"), ("s5_priority[0]", "and"), ("s5_priority[1]", "or")):
            new = f"{net_prefix}{re.sub(r'[^0-9a-z]+', '_', signal).strip('_')}_d"
            old, x, y = intercept(lane_name + signal, new)
            if kind == "and":
                gate(("AO22x1",), x, y, [("A1", old), ("A2", net_prefix + "not_demote")], new, clusters, why=f"{signal}: old D AND not demote, B pair on the tie")
            else:
                gate(("OA22x2",), x, y, [("A1", old), ("A2", net_prefix + "demote"), ("B1", old), ("B2", net_prefix + "demote")], new, clusters, why=f"{signal}: old D OR demote")
        # Pool selects of pools L-1 and L
        for bit, kind in ((1, "and"), (2, "or")):
            new = f"{net_prefix}charge_pool_{bit}_d"
            old, x, y = intercept(lane_name + f"charge_pool[{bit}]", new)
            if kind == "and":
                gate(("AO22x1",), x, y, [("A1", old), ("A2", net_prefix + "not_demote_pool")], new, within=POOL_REACH, new_master="AO22x1_ASAP7_75t_R",
                     why=f"charge_pool[{bit}] (pool L-1): old D AND not demote")
            else:
                gate(("OA22x2",), x, y, [("A1", old), ("A2", net_prefix + "demote_pool"), ("B1", old), ("B2", net_prefix + "demote_pool")], new, within=POOL_REACH,
                     new_master="OA22x2_ASAP7_75t_R", why=f"charge_pool[{bit}] (pool L): old D OR demote")
        # Free-space selects. A spare OA22 in reach takes the select with
        # its polarities swapped, and otherwise an AO22 serves, spare or new.
        for i in range(BITS):
            new = f"{net_prefix}free_scaled_{i}_d"
            old, x, y = intercept(lane_name + f"s5_free_scaled[{i}]", new)
            spare = nearest(("AO22x1", "OA22x2"), x, y, within=FREE_REACH)
            if spare and spares[spare][0].startswith("OA22"):
                used.discard(spare)
                gate(("OA22x2",), x, y, [("A1", old), ("A2", net_prefix + "demote_free"), ("B1", shared[i]), ("B2", net_prefix + "not_demote_free")], new, within=FREE_REACH,
                     why=f"free space bit {i}: (old | demote) & (pool L | not demote)")
            else:
                if spare:
                    used.discard(spare)
                gate(("AO22x1",), x, y, [("A1", old), ("A2", net_prefix + "not_demote_free"), ("B1", shared[i]), ("B2", net_prefix + "demote_free")], new, within=FREE_REACH,
                     new_master="AO22x1_ASAP7_75t_R", why=f"free space bit {i}: old & not demote | pool L & demote")
    open(plan_path, "w").write("\n".join(lines) + "\n")
    print(f"trace: {sum(line.startswith('use_spare') for line in lines)} spares, {sum(line.startswith('new_cell') for line in lines)} new cells, "
          f"{sum(line.startswith('split_d') for line in lines)} intercepted registers")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: trace_late_change.py FROZEN.v FROZEN.def PLAN.tcl")
    main(*sys.argv[1:4])
