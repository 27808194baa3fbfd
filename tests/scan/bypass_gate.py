import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, cell_outputs
from shift import SCAN_FLOPS


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w$]", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--macro", default="u_sweep0.u_ram")
    parser.add_argument("--pin", default="A_BIST_MEN")
    parser.add_argument("--register", default="u_sweep0.u_collar.memory_enable")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
              f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
    netlist = Netlist(args.netlist, cell_outputs(models))
    if args.macro not in netlist.cells or not netlist.pin(args.macro, args.pin):
        sys.exit(f"no {args.pin} pin on {args.macro} in {args.netlist}")

    # the register's own scan flip-flop, named after it with a suffix
    flops = [name for name, (master, _) in netlist.cells.items()
             if master.startswith(SCAN_FLOPS) and (name == args.register or name.startswith(args.register + "$"))]
    if len(flops) != 1 or not netlist.pin(flops[0], "Q"):
        sys.exit(f"found {len(flops)} scan flip-flops with a Q output for {args.register}")
    source = netlist.pin(flops[0], "Q")

    text = open(args.netlist).read()
    name = re.escape(escaped(args.macro))
    statement = re.compile(r"(\s" + name + r"\s*\([^;]*?\." + args.pin + r"\()\s*(\\\S+\s|[^()]*?)\s*(\))", re.S)
    text, count = statement.subn(lambda found: found.group(1) + escaped(source) + found.group(3), text, count=1)
    if count != 1:
        sys.exit(f"no {args.pin} pin found on {args.macro}")
    os.makedirs(os.path.dirname(os.path.abspath(args.copy)), exist_ok=True)
    with open(args.copy, "w") as f:
        f.write(text)
    print(f"{args.macro} {args.pin} taken from {flops[0]} Q ({source}), past its test_mode gate")


main()
