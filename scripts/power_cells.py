#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells, written from the functions of a Liberty file."""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in TOKEN.findall(text):
        yield token.strip('"') if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    position = 0

    def group_body(group):
        nonlocal position
        while position < len(stream):
            name = stream[position]
            position += 1
            if name == "}":
                return group
            if stream[position] == ":":
                value = stream[position + 1]
                position += 2
                if stream[position] == ";":
                    position += 1
                group.attributes[name] = value
                continue
            if stream[position] != "(":
                raise ValueError(f"unexpected token after {name}: {stream[position]}")
            position += 1
            args = []
            while stream[position] != ")":
                if stream[position] != ",":
                    args.append(stream[position])
                position += 1
            position += 1
            if position < len(stream) and stream[position] == "{":
                position += 1
                group.groups.append(group_body(Group(name, args)))
            else:
                if position < len(stream) and stream[position] == ";":
                    position += 1
                group.attributes.setdefault(name, args)
        return group

    root = Group("root", [])
    group_body(root)
    return root


def expression(function, names):
    """Liberty Boolean function to a Verilog expression over the given pin and state names."""
    text = function.replace("'", "")
    out = []
    previous_operand = False
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&*|+^()]|\s+", text):
        if token.isspace():
            continue
        operand = token not in "&*|+^)"
        if operand and previous_operand:
            out.append("&")
        if token in ("!",):
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "0" or token == "1":
            out.append("1'b" + token)
        elif token in "^()":
            out.append(token)
        else:
            if token not in names:
                raise ValueError(f"unknown name {token} in {function}")
            out.append(token)
        previous_operand = token not in "!&*|+^("
    return " ".join(out)


def edge_condition(function, names):
    """An asynchronous control as an edge and an active test: "!RESET_B" gives negedge RESET_B."""
    text = function.strip()
    match = re.fullmatch(r"!\s*\(?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)?", text)
    if match and match.group(1) in names:
        return f"negedge {match.group(1)}", f"!{match.group(1)}"
    if text in names:
        return f"posedge {text}", text
    raise ValueError(f"unsupported asynchronous control {function}")


def state_declarations(q, qn):
    # The state is the output pin's value again, so the activity trace leaves it out
    return ["  /*verilator tracing_off*/",
            f"  reg {q};",
            f"  wire {qn} = ~{q};",
            "  /*verilator tracing_on*/"]


def cell_model(cell):
    pins = {}
    for pin in cell.find("pin"):
        for name in pin.args:
            pins[name] = pin
    ports = list(pins)
    state = {}
    body = []

    for ff in cell.find("ff"):
        q, qn = ff.args
        state[q] = state[qn] = None
        names = set(pins) | set(state)
        clock = expression(ff.attributes["clocked_on"], names)
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", clock):
            raise ValueError(f"{cell.args[0]}: clock {clock} is no single pin")
        events = [f"posedge {clock}"]
        branches = []
        for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if control in ff.attributes:
                event, test = edge_condition(ff.attributes[control], names)
                events.append(event)
                branches.append((test, value))
        body += state_declarations(q, qn)
        body.append(f"  always @({' or '.join(events)}) begin")
        keyword = "if"
        for test, value in branches:
            body.append(f"    {keyword} ({test}) {q} <= {value};")
            keyword = "else if"
        next_state = expression(ff.attributes["next_state"], names)
        if branches:
            body.append(f"    else {q} <= {next_state};")
        else:
            body.append(f"    {q} <= {next_state};")
        body.append("  end")

    for latch in cell.find("latch"):
        q, qn = latch.args
        state[q] = state[qn] = None
        names = set(pins) | set(state)
        body += state_declarations(q, qn)
        body.append("  always_latch begin")
        keyword = "if"
        for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if control in latch.attributes:
                test = expression(latch.attributes[control], names)
                body.append(f"    {keyword} ({test}) {q} = {value};")
                keyword = "else if"
        enable = expression(latch.attributes["enable"], names)
        data = expression(latch.attributes["data_in"], names)
        body.append(f"    {keyword} ({enable}) {q} = {data};")
        body.append("  end")

    if cell.find("statetable"):
        return None

    # Only the outputs go into the activity trace: the power tool carries a
    # driver's activity over to the pins its net loads
    names = set(pins) | set(state)
    inputs = []
    outputs = []
    for name, pin in pins.items():
        direction = pin.attributes.get("direction", "input")
        if direction == "internal":
            return None
        if direction != "output":
            inputs.append(f"  {direction} {name};")
            continue
        outputs.append(f"  output {name};")
        if "function" not in pin.attributes:
            return None
        value = expression(pin.attributes["function"], names)
        if "three_state" in pin.attributes:
            enable = expression(pin.attributes["three_state"], names)
            body.append(f"  assign {name} = ({enable}) ? 1'bz : {value};")
        else:
            body.append(f"  assign {name} = {value};")

    lines = [f"module {cell.args[0]} ({', '.join(ports)});"]
    if inputs:
        lines += ["  /*verilator tracing_off*/"] + inputs + ["  /*verilator tracing_on*/"]
    lines += outputs + body
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    options = parser.parse_args()

    with open(options.liberty) as handle:
        root = parse(handle.read())
    libraries = root.find("library")
    if not libraries:
        sys.exit(f"{options.liberty}: no library group")

    models = []
    left_out = []
    for cell in libraries[0].find("cell"):
        name = cell.args[0]
        if name in options.skip:
            continue
        model = cell_model(cell)
        if model is None:
            left_out.append(name)
        else:
            models.append(model)
    if not models:
        sys.exit(f"{options.liberty}: no cell could be modelled")

    with open(options.output, "w") as handle:
        handle.write(f"// Written from {options.liberty}\n")
        handle.write("".join(models))
    print(f"power_cells: {len(models)} models, left out {' '.join(left_out) or 'none'}")


if __name__ == "__main__":
    main()
