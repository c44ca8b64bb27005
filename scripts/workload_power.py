#!/usr/bin/env python3
"""Workload power ratios and SRAM enable duty of the gate-level netlist."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROLES = ("full_load", "partial_load", "idle")
IDLE_RATIO_MAX = 0.15
PARTIAL_RATIO_MAX = 0.45
LINE_DUTY_MAX_PCT = 30.0

LINE_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
EVEN_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CLOCK_GATE = "sg13g2_slgcp_1"

SCRIPTS = Path(__file__).resolve().parent

# Machine-readable copy of the report's figures, for the chip-level power budget
TABLE_NAME = "power_table.json"

# The bench model is named TOP, which is also what names the netlist library's trace
SCOPE = ("TOP", "tcon_od_tb", "dut")


class CannotRun(Exception):
    pass


def log(message):
    print(f"workload_power: {message}", flush=True)


def need(path, what):
    if not Path(path).is_file():
        raise CannotRun(f"missing {what}: {path}")
    return Path(path)


def run(command, log_file, timeout, env=None):
    """Run a tool with its output in log_file; a non-zero exit or a time-out cannot pass."""
    start = time.monotonic()
    with open(log_file, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"time-out after {timeout} s: {' '.join(map(str, command[:3]))} (see {log_file})")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = Path(log_file).read_text(errors="replace").splitlines()[-15:]
        raise CannotRun(f"exit {result.returncode} of {command[0]} (see {log_file}):\n  " + "\n  ".join(tail))
    return seconds


# Bench

def bench_copy(source, target):
    """Copy the bench, with the one change this Verilator needs to trace it.

    Verilator 5.046 stops with an internal error (V3Localize, AstVarRef not
    under function) on the bench's main initial block when tracing is on. An
    assignment ahead of its first delay avoids it.
    """
    text = source.read_text()
    anchor = "    int checker_errors;\n\n    #0.25ns;\n"
    if anchor in text:
        text = text.replace(anchor, "    int checker_errors;\n\n    in_window = 1'b0;\n    #0.25ns;\n")
    target.write_text(text)


def build_bench(options, out):
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    liberty = need(kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", "standard-cell Liberty")
    sram = kit / "sg13g2_sram" / "verilog"
    models = [need(sram / f"{LINE_MACRO}.v", "SRAM model"),
              need(sram / f"{EVEN_MACRO}.v", "SRAM model"),
              need(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM model"),
              need(Path("tb/models") / f"{CLOCK_GATE}.v", "clock-gate model")]
    design = json.loads(need("design.json", "design description").read_text())
    bench_files = [need(name, "bench file") for name in design["bench"]["files"]]
    netlist = need(options.netlist, "netlist")

    bench = Path(options.bench_dir) if options.bench_dir else out / "bench"
    bench.mkdir(parents=True, exist_ok=True)
    cells = bench / "cells.v"
    subprocess.run([sys.executable, str(SCRIPTS / "power_cells.py"), str(liberty), str(cells), "--skip", CLOCK_GATE],
                   check=True, stdout=subprocess.DEVNULL)
    sources = []
    for name in bench_files:
        if name.name == "tcon_od_tb.sv":
            copy = bench / name.name
            bench_copy(name, copy)
            sources.append(copy)
        else:
            sources.append(name)

    monitor = need(SCRIPTS / "power_monitor.sv", "window monitor")
    main = need(SCRIPTS / "power_main.cpp", "simulation loop")
    warnings = ["-Wno-fatal", "-Wno-lint", "-Wno-style"]

    # The netlist is verilated on its own as a library. With the netlist
    # inlined into the bench, this Verilator stops with an internal error
    # (V3Localize) once tracing is on.
    library = bench / "lib"
    library_command = ["verilator", "--cc", "--build", "-j", str(options.threads), "--lib-create", "tcon_od",
                       "--top-module", "tcon_od", "--timescale", "1ns/1ps", "-DFUNCTIONAL", *warnings,
                       "--trace-saif", "--trace-underscore", "-Mdir", str(library)]
    library_command += [str(path) for path in models + [cells, netlist]]
    bench_command = ["verilator", "--cc", "--exe", "--build", "--timing", "-j", str(options.threads),
                     "--timescale", "1ns/1ps", *warnings, "--trace-saif", "--top-module", "tcon_od_tb",
                     "-Mdir", str(bench / "obj"), "-o", "Vtcon_od_tb", str(library / "tcon_od.sv")]
    bench_command += [str(path) for path in sources + [monitor]]
    bench_command += [str(main.resolve()), str((library / "libtcon_od.a").resolve())]

    # A bench built from the same commands and the same file contents is reused
    digest = hashlib.sha256(" ".join(library_command + bench_command).encode())
    for path in models + [cells, netlist] + sources + [monitor, main]:
        digest.update(Path(path).read_bytes())
    stamp = bench / "build.sha256"
    executable = bench / "obj" / "Vtcon_od_tb"
    if executable.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        log(f"bench up to date in {bench}")
        return executable, 0.0
    stamp.unlink(missing_ok=True)
    log(f"building the gate-level bench in {bench}")
    seconds = run(library_command, bench / "library.log", options.build_timeout)
    seconds += run(bench_command, bench / "build.log", options.build_timeout)
    stamp.write_text(digest.hexdigest())
    return executable, seconds


def parse_simulation(log_file):
    """Verdict and measured window from one bench log."""
    lines = Path(log_file).read_text(errors="replace").splitlines()
    # Verilator's closing lines and the monitor's final counts come after the verdict
    verdict_lines = [line for line in lines if not line.startswith(("- ", "POWER "))]
    passed = (bool(verdict_lines) and verdict_lines[-1] == "BENCH PASS" and
              not any("%Error" in line or "BENCH FAIL" in line for line in lines))
    result = {"passed": passed}
    for line in lines:
        words = line.split()
        if line.startswith("FIGURE measure_start_ns"):
            result["bench_start"] = float(words[2])
        elif line.startswith("FIGURE measure_end_ns"):
            result["bench_end"] = float(words[2])
        elif line.startswith("POWER window_start_ns"):
            result["start"] = float(words[2])
        elif line.startswith("POWER window_end_ns"):
            result["end"] = float(words[2])
        elif line.startswith("POWER window_cycles"):
            result["cycles"] = int(words[2])
        elif line.startswith("POWER"):
            raise CannotRun(f"{log_file}: unparsed line: {line}")
    for key in ("bench_start", "bench_end", "start", "end", "cycles"):
        if key not in result:
            raise CannotRun(f"{log_file}: no {key} reported")
    return result


def macro_instances(netlist):
    """SRAM instances of the netlist and their kind (line or even)."""
    kinds = {LINE_MACRO: "line", EVEN_MACRO: "even"}
    pattern = re.compile(r"^\s*(" + "|".join(kinds) + r")\s+(\\\S+|\S+)\s*\(", re.M)
    found = {}
    for match in pattern.finditer(Path(netlist).read_text()):
        found[match.group(2).lstrip("\\")] = kinds[match.group(1)]
    return found


def saif_enables(saif, scope, macros):
    """High time of each macro's A_MEN pin and the trace duration, from the SAIF file."""
    duration = None
    stack = []
    high = {}
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)")
    with open(saif) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                stack.append(line.split(None, 1)[1].replace("\\", ""))
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif line.startswith("(") and stack and stack[-1] is None:
                match = entry.match(line)
                if match and match.group(1) == "A_MEN":
                    path = [name for name in stack if name is not None]
                    if path[:len(scope)] == scope:
                        high["/".join(path[len(scope):])] = int(match.group(3))
    if not duration:
        raise CannotRun(f"{saif}: no duration")
    missing = sorted(set(macros) - set(high))
    if missing:
        raise CannotRun(f"{saif}: no A_MEN activity for {', '.join(missing)}")
    return {name: high[name] for name in macros}, duration


