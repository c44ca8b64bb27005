#!/usr/bin/env python3
"""Scan chain trace and shift simulation of a gate-level netlist."""

import argparse
import fnmatch
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_netlist import NetlistError, Netlist, read_liberty  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM = KIT / "sg13g2_sram"
GATE_MODEL = ROOT / "tb" / "models" / "sg13g2_slgcp_1.v"
BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"

CHAINS = 8
EXTRA_BITS = 256
SYNC_FIRST_STAGE = "*stage_1_reg*"


class CannotRun(Exception):
    pass


def run_logged(command, log_path, timeout, environment=None):
    """Runs a command into its log; a time-out ends the command's whole process group."""
    with open(log_path, "a") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if status != 0:
        print("".join(open(log_path).readlines()[-15:]), end="")
        raise CannotRun(f"{command[0]} exited with status {status}, see {log_path}")


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def macro_views(netlist, cells_known):
    """Liberty and Verilog views of the kit macros that the netlist instantiates."""
    names = sorted({cell for cell, _ in netlist.instances.values()
                    if cell not in cells_known and cell.startswith("RM_IHPSG13")})
    libs = [SRAM / "lib" / f"{name}_typ_1p20V_25C.lib" for name in names]
    models = [SRAM / "verilog" / f"{name}.v" for name in names]
    if names:
        models.append(SRAM / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return libs, models


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers, self.loads = netlist.connectivity(cells)
        self.clock_roots = {}

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.netlist.net(bits[0])

    def reach(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, parity = pending.pop()
            for instance, pin in self.loads.get(current, []):
                if instance == "port":
                    found.append(("port", pin, parity))
                    continue
                cell = self.cell(instance)
                if pin == cell.scan_pin("test_scan_in"):
                    found.append(("flop", instance, parity))
                    continue
                kind = cell.follower_kind()
                if kind is None:
                    continue
                output = self.pin_net(instance, cell.outputs()[0])
                if output is not None and output not in seen:
                    seen.add(output)
                    pending.append((output, parity ^ (kind == "inverter")))
        return found

    def clock_root(self, net):
        """Port that clocks a net, followed back through buffers, inverters and clock gates."""
        path = []
        while net not in self.clock_roots:
            path.append(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                root = "undriven" if not drivers else "multiple drivers"
                break
            instance, pin = drivers[0]
            if instance == "port":
                root = pin
                break
            cell = self.cell(instance)
            if cell.follower_kind() is not None:
                net = self.pin_net(instance, cell.inputs()[0])
            elif cell.gate_role.get(pin) == "clock_gate_out_pin":
                clock_pins = [name for name, role in cell.gate_role.items() if role == "clock_gate_clock_pin"]
                net = self.pin_net(instance, clock_pins[0]) if clock_pins else None
            else:
                root = f"{cell.name}/{pin}"
                break
            if net is None or net in path:
                root = "loop"
                break
        else:
            root = self.clock_roots[net]
        for visited in path:
            self.clock_roots[visited] = root
        return root

    def scan_flops(self):
        return [name for name, (cell_name, _) in self.netlist.instances.items()
                if self.cells[cell_name].scan_pin("test_scan_in") is not None]

    def trace(self, scan_in, scan_out):
        """Chain from scan_in bit to its scan_out bit: flops, parity and any errors."""
        flops = []
        errors = []
        on_chain = set()
        net = self.netlist.net(scan_in)
        parity = 0
        while True:
            found = self.reach(net)
            next_flops = [(name, bit) for kind, name, bit in found if kind == "flop"]
            outputs = [(name, bit) for kind, name, bit in found
                       if kind == "port" and name.startswith(scan_out.split("[")[0] + "[")]
            if len(next_flops) > 1:
                errors.append("fork after {} into {}".format(flops[-1] if flops else scan_in,
                                                            " ".join(name for name, _ in next_flops[:4])))
                break
            if next_flops:
                if outputs:
                    errors.append(f"{outputs[0][0]} taps the chain inside, after {flops[-1] if flops else scan_in}")
                name, bit = next_flops[0]
                if name in on_chain:
                    errors.append(f"loop at {name}")
                    break
                on_chain.add(name)
                flops.append(name)
                parity ^= bit
                cell = self.cell(name)
                output_pin = cell.scan_pin("test_scan_out") or cell.outputs()[0]
                net = self.pin_net(name, output_pin)
                continue
            if not outputs:
                errors.append(f"break after {flops[-1] if flops else scan_in}")
            elif len(outputs) > 1 or outputs[0][0] != scan_out:
                errors.append("chain ends on " + " ".join(name for name, _ in outputs))
            else:
                parity ^= outputs[0][1]
            break
        return flops, parity, errors


def check(args, out, report):
    failures = []
    started = time.time()

    # Netlist and chains
    try:
        cells = read_liberty([args.liberty])
        netlist = Netlist(args.netlist)
        libs, models = macro_views(netlist, cells)
        cells.update(read_liberty(libs))
        tracer = Tracer(netlist, cells)
    except NetlistError as error:
        raise CannotRun(error)
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        if netlist.ports.get(port) != direction:
            raise CannotRun(f"no {direction} port {port}")
    chains = len(netlist.port_bits("scan_in"))
    if chains != CHAINS or len(netlist.port_bits("scan_out")) != CHAINS:
        raise CannotRun(f"the bench has {CHAINS} chains, the netlist {chains}")
    print(f"netlist read and traced in {time.time() - started:.1f} s", flush=True)

    lengths = []
    on_chains = set()
    report.append(f"{'chain':>5}  {'clock':<10} {'length':>6}  {'first':<50} last")
    for chain in range(chains):
        flops, parity, errors = tracer.trace(f"scan_in[{chain}]", f"scan_out[{chain}]")
        roots = sorted({tracer.clock_root(tracer.pin_net(name, tracer.cell(name).clock_pin)) for name in flops})
        clock = roots[0] if len(roots) == 1 else ",".join(roots) or "none"
        if len(roots) > 1:
            errors.append("mixes clocks " + " ".join(roots))
        if roots and roots[0] not in netlist.ports:
            errors.append(f"flops clocked from {roots[0]}")
        if parity:
            errors.append("inverts the data")
        if flops and fnmatch.fnmatch(flops[-1], SYNC_FIRST_STAGE):
            errors.append(f"ends on a synchronizer first stage ({flops[-1]})")
        on_chains.update(flops)
        intact = flops and not any(error.startswith(("break", "fork", "loop", "chain ends")) for error in errors)
        lengths.append(len(flops) if intact else 0)
        report.append(f"{chain:>5}  {clock:<10} {len(flops):>6}  {flops[0] if flops else '-':<50} "
                      f"{flops[-1] if flops else '-'}")
        for error in errors:
            failures.append(f"chain {chain} {error}")

    scan_flops = tracer.scan_flops()
    off_chain = [name for name in scan_flops if name not in on_chains]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, e.g. {' '.join(off_chain[:3])}")
    report.append("")
    report.append(f"{len(scan_flops)} scan flops, {len(on_chains)} on the chains")
    figure("scan_chains", chains)
    figure("scan_chain_max_length", max(lengths) if any(lengths) else 0)
    for line in report[3:3 + chains]:
        print(line)

    # Shift pattern: a walking one, a walking zero, then random bits
    longest = max(lengths) if any(lengths) else 0
    cycles = longest + EXTRA_BITS + longest
    generator = random.Random(args.seed)
    words = []
    for cycle in range(cycles):
        word = 0
        for chain in range(chains):
            if cycle < 64:
                bit = cycle % 16 == chain
            elif cycle < 128:
                bit = cycle % 16 != chain
            else:
                bit = generator.getrandbits(1)
            word |= bit << chain
        words.append(f"{word:02x}")
    (out / "pattern.hex").write_text("\n".join(words) + "\n")
    (out / "lengths.hex").write_text("\n".join(f"{length:x}" for length in lengths) + "\n")

    # Verilator build of netlist, cell views and bench
    cell_models = out / "cells.v"
    yosys = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cell_models}"]
    sources = [str(cell_models), str(GATE_MODEL)] + [str(path) for path in models] + [args.netlist, str(BENCH)]
    verilator = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
                 "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
                 "-Mdir", str(out / "obj"), "-o", "Vscan_shift_tb"] + sources
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    missing = [str(path) for path in [GATE_MODEL, BENCH, Path(args.liberty)] + models if not Path(path).exists()]
    if missing:
        raise CannotRun("missing " + " ".join(missing))
    build_started = time.time()
    (out / "build.log").write_text("")
    run_logged(yosys, out / "build.log", 120, environment)
    run_logged(verilator, out / "build.log", args.build_timeout, environment)
    build_seconds = time.time() - build_started
    run_started = time.time()
    (out / "shift.log").write_text("")
    run_logged([str(out / "obj" / "Vscan_shift_tb"), f"+pattern={out / 'pattern.hex'}",
                f"+lengths={out / 'lengths.hex'}", f"+cycles={cycles}"], out / "shift.log", args.run_timeout)
    run_seconds = time.time() - run_started

    # Results, one line for each chain
    results = {}
    done = False
    for line in open(out / "shift.log"):
        match = re.match(r"CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+)$", line.strip())
        if match:
            chain, length, compared, mismatches = map(int, match.groups())
            results[chain] = (length, compared, mismatches)
        elif line.startswith("SHIFT DONE"):
            done = True
        elif line.startswith(("MISMATCH", "- ")) or not line.strip():
            continue
        else:
            raise CannotRun(f"unexpected simulation output: {line.strip()}")
    if not done or sorted(results) != list(range(chains)):
        raise CannotRun("simulation output incomplete")

    mismatches = 0
    report.append("")
    report.append(f"Shift of {cycles} cycles at 25 MHz (build {build_seconds:.0f} s, run {run_seconds:.0f} s)")
    for chain in range(chains):
        length, compared, wrong = results[chain]
        if length != lengths[chain]:
            raise CannotRun("the bench read other lengths than the trace")
        if length == 0:
            report.append(f"chain {chain}: not simulated, the trace failed")
            continue
        if compared < longest + EXTRA_BITS:
            failures.append(f"chain {chain} compared only {compared} bits")
        mismatches += wrong
        report.append(f"chain {chain}: {compared} bits compared, {wrong} mismatches")
        if wrong:
            failures.append(f"chain {chain} {wrong} of {compared} bits came back wrong")
    figure("scan_shift_mismatches", mismatches)

    report.append("")
    report.extend(f"FAIL {failure}" for failure in failures)
    report.append("SCAN SHIFT " + ("FAIL" if failures else "PASS"))
    (out / "report.txt").write_text("\n".join(report) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan shift took {time.time() - started:.0f} s")
    print("SCAN SHIFT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--out", default="build/scripts/scan_shift")
    parser.add_argument("--liberty", default=str(STDCELL_LIB))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=300)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("report.txt", "pattern.hex", "lengths.hex", "cells.v", "build.log", "shift.log", "obj/Vscan_shift_tb"):
        (out / name).unlink(missing_ok=True)
    report = [f"Scan shift of {args.netlist}", ""]
    try:
        return check(args, out, report)
    except CannotRun as error:
        print(f"SCAN SHIFT ERROR {error}")
        (out / "report.txt").write_text("\n".join(report + ["", f"cannot run: {error}", "SCAN SHIFT ERROR"]) + "\n")
        return 2


if __name__ == "__main__":
    sys.exit(main())
