import re
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')


# the first value of a cell's own attribute for each cell, from the first library that gives it
def cell_attribute(paths, attribute):
    value = re.compile(rf"^\s*{attribute}\s*:\s*([-+.\deE]+)")
    values = {}
    for path in paths:
        cell = None
        for line in Path(path).read_text().splitlines():
            match = CELL.match(line)
            if match:
                cell = match.group(1)
                continue
            match = value.match(line)
            if match and cell and cell not in values:
                values[cell] = float(match.group(1))
    return values
