#!/usr/bin/env python3
# ============================================================================
# trace_late_change.py
# Traces the late change's nets in the frozen routed partition and writes
# the ECO's mapping onto its spare cells as a Tcl plan
# ============================================================================
#
# Usage: trace_late_change.py FROZEN.v FROZEN.def PLAN.tcl
#
# The frozen netlist is read with the kit's Liberty functions and simulated
# on 4,096 random states of its registers. A net is taken to carry a signal
# when its values equal the signal's on all of them; the ECO's equivalence
# check then proves the mapping. The plan is committed as
# eco/flow/late_change_plan.tcl, and the ECO stage reads only that file.
import glob, gzip, os, re, sys
import numpy as np

FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LANES = (0, 1)
BITS = 20
# Clusters from this index on are the eight beside the tag rewrites (spec 8.4)
REWRITE_FIRST = 28
# Manhattan distances in um: a spare further from its register is not used
POOL_REACH = 15
FREE_REACH = 12


def load_lib():
    cells = {}
    for path in glob.glob(FLOW + "/platforms/asap7/lib/NLDM/*_TT_*.lib*"):
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for m in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            i, depth = m.end(), 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[i], 0)
                i += 1
            body, pins = text[m.end():i], {}
            for pm in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                k, d = pm.end(), 1
                while d:
                    d += {"{": 1, "}": -1}.get(body[k], 0)
                    k += 1
                pb = body[pm.end():k]
                dm = re.search(r'direction\s*:\s*"?(\w+)', pb)
                fm = re.search(r'\bfunction\s*:\s*"([^"]*)"', pb)
                pins[pm.group(1)] = (dm.group(1) if dm else None, fm.group(1) if fm else None)
            cells[m.group(1)] = pins
    return cells


def load_netlist(path):
    text, insts = open(path).read(), {}
    for m in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        cell, name, body = m.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        conns = {pm.group(1): pm.group(2).strip().lstrip("\\")
                 for pm in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)', body)}
        insts[name.lstrip("\\")] = (cell, conns)
    return insts


