#!/usr/bin/env python3
import re
import sys

SPECIFY = re.compile(r"^[ \t]*specify\b.*?^[ \t]*endspecify\b[^\n]*\n", re.S | re.M)
DELAYED = re.compile(r"\bdelayed_(\w+)")


# The simulator leaves library cells (modules marked as cells or holding a
# specify block) out of its activity file. This copy of the cell models drops
# the marks and the specify blocks. The timing checks' delayed inputs, which
# the specify block drove, follow their pins directly, as in a zero-delay run.
def unmark(text):
    text = re.sub(r"^[ \t]*`(end)?celldefine[^\n]*\n", "", text, flags=re.M)
    modules = re.split(r"(?=^module\b)", text, flags=re.M)
    for index, module in enumerate(modules):
        if not SPECIFY.search(module):
            continue
        body = SPECIFY.sub("", module)
        pins = sorted({name for name in DELAYED.findall(body) if not name.endswith("__bar")})
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
        modules[index] = re.sub(r"^endmodule\b", assigns + "endmodule", body, count=1, flags=re.M)
    return "".join(modules)


def main():
    if len(sys.argv) != 3:
        print("usage: sim_activity_cells.py CELLS OUT")
        return 1
    text = unmark(open(sys.argv[1]).read())
    left = re.findall(r"celldefine|\bspecify\b|\$setuphold", text)
    if left:
        print(f"FAIL activity: {len(left)} cell marks or timing checks left")
        return 1
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
