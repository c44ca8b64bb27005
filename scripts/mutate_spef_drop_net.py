"""Bad input for the insertion check: a SPEF with the named nets left out."""

import sys


def main():
    source, target, *nets = sys.argv[1:]
    wanted = {name: name for name in nets}
    dropped = set()
    skipping = False
    in_name_map = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            # OpenROAD writes each D_NET under its index in the name map
            if line.startswith("*NAME_MAP"):
                in_name_map = True
            elif in_name_map and line.startswith("*") and not line[1:2].isdigit():
                in_name_map = False
            elif in_name_map:
                words = line.split()
                if len(words) == 2 and words[1] in nets:
                    wanted[words[0]] = words[1]
            if line.startswith("*D_NET "):
                name = line.split()[1]
                skipping = name in wanted
                if skipping:
                    dropped.add(wanted[name])
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = set(nets) - dropped
    if missing:
        sys.exit(f"nets not in {source}: {' '.join(sorted(missing))}")
    print(f"Left out {len(dropped)} nets: {' '.join(sorted(dropped))}")


if __name__ == "__main__":
    main()
