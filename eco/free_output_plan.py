#!/usr/bin/env python3
"""Plans release 1.6's change of the freed-pointer output stage on release 1.2.1's netlist.

    free_output_plan.py NETLIST LIBERTY_DIR PLAN

The terms of the output stage are found by what they compute, not by name. Every net in the input
cones of the changed registers is simulated on random register states, and a net whose values
equal a term's (bypass, the register's load enable, the FIFO push, ...) is that term. The plan
moves the input pins that read a term, in gates that feed only the changed registers, onto new
nets that the spare cells make, and names the spare logic by kind and inputs. The changed netlist
is simulated again, and every register that the change reaches must take the next state of the
patched RTL; the script stops otherwise.
"""
import glob
import gzip
import os
import random
import re
import sys

sys.setrecursionlimit(100000)

VECTORS = 8192
MASK = (1 << VECTORS) - 1


def cell_base(name):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", name)


def read_cells(lib_dir):
    functions = {}
    sequential = set()
    for path in sorted(glob.glob(os.path.join(lib_dir, "*_RVT_TT_*"))):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = cell_base(match.group(1))
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    if not functions:
        sys.exit(f"no Liberty cells under {lib_dir}")
    return functions, sequential


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = [cell_base(cell), pins]
    return instances


def register(name):
    return re.sub(r"\$.*$", "", name)


