import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, cell_outputs
from shift import trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
              f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
    netlist = Netlist(args.netlist, cell_outputs(models))
    flops, _, source = trace(netlist, args.chain)
    if source != f"scan_in[{args.chain}]" or len(flops) < 3:
        sys.exit(f"chain {args.chain} is not whole in {args.netlist}")
    victim = flops[len(flops) // 2]

    text = open(args.netlist).read()
    name = re.escape("\\" + victim + " ") if re.search(r"[^\w$]", victim) else re.escape(victim) + r"\s"
    statement = re.compile(r"(\s" + name + r"\s*\([^;]*?\.SCD\()\s*(\\\S+\s|[^()]*?)\s*(\))", re.S)
    text, count = statement.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"no SCD pin found on {victim}")
    os.makedirs(os.path.dirname(os.path.abspath(args.copy)), exist_ok=True)
    with open(args.copy, "w") as f:
        f.write(text)
    print(f"chain {args.chain} cut at flip-flop {len(flops) // 2} of {len(flops)}: {victim} SCD tied to 0")


main()
