#!/usr/bin/env python3
"""Check the verdict signal of each lane in the synthesized unit.

decide must come from flops without a distributed or block RAM read on the
way, and it must drive at most MAX_SINKS cell inputs.
"""
import argparse
import json
import sys

MAX_SINKS = 24
COMBINATIONAL = ("LUT4", "PFUMX", "L6MUX21", "CCU2C")
MEMORIES = ("TRELLIS_DPR16X4", "DP16KD")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON written by synth_ecp5 for gw_verdict")
    parser.add_argument("--top", default="gw_verdict")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]

    drivers = {}
    sinks = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"][port] == "output":
                    drivers[bit] = cell
                else:
                    sinks[bit] = sinks.get(bit, 0) + 1

    # logic cells and memories between the flops and a net
    def cone(start):
        levels = {}
        memories = set()

        def visit(bit):
            if bit in levels:
                return levels[bit]
            levels[bit] = 0
            cell = drivers.get(bit)
            if cell is None:
                return 0
            if cell["type"] in MEMORIES:
                memories.add(cell["type"])
            if cell["type"] not in COMBINATIONAL + MEMORIES:
                return 0
            inputs = [b for port, bits in cell["connections"].items()
                      if cell["port_directions"][port] == "input" for b in bits if isinstance(b, int)]
            levels[bit] = 1 + max((visit(b) for b in inputs), default=0)
            return levels[bit]

        return visit(start), memories

    sys.setrecursionlimit(100000)
    failed = False
    for lane in range(2):
        name = f"g_lane[{lane}].verdict.decide"
        net = module["netnames"].get(name)
        if net is None:
            print(f"{name}: not in the netlist")
            failed = True
            continue
        bit = net["bits"][0]
        levels, memories = cone(bit)
        fanout = sinks.get(bit, 0)
        problems = []
        if memories:
            problems.append("reads " + ", ".join(sorted(memories)))
        if fanout > MAX_SINKS:
            problems.append(f"drives {fanout} inputs, more than {MAX_SINKS}")
        print(f"{name}: {levels} cells deep, {fanout} sinks" + ("; " + "; ".join(problems) if problems else ""))
        failed |= bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
