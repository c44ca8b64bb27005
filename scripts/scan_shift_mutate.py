#!/usr/bin/env python3
"""Broken copies of a scan netlist, for the scan shift check to reject."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import STDCELL_LIB, Tracer, macro_views  # noqa: E402
from scan_shift_netlist import NetlistError, Netlist, read_liberty  # noqa: E402


def statement(text, name):
    """Span of the instance statement called name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = r"(?<![\w$\\])" + re.escape(name) + r"\s*\("
    else:
        pattern = re.escape("\\" + name) + r"\s+\("
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        sys.exit(f"instance {name} found {len(matches)} times")
    end = text.index(";", matches[0].end())
    return matches[0].start(), end


def reconnect(text, name, pin, value):
    """Text with one pin of one instance connected to value; also returns the old connection."""
    begin, end = statement(text, name)
    body = text[begin:end]
    match = re.search(r"\." + pin + r"\s*\(([^()]*)\)", body)
    if match is None:
        sys.exit(f"{name} has no pin {pin}")
    body = body[:match.start()] + f".{pin}({value})" + body[match.end():]
    return text[:begin] + body + text[end:], match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutation", choices=["cut", "swap", "gate"],
                        help="cut: one SCD left open; swap: SCD of two chains exchanged; "
                             "gate: one clock gate's test pin tied low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        cells = read_liberty([str(STDCELL_LIB)])
        netlist = Netlist(args.netlist)
        cells.update(read_liberty(macro_views(netlist, cells)[0]))
        tracer = Tracer(netlist, cells)
    except NetlistError as error:
        sys.exit(f"cannot read the netlist: {error}")
    text = open(args.netlist).read()

    # Flops from the middle of the first two chains of one clock
    chains = {}
    for chain in range(len(netlist.port_bits("scan_in"))):
        flops, _, _ = tracer.trace(f"scan_in[{chain}]", f"scan_out[{chain}]")
        if flops:
            clock = tracer.clock_root(tracer.pin_net(flops[0], tracer.cell(flops[0]).clock_pin))
            chains.setdefault(clock, []).append((chain, flops))
    pair = next((found for found in chains.values() if len(found) >= 2), None)
    if pair is None:
        sys.exit("no clock with two chains")
    (first_chain, first), (second_chain, second) = pair[:2]
    victim = first[len(first) // 2]

    if args.mutation == "cut":
        text, old = reconnect(text, victim, "SCD", "")
        note = f"SCD of {victim} (chain {first_chain}) cut from {old.strip()}"
    elif args.mutation == "swap":
        other = second[len(second) // 2]
        text, old = reconnect(text, victim, "SCD", "@swap@")
        text, old_other = reconnect(text, other, "SCD", old)
        text = text.replace(".SCD(@swap@)", f".SCD({old_other})")
        note = f"SCD of {victim} (chain {first_chain}) and {other} (chain {second_chain}) swapped"
    else:
        # The gate that clocks the most chain flops, so a closed gate shows within a few cycles
        counts = {}
        for name in first:
            net = tracer.pin_net(name, tracer.cell(name).clock_pin)
            while len(tracer.drivers.get(net, [])) == 1:
                driver, pin = tracer.drivers[net][0]
                if driver == "port":
                    break
                cell = tracer.cell(driver)
                if cell.gate_role.get(pin) == "clock_gate_out_pin":
                    counts[driver] = counts.get(driver, 0) + 1
                    break
                if cell.follower_kind() is None:
                    break
                net = tracer.pin_net(driver, cell.inputs()[0])
        if not counts:
            sys.exit(f"no clock gate clocks a flop of chain {first_chain}")
        gate = max(counts, key=counts.get)
        test_pin = next(pin for pin, role in tracer.cell(gate).gate_role.items() if role == "clock_gate_test_pin")
        text, old = reconnect(text, gate, test_pin, "1'b0")
        note = f"{test_pin} of clock gate {gate} ({counts[gate]} flops of chain {first_chain}) tied low, was {old.strip()}"

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"mutant {args.mutation}: {note}")


if __name__ == "__main__":
    main()
