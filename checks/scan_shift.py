#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = 8
SPARE_PREFIX = "spare_"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, top):
        text = strip_comments(open(path).read())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            sys.exit(f"scan_shift: no module {top} in {path}")
        self.alias = {}
        self.drivers = {}
        self.cells = {}
        for statement in match.group(1).split(";"):
            statement = statement.strip()
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                self.alias[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            cell = STATEMENT.match(statement)
            if not cell or cell.group(1) in ("module", "input", "output", "inout", "wire", "reg"):
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(cell.group(3))}
            self.cells[cell.group(2)] = (cell.group(1), pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = (cell.group(2), pin)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    # walk back from scan_out through buffers, inverters and scan flops to scan_in
    def trace(self, index):
        net = self.resolve(f"scan_out[{index}]")
        flops = []
        polarity = 0
        visited = set()
        while True:
            if re.fullmatch(r"scan_in\[(\d+)\]", net):
                source = int(net[8:-1])
                if source != index:
                    return flops, polarity, f"reaches scan_in[{source}]"
                return flops, polarity, ""
            if net in visited:
                return flops, polarity, f"loops at {net}"
            visited.add(net)
            if net not in self.drivers:
                return flops, polarity, f"net {net} has no driver"
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if re.match(r"^(BUF|HB)", master):
                net = self.resolve(pins.get("A", ""))
            elif master.startswith("INV"):
                polarity ^= 1
                net = self.resolve(pins.get("A", ""))
            elif master.startswith("SDF") and pin == "QN":
                flops.append(name)
                polarity ^= 1
                net = self.resolve(pins.get("SI", ""))
            else:
                return flops, polarity, f"driven by {master} {name}/{pin}"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="build folder for the run")
    parser.add_argument("--sim", required=True,
                        help="simulator command; SIM_FILES, SIM_TOP and SIM_ARGS come from the environment")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell Verilog models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(__file__), "..", "tb", "scan_shift_tb.sv"))
    parser.add_argument("--top", default="perham_repl")
    args = parser.parse_args()

    # structure
    netlist = Netlist(args.netlist, args.top)
    plusargs = []
    longest = 0
    structural_faults = 0
    print(f"scan_shift: {args.netlist}")
    for index in range(CHAINS):
        flops, polarity, fault = netlist.trace(index)
        longest = max(longest, len(flops))
        if fault:
            structural_faults += 1
            print(f"  chain {index}: broken after {len(flops)} flops, {fault}")
        else:
            plusargs.append(f"+chain{index}={len(flops)}:{polarity}")
            print(f"  chain {index}: {len(flops)} flops, polarity {polarity}, first {flops[-1] if flops else '-'}")

    # every scan flop but the spares is on a chain
    scan_cells = [name for name, (master, _) in netlist.cells.items() if master.startswith("SDF")]
    spares = sum(1 for name in scan_cells if name.lstrip("\\").startswith(SPARE_PREFIX))
    chained = sum(len(netlist.trace(index)[0]) for index in range(CHAINS))
    if chained != len(scan_cells) - spares:
        structural_faults += 1
        print(f"  chains hold {chained} flops, the netlist has {len(scan_cells) - spares} scan flops besides spares")
    print(f"  {spares} spare flops left out of the chains")

    # the kit's models name only RVT cells, so a copy of the netlist is simulated as RVT
    # (every flavour of a cell has the same function)
    os.makedirs(args.work, exist_ok=True)
    renamed = os.path.join(args.work, "netlist_rvt.v")
    text = open(args.netlist).read()
    with open(renamed, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))

    files = os.path.join(args.work, "files.f")
    cells = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v"))) + [os.path.join(args.cells, "empty.v")]
    with open(files, "w") as handle:
        for path in cells + [os.path.abspath(m) for m in args.models] + [renamed, os.path.abspath(args.bench)]:
            handle.write(path + "\n")

    environment = dict(os.environ, SIM_FILES=files, SIM_TOP="scan_shift_tb",
                       SIM_ARGS=" ".join(plusargs + [f"+cycles={longest + 128}"]))
    log = os.path.join(args.work, "scan_shift.log")
    with open(log, "w") as handle:
        result = subprocess.run(["sh", "-c", args.sim], env=environment, stdout=handle, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()

    chains = [line for line in lines if line.startswith("CHAIN ")]
    for line in chains:
        print("  " + line)
    simulated = len(chains) == CHAINS and any("SCAN PASS" in line for line in lines)
    failed = [line for line in chains if line.endswith("FAIL")]
    passed = result.returncode == 0 and simulated and not failed and structural_faults == 0
    print(f"SCAN_SHIFT chains {CHAINS} structural_faults {structural_faults} "
          f"simulated_faults {len(failed) if chains else CHAINS} {'PASS' if passed else 'FAIL'} (log {log})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