def simulate(executable, role, test, period, out, timeout, macros):
    saif = out / f"{role}.saif"
    saif.unlink(missing_ok=True)
    log_file = out / f"{role}.sim.log"
    command = [str(executable), f"+test={test}", f"+period_ns={period}", f"+saif={saif}"]
    seconds = run(command, log_file, timeout)
    result = parse_simulation(log_file)
    if not result["passed"]:
        raise CannotRun(f"bench fails on the netlist for {test} (see {log_file})")

    # The trace window must be the bench's measured window, to the picosecond it prints
    if abs(result["start"] - result["bench_start"]) > 1e-3 or abs(result["end"] - result["bench_end"]) > 1e-3:
        raise CannotRun(f"{test}: traced window {result['start']}..{result['end']} ns is not the measured "
                        f"window {result['bench_start']}..{result['bench_end']} ns")
    if not saif.is_file() or saif.stat().st_size == 0:
        raise CannotRun(f"{test}: no activity file {saif}")
    result["saif"] = saif
    result["seconds"] = seconds

    # Enables are registered on pix_clk, so the high time is a whole number of cycles
    high, duration = saif_enables(saif, list(SCOPE), macros)
    period_ps = period * 1000.0
    if abs(duration - result["cycles"] * period_ps) > period_ps:
        raise CannotRun(f"{test}: trace lasts {duration} ps for {result['cycles']} cycles of {period_ps} ps")
    result["enabled"] = {name: time_high / period_ps for name, time_high in high.items()}
    result["kinds"] = macros
    result["test"] = test
    return result


