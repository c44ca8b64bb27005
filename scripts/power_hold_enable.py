#!/usr/bin/env python3
"""Netlist copy with the enable of one line macro tied high, for the duty check to fail on."""

import argparse
import re
import sys
from pathlib import Path

LINE_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    instances = list(re.finditer(r"^\s*" + LINE_MACRO + r"\s+(\\\S+|\S+)\s*\(", text, re.M))
    if not instances:
        sys.exit(f"no {LINE_MACRO} in {options.netlist}")
    first = min(instances, key=lambda match: match.group(1))
    end = text.index(");", first.end())
    connection = re.compile(r"\.A_MEN\s*\(\s*[^()]*?\s*\)")
    body, count = connection.subn(".A_MEN(1'b1)", text[first.end():end], count=1)
    if count != 1:
        sys.exit(f"no A_MEN connection on {first.group(1)}")

    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text[:first.end()] + body + text[end:])
    print(f"power_hold_enable: A_MEN of {first.group(1).lstrip(chr(92))} tied high in {options.output}")


if __name__ == "__main__":
    main()
