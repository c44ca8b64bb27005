#!/usr/bin/env python3
"""Four-state reset run of a gate-level netlist in Icarus: no unknown control output."""

import argparse
import os
import re
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
BENCH = Path(__file__).resolve().parent / "fourstate_tb.sv"

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CannotRun, figure, run_logged  # noqa: E402

# Outputs the bench checks, and the rest with the reason they may stay unknown
CHECKED = ["vout_data", "vout_valid", "vout_line_start", "vout_frame_start",
           "stat_overdrive", "stat_late_fetch", "stat_late_packet", "stat_packet_error",
           "stat_axi_error", "stat_write_overrun",
           "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "axi_arvalid", "axi_rready"]
DATA = {
    "axi_awaddr": "write address, qualified by axi_awvalid",
    "axi_awlen": "write burst length, qualified by axi_awvalid",
    "axi_awsize": "write beat size, qualified by axi_awvalid",
    "axi_awburst": "write burst type, qualified by axi_awvalid",
    "axi_wdata": "write data, qualified by axi_wvalid",
    "axi_wstrb": "write strobes, qualified by axi_wvalid",
    "axi_araddr": "read address, qualified by axi_arvalid",
    "axi_arlen": "read burst length, qualified by axi_arvalid",
    "axi_arsize": "read beat size, qualified by axi_arvalid",
    "axi_arburst": "read burst type, qualified by axi_arvalid",
    "scan_out": "chain data, used only in shift",
}

OUTPUT_LINE = re.compile(r"OUTPUT (\w+) (pix|mem) unknown_cycles (\d+) of (\d+)$")
UNKNOWN_LINE = re.compile(r"UNKNOWN (\w+) at (\d+) ps$")
FINISH_LINE = re.compile(r"\S+:\d+: \$finish called at \d+ \(\d+\w+\)$")


def delayed_models(source, target, delay):
    """Kit cell models with a clock-to-output delay on every flop and latch output."""
    text = source.read_text()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    patched = 0
    for index, module in enumerate(modules):
        if re.search(r"^\s*ihp_(dff|latch)\w*\s*\(", module, re.M) and "GCLK" not in module:
            module, count = re.subn(r"^(\s*)(buf|not)\s*\((Q|Q_N),", rf"\1\2 #({delay}) (\3,", module, flags=re.M)
            patched += count
            modules[index] = module
    target.write_text("".join(modules))
    return patched


def check(args, out):
    started = time.time()

    # Outputs of the netlist against the lists above
    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read netlist: {error}")
    outputs = set(re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?([A-Za-z_]\w*)", text, re.M))
    unlisted = sorted(outputs - set(CHECKED) - set(DATA))
    missing = sorted(set(CHECKED) - outputs)
    if unlisted or missing:
        raise CannotRun(f"outputs not classified: {' '.join(unlisted)}; checked outputs missing: {' '.join(missing)}")
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
    del text

    # Kit models, with the clock-to-output delay unless it is zero
    cells = CELL_MODELS / "sg13g2_stdcell.v"
    if args.q_delay > 0 and cells.exists():
        patched = out / "sg13g2_stdcell_delayed.v"
        outputs_delayed = delayed_models(cells, patched, args.q_delay)
        cells = patched
    else:
        outputs_delayed = 0
    sources = [CELL_MODELS / "sg13g2_udp.v", cells]
    sources += [SRAM_MODELS / f"{macro}.v" for macro in macros]
    if macros:
        sources.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    sources += [Path(args.netlist), BENCH]
    missing_files = [str(path) for path in sources if not path.exists()]
    if missing_files:
        raise CannotRun(f"missing {' '.join(missing_files)}")

    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(out / "sim"), "-s", "fourstate_tb"]
    compile_command += [str(path) for path in sources]
    (out / "compile.log").write_text("")
    run_logged(compile_command, out / "compile.log", args.timeout)
    compile_seconds = time.time() - started
    run_started = time.time()
    (out / "run.log").write_text("")
    run_logged(["vvp", "-n", str(out / "sim"), f"+cycles={args.cycles}"], out / "run.log", args.timeout)
    run_seconds = time.time() - run_started

    # Results
    results = {}
    first_unknown = {}
    done = False
    for line in open(out / "run.log"):
        line = line.strip()
        if match := OUTPUT_LINE.match(line):
            name, domain, unknown, sampled = match.groups()
            results[name] = (domain, int(unknown), int(sampled))
        elif match := UNKNOWN_LINE.match(line):
            first_unknown[match.group(1)] = int(match.group(2)) / 1000.0
        elif line == "FOURSTATE DONE":
            done = True
        elif line and not FINISH_LINE.match(line):
            raise CannotRun(f"unexpected simulation output: {line}")
    if not done or sorted(results) != sorted(CHECKED):
        raise CannotRun("simulation output incomplete")
    short = [name for name, (_, _, sampled) in results.items() if sampled < args.cycles]
    if short:
        raise CannotRun(f"too few cycles sampled for {' '.join(short)}")

    unknown = [name for name in CHECKED if results[name][1] > 0]
    figure("fourstate_outputs_checked", len(CHECKED))
    figure("fourstate_unknown_outputs", len(unknown))

    report = [f"Four-state run of {args.netlist}", "",
              f"Kit cell models with {args.q_delay} ns on {outputs_delayed} flop and latch outputs, "
              f"{len(macros)} macro models. Compile {compile_seconds:.0f} s, run {run_seconds:.0f} s.",
              "Both resets asserted for 20 pix_clk cycles from time 0 with the controls idle and the data inputs "
              "unknown, then released apart.", "",
              f"{'output':<20} {'clock':<6} {'sampled':>8} {'unknown':>8}  first unknown (ns)"]
    for name in CHECKED:
        domain, count, sampled = results[name]
        first = f"{first_unknown[name]:.3f}" if name in first_unknown else "-"
        report.append(f"{name:<20} {domain:<6} {sampled:>8} {count:>8}  {first}")
    report += ["", "Not checked, since they carry data:"]
    report += [f"  {name}: {reason}" for name, reason in DATA.items()]
    report += ["", "FOURSTATE " + ("FAIL: unknown " + " ".join(unknown) if unknown else "PASS")]
    (out / "report.txt").write_text("\n".join(report) + "\n")

    for name in unknown:
        print(f"FAIL {name} unknown in {results[name][1]} of {results[name][2]} cycles from {first_unknown.get(name, 0):.3f} ns")
    print(f"four-state run took {time.time() - started:.0f} s")
    print("FOURSTATE " + ("FAIL" if unknown else "PASS"))
    return 1 if unknown else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/1_synth.v")
    parser.add_argument("--out", default="build/scripts/fourstate")
    parser.add_argument("--cycles", type=int, default=400, help="pix_clk cycles checked after reset")
    parser.add_argument("--q-delay", type=float, default=0.1,
                        help="ns on flop outputs, so no flop sees a neighbour change in its own clock step")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("report.txt", "sg13g2_stdcell_delayed.v", "compile.log", "run.log", "sim"):
        (out / name).unlink(missing_ok=True)
    try:
        return check(args, out)
    except CannotRun as error:
        print(f"FOURSTATE ERROR {error}")
        (out / "report.txt").write_text(f"Four-state run of {args.netlist}\n\ncannot run: {error}\nFOURSTATE ERROR\n")
        return 2


if __name__ == "__main__":
    sys.exit(main())
