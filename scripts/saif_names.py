#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^\(INSTANCE (\S+)$")
NET = re.compile(r"^\((\S+) (\(T0 .*)$")


# The timer looks names up as written, without undoing the SAIF's escapes. Its
# own instance names keep a backslash only before a bracket, and a bus pin is
# named with bare brackets (rd_out[3]).
def instance_name(name):
    return re.sub(r"\\([^\[\]])", r"\1", name)


def net_name(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 3:
        print("usage: saif_names.py SAIF OUT")
        return 1
    instances = 0
    nets = 0
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
        for line in source:
            match = INSTANCE.match(line)
            if match:
                line = f"(INSTANCE {instance_name(match.group(1))}\n"
                instances += 1
            else:
                match = NET.match(line)
                if match:
                    line = f"({net_name(match.group(1))} {match.group(2)}\n"
                    nets += 1
            target.write(line)
    if not instances or not nets:
        print(f"FAIL activity: {instances} instances and {nets} signals in {sys.argv[1]}")
        return 1
    print(f"names: {instances} instances, {nets} signals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