# Power

def load_json(path):
    # Instance names come with escaped brackets, which JSON does not allow
    text = Path(path).read_text().replace("\\[", "[").replace("\\]", "]")
    return json.loads(text)


def pin_directions():
    """Pin directions of every cell in the standard-cell and SRAM Liberty files."""
    sys.path.insert(0, str(SCRIPTS))
    import power_cells

    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    libraries = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in (LINE_MACRO, EVEN_MACRO)]
    directions = {}
    for library in libraries:
        root = power_cells.parse(need(library, "Liberty file").read_text())
        for cell in root.find("library")[0].find("cell"):
            directions[cell.args[0]] = {name: group.attributes.get("direction")
                                        for group in cell.find("pin") + cell.find("bus") for name in group.args}
    return directions


def netlist_view(netlist):
    """Cell of every instance and direction of every port of a flat netlist."""
    text = Path(netlist).read_text()
    ports = {match.group(2): match.group(1)
             for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M)}
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire"):
            cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells, ports


def unannotated_drivers(path, cells, ports, directions):
    """Driver pins without SAIF activity: cell outputs and design inputs.

    Load pins take their driver's activity, so they need none of their own.
    """
    lines = Path(path).read_text().splitlines()
    if "Unannotated pins:" not in [line.strip() for line in lines]:
        raise CannotRun(f"{path}: no list of unannotated pins")
    drivers = []
    for line in lines[[line.strip() for line in lines].index("Unannotated pins:") + 1:]:
        name = line.strip().replace("\\", "")
        if not name:
            continue
        instance, _, pin = name.rpartition("/")
        base = pin.split("[")[0]
        if instance:
            direction = directions.get(cells.get(instance), {}).get(base)
            driver = direction == "output"
        else:
            direction = ports.get(base)
            driver = direction == "input"
        if direction is None:
            raise CannotRun(f"{path}: no direction known for pin {name}")
        if driver:
            drivers.append(name)
    return drivers


