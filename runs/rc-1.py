"""Sample and fit of extracted wire capacitance and resistance to routed length per
layer (runs/rc-1.rst); not part of the flow.

  python3 runs/rc-1.py sample CAPS.tsv SAMPLE.txt
      CAPS.tsv: net, estimated wire capacitance, extracted wire
      capacitance, pin capacitance, type (one openroad session on the same
      database: estimate_parasitics -global_routing, then read_spef);
      writes 3,000 signal nets with over 20 fF estimated, in random order
      (seed 1).
  python3 runs/rc-1.py fit WL.txt SPEF
      WL.txt: output of runs/rc-1.tcl; SPEF: nominal extraction of the
      same routed database. Prints pF/um and ohm/um for Metal2 to Metal5
      (least squares over the nets found in both).
"""
import random
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def sample(caps, out):
    nets = []
    with open(caps) as f:
        for line in f:
            name, estimated, _, _, kind = line.rstrip("\n").split("\t")
            if kind == "SIGNAL" and float(estimated) > 20e-15:
                nets.append(name)
    random.seed(1)
    random.shuffle(nets)
    with open(out, "w") as f:
        f.write("\n".join(nets[:3000]))


def fit(wl_path, spef_path):
    lengths, net = {}, None
    with open(wl_path) as f:
        for line in f:
            m = re.search(r"GRT-0240\] Net (\S+) detailed route wire length", line)
            if m:
                net = m.group(1)
                lengths[net] = {}
                continue
            m = re.match(r"\s+Layer (\S+):\s+([\d.]+)um", line)
            if m and net:
                lengths[net][m.group(1)] = float(m.group(2))
    if not lengths:
        sys.exit("no routed lengths in " + wl_path)
    names, data, state, net = {}, {}, None, None
    with open(spef_path) as f:
        for line in f:
            if line.startswith("*NAME_MAP"):
                state = "map"
                continue
            if state == "map":
                parts = line.split(None, 1)
                if line.startswith("*") and len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].strip()
                    continue
                if not line.strip():
                    continue
                state = None
            if line.startswith("*D_NET"):
                parts = line.split()
                name = names.get(parts[1], parts[1]).replace("\\", "")
                net = name if name in lengths else None
                if net:
                    data[net] = [float(parts[2]), 0.0]
                state = "net"
                continue
            if net and line.startswith("*RES"):
                state = "res"
            elif net and line.startswith("*END"):
                net = None
            elif net and state == "res":
                parts = line.split()
                if len(parts) == 4:
                    data[net][1] += float(parts[3])
    if not data:
        sys.exit("no sampled net in " + spef_path)
    x = np.array([[lengths[n].get(layer, 0.0) for layer in LAYERS] for n in data])
    cap = np.array([data[n][0] for n in data])
    res = np.array([data[n][1] for n in data])
    c, *_ = np.linalg.lstsq(x, cap, rcond=None)
    r, *_ = np.linalg.lstsq(x, res, rcond=None)
    print(f"{len(data)} nets")
    for layer, cl, rl, total in zip(LAYERS, c, r, x.sum(0)):
        print(f"{layer}  {cl:.3e} pF/um  {rl:.3f} ohm/um  {total:.0f} um in the sample")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "sample":
        sample(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "fit":
        fit(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)
