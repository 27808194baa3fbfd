#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests/cases", "design.json", "doc/specification.rst", "doc/interface.rst"]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

# a fresh copy every time, so that a patch never applies twice
if os.path.exists(args.out):
    shutil.rmtree(args.out)
for path in COPIED:
    target = os.path.join(args.out, path)
    os.makedirs(os.path.dirname(target) or args.out, exist_ok=True)
    if os.path.isdir(path):
        shutil.copytree(path, target)
    else:
        shutil.copy(path, target)

for patch in args.patches:
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", args.out],
                                stdin=stream, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout.lower() \
            or "fuzz" in result.stdout.lower():
        sys.exit("%s does not apply cleanly\n%s" % (patch, result.stderr))

# case files too large for a patch, such as release 1.3's bypass.hex, are written into the copy by the
# copy's own generator; it may add files but must leave every file that the copy already holds as it is
cases = os.path.join(args.out, "tests", "cases")
before = {}
for folder, _, names in os.walk(cases):
    for name in names:
        path = os.path.join(folder, name)
        before[path] = open(path, "rb").read()
result = subprocess.run([sys.executable, "model/gen_cases.py", "--out", "tests/cases"], cwd=args.out,
                        capture_output=True, text=True, env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"))
if result.returncode != 0:
    sys.exit("the copy's case generator failed\n%s" % result.stderr)
changed = sorted(path for path, text in before.items() if open(path, "rb").read() != text)
if changed:
    sys.exit("the copy's case generator changes %s" % " ".join(changed))
added = sorted(os.path.join(folder, name) for folder, _, names in os.walk(cases) for name in names
               if os.path.join(folder, name) not in before)
print("case files written by the copy's generator: %d" % len(added))

# every path of the copy's design.json that the copy holds is named from the project's root
design_path = os.path.join(args.out, "design.json")
design = json.load(open(design_path))


def moved(path):
    copied = os.path.join(args.out, path)
    return copied if os.path.exists(copied) else path


design["files"] = [moved(path) for path in design["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key, [])]
json.dump(design, open(design_path, "w"), indent=2)
open(design_path, "a").write("\n")
print("sources of the ECO in %s" % args.out)
