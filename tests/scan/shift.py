import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, cell_outputs

CHAINS = 8
SCAN_FLOPS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_", "sg13g2_sdfbbp_")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate4sd")
INVERTERS = ("sg13g2_inv_",)
MACROS = ("RM_IHPSG13_1P_",)


def trace(netlist, index):
    # scan flip-flops from the chain's source to scan_out[index], and the inversions on the way
    flops = []
    inversions = 0
    net = f"scan_out[{index}]"
    while True:
        if net in netlist.ports and netlist.ports[net] == "input":
            return flops[::-1], inversions, net
        if re.match(r"\d*'[bh]", net):
            return flops[::-1], inversions, f"constant {net}"
        if net not in netlist.driver:
            return flops[::-1], inversions, f"undriven net {net}"
        cell, pin = netlist.driver[net]
        master = netlist.master(cell)
        if master.startswith(SCAN_FLOPS):
            if cell in flops:
                return flops[::-1], inversions, f"loop at {cell}"
            flops.append(cell)
            if pin == "Q_N":
                inversions += 1
            net = netlist.pin(cell, "SCD")
        elif master.startswith(BUFFERS):
            net = netlist.pin(cell, "A")
        elif master.startswith(INVERTERS):
            inversions += 1
            net = netlist.pin(cell, "A")
        else:
            return flops[::-1], inversions, f"{master} {cell}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--testbench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_tb.sv"))
    parser.add_argument("--monitor",
                        default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_bist_monitor.sv"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]
    for path in models + [args.netlist, args.testbench, args.monitor]:
        if not os.path.isfile(path):
            sys.exit(f"scan shift: {path} is missing")
    os.makedirs(args.out, exist_ok=True)

    # chains from the netlist
    netlist = Netlist(args.netlist, cell_outputs(models))
    scan_flops = {name for name, (master, _) in netlist.cells.items() if master.startswith(SCAN_FLOPS)}
    faults = []
    lengths = []
    inverts = []
    chained = set()
    for index in range(CHAINS):
        flops, inversions, source = trace(netlist, index)
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        chained.update(flops)
        print(f"chain {index}: {len(flops)} flip-flops from {source}, {inversions} inversions")
        if source != f"scan_in[{index}]":
            faults.append(f"chain {index} starts at {source}, not at scan_in[{index}]")
        if not flops:
            faults.append(f"chain {index} holds no flip-flop")
    if len(chained) != len(scan_flops):
        faults.append(f"{len(scan_flops) - len(chained)} of {len(scan_flops)} scan flip-flops are on no chain")

    # SRAM macros whose BIST pins the simulation watches
    macros = sorted(name for name, (master, _) in netlist.cells.items() if master.startswith(MACROS))
    print(f"macros: {len(macros)}, {', '.join(macros)}")
    if len(macros) < 7:
        faults.append(f"{len(macros)} SRAM macros in the netlist, at least 7 expected")

    # shift simulation
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as f:
        sources = [os.path.abspath(path) for path in (args.netlist, args.monitor, args.testbench)]
        f.write("\n".join(models + sources) + "\n")
    plusargs = [f"+length{i}={lengths[i]}" for i in range(CHAINS)]
    plusargs += [f"+invert{i}={inverts[i]}" for i in range(CHAINS)]
    simulate = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools", "simulate.sh")
    command = [simulate, "netlist", "scan_tb", os.path.abspath(files)] + plusargs + [f"+seed={args.seed}"]
    log_path = os.path.join(args.out, "simulation.log")
    with open(os.path.join(args.out, "simulation.cmd"), "w") as f:
        f.write(shlex.join(command) + "\n")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    lines = open(log_path, errors="replace").read().splitlines()
    for line in lines:
        if line.startswith(("shift ", "bist ", "SCAN ")):
            print(line)
    if result.returncode != 0:
        faults.append(f"simulation exit {result.returncode}, see {log_path}")
    if "SCAN PASS" not in lines:
        faults.append(f"simulation did not end with SCAN PASS, see {log_path}")
    if sum(line.startswith("shift chain ") and line.endswith(" pass") for line in lines) != CHAINS:
        faults.append("not every chain passed the shift")
    for macro in macros:
        if not any(line.startswith(f"bist {macro}: ") and line.endswith(", pass") for line in lines):
            faults.append(f"the BIST pins of {macro} did not pass")
    if sum(line.startswith("bist ") and line.endswith(", pass") for line in lines) != len(macros) + 2:
        faults.append("not every BIST line passed")
    print(f"simulation {seconds:.1f} s")

    for fault in faults:
        print(f"FAIL {fault}")
    print("scan shift: " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
