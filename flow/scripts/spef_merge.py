# ============================================================================
# spef_merge.py : an extraction with some nets replaced from another SPEF
# ============================================================================
"""Replace nets of an extracted SPEF with those of an estimated one.

Usage: spef_merge.py EXTRACTED.spef ESTIMATED.spef OUTPUT.spef

EXTRACTED is a pass's extraction (extract_both in the repair passes), with
a name map. ESTIMATED is what estimate_parasitics -global_routing -spef_file
wrote for the nets that the pass routed again: full names, no name map, and
its own resistance unit. OUTPUT is EXTRACTED without the nets that ESTIMATED
holds, followed by ESTIMATED's nets, their resistances converted to
EXTRACTED's unit. Used by repair_rounds.tcl. Anything that it cannot read
stops it with an error: a missing unit, a net section without its end, or
an extraction without nets.
"""
import sys

UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def resistance_unit(line, path):
    fields = line.split()
    if len(fields) != 3 or fields[2] not in UNITS:
        sys.exit(f"spef_merge.py: {path}: unreadable unit line: {line.strip()}")
    return float(fields[1]) * UNITS[fields[2]]


def estimated_nets(path):
    """Net name (escapes removed) to its section's lines, and the R unit."""
    nets = {}
    unit = None
    lines = None
    name = None
    in_res = False
    with open(path) as file:
        for line in file:
            if line.startswith("*R_UNIT"):
                unit = resistance_unit(line, path)
            elif line.startswith("*D_NET"):
                if lines is not None:
                    sys.exit(f"spef_merge.py: {path}: net {name} has no *END")
                name = line.split()[1]
                if name.startswith("*"):
                    sys.exit(f"spef_merge.py: {path}: net {name} is a name map index")
                lines = [line]
                in_res = False
            elif lines is not None:
                if line.startswith("*END"):
                    lines.append(line)
                    nets[name.replace("\\", "")] = lines
                    lines = None
                    continue
                if line.startswith("*RES"):
                    in_res = True
                elif line.startswith("*"):
                    in_res = False
                lines.append(line)
    if lines is not None:
        sys.exit(f"spef_merge.py: {path}: net {name} has no *END")
    if unit is None:
        sys.exit(f"spef_merge.py: {path}: no *R_UNIT")
    return nets, unit


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    extracted, estimated, output = sys.argv[1:4]
    nets, estimated_unit = estimated_nets(estimated)

    names = {}
    unit = None
    replaced = 0
    kept = 0
    skipping = False
    in_map = False
    in_res = False
    with open(extracted) as source, open(output, "w") as out:
        for line in source:
            if line.startswith("*R_UNIT"):
                unit = resistance_unit(line, extracted)
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                name = names.get(key, key).replace("\\", "")
                skipping = name in nets
                if skipping:
                    replaced += 1
                else:
                    kept += 1
            elif in_map and line[:1] == "*" and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
        if unit is None:
            sys.exit(f"spef_merge.py: {extracted}: no *R_UNIT")
        if kept + replaced == 0:
            sys.exit(f"spef_merge.py: {extracted}: no nets")
        scale = estimated_unit / unit
        for lines in nets.values():
            out.write("\n")
            in_res = False
            for line in lines:
                if line.startswith("*RES"):
                    in_res = True
                elif line.startswith("*"):
                    in_res = False
                elif in_res and line.strip():
                    fields = line.split()
                    if len(fields) != 4:
                        sys.exit(f"spef_merge.py: {estimated}: unreadable resistance: {line.strip()}")
                    fields[3] = repr(float(fields[3]) * scale)
                    line = " ".join(fields) + "\n"
                out.write(line)
    print(f"spef_merge.py: {output}: {kept} extracted nets kept, {replaced} replaced, "
          f"{len(nets)} nets from global routes")


if __name__ == "__main__":
    main()
