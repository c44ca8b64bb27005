#!/usr/bin/env python3
"""Copy of a netlist in which the flop behind one output port never resets."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import STDCELL_LIB, Tracer, macro_views  # noqa: E402
from scan_shift_mutate import reconnect  # noqa: E402
from scan_shift_netlist import NetlistError, Netlist, read_liberty  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("port", help="output port bit, e.g. axi_awvalid")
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

    # Back from the port through buffers and inverters to its flop
    net = netlist.net(args.port)
    while True:
        drivers = tracer.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            sys.exit(f"{args.port} has no single cell driver")
        instance, _ = drivers[0]
        cell = tracer.cell(instance)
        if cell.sequential:
            break
        if cell.follower_kind() is None:
            sys.exit(f"{args.port} is driven by {cell.name} {instance}, not by a flop")
        net = tracer.pin_net(instance, cell.inputs()[0])
    if cell.clear_pin is None:
        sys.exit(f"{instance} ({cell.name}) has no reset pin")

    text, old = reconnect(open(args.netlist).read(), instance, cell.clear_pin, "1'b1")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"mutant: {cell.clear_pin} of {instance} ({cell.name}, drives {args.port}) tied high, was {old.strip()}")


if __name__ == "__main__":
    main()
