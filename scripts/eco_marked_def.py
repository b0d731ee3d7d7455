#!/usr/bin/env python3
"""Writes a DEF of the ECO's top that holds only its partitions, macros and
the cells that the ECO added, without wiring, for a picture that marks them."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="routed DEF of record")
parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
parser.add_argument("--out", required=True)
args = parser.parse_args()

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
PHYSICAL = re.compile(r"FILLER|DECAP|TAPCELL")
KEPT_BLOCKS = re.compile(r"^(oau_slice|oau_intake|fakeregfile_)")


def components(path):
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return found
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    found[match.group(1)] = match.group(2)
    sys.exit(f"eco_marked_def: FAIL, {path} has no COMPONENTS section")


start = components(args.start)
eco = components(args.eco)
added = {name for name, master in eco.items() if name not in start and not PHYSICAL.search(master)}
if not added:
    sys.exit("eco_marked_def: FAIL, the ECO added no cell")

# Components are kept whole (a component may span lines up to its ';').
kept = []
header = []
footer = []
section = "header"
entry = []
with open(args.eco) as handle:
    for line in handle:
        if section == "header":
            if line.startswith("COMPONENTS"):
                section = "components"
            elif re.match(r"(PINS|SPECIALNETS|NETS|BLOCKAGES)\s", line):
                section = "skip"
            else:
                header.append(line)
        elif section == "skip":
            if line.startswith("END "):
                section = "header"
        elif section == "components":
            if line.startswith("END COMPONENTS"):
                section = "footer"
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                match = COMPONENT.match(entry[0])
                if match and (match.group(1) in added or KEPT_BLOCKS.match(match.group(2))):
                    kept.append("".join(entry))
                entry = []
        else:
            if re.match(r"(PINS|SPECIALNETS|NETS|BLOCKAGES)\s", line):
                section = "skip_footer"
            elif not line.startswith("END DESIGN"):
                continue
            else:
                footer.append(line)
        if section == "skip_footer" and line.startswith("END "):
            section = "footer"

with open(args.out, "w") as handle:
    handle.writelines(header)
    handle.write(f"COMPONENTS {len(kept)} ;\n")
    handle.writelines(kept)
    handle.write("END COMPONENTS\n")
    handle.writelines(footer or ["END DESIGN\n"])
print(f"eco_marked_def: {len(added)} added cells and {len(kept) - len(added)} blocks and macros in {args.out}")
