import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text.replace(" ", "")


def cell_outputs(model_files):
    # output pins of every module in the cell and macro models
    outputs = {}
    module = None
    for path in model_files:
        for line in open(path, errors="replace"):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        for statement in text.split(";"):
            head = statement.strip().split(None, 1)
            if not head:
                continue
            if head[0] in ("input", "output", "inout"):
                found = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement.strip(), re.S)
                for name in found.group(4).split(","):
                    name = net_name(name)
                    if found.group(2) is None:
                        self.ports[name] = found.group(1)
                    else:
                        high, low = int(found.group(2)), int(found.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = found.group(1)
                continue
            if head[0] in KEYWORDS:
                continue
            found = STATEMENT.match(statement)
            if not found:
                continue
            master, name, body = found.group(1), net_name(found.group(2)), found.group(3)
            if master not in outputs:
                sys.exit(f"no model for cell {master} of {name}")
            pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin, "")