def power(options, role, simulation, out, view):
    folder = out / role
    folder.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ)
    env.update({"POWER_OUT": str(folder), "POWER_THREADS": "1", "POWER_SDC": str(need(options.sdc, "SDC")),
                "POWER_SCOPE": "/".join(SCOPE), "POWER_SAIF": str(simulation["saif"])})
    if options.odb:
        env["POWER_ODB"] = str(need(options.odb, "database"))
    else:
        env["POWER_NETLIST"] = str(need(options.netlist, "netlist"))
    if options.spef:
        env["POWER_SPEF"] = str(need(options.spef, "SPEF"))
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "power_report.tcl")]
    seconds = run(command, folder / "openroad.log", options.power_timeout, env)

    groups = load_json(need(folder / "power.json", "power report"))
    macros = load_json(need(folder / "macros.json", "macro power report"))
    missing = unannotated_drivers(folder / "unannotated.txt", *view)
    total = groups["Total"]["total"]
    macro_total = sum(entry["total"] for entry in macros)
    if abs(macro_total - groups["Macro"]["total"]) > 0.02 * max(total, 1e-12):
        raise CannotRun(f"{role}: macro instances sum to {macro_total} W, the Macro group is {groups['Macro']['total']} W")
    return {"total_w": total, "macro_w": macro_total, "cells_w": total - macro_total,
            "clock_w": groups["Clock"]["total"], "leakage_w": groups["Total"]["leakage"],
            "missing": missing, "seconds": seconds}


def write_netlist(options, out):
    netlist = out / "netlist.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {need(options.odb, 'database')}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out / "write_netlist.log", 300)
    return need(netlist, "netlist written from the database")


# Checks and report

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", help="gate-level netlist (Verilog); written from --odb when not given")
    parser.add_argument("--odb", help="database to read for power instead of the netlist (placed, for estimated parasitics)")
    parser.add_argument("--spef", help="extracted parasitics; without it the placement estimate is used (needs --odb)")
    parser.add_argument("--sdc", default="constraints/tcon_od_func.sdc")
    parser.add_argument("--out", default="build/scripts/power")
    parser.add_argument("--test", action="append", default=[], metavar="ROLE=TEST",
                        help="bench test run for a workload role (default: the role's own name)")
    parser.add_argument("--bench-dir", help="folder of the gate-level bench build (default OUT/bench); "
                        "a build of the same sources is reused")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--sim-timeout", type=int, default=900)
    parser.add_argument("--power-timeout", type=int, default=900)
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / TABLE_NAME).unlink(missing_ok=True)
    tests = {role: role for role in ROLES}
    for item in options.test:
        role, _, test = item.partition("=")
        if role not in ROLES or not test:
            parser.error(f"--test takes ROLE=TEST with ROLE in {', '.join(ROLES)}")
        tests[role] = test
    if not options.spef and not options.odb:
        parser.error("without --spef the parasitics are estimated from placement, which needs --odb")
    if not options.netlist and not options.odb:
        parser.error("give --netlist, or --odb to write the netlist from")

    started = time.monotonic()
    try:
        design = json.loads(need("design.json", "design description").read_text())
        period = design["clocks"][0]["period_ns"]
        for test in tests.values():
            for name in ("stim.hex", "expect.hex", "axi.txt"):
                need(Path("build/vectors") / test / name, f"vectors of {test}")

        if not options.netlist:
            options.netlist = str(write_netlist(options, out))
        macros = macro_instances(need(options.netlist, "netlist"))
        if not any(kind == "line" for kind in macros.values()) or not any(kind == "even" for kind in macros.values()):
            raise CannotRun(f"no line or no even-line macro in {options.netlist}")
        view = (*netlist_view(options.netlist), pin_directions())
        executable, build_seconds = build_bench(options, out)

        # Each workload runs its power report as soon as its simulation ends
        def workload(role):
            simulation = simulate(executable, role, tests[role], period, out, options.sim_timeout, macros)
            return simulation, power(options, role, simulation, out, view)

        with concurrent.futures.ThreadPoolExecutor(max_workers=options.threads) as pool:
            jobs = {role: pool.submit(workload, role) for role in ROLES}
            results = {role: job.result() for role, job in jobs.items()}
        simulations = {role: results[role][0] for role in ROLES}
        powers = {role: results[role][1] for role in ROLES}
    except (CannotRun, subprocess.CalledProcessError, KeyError, ValueError, OSError) as error:
        log(f"cannot run: {error}")
        (out / "report.txt").write_text(f"Workload power: cannot run\n\n{error}\n")
        return 2

    # Figures
    full = powers["full_load"]["cells_w"]
    figures = {
        "power_full_load_mw": 1e3 * full,
        "power_partial_load_mw": 1e3 * powers["partial_load"]["cells_w"],
        "power_idle_mw": 1e3 * powers["idle"]["cells_w"],
        "power_ratio_idle": powers["idle"]["cells_w"] / full,
        "power_ratio_partial": powers["partial_load"]["cells_w"] / full,
    }
    for role in ROLES:
        figures[f"power_total_{role}_mw"] = 1e3 * powers[role]["total_w"]
        figures[f"power_macros_{role}_mw"] = 1e3 * powers[role]["macro_w"]

    full_sim = simulations["full_load"]
    line_duty = {name: 100.0 * count / full_sim["cycles"] for name, count in full_sim["enabled"].items()
                 if full_sim["kinds"][name] == "line"}
    even_duty = {name: 100.0 * count / full_sim["cycles"] for name, count in full_sim["enabled"].items()
                 if full_sim["kinds"][name] == "even"}
    figures["duty_line_max_pct"] = max(line_duty.values(), default=float("nan"))
    figures["duty_even_max_pct"] = max(even_duty.values(), default=float("nan"))
    figures["duty_idle_enabled_cycles"] = round(sum(simulations["idle"]["enabled"].values()))

    # Bars
    misses = []
    if figures["power_ratio_idle"] > IDLE_RATIO_MAX:
        misses.append(("power_ratio_idle", f"{figures['power_ratio_idle']:.3f} above {IDLE_RATIO_MAX}"))
    if figures["power_ratio_partial"] > PARTIAL_RATIO_MAX:
        misses.append(("power_ratio_partial", f"{figures['power_ratio_partial']:.3f} above {PARTIAL_RATIO_MAX}"))
    if figures["duty_line_max_pct"] > LINE_DUTY_MAX_PCT:
        misses.append(("duty_line_max_pct", f"{figures['duty_line_max_pct']:.2f} above {LINE_DUTY_MAX_PCT}"))
    if figures["duty_idle_enabled_cycles"] != 0:
        misses.append(("duty_idle_enabled_cycles", f"{figures['duty_idle_enabled_cycles']} above 0"))
    for role in ROLES:
        missing = powers[role]["missing"]
        figures[f"power_unannotated_drivers_{role}"] = len(missing)
        if missing:
            misses.append((f"power_unannotated_drivers_{role}", f"{len(missing)} above 0 ({', '.join(missing[:5])})"))

    for name, value in figures.items():
        if isinstance(value, int):
            print(f"FIGURE {name} {value}")
        elif name.startswith("power_ratio"):
            print(f"FIGURE {name} {value:.4f}")
        else:
            print(f"FIGURE {name} {value:.3f}")

    write_report(out, options, tests, simulations, powers, figures, misses, build_seconds,
                 time.monotonic() - started)
    write_table(out, options, tests, simulations, powers, figures, misses)
    for figure, text in misses:
        print(f"FAIL {figure} {text}")
    log("FAIL" if misses else "PASS")
    return 1 if misses else 0


