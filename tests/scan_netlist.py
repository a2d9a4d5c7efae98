#!/usr/bin/env python3
import argparse
import random

PORTS = [
    ("input", 0, "core_clk"), ("input", 0, "core_rst_n"),
    ("input", 0, "desc_valid"), ("input", 96, "desc_data"), ("output", 0, "desc_ready"),
    ("output", 0, "copy_valid"), ("output", 128, "copy_data"), ("input", 0, "copy_ready"),
    ("input", 0, "credit_valid"), ("input", 7, "credit_queue"), ("input", 8, "credit_segments"),
    ("input", 0, "dec_valid"), ("input", 12, "dec_ptr"), ("output", 0, "dec_ready"),
    ("output", 0, "free_valid"), ("output", 12, "free_ptr"), ("input", 0, "free_ready"),
    ("input", 0, "apb_clk"), ("input", 0, "apb_rst_n"),
    ("input", 0, "apb_psel"), ("input", 0, "apb_penable"), ("input", 0, "apb_pwrite"),
    ("input", 12, "apb_paddr"), ("input", 32, "apb_pwdata"),
    ("output", 32, "apb_prdata"), ("output", 0, "apb_pready"), ("output", 0, "apb_pslverr"),
    ("input", 0, "scan_en"), ("input", 8, "scan_in"), ("output", 8, "scan_out"),
]


class Netlist:
    def __init__(self):
        self.lines = []
        self.wires = []
        self.count = 0

    def net(self, stem):
        self.count += 1
        name = f"{stem}_{self.count}"
        self.wires.append(name)
        return name

    def cell(self, master, pins):
        self.count += 1
        body = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.lines.append(f"  {master} u_{self.count} ({body});")


def build(fault, seed, top):
    rng = random.Random(seed)
    n = Netlist()
    tie_low = n.net("tie_low")
    n.cell("TIELOx1_ASAP7_75t_L", {"L": tie_low})

    # reset synchronizers, outside the chains
    for clock, reset in (("core_clk", "core_rst_n"), ("apb_clk", "apb_rst_n")):
        first = n.net("sync_first")
        second = n.net("sync_second")
        n.cell("DFFASRHQNx1_ASAP7_75t_R", {"CLK": clock, "D": "1'b1", "RESETN": reset, "SETN": "1'b1", "QN": first})
        n.cell("DFFASRHQNx1_ASAP7_75t_R", {"CLK": clock, "D": first, "RESETN": reset, "SETN": "1'b1", "QN": second})

    # core clock tree with uneven depth and one gated branch
    root = n.net("clk_root")
    n.cell("BUFx4_ASAP7_75t_SL", {"A": "core_clk", "Y": root})
    leaves = []
    for depth in (1, 2, 4):
        net = root
        for _ in range(depth):
            out = n.net("clk_buf")
            n.cell("BUFx2_ASAP7_75t_L", {"A": net, "Y": out})
            net = out
        leaves.append(net)
    enable = n.net("gate_enable")
    gated = n.net("clk_gated")
    test_enable = tie_low if fault == "clock_gate" else "scan_en"
    n.cell("ICGx1_ASAP7_75t_R", {"CLK": root, "ENA": enable, "SE": test_enable, "GCLK": gated})
    leaves.append(gated)
    apb_leaf = n.net("apb_clk_buf")
    n.cell("BUFx2_ASAP7_75t_L", {"A": "apb_clk", "Y": apb_leaf})

    # chains of scan flops, with buffers and inverters on some scan links
    chains = []
    functional = []
    for index in range(8):
        length = 4 + index
        link = n.net("scan_head")
        n.cell("BUFx2_ASAP7_75t_L", {"A": f"scan_in[{index}]", "Y": link})
        flops = []
        for position in range(length):
            clock = apb_leaf if index == 7 else leaves[(index + position) % len(leaves)]
            data = n.net("d")
            qn = n.net("qn")
            master = "SDFHx1_ASAP7_75t_L" if position % 3 else "SDFHx2_ASAP7_75t_SL"
            flops.append({"master": master, "pins": {"CLK": clock, "D": data, "SE": "scan_en", "SI": link, "QN": qn}})
            functional.append(qn)
            link = qn
            kind = rng.choice(["wire", "wire", "buffer", "inverter"])
            if kind != "wire" and position < length - 1:
                out = n.net("scan_link")
                n.cell("BUFx2_ASAP7_75t_L" if kind == "buffer" else "INVx1_ASAP7_75t_L", {"A": link, "Y": out})
                link = out
        chains.append(flops)
        n.cell("BUFx2_ASAP7_75t_L", {"A": link, "Y": f"scan_out[{index}]"})

    # a link taken from the wrong chain
    if fault == "crossed":
        chains[2][3]["pins"]["SI"] = chains[3][1]["pins"]["QN"]

    # functional data between the flops
    for flops in chains:
        for flop in flops:
            n.cell(flop["master"], flop["pins"])
            left, right = rng.sample(functional, 2)
            n.cell("NAND2xp33_ASAP7_75t_L", {"A": left, "B": right, "Y": flop["pins"]["D"]})
    n.cell("INVx1_ASAP7_75t_L", {"A": functional[5], "Y": enable})

    # outputs
    assigns = []
    for direction, width, name in PORTS:
        if direction != "output" or name == "scan_out":
            continue
        bits = [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            assigns.append(f"  assign {bit} = {tie_low};")
    source = n.net("out_ready")
    n.cell("INVx1_ASAP7_75t_L", {"A": functional[0], "Y": source})
    assigns = [line for line in assigns if "desc_ready " not in line] + [f"  assign desc_ready = {source};"]

    header = [f"module {top} (" + ", ".join(name for _, _, name in PORTS) + ");"]
    for direction, width, name in PORTS:
        header.append(f"  {direction} {'' if width == 0 else f'[{width - 1}:0] '}{name};")
    header += [f"  wire {wire};" for wire in n.wires]
    return "\n".join(header + n.lines + assigns + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description="tiny scanned netlist with the block's ports")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["none", "clock_gate", "crossed"], default="none")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--top", default="perham_repl", help="module name, the block's")
    args = parser.parse_args()
    with open(args.output, "w") as handle:
        handle.write(build(args.fault, args.seed, args.top))


if __name__ == "__main__":
    main()
