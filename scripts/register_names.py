"""Give registers of a netlist the names that another synthesis of the same RTL gives them."""

import argparse
import re
import sys


def instance_name(text, register):
    names = set(re.findall(rf"\\{re.escape(register)}\$_[A-Z0-9_]+_ ", text))
    if len(names) != 1:
        raise ValueError(f"{len(names)} instances of {register}")
    return names.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--names-from", required=True, help="the netlist whose names are taken")
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    names = open(args.names_from).read()
    try:
        for register in args.registers:
            old = instance_name(text, register)
            new = instance_name(names, register)
            if old != new:
                text = text.replace(old, new)
                print(f"register-names: {old.strip()} is now {new.strip()}")
    except ValueError as error:
        print(f"register-names: FAIL: {error}")
        return 1
    open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