def write_report(out, options, tests, simulations, powers, figures, misses, build_seconds, seconds):
    lines = ["Workload power and SRAM enable duty", ""]
    lines.append(f"Netlist {options.netlist}, parasitics "
                 f"{options.spef or 'estimated from the placement of ' + str(options.odb)}, "
                 "typical corner (1.20 V, 25 C) for standard cells and SRAMs, propagated clocks.")
    lines.append("Activity is SAIF over the measured window of each workload, on every driver pin (no SAIF: "
                 "driver pins left without). Standard-cell power is the total less the SRAM macros.")
    lines.append("")
    lines.append(f"{'workload':<14}{'test':<14}{'cycles':>8}{'cells mW':>11}{'macros mW':>11}{'total mW':>11}"
                 f"{'clock mW':>10}{'no SAIF':>9}{'sim s':>8}{'power s':>9}")
    for role in ROLES:
        simulation = simulations[role]
        result = powers[role]
        lines.append(f"{role:<14}{tests[role]:<14}{simulation['cycles']:>8}{1e3 * result['cells_w']:>11.3f}"
                     f"{1e3 * result['macro_w']:>11.3f}{1e3 * result['total_w']:>11.3f}"
                     f"{1e3 * result['clock_w']:>10.3f}{len(result['missing']):>9}{simulation['seconds']:>8.0f}"
                     f"{result['seconds']:>9.0f}")
    lines.append("")
    lines.append(f"{'bar':<28}{'value':>10}{'limit':>10}")
    lines.append(f"{'idle / full load':<28}{figures['power_ratio_idle']:>10.3f}{IDLE_RATIO_MAX:>10.2f}")
    lines.append(f"{'partial / full load':<28}{figures['power_ratio_partial']:>10.3f}{PARTIAL_RATIO_MAX:>10.2f}")
    lines.append(f"{'line macro duty, max %':<28}{figures['duty_line_max_pct']:>10.2f}{LINE_DUTY_MAX_PCT:>10.1f}")
    lines.append(f"{'enabled cycles in idle':<28}{figures['duty_idle_enabled_cycles']:>10}{0:>10}")
    lines.append("")
    lines.append("Enabled share of the measured pix_clk cycles per macro")
    lines.append(f"{'macro':<64}{'full %':>8}{'partial %':>11}{'idle cycles':>13}")
    for name in sorted(simulations["full_load"]["enabled"]):
        full_cycles = simulations["full_load"]["cycles"]
        partial = simulations["partial_load"]
        lines.append(f"{name:<64}"
                     f"{100.0 * simulations['full_load']['enabled'][name] / full_cycles:>8.2f}"
                     f"{100.0 * partial['enabled'].get(name, 0) / partial['cycles']:>11.2f}"
                     f"{simulations['idle']['enabled'].get(name, 0):>13.0f}")
    lines.append("")
    lines.append(f"Bench build {build_seconds:.0f} s (0 when reused), whole run {seconds:.0f} s.")
    lines.append("Result: " + ("FAIL" if misses else "PASS"))
    lines += [f"  {figure} {text}" for figure, text in misses]
    (out / "report.txt").write_text("\n".join(lines) + "\n")