def load_positions(path):
    text = open(path).read()
    part = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    return {m.group(1).replace("\\", ""): (m.group(2), int(m.group(3)) / 1000, int(m.group(4)) / 1000)
            for m in re.finditer(r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', part)}


def python_of(function):
    function = function.replace("!", "~ ").replace("*", "&").replace("+", "|")
    tokens, out = re.findall(r"\w+|[~&|^()]", function), []
    for token in tokens:
        if out and (re.match(r"\w", out[-1]) or out[-1] == ")") and (re.match(r"\w", token) or token in "(~"):
            out.append("&")
        out.append(token)
    return compile(" ".join(out), "function", "eval")


def main(netlist_path, def_path, plan_path):
    lib, insts, pos = load_lib(), load_netlist(netlist_path), load_positions(def_path)
    direction = lambda cell, pin: lib.get(cell, {}).get(pin, (None,))[0]
    register = lambda cell: cell.startswith(("SDFH", "DFF", "fake", "ICG"))
    driver, loads = {}, {}
    for name, (cell, conns) in insts.items():
        for pin, net in conns.items():
            if direction(cell, pin) == "output":
                driver[net] = (name, pin)
            elif direction(cell, pin) == "input":
                loads.setdefault(net, []).append((name, pin))

    # Random simulation: registers and inputs random, ties constant
    rng, words = np.random.default_rng(1), 64
    value, compiled = {}, {}
    random = lambda: rng.integers(0, 2**63, size=words, dtype=np.uint64) * np.uint64(2) + rng.integers(0, 2, size=words, dtype=np.uint64)
    combinational = []
    for name, (cell, conns) in insts.items():
        outputs = [pin for pin in conns if direction(cell, pin) == "output"]
        if cell.startswith("TIELO"):
            value[conns["L"]] = np.zeros(words, np.uint64)
        elif register(cell) or not outputs:
            for pin in outputs:
                value[conns[pin]] = random()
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
            cell, conns = insts[name]
            inputs = [conns[p] for p in conns if direction(cell, p) == "input"]
            waiting = [driver[n][0] for n in inputs if n not in value and n in driver and driver[n][0] not in done]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {}
            for pin in conns:
                if direction(cell, pin) == "input":
                    scope[pin] = value.setdefault(conns[pin], random())
            for pin in conns:
                if direction(cell, pin) == "output":
                    key = (cell, pin)
                    if key not in compiled:
                        compiled[key] = python_of(lib[cell][pin][1])
                    value[conns[pin]] = eval(compiled[key], {}, scope)
            done.add(name)
            stack.pop()
    index = {}
    for net, bits in value.items():
        index.setdefault(bits.tobytes(), []).append(net)

    def reg(prefix):
        found = [name for name in insts if name.startswith(prefix + "$")]
        assert len(found) == 1, prefix
        return found[0]

    qn = lambda prefix: insts[reg(prefix)][1]["QN"]
    q = lambda prefix: ~value[qn(prefix)]
    zero = np.zeros(words, np.uint64)
    mux = lambda s, a, b: (s & a) | (~s & b)

    # Scaled free space of pool L (= 2): free_q[40..59] shifted right by alpha of group 2
    free = [q(f"u_admission.u_group_limits.free_q[{40 + k}]") for k in range(BITS)]
    alpha = [q(f"u_regs.g_threshold[2].alpha_value[{j}]") for j in range(3)]
    step = free
    for j, amount in enumerate((1, 2, 4)):
        step = [mux(alpha[j], step[i + amount] if i + amount < BITS else zero, step[i]) for i in range(BITS)]
    scaled = step

    lines, used = [], set()
    spares = {name: (cell, x, y) for name, (cell, x, y) in pos.items() if re.fullmatch(r"spare_\d+_\d+", name)}
    tie_of = lambda spare: spare.rsplit("_", 1)[0] + "_low"

    def nearest(kinds, x, y, clusters=None, within=None):
        best = None
        for name, (cell, sx, sy) in spares.items():
            if name in used or not cell.startswith(kinds):
                continue
            if clusters is not None and int(name.split("_")[1]) not in clusters:
                continue
            distance = abs(sx - x) + abs(sy - y)
            if within is not None and distance > within:
                continue
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            return None
        used.add(best[1])
        return best[1]

    def gate(kinds, x, y, pins, output, clusters=None, within=None, new_master=None, why=""):
        spare = nearest(kinds, x, y, clusters, within)
        pin_text = " ".join(f"{pin} {{{net}}}" for pin, net in pins)
        if spare:
            lines.append(f"use_spare {spare} {{{pin_text}}} {{{output}}}  ;# {spares[spare][0]} at ({spares[spare][1]:.1f}, {spares[spare][2]:.1f}) {why}")
            return "spare", spares[spare][0]
        assert new_master, (kinds, x, y)
        lines.append(f"new_cell eco_cell_{len([l for l in lines if l.startswith('new_cell')])} {new_master} {x:.3f} {y:.3f} {{{pin_text}}} {{{output}}}  ;# {why}")
        return "new", new_master

    def intercept(register_prefix, new_net):
        name = reg(register_prefix)
        lines.append(f"split_d {{{name}}} {{{new_net}}}")
        return insts[name][1]["D"], pos[name][1], pos[name][2]

    lines.append("# Generated by eco/flow/trace_late_change.py from the frozen routed partition")
    lines.append("# Shared terms: the scaled free space of pool L, one net for each bit")
    shared = {}
    for i in range(BITS):
        positive = index.get(scaled[i].tobytes(), [])
        negative = index.get((~scaled[i]).tobytes(), [])
        if positive:
            shared[i] = positive[0]
            lines.append(f"# free space of pool L bit {i}: frozen net {positive[0]}")
        elif negative:
            x, y = pos[driver[negative[0]][0]][1:]
            shared[i] = f"eco_pool_l_free[{i}]"
            gate(("INVx2",), x, y, [("A", negative[0])], shared[i], new_master="INVx2_ASAP7_75t_R",
                 why=f"free space of pool L bit {i}, only its inverse {negative[0]} is a frozen net")
        else:
            # A product of two frozen nets, found among the terms of the lane's select
            cone, waiting = set(), [insts[reg(f"u_admission.g_lane[0].u_lane.s5_free_scaled[{i}]")][1]["D"]]
            while waiting:
                net = waiting.pop()
                if net in cone or net not in driver:
                    continue
                cone.add(net)
                cell, conns = insts[driver[net][0]]
                if not register(cell):
                    waiting += [n for p, n in conns.items() if direction(cell, p) == "input"]
            candidates = sorted(net for net in cone if not (scaled[i] & ~value[net]).any())
            found = next(((a, b) for a in candidates for b in candidates
                          if a < b and ((value[a] & value[b]) == scaled[i]).all()), None)
            assert found, f"no frozen terms for bit {i}"
            x, y = pos[driver[found[0]][0]][1:]
            nand = f"eco_pool_l_free_n[{i}]"
            shared[i] = f"eco_pool_l_free[{i}]"
            gate(("NAND2x1",), x, y, [("A", found[0]), ("B", found[1])], nand, new_master="NAND2x1_ASAP7_75t_R",
                 why=f"free space of pool L bit {i} is {found[0]} AND {found[1]}")
            gate(("INVx2",), x, y, [("A", nand)], shared[i], new_master="INVx2_ASAP7_75t_R", why=f"free space of pool L bit {i}")

    # Each term drives one selects of each lane, 30 to 70 um away on both
    # sides. A buffer at its source keeps that wire off the frozen driver,
    # whose other loads (the LIMIT sums) are timed paths; no spare buffer
    # near the sources is strong enough for the two long branches.
    for i in range(BITS):
        source = shared[i]
        if source in driver:
            x, y = pos[driver[source][0]][1:]
        else:
            spare = [line for line in lines if line.rstrip().split("  ;#")[0].endswith("{" + source + "}")][0].split()[1]
            x, y = spares[spare][1:]
        shared[i] = f"eco_pool_l_free_buf[{i}]"
        gate(("none",), x, y, [("A", source)], shared[i], new_master="BUFx4f_ASAP7_75t_R",
             why=f"free space of pool L bit {i}, buffered for both lanes")

    for lane in LANES:
        lookup, lane_name = f"g_lane[{lane}].u_lookup.", f"u_admission.g_lane[{lane}].u_lane."
        lines.append(f"# Lane {lane}")
        tag0_n, bounce_n = qn(lookup + "s4_desc[42]"), qn(lookup + "s4_entry[0]")
        lossless_value = value[qn(lookup + "s4_desc[44]")] & value[qn(lookup + "s4_desc[43]")]
        lossless = [n for n in index[lossless_value.tobytes()] if n in driver and insts[driver[n][0]][0].startswith("AND")][0]
        # The rewrite clusters are the four nearest the lane's stage-5 tag registers
        tag_x, tag_y = pos[reg(lane_name + "s5_desc[42]")][1:]
        clusters = sorted({int(n.split("_")[1]) for n in spares if int(n.split("_")[1]) >= REWRITE_FIRST},
                          key=lambda c: abs(spares[f"spare_{c}_0"][1] - tag_x) + abs(spares[f"spare_{c}_0"][2] - tag_y))[:4]
        lines.append(f"# rewrite clusters {clusters}; QN of s4_desc[42] {tag0_n}, QN of s4_entry[0] {bounce_n}, lossless {lossless}")
        t = f"eco_l{lane}_"
        # The decode sits in the cluster nearest the lossless net's driver,
        # which is on a timed path of the group counters: a long wire there
        # cost the first build 60 ps of setup in lane 0.
        near_x, near_y = pos[driver[lossless][0]][1:]
        decode = sorted({int(n.split("_")[1]) for n in spares},
                        key=lambda c: abs(spares[f"spare_{c}_0"][1] - near_x) + abs(spares[f"spare_{c}_0"][2] - near_y))
        decode = [c for c in decode if all(f"spare_{c}_{k}" not in used for k in (0, 3, 5))][:1]
        lines.append(f"# decode cluster {decode}")
        gate(("NOR2x1",), near_x, near_y, [("A", tag0_n), ("B", bounce_n)], t + "tag1_bounce", decode, why="tag 1 and BOUNCE (QN inputs)")
        gate(("NAND2x1",), near_x, near_y, [("A", t + "tag1_bounce"), ("B", lossless)], t + "not_demote_n", decode, why="not demote")
        gate(("INVx2",), near_x, near_y, [("A", t + "not_demote_n")], t + "demote_n", decode, why="demote")
        # The select nets run 40 to 60 um from the decode to the tag
        # registers, the free-space registers and the pool registers: a
        # strong buffer of each polarity drives them, since no spare buffer
        # is stronger than x2.
        gate(("none",), near_x, near_y, [("A", t + "demote_n")], t + "demote", new_master="BUFx4f_ASAP7_75t_R", why="demote, distributed")
        gate(("none",), near_x, near_y, [("A", t + "not_demote_n")], t + "not_demote", new_master="BUFx4f_ASAP7_75t_R", why="not demote, distributed")
        # One buffer of each polarity for the free-space selects and one for
        # the pool selects, each at the centroid of its registers
        free_regs = [pos[reg(lane_name + f"s5_free_scaled[{i}]")][1:] for i in range(BITS)]
        pool_regs = [pos[reg(lane_name + f"charge_pool[{b}]")][1:] for b in (1, 2)]
        for group, regs in (("free", free_regs), ("pool", pool_regs)):
            cx, cy = sum(x for x, _ in regs) / len(regs), sum(y for _, y in regs) / len(regs)
            gate(("BUFx2",), cx, cy, [("A", t + "demote")], t + "demote_" + group, why=f"demote to the {group} selects")
            gate(("BUFx2",), cx, cy, [("A", t + "not_demote")], t + "not_demote_" + group, why=f"not demote to the {group} selects")
        # Tag and priority bits: AND with not demote, OR with demote
        for signal, kind in (("s5_desc[42]", "and"), ("s5_desc[43]", "or"), ("s5_priority[0]", "and"), ("s5_priority[1]", "or")):
            new = f"{t}{re.sub(r'[^0-9a-z]+', '_', signal).strip('_')}_d"
            old, x, y = intercept(lane_name + signal, new)
            if kind == "and":
                gate(("AO22x1",), x, y, [("A1", old), ("A2", t + "not_demote")], new, clusters, why=f"{signal}: old D AND not demote, B pair on the tie")
            else:
                gate(("OA22x2",), x, y, [("A1", old), ("A2", t + "demote"), ("B1", old), ("B2", t + "demote")], new, clusters, why=f"{signal}: old D OR demote")
        # Pool select: pool L-1 cleared, pool L set; pool 0 is unchanged
        for bit, kind in ((1, "and"), (2, "or")):
            new = f"{t}charge_pool_{bit}_d"
            old, x, y = intercept(lane_name + f"charge_pool[{bit}]", new)
            if kind == "and":
                gate(("AO22x1",), x, y, [("A1", old), ("A2", t + "not_demote_pool")], new, within=POOL_REACH, new_master="AO22x1_ASAP7_75t_R",
                     why=f"charge_pool[{bit}] (pool L-1): old D AND not demote")
            else:
                gate(("OA22x2",), x, y, [("A1", old), ("A2", t + "demote_pool"), ("B1", old), ("B2", t + "demote_pool")], new, within=POOL_REACH,
                     new_master="OA22x2_ASAP7_75t_R", why=f"charge_pool[{bit}] (pool L): old D OR demote")
        # Free space: demote ? pool L : frozen select
        for i in range(BITS):
            new = f"{t}free_scaled_{i}_d"
            old, x, y = intercept(lane_name + f"s5_free_scaled[{i}]", new)
            spare = nearest(("AO22x1", "OA22x2"), x, y, within=FREE_REACH)
            if spare and spares[spare][0].startswith("OA22"):
                used.discard(spare)
                gate(("OA22x2",), x, y, [("A1", old), ("A2", t + "demote_free"), ("B1", shared[i]), ("B2", t + "not_demote_free")], new, within=FREE_REACH,
                     why=f"free space bit {i}: (old | demote) & (pool L | not demote)")
            else:
                if spare:
                    used.discard(spare)
                gate(("AO22x1",), x, y, [("A1", old), ("A2", t + "not_demote_free"), ("B1", shared[i]), ("B2", t + "demote_free")], new, within=FREE_REACH,
                     new_master="AO22x1_ASAP7_75t_R", why=f"free space bit {i}: old & not demote | pool L & demote")
    open(plan_path, "w").write("\n".join(lines) + "\n")
    print(f"trace: {sum(l.startswith('use_spare') for l in lines)} spares, {sum(l.startswith('new_cell') for l in lines)} new cells, "
          f"{sum(l.startswith('split_d') for l in lines)} intercepted registers")


if __name__ == "__main__":
    main(*sys.argv[1:4])
