#!/usr/bin/env python3
"""DEF of an ECO'd layout with only its new cells and the macros"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="file with one new cell name a line")
    parser.add_argument("--macros", default="fakeregfile_128x64,fakeram7_256x32")
    parser.add_argument("--no-supply-pins", action="store_true", help="leave the supply pins out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    new_cells = {line.strip().replace("\\", "") for line in open(args.cells) if line.strip()}
    macros = set(args.macros.split(","))
    if not new_cells:
        sys.exit("eco picture: no new cells in %s" % args.cells)

    # keep the header, die and pins, and of the components only the new cells and macros
    kept = []
    pins = []
    found = 0
    with open(args.def_file) as source, open(args.out, "w") as out:
        section = None
        component = []
        for line in source:
            if section is None and args.no_supply_pins and re.match(r"\s*PINS\s", line):
                section = "PINS"
                continue
            if section is None and re.match(r"\s*(COMPONENTS|NETS|SPECIALNETS)\s", line):
                section = line.split()[0]
                continue
            if section and re.match(r"\s*END\s+%s" % section, line):
                if section == "COMPONENTS":
                    out.write("COMPONENTS %d ;\n%sEND COMPONENTS\n" % (len(kept), "".join(kept)))
                if section == "PINS":
                    out.write("PINS %d ;\n%sEND PINS\n" % (len(pins), "".join(pins)))
                section = None
                continue
            if section == "PINS":
                component.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(component)
                    if not re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
                        pins.append(text)
                    component = []
                continue
            if section == "COMPONENTS":
                component.append(line)
                if line.rstrip().endswith(";"):
                    fields = "".join(component).split()
                    name = fields[1].replace("\\", "")
                    if name in new_cells:
                        found += 1
                    if name in new_cells or fields[2] in macros:
                        kept.append("".join(component))
                    component = []
                continue
            if section:
                continue
            out.write(line)
    print("eco picture: %d of %d new cells found, %d components kept" % (found, len(new_cells), len(kept)))
    if found != len(new_cells):
        sys.exit("eco picture: %d new cells are not in %s" % (len(new_cells) - found, args.def_file))


if __name__ == "__main__":
    main()
