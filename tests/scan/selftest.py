import argparse
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--out", required=True)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--macro", default="u_sweep0.u_ram")
parser.add_argument("--register", default="u_sweep0.u_collar.memory_enable")
args = parser.parse_args()


def check(name, mutate):
    out = os.path.join(args.out, name)
    copy = os.path.join(out, "sjs.v")
    subprocess.run([sys.executable, os.path.join(here, mutate[0]), args.netlist, copy] + mutate[1:], check=True)
    result = subprocess.run([sys.executable, os.path.join(here, "shift.py"), copy, "--out", out],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    verdicts = {}
    for line in result.stdout.splitlines():
        found = re.match(r"shift chain (\d+): .*, (pass|FAIL)$", line)
        if found:
            verdicts[f"chain {found.group(1)}"] = found.group(2)
        found = re.match(r"bist (u_\S+): .*, (pass|FAIL)$", line)
        if found:
            verdicts[found.group(1)] = found.group(2)
    return result.returncode, verdicts


faults = []

# chain cut at its middle flip-flop
code, verdicts = check("cut", ["cut_chain.py", "--chain", str(args.chain)])
if code == 0:
    faults.append("the scan shift check passed a netlist with a cut chain")
chains = {name: verdict for name, verdict in verdicts.items() if name.startswith("chain ")}
failed = sorted(name for name, verdict in chains.items() if verdict == "FAIL")
if failed != [f"chain {args.chain}"]:
    faults.append(f"with a cut chain the simulation failed {failed}, expected only chain {args.chain}")
if sum(verdict == "pass" for verdict in chains.values()) != 7:
    faults.append("with a cut chain the simulation did not pass the other 7 chains")

# one macro's BIST memory enable taken from its register, past the test_mode gate
code, verdicts = check("gate", ["bypass_gate.py", "--macro", args.macro, "--register", args.register])
if code == 0:
    faults.append("the scan shift check passed a netlist with a BIST pin past its gate")
failed = sorted(name for name, verdict in verdicts.items() if verdict == "FAIL")
if failed != [args.macro]:
    faults.append(f"with a BIST pin past its gate the simulation failed {failed}, expected only {args.macro}")
if sum(verdict == "pass" for name, verdict in verdicts.items() if name.startswith("chain ")) != 8:
    faults.append("with a BIST pin past its gate the simulation did not pass all 8 chains")
if sum(verdict == "pass" for name, verdict in verdicts.items() if not name.startswith("chain ")) != 6:
    faults.append("with a BIST pin past its gate the simulation did not pass the other macros")

for fault in faults:
    print(f"FAIL {fault}")
print("scan self-test: " + ("FAIL" if faults else "PASS, the cut chain and the ungated BIST pin were refused"))
sys.exit(1 if faults else 0)