class Model:
    def __init__(self, instances, functions, sequential):
        self.instances = instances
        self.functions = functions
        self.sequential = sequential
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.functions.get(cell, {})
            for pin, net in pins.items():
                if cell in self.functions and pin in outputs:
                    self.driver[net] = (name, pin)
                elif cell not in self.functions and pin not in ("CLK", "clk") and not pin.endswith("_in"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_state(self, name):
        cell = self.instances[name][0]
        return cell in self.sequential or cell not in self.functions

    def simulate(self, state, ports):
        values = {}

        def value(net):
            if net in values:
                return values[net]
            source = self.driver.get(net)
            if source is None:
                if net not in ports:
                    ports[net] = random_bits(0.5)
                result = ports[net]
            else:
                name, pin = source
                cell, pins = self.instances[name]
                if self.is_state(name):
                    reg = register(name)
                    if reg not in state:
                        state[reg] = random_bits(0.5)
                    result = (~state[reg] & MASK) if pin in ("QN",) else state[reg]
                else:
                    function = self.functions[cell][pin]
                    if function in ("0", "1"):
                        result = MASK if function == "1" else 0
                    else:
                        inputs = {p: value(n) for p, n in pins.items() if p != pin and re.search(rf"\b{p}\b", function)}
                        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                        result = eval(expression, {}, inputs) & MASK
            values[net] = result
            return result

        return value

    def cone(self, nets):
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or self.is_state(source[0]):
                continue
            name, pin = source
            pending.extend(n for p, n in self.instances[name][1].items() if p != pin)
        return seen

    def reach(self, name):
        """registers whose data pins a gate's output reaches"""
        found = set()
        pending = [name]
        seen = set()
        while pending:
            gate = pending.pop()
            if gate in seen:
                continue
            seen.add(gate)
            cell, pins = self.instances[gate]
            for pin, net in pins.items():
                if self.driver.get(net) != (gate, pin):
                    continue
                for load, load_pin in self.loads.get(net, []):
                    if self.is_state(load):
                        found.add(register(load) + "/" + load_pin)
                    else:
                        pending.append(load)
        return found


generator = random.Random(1)


def random_bits(probability):
    bits = 0
    for index in range(VECTORS):
        if generator.random() < probability:
            bits |= 1 << index
    return bits


def negate(term):
    return term[4:] if term.startswith("not_") else "not_" + term


def pack(test):
    bits = 0
    for index in range(VECTORS):
        if test(index):
            bits |= 1 << index
    return bits


def main():
    netlist, lib_dir, plan_path = sys.argv[1:4]
    functions, sequential = read_cells(lib_dir)
    model = Model(read_netlist(netlist), functions, sequential)

    # register states that make the terms frequent
    state = {}
    count = [0 if r < 0.4 else generator.randint(1, 8) if r < 0.9 else generator.randint(9, 15)
             for r in (generator.random() for _ in range(VECTORS))]
    for bit in range(4):
        state[f"u_refcount.fifo_count[{bit}]"] = pack(lambda i: (count[i] >> bit) & 1)
    banks = sorted({int(m.group(1)) for name in model.instances
                    for m in [re.match(r"u_refcount\.u_bank(\d+)\.free_count\[0\]", name)] if m})
    if not banks:
        sys.exit("no bank free_count registers in the netlist")
    idle = [generator.random() < 0.4 for _ in range(VECTORS)]
    bank_count = {}
    for bank in banks:
        counts = [0 if idle[i] else generator.randint(0, 7) for i in range(VECTORS)]
        bank_count[bank] = counts
        for bit in range(3):
            state[f"u_refcount.u_bank{bank}.free_count[{bit}]"] = pack(lambda i: (counts[i] >> bit) & 1)
    for bit in range(3):
        state[f"u_refcount.fifo_wr[{bit}]"] = random_bits(0.5)
    state["u_refcount.free_out_valid"] = random_bits(0.5)
    state["u_core_rst_sync.rst"] = random_bits(0.25)
    ports = {"free_ready": random_bits(0.5)}

    # the terms of the output stage
    empty = pack(lambda i: count[i] == 0)
    merge_valid = pack(lambda i: any(bank_count[b][i] for b in banks) and count[i] != 8)
    valid = state["u_refcount.free_out_valid"]
    ready = ports["free_ready"]
    reset = state["u_core_rst_sync.rst"]
    wr = [state[f"u_refcount.fifo_wr[{bit}]"] for bit in range(3)]
    bypass = merge_valid & empty & ~valid & MASK
    pop = (ready | ~valid) & ~empty & MASK
    load = pop | bypass
    push = merge_valid & ~bypass & MASK
    take = ready & empty & merge_valid & ~reset & MASK
    advance = [push & wr[0], push & wr[0] & wr[1], push & wr[0] & wr[1] & wr[2]]
    terms = {
        "empty": empty, "merge_valid": merge_valid, "ready": ready, "reset": reset,
        "bypass": bypass, "load": load, "push": push,
        "advance0": advance[0], "advance1": advance[1], "advance2": advance[2],
        "ready_run": ready & ~reset & MASK,
    }
    for name in list(terms):
        terms["not_" + name] = ~terms[name] & MASK

    registers = {}
    for name, (cell, pins) in model.instances.items():
        if model.is_state(name) and "D" in pins:
            registers[register(name)] = (name, pins["D"])
    groups = {
        "pointer": [f"u_refcount.free_ptr[{bit}]" for bit in range(12)] + ["u_refcount.free_out_valid"],
        "write": [f"u_refcount.fifo_wr[{bit}]" for bit in range(3)],
        "count": ["u_refcount.fifo_count[0]"],
    }
    for members in groups.values():
        for member in members:
            if member not in registers:
                sys.exit(f"no register {member}")

    value = model.simulate(state, ports)
    cone_nets = model.cone(registers[m][1] for members in groups.values() for m in members)
    copies = {name: [] for name in terms}
    for net in sorted(cone_nets):
        for name, bits in terms.items():
            if value(net) == bits:
                copies[name].append(net)
    # every copy of the terms that the new logic reads, in the whole block
    sources = ("ready", "not_ready", "reset", "not_reset", "empty", "merge_valid")
    for net in sorted(set(model.driver) - cone_nets):
        for name in sources:
            if value(net) == terms[name]:
                copies[name].append(net)
    # free_ready only after its hold buffers, which a shorter path would bypass
    copies["ready"] = [net for net in copies["ready"]
                       if not any(value(n) == terms["ready"] for gate, _ in model.loads.get(net, [])
                                  if not model.is_state(gate)
                                  for p, n in model.instances[gate][1].items()
                                  if model.driver.get(n) == (gate, p))]
    copies["ready"] = [net for net in copies["ready"] if net in model.driver]

    # pins to move: a term read by a gate that feeds only its group's registers
    changed_terms = {
        "pointer": ("bypass", "load", "not_load"),
        "write": ("not_push", "advance0", "advance1", "not_advance1", "advance2", "not_advance2"),
        "count": ("ready_run",),
    }
    moves = []
    for group, members in groups.items():
        allowed = {m + "/D" for m in members}
        group_terms = set(changed_terms[group]) | {negate(t) for t in changed_terms[group]}
        for term in changed_terms[group]:
            for net in copies[term]:
                for gate, pin in model.loads.get(net, []):
                    if model.is_state(gate):
                        continue
                    reached = model.reach(gate)
                    if not reached & allowed:
                        continue
                    output = [n for p, n in model.instances[gate][1].items() if model.driver.get(n) == (gate, p)]
                    if any(value(n) == terms[other] for n in output for other in group_terms):
                        continue
                    if not reached <= allowed:
                        sys.exit(f"{gate}/{pin} reads {term} for {sorted(reached & allowed)} and also feeds "
                                 f"{sorted(reached - allowed)[:4]}")
                    moves.append((gate, pin, net, term))

    # new logic, in the order in which spares are placed: the late gates nearest their loads, the
    # pointer's first, then the terms that they read. free_ready enters the late gates last, from
    # copies of its own, so that the input buffer and its inverter keep their loads.
    late_gates = []
    sources = []
    late = {}
    group_of = {term: group for group, names in changed_terms.items() for term in names}
    for group in ("pointer", "count", "write"):
        for gate, pin, net, term in moves:
            if group_of[term] != group or term in late:
                continue
            new = "new_" + term
            if term == "ready_run":
                # free_ready and no reset, but not with the FIFO empty and a pointer offered
                late_gates.append((new, "nor2", {"A": "late_not_ready", "B": "count_block"}))
                sources.append(("count_block", "nand2", {"A": "not_reset", "B": "prepared_n"}))
            else:
                # the pointer's terms take t in, the push's terms leave it out
                positive = term[4:] if term.startswith("not_") else term
                widened = (positive == term) == (group == "pointer")
                source = negate(term)
                if not copies[source] and not any(role == source for role, _, _ in sources):
                    sources.append((source, "inv", {"A": negate(source)}))
                if widened:
                    late_gates.append((new, "oai21", {"A1": "late_not_ready", "A2": "not_prepared", "B": source}))
                else:
                    late_gates.append((new, "aoi22", {"A1": "late_ready", "A2": "prepared", "B1": source, "B2": "high"}))
            late[term] = new
    gates = late_gates + sources + [
        ("late_not_ready", "inv2", {"A": "ready"}),
        ("late_ready", "buf", {"A": "ready"}),
        ("not_prepared", "inv", {"A": "prepared"}),
        ("prepared", "nor2", {"A": "prepared_n", "B": "reset"}),
        ("prepared_n", "nand2", {"A": "empty", "B": "merge_valid"}),
    ]

    with open(plan_path + ".draft", "w") as plan:
        for term in sorted(copies):
            if copies[term]:
                plan.write(f"net {term} {' '.join(copies[term])}\n")
        for role, kind, inputs in gates:
            plan.write(f"gate {role} {kind} {' '.join(f'{p}={s}' for p, s in inputs.items())}\n")
        for gate, pin, net, term in moves:
            plan.write(f"move {gate} {pin} {net} {late[term]}\n")

    # the changed netlist, simulated again
    kinds = {"nand2": "NAND2x1", "nor2": "NOR2x1", "inv": "INVx1", "inv2": "INVx2", "buf": "BUFx2",
             "oai21": "OAI21x1", "aoi22": "AOI22x1"}
    changed = {name: [cell, dict(pins)] for name, (cell, pins) in model.instances.items()}
    role_net = {term: copies[term][0] for term in copies if copies[term]}
    role_net["high"] = "plan_high"
    changed["plan_tie_high"] = ["TIEHIx1", {"H": "plan_high"}]
    for role, kind, inputs in gates:
        role_net[role] = "plan_" + role
    for role, kind, inputs in gates:
        pins = {pin: role_net[source] for pin, source in inputs.items()}
        pins["Y"] = role_net[role]
        changed["plan_" + role] = [kinds[kind], pins]
    for gate, pin, net, term in moves:
        changed[gate][1][pin] = role_net[late[term]]
    after = Model(changed, functions, sequential)
    after_value = after.simulate(state, ports)

    touched = set()
    for gate, pin, net, term in moves:
        touched |= model.reach(gate)
    failures = []
    for reg, (name, data) in sorted(registers.items()):
        before_bits = value(data)
        after_bits = after_value(data)
        if reg in groups["pointer"][:12]:
            free_state = dict(state)
            free_state["u_refcount.free_out_valid"] = 0
            emptied = model.simulate(free_state, dict(ports))(data)
            expected = (take & emptied) | (~take & before_bits) & MASK
        elif reg == "u_refcount.free_out_valid":
            expected = before_bits | take
        elif reg in groups["write"]:
            held = state[reg]
            expected = (take & held) | (~take & before_bits) & MASK
        elif reg.startswith("u_refcount.fifo_count["):
            expected = ~take & before_bits & MASK
        else:
            expected = before_bits
        if after_bits != expected:
            failures.append(reg)
    if failures:
        sys.exit(f"the changed netlist misses the patched next state at {failures[:8]}")
    os.replace(plan_path + ".draft", plan_path)
    print(f"{len(moves)} pins to move, {len(gates)} spare gates, "
          f"{len(touched)} register inputs reached and checked on {VECTORS} states")


if __name__ == "__main__":
    main()