def write_table(out, options, tests, simulations, powers, figures, misses):
    """The report's figures as JSON: power by part for each workload, ratios and macro duty."""
    workloads = {}
    for role in ROLES:
        result = powers[role]
        workloads[role] = {
            "test": tests[role],
            "cycles": simulations[role]["cycles"],
            "total_mw": round(1e3 * result["total_w"], 4),
            "cells_mw": round(1e3 * result["cells_w"], 4),
            "srams_mw": round(1e3 * result["macro_w"], 4),
            "clock_tree_mw": round(1e3 * result["clock_w"], 4),
            "leakage_mw": round(1e3 * result["leakage_w"], 4),
        }
    duty = {}
    for name in sorted(simulations["full_load"]["enabled"]):
        duty[name] = {"kind": simulations["full_load"]["kinds"][name]}
        for role in ROLES:
            cycles = simulations[role]["cycles"]
            duty[name][f"{role}_pct"] = round(100.0 * simulations[role]["enabled"].get(name, 0) / cycles, 3)
    table = {
        "netlist": str(options.netlist),
        "parasitics": str(options.spef) if options.spef else f"placement estimate of {options.odb}",
        "corner": "typical, 1.20 V, 25 C",
        "units": "mW; cells_mw is the total less the SRAMs, clock_tree_mw the clock network, "
                 "leakage_mw the leakage of every cell and SRAM",
        "workloads": workloads,
        "ratios": {
            "idle_to_full_load": round(figures["power_ratio_idle"], 4),
            "partial_to_full_load": round(figures["power_ratio_partial"], 4),
            "idle_max": IDLE_RATIO_MAX,
            "partial_max": PARTIAL_RATIO_MAX,
        },
        "macro_enable_duty": duty,
        "line_duty_max_pct": LINE_DUTY_MAX_PCT,
        "result": "FAIL" if misses else "PASS",
        "misses": [f"{figure} {text}" for figure, text in misses],
    }
    (out / TABLE_NAME).write_text(json.dumps(table, indent=2) + "\n")


if __name__ == "__main__":
    sys.exit(main())
