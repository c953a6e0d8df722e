#!/usr/bin/env python3
"""Fits per-layer wire capacitance and resistance of this layout's extraction.

Usage: rc_fit.py LENGTHS.csv LAYOUT.spef RUN_NAME > flow/set_rc.tcl

LENGTHS.csv comes from flow/rc_lengths.tcl on a routed layout (detailed-route length per
routing layer, via count per cut layer); LAYOUT.spef is the same layout's extraction at
typical. A least-squares fit over every routed signal net gives the capacitance and
resistance per micron of each routing layer and the resistance of each via, which the
estimates before detailed routing then use (set_layer_rc). The slow and fast corners
take the typical capacitance times 1.12 and 0.88, as the sign-off's extraction does.
The fit fails, rather than writing a file, when a layer's figure comes out negative or
the fit explains too little of the extraction.
"""
import csv
import re
import sys

import numpy as np

CORNER_CAP = {"slow": 1.12, "fast": 0.88}
MIN_LENGTH_UM = 20000.0   # a layer with less routed length keeps the kit flow's figure
MIN_R2 = 0.9


def unescape(name):
    """SPEF escapes the characters that are not in identifiers with a backslash."""
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Total capacitance (pF) and summed segment resistance (ohm) of each net."""
    names, caps, ress = {}, {}, {}
    cap_unit = res_unit = None
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = unescape(name.strip())
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], unescape(fields[1]))
                caps[current] = float(fields[2]) * cap_unit
                ress[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "res" and current is not None and line.strip():
                ress[current] += float(line.split()[3]) * res_unit
    if cap_unit is None or res_unit is None or not caps:
        sys.exit(f"rc_fit: {path} has no units or no nets")
    return caps, ress


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lengths_path, spef_path, run = sys.argv[1:]
    caps, ress = read_spef(spef_path)
    with open(lengths_path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        rows = [[unescape(row[0])] + row[1:] for row in reader]
    layers = header[2:]
    routing = [name for name in layers if name.startswith(("Metal", "TopMetal"))]
    cuts = [name for name in layers if name not in routing]
    index = {name: 2 + i for i, name in enumerate(layers)}
    signal = [row for row in rows if row[1] == "signal" and row[0] in caps]
    missing = sum(1 for row in rows if row[0] not in caps)
    if missing > len(rows) // 100:
        sys.exit(f"rc_fit: {missing} of {len(rows)} routed nets are not in {spef_path}")
    totals = {name: sum(float(row[index[name]]) for row in signal) for name in layers}
    fitted_layers = [name for name in routing if totals[name] >= MIN_LENGTH_UM]
    fitted_cuts = [name for name in cuts if totals[name] >= 1000]

    length = np.array([[float(row[index[name]]) for name in fitted_layers] for row in signal])
    vias = np.array([[float(row[index[name]]) for name in fitted_cuts] for row in signal])
    cap = np.array([caps[row[0]] for row in signal])
    res = np.array([ress[row[0]] for row in signal])

    cap_per_um, *_ = np.linalg.lstsq(length, cap, rcond=None)
    cap_r2 = 1 - np.sum((cap - length @ cap_per_um) ** 2) / np.sum((cap - cap.mean()) ** 2)
    design = np.hstack([length, vias])
    res_fit, *_ = np.linalg.lstsq(design, res, rcond=None)
    res_r2 = 1 - np.sum((res - design @ res_fit) ** 2) / np.sum((res - res.mean()) ** 2)
    res_per_um = res_fit[: len(fitted_layers)]
    via_res = res_fit[len(fitted_layers):]

    problems = []
    for name, value in zip(fitted_layers, cap_per_um):
        if value <= 0:
            problems.append(f"{name} capacitance {value:.3e} pF/um")
    for name, value in zip(fitted_layers, res_per_um):
        if value <= 0:
            problems.append(f"{name} resistance {value:.3e} ohm/um")
    if cap_r2 < MIN_R2 or res_r2 < MIN_R2:
        problems.append(f"fit explains too little (capacitance R2 {cap_r2:.3f}, resistance R2 {res_r2:.3f})")
    if problems:
        sys.exit("rc_fit: " + "; ".join(problems))

    print(f"# Generated by flow/rc_fit.py from flow/rc_lengths.tcl's lengths and the extraction of {run};")
    print("# regenerate with 'make rc-fit' on a routed layout. Do not edit by hand.")
    print(f"# {len(signal)} routed signal nets; capacitance fit R2 {cap_r2:.4f}, resistance fit R2 {res_r2:.4f}.")
    print("# Per micron at typical: capacitance in pF, resistance in kohm; vias in kohm.")
    print("# Layers without fitted figures keep those of the kit flow's setRC.tcl, read first.")
    print("source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl")
    total_length = sum(totals[name] for name in fitted_layers)
    mean_cap = sum(c * totals[n] for n, c in zip(fitted_layers, cap_per_um)) / total_length
    mean_res = sum(r * totals[n] for n, r in zip(fitted_layers, res_per_um)) / total_length
    for corner_name, scale in [(None, 1.0)] + sorted(CORNER_CAP.items()):
        corner = f" -corner {corner_name}" if corner_name else ""
        if corner_name and corner_name not in ("slow", "fast"):
            continue
        print(f"# {'every corner' if not corner_name else corner_name + ' corner'}: capacitance x {scale}")
        if corner_name:
            print(f"if {{[lsearch [sta::scenes] {corner_name}] >= 0}} {{")
        indent = "  " if corner_name else ""
        for name, c, r in zip(fitted_layers, cap_per_um, res_per_um):
            print(f"{indent}set_layer_rc{corner} -layer {name} -capacitance {c * scale:.5e} -resistance {r / 1e3:.5e}")
        for name, r in zip(fitted_cuts, via_res):
            if r > 0:
                print(f"{indent}set_layer_rc{corner} -via {name} -resistance {r / 1e3:.5e}")
        if corner_name:
            print("}")
    print(f"set_wire_rc -signal -resistance {mean_res / 1e3:.5e} -capacitance {mean_cap:.5e}")
    print(f"# Fit of {run}: per layer, routed length (um), capacitance (fF/um), resistance (ohm/um)")
    for name, c, r in zip(fitted_layers, cap_per_um, res_per_um):
        print(f"#   {name:9s} {totals[name]:12.0f} {c * 1e3:8.4f} {r:8.4f}")
    for name, r in zip(fitted_cuts, via_res):
        print(f"#   {name:9s} {totals[name]:12.0f} vias, {r:8.3f} ohm")


if __name__ == "__main__":
    main()
