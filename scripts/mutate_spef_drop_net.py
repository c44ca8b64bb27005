"""Bad input for the insertion check: a SPEF with the named nets left out."""

import sys


def main():
    source, target, *nets = sys.argv[1:]
    dropped = set()
    skipping = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*D_NET "):
                name = line.split()[1]
                skipping = name in nets
                if skipping:
                    dropped.add(name)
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
